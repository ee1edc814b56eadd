# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Top level, routed: four partitions, the corridor with the log SRAMs on its west side](runs/agnel_ed_routed.png)

The specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`), the run
records in `runs/`.

## Status

**Not signed off.** Both levels have been taken to GDS and through the sign-off command (`runs/first_pass.rst`). The
partition's latest run is P8 (commit 200d381), whose one miss is the slew of four pins. The top's is T3 (commit
8a5b69b, detailed routing as in 8781d3f), which used the views of the earlier partition run P6 and fails eleven checks.
Every miss stands in `signoff/pending`. The RTL is frozen (`doc/specification.rst`, section RTL freeze). Figures below
name their run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, run P8 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, run P8 |
| `ROTATIONS` | 8 to 32, nearest 16,000 cells a partition | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (synthesis, no buffers) | about 16,000 | 17,632 (19,265 with buffers) | sign-off size check, run P8 |
| Top's own cells (synthesis, no buffers) | about 12,000 | 19,161 (20,782 with buffers) | sign-off size check, run T3 |
| Line and branch coverage | at least 90% each | 99.8% and 98.0% (partition), 99.9% and 98.4% (top) | sign-off coverage, runs P8 and T3 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 16 (partition), 27 and 15 (top) | sign-off mutants, runs P8 and T3 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.12% | sign-off, run P8 |
| clk_core skew within the partition | at most 0.6 ns | 0.39 ns | sign-off clocks, run P8 |
| Slew, partition | within the Liberty limits | four pins over by up to 0.10 ns | sign-off, run P8 |
| Setup, partition, slow corner | no negative slack | +0.144 ns | sign-off, run P8 |
| Hold, partition, every corner | no negative slack | +0.052 ns | sign-off, run P8 |
| DRC and LVS, partition | clean | clean, clean | sign-off, run P8 |
| Setup, top, slow corner | no negative slack | -0.621 ns, 7 endpoints | sign-off, run T3 |
| Hold, top, fast corner | no negative slack | -0.066 ns, 52 endpoints | sign-off, run T3 |
| Routing and DRC, top | clean | 1,458 router violations, 145 shorts in sign-off; DRC not finished | sign-off, run T3 |
| Flat timing across the hierarchy | no negative slack | setup -0.228 ns, hold -0.113 ns | `make flat-timing`, T3 with P6 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 0.49 to 1.784 ns | `make clock-report`, T3 with P6 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.071 ns | `make clock-report`, T3 with P6 |
| clk_core insertion | at most 5.1 ns | 3.116 ns | `make clock-report`, T3 with P6 |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.535 ns, 1.656 ns (missed) | `make clock-report`, T3 with P6 |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.59 ns and 0.116 ns | `make clock-report`, T3 with P6 |
| clk_core flops behind a regional gate | at least 70% | 88.3% | `make clock-report`, T3 with P6 |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass, 95 to 319 flops | `make scan-shift`, T3 with P6 |
| Four-state reset simulation | no unknown control output | pass at both levels | `make reset-x` |
| Power on the workload run | | 93.1 mW (top with four partitions, typical corner) | sign-off, run T3 |

Closed: the specification, interface and review table; the reference model and the top-level testbench (twelve runs,
all passing at both levels); the RTL of every unit at full size, now frozen; constraints for both levels and both
modes; the flow from synthesis to GDS at both levels, with scan stitched by band, the scripted clk_core trunk at the
top and the partition's views written one corner a session; the project's own checks (scan shift, four-state reset
simulation, flat timing, clock report, utilization); CI with coverage.

Open: every row of `signoff/pending`; review rows 22 and 25 to 27 of `doc/design_review.rst`, which ask for RTL
changes under the freeze rule; the second pass at both levels with the flow fixes that the first pass called for
(`runs/first_pass.rst`, section Next), and an ECO stage on the routed databases.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout.

- Test command (what CI runs): `make ci` (16.5 minutes from a clean clone on this machine, commit de29111). It
  runs `signoff run ... --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global
  placement with the flow's own checks, `signoff run --early` on the partition's placed database and on the top's
  synthesized netlist, and the floorplan check on a deliberately broken copy. It ends with a line `N passed, N failed`.
- Flow, per level (`channel-` or `top-`): `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`,
  `finish`, with `-check` and `-images`. `make views` writes the hand-off views of both levels (GDS, LEF, Liberty for
  each corner, netlist, SPEF, SDC) to `build/handoff/` (not yet run as one target; the views of T3 were written by
  the same scripts). A stage reruns only when the content of its inputs changes.
  Build output goes to `build/`, which is best made a link to a cache folder.
- `make signoff` rebuilds both levels from the sources, runs `signoff run` on each and then the project's checks:
  `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report` (which also writes the trunk
  arrival at every gate, `build/reports/trunk_arrival.rpt`) and `make utilization`. It takes hours, and has not yet been run end
  to end: the runs in `runs/` drove the same stages and checks one at a time.
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

Only a `SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

## Known weaknesses

- From an all-ones start the RTL's SRAM wrapper assertion fires on the first clock edge, before reset has acted. The
  sign-off bench starts from zero and gate-level runs carry no assertions, so no sign-off check sees it.
- The `reset_rx` run reads `LANE_STATUS` right after a receive reset and passes by one `clk_core` cycle of access
  latency, which the interface does not fix.
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so `ROTATIONS` does
  not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch include bit 28 of the codeword-histogram read (it needs 2^28 codewords), the
  datapath gate enable held high (it changes power only) and bit 7 of the PRBS search count after a loss of lock (not
  visible at the ports). The lists are in each sign-off run's mutants report.
- Global route counts about 82% of Metal5 over the log SRAMs as blocked although the SRAM view has no Metal5 shape, so
  the top's global route is allowed to end with that overflow and detailed routing decides
  (`runs/agnel_ed_global_route.rst`).
