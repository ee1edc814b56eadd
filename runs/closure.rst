Closing runs
============

A closing run is ``make signoff`` (``scripts/signoff.sh``, 12 threads) in a clean clone with ``build/`` linked to
an empty cache folder. It builds both levels from the sources through the ECO stage to GDS and the hand-off views,
runs ``signoff run --record`` on each level and then the project's own checks. The first closing run (partition P12,
top T7) was resumed after each fix in the same build folder (invocations 1 to 10 below). The second (P13 and T8)
ran once, at commit 1af9618, from an empty build folder on a new machine, and signed both levels off
(section Second closing run). The third (P15 and T10) ran once at commit 423e346, from an empty build folder, with
the log SRAMs upright for the global placer, views timed at their own corner's extraction, antenna figures in the
partition's abstract and one ECO stage for both levels (section Third closing run); the README's figures come from it.

First closing run
-----------------

The first invocation started on commit 2ef15d2. Before the partition's ECO stage began, ``flow/lib/eco.tcl`` was
advanced to commit 16d1a95 in the clone, so the partition's ECO and later stages ran on that content. The top then
stopped twice, and each time the fault was fixed in a top-only flow file, the clone was advanced, and ``make signoff``
was started again in the same build folder. Each stage reran only where the content of its inputs had changed, and
the partition, whose inputs did not change, was reused and signed off again each time.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Result
   * - 1
     - 2ef15d2, with ``eco.tcl`` of 16d1a95
     - Partition built in 2,921 s. Its sign-off, run without ``--record``, failed only its record check. The top's
       global route stopped on 117 overflow (GRT-0116).
   * - 2
     - d1a6d82
     - Top's global route allowed to finish with the 117 overflow. Detailed routing reached zero violations after
       34 minutes and then stopped on DRT-0300 (preferred access point not found).
   * - 3
     - 47e08c6
     - Partition reused and signed off again with ``--record``: SIGNOFF PASS. The top's global route again ended with
       117 overflow and finished; detailed routing reached 2 violations in its twelfth pass and then, in the stock
       flow's antenna round, routed the whole top again. The landing stopped the run in the top's ECO stage, in the
       first detailed route after its repair, with 16 violations left in the later passes.
   * - 4
     - ce27f6f (records only since 47e08c6)
     - The top's ECO stage from its start: 98 cells added or resized, 222 nets routed again, 881 clock nets held.
       The router's first call ended with 16 faults, all on Metal2 between a rerouted net and the held wire of a
       leaf clock net. Its first round gave the nine clock nets back with their wires: the next call went to 1,881
       faults and held at 217 nine router passes later. Stopped.
   * - 5
     - aa504d2
     - The top's own ECO stage (``flow/agnel_ed/eco.tcl``) routes such nets again from their guides instead: 1,244
       faults, 237 ten router passes later. Stopped.
   * - 6
     - d32de6b
     - Clock nets without a non-default rule whose Metal1 or Metal2 wire passes over a cell of a rerouted net stay
       with the router (181 of 881; 700 held). The first call ended with no fault, one round repaired 9 antenna
       nets, and the written result read no slew or capacitance miss, setup +0.116 ns and hold -0.048 ns. Finished
       to GDS; sign-off on a copy of that build is run T7a below.
   * - 7
     - d3d9f51
     - A second pass in the same session: 6 cells, 12 nets, and the router went from 1,436 to 229 faults in five
       passes and stalled. Stopped.
   * - 8
     - 2820dab, with the pending rows of 894fc7f
     - The second pass in a session of its own: the same 6 cells (a hold buffer among them) and 12 nets, 15 clock
       nets left with the router and 869 held; the router went from 485 faults to none. The written result read no
       slew or capacitance miss, setup +0.112 ns and hold +0.029 ns. Finished, hand-off views written (2,607 s),
       partition signed off again (SIGNOFF PASS). The top's sign-off (T7b) passed every check it reached but
       routing, which failed as T7a's had, and was stopped.
   * - 9
     - 4e80cdf (release 1.0)
     - A last router call after the ECO stage, in a session of its own with every net in view and the non-default
       rules off (``flow/agnel_ed/route_check.tcl``); the ECO stage was reused. The router counted 27 faults and
       left none (719 s), and the extracted result read setup +0.113 ns and hold +0.029 ns. Finished and views
       written (the build step 1,399 s), partition signed off again (SIGNOFF PASS), then the top's sign-off, T7c.
   * - 10
     - 8bb6859, with the pending rows of 830c431
     - The route check now holds the 51 non-default-rule nets (the trunk, its balance stages and the tree roots,
       ``clk_core`` among them) out of the router as obstructions 0.03 um wider than their wires above Via1, with
       their 67 minimum-area patches, and keeps their rules; the ECO stage ran again from its start, with the same
       figures as in invocation 8. The router went from 68 faults to none and changed 31 nets, none of them held;
       the extracted result read setup +0.111 ns and hold +0.031 ns, with 216 drivers that have no wire and none
       partly annotated. The top's sign-off, T7d, gave SIGNOFF PASS with 30 checks. ``make signoff`` ended with 9
       passed and 1 failed: ``make flat-timing`` (below).

