# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Routed top, run T6: the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) from the routed top of run T6. The
specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`, hand-off in
`doc/integration.rst`), the run records in `runs/`.

## Status

**The partition is signed off; the top is not.** The closing run is `make signoff` in a clean clone with `build/`
linked to an empty cache folder (`runs/closure.rst`). Its partition, P12 (flow of commit 47e08c6, whose partition
inputs equal those of 16d1a95), gives `SIGNOFF PASS` with 30 checks, and `signoff run --release` on it gives
`SIGNOFF PASS` with 31. Its top, T7, stopped twice on faults of the top's own flow (117 global-route overflow, then a
detailed-router stop on stale SRAM access points), each fixed in a top-only file and resumed from the stage that
changed. At the landing it was in its ECO stage, which had read -0.371 ns of setup at the slow corner on the routed
top and was routing its repairs, so the top's last sign-off is still T6 (flow of 7907ad8, sign-off
on 6b2bfd3): `SIGNOFF OPEN`, with setup, ten antenna nets and the pclk root's fanout listed. Each of those classes
and the block skew now has a fix at its cause in the RTL or the flow, measured where the closing run got to, and
stands in `signoff/pending` until a top sign-off shows it. Figures below name their run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, run P12 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, run P12 |
| `ROTATIONS` | 8 to 32, nearest the planned size | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (buffers and ties aside) | about 17,600 (planned, Specification, Units and sizes) | 17,777 | sign-off size check, run P12 |
| Top's own cells (buffers and ties aside) | about 19,200 (planned) | 19,161 | sign-off size check, run T6 |
| Line and branch coverage | at least 90% each | 99.8% and 98.0% (partition), 99.9% and 98.4% (top) | sign-off coverage, run P12; `--only coverage` on commit 30c827f for the top |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 (partition), 27 and 15 (top) | sign-off mutants, run P12; `--only mutants` on commit 30c827f for the top |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 | sign-off, run P12 |
| Setup, partition, slow corner | no negative slack | +0.024 ns | sign-off, run P12 |
| Hold, partition, every corner | no negative slack | +0.031 ns (fast corner) | sign-off, run P12 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.083% (VDD), 0.054% (VSS) | sign-off, run P12 |
| clk_core port registers, partition | within 0.5 ns of the mean | 0.210 ns | sign-off clocks, run P12 |
| DRC, LVS and antennas, partition | clean | clean | sign-off, run P12 |
| Top sign-off | SIGNOFF PASS | not reached in the closing run; T6: SIGNOFF OPEN, 27 checks passed | sign-off, run T6 |
| Setup, top, slow corner | no negative slack | T6: -0.342 ns (APB address to register read data); T7: +0.74 ns after the tree, -0.371 ns routed before the ECO's repair | sign-off T6; flow T7 |
| Hold, top, every corner | no negative slack | +0.062 ns | sign-off, run T6 |
| Routing, DRC and LVS, top | clean | clean, clean, clean | sign-off, run T6 |
| Static IR drop, top | at most 1.5% | 0.25% (VDD), 0.22% (VSS), estimate | sign-off, run T6 |
| Antenna, top | within the kit's ratios | 10 nets over, all rerouted by the ECO stage, which now repairs them | sign-off, run T6 |
| Electrical, top | within the Liberty limits | one fanout miss, the pclk root driving 16; the tree now has depth 5 | sign-off T6; flow T7 |
| Global route overflow, top | none | 117 in a band at the upper partitions' pins (1,583 over the log SRAMs in T6) | flow, run T7 |
| Flat timing across the hierarchy | no negative slack | setup +0.056 ns, hold +0.027 ns, both modes | `make flat-timing`, T6 with P11 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 0.726 to 1.489 ns | `make clock-report`, T6 with P11 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.012 ns | `make clock-report`, T6 with P11 |
| clk_core insertion | at most 5.1 ns | 3.056 ns | `make clock-report`, T6 with P11 |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.421 ns, 1.392 ns (missed in T6: log SRAM clocks 1.2 ns early; fixed in the tree builder's settings) | `make clock-report`, T6 with P11 |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.628 ns and 0.173 ns | `make clock-report`, T6 with P11 |
| clk_core flops behind a regional gate | at least 70% | 88.3% | `make clock-report`, T6 with P11 |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass | `make scan-shift`, T6 with P11 |
| Four-state reset simulation | no unknown control output | pass at both levels | `make reset-x` |
| Power on the workload run, typical corner | | 15.23 mW a partition (P12); 94.21 mW for the block (T6 with P11) | sign-off, runs P12 and T6 |

Closed: the specification, interface and review table, with review rows 22 and 25 to 27 fixed in the RTL after freeze and
each covered by a bench section that fails on the RTL before the fix; the registered read select of the register file;
the reference model and the top-level testbench (twelve runs, all passing at both levels); constraints for both levels
and both modes; the flow from synthesis to GDS at both levels, with corner extraction that matches sign-off
(`runs/flow_correlation.rst`), an ECO stage that holds the clock nets out of the router and repairs routing faults and
antennas, the pclk tree within the fanout limit, the log SRAMs clocked with the flops, and the log SRAM column's
global-route overflow removed; the partition's sign-off and release run (P12); `make views` with every hand-off view
and `doc/integration.rst`; CI with coverage and mutants (commit d1a6d82: 8 passed, 0 failed).

Open: the top's sign-off in the closing run, and with it every row of `signoff/pending`: setup, antennas, the pclk fanout
and the block skew at the top (fixed, not yet signed off), and the top's global route, which still ends with 117
overflow in one band. `make signoff` has not yet run through to its end at the top, so the clock report, flat timing
and scan shift on the closing run's top, the top's hand-off views and the top's release run are still to come.
`doc/integration.rst` gives the partition's figures from P12 and the top's from T6.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout. Only a
`SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

