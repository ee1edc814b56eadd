# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Routed top, run T14: the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) from the routed top of run T14. The
specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`, hand-off in
`doc/integration.rst`), the run records in `runs/`.

## Status

### Release 1.4 (in progress)

Release 1.4 prepares the block for tape-out: fill to the kit's density rules at both levels, a current-density check,
spare cells for metal-only changes, estimates before routing calibrated on the extraction, and the bench items left
by release 1.3. It is not signed off yet. Release 1.3 (tag `v1.3`) stays the signed-off release, and the figures of
the tables below are release 1.3's unless a row names a release 1.4 run.

The first full run of the release 1.4 flow (runs P17 and T15) was built in one build folder that advanced from the
flow of 99b1be2 to that of 2648c36, with `flow/lib/fill_feol.py` of e74234d, on the RTL of release 1.3. It is a
development run, not the closing one: its bench already held the short-receive-reset section, which that RTL fails
(below), so sign-off's bench, gatesim, coverage, mutants and faults fail on it at both levels. Its layout results:

| Figure (run P17 and T15) | Target | Release 1.4, first full run | Release 1.3 (P16, T14) |
|---|---|---|---|
| Density, partition, every layer | kit's density rules | pass (sign-off `drc` with density on); Activ 36.9%, GatPoly 21.1%, Metal1 to Metal5 36.6% to 45.4%, TopMetal1 38.7%, TopMetal2 29.9%; lowest 800 um window Metal2 31.1% | not checked |
| Density, top | kit's density rules | pass in sign-off's density deck (no marker over the whole top or in any window): Activ 37.5%, GatPoly 21.4%, Metal1 to Metal5 38.3% to 47.2%, TopMetal1 39.2%, TopMetal2 45.7% | not checked |
| Fill in the extraction | every target with the fill grounded | `make fill-effect` pass: setup +0.026 ns (slow, `func`; +0.104 ns without fill), hold +0.084 ns, trunk arrival up to 1.798 ns (1.784 ns without), pin spread 0.090 ns, block skew 0.631 ns | no fill |
| Clock report (28 targets) | all met | all met: trunk arrival 0.534 to 1.784 ns, pin spread 0.088 ns, insertion 3.541 ns, block skew 0.643 ns, 88.4% gated | all met (trunk up to 1.660 ns) |
| Setup and hold, partition | no negative slack | +0.104 ns, +0.062 ns | +0.245 ns, +0.062 ns |
| Power, partition, typical corner | | 10.12 mW | 10.15 mW |
| Partition cells | | 24,138 placed, 374,855 um2 of cells (spares 336 cells, decaps in the rows' gaps) | 23,615, 365,906 um2 |
| Spares | about 1% to 2% a region | 336 cells in 28 sets (partition), 348 in 29 (top) | none |
| Current density | at most 1.0 of the limit | partition 0.853 (clock, Via2), pass; top 1.468, fail: `clk_trunk_center_out` through a single-cut Via1 at its driver pin, 587 uA rms against 400 uA | hand estimate |
| Top sign-off, layout and timing | SIGNOFF PASS | slack, clocks, power, IR and LVS pass; electrical fails (3 pins at 0.775 ns on one partition output net) and routing fails (metal fill on the unread port `paddr[0]`, fixed since in the fill stage) | SIGNOFF PASS |

Done in release 1.4 (each item with its record):

- Fill stage after the route check at both levels (`flow/lib/fill.tcl`, its own database `6_1_fill.odb`): metal fill
  by OpenROAD's `density_fill` with rules from the kit's fill limits (`flow/lib/fill_rules.json`), decap cells in the
  rows' gaps for Activ and GatPoly, keep-outs around the non-default-rule clock nets, the port pins and, in the
  partition, the lanes of the top's TopMetal2 straps, whose pitch now follows the outline; the kit's KLayout filler
  for Activ and GatPoly in the top's channels and margins (`flow/lib/fill_feol.py`). `make views` hands off the filled
  GDS, and the manifest names each level's fill. Plan and rules: `doc/floorplan.rst`, section Fill.
- The plan was reviewed before its first full run; rows 39 to 48 of `doc/design_review.rst` hold the findings and
  their fixes. The first full run then showed two faults, fixed since: TopMetal2 obstructions in the partition's
  abstract made the grid generator drop the top's straps (PDN-0233), and metal fill met the unread port `paddr[0]`
  (sign-off routing, one short).
- Sign-off's extraction does not see fill; `make fill-effect` times both levels flat and runs the clock report with
  the fill extracted as grounded metal, and fails on any missed target.
- `make density-report`: each layer's whole and lowest and highest window density from the kit's density deck.
- `make em`: current density of the supply grid (sign-off's grid currents against the technology LEF) and of every
  clock net and the strongest data drivers (average and rms from the extraction and the workload's toggle rates,
  against the SG13G2 Process Specification, section 2.15). Design review row 37 is closed by it; on release 1.3 it
  read 0.80 (partition) and 0.88 (top) of the limit.
- Spare cells at both levels (`flow/lib/spares.tcl`, `doc/floorplan.rst`, section Spare cells) and the spare list in
  the hand-off (`make spare-list`).
- Estimate figures fitted to P16's and T14's extraction (`flow/lib/set_rc.tcl`, generated by `make rc-calibration`,
  record `runs/rc_calibration.rst`); with them `CTS_SLEW_MARGIN` is 40 (was 50) and `PARTITION_OUTPUT_SLEW` 0.50 ns
  (was 0.45), and `BALANCE_PARTITION_PIN_MAX` stays 1.10 ns with its reason in `flow/agnel_ed/route.mk`.
- Bench: partition mutant 108 (release 1.3's draw) is caught by `zero_data`, the row-22 test ends with 48 directed
  `DROPS` reads across the late receive reset, top mutant 93 stays argued (no port check can tell it apart, design
  review), and `make proofs` states the gate-enable arguments as equivalence proofs.
- A new bench section found that a receive reset pulse shorter than a `clk_rx` cycle never reached the `clk_core`
  side, so `DROPS` read the count's return to zero against the old base. The failing run is recorded
  (`runs/excerpts/release_1_4_short_receive_reset.txt`) and the RTL is fixed (`eb_rx.sv`, `chan_ctrl.sv`, commit
  28739d5); both levels' bench pass on the fixed RTL.

Open for release 1.4:

- The closing run: one `make signoff` at the head from an empty build folder, on the fixed RTL. No layout has been
  built from the fixed RTL yet.
- At the top of the first full run, three pins of one partition output net read 0.775 ns against the 0.75 ns data
  transition limit (sign-off `electrical`; `partition_out_148670/A` and its antenna diode), which the ECO stage could
  not mend. It is the first run with `PARTITION_OUTPUT_SLEW` at 0.50 ns.
- The trunk arrival at `u_ch1`'s histogram gate has 16 ps left without fill and 2 ps with the fill grounded.
- The mutants were drawn anew by the RTL change, and their survivors on the fixed RTL are not yet argued in the
  design review (CI lists them); `make proofs` was not run on the fixed RTL.
- Current density at the top: the trunk's centre stage carries 587 uA rms through a single-cut Via1 at its driver
  pin, 1.47 of the limit (`runs/release_1_4_first_run.rst`); its driver pins need double-cut vias or a second
  driver.
- The release runs and the tag `v1.4`. Record of the first full run: `runs/release_1_4_first_run.rst`.

### Release 1.3 (signed off)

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

| Target | Specification | Measured | Source |
|---|---|---|---|
| Block power, workload, typical corner | at most 78.0 mW (release 1.3) | 63.61 mW (T10: 91.98 mW); 10.15 mW a partition (P15: 15.23 mW) | sign-off, runs P16 and T14 |
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, runs P16 and T13 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, runs P16 and T13 |
| `ROTATIONS` | 8 to 32, nearest the planned size | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (buffers and ties aside) | about 17,600 (planned, Specification, Units and sizes) | 17,777; 23,615 placed, 365,906 um2 of cells (P15: 382,918) | sign-off, run P16 |
| Top's own cells (buffers and ties aside) | about 19,200 (planned) | 19,178; 30,571 placed, 531,187 um2 of cells (T10: 526,022) | sign-off, run T14 |
| Line and branch coverage | at least 90% each | 99.76% and 98.02% (partition), 99.86% and 98.45% (top) | sign-off coverage, runs P16 and T14 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 (partition), 28 and 18 (top) | sign-off mutants, runs P16 and T14 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release run 31 | sign-off, run P16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release run 31 | sign-off, run T14 |
| Setup, partition, slow corner | no negative slack | +0.245 ns (`u_upat_lock/confirming` to `u_err_flags/mismatch_octet_count[14]`) | sign-off, run P16 |
| Hold, partition, every corner | no negative slack | +0.062 ns (fast corner, `u_chan_ctrl/load_anchor[3]` to `u_pat_ram` `A_ADDR[3]`) | sign-off, run P16 |
| Setup, top, slow corner | no negative slack | +0.861 ns (u_event_log/u_log_lo_ram/u_macro/B_DOUT[17] to u_event_log/capture_lo[17]$_DFF_PN0_/D) | sign-off, run T14 |
| Hold, top, every corner | no negative slack | +0.058 ns (fast corner, scan_in[44] to u_reg_file/acc_wdata[98]$_DFFE_PN0P_/SCD) | sign-off, run T14 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.030% (VDD), 0.042% (VSS) | sign-off, run P16 |
| Static IR drop, top | at most 1.5% | 0.176% (VDD), 0.126% (VSS), estimate | sign-off, run T14 |
| clk_core port registers, partition | within 0.5 ns of the mean | 0.268 ns | sign-off clocks, run P16 |
| DRC, LVS, routing and antennas, both levels | clean | clean; DRC ran 862 KLayout rules at each level, the kit's extra rules among them; metal density not checked (below); the top's antenna check covers the partitions' inputs | sign-off, runs P16 and T14 |
| Parasitics, top | every net extracted | every net | sign-off, run T14 |
| Electrical, both levels | within the Liberty limits and the constraints' 0.75 ns | clean; worst slew 0.651 of 0.75 ns (partition) and 0.680 of 0.750 ns (top, `acc_ack_q[2]$_DFF_PN0_/D`), worst fanout 8 of 8 | sign-off, runs P16 and T14 |
| Global route overflow, top | none | 0, with 3.09 m of wire | flow, run T14 |
| Flat timing across the hierarchy, both modes, both corners | no negative slack | setup +0.245 ns (slow, `func`), +3.538 ns (slow, `shift`); hold +0.060 ns (fast); every driver annotated | `make flat-timing`, T14 with P16 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 0.495 to 1.660 ns (T13: up to 1.813 ns, missed) | `make clock-report`, T14 with P16 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.045 ns | `make clock-report`, T14 with P16 |
| clk_core insertion | at most 5.1 ns | 3.475 ns | `make clock-report`, T14 with P16 |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.390 ns, 0.615 ns (T12: 1.042 ns across the block) | `make clock-report`, T14 with P16 |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.514 to 1.833 ns and 0.134 ns | `make clock-report`, T14 with P16 |
| clk_core flops behind a regional gate | at least 70% | 88.4% (11,083 of 12,532) | `make clock-report`, T14 with P16 |
| Clock report, parasitics | every driver annotated | every driver | `make clock-report`, T14 with P16 |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass at both levels: 2,691 and 15,179 scan flops, chains of at most 319 | `make scan-shift`, T14 with P16 |
| Four-state reset simulation | no unknown control output | pass at both levels (150 and 1,103 edge checks) | `make reset-x`, commit f3bccbb |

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

- Release 1.4 adds the fill stage (`channel-fill`, `top-fill`, between the route check and finishing),
  `make density-report`, `make fill-effect`, `make em` (after `make power-activity STAGE=6_final` at each level),
  `make spare-list`, `make rc-calibration` and `make rc-effect`, `make proofs`, and the negative cases
  `density-report-negative`, `fill-effect-negative`, `spares-negative`, `em-negative` and
  `rc-calibration-negative`; `make signoff` runs them all.
- Test command (what CI runs): `make ci` (about 18 minutes from a clean clone with an empty HOME on this machine beside
  a flow run; it has 12 steps, and a clean clone of 0fe8cfd gave 12 passed, 0 failed in about 15 minutes beside a sign-off run). It runs `signoff run ... --only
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
  hand-off views, runs `signoff run --record` on each level (the partition's beside the top's build) and then the
  project's checks: `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report` and
  `make utilization`. In the fourth closing run, with 8 threads, the partition took 35 minutes from an empty build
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
  cannot model. The top's repair after the tree works to 40% under the limit.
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
  release 1.3 would read 1.04 (partition) and 1.14 (top) of the limit.
