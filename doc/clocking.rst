Clocking
========

Agnel-ED has six clocks, all asynchronous to each other. ``clk_core`` runs the checkers, statistics and registers and
is gated by region. Each lane's forwarded ``clk_rxN`` runs only the write side of that lane's elastic buffer, and
``pclk`` runs only the APB slave.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 26 12 10 30

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Loads
   * - ``clk_core``
     - chip clock generator, north edge, middle
     - 7.5 ns
     - 40 ns
     - 10 regional gates and the ungated trees
   * - ``clk_rx0`` to ``clk_rx3`` (``clk_rx`` in the partition)
     - forwarded with its lane, south edge
     - 10 ns
     - 40 ns
     - write side of the lane's elastic buffer
   * - ``pclk``
     - north edge
     - 20 ns
     - 40 ns
     - ``apb_slave``

Setup uncertainty is 225 ps and hold uncertainty 50 ps in both modes. Timing is signed off at the slow corner
(1.08 V, 125 C) and the fast corner with 5% on-chip variation.

Regional clock gates
--------------------

There are ten regional gates: two in each partition and two at the top. Each is an ``agnel_clock_gate``, a wrapper of
the kit's latch-based gate ``sg13g2_slgcp_1``, with its scan enable driven by ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Level
     - Region
     - Enabled by
     - Contents
   * - channel
     - datapath
     - word-available, a configuration restart or pattern load, a pending command or access, a drop or receive
       reset notice, drain of stages 1 to 4 and of burst tracking
     - pipeline stages 1 to 4, checkers, burst tracking, counters, access state, ``u_pat_ram``
   * - channel
     - histogram
     - a pending update, host access or clear walk, drain
     - both ``hist_rmw`` pipelines, the clear walk, ``u_hist_pos_ram``, ``u_hist_pre_ram``
   * - top
     - codeword-and-log
     - an event in the boundary registers, a pending block, codeword, record or host read, a clear, drain, and the
       cycle after every register region edge
     - ``fec_stats``, ``event_log``, ``u_log_lo_ram``, ``u_log_hi_ram``
   * - top
     - register
     - a request toggle in the second synchronizer stage, a transfer in progress, a reset of the APB side
     - ``reg_file``, the ``clk_core`` end of the ``apb_slave`` handshake

The following stay ungated: the core side of each elastic buffer, every boundary input register at both levels
(``cfg_*`` and ``acc_*`` into a partition, ``ev_*`` and access responses into the top), the partition's configuration
registers, every gate's enable logic, every synchronizer into ``clk_core``, the timestamp counter and ``tx_stage``.

Each enable is a decision registered in an ungated flop in the cycle before the edge that it gates. In the partition
that flop samples ``cfg_restart``, ``cfg_clear`` and ``acc_req`` at the pins on the same edge as their boundary
registers, so a command opens its region for the next edge. At the top the codeword-and-log gate takes the OR of its
enable flop and the four ``ev_valid`` boundary flops, so that an event opens the region for the next edge while no
partition pin reaches the gate. A pending bit holds a region open until its work is done, and a single-cycle transfer
is therefore not lost while its region is stopped. Every valid flag of a gated region is cleared by a clocked edge
before the region stops, which is why each enable includes the drain of its region.

Every enable is set while its level's core reset is applied, so every region is clocked during reset. The enable is
set through the flop's D input, because an asynchronous set would put an inverter on the path to the gate.

At least 70% of the ``clk_core`` flops of the whole block must be behind a regional gate. The first synthesis has
1,831 of 2,047 behind a gate in each partition (89%) and 3,415 of 3,886 at the top, 88.9% for the whole block.

Resets and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Released through a synchronizer in
   * - ``rst_core_n``
     - ``clk_core``
     - each partition and the top separately
   * - ``rst_rx0_n`` to ``rst_rx3_n`` (``rst_rx_n`` in the partition)
     - ``clk_rxN``
     - the lane's partition
   * - ``presetn``
     - ``pclk``
     - the top