Runs T7a and T7b are sign-off runs without ``--record`` on the top of invocations 6 and 8. T7a ran on a copy of
that build while the ECO stage was changed; its verdict was SIGNOFF FAIL. It found no antenna net and no electrical
miss (the pclk root within the fanout limit), so it failed those two checks only on their stale pending rows, which
were then removed; setup met at every corner; hold missed by 0.048 ns at the fast corner on one endpoint,
``u_tx_stage/tx_out[97]`` to ``u_event_log/lost_pending[2]``'s scan input, the figure the ECO stage had read to the
picosecond; and routing, DRC and LVS failed on the same spots: six Metal2 spacing faults (M2.b four, M2.e two) and one
Metal3 short between ``clk_reg`` and the new net ``net7910``, each where a net that the ECO had routed again ran
beside a held clock wire. The held wires stand in the router's view as obstructions made from their path shapes.
These carry no min-area patch (the short lies 0.24 um beside ``clk_reg``'s via stack on Metal3, where none of its
path shapes reaches, which points at a patch; the patches themselves were not listed) and no wide-metal or
end-of-line spacing of a wire (both M2.e faults lie beside non-default-rule wires 0.4 um wide). T7b, on invocation 8's top with the hold repaired, passed slack, antenna and electrical and failed
routing on T7a's seven spots and one more, a Metal2 spacing fault between ``clknet_leaf_57_clk_reg`` and ``scan_in_40_chain``.

T7c, the closing run's top at 4e80cdf, is clear of the faults of T7a and T7b and passes setup (+0.113 ns), hold
(+0.029 ns), antennas, the electrical limits, IR drop, power and every other check but four, which fail on one net:
the route check rerouted the trunk net ``clk_trunk_center_out``, without its non-default rule, and left it open in
four pieces (``u_cw_gate/clk_balance_u_cw_gate_u_cell_07411/A`` does not reach
``clk_balance_clk_trunk_tap_ungated_07395/A``), with five Metal3 minimum-area faults on it. Routing, DRC, LVS and
parasitics fail on that net; the release run, which leaves out the kit's extra DRC rules at this size, passes DRC. The flow's router reported no fault, and the flow's extraction wrote the net in four
unconnected pieces, which the clock report and flat timing flag as not annotated.

T7d is T7c's layout with the route check of invocation 10. Sign-off passed routing (0 opens of 28,853 nets), DRC
(862 KLayout rules), LVS and parasitics, and read setup +0.111 ns and hold +0.031 ns. Its annotation check, run on
T7c's layout as a bad input, failed on the open trunk (FLW-0883, ``clk_trunk_center/X``), and on T7d passed.
``make flat-timing`` on T7d with P12 missed setup by 0.143 ns at the slow corner, inside each partition, on
``u_upat_lock/confirming`` to ``u_err_flags/mismatch_octet_count[14]``, which the partition's sign-off times at
+0.078 ns; its data path read 6.990 ns flat and 6.788 ns at sign-off. With sign-off's own parasitics the flat figure
stayed at -0.143 ns, so the extraction was not the cause. The cells' Liberty was: the flat script read the kit's copy
(revision 0.1.4), whose cells are about 3% slower, while the flow and sign-off read the platform's copy (0.1.3).
The flat script and the estimated views now read the platform's (commit 210ee1a). Run by hand on T7d with it, flat
timing met setup (+0.078 ns slow ``func``, +0.682 ns slow ``shift``, +3.054 ns fast ``func``, +5.066 ns fast
``shift``) and hold (+0.148, +0.148, +0.031 and +0.031 ns). The first closing run's build folder was lost with its
machine before commit 210ee1a was built in it.

Invocations 1 and 2 stopped on two faults. The first is the band of vertical congestion described under Global
route below. The second came from the
log SRAMs' pin access, made while global route saw them as core-class cells: restoring their block class left stale
access points that the detailed router could not match. ``flow/agnel_ed/post_global_route.tcl`` now clears them, and
pin access on the same database then passed.

Second closing run
------------------

