Power recovery for release 1.3
==============================

Release 1.2 draws 15.23 mW a partition (P15) and 91.98 mW for the block (T10), of which 31.04 mW are the top's own
cells. Both figures are sign-off's, on the workload run at the typical corner with extracted parasitics. The block's
figure is the top's own cells plus the partition's figure for each of the four instances.

Breakdown of release 1.2
------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) reads sign-off's ``power/instances.tsv`` of each level with
its final database. It walks each clock from its port through buffers and regional gates and sorts every instance by
what it is: clock buffers by tree level (trunk, gate driver, root, branch, chain, leaf, balance chain), the tree
builder's dummy loads, regional gates, flops by the region that clocks them, SRAMs, the transmit stage with its port
buffers, other port buffers and other logic. A root buffer is the first one below a port, tap or gate, a leaf drives
at least one register or SRAM, a chain stage drives exactly one buffer, and a balance stage is the tree builder's
delay buffer (``delaybuf_*``) or the top's ``clk_balance_*``. The script stops if its table and database disagree in
their instance count (seen on a table cut to 99 rows).

.. list-table:: Partition P15, 15.23 mW
   :header-rows: 1
   :widths: 40 22 10 10 10

   * - Class
     - Cell
     - Cells
     - mW
     - Share
   * - Clock buffers, leaf
     - ``buf_16``
     - 415
     - 5.014
     - 32.9%
   * - Clock buffers, branch
     - ``buf_16``
     - 109
     - 1.722
     - 11.3%
   * - Clock buffers, balance chains
     - ``buf_16``
     - 31
     - 0.443
     - 2.9%
   * - Clock buffers, roots and other chain stages
     - ``buf_16``
     - 12
     - 0.206
     - 1.4%
   * - Clock dummy loads
     - ``buf_16``, ``buf_8``, inverters
     - 166
     - 0.334
     - 2.2%
   * - Regional gates
     - ``slgcp_1``
     - 2
     - 0.011
     - 0.1%
   * - Flops, ``clk_rx`` (ungated)
     - ``sdfrbpq_1``
     - 638
     - 2.394
     - 15.7%
   * - Flops, ``clk_core`` ungated
     - ``sdfrbpq_1``
     - 243
     - 1.361
     - 8.9%
   * - Flops, datapath gate
     - ``sdfrbpq_1``
     - 1,405
     - 2.568
     - 16.9%
   * - Flops, histogram gate
     - ``sdfrbpq_1``
     - 405
     - 0.136
     - 0.9%
   * - SRAMs
     -
     - 3
     - 0.002
     - 0.0%
   * - Port buffers and other logic
     -
     - 51,252
     - 1.043
     - 6.9%

.. list-table:: Top T10, own cells 31.04 mW
   :header-rows: 1
   :widths: 40 22 10 10 10

   * - Class
     - Cell
     - Cells
     - mW
     - Share
   * - Clock buffers, leaf
     - ``buf_16``
     - 633
     - 9.387
     - 30.2%
   * - Clock buffers, branch
     - ``buf_16``
     - 172
     - 3.524
     - 11.4%
   * - Clock buffers, other chain stages
     - ``buf_16``
     - 28
     - 0.588
     - 1.9%
   * - Clock buffers, trunk and tap
     - ``buf_16``
     - 10
     - 0.346
     - 1.1%
   * - Clock buffers, roots and balance chains
     - ``buf_16``, ``buf_2``
     - 26
     - 0.115
     - 0.4%
   * - Clock dummy loads
     - ``buf_16``, ``buf_8``, inverters
     - 136
     - 0.423
     - 1.4%
   * - Regional gates
     - ``slgcp_1``
     - 2
     - 0.011
     - 0.0%
   * - Flops, codeword-and-log gate
     - ``sdfrbpq_1``
     - 3,405
     - 9.641
     - 31.1%
   * - Flops, ``clk_core`` ungated (``tx_stage`` among them)
     - ``sdfrbpq_1``
     - 477
     - 4.117
     - 13.3%
   * - Flops, register gate
     - ``sdfrbpq_1``
     - 438
     - 0.547
     - 1.8%
   * - Flops, ``pclk``
     - ``sdfrbpq_1``
     - 95
     - 0.199
     - 0.6%
   * - Transmit stage logic and its port buffers
     -
     - 418
     - 1.663
     - 5.4%
   * - SRAMs
     -
     - 2
     - 0.012
     - 0.0%
   * - Other port buffers and other logic
     -
     - 63,060
     - 0.469
     - 1.5%

