include = "signoff/agnel_ed.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/1_2_yosys.v"
odb = "build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/$stage.odb"
gds = "build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "agnel_channel"
lef = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel.lef"
gds = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.gds"
lib = { slow = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_slow.lib", typical = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_typ.lib", fast = "build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/agnel_ed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agnel_ed_shift.sdc"]

# shift-mode budgets of the functional ports, and the scan ports
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["shift"]
input_ns = [4.5, 4.5]

[[timing.port]]
name = ["tx_in*", "tx_out*"]
modes = ["shift"]
input_ns = [3.4, 3.4]
output_ns = [3.4, 3.4]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [8.0, 8.0]
output_ns = [8.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

# scan chains are stitched by the flow after synthesis; the RTL carries the ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# coverage
[[coverage.exclude]]
module = "upat_lock"
text = ["group <= (group == LAST_GROUP) ? 2'd0 : group + 2'd1;"]
reason = "with ROTATIONS = 32 LAST_GROUP is 0 and group never leaves 0, so no input reaches the advance arm"
