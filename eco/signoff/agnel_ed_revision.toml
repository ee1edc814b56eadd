include = "signoff/agnel_ed.limits.toml"
name = "agnel_ed-revision"
design = "build/eco/revision/design.json"
patience = 4

[vars]
build = "build/eco/revision/build"
stage = "6_final"

[files]
synth = "$build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/1_2_yosys.v"
odb = "$build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/$stage.odb"
gds = "$build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.gds"

# the kit's density rules, read on the filled GDS
[decks]
density = true

# the revision register (eco/revision) as a metal-only change on the polarity change's top: spare gates and ties
# reconnected on Metal1 to Metal5 (doc/floorplan.rst, section Engineering changes)
[frozen]
start = "build/eco/polarity/build/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.odb"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change: every cell keeps its master and place, fill cells too, and only Metal1 to Metal5 and Via1 to Via4 with their metal fill change; the top metals carry the grid and the trunk"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "agnel_channel"
lef = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel.lef"
gds = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.gds"
lib = { slow = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_slow.lib", typical = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_typ.lib", fast = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/agnel_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["build/eco/revision/src/constraints/agnel_ed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/revision/src/constraints/agnel_ed_shift.sdc"]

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

# unread inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "paddr is a byte address of word registers, so bits 1:0 are ignored (Interface, ports); the slave starts a transfer on psel and answers in the access phase, so penable carries no information it needs"

# crossings at the top
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "core reset, asserted asynchronously on the top's clk_core flops and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync.stage1", "u_apb_rst_sync.stage2"]
reason = "APB reset, asserted asynchronously on pclk flops and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
to = ["u_ch0.rst_core_n", "u_ch1.rst_core_n", "u_ch2.rst_core_n", "u_ch3.rst_core_n", "u_ch0.rst_rx_n", "u_ch1.rst_rx_n", "u_ch2.rst_rx_n", "u_ch3.rst_rx_n"]
reason = "the partitions take the raw resets and synchronize each in its own domain; the partition's own crossings check judges those synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_toggle", "u_apb_slave.ack_toggle"]
reason = "APB request and answer toggles, each through its synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.apb_settle[4]", "u_apb_slave.core_settle[4]"]
reason = "each side's ready after its reset enters the other side through a synchronizer, so a reset on one side stops the handshake on the other"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_write", "u_apb_slave.hold_addr", "u_apb_slave.hold_wdata"]
reason = "request held on pclk while its toggle is in flight; clk_core takes it only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.host_rdata", "u_reg_file.host_err"]
reason = "answer held on clk_core while the answer toggle is in flight; pclk takes it only after the synchronized answer toggle changes"

# coverage
[[coverage.exclude]]
module = "upat_lock"
text = ["group <= (group == LAST_GROUP) ? 2'd0 : group + 2'd1;"]
reason = "with ROTATIONS = 32 LAST_GROUP is 0 and group never leaves 0, so no input reaches the advance arm"

# release 1.3: block power on the sign-off workload at the typical corner, 15% below release 1.2's 91.98 mW
[[goal]]
figure = "power_mw"
max = 78.0

# the change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# REVISION must answer 0x0106 and refuse writes
[[fault]]
patch = "build/eco/revision/faults/revision_write_accepted.patch"
fails = "bench"

[[fault]]
patch = "build/eco/revision/faults/revision_wrong_minor.patch"
fails = "bench"
