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

**The partition is signed off; the top is not.** The partition `agnel_channel`, run P11 (flow of commit a8b549b,
sign-off on commit 1563c3a), gives `SIGNOFF PASS`. The top `agnel_ed`, run T6 (flow of commit 7907ad8 with P11's
views, sign-off on commit 6b2bfd3) gives `SIGNOFF OPEN`: 27 checks pass, DRC and LVS included, and three stay open,
each in `signoff/pending` with its figure: setup on the register read path, ten antenna nets and the pclk tree
root's fanout (`runs/second_pass.rst`). The RTL is frozen (`doc/specification.rst`,
section RTL freeze). Figures below name their run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, run P11 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, run P11 |
| `ROTATIONS` | 8 to 32, nearest 16,000 cells a partition | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (synthesis, no buffers) | about 16,000 | 17,632 (19,265 with buffers) | sign-off size check, run P11 |
| Top's own cells (synthesis, no buffers) | about 12,000 | 19,161 (20,782 with buffers) | sign-off size check, run T6 |
| Line and branch coverage | at least 90% each | 99.8% and 98.0% (partition), 99.9% and 98.4% (top) | sign-off coverage, runs P11 and T6 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 16 (partition), 27 and 15 (top) | sign-off mutants, runs P11 and T6 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off, run P11 |
| Setup, partition, slow corner | no negative slack | +0.144 ns | sign-off, run P11 |
| Hold, partition, every corner | no negative slack | +0.051 ns | sign-off, run P11 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.12% (VSS), 0.05% (VDD) | sign-off, run P11 |
| clk_core skew within the partition | at most 0.6 ns | port registers within 0.185 ns of the mean | sign-off clocks, run P11 |
| DRC and LVS, partition | clean | clean, clean | sign-off, run P11 |
| Setup, top, slow corner | no negative slack | -0.342 ns, 26 endpoints (APB address to register read data) | sign-off, run T6 |
| Hold, top, every corner | no negative slack | +0.062 ns | sign-off, run T6 |
| Routing, DRC and LVS, top | clean | clean, clean, clean (T5: 4 opens and 5 shorts left by the ECO stage) | sign-off, run T6 |
| Static IR drop, top | at most 1.5% | 0.25% (VDD), 0.22% (VSS) | sign-off, run T6 |
| Antenna, top | within the kit's ratios | 10 nets over, all routed again by the ECO stage | sign-off, run T6 |
| Electrical, top | within the Liberty limits | one fanout miss: the pclk tree's root drives 16 against 8 | sign-off, run T6 |
| Flat timing across the hierarchy | no negative slack | setup +0.056 ns, hold +0.027 ns, both modes | `make flat-timing`, T6 with P11 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 0.726 to 1.489 ns | `make clock-report`, T6 with P11 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.012 ns | `make clock-report`, T6 with P11 |
| clk_core insertion | at most 5.1 ns | 3.056 ns | `make clock-report`, T6 with P11 |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.421 ns, 1.392 ns (missed: the log SRAMs' clock pins come about 1.2 ns early) | `make clock-report`, T6 with P11 |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.628 ns and 0.173 ns | `make clock-report`, T6 with P11 |
| clk_core flops behind a regional gate | at least 70% | 88.3% | `make clock-report`, T6 with P11 |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass | `make scan-shift`, T6 with P11 |
| Four-state reset simulation | no unknown control output | pass at both levels | `make reset-x` |
| Power on the workload run | | 94.21 mW, the top with its four partitions (15.29 mW a partition), typical corner | sign-off, runs T6 and P11 |

Closed: the specification, interface and review table; the reference model and the top-level testbench (twelve runs,
all passing at both levels); the RTL of every unit at full size, now frozen; constraints for both levels and both
modes; the flow from synthesis to GDS at both levels, with scan stitched by band, the scripted clk_core trunk at the
top, the top's own trees balanced to the partitions' leaf latency, the transmit stage fixed mid-strip, an ECO stage
on the routed design and, at the top, the clock nets routed again in finishing, and the partition's views written one corner a session; `make views` (run end to end on P11
and T6); the partition's sign-off; the project's own checks (scan shift, four-state reset simulation, flat timing,
clock report, utilization); CI with coverage.

Open: every row of `signoff/pending`, all at the top: the setup miss on the register read path, ten antenna nets,
the pclk root's fanout and the block skew from the log SRAMs' early clocks (`runs/second_pass.rst`, section Next); the locked cell limits (`cells_limit`); review rows 22 and 25 to 27 of `doc/design_review.rst`, which ask for
RTL changes under the freeze rule.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout.

- Test command (what CI runs): `make ci` (about 20 minutes from a clean clone on this machine beside a flow run, commit 1563c3a: 8 passed, 0 failed). It
  runs `signoff run ... --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global
  placement with the flow's own checks, `signoff run --early` on the partition's placed database and on the top's
  synthesized netlist, and the floorplan check on a deliberately broken copy. It ends with a line `N passed, N failed`.
- Flow, per level (`channel-` or `top-`): `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`,
  `eco` (the ECO stage on the routed design), `finish`, with `-check` and `-images`. `make views` writes the hand-off views of both levels (GDS, LEF, Liberty for
  each corner, netlist, SPEF, SDC) to `build/handoff/` (run end to end on P11 and T6 in 82 s, with every
  flow stage kept). A stage reruns only when the content of its inputs changes.
  Build output goes to `build/`, which is best made a link to a cache folder.
- `make signoff` rebuilds both levels from the sources, runs `signoff run` on each and then the project's checks:
  `make scan-shift LEVEL=...`, `make reset-x`, `make flat-timing`, `make clock-report` (which also writes the trunk
  arrival at every gate, `build/reports/trunk_arrival.rpt`) and `make utilization`. It takes hours, and has not yet been run end
  to end: the runs in `runs/` drove the same stages and checks one at a time.
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

Only a `SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

## Known weaknesses

- The SRAM wrapper's collision assertion is armed only once both enables have been low in one cycle (commit d528d8c,
  after it fired from the all-ones start of the top's gate-level runs), so a collision before reset has acted goes
  unchecked.
- The ECO stage's router takes the routed wires back from the database and writes them anew, the clk_core trunk's
  non-default-rule nets included, and in T5 it left three of them open. At the top, finishing therefore routes every
  clock net again from its guides (T6); the ECO stage itself still has the fault. Its extraction is the flow's nominal one,
  while sign-off times the slow corner with maximum RC: on T5 the stage saw +0.198 ns of setup where sign-off reads
  -0.332 ns.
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
