Second pass: the ECO stage, P9 to P11, and the top with balanced clocks
=======================================================================

The first pass (``first_pass.rst``) left the partition with four slew pins over the limit (P8) and the top with an
unbalanced clock, a transmit stage at the wrong end of the strip and a dirty detailed route (T3). This record covers
the runs that followed. All flow runs used 8 threads; sign-off runs are named by the commit they ran on.

Partition: the same result again, then an ECO
---------------------------------------------

P9 rebuilt the partition from the committed flow (commit b84a5b4; the only inputs changed since P8 were the SRAM
wrapper's assertion and the partition's clock gate orientation, both without effect on the layout). It came out
identical to P8: setup +0.144 ns, hold +0.052 ns, and the same four slew pins in ``u_err_flags`` at 2.607 ns against
the slow Liberty limit of 2.507 ns, on two nets each driven by an ``sg13g2_nor3_1`` over 380 to 430 um. The flow's own
extraction of the same routed design put no pin over any limit, so repair in the flow could not see them; its
``repair_design`` with a 20% margin takes them.

The ECO therefore runs on the routed design with extracted parasitics (``flow/lib/eco.tcl``). Three forms were
tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Fresh session on the routed database, extraction in the same session (trial on a copy of P8)
     - The router stopped with DRT-1010 ("non-orthogonal wire") on nets at the SRAMs' off-grid pins. With the 1,061
       nets that carry extended points cleared, its first pass ended with 205,621 violations (72,000 minimum-area,
       121,000 shorts) on nets that the ECO had not touched.
   * - In the router's own session after detailed routing (P10, commit 772ba6c)
     - The router ended with 0 violations, but sign-off found 7,733 Metal2, 1,581 Metal3 and 461 Metal4
       minimum-area faults and 8 spacing faults, again on untouched nets. Sign-off's note gave the cause:
       extraction drops the wires' patches in the database it runs on, and that database was written afterwards.
   * - Stage of its own between routing and finishing, extraction in a separate session (P11, commit a8b549b)
     - ``repair_design`` resized seven cells and added one buffer (``u_err_flags/_2127_`` among them), 24 nets lost
       their wires and were routed again among the others, and the router ended with 0 violations in 584 s.

Sign-off of P11 (commit a8b549b): every check passed, the slew pins included; the run failed only on the pending row
that still listed them (28 passed). Setup +0.144 ns, hold +0.051 ns, 15.29 mW. With the row removed (commit
1563c3a) the run was repeated: **SIGNOFF PASS agnel_channel**, 29 passed (setup +0.144 ns, hold +0.051 ns, DRC and
LVS clean, 15.29 mW; figures in ``signoff.csv``).

Top: what changed for the second pass
-------------------------------------

- Clock balance after the tree (``flow/agnel_ed/balance.tcl``, Clocking, section Clock tree). With the P11 views the
  target was 6.699 ns of arrival (partition pins at 4.703 ns, partition tree 1.784 to 2.207 ns at the slow corner).
  Before it, the top's ungated flops were 0.998 ns early, those behind the register gate 0.906 ns and those behind
  the codeword gate 0.182 ns. Nine, nine and two ``sg13g2_buf_2`` brought the three means to within 0.03 ns.
