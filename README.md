# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Routed top, run T18 (release 1.5): the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) from the routed top of run T18, release 1.5's
closing run; it draws cells (decaps among them), macros and the trunk, not the metal fill. The
specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`, hand-off in
`doc/integration.rst`), the run records in `runs/`.

## Status

### Release 1.5 (signed off)

**Release 1.5 adds a receive polarity control to each lane (`LANE_CTRL` bit 1, `invert`; `doc/interface.rst`,
section Polarity), made as an ECO on release 1.4's signed-off layout at both levels. The patched partition P20 and top
T18 give `SIGNOFF PASS` with density on and `frozen` passing, every project check passes, and the block draws
63.54 mW.** The figures come from one `make signoff` (8 threads) from an empty build folder in a clean clone of
49f5d59, fast-forwarded to bd80b7f before any patch stage ran, recorded in `runs/release_1_5_closing_run.rst`
(base rebuild, patch figures, targets against release 1.4). Release 1.5 is tagged `v1.5` on the commit that adds
that record; the release runs on its build are recorded in `runs/excerpts/release_1_5_release_runs.txt`.

How it is made (`doc/floorplan.rst`, section Engineering changes): `make base` rebuilds release 1.4 from its own
commit (7c4efd9, named in `flow/patch.mk`) under `build/base`, and its sign-off gives P19's and T17's figures. The new
RTL is synthesized, `flow/lib/eco_patch.py` computes each level's patch against the base's final database (changed
registers' cones copied up to reused base nets, dead gates removed, a random-simulation self-check), and
`flow/lib/eco_apply.tcl` places it on free sites beside its logic with every base cell held, then the flow's route
check, fill, finishing and views follow. The partition adds 106 cells and removes 54, the top adds 46 and removes 10,
no base cell moves or changes size, and sign-off's `equiv` (against the new synthesis) and `rtl` pass at both levels.
The top takes new cells rather than its spares, because the partitions change their base layers in the same release
(design review row 57); the mapping onto spares is kept as a record. The patch stages took 374 s (partition) and
807 s (top) against 1,483 s and 2,538 s for the base's own stages.

Release 1.5 against release 1.4:

- RTL: `reg_file` holds `cfg_invert[3:0]` (read back in bit 1), the partition has port `cfg_invert` beside the other
  `cfg_*` pins, and `chan_ctrl` takes the polarity on the restart's first stage, so the new search's first word is
  read with it; `entry_word` takes the inverted word. Release 1.4 reads bit 1 as 0.
- Bench: the failing run on release 1.4 first (`runs/excerpts/release_1_5_invert_failing_run.txt`), then inverted
  traffic in every mode, mismatched polarity, a change in mid-traffic with a word on every edge, each reset with
  `invert` set, and the register; three new faults. The drop count's clear on the receive reset notice is now told
  apart by `reset_core` (a 1 ns receive reset with `clk_rx` at 5 ns), with a fault of its own, so it stays in the RTL.
- `make proofs` compares every output bit both ways (the old miter saw only bits that were 1 in the original, and
  proved `a & b` against `a | b`); with the fix the control is proved and both gate-enable mutants stay OPEN.
- Flow: `make base`, `channel-patch`, `top-patch` and their route checks (`flow/patch.mk`), `make patch-negative`
  in CI; `LAYOUT_FROM=rtl` builds both levels from the RTL for a respin.

| Target | Specification | Release 1.5 (P20, T18) | Release 1.4 (P19, T17) | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, density and `frozen` on | SIGNOFF PASS, 30 checks | sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, density and `frozen` on | SIGNOFF PASS, 30 checks | sign-off |
| Lane polarity | `LANE_CTRL.invert`, every mode | locks and counts on inverted data in every mode (bench) | none (bit reads 0) | sign-off bench |
| Frozen, partition | outline, pins, placement and clock trees kept | pass: 106 added, 54 removed, 0 resized, 0 moved, 333 nets rerouted | - | sign-off `frozen` |
| Frozen, top | as above | pass: 46 added, 10 removed, 0 resized, 0 moved, 860 nets rerouted | - | sign-off `frozen` |
| Base rebuilt from 7c4efd9 | P19's and T17's figures | SIGNOFF PASS at both levels with P19's and T17's figures (+0.151 and +0.689 ns setup, 10.11 and 63.41 mW), `record` passes | - | base sign-off |
| Block power, workload, typical corner | at most 78.0 mW | 63.54 mW; 10.14 mW a partition | 63.41 mW; 10.11 mW | sign-off |
| Setup, hold, partition | no negative slack | +0.151 ns, +0.022 ns | +0.151 ns, +0.127 ns | sign-off |
| Setup, hold, top | no negative slack | +0.685 ns, +0.086 ns | +0.689 ns, +0.086 ns | sign-off |
| Partition cells, cell area | reported | 24,177, 375,898 um2 | 24,125, 375,180 um2 | sign-off |
| Top cells, cell area | reported | 30,955, 539,378 um2 | 30,919, 538,715 um2 | sign-off |
| Static IR drop | at most 1.5% a level | 0.044%, 0.228% | 0.043%, 0.228% | sign-off |
| Clock report | 28 targets | all met; trunk 0.474 to 1.546 ns, skew 0.480 and 0.620 ns | all met | `make clock-report` |
| Flat timing | no negative slack | setup +0.151 ns, hold +0.086 ns | +0.151 ns, +0.086 ns | `make flat-timing` |
| Fill grounded | every target | pass, setup +0.076 ns | pass, +0.076 ns | `make fill-effect` |
| Current density | at most 1.0 | 0.839, 0.837 | 0.837, 0.837 | `make em` |
| Density | the kit's rules | pass at both levels | pass | sign-off `drc`, `make density-report` |
| Scan shift, reset simulation | pass | pass at both levels | pass | `make scan-shift`, `make reset-x` |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18, 28 and 17 | 27 and 18, 27 and 16 | sign-off mutants |

Open at release 1.5: no row of `signoff/pending`. The partition's worst hold, +0.022 ns at the new port's boundary
register, is thinner than release 1.4's, because the patch stage checks hold on the flow's constraints and not on
sign-off's port budget. Partition mutant 25 and top mutant 23 rest on arguments that `make proofs` did not decide,
and top mutant 93 is caught only by the SRAM wrapper's assertion. The rebuilt base is shown equal to release 1.4 by
its sign-off figures, not by a comparison of shapes (design review row 59). The requirements ask for an ECO's RTL
change as a patch in `eco/` applied to a copy; release 1.5 follows its work order instead, with the new RTL in
`rtl/` and the base built from the release commit. Trials of the patch stages are in `runs/release_1_5_trials.rst`.

### Release 1.4 (previous release)

**Release 1.4 is signed off: the partition P19 and the top T17 give `SIGNOFF PASS` with the kit's density rules on,
in the closing run and in their release runs; the block draws 63.41 mW against the 78.0 mW target, every clock-tree
target is met, and `make em` passes at both levels.** The figures come from one `make signoff` from an empty build
folder at commit 46f91ad (a clean clone with `build/` linked to an empty cache folder, 8 threads, 2 hours 15 minutes,
20 passed and 0 failed), recorded in `runs/release_1_4_closing_run.rst`. The clone was fast-forwarded
during the partition's sign-off to 0b1e65b, whose changes (the negative case of `make rc-calibration`, comments and
the design review) no flow stage or sign-off reads. On that build, `signoff run --release` at 7c4efd9, the commit that adds
the closing run's records, gives `SIGNOFF PASS` with 31 checks at each level (`runs/excerpts/release_1_4_release_runs.txt`),
and release 1.4 is tagged `v1.4` on 7c4efd9. The commit after it adds only the release runs' record and this text.
Release 1.3 (`v1.3`, b7e5f3d) was not rebuilt in this release.

Release 1.4 against release 1.3:

- Fill at both levels: a fill stage after the route check with its own database (`flow/lib/fill.tcl`,
  `6_1_fill.odb`): OpenROAD's `density_fill` on Metal1 to TopMetal2 with rules from the kit's fill limits, decap cells
  in the rows' gaps, keep-outs around the non-default-rule clock nets, the port pins and the top's TopMetal2 straps,
  and the kit's KLayout filler for Activ and GatPoly in the top's channels and margins (`flow/lib/fill_feol.py`).
  `make views` hands off the filled GDS. Both levels pass sign-off's density rules; `make density-report` gives
  every layer's figure (table below and `doc/integration.rst`, section Fill and density).
- Sign-off's extraction does not see fill, so its timing, power and IR figures are those of the layout without it.
  `make fill-effect` extracts both levels with the fill as grounded metal and meets every target there: setup
  +0.151 to +0.076 ns, latest trunk arrival 1.544 to 1.552 ns.
- `make em`: current density of the supply grid (sign-off's grid currents against the technology LEF) and of every
  clock net and the strongest data drivers (average and rms from the extraction and the workload's toggle rates,
  against the SG13G2 Process Specification, section 2.15). It found the trunk's centre stage at 1.47 of the limit on
  the first full run (T15); the centre stage now has a driver for each of its three loads (`flow/agnel_ed/trunk.tcl`),
  and the worst ratio is 0.837 at both levels (a `clk_rx` tree net in the partition, the top's ungated tree; the centre stage 0.53). Design review row 37 is closed by the check.
- Spare cells at both levels for metal-only changes (`flow/lib/spares.tcl`; 336 cells in the partition, 348 at the
  top), listed in the hand-off (`LEVEL_spares.csv`); the plan is in `doc/floorplan.rst`, section Spare cells.
- The flow's estimates before routing use wire figures fitted to the extraction (`flow/lib/set_rc.tcl`, generated by
  `make rc-calibration`); with them `CTS_SLEW_MARGIN` is 40 (was 50), `PARTITION_OUTPUT_SLEW` 0.50 ns (was 0.45) and
  `BALANCE_PARTITION_PIN_MAX` stays 1.10 ns (`runs/rc_calibration.rst` for the derivation on T14,
  `runs/release_1_4_closing_run.rst` for the ratios on T17).
- RTL: a receive reset pulse shorter than a `clk_rx` cycle never reached the `clk_core` side, so `DROPS` read the
  count's return to zero against the old base (found by a new bench section; failing run in
  `runs/excerpts/release_1_4_short_receive_reset.txt`). `eb_rx.sv` gives the core side's reset level one more
  `clk_rx` stage and `chan_ctrl.sv` clears the drop count on the reset notice (28739d5).
- Bench: partition mutant 108 of release 1.3's draw is caught (`zero_data`), the row-22 test ends with 48 directed
  `DROPS` reads across the late receive reset, and the survivors of the release 1.4 draw are argued in the design
  review. `make proofs` proved its control but decided neither gate-enable mutant on the fixed RTL (OPEN after about
  2,150 s each), so those two arguments stand without proof.
- Partition: its flow repairs the output drivers for 40 fF (the sign-off constraints keep 20 fF), and the route check
  mends antennas that its own router call makes. Top: the worst data slew is 0.705 ns (limit 0.75 ns).

| Target | Specification | Release 1.4 (P19, T17) | Release 1.3 (P16, T14) | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, density on; release run 31 (v1.4) | SIGNOFF PASS, 30 checks; release run 31 | sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, density on; release run 31 (v1.4) | SIGNOFF PASS, 30 checks; release run 31 | sign-off |
| Density, every layer, both levels | the kit's density rules (whole layout and 800 um windows) | pass; partition Metal2 36.2% (lowest window 31.0%), Activ 36.9%; top Metal2 38.0% (lowest window 29.5%), Activ 37.5% | not checked | sign-off `drc`, `make density-report` |
| Fill in the extraction | every target with the fill grounded | pass: setup +0.076 ns, hold +0.085 ns, trunk arrival up to 1.552 ns | no fill | `make fill-effect` |
| Current density | at most 1.0 of the limit | pass: partition 0.837 (clock, Via2), top 0.837 (clock, Via1); supply 0.090 and 0.339; data 0.146 and 0.768 | 0.80 and 0.88 (check written in release 1.4) | `make em` |
| Spare cells | about 1% to 2% of each region's cells | 336 cells in 28 sets (partition), 348 in 29 (top), 4,928 and 5,104 um2 | none | flow, `build/handoff/` |
| Block power, workload, typical corner | at most 78.0 mW | 63.41 mW; 10.11 mW a partition | 63.61 mW; 10.15 mW | sign-off |
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | 100.00 M words/s | sign-off bench |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | the same | sign-off bench |
| `ROTATIONS` | 8 to 32, nearest the planned size | 32 | 32 | flow synthesis |
| Partition cells (buffers and ties aside) | about 17,600 (planned) | 17,753; 24,125 placed, 375,180 um2 of cells (spares included) | 17,777; 23,615, 365,906 um2 | sign-off |
| Top's own cells (buffers and ties aside) | about 19,200 (planned) | 19,178; 30,919 placed, 538,715 um2 of cells | 19,178; 30,571, 531,187 um2 | sign-off |
| Line and branch coverage | at least 90% each | 99.76% and 98.03% (partition), 99.86% and 98.45% (top) | the same | sign-off coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18 (partition), 27 and 16 (top), release 1.4 draw | 27 and 17, 28 and 18 | sign-off mutants |
| Setup, partition, slow corner | no negative slack | +0.151 ns (`u_upat_lock/confirming` to `u_err_flags/searched`) | +0.245 ns | sign-off |
| Hold, partition, every corner | no negative slack | +0.127 ns (fast, `acc_addr[9]` to `u_chan_ctrl/acc_addr_q[9]`) | +0.062 ns | sign-off |
| Setup, top, slow corner | no negative slack | +0.689 ns (`u_log_lo_ram` `B_DOUT[17]` to `u_event_log/capture_lo[17]`) | +0.861 ns | sign-off |
| Hold, top, every corner | no negative slack | +0.086 ns (fast, scan data into `u_fec_stats/histogram[0][298]`) | +0.058 ns | sign-off |
| Static IR drop | at most 1.5% a level | partition 0.043% (VDD), 0.038% (VSS); top 0.228%, 0.141% | 0.030%, 0.042%; 0.176%, 0.126% | sign-off |
| DRC, LVS, routing and antennas | clean | clean at both levels, density rules included | clean, without the density rules | sign-off |
| Electrical | within the Liberty limits and 0.75 ns | clean; worst slew 0.600 ns (partition), 0.705 ns (top), worst fanout 8 of 8 | clean; 0.651 ns, 0.680 ns | sign-off |
| Global route overflow, top | none | 0 | 0 | flow |
| Flat timing, both modes, both corners | no negative slack | setup +0.151 ns (slow, `func`), +3.500 ns (slow, `shift`); hold +0.086 ns (fast) | +0.245 ns, +3.538 ns; +0.060 ns | `make flat-timing` |
| Trunk arrival at the ten gates and the tap | at most 1.8 ns | 0.474 to 1.544 ns | 0.495 to 1.660 ns | `make clock-report` |
| Spread of the four partition clock pins | at most 0.15 ns | 0.026 ns | 0.045 ns | `make clock-report` |
| clk_core insertion | at most 5.1 ns | 3.445 ns | 3.475 ns | `make clock-report` |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.476 ns, 0.622 ns | 0.390 ns, 0.615 ns | `make clock-report` |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.572 to 1.937 ns and 0.191 ns | 1.514 to 1.833 ns and 0.134 ns | `make clock-report` |
| clk_core flops behind a regional gate | at least 70% | 88.4% (11,083 of 12,532) | 88.4% | `make clock-report` |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass at both levels: 2,691 and 15,179 scan flops, chains of at most 319 | the same | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass at both levels (150 and 1,103 edge checks) | the same | `make reset-x` |

Every figure of the release 1.4 column is from the closing run (P19 and T17, commit 46f91ad); the release 1.3 column
is from release 1.3's run from an empty folder (c369518).

Closed in release 1.4: the fill and spare-cell plan and its review (design review rows 39 to 48), the fill stage and
its hand-off, density at both levels, the fill's effect on timing, the current density check (row 37), spares at
both levels, the calibration of the estimates and the three settings, partition mutant 108, the row-22 test, the
short receive reset found on the way (RTL fixed), and the release 1.4 draw's survivors argued.

Open at release 1.4: no row of `signoff/pending`. Partition mutant 25 and top mutant 23 (the datapath gate's enable)
rest on arguments that `make proofs` did not decide; top mutant 93 is caught only by the SRAM wrapper's assertion;
the clear of the drop count on the receive reset notice has no bench run that tells it apart (Known weaknesses). The
first full run of the release 1.4 flow (P17, T15) and the first attempt at the closing run (P18, T16) are recorded
in `runs/release_1_4_first_run.rst` and `runs/release_1_4_closing_run.rst`.

### Release 1.3

**Release 1.3 is signed off: the partition P16 and the top T14 give `SIGNOFF PASS` in their release runs, the block
draws 63.61 mW against the 78.0 mW target, and every clock-tree target and project check is met.** The figures come
from one `make signoff` from an empty build folder at commit c369518, whose flow and sources are those of f3bccbb:
a clean clone with `build/` linked to an empty cache folder, 8 threads, 1 hour 45 minutes, ending with 10 passed
and 0 failed (`runs/excerpts/release_1_3_clean_signoff.txt`). It reproduced the fourth closing run's P16 and T14
figure for figure (`runs/signoff.csv` unchanged; clock report, flat timing, scan shift, reset and utilization lines
identical). On that build, `signoff run --release` gives `SIGNOFF PASS` with 31 checks at each level
(`runs/excerpts/release_1_3_release_runs.txt`); release 1.3 is tagged `v1.3` on b7e5f3d, the commit that adds
these records, where both release runs on the same build pass again. The fourth closing run (`runs/closure.rst`, section Fourth closing run) is how the design got there:
`make signoff` started at 9ec0e76 and advanced in the same build folder after each fault of the new clock-buffer
plan, to f3bccbb. T13, the build before it at 2adf860, missed the trunk arrival at one gate by 13 ps (1.813 ns
against 1.8 ns) with two balance stages ahead of each partition pin; f3bccbb allows one.

Release 1.2 (tag `v1.2`, 423e346 with its records; P15 and T10) came before it, and releases 1.1 (`v1.1`,
1f6e591) and 1.0 (`v1.0`, 4e80cdf) came before it.

Release 1.3 against release 1.2:

- Block power on the sign-off workload at the typical corner: 63.61 mW (T10: 91.98 mW; target at most
  78.0 mW, a `[[goal]]` of `signoff/agnel_ed.toml` that T14's sign-off checks), of which 10.15 mW a partition
  (P15: 15.23 mW) and 23.02 mW the top's own cells (T10: 31.04 mW); T13 read 63.61 mW. `runs/power.rst` has each class before and
  after.
- Clock buffers are sized by tree level (`doc/clocking.rst`, section Clock buffers): leaves `sg13g2_buf_2`, tree and
  roots `sg13g2_buf_4`, a fixed `sg13g2_buf_16` beside each regional gate, the trunk unchanged, and a clock buffer
  whose net exceeds 0.18 ns at the slow corner taken one size up after the tree. A partition's clock buffers draw
  2.7 mW (P15: 7.4 mW).
- The balance chains: the partition keeps the tree builder's own delay buffers, now `buf_4` (7 on the ungated
  branch where P15 had 14 `buf_16`; 24 in all, 0.09 mW). The top's balance step (`flow/agnel_ed/balance.tcl`) now
  times the rising edge and brings the partitions, the ungated tap and the two gates to the latest group's mean,
  with delay cells for long gaps: in T14 one `buf_2` ahead of each partition clock pin, five stages ahead of the
  ungated tap and of `u_reg_gate` (T10: 9 and 9 `buf_2`), none ahead of `u_cw_gate` (T10: 5).
- The constraints of both modes at both levels hold data transitions to 0.75 ns (`set_max_transition`), a tenth of
  the `clk_core` period; release 1.2 had data pins at up to 1.96 ns at the slow corner. At the top the repair after
  the tree works to 50% under the limit and buffers the partitions' slow outputs at their pins
  (`flow/agnel_ed/partition_outputs.tcl`), since routed slews read up to twice their placement figure.
- Both levels end routing with a route check, a last router call in a session of its own (`flow/lib/route_check.tcl`),
  and keep their ECO settings in `flow/<level>/eco.mk`. The ECO stage takes antenna diodes out of the resizer's
  view on nets that only they put over the fanout limit (`runs/eco_unified.rst`).
- `make power-activity` and `make power-estimate` give the workload's power of a stage before routing; after the
  tree they read P16 0.3% and T13's block 0.6% under sign-off (`runs/power.rst`).
- The RTL and the testbench are unchanged.

Release 1.3's figures stand in the release 1.3 column of the table above; `git show v1.3:README.md` has its own
table with each figure's run.

Closed: the specification, interface and review table, with review rows 22 and 25 to 27 fixed in the RTL after freeze
and each covered by a bench section that fails on the RTL before the fix, and rows 28 to 38 from the review of the
clock-buffer plan; the reference model and the top-level testbench (twelve runs, all passing at both levels);
constraints for both levels and both modes, with the data transition limit; the flow from synthesis to GDS at both
levels, with corner extraction that matches sign-off (`runs/flow_correlation.rst`), the clock-buffer plan, the ECO
stage and the route check at both levels; both levels' sign-off; the block power target; the power breakdown and the
power estimate before routing; flat timing, IR drop, scan shift and reset; `make views` with every hand-off view and
`doc/integration.rst`; CI with coverage and mutants.

Open at release 1.3: no row of `signoff/pending`. Partition mutant 108 survived without a test, top mutant 93 was
caught only by the SRAM wrapper's assertion, and the arguments for partition mutant 24 and top mutant 23 were not
proved; release 1.4 takes these up (above). The stock antenna round after detailed routing stays (Known weaknesses).

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout. Only a
`SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

