# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the lane's
error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit symbols into
RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and passes a
neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates in every
region that has work only some of the time, and a scripted clk_core trunk down the corridor between the partitions.

![Routed top, run T10: the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) from the routed top of run T10. The
specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`, hand-off in
`doc/integration.rst`), the run records in `runs/`.

## Status

**Both levels are signed off, and `signoff/pending` holds no row.** The figures below come from the third closing run
(`runs/closure.rst`): `make signoff` at commit 423e346 in a clean clone, with `build/` linked to an empty cache folder,
in one invocation from the sources to GDS, the hand-off views, both sign-off runs and every project check. Its
partition, P15, gives `SIGNOFF PASS` with 30 checks and its top, T10, `SIGNOFF PASS` with 30 checks; the project's
checks (scan shift at both levels, the four-state reset simulation, flat timing in both modes at both corners, the
clock report with every clock-tree target, utilization) all pass, and `make signoff` ends with 10 passed, 0 failed (20:32 to 23:22 UTC, 2026-12-21). The top's
first global route ends with 0 overflow (T8: 117), so `top_global_route` is closed. Release 1.2 is the commit tagged
`v1.2`, which adds to 423e346 only documents and these records; `signoff run --release` at the tag on the same
build gives `SIGNOFF PASS` at both levels, 31 checks each (`runs/closure.rst`, section Verdicts). Release 1.1 (tag `v1.1`, 1f6e591) and release 1.0 (tag `v1.0`, 4e80cdf) came
before.

Release 1.2 against release 1.1 (tag `v1.1`, whose top T8 signed off with 117 overflow at its first global route):

- The log SRAMs stand upright while the global placer runs (`flow/lib/upright.tcl`), since the placer misplaces the
  pins of a macro at R90 by half the difference of its sides. The cells on their signal pins moved from a median 203
  and 125 um of their pins to 64 and 72 um, the tie cells from 564 to 53 um, and the first global route from 117
  overflow and 3.51 m of wire to 0 and 3.04 m (`runs/agnel_ed_global_route.rst`).
- Each timing view of both levels is timed with its own corner's extraction; the partition's fast view no longer
  carries nominal wire delay at its ports. The top's worst hold at the partition boundary is +0.183 ns (T8: +0.210
  ns).
- At sign-off the top's setup slack is +0.033 ns (T8: +0.111 ns) and its hold slack +0.049 ns (T8: +0.031 ns).
- The partition's abstract carries antenna figures (`flow/lib/lef_antenna.py`), so the top's antenna check covers
  the 460 partition input pins and its note of unchecked inputs is gone.
- One ECO stage (`flow/lib/eco.tcl`) serves both levels, with each level's differences as settings in its
  `route.mk`. The stock antenna round after detailed routing stays (Known weaknesses).
- The testbench catches top mutants 99 and 106, catches review row 22 by a directed late synchronizer resolution,
  and checks the `LANE_STATUS` latency after a receive reset that `doc/interface.rst` now states; the design review
  argues each other survivor but partition mutant 108, which stays open.
- The RTL is unchanged.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Checked words, slowest lane | at least 100 M words/s | 100.00 M words/s | sign-off bench, runs P15 and T10 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | sign-off bench, runs P15 and T10 |
| `ROTATIONS` | 8 to 32, nearest the planned size | 32 (the largest value is still the nearest) | flow synthesis |
| Partition cells (buffers and ties aside) | about 17,600 (planned, Specification, Units and sizes) | 17,777 | sign-off size check, run P15 |
| Top's own cells (buffers and ties aside) | about 19,200 (planned) | 19,178 | sign-off size check, run T10 |
| Line and branch coverage | at least 90% each | 99.76% and 98.02% (partition), 99.86% and 98.45% (top) | sign-off coverage, runs P15 and T10 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 (partition), 27 and 17 (top) | sign-off mutants, runs P15 and T10 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | sign-off, run P15 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | sign-off, run T10 |
| Setup, partition, slow corner | no negative slack | +0.024 ns | sign-off, run P15 |
| Hold, partition, every corner | no negative slack | +0.031 ns (fast corner) | sign-off, run P15 |
| Setup, top, slow corner | no negative slack | +0.033 ns (`u_apb_slave/host_addr[4]` to `u_reg_file/acc_req[2]`) | sign-off, run T10 |
| Hold, top, every corner | no negative slack | +0.049 ns (fast corner, `scan_in[52]` to a scan input of `u_fec_stats`) | sign-off, run T10 |
| Static IR drop, partition | at most 1.5% of its 3% | 0.083% (VDD), 0.054% (VSS) | sign-off, run P15 |
| Static IR drop, top | at most 1.5% | 0.233% (VDD), 0.203% (VSS), estimate | sign-off, run T10 |
| clk_core port registers, partition | within 0.5 ns of the mean | 0.210 ns | sign-off clocks, run P15 |
| DRC, LVS, routing and antennas, both levels | clean | clean; DRC ran 862 KLayout rules at each level, the kit's extra rules among them; metal density not checked (below); the top's antenna check covers the partitions' inputs | sign-off, runs P15 and T10 |
| Parasitics, top | every net extracted | every net | sign-off, run T10 |
| Electrical, both levels | within the Liberty limits | clean; worst slew 0.338 of 0.595 ns (partition) and 0.440 of 0.595 ns (top), worst fanout 8 of 8 at both levels | sign-off, runs P15 and T10 |
| Global route overflow, top | none | 0, with 3.04 m of wire (T8 of release 1.1: 117 and 3.51 m) | flow, run T10 |
| Flat timing across the hierarchy, both modes, both corners | no negative slack | setup +0.033 ns (slow, `func`), +2.288 ns (slow, `shift`); hold +0.039 ns (fast, both modes); every driver annotated | `make flat-timing`, T10 with P15 |
| Trunk arrival at the ten gates and the ungated tap | at most 1.8 ns | 1.006 to 1.480 ns | `make clock-report`, T10 with P15 |
| Spread of the four partition clock pins | at most 0.15 ns | 0.032 ns | `make clock-report`, T10 with P15 |
| clk_core insertion | at most 5.1 ns | 3.084 ns | `make clock-report`, T10 with P15 |
| clk_core skew within a partition, across the block | 0.6 ns, 0.8 ns | 0.381 ns, 0.479 ns | `make clock-report`, T10 with P15 |
| clk_rx insertion and skew | 3.0 ns and 0.5 ns | 1.166 to 1.587 ns and 0.122 ns | `make clock-report`, T10 with P15 |
| clk_core flops behind a regional gate | at least 70% | 88.4% (11,083 of 12,532) | `make clock-report`, T10 with P15 |
| Clock report, parasitics | every driver annotated | every driver | `make clock-report`, T10 with P15 |
| Scan shift through all 56 chains | every chain flushes, at most 320 flops | pass at both levels: 2,691 and 15,179 scan flops, chains of 95 to 319 | `make scan-shift`, T10 with P15 |
| Four-state reset simulation | no unknown control output | pass at both levels (150 and 1,103 edge checks) | `make reset-x`, commit 423e346 |
| Power on the workload run, typical corner | | 15.23 mW a partition (P15); 91.98 mW for the block (T10) | sign-off, runs P15 and T10 |

Closed: the specification, interface and review table, with review rows 22 and 25 to 27 fixed in the RTL after freeze and
each covered by a bench section that fails on the RTL before the fix; the registered read select of the register file;
the reference model and the top-level testbench (twelve runs, all passing at both levels); constraints for both levels
and both modes; the flow from synthesis to GDS at both levels, with corner extraction that matches sign-off
(`runs/flow_correlation.rst`); the ECO stage and the top's route check, which holds the non-default-rule nets (the
trunk, its balance stages, the tree roots) with their wide-metal margin and patches and leaves the routing clean; both
levels' sign-off; every class of the top's misses of T6, each in `runs/closure.rst`, and the top's global route
(`runs/agnel_ed_global_route.rst`); flat timing, which reads the cells' Liberty that the flow and sign-off read; every
clock-tree target; IR drop, power, scan shift and reset; `make views` with every hand-off view and
`doc/integration.rst`, the views timed at their own corners and the partition's abstract with antenna figures; one ECO
stage for both levels; CI with coverage and mutants.

Open: no row of `signoff/pending`. Partition mutant 108 survives without a test, top mutant 93 is caught only by the
SRAM wrapper's assertion, the arguments for partition mutant 24 and top mutant 23 are not proved, and the stock
antenna round after detailed routing stays (Known weaknesses).

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout. Only a
`SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. The project's own open items stand in
`signoff/pending` under keys without a colon.