- Test command (what CI runs): `make ci` (about 16 minutes from a clean clone with an empty HOME on this machine beside a flow run, commit d1a6d82: 8 passed, 0 failed). It runs `signoff run ... --only
  lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with the flow's own
  checks, `signoff run --early` on the partition's placed database and on the top's synthesized netlist, and the
  floorplan check on a deliberately broken copy. It ends with a line `N passed, N failed`.
- Flow, per level (`channel-` or `top-`): `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`,
  `eco` (the ECO stage on the routed design), `finish`, with `-check` and `-images`. A stage reruns only when the
  content of its inputs changes. Build output goes to `build/`, which is best made a link to a cache folder.
- `make signoff` (`scripts/signoff.sh`) builds both levels from the sources through the ECO stage to GDS and the
  hand-off views, runs `signoff run --record` on each level (the partition's beside the top's build) and then the
  project's checks: `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report` and
  `make utilization`. It takes about four hours with 12 threads, most of it in the top's detailed routing and sign-off.
- `make views` writes the hand-off views of both levels to `build/handoff/`: GDS, LEF, Liberty at the slow, typical
  and fast corners, the netlist with and without supplies, SPEF at each corner, SDC for each mode, the top's trunk
  arrival and clock reports, and a manifest (`doc/integration.rst`, section Views).
- Corner parasitics: `flow/lib/extract.tcl` extracts a routed database with the kit's rules and scales capacitance to
  each corner. The ECO stage, `make flat-timing`, `make clock-report` and `make views` use it
  (`runs/flow_correlation.rst`).
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

## Known weaknesses

- The top's detailed routing ends with an antenna round of the stock flow that routes the whole top again (about 30
  minutes in T7), although the ECO stage now repairs antennas itself.
- Global route disables the non-default rule of congested clock nets (GRT-0273), the trunk's `clk_trunk_center_out`
  and `clk_trunk_middle_out` among them in T7, and detailed routing then routes them with their rule.
- In the ECO stage a held clock net that a routing fault meets is given back to the router. On P11's database the
  round after that converged slowly (65 violations for several passes at 4 threads) and was stopped; the closing
  run's partition ECO met no fault and did not use it.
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