Each reset asserts asynchronously only in its own domain and is released through a two-flop synchronizer, which
``test_mode`` bypasses. Where a crossing has its other end in another domain, that domain receives the reset level
through a two-stage synchronizer and applies it as a synchronous clear of its own end. ``rst_rx_n`` therefore never
touches a ``clk_core`` flop asynchronously (word-available, the read pointer, the datapath gate enable), and
``rst_core_n`` never touches a ``pclk`` flop (``pready``, ``pslverr``) or a ``clk_rx`` flop asynchronously. The
partitions receive the raw ``rst_core_n`` and synchronize it themselves.

The pointer and toggle synchronizers have three stages, one more than the reset-level synchronizers into the same
domain. When one end is reset, its pointer or toggle returns to zero, and the other end sees the reset level no later
than the changed pointer or toggle. The two can still leave their synchronizers on the same edge when their first stages
resolve differently. Every register loaded from a pointer or toggle synchronizer therefore gives the local clear
priority over its load, as listed below, so that the changed pointer or toggle is never acted on. A crossing resumes
only when both ends are out of reset.

.. list-table:: Clear priority at the far end of a reset
   :header-rows: 1
   :widths: 34 10 16 40

   * - Registers
     - Clock
     - Clear while low
     - Priority
   * - ``eb_rx``: ``write_bin``, ``write_gray``
     - ``clk_rx``
     - ``core_ready``
     - The clear branch comes before the load.
   * - ``eb_rx``: buffer write and drop count
     - ``clk_rx``
     - ``core_ready``
     - ``accept`` includes ``core_ready``, so the word is not written and is counted as a drop whatever the
       synchronized read pointer shows.
   * - ``eb_rx``: ``read_bin``, ``read_gray``, ``read_now``, ``word_enter``
     - ``clk_core``
     - ``rx_ready``
     - The clear branch comes before the load, and ``read_next``, which also opens the datapath gate, includes
       ``rx_ready``.
   * - ``chan_ctrl``: ``drop_split_q``, ``drop_base``. ``eb_rx``: ``drop_parity``
     - ``clk_core``
     - ``rx_ready``
     - The clear branch comes before the load of the count and of the base, and ``drop_parity`` takes the parity
       only while ``rx_ready`` is high.
   * - ``apb_slave``: ``state``, ``pready``, ``pslverr``, ``prdata``, ``req_toggle`` and the held request
     - ``pclk``
     - ``core_run_pclk``
     - In the wait state the failure branch comes before the comparison with ``ack_pclk``, and ``issue`` includes
       ``core_run_pclk``.
   * - ``apb_slave``: ``req_seen``, ``busy``, ``host_req``, ``ack_toggle``, ``host_write``, ``host_addr``,
       ``host_wdata``
     - ``clk_core``
     - ``apb_run_core``
     - ``take`` includes ``apb_run_core``, an answer changes ``ack_toggle`` only while it is high, and ``req_seen``
       returns to ``ack_toggle`` while it is low.

When an APB end leaves its own reset it takes over the far end's toggle, without regard to the clear. ``req_toggle``
copies ``ack_pclk`` on the fourth ``pclk`` edge after the slave's reset synchronizer releases, and ``req_seen`` and
``ack_toggle`` copy ``req_late`` on the fourth ``clk_core`` edge after the core's. A copy issues nothing. It can meet a
change of the far end's toggle only while the far end is being reset, and with the minimum reset lengths of Integration
notes the far end then takes the copied toggle over on its own release.

The drop count follows the rule as well. A receive-side reset returns the count to zero, which is not a Gray step, so
its bits can leave the count synchronizer on different edges. ``rx_ready`` falls on the second or third ``clk_core``
edge after ``rst_rx_n`` asserts and the first changed count bit arrives on the third or fourth, so the count register
and the base are cleared together before any changed bit is loaded. ``DROPS`` reads the value from before the reset
until that edge and zero after it. The count is loaded again when ``rx_ready`` rises, by which time the jump has passed
the synchronizer, because ``rst_rx_n`` is asserted for at least 40 ns (Integration notes, section Resets) and the
receive side counts no drop in its first two cycles after the release. Later changes are Gray steps.