``make signoff`` at commit 1af9618 in a clean clone on a new machine, with ``build/`` linked to an empty cache
folder, ran once from 12:04 to 15:46 (UTC, 2026-12-21) and ended with 10 passed, 0 failed. Its stages, from the stamps'
times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - Partition P13, synthesis to views
     - 2,176 s (detailed routing 1,290 s, ECO stage 305 s)
     - the ECO read setup -0.413 ns and hold +0.020 ns after routing, added or resized 20 cells and routed 65 nets
       again, then read +0.049 ns and +0.021 ns; every figure equal to P12's
   * - Partition sign-off (beside the top's build)
     - about 25 minutes
     - SIGNOFF PASS, 30 checks; setup +0.024 ns, hold +0.031 ns, the same figures as P12
   * - Top T8, synthesis to views
     - 7,962 s (detailed routing 4,209 s, ECO stage 1,351 s, route check 503 s, finishing 191 s)
     - global route 117 overflow; the ECO's first pass read setup -0.371 ns and hold +0.024 ns, added or resized 98
       cells, routed 222 nets with 700 clock nets held, repaired 9 antenna nets, and wrote setup +0.116 ns and hold
       -0.048 ns; its second pass (6 cells, 12 nets, 869 held) wrote +0.112 ns and +0.029 ns; the route check held
       51 non-default-rule nets with 67 patches, changed 31 nets, left no fault or antenna, and read +0.111 ns and
       +0.031 ns with every driver that has a wire annotated. The clock report run by ``make views`` met every target
   * - Top sign-off
     - 2,481 s
     - SIGNOFF PASS, 30 checks
   * - Project checks
     - 728 s
     - all pass: scan shift at both levels, the four-state reset simulation, flat timing in both modes at both
       corners (setup +0.078 ns, hold +0.031 ns at worst), the clock report with every target, utilization
       (``excerpts/t8_project_checks.txt``)

The sign-off figures of P13 and T8, and the ECO stage's and route check's, equal those of P12 and T7d, built from
the same sources at the same thread count on the other machine. The clock report differs from T7d's, which read the
kit's Liberty: T7d's trunk arrivals were 1.046 to 1.374 ns and its block skew 0.573 ns, T8's 1.036 to 1.362 ns and
0.570 ns.

Third closing run
-----------------

``make signoff`` at commit 423e346 in a clean clone, with ``build/`` linked to an empty cache folder, ran once from
20:32 to 23:22 (UTC, 2026-12-21) and ended with 10 passed, 0 failed. Its stages, from the stamps' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it gave
   * - Partition P15, synthesis to views
     - 2,335 s (detailed routing and the stock antenna round 1,177 s, ECO stage 275 s, views 97 s)
     - the ECO read setup -0.413 ns and hold +0.020 ns after routing, added or resized 20 cells and routed 65 nets
       again with 570 clock nets held, and read +0.049 ns and +0.021 ns with no fault or antenna; every figure equal
       to P13's. The abstract carries antenna figures on all 201 signal pins (``flow/lib/lef_antenna.py``)
   * - Partition sign-off (beside the top's build)
     - about 27 minutes
     - SIGNOFF PASS, 30 checks; setup +0.024 ns, hold +0.031 ns, the same figures as P13. The faults check caught
       both fault patches, the row-22 drop count among them
   * - Top T10, synthesis to views
     - 5,414 s (global placement 233 s, tree 311 s, global route 135 s, detailed routing and the stock antenna
       rounds 2,808 s, ECO stage 666 s, route check 334 s, finishing 132 s, views 117 s)
     - global route 0 overflow and 3.037 m of wire, no net's non-default rule dropped; detailed routing 0 violations
       after its seventh pass (T8: 2 after the twelfth), then four antenna rounds (214, 8, 1 and 1 nets). The ECO read
       setup +0.217 ns and hold +0.058 ns after routing and one capacitance pin, added or resized 26 cells, routed 52
       nets with 817 clock nets held and 60 left to the router, repaired 3 antenna nets in one round, and wrote setup
       +0.033 ns and hold +0.058 ns in one pass; the route check held 53 non-default-rule nets with 74 patches,
       changed 7 nets, left no fault or antenna, and read +0.033 ns and +0.059 ns with every driver that has a wire
       annotated. The clock report run by ``make views`` met every target
   * - Top sign-off
     - 1,816 s
     - SIGNOFF PASS, 30 checks; setup +0.033 ns (``u_apb_slave/host_addr[4]`` to ``u_reg_file/acc_req[2]``), hold
       +0.049 ns (fast corner, ``scan_in[52]`` to a scan input of ``u_fec_stats``), 0 opens of 28,790 nets, DRC
       862 rules clean, LVS clean, IR drop 0.233% (VDD) and 0.203% (VSS), power 91.98 mW; mutants 27 of 30 and 17
       of 20 (T8: 27 and 15)
   * - Project checks
     - 575 s
     - all pass: scan shift at both levels, the four-state reset simulation, flat timing in both modes at both
       corners (setup +0.033 ns, hold +0.039 ns at worst), the clock report with every target (trunk arrival 1.006
       to 1.480 ns, block skew 0.479 ns), utilization (``excerpts/t10_project_checks.txt``)

T10's placement is the one of probe G1 (``agnel_ed_global_route.rst``, section Upright log SRAMs for the global
placer), since the floorplan and the placer's inputs are the same. T8 met global route with 117 overflow; T10 with
none, so ``top_global_route`` leaves ``signoff/pending``.

.. list-table:: The log SRAMs, T8 against T10
   :header-rows: 1

   * - Figure
     - T8 (second closing run)
     - T10 (third closing run)
   * - Nearest cell on a signal pin, median, lower and upper SRAM: global placement, detailed placement, global route
     - 543 and 569, 234 and 157, 203 and 125 um
     - 79 and 113, 76 and 84, 64 and 72 um
   * - Tie cell on a tied pin, median, lower and upper SRAM, global route
     - 564 and 568 um
     - 53 and 53 um
   * - First global route
     - 117 overflow (Metal2 48, Metal4 69), 3.507 m
     - 0 overflow, 3.037 m
   * - Slack at the lower SRAM, slow corner
     - setup +2.804 in, +0.725 out; hold +0.353 in, +5.213 out ns
     - setup +3.745 in, +0.828 out; hold +0.369 in, +4.948 out ns
   * - Slack at the lower SRAM, fast corner
     - setup +5.672 in, +4.867 out; hold +0.105 in, +1.842 out ns
     - setup +5.986 in, +4.907 out; hold +0.151 in, +1.764 out ns
   * - Slack at the upper SRAM, slow corner
     - setup +3.055 in, +0.676 out; hold +0.301 in, +5.325 out ns
     - setup +4.380 in, +1.267 out; hold +0.504 in, +4.892 out ns
   * - Slack at the upper SRAM, fast corner
     - setup +5.779 in, +4.807 out; hold +0.031 in, +1.931 out ns
     - setup +6.175 in, +5.082 out; hold +0.159 in, +1.736 out ns

The slacks of the last rows are sign-off's (the endpoint slacks of its timing runs), the worst over the paths that
start or end at a pin of that SRAM, in functional mode. T8's come from its sign-off at release 1.1, on the same build. Every
setup slack and the hold slack into each SRAM grew; the hold slack of the read data out of the SRAMs fell by 0.08 to
0.43 ns and stays above +1.7 ns. The upper SRAM's write data, T8's worst hold path of the whole top (+0.031 ns), now
has +0.159 ns.

The partition's Liberty views are now each timed with their own corner's extraction (``flow/lib/extract.tcl``, the
slow view at 1.12 and the fast view at 0.88 of the nominal capacitance), where T8 read views timed with nominal
parasitics. The worst hold at the partition boundary in T8's sign-off (paths that start or end at a pin of
``u_ch0`` to ``u_ch3``, fast corner, both modes) was +0.210 ns (``u_reg_file/acc_wdata[66]`` to
``u_ch2/acc_wdata[2]``); in T10's it is +0.183 ns in both modes (``u_ch3/ev_err[18]`` to ``ev_err_q[114]``), 0.027 ns less,
since the fast view now carries the fast corner's smaller wire delay at the ports.

