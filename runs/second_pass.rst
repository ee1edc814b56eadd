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
that still listed them (28 passed). Setup +0.144 ns, hold +0.051 ns, 15.29 mW. The row was removed (commit
1563c3a) and the run repeated for the verdict; see the table below.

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