The testbench has a model of late resolution for the synchronizers. When ``agnel_sync`` is compiled with the macro
``AGNEL_SYNC_JITTER``, which only the testbench defines, its first stage takes its input through the testbench module
``agnel_sync_jitter``. In a run given ``+sync_jitter``, every input bit that changes is then taken one edge late with
a chance of one half (seed ``+sync_seed=N``, 1 by default). Synthesis, equivalence and the design reads never define
the macro and see the plain two- or three-flop synchronizer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 32 22 30 16

   * - Crossing
     - Direction
     - Method
     - Stages
   * - Elastic buffer write pointer
     - ``clk_rx`` to ``clk_core``
     - 5-bit Gray pointer
     - 3
   * - Elastic buffer words
     - ``clk_rx`` to ``clk_core``
     - read only after the write pointer that covers them has passed its synchronizer
     -
   * - Elastic buffer read pointer
     - ``clk_core`` to ``clk_rx``
     - 5-bit Gray pointer
     - 3
   * - Drop count
     - ``clk_rx`` to ``clk_core``
     - 32-bit Gray count
     - 3
   * - APB request and response
     - ``pclk`` to ``clk_core`` and back
     - toggle handshake, data held stable while a toggle is in flight
     - 3
   * - ``rst_rx_n`` level, ``rst_core_n`` level, ``presetn`` level
     - into every domain that shares a crossing with it
     - synchronous clear of the local end
     - 2

In functional mode each raw reset reaches only its own synchronizer. The crossings check of the partition's sign-off
configuration, run on the synthesized partition with
``signoff run signoff/agnel_channel.toml --only crossings -D stage=1_synth``, passed all 10 of its items. It found
``rst_core_n`` only at the two stages of ``u_core_reset_sync`` and ``rst_rx_n`` only at the two stages of
``u_eb_rx.u_rx_reset_sync``, and no crossing without an entry in the configuration. The check reads structure only,
and it leaves Gray coding and the stability of held data to the testbench. In shift mode ``test_mode`` bypasses the
synchronizers, and that entry is listed with its reason but not checked. At the top the same check has not yet run
through, because its first attempt found no Liberty view of the partition.

The effect of each reset alone is given in Interface, section Resets. The minimum reset length and the order of
release are given in Integration notes.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - as in the table of clocks
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - every clock at 25 MHz (40 ns)

Scan uses mux-D flops. In shift mode ``scan_en`` holds every regional gate open through its scan enable pin, and
``test_mode`` bypasses the reset release synchronizers to give the pins direct control of the resets. There are 56
chains, each with its own ``scan_in`` and ``scan_out`` pin at the top. Each chain stays within one clock domain and one
level, which needs no lockup latch, and holds at most 320 flops. No chain ends on the first stage of a synchronizer.
The flow stitches the chains by location after global placement.

.. list-table:: Scan chains, as traced by ``make scan-shift`` on the placed netlists of commit 4b52a9c
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops
     - Length
   * - 10N to 10N+7
     - ``u_chN``
     - ``clk_core``
     - 2,019
     - 253 (10N to 10N+2) or 252
   * - 10N+8, 10N+9
     - ``u_chN``
     - ``clk_rxN``
     - 638
     - 319
   * - 40 to 54
     - top
     - ``clk_core``
     - 4,306
     - 288 (40) or 287
   * - 55
     - top
     - ``pclk``
     - 95
     - 95

The two ``clk_rx`` chains of a partition are two flops short of their capacity of 640, so a few more receive-side flops
would need a third ``clk_rx`` chain.

Clock tree
----------