- Test command (what CI runs): `make ci` (about 18 minutes from a clean clone with an empty HOME on this machine beside
  a flow run; it has 9 steps, and a clean clone of 12f5d97 gave 9 passed, 0 failed in 10 minutes). It runs `signoff run ... --only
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
  `make utilization`. From an empty build folder it took 2 hours 49 minutes with 12 threads in the third closing
  run: the partition 39 minutes, the top and the views 90 (detailed routing with the stock antenna rounds 47, the ECO
  stage 11, the route check 6), the top's sign-off 30, the project's checks 10; the partition's sign-off (27 minutes)
  runs beside the top's build.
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
- `make views` writes the hand-off views of both levels to `build/handoff/`: GDS, LEF, Liberty at the slow, typical
  and fast corners, the netlist with and without supplies, SPEF at each corner, SDC for each mode, the top's trunk
  arrival and clock reports, and a manifest (`doc/integration.rst`, section Views).
- Corner parasitics: `flow/lib/extract.tcl` extracts a routed database with the kit's rules and scales capacitance to
  each corner. The ECO stage, the route check, `make flat-timing`, `make clock-report` and `make views` use it
  (`runs/flow_correlation.rst`). The flow, sign-off and the project's timing scripts read the cells' Liberty of the
  flow's platform (revision 0.1.3); the kit's own copy (0.1.4, about 3% slower cells) is read by none of them.
- Test inputs: `python3 model/cases.py` regenerates `tests/cases/` from the reference model.

## Known weaknesses

- The global placer misplaces every pin of a macro that stands at R90, by half the difference of its sides. The flow
  works round it for the two log SRAMs with upright copies while the placer runs (`flow/lib/upright.tcl`); a new
  macro at R90 or R270 needs the same.
- No metal fill is inserted at either level (the flow's fill step copies the routed database), and sign-off's DRC
  does not check the kit's density rules (its `[decks]` density setting is off; each run notes that density was not
  checked). The chip's fill must cover the block, or the block needs fill and a density run before tape-out.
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
- The row-22 test forces the receive reset one edge late at every lane's core side (`+sync_late`) and fails on the
  old drop-count RTL (`tests/faults/drop_count_late_clear.patch`), but whether a `DROPS` read meets the one wrong
  cycle still rests on the sweep of reset phases, not on a read placed at that cycle.
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so `ROTATIONS` does
  not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch are listed in each sign-off run's mutants report. Design review, section
  Sign-off mutants and bench weaknesses, argues each survivor of the release run that no input can tell from the
  design and names the one still open, partition mutant 108 (a restart between PRBS confirmations). Top mutant 93 (a log read
  meeting its record's write) fails the SRAM wrapper's assertion in `hist_access` but survives sign-off's mutants
  check, which simulates without assertions.
