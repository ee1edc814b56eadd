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

Power estimate before routing
-----------------------------

``make power-activity LEVEL=... STAGE=...`` (``scripts/power_activity.sh``) writes a stage's netlist from its
database, runs the sign-off bench's workload on it with Verilator and the kit's cell and SRAM models, and writes the
toggle rate and the probability of every net of the level. At the top the netlist is flat, with the partition's
netlist of the same stage in each of the four instances. ``make power-estimate`` (``scripts/power_estimate.sh`` and
``scripts/power_estimate.tcl``) then reads the stage's database with the typical-corner Liberty, placement
parasitics before routing or the stage's own typical extraction after it, annotates that activity and reports
power by class; at the top it adds four times the partition's estimate of the same stage to the top's own cells, as
sign-off's block figure does. It refuses an activity that annotates less than 99% of the pins
(``make power-estimate-negative``, seen to refuse a cut activity that annotated 11.7%). The cells' Liberty is the
flow platform's by default, the copy that sign-off reads; with the kit's copy (``POWER_LIBERTY=kit``) P15's
routed partition read 15.40 mW against sign-off's 15.23 mW.

.. list-table:: Estimate against sign-off, typical corner, workload activity
   :header-rows: 1

   * - Run, stage
     - Estimate, mW
     - Sign-off, mW
     - Difference
   * - P15, routed (``6_final``)
     - 15.236
     - 15.233
     - +0.02%
   * - P16, after the tree (``4_cts``)
     - 10.117
     - 10.148
     - -0.3%
   * - P16, routed (``6_final``)
     - 10.151
     - 10.148
     - +0.03%
   * - T11 with P16, after the tree (``4_cts``), block
     - 63.14 (top's own cells 22.67)
     - not signed off
     -
   * - T13 with P16, after the tree (``4_cts``), block
     - 63.23 (top's own cells 22.76)
     - 63.61
     - -0.6%

The partition's activity run took 4.5 minutes and the top's 27 (5.5 to compile, 22 to simulate the workload's
62.9 us); each estimate takes seconds once the activity is there. The estimate after the tree is within 0.3% of
sign-off at the partition, so an idea can be judged at the tree stage; routing adds wire capacitance to the
switching power, which the placement parasitics already approximate at this size.

Release 1.3
-----------

Release 1.3's closing run (``closure.rst``, section Fourth closing run) built the clock-buffer plan, the 0.75 ns
data transition limit and the top's new balancing: partition P16 and tops T13 and T14, which differ by one balance
stage ahead of each partition pin. The tables below are ``make power-breakdown`` on the sign-off runs of P16 and
T13, with the same classes as release 1.2's; T14's sign-off reads 63.61 mW for the block.

.. list-table:: Partition P16, 10.15 mW
   :header-rows: 1
   :widths: 40 22 10 10 10

   * - Class
     - Cell
     - Cells
     - mW
     - Share
   * - Clock buffers, balance chain
     - ``buf_4``
     - 24
     - 0.087
     - 0.9%
   * - Clock buffers, branch
     - ``buf_16``
     - 1
     - 0.030
     - 0.3%
   * - Clock buffers, branch
     - ``buf_4``
     - 97
     - 0.512
     - 5.0%
   * - Clock buffers, chain
     - ``buf_4``
     - 10
     - 0.059
     - 0.6%
   * - Clock buffers, gate driver
     - ``buf_16``
     - 2
     - 0.011
     - 0.1%
   * - Clock buffers, leaf
     - ``buf_16``
     - 2
     - 0.065
     - 0.6%
   * - Clock buffers, leaf
     - ``buf_2``
     - 391
     - 1.636
     - 16.1%
   * - Clock buffers, leaf
     - ``buf_4``
     - 34
     - 0.170
     - 1.7%
   * - Clock buffers, leaf
     - ``buf_8``
     - 3
     - 0.109
     - 1.1%
   * - Clock buffers, root
     - ``buf_4``
     - 2
     - 0.013
     - 0.1%
   * - Clock dummy loads
     - ``buf_2``
     - 27
     - 0.028
     - 0.3%
   * - Clock dummy loads
     - ``inv_1``
     - 34
     - 0.005
     - 0.1%
   * - Clock dummy loads
     - ``inv_2``
     - 59
     - 0.014
     - 0.1%
   * - Clock dummy loads
     - ``inv_4``
     - 53
     - 0.028
     - 0.3%
   * - Flops
     - ``clk_core, ungated``
     - 243
     - 1.333
     - 13.1%
   * - Flops
     - ``clk_rx``
     - 638
     - 2.341
     - 23.1%
   * - Flops
     - ``u_datapath_gate``
     - 1,405
     - 2.513
     - 24.8%
   * - Flops
     - ``u_histogram_gate``
     - 405
     - 0.133
     - 1.3%
   * - Macros
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 0.000
     - 0.0%
   * - Macros
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 0.002
     - 0.0%
   * - Other logic
     - 
     - 53,477
     - 1.040
     - 10.2%
   * - Other port buffers
     - 
     - 179
     - 0.012
     - 0.1%
   * - Regional gates
     - ``slgcp_1``
     - 2
     - 0.006
     - 0.1%

.. list-table:: Top T13, own cells, 23.02 mW of the block's 63.61 mW
   :header-rows: 1
   :widths: 40 22 10 10 10

   * - Class
     - Cell
     - Cells
     - mW
     - Share
   * - Clock buffers, balance chain
     - ``buf_2``
     - 15
     - 0.072
     - 0.3%
   * - Clock buffers, balance chain
     - ``dlygate4sd1_1``
     - 3
     - 0.012
     - 0.1%
   * - Clock buffers, branch
     - ``buf_4``
     - 164
     - 1.142
     - 5.0%
   * - Clock buffers, branch
     - ``buf_8``
     - 2
     - 0.072
     - 0.3%
   * - Clock buffers, chain
     - ``buf_4``
     - 28
     - 0.256
     - 1.1%
   * - Clock buffers, gate driver
     - ``buf_16``
     - 2
     - 0.017
     - 0.1%
   * - Clock buffers, leaf
     - ``buf_2``
     - 590
     - 3.233
     - 14.0%
   * - Clock buffers, leaf
     - ``buf_4``
     - 48
     - 0.359
     - 1.6%
   * - Clock buffers, leaf
     - ``buf_8``
     - 6
     - 0.187
     - 0.8%
   * - Clock buffers, root
     - ``buf_4``
     - 1
     - 0.003
     - 0.0%
   * - Clock buffers, trunk
     - ``buf_16``
     - 10
     - 0.314
     - 1.4%
   * - Clock dummy loads
     - ``buf_2``
     - 20
     - 0.028
     - 0.1%
   * - Clock dummy loads
     - ``buf_4``
     - 2
     - 0.002
     - 0.0%
   * - Clock dummy loads
     - ``inv_1``
     - 25
     - 0.006
     - 0.0%
   * - Clock dummy loads
     - ``inv_2``
     - 38
     - 0.013
     - 0.1%
   * - Clock dummy loads
     - ``inv_4``
     - 59
     - 0.049
     - 0.2%
   * - Flops
     - ``clk_core, ungated``
     - 477
     - 3.542
     - 15.4%
   * - Flops
     - ``pclk``
     - 95
     - 0.197
     - 0.9%
   * - Flops
     - ``u_cw_gate``
     - 3,405
     - 9.406
     - 40.9%
   * - Flops
     - ``u_reg_gate``
     - 438
     - 0.535
     - 2.3%
   * - Macros
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 0.012
     - 0.1%
   * - Macros
     - ``agnel_channel``
     - 4
     - 0.000
     - 0.0%
   * - Other logic
     - 
     - 64,393
     - 1.476
     - 6.4%
   * - Other port buffers
     - 
     - 298
     - 0.077
     - 0.3%
   * - Regional gates
     - ``slgcp_1``
     - 2
     - 0.009
     - 0.0%
   * - Transmit stage logic and port buffers
     - 
     - 505
     - 1.999
     - 8.7%

Sign-off's own classes, in mW, before (release 1.2) and after (release 1.3):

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
   * - P15 (release 1.2)
     - 15.233
     - 11.938
     - 3.290
     - 0.006
     - 7.730
     - 6.458
     - 1.042
     - 0.003
   * - P16 (release 1.3)
     - 10.148
     - 7.558
     - 2.585
     - 0.005
     - 2.774
     - 6.320
     - 1.051
     - 0.003
   * - T10 (release 1.2)
     - 91.976
     - 23.100
     - 7.935
     - 0.007
     - 14.393
     - 14.504
     - 2.132
     - 60.946
   * - T13 (release 1.3)
     - 63.612
     - 16.143
     - 6.869
     - 0.007
     - 5.775
     - 13.681
     - 3.552
     - 40.605
   * - T14 (release 1.3)
     - 63.609
     - 16.132
     - 6.876
     - 0.007
     - 5.754
     - 13.678
     - 3.572
     - 40.605

At the top, sign-off's total is the top's own cells plus each partition's sign-off figure, which it counts in the
macro class with the two log SRAMs: T13's macro class is 4 x 10.148 mW and 0.012 mW of SRAM. The block fell from
91.98 to 63.61 mW (-30.8%): 20.3 mW in the four partitions and 8.0 mW in the top's own cells. Clock buffers,
which drew about 44 mW of release 1.2's block, draw 2.7 mW a partition and 5.6 mW at the top, 16.4 mW in all. The
partition's clock buffers fell by 4.7 mW and its flops and logic are within 0.2 mW of P15's; at the top sign-off's
clock class fell by 8.6 mW and its sequential class by 0.8 mW, and its combinational class rose by 1.4 mW, which
holds the buffers of the data slew repair.

What remains is mostly the flops: 6.3 mW of a partition's 10.15 mW, of which 2.34 mW are the 638 ``clk_rx`` flops of
the elastic buffer, clocked on every cycle of the lane's clock, and 2.51 mW the 1,405 flops behind the datapath
gate; at the top, 9.4 of the 23.0 mW are the 3,405 flops behind the codeword gate, open 50.6% of the workload. A
clock enable on each elastic-buffer word, which would idle most of those flops, is estimated from their power at
about 2 mW a partition, 8 mW for the block. It needs an RTL change with its own bench run, and the target is met
without it, so it was not made.