Sign-off's own classes for the same runs, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - P15
     - 15.233
     - 11.938
     - 3.290
     - 0.006
     - 7.730
     - 6.458
     - 1.042
     - 0.003
   * - T10
     - 91.976
     - 23.100
     - 7.935
     - 0.007
     - 14.393
     - 14.504
     - 2.132
     - 60.946

Clock buffers draw 7.7 of the partition's 15.2 mW and 14.4 of the top's own 31.0 mW, about 45 mW of the block's 92 mW.
Of a partition's leaf buffers, 3.2 mW is the ``buf_16``'s own internal power and 1.2 mW the switching of the clock
pins and wire it drives, so a smaller leaf saves most of the first part. The flops come next. A flop that is clocked
every cycle draws 5 to 9 uW, one behind the datapath gate 1.8 uW and one behind the histogram gate 0.3 uW, so their
power follows the gates' enables. The ``clk_rx`` side of each elastic buffer, 638 flops that the lane's clock runs
every cycle, is 2.4 mW a partition. SRAMs, regional gates and the logic outside the transmit stage are a few percent
together.

Tree-stage trials
-----------------

The trials below ran the tree builder on P15's and T10's placed databases in a scratch session (the flow's load
step, the level's constraints, the tree and the hook under trial, placement parasitics) and read the clock group of
``report_power`` at the slow corner with the timer's default activity. That figure only ranks the options; it
includes no workload activity. Arrivals are the latest rising edge at each register and SRAM clock pin from the
clock port, at the slow corner without derate.

.. list-table:: Partition, on P15's placement
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Clock group, mW
     - ``clk_core`` arrival, ns
     - ``clk_core`` skew, ns
     - ``clk_rx`` skew, ns
     - Worst slew at a register clock pin, ns
   * - Release 1.2 settings, ``buf_16`` throughout
     - 11.0
     - 2.00 to 2.35
     - 0.352
     - 0.290
     - 0.115
   * - Leaves ``buf_2``, tree and root ``buf_4``
     - 3.82
     - 2.29 to 2.75
     - 0.456
     - 0.359
     - 0.199
   * - Leaves ``buf_4``, tree ``buf_8``
     - 5.25
     - 1.92 to 2.35
     - 0.433
     - 0.272
     -
   * - Leaves ``buf_2``, tree ``buf_4``, a ``buf_8`` beside each gate, upsizing to 0.18 ns
     - 3.86
     - 1.84 to 2.25
     - 0.406
     - 0.240
     - 0.162

.. list-table:: Top, on T10's placement with P15's views
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Clock group, mW
     - Top flops' arrival, ns
     - Balance stages (ungated, register, codeword)
     - Worst clock slew of a tree net, ns
     - Worst slew at a register clock pin, ns
   * - Release 1.2 settings
     - 16.3
     - 2.63 to 2.96
     - 9, 9, 5 ``buf_2``
     -
     -
   * - Leaves ``buf_2``, tree ``buf_4``, gate drivers, upsizing, delay cells in the balance
     - 6.18
     - 2.86 to 3.28
     - 5, 5, 2
     - 0.177
     - 0.176

With the smaller buffers alone, branch buffers with registers on long wires reached 0.199 ns at the partition's
clock pins and 0.235 ns at the top's, which would come near sign-off's 150 ps at the typical corner. Taking the
slowest one size up (``flow/lib/clock_slew.tcl``) brought them to 0.162 and 0.176 ns. The buffer beside each gate
moved the partition's gated trees 0.4 ns earlier than the leaves-and-tree trial, because the gate no longer drives
its long wire at 0.4 to 0.9 ns of slew, and left the tree builder six ``buf_4`` to balance the ungated branch
(release 1.2: fourteen ``buf_16``). A ``-tree_buf sg13g2_buf_8`` trial left the gated trees unbuilt and is not used.