The ``clk_core`` trunk starts at the pin in the middle of the north edge and runs down the open strip of the corridor
to the die's center line. There it splits north and south to the height of the partitions' clock pins, which are at the
middle of their corridor edges, and then east and west to the four pins. Each of the four routes is about 1.7 mm long
(900 um down to the center line, 448 um to a pin's height and 333 um across half the corridor). The top's two gates
and its ungated tap hang off the same trunk. The trunk buffers are placed by script and the trunk nets are routed with
double width and double spacing on Metal2 to Metal5.

Below the trunk the tree builder builds one tree per regional gate, one ungated tree per partition from its clock pin,
and one ungated tree at the top, all balanced to the same leaf latency. Because the ungated loads get built trees like
the gated ones, every ``clk_core`` sink meets the skew targets and no path needs hold padding against an unbuilt tree.
``clk_rx`` and ``pclk`` get trees of their own.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - ``clk_core`` trunk arrival at the ten gates and the ungated tap
     - at most 1.8 ns
     - project script, flat
   * - Spread of the four partition clock pins
     - at most 0.15 ns
     - project script
   * - ``clk_core`` insertion delay
     - at most 5.1 ns
     - project script, flat
   * - ``clk_core`` skew within a partition
     - at most 0.6 ns
     - project script, flat
   * - ``clk_core`` skew across the block
     - at most 0.8 ns
     - project script, flat
   * - Ungated ``clk_core`` sinks against the gated leaves
     - within the skew targets
     - project script, flat
   * - ``clk_rx`` insertion delay and skew
     - at most 3.0 ns and 0.5 ns
     - project script
   * - ``clk_core`` flops behind a regional gate
     - at least 70%
     - project script

The skew and insertion targets are nominal figures: the clock report (``scripts/clock_report.tcl``) removes the 5%
derate before it reads the arrivals. The derate is applied to the paths themselves in sign-off's timing, where the
launch and capture clocks are derated in opposite directions beyond their common point, so a path between the
earliest and the latest leaf sees more than the nominal skew. The top's balance stages stand ahead of its gates and
its ungated tap, so the trunk arrival at those gates includes them.

The 1.8 ns to the gates is shared as 1.5 ns of trunk from the ``clk_core`` pin to the partition clock pins and 0.3 ns
from a partition clock pin to its gates, which are therefore placed next to the pin.

Implementation
~~~~~~~~~~~~~~

``flow/agnel_ed/trunk.tcl`` builds the trunk ahead of the tree builder from nine ``sg13g2_buf_16`` and two
``sg13g2_buf_8``: ``clk_trunk_north`` 12 um below the core's north edge on the die's center line, ``clk_trunk_middle``
halfway down, ``clk_trunk_center`` on the center line, which drives the top's two gates and the tap beside it,
``clk_trunk_center_north`` and ``clk_trunk_center_south`` (the two ``buf_8``) in the rows above and below it, each driving
one half of the long wire north and south, ``clk_trunk_branch_north`` and ``clk_trunk_branch_south`` at the height of
the partition pins, and one leaf
buffer a partition (``clk_trunk_west_north`` and so on), 44 um east of the log SRAM column for the west partitions and
mirrored about the center line for the east ones, so that the four last wires are equally long. The clock port's net
and the eleven buffers' output nets (the tap's aside) get a non-default rule of twice the width and spacing on Metal2 to Metal5. The trunk
is routed on Metal2 to Metal5 and does not use TopMetal1. The top's two gates and ``clk_trunk_tap_ungated``, which
drives the top's ungated sinks, are fixed beside ``clk_trunk_center``. The tree builder then works only on the nets
below them and on ``clk_rx0`` to ``clk_rx3`` and ``pclk``. Until T15 one ``buf_16`` at the center drove all three
loads, 230 fF through the single-cut Via1 at its output pin, which ``make em`` found at 1.47 times its rms limit; on
T15's placement the split leaves the partition pins' arrival as it was (0.894 ns against 0.895 ns at the slow corner)
and brings the top's gated and ungated trees 0.07 ns earlier (the tree stage's log, FLW-0826 and FLW-0828).

The tree builder balances each of those trees on its own, and it does not see the partitions' leaves behind their
clock pins. In the first full pass (T3) the top's ungated flops arrived 0.88 ns and those behind its register gate
0.80 ns before the partitions' flops, which gave 1.66 ns of ``clk_core`` skew across the block. After the tree is
built, ``flow/agnel_ed/balance.tcl`` therefore takes the partitions' leaf latency from the partition's slow view (the
mean of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core``), adds the mean arrival at the
four partition clock pins, and puts one stage at a time ahead of the ungated tap and each top gate whose flops arrive
earlier than that, until the mean of its flops is within half a ``sg13g2_buf_2`` delay of the target. A stage is a
delay cell while the gap is long (Clock buffers, below) and ``sg13g2_buf_2`` for the rest. Timing repair after the
tree then runs on the balanced trees. The log SRAMs' clock pins, which the tree builder clocks about 1.2 ns early,
are not moved by it.