- Transmit stage fixed in a band below the middle of the strip (``flow/agnel_ed/tx_band.tcl``): 136 flops and their
  tie cells in 12 rows of 12 below y = 876.96 um. A placement region instead stopped global placement (GPL-0304, the
  region's density taken as negative), and fixed cells placed before the rows were cut kept one row uncut inside an
  SRAM halo, which the floorplan check caught.
- Global-route adjustments Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.15 (from 0.15, 0.5, 0.05 and 0.15), and 20%
  slew and capacitance margins for repair at placement.
- Detailed routing to its twelfth pass, then the ECO stage as in the partition.

Run T4 (commit 772ba6c, P10's views) was stopped in the router's first pass, once the ECO in the router's session
had been found to lose patches. It ended that pass with 17,608 violations (T3: 25,839).

Top: run T5
-----------

T5 (commit a8b549b, P11's views) ran every stage of the committed flow: floorplan 102 s, global placement 145 s,
placement 150 s, tree and balance 260 s, global route 281 s, detailed routing 3,340 s, ECO 1,178 s, finishing 175 s.

- Global route: 1,583 overflow (Metal5 626, Metal3 477, Metal4 434, Metal2 46), over the log SRAM column as in T3.
- Detailed routing: 18,218 violations after the first pass (T3: 25,839) and 5,286 after the second (T3: 13,194);
  12 after the twelfth, then three rounds of antenna repair. The flow's extraction then gave setup -0.169 ns, hold
  +0.088 ns and three capacitance pins.
- ECO stage: 44 cells resized or added, 93 nets routed again, 5 router violations left (Metal5 shorts over the log
  SRAM column); the flow's extraction after it gave setup +0.198 ns, hold +0.088 ns, no slew or capacitance pin.

Sign-off of T5 (commit db0f536, whose flow equals a8b549b; configuration with the crossing entries of 515c3f9), run
from a copy of the build without ``--record``, so ``signoff.csv`` still holds the top's figures of T3:

.. list-table::
   :header-rows: 1

   * - Check
     - T3
     - T5
   * - crossings, structure
     - 92 unlisted crossings; 3 unread inputs
     - pass
   * - grid, ir
     - three trunk buffers on swapped supplies; IR not computed
     - pass
   * - clocks
     - port skew 0.82 ns
     - port skew passes; one clock pin at 155.6 ps against 150 ps at the typical corner
   * - electrical
     - 65 slew, 60 capacitance pins, 25 unbuffered scan ports
     - only the pclk tree's root, ``clkbuf_0_pclk``, at fanout 16 against 8
   * - slack
     - setup -0.621 ns, hold -0.066 ns
     - setup -0.332 ns (26 endpoints, ``u_apb_slave/host_addr`` to ``u_reg_file/host_rdata``), hold met
   * - routing, lvs, parasitics
     - 145 shorts, 46 LVS shorts
     - 4 opens (the trunk nets north, middle and center and the first balance buffer's net), 5 Metal5 shorts over
       the log SRAMs
   * - antenna
     - pass
     - 10 nets over the ratio, all among the nets the ECO routed again
   * - drc
     - not finished
     - see below

The four opens come from the ECO stage. The router's own connectivity check passed at the end of the routing stage
and of the ECO's routing, but in the database that the ECO wrote the trunk nets are in two pieces, and their shapes
differ from those in ``5_2_route.odb`` (``clk_trunk_north_out``: 174 points and 16 vias before, 82 and 14 after): the
ECO's router took their non-default-rule wires back from the database and wrote them anew, although the ECO had
not touched them. A top-only step that routed the nets of the remaining faults again in
the finishing session (commits 0f71281 to 14e920e, reverted) stopped on the same trunk nets (DRT-0206, "pin not
visited").

The setup miss is a sign-off figure only: the flow's ECO extraction, at nominal RC, saw +0.198 ns, and sign-off times
the slow corner with maximum RC. Flat timing (``make flat-timing``, from the flow's SPEF) gave setup +0.067 ns and
hold +0.038 ns.

Project checks on T5 with P11: scan shift passes at both levels, the four-state reset simulation passes,
utilization passes; the clock report meets every target but the skew across the block, 1.419 ns: the top's flops
arrive between 6.52 and 6.91 ns on the tree database, but the log SRAMs' clock pins at 5.46 ns, as the tree builder
clocks macros early, and the report counts them. Flat timing and the clock report also fail on the four open nets,
which have no parasitics.

Top: run T6
-----------

T5's sign-off ran to its end (SIGNOFF FAIL, 19 passed). Its DRC finished in 36 minutes with every rule deck, the
partitions checked in their own run: 4 minimum-area faults (M2.d twice, M3.d twice), all on the open trunk nets.

T6 (commit 7907ad8) keeps every stage of T5 up to the ECO and adds a step to the top's finishing session
(``flow/agnel_ed/faults.tcl``): that session reads the database from its file and runs no extraction, and every
clock net (989) and every net of the ECO's routing report (7 more) loses its wires and is routed again from its
guides. The router ended its first round with 0 violations (2,632, 221, 65 ... 2, 0 over its passes); finishing took
1,286 s. A first version of the step (commits 9732272 and 14e920e, reverted) routed only the faulty nets and stopped
on the open trunk nets (DRT-0206).

Sign-off of T6 from a copy of the build, first run (commit f7ef058, stopped after LVS so that the rows it had cleared
could go): routing passes (0 opens, 0 shorts), LVS passes, parasitics, grid, ir and the clock slew pass. What stays:
setup -0.342 ns (the same 26 endpoints), ten antenna nets, the pclk root's fanout. The full run on commit 6b2bfd3,
with ``--record``, gave **SIGNOFF OPEN agnel_ed**: 27 checks passed, DRC (all rule decks, 29 minutes) and LVS clean,
levels passing on P11's run, IR drop 0.25% (VDD) and 0.22% (VSS), hold +0.062 ns, power 94.21 mW on the workload at
the typical corner; open, each under its pending row: setup -0.342 ns (26 endpoints), ten antenna nets, and the pclk
root's fanout of 16.

Project checks on T6 with P11: ``make flat-timing`` passes in both modes at both corners (setup +0.056 ns slow/func,
hold +0.027 ns fast), scan shift and the reset simulation pass, ``make views`` writes the hand-off views (82 s).
``make clock-report`` meets every target but the skew across the block, 1.392 ns: trunk arrival 0.726 to 1.489 ns,
partition pin spread 0.012 ns, insertion 3.056 ns, skew within a partition 0.421 ns; the top's sinks span 1.664 to
2.956 ns with the log SRAMs' clock pins early, as in T5.

Next
----

- Keep the trunk out of the ECO's reach in the ECO stage itself, so that finishing need not route the clock nets
  again.
- Extract at the slow corner with maximum RC in the ECO, so that its setup figure matches sign-off's.
- Repair antennas in the ECO session, and route the nets of the router's last faults again there (without
  extraction in that session).
- Split the pclk root's fanout after the tree, and hang the log SRAMs' clock pins on the flops' tree.
