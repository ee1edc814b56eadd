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

# partition port budgets: the project's, since the partition's limits carry none
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [3.5, 5.5]
against = "pin"

[[timing.port]]
name = ["cfg_*", "acc_*", "ev_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
