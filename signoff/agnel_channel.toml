include = "signoff/agnel_channel.limits.toml"
design = "designs/agnel_channel.json"

[files]
synth = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/1_2_yosys.v"
odb = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.odb"
gds = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/agnel_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agnel_channel_shift.sdc"]
