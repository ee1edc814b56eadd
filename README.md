# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Routed top, run T7c: the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) from the routed top of run T7c. The
specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`, hand-off in
`doc/integration.rst`), the run records in `runs/`.

## Status

**The partition is signed off; the top is not.** Release 1.0 is commit 4e80cdf (tag `v1.0`), the commit of the
closing run: `make signoff` in a clean clone with `build/` linked to an empty cache folder, resumed after each fix in
the same build folder so that only changed stages reran (`runs/closure.rst`). Its partition, P12, gives
`SIGNOFF PASS` with 30 checks, and `signoff run --release` at 4e80cdf gives `SIGNOFF PASS` with 31. Its top, T7c,
gives `SIGNOFF FAIL` with 26 checks passed: routing, DRC, LVS and parasitics fail, all four on one net, the
trunk's `clk_trunk_center_out`, which is open in four pieces with five Metal3 minimum-area faults (M3.d). `signoff
run --release` at 4e80cdf on the same build gives `SIGNOFF FAIL` with 27 checks passed; it leaves out the kit's
extra DRC rules for a design of this size and so passes DRC, and fails routing, LVS, parasitics and its record
check, which compares against the T6 figures that `runs/signoff.csv` then held. Every class of the top's misses in
T6 (setup, antennas, the pclk fanout, the block skew, flow against sign-off) is now met at sign-off or in the clock
report. What keeps the top from sign-off is the ECO stage's routing: the ECO holds clock wires out of the router as
obstructions, which lack the wires' patches and wide-metal spacing, so sign-off finds seven or eight spacing faults
and one short beside held wires (T7a, T7b); the route check added after it mends those but leaves the trunk net
`clk_trunk_center_out` open (T7c). Figures below name their run; the T7 runs are all builds of the closing run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, runs P12 and T7c |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, runs P12 and T7c |
| `ROTATIONS` | 8 to 32, nearest the planned size | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (buffers and ties aside) | about 17,600 (planned, Specification, Units and sizes) | 17,777 | sign-off size check, run P12 |
| Top's own cells (buffers and ties aside) | about 19,200 (planned) | 19,178 | sign-off size check, run T7a |
| Line and branch coverage | at least 90% each | 99.8% and 98.0% (partition), 99.9% and 98.4% (top) | sign-off coverage, runs P12 and T7a |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 (partition), 27 and 15 (top) | sign-off mutants, runs P12 and T7a |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release` at 4e80cdf, 31 | sign-off, run P12 |
| Setup, partition, slow corner | no negative slack | +0.024 ns | sign-off, run P12 |
| Hold, partition, every corner | no negative slack | +0.031 ns (fast corner) | sign-off, run P12 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.083% (VDD), 0.054% (VSS) | sign-off, run P12 |
| clk_core port registers, partition | within 0.5 ns of the mean | 0.210 ns | sign-off clocks, run P12 |
| DRC, LVS and antennas, partition | clean | clean | sign-off, run P12 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed: routing, DRC, LVS and parasitics fail, all on the open trunk net `clk_trunk_center_out` | sign-off, run T7c |
| Setup, top, slow corner | no negative slack | +0.113 ns (T7c), +0.116 ns (T7a) | sign-off, runs T7a to T7c |
| Hold, top, every corner | no negative slack | +0.029 ns (T7c); T7a: -0.048 ns on one scan endpoint, repaired by the ECO's second pass | sign-off, runs T7a to T7c |
| Routing, DRC and LVS, top | clean | T7a: 6 Metal2 spacing faults and one Metal3 short beside held clock wires; T7c: routing, DRC and LVS fail on one net, the trunk's `clk_trunk_center_out`, open in four pieces with 5 Metal3 minimum-area faults (M3.d); no other fault | sign-off, runs T7a and T7c |
| Parasitics, top | every net extracted | T7c: `clk_trunk_center_out` partial (open) | sign-off, run T7c |
| Static IR drop, top | at most 1.5% | 0.213% (VDD), 0.170% (VSS), estimate | sign-off, run T7a |
| Antenna, top | within the kit's ratios | clean | sign-off, runs T7a to T7c |
| Electrical, top | within the Liberty limits | clean; worst slew 0.331 of 0.595 ns, worst fanout 7 of 8 | sign-off, runs T7a to T7c |
| Global route overflow, top | none | 117 in a band at the upper partitions' pins (1,583 over the log SRAMs in T6) | flow, run T7 |
| Flat timing across the hierarchy | no negative slack | T7c: setup -0.143 ns (inside each partition), hold -0.012 ns (`tx_in` to `u_tx_stage`), with the trunk net open; not run on T7b | `make flat-timing`, T7c with P12 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 0.956 to 1.355 ns (T7c); 1.048 to 1.375 ns (T7b) | `make clock-report`, T7b and T7c with P12 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.007 ns (T7c), 0.006 ns (T7b) | `make clock-report` |
| clk_core insertion | at most 5.1 ns | 3.026 ns (T7c), 3.117 ns (T7b) | `make clock-report` |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.376 ns, 0.501 ns (T7c); 0.376 ns, 0.572 ns (T7b) | `make clock-report` |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.578 ns and 0.124 ns | `make clock-report`, T7b and T7c |
| clk_core flops behind a regional gate | at least 70% | 88.4% (11,083 of 12,532) | `make clock-report`, T7b and T7c |
| Clock report, parasitics | every driver annotated | T7b: all; T7c: `clk_trunk_center/X` not annotated (the open trunk net) | `make clock-report` |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass at both levels | `make scan-shift`, T7c with P12 |
| Four-state reset simulation | no unknown control output | pass at both levels | `make reset-x`, commit 4e80cdf |
| Power on the workload run, typical corner | | 15.23 mW a partition (P12); 92.65 mW for the block (T7c) | sign-off, runs P12 and T7c |