- The elastic buffer's `clk_rx` flops (2.34 mW a partition) are clocked on every lane clock cycle; a per-word clock
  enable was not made (`runs/power.rst`).

- The global placer misplaces every pin of a macro that stands at R90, by half the difference of its sides. The flow
  works round it for the two log SRAMs with upright copies while the placer runs (`flow/lib/upright.tcl`); a new
  macro at R90 or R270 needs the same.
- Sign-off's extraction does not see fill, so sign-off's timing, power and IR figures are those of the layout without
  it; `make fill-effect` bounds the fill's effect with the fill grounded. Metal2 is the partition's tightest layer,
  1.6 points over its 35% minimum (first full run).
- Decap cells go into the rows' gaps after routing, which the sign-off command's help warns can break Metal1 spacing;
  sign-off's DRC found no such marker on the first full run's partition.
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
- The clear of the drop count on the receive reset notice (`chan_ctrl.sv`, release 1.4) has no bench run that tells
  it apart, since with the longer reset level no run leaves `rx_ready` low for a single cycle (Design review, row
  Short receive reset).
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so `ROTATIONS` does
  not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch are listed in each sign-off run's mutants report. Design review, section
  Sign-off mutants and bench weaknesses, argues each survivor of the release run that no input can tell from the
  design and names the one still open, partition mutant 108 (a restart between PRBS confirmations). Top mutant 93 (a log read
  meeting its record's write) fails the SRAM wrapper's assertion in `hist_access` but survives sign-off's mutants
  check, which simulates without assertions.