In each partition the two gates are fixed beside the clock pin before placement (``flow/agnel_channel/gates.tcl``), and
the tree builder builds the gated trees and the ungated tree from the pin. It balances the ungated branch against the
gated ones with a chain of delay buffers. The trees below the gates have
5.1 - 1.8 = 3.3 ns. For the north partitions the ``clk_rx`` path runs about 0.9 mm up the corridor from the south edge
(the margin, one partition height and the channel). The target is the total of 3.0 ns from the block's ``clk_rx``
pin. The plan shared it as under 1.0 ns at the top and under 1.5 ns in the partition; with ``buf_2`` leaves the
partition's part rose to 1.71 ns on P15's placement (Clock buffers, below), so the partition's share is now 1.8 ns
and the top's 1.2 ns. The clock report measures the total.

Clock buffers
~~~~~~~~~~~~~

Clock buffers are sized by what they drive. Left to itself the tree builder derates each buffer's capacitance limit
a hundredfold when it picks the leaf buffer, and release 1.2 used ``sg13g2_buf_16`` for every one of the 567 clock
buffers of a partition and the 855 of the top. A leaf ``buf_16`` drives a few tens of fF, and such buffers drew about
44 mW of the block's 92 mW (``runs/power.rst``).

.. list-table:: Clock buffers by tree level
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Cell
     - Load and reason
   * - ``clk_core`` trunk and its tap
     - ``sg13g2_buf_16``
     - Unchanged. Ten buffers drive 200 to 900 um of double-width wire each and set the partition pins' spread.
   * - Regional gate driver
     - ``sg13g2_buf_16``
     - One fixed on the first free sites east of each of the ten gates (``flow/lib/gate_drivers.tcl``). The gate,
       ``sg13g2_slgcp_1`` and the kit's strongest with a test enable, then drives about 20 fF instead of 69 to 136 fF
       of wire to its tree's root, which it did at 0.44 to 0.86 ns of slew. The driver takes the wire to the root,
       up to about 830 um at the top. Its average current on the sign-off workload is about 50 uA, far below the
       technology LEF's direct-current limit of 2 mA per um of Metal2 width (0.4 mA on a 0.2 um wire); the LEF gives
       no rms limit, and no electromigration analysis was run.
   * - Tree root and branches
     - ``sg13g2_buf_4``
     - Buffers stand at most 100 um apart (``CTS_BUF_DISTANCE``), so a branch buffer drives about 20 fF of wire and
       two to four inputs of at most 4 fF.
   * - Leaf
     - ``sg13g2_buf_2``
     - At most 8 sinks (``CTS_CLUSTER_SIZE``, the kit's fanout limit) within 50 um. The partition holds about 2,700
       flops on some 0.7 mm2 outside its SRAMs, one every 16 um or so, so eight of them span about 45 um. A leaf
       drives eight clock pins of about 2 fF and up to 50 um of wire, 30 to 35 fF.
   * - Balance stages, top
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``
     - ``balance.tcl`` takes a ``dlygate4sd3_1`` (about 0.55 ns unloaded at the slow corner) while the gap is over
       0.9 ns, a ``dlygate4sd1_1`` (about 0.20 to 0.22 ns) while it is over 0.35 ns and ``buf_2`` for the rest. Each delay cell
       keeps within 8% of ``buf_2``'s delay ratio between the slow and fast corners, so the fast corner's skew moves
       by a few tens of ps at most.
   * - Balance stages, partition
     - ``sg13g2_buf_4``
     - The tree builder's own delay buffers take the tree's buffer, which is now ``buf_4`` in place of ``buf_16``.

Clock nets are held to a slew of 0.18 ns at the slow corner on placement parasitics (``CLOCK_SLEW_TARGET``). Where
the tree builder leaves a buffer above it, usually a branch buffer with registers hanging off a long wire, the flow
takes that buffer one size up at a time (``flow/lib/clock_slew.tcl``), so that strong drive goes only where the load
or the distance needs it. The target keeps the registers' clock pins near two thirds of sign-off's 150 ps at the
typical corner: the slow-to-typical slew ratio of these cells is about 0.65, and release 1.2's partition read
0.115 ns on placement parasitics and 75 ps at sign-off. The trunk's and the clock ports' own nets are not resized.

A strong driver on a heavy clock net also sets the current through the single cut at its output pin, which carries
the whole net's charge. At the top, ``clock_slew.tcl`` took one tree buffer to ``buf_16`` for 233 fF in T19, whose
cut then read 0.499 mA rms against the 0.4 mA of one cut (``make em`` 1.248, SG13G2 Process Specification, section
2.15). The top's ECO stage (``flow/lib/eco_stage.tcl``) therefore estimates each tree net's rms current as
``make em`` does, but from the largest corner's capacitance and the driver's shortest transition of any corner, and
splits a net over ``ECO_CLOCK_CURRENT`` (0.5 mA on that estimate, about 0.33 mA in ``make em``) between its driver and
a twin beside it, each one size down, with the loads parted at the median of their wider spread. The trunk's nets,
which carry a non-default rule and which ``trunk.tcl`` sizes, are left out. The partition's layout (P22) was made
before this step and keeps ``flow/lib/eco.tcl``; its heaviest tree net reads 0.952 of the limit in ``make em``.

The data pins are held to 0.75 ns, a tenth of the ``clk_core`` period, by ``set_max_transition`` in both modes'
constraints. Where a cell's or macro's own Liberty limit is lower, the lower one binds: the SRAMs' input pins allow
0.595 ns at the slow corner, and sign-off reads each pin against its own limit. The timer does not apply ``set_max_transition -clock_path`` (a limit of 0.1 ns on ``clk_core`` found no
pin over it on P15), so the clock nets' target is the flow's. The flow repairs both after placement, after the tree
(``flow/lib/post_cts.tcl``, ahead of timing repair) and in the ECO stage.
The repair works to 20% under each limit, except after the top's tree, where it works to 50%
(``CTS_SLEW_MARGIN``): on the top's first routed build of this plan (T11) the long nets (transmit inputs, the
register file's data, the partition boundary) read 1.13 to 2.0 times, median 1.49, the slew that placement
parasitics gave them, and 167 pins ended over the limit. The resizer does not touch a hardened block's output pin,
so at the top each partition output whose pin slew exceeds 0.45 ns on placement parasitics gets a ``sg13g2_buf_8``
beside the pin after the tree (``flow/agnel_ed/partition_outputs.tcl``); T11's ``u_ch3/acc_rdata[8]`` read 0.645 ns
there and 0.84 ns routed, with 270 fF of wire to the register file.

The smaller buffers shorten the ``clk_core`` trees, since the tree builder puts fewer stages in the partition's
ungated branch, and lengthen the ``clk_rx`` tree. On P15's placement the partition's ``clk_core`` registers arrive
1.84 to 2.25 ns after its pin (P15: 2.00 to 2.35 ns) and its ``clk_rx`` registers 1.47 to 1.71 ns (1.18 to
1.47 ns). Clock buffers that ``clock_slew.tcl`` upsizes after the tree is built arrive earlier than the tree builder
planned, which moved the subtrees below them by up to about 0.13 ns in the trial; in the partition nothing balances
afterwards, so its skew is read on the routed run. The
top balances its own trees to whatever latency the partition's view gives, so the block's insertion moves with the
partition's. These are trial figures of the tree stage (``runs/power.rst``); the sign-off figures come from the
clock report of a routed run.

Timing budgets at the slow corner
---------------------------------

The budgets below are derived from the clock periods, the 225 ps setup uncertainty and 5% derate. Setup times are
taken from the kit's slow Liberty at short input slews.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Path
     - Budget
     - Rule
   * - Enable flop to its gate
     - about 3.6 ns
     - enable decided in a flop next to its gate, little logic in front of the flop
   * - SRAM output to its capture flop
     - about 1.27 ns beyond the macro
     - capture flops at the macro's pins, no logic
   * - Histogram increment-and-forward loop
     - about 6.3 ns of logic
     - registered operands, parallel-prefix adder
   * - Partition boundary
     - 3.75 ns each side
     - registered on both sides, ungated inputs
   * - ``tx_in`` to ``tx_stage``
     - about 3.5 ns
     - about 850 um of buffered wire
   * - ``tx_stage`` to ``tx_out``
     - about 3.9 ns with clock-to-output
     - about 850 um of buffered wire
   * - Receive inputs to their input register
     - 5.5 ns against the clock pin
     - one flop per input, by the receive pins
   * - APB inputs and outputs
     - about 11.8 ns
     - no special placement
   * - Crossings
     - 7.5 ns maximum delay
     - Gray pointers, toggles, synchronizers

Enable to gate
  An enable flop is an ungated sink at the leaf latency of up to 5.1 ns, and its gate sits near the trunk at up to
  1.8 ns. The path therefore loses 3.3 ns. The launch and capture clocks share the path to the partition clock pin. The
  remaining 3.6 ns of launch clock and 0.3 ns of capture clock are derated in opposite directions, about 0.2 ns in all.
  The gate's (``sg13g2_slgcp_1``) setup on GATE is 0.18 to 0.40 ns in the slow Liberty, depending on the slews.
  This leaves 7.5 - 3.3 - 0.225 - 0.2 - 0.18, about 3.6 ns at short slews and 3.4 ns at long ones, from which the
  data path's own 5% derate is also taken.

SRAM read
  The two-port macro's clock-to-output of about 5.4 ns becomes 5.67 ns with derate. With 0.225 ns of uncertainty and
  0.33 to 0.53 ns of setup on a scan flop's D pin (``sg13g2_sdfrbp_1``, slow Liberty), about 1.27 ns remain for the wire to the capture flop and the skew between the macro's
  clock pin and the flop (about 0.1 ns more for the single-port macro). The macro and its capture flops are on the same gated tree.

Histogram loop
  The 7.5 ns cycle less 0.225 ns of uncertainty and about 0.6 ns of clock-to-output and setup leaves 6.7 ns, and the
  5% derate on the logic brings this to about 6.3 ns for the forwarding multiplexer, the 32-bit adder with saturation
  and the write-data select.

Partition boundary
  Every ``clk_core`` port of the partition gets half the period, 3.75 ns, on each side, counted from the mean clock
  arrival at the registers. For the west partitions the top's half includes about 190 um of unbuffered Metal5 over
  the log SRAMs (Floorplan and power). The partition's outputs therefore drive 20 fF in its constraints, about 16 fF
  of that wire and the top's input flop.

Transmit
  ``tx_in`` and ``tx_out`` have 3.4 ns outside the block each way, counted from the mean clock arrival at
  ``tx_stage``. The input half has 7.5 - 3.4 - 0.225 - 0.33 of setup, about 3.5 ns. The output half has
  7.5 - 3.4 - 0.225, about 3.9 ns, which includes the flop's clock-to-output. ``tx_stage`` sits at mid-height of the
  corridor, about 850 um from each edge.

Receive
  The receive inputs arrive 4.5 ns after the forwarded clock at the pin, which leaves 5.5 ns of the 10 ns period
  against the clock pin. Each input goes to one flop in the partition, by its receive pins. The top may add up to
  1.0 ns, on the data for setup and on the clock for hold, so the partition's inputs have 3.5 to 5.5 ns of input
  delay. The capture flops' ``clk_rx`` latency adds to the setup margin and takes from the hold margin. With at most
  3.0 ns of latency the hold margin stays positive without padding.

APB
  The APB ports have 8 ns outside the block each way in the 20 ns period, which leaves about 11.8 ns after uncertainty.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Paths
     - Exception
     - Reason
   * - Between any two of the asynchronous clocks
     - maximum delay of 7.5 ns, hold not checked
     - The clocks have no phase relation. Every such path ends on a synchronizer or on data held stable by a toggle,
       and 7.5 ns keeps the bits of a Gray pointer within one ``clk_core`` period of each other.
   * - From the reset pins
     - maximum delay of 7.5 ns, hold and removal not checked
     - Every reset asserts asynchronously and is released through synchronizers, so only the wire to the first
       stages needs a bound, which is one ``clk_core`` period.
   * - ``scan_en``, ``test_mode``
     - case analysis per mode
     - Both are static within a mode.
