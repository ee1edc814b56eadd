Partition placement, runs P1 to P5
==================================

The first placement of ``agnel_channel`` (P1, commit 2724745) missed the 7.5 ns clock by 5.82 ns at the slow corner.
The worst paths were logic depth, not wire. The flow's report listed them by unit:

.. code-block:: text

   burst_track   longest-run stage                     -8.3 ns (unbuffered netlist estimate)
   upat_lock     search compare -> lock -> state       -7.4 ns
   err_flags     popcount and first-error index        -7.0 ns
   wns max -5.82, tns max -1374.81                     (flow, 3_timing_slow.rpt)

The anchor compare, the longest-run search and the heavy-word decision were re-pipelined (P2, commit f466bad), which
gave -3.65 ns. The third RTL pass (P3, commit 4f5f97c) moved the anchor compare a stage earlier, split the heavy-word
count over two stages, stepped the 48-bit counters a byte at a time and registered the histogram forwarding compares,
which gave -2.03 ns. Behaviour was held equal to the committed RTL by lock-step simulation on random stimulus.

P4 (commit f8dc681) adds resets to every data register and ten scan chains, and reads -3.27 ns:

.. code-block:: text

   u_upat_lock   -3.27  u_err_flags/mismatch_octet_count -> u_upat_lock high_word, low_word
   u_err_flags   -2.13  same start -> counted_q
   u_hist_pre    -2.06  increment-and-forward loop, base_older -> recent_data
   u_hist_pos    -1.56  same loop
   SRAM B_MEN    -1.37  u_chan_ctrl acc_addr_q, clear_active -> port-B enable
   u_chan_ctrl   -1.18  drop-count Gray to binary

On many of these paths the placement-stage repair had built enable trees of ``sg13g2_buf_1`` four to six levels deep,
and the flow ran no setup repair before the clock tree. Global routing of P4 in a scratch run cleared its overflow after
six extra iterations (Metal2 61%, Metal3 46%, Metal4 39%, Metal5 19%).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - P1
     - -5.82
     - -1,374.8
   * - P2
     - -3.65
     - -857
   * - P3
     - -2.03
     - -256
   * - P4
     - -3.27
     - -444.1

Two changes closed it. The fourth RTL pass (commit 8ba8e18) decides the loss of lock at the flops that it selects, gives
each histogram forwarding source its own adder with the select after the adders, drives the SRAM port-B enable and
address from flops and splits the Gray conversion. The flow (commit e29d9ac) keeps ``sg13g2_buf_1`` out of repair trees
and repairs setup on the legal placement. On the same flow the previous RTL read -1.91 ns before repair and the new RTL
-0.54 ns. P5 is the new RTL on the new flow, from a clean build of commit e29d9ac:

.. code-block:: text

   wns max 0.00, tns max 0.00        (3_timing_slow.rpt, after setup repair)
   check_floorplan agnel_channel: pass
   utilization 0.556 of the core, target 0.54

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - P4 (RTL f8dc681, no setup repair)
     - -3.27
     - -444.1
   * - previous RTL on the new flow, before repair
     - -1.91
     - -194.2
   * - new RTL on the new flow, before repair
     - -0.54
     - -0.89
   * - P5 (e29d9ac, after repair)
     - 0.00
     - 0.00

Not checked in these runs: hold, the clock tree, routing and anything after it.
