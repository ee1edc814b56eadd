include = "signoff/agnel_channel.limits.toml"
design = "designs/agnel_channel.json"

[vars]
stage = "6_final"
build = "build"

[files]
synth = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/1_2_yosys.v"
odb = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/$stage.odb"
gds = "$build/agnel_channel/results/ihp-sg13g2/agnel_channel/base/6_final.gds"

# the kit's density rules, read on the filled GDS
[decks]
density = true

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
input_ns = [3.5, 5.5]
against = "pin"

[[timing.port]]
name = ["cfg_*", "acc_*", "ev_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# crossings
# shift first: test_mode bypasses every reset synchronizer, so the pins drive the reset trees directly
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets steady around every shift"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_eb_rx.u_rx_reset_sync.stage1", "u_eb_rx.u_rx_reset_sync.stage2"]
reason = "receive reset, asserted asynchronously on clk_rx flops only and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset, asserted asynchronously on clk_core flops only and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_eb_rx.rx_reset_level"]
reason = "each domain's synchronized reset enters the other domain through a synchronizer and acts there as a synchronous clear; the receive side's reset reaches the core side's synchronizer from one more clk_rx stage, rx_reset_level, and no longer from its synchronizer's last stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_rx.write_gray", "u_eb_rx.write_bin[4]", "u_eb_rx.read_gray", "u_eb_rx.read_bin[4]", "u_eb_rx.drop_gray_rx", "u_eb_rx.drop_count[31]"]
reason = "elastic-buffer pointers and the drop count cross in Gray code; synthesis takes each code's top bit from the binary flop, which equals it"

[[crossing]]
scheme = "qualified"
from = ["u_eb_rx.storage"]
to = ["entry_word"]
reason = "buffer words are read only after the write pointer that covers them has passed its synchronizer"

# scan chains are stitched by the flow after synthesis; the RTL carries the ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# the SRAM wrapper's same-address assertion must catch a pipeline that reads a bin as it is written
[[fault]]
patch = "tests/faults/hist_read_write_collision.patch"
fails = "bench"

# review row 22 as first built: run reset_rx must read the new count against the old base
[[fault]]
patch = "tests/faults/drop_count_late_clear.patch"
fails = "bench"

# sign-off mutant 108: a restart between PRBS confirmations must not let the next word declare lock
[[fault]]
patch = "tests/faults/prbs_restart_declares_lock.patch"
fails = "bench"

# a receive reset pulse shorter than a clk_rx cycle must still reach DROPS on the core side
[[fault]]
patch = "tests/faults/drop_count_short_reset.patch"
fails = "bench"

# the polarity must change exactly with the search restart, one edge neither way, and survive a receive reset
[[fault]]
patch = "tests/faults/polarity_late_at_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/polarity_early_at_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/polarity_lost_on_receive_reset.patch"
fails = "bench"

# the drop count and its base must also clear on the receive reset notice, for a reset that the core side sees for
# one cycle only (clk_rx faster than clk_core)
[[fault]]
patch = "tests/faults/drop_clear_without_notice.patch"
fails = "bench"

# at 8 and 16 rotations the search must compare the present shift group and the next, since the group can move on
# between the comparison and the check stage; one group compared changes no output at the default of 32, so the
# project's target runs the bench at 8 and 16 on copies with the default set
[[fault]]
patch = "tests/faults/upat_lock_one_choice.patch"
command = "make bench-rotations"
says = "FAIL r8 upat_last"

# coverage
[[coverage.exclude]]
module = "upat_lock"
text = ["group <= (group == LAST_GROUP) ? 2'd0 : group + 2'd1;"]
reason = "with ROTATIONS = 32 LAST_GROUP is 0 and group never leaves 0, so no input reaches the advance arm"