The top's antenna check now covers the partitions' 460 input pins, whose gate areas the abstract carries: T8's
sign-off noted "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of agnel_channel", and T10's
has no note: its check found 0 nets over an antenna rule with the partitions' inputs counted.

The stock antenna round after detailed routing stays (``eco_unified.rst``). It ran four rounds in T10's route stage
of 2,808 s, against three in T8's 4,201 s; the time of each round was not separated from the router's. The ECO stage
left 0 antenna nets at both levels (P15: none found; T10: 3 repaired in its first round).

Fourth closing run (release 1.3)
--------------------------------

Release 1.3 builds the clock-buffer plan (``doc/clocking.rst``, section Clock buffers) and the 0.75 ns data
transition limit. ``make signoff`` (8 threads) started at commit 9ec0e76 in a clean clone, ``build/`` linked to an
empty cache folder, at 12:55 UTC on 2026-12-22. It stopped four times on a fault of the new plan; each was fixed in
the flow, the clone was advanced, and ``make signoff`` was started again in the same build folder, where each stage
reran only where the content of its inputs had changed. The runs:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Commit
     - What it gave
   * - P16, first ECO
     - 9ec0e76
     - Synthesis to detailed routing in 17 minutes. Routed: setup -0.061 ns, hold +0.072 ns, 51 pins over the new
       slew limit. The ECO stage added or resized 68 cells and routed 228 nets again; its router met held clock
       wires in 6 Metal2 shorts, and giving the two clock nets back with their wires, in further router calls of the
       same session, went to 34 and then 68 faults. Stopped.
   * - P16
     - b547db2, 49c2e46
     - The ECO settings moved to ``flow/<level>/eco.mk``, and the partition takes the top's (leaf clock wires over
       rerouted cells stay with the router, a held clock net at a fault is routed from its guides). The router calls
       of the same session still went from 1 fault to 10 and 19, so the partition got the top's route check, a last
       router call in a session of its own (``flow/lib/route_check.tcl``), which left 0 faults and 0 antennas.
       Setup +0.245 ns and hold +0.062 ns on the flow's extraction. The partition's stages from the ECO on reran;
       the earlier ones were reused.
   * - T11
     - 49c2e46
     - Routed: setup +0.948 ns, hold -0.030 ns, 167 pins over the slew limit. The ECO's three passes left 21 pins
       over it, all on 8 nets driven by partition outputs (``u_ch3/acc_rdata[8]`` at 0.84 ns with 270 fF of wire),
       which the resizer does not repair at a hardened block's pin, and the route check left one Metal2 spacing
       fault between ``tx_in[15]`` and the trunk at the ``clk_core`` port, where the ECO had rerouted the transmit
       inputs it repaired. Stopped after the route check.
   * - T12
     - 1e1d4d5
     - Partition outputs over 0.45 ns get a ``buf_8`` beside the pin (55 nets), and the repair after the tree works
       to 50% under each slew limit (576 pins, 199 buffers, 357 resized cells), since T11's routed slews read a
       median 1.49 and up to 2.0 times their placement figure. Routed: 15 pins over the limit; the ECO's two
       passes added or resized 12 cells, routed 42 nets, and the route check left 0 faults: setup +0.953 ns, hold
       +0.034 ns, no slew or capacitance pin. The clock report missed one target: ``clk_core`` skew across the block
       1.042 ns against 0.8 (partitions 2.688 to 3.107 ns, the codeword gate's tree 3.168 to 3.730 ns). Its sign-off
       was stopped after the power step: the top's own cells 23.04 mW, the block 63.63 mW. Three starts before it,
       at 12ef03c, ca683e0 and 40b7e49, were stopped in the tree stage: the first kept the common margin, and in the
       other two the margin set in the top's ``route.mk`` was put back to 20% by ``eco.mk``, which every later stage
       reads, so their repair found the same 10 pins as T11's; 1e1d4d5 passes it as ``CTS_SLEW_MARGIN``.
   * - T13
     - 2adf860
     - ``balance.tcl`` times the rising edge and brings every group to the latest group's mean, the partitions by
       two stages ahead of each of their clock pins: T12 had balanced the falling edge's arrivals to the partitions'
       mean, on which the codeword tree, the latest, read 0.19 ns early. Routed: 16 pins over the slew limit, setup +0.936 ns, hold +0.061 ns; the ECO's one pass
       added or resized 11 cells and routed 40 nets, the route check changed 2 and left no fault: setup +0.939 ns,
       hold +0.061 ns, no slew or capacitance pin. The clock report met 27 of 28 targets, the block skew among them
       (0.519 ns), and missed the trunk arrival at ``u_ch0/u_histogram_gate``: 1.813 ns against 1.8 ns, since the
       two stages ahead of each partition pin, 0.23 ns on placement parasitics, took 0.32 ns once routed. Sign-off
       of both levels: SIGNOFF PASS, 30 checks each, the top's power goal met at 63.61 mW. ``make signoff`` ended
       with 9 passed and 1 failed, the clock report (``excerpts/t13_project_checks.txt``).
   * - T14
     - f3bccbb
     - The partitions' balance stages are held to one (``BALANCE_PARTITION_PIN_MAX`` 1.10 ns). The top from the
       tree on was built again; the ECO's one pass and the route check left no fault, slew or capacitance pin. The
       clock report met all 28 targets: trunk arrival 0.495 to 1.660 ns, block skew 0.615 ns,
       insertion 3.475 ns. Sign-off: SIGNOFF PASS, 30 checks, setup +0.861 ns, hold +0.058 ns,
       power 63.61 mW. ``make signoff`` ended with 10 passed and 0 failed
       (``excerpts/t14_project_checks.txt``).

The partition's clean rebuild: the same commit 1e1d4d5 in a second clean clone, with its own empty build folder,
built P16 from synthesis to views in 2,073 s and gave the same ECO and route-check figures, line for line
(``eco_unified.rst`` has the stage's log lines). That clone's top was stopped when ``balance.tcl`` changed.

Release 1.3 from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` (``NUM_CORES=8``) at commit c369518, whose flow, constraints and sources are those of f3bccbb
(the commits between change only records and documents), ran in a clean clone with ``build/`` linked to an empty
cache folder, from 19:06 to 20:51 UTC on 2026-12-22: 1 hour 45 minutes, 10 passed and 0 failed. The partition took
1,948 s (detailed routing 560 s, the ECO stage 797 s, the route check 153 s), the top's build 3,023 s (placement
292 s, detailed routing 1,567 s, the ECO stage 207 s, the route check 195 s), the top's sign-off 973 s and the
project's checks 338 s. Both sign-off runs wrote the same figures as P16 and T14 (``runs/signoff.csv`` unchanged),
and the clock report, flat timing, scan shift, reset and utilization printed the same lines as T14's
(``excerpts/release_1_3_clean_signoff.txt`` against ``excerpts/t14_project_checks.txt``). On that build,
``signoff run --release`` at c369518, each level with its own ``--out``, gives ``SIGNOFF PASS`` with 31 checks at
both levels (``excerpts/release_1_3_release_runs.txt``); the same two release runs on the fourth closing run's own
build folder, at the same commit, gave the same verdicts and figures. Release 1.3 is tagged ``v1.3`` on the commit
that adds these records (b7e5f3d), and both release runs on the clean build at that commit give ``SIGNOFF PASS``
with 31 checks again, with the same figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off
     - Release run
   * - ``agnel_channel``
     - P12 (first closing run)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable
     - SIGNOFF PASS at 4e80cdf (release 1.0), 31 checks passed, the record check among them
   * - ``agnel_ed``
     - T7c (first closing run, 4e80cdf)
     - SIGNOFF FAIL, 26 checks passed; routing, DRC (5 Metal3 minimum-area faults), LVS and parasitics failed, all
       on ``clk_trunk_center_out``
     - SIGNOFF FAIL at 4e80cdf, 27 checks passed; routing, LVS and parasitics failed on ``clk_trunk_center_out``,
       and record failed against the T6 figures then in ``runs/signoff.csv``
   * - ``agnel_ed``
     - T7d (first closing run, 8bb6859)
     - SIGNOFF PASS, 30 checks passed
     - not run
   * - ``agnel_channel``
     - P13 (second closing run, 1af9618)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable
     - SIGNOFF PASS at the tag ``v1.1`` on the same build, 31 checks passed, the record check among them (18 figures)
   * - ``agnel_ed``
     - T8 (second closing run, 1af9618)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable
     - SIGNOFF PASS at the tag ``v1.1`` on the same build, 31 checks passed, the record check among them (19 figures)

   * - ``agnel_channel``
     - P15 (third closing run, 423e346)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable
     - SIGNOFF PASS at the tag ``v1.2`` on the same build, 31 checks passed, the record check among them (18 figures)
   * - ``agnel_ed``
     - T10 (third closing run, 423e346)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable
     - SIGNOFF PASS at the tag ``v1.2`` on the same build, 31 checks passed, the record check among them (19 figures)
   * - ``agnel_channel``
     - P16 (fourth closing run, 2adf860)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable
     - SIGNOFF PASS at 2adf860 with P16's figures in ``runs/signoff.csv``, on the same build, 31 checks passed, the
       record check among them;
       again at c369518 on the clean build, 31 checks passed (18 figures); ``v1.3``
   * - ``agnel_ed``
     - T13 (fourth closing run, 2adf860)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable
     - not run: the clock report's trunk arrival target is open (``signoff/pending``, ``top_trunk_arrival``)
   * - ``agnel_ed``
     - T14 (fourth closing run, f3bccbb; rebuilt from an empty folder at c369518)
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, faults and record not applicable
     - SIGNOFF PASS at c369518 on the clean build, 31 checks passed, the record check among them (19 figures);
       ``v1.3``

A release run leaves out the kit's extra DRC rules for a design of over 10,000 cells, as its note says; the closing
run's own sign-off ran them at both levels. Neither run checked the kit's metal density rules (sign-off's note:
density was not checked), since the configuration does not ask for it and the flow inserts no metal fill.

The sign-off runs of the second closing run end (``build/signoff_runs``)::

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=19411
    die_area_um2=1.0107e+06 core_area_um2=9.9366e+05 cell_area_um2=3.8292e+05 wire_length_um=1.2171e+06
    power_mw=15.233 period_ns=7.5 setup_slack_ns=0.024098 hold_slack_ns=0.03127 timed_endpoints=15584
    exceptions=16 excepted_endpoints=4674 max_delays_ns=7.5
    SIGNOFF PASS agnel_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=20771
    die_area_um2=5.511e+06 core_area_um2=5.3013e+06 cell_area_um2=5.3061e+05 wire_length_um=2.8498e+06
    power_mw=92.667 period_ns=7.5 setup_slack_ns=0.11078 hold_slack_ns=0.031068 timed_endpoints=22445
    exceptions=16 excepted_endpoints=3628 max_delays_ns=7.5 upat_lock_bound=8192
    SIGNOFF PASS agnel_ed: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off runs of the third closing run end (``build/signoff_runs``)::

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=19411
    die_area_um2=1.0107e+06 core_area_um2=9.9366e+05 cell_area_um2=3.8292e+05 wire_length_um=1.2171e+06
    power_mw=15.233 period_ns=7.5 setup_slack_ns=0.024098 hold_slack_ns=0.03127 timed_endpoints=15584
    exceptions=16 excepted_endpoints=4674 max_delays_ns=7.5
    SIGNOFF PASS agnel_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=20771
    die_area_um2=5.511e+06 core_area_um2=5.3013e+06 cell_area_um2=5.2602e+05 wire_length_um=2.4528e+06
    power_mw=91.976 period_ns=7.5 setup_slack_ns=0.033058 hold_slack_ns=0.048762 timed_endpoints=22445
    exceptions=16 excepted_endpoints=3628 max_delays_ns=7.5 upat_lock_bound=8192
    SIGNOFF PASS agnel_ed: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off runs of the fourth closing run end (``build/signoff_runs``)::

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=19411
    die_area_um2=1.0107e+06 core_area_um2=9.9366e+05 cell_area_um2=3.6591e+05 wire_length_um=1.208e+06
    power_mw=10.148 period_ns=7.5 setup_slack_ns=0.24504 hold_slack_ns=0.061535 timed_endpoints=15584
    exceptions=16 excepted_endpoints=4674 max_delays_ns=7.5
    SIGNOFF PASS agnel_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=20771
    die_area_um2=5.511e+06 core_area_um2=5.3013e+06 cell_area_um2=5.3107e+05 wire_length_um=2.4617e+06
    power_mw=63.612 period_ns=7.5 setup_slack_ns=0.93938 hold_slack_ns=0.060607 timed_endpoints=22440
    exceptions=16 excepted_endpoints=3618 max_delays_ns=7.5 upat_lock_bound=8192
    SIGNOFF PASS agnel_ed: 30 passed; not applicable: frozen, rebuilt, faults, record

Classes at the top
------------------

Each class of T6's misses was fixed at its cause before the first closing run, and the trunk's routing within it.
The figures before are T6's (flow of commit 7907ad8, sign-off on commit 6b2bfd3), the figures after are the
closing runs'; T8's equal T7d's wherever both were read.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Class
     - T6
     - Cause and fix
     - Closing runs (T7, T8)
   * - Flow against sign-off
     - the ECO stage saw +0.198 ns (T5) where sign-off read -0.332 ns
     - One nominal extraction for every corner. ``flow/lib/extract.tcl`` scales the kit's nominal extraction to each
       corner and matched sign-off's worst setup and hold on T6 exactly (``flow_correlation.rst``)
     - closed: the partition's ECO saw -0.413 ns and repaired it (sign-off +0.024 ns in P12 and P13); the top's ECO
       read setup +0.116 ns and hold -0.048 ns on T7a, and sign-off read +0.1159 ns and -0.0482 ns; the route check
       read +0.111 ns and +0.031 ns on T8, and sign-off read +0.1108 ns and +0.0311 ns
   * - Setup
     - -0.342 ns, 26 endpoints, ``u_apb_slave/host_addr`` to ``u_reg_file/host_rdata``
     - Logic depth, not wire: 6.5 ns of the path is the address's fan-out, its decode and the read mux. The read
       select is registered one cycle ahead (commit 30c827f)
     - closed: +0.74 ns after the tree; routed, the ECO read -0.371 ns (``u_fec_stats/read_ptr`` and the
       register read data among the 14 endpoints) and repaired it with 98 cells added or resized; sign-off met
       setup in T7a (+0.116 ns), T7b, T7c, T7d and T8 (+0.111 ns). Hold, met before the ECO, missed by 0.048 ns on
       one scan endpoint after its routing (T7a) and was repaired by a second pass (T8: +0.031 ns)
   * - Antennas
     - 10 nets over the ratio, all rerouted by the ECO stage
     - The stage counted antennas but did not repair them. It now repairs them in up to three rounds
     - closed: no antenna net at sign-off in T7a to T7d and T8; the ECO repaired 9 nets in one round
   * - Electrical
     - the pclk root drove 16 against the fanout limit of 8
     - pclk's 95 flops lie within 220 x 90 um, and the H-tree's upper branches were shorter than the buffer distance.
       Buffers at every branch point over 10 um
     - closed: every electrical item passes in T7a to T7d and T8; in T8 the worst fanout is 8 of 8
       (``clkbuf_6_0_0_clk_cw/X``) and the worst slew 0.329 of 0.595 ns
   * - Block skew
     - 1.392 ns against 0.8 ns
     - The tree builder allowed for an insertion delay inside the log SRAMs and clocked them 1.2 ns early.
       ``-no_insertion_delay``
     - closed: 0.570 ns in T8 (``make clock-report``, slow corner, the platform's Liberty), 0.572 ns in T7b;
       every other clock target met
   * - Trunk in the ECO router
     - finishing routed all 989 clock nets again (``faults.tcl``), since the ECO's router had changed 38 of them
     - The router takes back the wires of the regions it works in. The ECO stage holds every clock and
       non-default-rule net it did not touch out of the router (wire detached, shapes as obstructions, pins
       disconnected) and restores it after; ``faults.tcl`` is gone
     - closed: the top's ECO no longer routes the trunk, but its held wires, standing as obstructions without
       patches or wide-metal spacing, left 7 or 8 faults beside them at sign-off (T7a, T7b), and a route check with
       the rules off left ``clk_trunk_center_out`` open (T7c). The route check now holds the 51 non-default-rule nets
       as obstructions 0.03 um wider than their wires, with their patches, and mends the rest: routing, DRC, LVS
       and parasitics pass in T7d and T8
   * - Global route
     - 1,583 overflow, over the log SRAM column
     - Global route takes every Metal5 track above a block-class macro. The SRAMs go to global route as
       core-class cells, which gave 385,483 Metal5 resources, the same as their shapes drawn as obstructions, instead
       of 343,659
     - open (``top_global_route``): 117 in T7 and T8, Metal2 48 and Metal4 69, in a band at y = 1,000 to
       1,036 um; detailed routing clears it. Cause: the 508 tie cells of the log SRAMs' tied inputs, left by the
       global placer about 283 um from their pins (``agnel_ed_global_route.rst``). With them beside their pins,
       global route ends with 0 overflow on T8's placement (``make sram-tie-probe``) and in T9, a build of the flow
       that places them so (after release 1.1), which was not routed to the end or signed off
   * - Flat timing against sign-off (found in T7d)
     - not run on T6's flow
     - ``make flat-timing`` read the kit's copy of the cells' Liberty (0.1.4, about 3% slower), the flow and
       sign-off the platform's (0.1.3). The flat script now reads the platform's (commit 210ee1a)
     - closed: T7d by hand and T8 in ``make signoff``: flat setup +0.078 ns and hold +0.031 ns at worst, both modes at both corners

Partition
---------

The partition was rebuilt once with the RTL fixes of review rows 22 and 25 to 27 (commit 30c827f). Its logic grew
from 17,632 to 17,777 cells. Routed at maximum RC, it missed setup by 0.413 ns at the slow corner; the ECO stage, now
timing with corner extraction, repaired it to +0.049 ns with 20 cells added or resized, routed 65 nets again with 570
clock nets held out of the router, and left no routing fault and no antenna. P13, the second closing run's build
of the same sources, gave every figure of the table below as P12 did.

.. list-table::
   :header-rows: 1

   * - Figure
     - P11
     - P12 (closing run)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks; ``--release`` SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.144 ns
     - +0.024 ns
   * - Hold, every corner
     - +0.051 ns
     - +0.031 ns (fast corner)
   * - Worst slew against its limit
     - not recorded
     - 0.338 ns against 0.595 ns (an SRAM address pin, slow corner)
   * - Static IR drop
     - 0.12% (VSS), 0.05% (VDD)
     - 0.083% (VDD), 0.054% (VSS)
   * - Power on the workload, typical corner
     - 15.29 mW
     - 15.23 mW
   * - Logic cells, buffers and ties aside
     - 17,632
     - 17,777
   * - Placed cells
     - not recorded
     - 23,462

Flow against sign-off
---------------------

The partition's ECO stage timed the routed partition with the corner extraction and read -0.413 ns of setup and
+0.020 ns of hold before its repair, and +0.049 ns and +0.021 ns after it. Sign-off then read +0.024 ns of setup at
the slow corner and +0.031 ns of hold at the fast corner: 25 ps and 10 ps apart. The run does not show which of
the later steps (fill, finishing, sign-off's own extraction of the final layout) moved them.

At the top the ECO stage's own figures on its written result equal sign-off's on the same layout. On T7a the stage
read setup +0.116 ns and hold -0.048 ns after its first pass; sign-off read setup +0.1159 ns at the slow corner and
hold -0.0482 ns at the fast corner, on the one endpoint that the stage had seen. After the second pass the stage read
+0.112 ns and +0.029 ns, and sign-off of T7b met both. On T8 the route check, the last step that times the
layout before finishing, read +0.111 ns and +0.031 ns, and sign-off read +0.1108 ns and +0.0311 ns.

What was not run or stays open
------------------------------

This list was written after the first closing run and is kept as it stood then; the README's Known weaknesses
say what is open now (the top's global route, for one, ends with 0 overflow in T14).


- The top's global route still ends with 117 overflow on the signed-off build (``signoff/pending``,
  ``top_global_route``). The attempts: the SRAMs given to global route as core-class cells (1,583 to 117), thirty
  extra iterations (no change), and the tie cells of the log SRAMs placed beside their pins, which removes the
  overflow at global route (``agnel_ed_global_route.rst``)on T8's placement and in run T9's global route (0 overflow). The flow makes the move since release 1.1; T9 was not
  routed to the end, and the next closing run must build and sign off a top with it.
- The stock flow's antenna round after detailed routing routes the whole top again (about 30 minutes). The ECO stage
  repairs antennas itself, so that round can go (``MAX_REPAIR_ANTENNAS_ITER_DRT``); not tried.
- ``make signoff`` at 4e80cdf (first closing run, invocation 9) ended with 7 passed and 3 failed, all three on the
  open trunk net of T7c; at 8bb6859 (invocation 10) with 9 passed and 1 failed, flat timing on the Liberty
  revision. Both causes are fixed and the second closing run passed every step.
