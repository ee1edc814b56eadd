# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a planned clk_core trunk down the corridor between the partitions.

![Top level after placement: four partitions, the corridor with the log SRAMs on its west side](runs/agnel_ed_placed.png)

The specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`), the run
records in `runs/`.

## Status

Figures are from commit e29d9ac (runs P5 and T2 in `runs/README.rst`) unless the row names another. The block is **not signed off**: the first full pass
(clock trees, routing, GDS, sign-off at both levels) has not run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | bench run `workload` (signoff bench) |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | bench run `upat_last` |
| `ROTATIONS` | 8 to 32, nearest 16,000 cells a partition | 32 (the largest value is still the nearest) | flow synthesis, run P5 |
| Partition cells (synthesis, no buffers) | about 16,000 | 17,644 (19,265 with buffers) | flow synthesis, run P5 |
| Top's own cells (synthesis, no buffers) | about 12,000 | 19,174 (20,782 with buffers) | flow synthesis, run T2 |
| clk_core flops behind a regional gate | at least 70% | 88.0% (partition), 88.3% (block) | synthesis unit reports, runs P5 and T2 |
| Placed setup WNS, slow corner, agnel_channel | no worse than -0.375 ns | met (WNS 0.00, TNS 0.00) | run P5, after setup repair |
| Placed setup WNS, slow corner, agnel_ed | no worse than -0.375 ns | met (WNS 0.00, worst clk_core endpoint +0.07 ns) | run T2, after setup repair |
| Partition utilization at the start | 54% | 54.0% | flow/outline.tcl, commit f8dc681 |
| Corridor utilization at the start | 50% | 50.0% | flow/outline.tcl, commit f8dc681 |
| Global route of the placed top | no overflow | not converged | run T1, `signoff/pending` (not run to the end on T2) |
| Mutants caught (signoff) | 26 of 30 and 14 of 20 | passed at both levels | CI run of commit d7fd828 from a clean clone |
| Clock-tree, IR-drop, hold, DRC, LVS, power targets | see `doc/clocking.rst` | not run yet | first full pass |

Closed: the specification, interface and review table; the reference model and the top-level testbench (twelve runs,
all passing at both levels' configurations); the RTL of every unit at full size; constraints for both levels and both
modes; the flow through placement at both levels with scan stitched; CI.

Open, with the reason in `signoff/pending`: the top's global route congestion in the corridor; the first full pass (clock trees, routing, GDS and full sign-off at both levels) and RTL freeze;
the review of the changes, rows 22 to 27 of `doc/design_review.rst`.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout.

- Test command (what CI runs): `make ci` (about 15 minutes from a clean clone on this machine, commit d7fd828). It runs `signoff run ... --only lock,design,bench,mutants` at both levels, the
  partition's flow through global placement with the flow's own checks, `signoff run --early` on the partition's placed
  database and on the top's synthesized netlist, and the floorplan check on a deliberately broken copy. It ends with a
  line `N passed, N failed`.
- Flow: `make channel-place`, `make channel-abstract`, `make top-place`, with `-check` and `-images` targets per level.
  Build output goes to `build/`, which is best made a link to a cache folder.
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
- Mutants that the bench does not catch: bit 28 of the codeword-histogram read (it needs 2^28 codewords), the datapath
  gate enable held high (it changes power only) and bit 7 of the PRBS search count after a loss of lock (not visible at
  the ports).