- Release 1.5 adds `make base` (release 1.4 rebuilt from its commit under `build/base`), the patch stages
  `channel-patch-compute`, `channel-patch`, `channel-patch-route-check` and their `top-` twins (`flow/patch.mk`,
  `flow/lib/eco_patch.py`, `flow/lib/eco_apply.tcl`), `make base-signoff` and `make patch-negative`. With
  `LAYOUT_FROM=patch` (the default) the fill stage follows the patch's route check; `LAYOUT_FROM=rtl` runs the flow
  from the RTL. `make signoff` rebuilds the base, signs it off beside the patched levels and ends with `signoff lock`.
- Release 1.4 adds the fill stage (`channel-fill`, `top-fill`, between the route check and finishing),
  `make density-report`, `make fill-effect`, `make em` (after `make power-activity STAGE=6_final` at each level),
  `make spare-list`, `make rc-calibration` and `make rc-effect`, `make proofs`, and the negative cases
  `density-report-negative`, `fill-effect-negative`, `spares-negative`, `em-negative` and
  `rc-calibration-negative`; `make signoff` runs them all.
- Test command (what CI runs): `make ci` (13 steps since release 1.5, which adds `make patch-negative`; a clean clone of 665db31 with an empty HOME gave 13 passed, 0 failed in about 11 minutes). It runs `signoff run ... --only
  lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with the flow's own
  checks, `signoff run --early` on the partition's placed database and on the top's synthesized netlist, the
  floorplan check on a deliberately broken copy and `make lef-antenna-negative`. It ends with a line
  `N passed, N failed`.
- Flow, per level (`channel-` or `top-`): `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`,
  `eco` (the ECO stage on the routed design, which also repairs the antennas left after detailed routing:
  `flow/lib/eco.tcl` at both levels, with each level's settings in its `eco.mk`, an input of this stage and the
  route check only), `route-check` (both levels since release 1.3: a last router call in a session of its own, which
  holds the non-default-rule nets as obstructions widened by the wide-metal margin and with their patches, mends
  whatever faults are left, fails if a held net changed and checks that the extraction annotates every driver,
  `flow/lib/route_check.tcl`),
  `finish`, with `-check` and `-images`. A stage reruns only when the content of its inputs changes. Build output goes
  to `build/`, which is best made a link to a cache folder.
- `make signoff` (`scripts/signoff.sh`) builds both levels from the sources through the ECO stage to GDS and the
  hand-off views, runs `signoff run --record` on each level (the partition's beside the top's build, the top's beside
  the project's checks) and the project's checks: `make power-activity STAGE=6_final` at both levels,
  `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report`, `make utilization`,
  `make density-report`, `make fill-effect`, `make rc-calibration` (into `build/rc_calibration/`) and, once sign-off's
  grid currents are written, `make em`, each negative case beside its check. Release 1.4's closing run (46f91ad,
  8 threads, empty folder) took 2 hours 15 minutes: the partition 28 minutes, the top's build 59 minutes, then the top's
  sign-off (25 minutes, its DRC with the density rules about 25 minutes) beside the project's checks, of which the top's
  activity (35 minutes) and density report (41 minutes) are the longest. In the fourth closing run, with 8 threads, the partition took 35 minutes from an empty build
  folder (P16's clean rebuild), the top's stages from the tree to the views 40 minutes (detailed routing 24, the ECO
  stage 4, the route check 3), the top's sign-off 15 and the project's checks 6; the partition's sign-off (15
  minutes) runs beside the top's build. The release 1.3 invocation from an empty folder (c369518, 8 threads) took
  1 hour 45 minutes: the partition 32 minutes (detailed routing 9, the ECO stage 13), the top's build 50 (placement 5,
  detailed routing 26, the ECO stage 3, the route check 3), the top's sign-off 16 and the project's checks 6.
- `make sram-tie-probe`: a probe, not a check; it routes the top's placement globally again with the log SRAMs' tie
  cells moved beside their pins, and without the move for reference (`runs/agnel_ed_global_route.rst`). On a build
  whose flow already places them there, both routes see the same placement.
- `make lef-antenna-negative` checks the script that adds antenna figures to the partition's abstract
  (`flow/lib/lef_antenna.py`, run in the `channel-abstract` stage) on the database after global placement, which is
  the one that CI has. The script must annotate the abstract written from that database, and it must refuse a LEF
  with a pin that the partition does not have, a LEF with an unclosed pin, and that abstract on two broken copies of
  the database (`tests/cases/flow/`). In one copy the buffer of an input port is replaced by an antenna diode, which
  has no gate, and in the other the buffer of an output port, which leaves the port without a driver. Each refusal
  is checked by its message, and no annotated file may be left for a refused input. On the closing build's placed
  partition it took 7 seconds.
- `make power-breakdown` sorts each level's sign-off power table (`build/signoff/LEVEL/power/instances.tsv`) by
  class and clock-tree level (`scripts/power_breakdown.py`), and stops if the table and the database disagree in
  their instance count. `make power-activity LEVEL=... STAGE=...` runs the sign-off bench's workload on a stage's
  netlist (Verilator, the kit's cell and SRAM models) for the toggle rates of every net, and `make power-estimate`
  computes the stage's typical-corner power with them (`runs/power.rst`, section Power estimate before routing);
  at the top, run the partition's estimate of the same stage first. The activity takes about 5 minutes for the
  partition and 27 for the top. `make power-estimate-negative` checks that the estimate refuses an activity that
  annotates too few pins.
- `make views` writes the hand-off views of both levels to `build/handoff/`: GDS, LEF, Liberty at the slow, typical
  and fast corners, the netlist with and without supplies, SPEF at each corner, SDC for each mode, the top's trunk
  arrival and clock reports, and a manifest (`doc/integration.rst`, section Views).
- Corner parasitics: `flow/lib/extract.tcl` extracts a routed database with the kit's rules and scales capacitance to
  each corner. The ECO stage, the route check, `make flat-timing`, `make clock-report` and `make views` use it
  (`runs/flow_correlation.rst`). The flow, sign-off and the project's timing scripts read the cells' Liberty of the
  flow's platform (revision 0.1.3); the kit's own copy (0.1.4, about 3% slower cells) is read by none of them.
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

## Known weaknesses

- Placement parasitics understated the top's routed slews (T11: 1.13 to 2.0 times, median 1.49). Since release 1.4
  the estimates use figures fitted to the extraction (`runs/rc_calibration.rst`); on T14's databases the slowest
  300 pins then read 1.29 times their estimate (median), and the spread left comes from detours that per-um figures
  cannot model. The top's repair after the tree works to 40% under the limit. On the closing run's T17 the slowest 300
  read 1.30 (`runs/release_1_4_closing_run.rst`).
- The top balances its clock groups on placement parasitics, and the partitions' balance stages took 0.32 ns once
  routed where the estimate gave 0.23 ns (T13), which put one gate 13 ps over the trunk arrival target. The stages'
  limit (`BALANCE_PARTITION_PIN_MAX`) is set from that run, not from a model of the routed delay.
- Within one session, the ECO stage's further router calls for its last faults do not converge (P16: 1 fault, then
  10 and 19); the route check, a router call in a session of its own, clears them at both levels.
- `flow/lib/clock_slew.tcl` leaves a clock net over its 0.18 ns target where no larger size is left or the driver
  is fixed (P16: 0.187 ns on one `clk_rx` net at placement); sign-off's clock slew check passes (106 ps and 120 ps
  of 150 ps at the typical corner).
- `make em` holds rms currents to the kit's average limits, since the kit states no rms or peak limit, and models each
  transition as a triangle over the driver's full transition; over the 20-80% time alone the worst clock nets of
  release 1.4's closing run would read 1.080 of the limit at both levels (0.837 as judged).
- The elastic buffer's `clk_rx` flops (2.34 mW a partition) are clocked on every lane clock cycle; a per-word clock
  enable was not made (`runs/power.rst`).

- The global placer misplaces every pin of a macro that stands at R90, by half the difference of its sides. The flow
  works round it for the two log SRAMs with upright copies while the placer runs (`flow/lib/upright.tcl`); a new
  macro at R90 or R270 needs the same.
- Sign-off's extraction does not see fill, so sign-off's timing, power and IR figures are those of the layout without
  it; `make fill-effect` bounds the fill's effect with the fill grounded. Metal2 is the partition's tightest layer,
  1.2 points over its 35% minimum on the closing run (36.18%).
- Decap cells go into the rows' gaps after routing, which the sign-off command's help warns can break Metal1 spacing;
  sign-off's DRC found no such marker on the closing run at either level.
- The route check holds the non-default-rule nets as obstructions 0.03 um wider than the wires on every layer above
  Via1, a margin that is wider than some spacing rules need, so the router keeps further from them than it must.
- 216 drivers of the top have no wire and so no parasitics: 149 dummy clock loads, the unread ports `paddr[1:0]`
  and `penable`, and the 64 unused `A_DOUT` pins of the log SRAMs' write ports; the annotation check lists them
  and fails only on a driver that is partly annotated.
- A second detailed route in one OpenROAD session, after held clock nets were given back or held anew, stalled with
  217 to 718 faults each time it was tried (first closing run, invocations 4, 5 and 7, and on P11); the router's first
  call in a session always converged, so each ECO pass and the route check run in sessions of their own.
- Detailed routing still ends with the stock flow's antenna round, which routes the whole design again (about 1,560 s
  of T8's 4,201 s route stage, three rounds). A version of the ECO stage that put diodes on the antenna nets ahead of
  its own router call, with the round left out, was tried on the partition (P14): its router stopped on DRT-1231, a
  resized flop's scan pin without an access point, whose cause is not yet found (`runs/eco_unified.rst`). The round
  therefore stays, and the ECO stage repairs what it leaves in its rounds after routing, as before.
- Global route disables the non-default rule of congested clock nets (GRT-0273), the trunk's `clk_trunk_center_out`
  and `clk_trunk_middle_out` among them in T7 and T8, and detailed routing then routes them with their rule. In T9,
  G1 and T10, with the log SRAMs' cells beside their pins, no net lost its rule (`runs/agnel_ed_global_route.rst`).
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so `ROTATIONS` does
  not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch are listed in each sign-off run's mutants report. Design review, section
  Sign-off mutants and bench weaknesses, argues each survivor of the release 1.4 draw that no input can tell from the
  design (partition 1, 25, 32, 103 and 105; top 5, 11, 23, 93, 94, 99 and 100). Top mutant 93 (a log read meeting its
  record's write) fails the SRAM wrapper's assertion in `hist_access` but survives sign-off's mutants check, which
  simulates without assertions. Three rest on counts that no run of the bench's 2.5 ms reaches (partition 105, top 11
  and 99), and partition 25 and top 23 on arguments that `make proofs` did not decide on the fixed RTL.
