Top placement, runs T1 and T2
=============================

The first placement of ``agnel_ed`` (T1, commit f8dc681) with the partitions as hardened macros, timed through the
partition's placed view with ideal clocks, read -9.25 ns at the slow corner. Two causes stood out in the report:

.. code-block:: text

   u_ch3/scan_en (agnel_channel)        -8.06   scan_en timed against clk_core in the flow constraints
   u_ch0/scan_en (agnel_channel)        -7.45   and against clk_rx0
   u_fec_stats/histogram[777]/D         -5.71   shared incrementer over the 32 x 32 flop histogram
   u_fec_stats/histogram[1022]/RESET_B  -5.07   1,024 flops on one reset net

The flow's constraints variant gives ``scan_en`` and ``test_mode`` an input delay against every clock so that their
nets are buffered, which makes false paths from every clock through trees of 3,900 loads. The codeword histogram read,
incremented and wrote its bin in one cycle across the corridor.

The histogram update was pipelined over several registered stages (codewords are at least 41 cycles apart), the bins
were cleared through the write stage instead of an asynchronous reset, each partition received its own copy of the
access request registers, and the log record and register reads were registered (commit 3441228). A top-only placement of
that RTL read -1.86 ns before setup repair and met after it. The flow's constraints variant now bounds ``scan_en`` and
``test_mode`` as shift mode uses them, and the flow repairs setup on the legal placement (commit e29d9ac).

T2 is a clean build of commit e29d9ac, with the partition's views written from its own placed run:

.. code-block:: text

   wns max 0.00, tns max 0.00                       (3_timing_slow.rpt, after setup repair)
   u_event_log/record_hi[16]/D     6.50  6.42  0.07 (worst clk_core endpoint)
   check_floorplan agnel_ed: pass
   utilization 0.532 of the corridor, target 0.50

Global routing of T1 did not converge: it started at Metal2 67% and Metal3 52% and was stopped after 25 minutes with
overflow left. The cause had not been located in that run, and global routing of T2 has not been run to the end.

Not checked: hold, the clock tree, routing and anything after it.