Closed: the specification, interface and review table, with review rows 22 and 25 to 27 fixed in the RTL after freeze and
each covered by a bench section that fails on the RTL before the fix; the registered read select of the register file;
the reference model and the top-level testbench (twelve runs, all passing at both levels); constraints for both levels
and both modes; the flow from synthesis to GDS at both levels, with corner extraction that matches sign-off
(`runs/flow_correlation.rst`; on T7a the ECO stage's read of hold, -0.048 ns, equalled sign-off's); the partition's
sign-off and release run (P12); at the top, setup, hold, antennas, every electrical limit (the pclk root within the
fanout limit), the block skew (0.572 ns in T7b and 0.501 ns in T7c against 0.8, with the log SRAMs clocked with the
flops) and every other clock
target, IR drop, power, scan shift and reset; `make views` with every hand-off view and `doc/integration.rst`; CI with
coverage and mutants.

Open (each with its row in `signoff/pending`): the top's routing after the ECO stage (`top_eco_routing`, and the
`agnel_ed` rows of the checks it fails), and the top's global route, which still ends with 117 overflow in one band
(`top_global_route`). The attempts on the first, in order: held clock nets given back to the router with their wires,
then from their guides (both stalled at over 200 faults); clock nets over the cells of rerouted nets left with the
router (the flow's router ends clean, sign-off finds 7 faults); a last router call with every net in view and the
non-default rules off (sign-off finds the trunk net open). The next step is to keep the non-default-rule nets held in
that last call, with obstructions widened by the wide-metal spacing and over their via stacks' patches.
`make flat-timing` on T7c misses setup by 0.143 ns and hold by 0.012 ns with the trunk net open and partly extracted
(`top_flat_timing`); it was not run on T7b, whose trunk is whole.

The rows of `signoff/pending` at this commit:

- `top_global_route`: 117 global-route overflow in a band at y = 1,000 to 1,030 um, where the upper partitions'
  interface nets enter the corridor; detailed routing clears it.
- `top_eco_routing`: the top's routing after the ECO stage, as above, with the four attempts and the next step.
- `agnel_ed:parasitics:*`, `agnel_ed:routing:*`, `agnel_ed:drc:*`, `agnel_ed:lvs:*`: T7c's four failing checks, all on
  the open `clk_trunk_center_out`.
- `top_flat_timing`: T7c's flat setup and hold misses, with the trunk net open.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout. Only a
`SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

- Test command (what CI runs): `make ci` (about 17 minutes from a clean clone with an empty HOME on this machine beside
  a flow run, CI of the last landing: 8 passed, 0 failed). It runs `signoff run ... --only
  lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with the flow's own
  checks, `signoff run --early` on the partition's placed database and on the top's synthesized netlist, and the
  floorplan check on a deliberately broken copy. It ends with a line `N passed, N failed`.
- Flow, per level (`channel-` or `top-`): `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`,
  `eco` (the ECO stage on the routed design: `flow/lib/eco.tcl` for the partition, `flow/agnel_ed/eco.tcl` for the
  top), `route-check` (the top only: a last router call with every net in view, `flow/agnel_ed/route_check.tcl`),
  `finish`, with `-check` and `-images`. A stage reruns only when the content of its inputs changes. Build output goes
  to `build/`, which is best made a link to a cache folder.
- `make signoff` (`scripts/signoff.sh`) builds both levels from the sources through the ECO stage to GDS and the
  hand-off views, runs `signoff run --record` on each level (the partition's beside the top's build) and then the
  project's checks: `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report` and
  `make utilization`. From a clean build it takes about four and a half hours with 12 threads, most of it in the top's detailed
  routing (about 85 minutes), its ECO stage (about 30) and the two sign-off runs.
- `make views` writes the hand-off views of both levels to `build/handoff/`: GDS, LEF, Liberty at the slow, typical
  and fast corners, the netlist with and without supplies, SPEF at each corner, SDC for each mode, the top's trunk
  arrival and clock reports, and a manifest (`doc/integration.rst`, section Views).
- Corner parasitics: `flow/lib/extract.tcl` extracts a routed database with the kit's rules and scales capacitance to
  each corner. The ECO stage, `make flat-timing`, `make clock-report` and `make views` use it
  (`runs/flow_correlation.rst`).
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

## Known weaknesses

- The ECO stage holds clock wires out of the router as obstructions built from their path shapes, without their
  min-area patches and without the wide-metal spacing of non-default-rule wires. Sign-off then finds spacing faults
  and a short beside them (T7a, T7b). The partition's ECO (P12) routed 65 nets and met none of these.
- The top's route check takes the non-default rules off for its router call and left the trunk net
  `clk_trunk_center_out` open in four pieces (T7c); the flow's own router reported no fault there.
- A second detailed route in one OpenROAD session, after held clock nets were given back or held anew, stalled with
  217 to 718 faults each time it was tried (closing run, invocations 4, 5 and 7, and on P11); the router's first call
  in a session always converged, so each ECO pass runs in a session of its own.
- The top's detailed routing ends with an antenna round of the stock flow that routes the whole top again (about 30
  minutes in T7), although the ECO stage repairs antennas itself.
- Global route disables the non-default rule of congested clock nets (GRT-0273), the trunk's `clk_trunk_center_out`
  and `clk_trunk_middle_out` among them in T7, and detailed routing then routes them with their rule.
- The partition's timing views are written from the flow's nominal extraction, one corner a session; the fast view
  thus carries nominal wire delay at the partition's ports, not the fast corner's smaller capacitance.
- The route check's count of changed nets read every net in the closing run (28,786), from wire handles that differ
  on each call in Tcl; it was fixed after the run (commit f18a651) and that fix has not yet run in a build.
- The row-22 test needs the testbench's model of late synchronizer resolution (`+sync_jitter`); it caught the old
  RTL on every seed tried, but by chance rather than by construction.
- The SRAM wrapper's collision assertion is armed only once both enables have been low in one cycle (commit d528d8c),
  so a collision before reset has acted goes unchecked.
- The `reset_rx` run reads `LANE_STATUS` right after a receive reset and passes by one `clk_core` cycle of access
  latency, which the interface does not fix.
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so `ROTATIONS` does
  not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch are listed in each sign-off run's mutants report, for example a stuck
  confirm term of the PRBS lock (survivor 108 of the partition) and the codeword queue's busy term at the top.
