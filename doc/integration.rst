Integration notes
=================

Agnel-ED is delivered as one hard block, ``agnel_ed``, which contains four hardened instances of the channel
partition ``agnel_channel``. It has one supply, six asynchronous clocks and no power switching. Its ports and registers
are specified in Interface. The top's sign-off already reads the partition's LEF abstract, Liberty and GDS, so the chip
takes ``agnel_ed`` whole. The partition's views are handed off for hierarchical checks only.

Figures measured on a layout name their run. P22 for the partition and T20 for the top are the present layout.
P22 and T19 are release 1.6's closing run, ``make signoff`` started at 5040642 and advanced in the same build folder to
commit b0dcd82 after the partition's first sign-off (P21) missed setup by 1.3 ps. T20 is T19's routed database through
the top's ECO stage of 575bc12 (hold margin, clock current bound) and finishing, signed off with P22 in one
``make signoff`` in the same build folder (``runs/release_1_6_closing_run.rst``, section T20). The hand-off views come
from that build. A figure that this run did not measure keeps the run it was measured on. P19 and T17 are release 1.4's closing
run (``runs/release_1_4_closing_run.rst``). P16 and T14 are the fourth closing run (release 1.3), ``make signoff``
advanced in one build folder to commit f3bccbb, in which both levels gave SIGNOFF PASS and every project check passed
(``runs/closure.rst``, section Fourth closing run). A figure that rests on the partition's abstract is marked as an
estimate. The kit's SRAM macros have slow, typical and fast Liberty views, so no figure here rests on a typical-only
model.

The top's first global route ends with 0 overflow, and the hand-off layout is clean at sign-off (routing, DRC, LVS,
parasitics, antennas with the partitions' inputs counted).

Outline and pins
----------------

The block is a rectangle of 3,062.88 x 1,799.28 um. Four partitions of 1,177.92 x 858.06 um sit two on each side of a
666.72 um corridor, which holds the top's own logic, the two log SRAMs and the ``clk_core`` trunk. The core has a margin
of 20.16 um on the west and east and 22.68 um on the north and south, and stacked partitions are 37.8 um apart.

.. list-table:: Partition places (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_ch0``
     - 20.16, 22.68
     - R0
   * - ``u_ch1``
     - 20.16, 918.54
     - R0
   * - ``u_ch2``
     - 1,864.80, 918.54
     - MY
   * - ``u_ch3``
     - 1,864.80, 22.68
     - MY

Every signal pin of the block is on Metal4. The receive pins and ``tx_out`` are on the south edge, everything else on
the north edge, and all of them lie within the corridor or in bands just outside it.

.. list-table:: Pin map of ``agnel_ed``
   :header-rows: 1

   * - Edge
     - Pins, from west to east
     - Layer
   * - north
     - ``scan_en``, ``test_mode`` and the scan pins of chains 0 to 19, then ``pclk``, ``presetn`` and the APB
       signals, then ``clk_core`` and ``rst_core_n`` at the middle of the edge, then ``tx_in[135:0]``, then the scan
       pins of chains 20 to 55
     - Metal4
   * - south
     - lane 0 and lane 1 receive ports in 40 um bands on either side of the corridor's west edge, ``tx_out[135:0]``
       spread over about 580 um between lanes 1 and 2, lane 2 and lane 3 receive ports in 40 um bands on either side
       of the corridor's east edge
     - Metal4
   * - over the die
     - ``VDD`` and ``VSS``, east-west straps across the whole die
     - TopMetal2

Each lane has 35 receive pins (``clk_rxN``, ``rst_rxN_n``, ``rxN_data``, ``rxN_valid``) at about 1.1 um a pin. The
exact pin shapes are in the LEF abstract.

The partition's signal pins are on Metal5 on its corridor edge (east at R0) and its supply pins are TopMetal1 straps.
From south to north they follow the logic behind them: the receive pins and the ``clk_rx`` scan pins, the event
stream, ``clk_core`` and ``rst_core_n`` at the middle of the edge, then the configuration inputs, ``scan_en``,
``test_mode``, the ``clk_core`` scan pins and the access port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
   * - ``clk_core``
     - north, middle
     - 7.5 ns
     - 40 ns
   * - ``clk_rx0`` to ``clk_rx3``
     - south, in its lane's band
     - 10 ns
     - 40 ns
   * - ``pclk``
     - north
     - 20 ns
     - 40 ns

The clocks are asynchronous to each other. Each clock may run slower than its functional period, and ``clk_rxN`` up
to 1% faster. Where a lane's words arrive faster than ``clk_core`` takes them, words are dropped (Interface, section
Receive words). A lane carries a word on every cycle of its forwarded clock without drops
up to 1% above 100 MHz (Specification, section Elastic buffer depth). The block gates its own regions, and each clock
must keep running while a reset of its domain is asserted and released.

Every figure below comes from ``make clock-report``, which times the routed top with its four partitions flat, from
each level's netlist and extracted parasitics, at the slow corner in functional mode. Arrivals are counted from the
clock pin. The trunk arrival report is part of the hand-off (``trunk_arrival.rpt``).

.. list-table:: ``clk_core`` trunk arrival (limit 1.8 ns)
   :header-rows: 1

   * - Regional gate or tap
     - Arrival
     - Run
   * - ``u_ch0/u_datapath_gate``
     - 1.301 ns
     - T20 with P22
   * - ``u_ch0/u_histogram_gate``
     - 1.551 ns
     - T20 with P22
   * - ``u_ch1/u_datapath_gate``
     - 1.396 ns
     - T20 with P22
   * - ``u_ch1/u_histogram_gate``
     - 1.645 ns
     - T20 with P22
   * - ``u_ch2/u_datapath_gate``
     - 1.335 ns
     - T20 with P22
   * - ``u_ch2/u_histogram_gate``
     - 1.584 ns
     - T20 with P22
   * - ``u_ch3/u_datapath_gate``
     - 1.247 ns
     - T20 with P22
   * - ``u_ch3/u_histogram_gate``
     - 1.497 ns
     - T20 with P22
   * - ``u_cw_gate``
     - 0.492 ns
     - T20 with P22
   * - ``u_reg_gate``
     - 1.381 ns
     - T20 with P22
   * - ``clk_trunk_tap_ungated``
     - 1.217 ns
     - T20 with P22

.. list-table:: Clock arrival at the sinks
   :header-rows: 1

   * - Figure
     - Target
     - Value
     - Run
   * - Spread of the four partition clock pins
     - at most 0.15 ns
     - 0.116 ns
     - T20 with P22
   * - ``clk_core`` insertion delay
     - at most 5.1 ns
     - 3.566 ns
     - T20 with P22
   * - ``clk_core`` sinks in each partition
     -
     - 2.807 to 3.440 ns, skew 0.485 ns (at most 0.6 ns)
     - T20 with P22
   * - ``clk_core`` sinks of the top
     -
     - up to 3.566 ns
     - T20 with P22
   * - ``clk_core`` skew across the block
     - at most 0.8 ns
     - 0.760 ns
     - T20 with P22
   * - ``clk_rx0`` to ``clk_rx3`` insertion delay
     - at most 3.0 ns
     - 1.639, 1.983, 1.983 and 1.621 ns
     - T20 with P22
   * - ``clk_rx`` skew, each lane
     - at most 0.5 ns
     - 0.361 ns
     - T20 with P22
   * - ``clk_core`` flops behind a regional gate
     - at least 70%
     - 88.4% (11,087 of 12,544)
     - T20 with P22

The port budgets below count from the mean clock arrival at the block's registers. For each such port the hand-off
constraints name the register whose arrival is nearest that mean at the slow and fast corners, so that the chip's
timing counts the budgets from the same point as the block's sign-off. The hand-off constraints also hold data transitions to
0.75 ns at the slow corner (``set_max_transition``, release 1.3), and the block's sign-off checks its own pins to it;
a driver outside the block that feeds a port sees the port's pin capacitance in the block's Liberty view.

Port budgets
------------

The budgets hold outside the block and are those of the hand-off SDC. Inputs are taken as driven by an
``sg13g2_buf_4`` and outputs as loaded with 10 fF. Every switching port has a buffer inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Timed against
     - ``func``
     - ``shift``
   * - ``rxN_data``, ``rxN_valid``
     - ``clk_rxN`` at its pin
     - 4.5 ns input delay
     - 4.5 ns input delay
   * - ``tx_in``
     - ``clk_core``, mean arrival
     - 3.4 ns input delay
     - 3.4 ns input delay
   * - ``tx_out``
     - ``clk_core``, mean arrival
     - 3.4 ns output delay
     - 3.4 ns output delay
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``, mean arrival
     - 8 ns input delay
     - 8 ns input delay
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``, mean arrival
     - 8 ns output delay
     - 8 ns output delay
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k, mean arrival
     - a quarter of that clock's period each way (1.875 ns, 2.5 ns or 5 ns)
     - 10 ns each way
   * - ``rst_core_n``, ``rst_rxN_n``, ``presetn``
     - none
     - 7.5 ns to the first synchronizer stages, hold and removal not checked
     - as in ``func``
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The shift mode keeps the functional budgets of the functional ports, since the outside delays do not change with the
clock rate. The minimum input and output delays equal the maximum ones, except on the scan ports, whose minimum is 0.

Transmit pass-through
---------------------

``tx_out`` is ``tx_in`` delayed by exactly one ``clk_core`` cycle, 7.5 ns, which is the latency that the neighboring
block's budget allows. The one stage is ``tx_stage``, 136 flops without reset on the top's ungated tree
(``clk_trunk_tap_ungated``), fixed in a band below the middle of the corridor, about 850 um from each edge. ``tx_out`` therefore follows ``tx_in`` from the first clock edge, also while ``rst_core_n`` is
asserted and while the regional gates are closed. Inside the block the input half has about 3.7 ns after the 3.4 ns
outside, and the output half about 3.9 ns including the flop's clock-to-output (Clocking, section Timing budgets at the
slow corner).

Resets
------

The effect of each reset alone is given in Interface, section Resets. Resets may assert at any time and in any order.
The rules below follow from the synchronizers that carry each reset into the domains that share a crossing with it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
   * - ``rst_core_n``
     - ``clk_core``, synchronized in each partition and in the top
     - 80 ns (four ``pclk`` cycles)
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - ``clk_rxN``, synchronized in the lane's partition
     - 40 ns (four ``clk_rxN`` cycles)
   * - ``presetn``
     - ``pclk``, synchronized in the top
     - 80 ns (four ``pclk`` cycles)

A reset is released through a synchronizer on its own clock and reaches the domains that share a crossing with it
through synchronizers on their clocks. Those clocks must run while the reset is asserted and while it is released. A
shorter pulse than the minimum can be missed at the far end of a crossing. Every regional gate is held open while the
core reset is applied, so the block draws its full clock power then. ``test_mode`` must be low in functional operation,
because it bypasses the reset synchronizers.

The release order is free. A crossing resumes only when both of its ends are out of reset. An APB transfer issued while
the core side is still in reset, or within about 2 ``clk_core`` and 3 ``pclk`` cycles of its release, completes with
``pslverr`` and has no effect. Software can poll ``ID`` after a reset until a transfer succeeds. A transfer started just
after ``presetn`` is released waits with ``pready`` low until the APB slave has left reset, and is then carried out.

After ``rst_core_n`` every lane is disabled and its configuration is at reset values. Software writes ``LANE_CTRL``
again, reloads the user pattern if a load was cut by the reset, and clears the lane (``LANE_CMD`` clear) before it reads
statistics.

Scan
----

The block has 56 scan chains of mux-D flops, each with its own ``scan_in`` and ``scan_out`` pin. Each chain stays in
one clock domain and one level, which needs no lockup latch, and holds at most 320 flops. In shift mode ``scan_en`` and
``test_mode`` are high and every clock runs at 25 MHz (40 ns). ``scan_en`` also holds every regional clock gate open,
and ``test_mode`` gives the reset pins direct control of the reset trees, so the resets must be held steady around
every shift.

.. list-table:: Chains, as traced by ``make scan-shift`` on the routed netlists of T19 with P22
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length
   * - 10N to 10N+7
     - ``u_chN``
     - ``clk_core``
     - 257 (10N to 10N+6) or 256
   * - 10N+8, 10N+9
     - ``u_chN``
     - ``clk_rxN``
     - 319
   * - 40 to 54
     - top
     - ``clk_core``
     - 289 (40 to 43) or 288
   * - 55
     - top
     - ``pclk``
     - 95

``make scan-shift`` shifts through every chain of the routed netlist and passed on T19 with P22. Clocking, section
Modes and scan, gives how the chains are built.

Supply and power
----------------

The supply nets are ``VDD`` and ``VSS``, reached on the block's TopMetal2 straps. The SRAMs' ``VDDARRAY!`` pins are
joined to ``VDD`` inside the block.

.. list-table:: Grid layers
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``agnel_channel``
     - Metal1 rails, Metal5 and TopMetal1 straps, denser Metal5 over the SRAMs' Metal4 supply pins
     - TopMetal1
   * - ``agnel_ed``
     - Metal1 rails and TopMetal1 straps in the corridor, TopMetal2 straps over the whole die joining the partitions'
       TopMetal1 pins, stacked vias to the log SRAMs' Metal4 supply pins
     - TopMetal2

Static IR drop is held within 3% per rail, measured from the block's TopMetal2 straps. The drops of the two levels add,
so 1.5% is allotted to the top and 1.5% to each partition. The drop of the chip's grid up to the block's straps is
outside this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Static IR drop, partition
     - 1.5%
     - 0.038% (VDD), 0.048% (VSS)
     - P22
   * - Static IR drop, top
     - 1.5%
     - 0.095% (VDD), 0.067% (VSS), estimate
     - T19
   * - Power on the workload run, typical corner
     -
     - 64.04 mW for the block, of which 10.25 mW a partition (release 1.2: 91.98 and 15.23 mW)
     - T20 with P22

The top's IR drop is an estimate because the partitions enter that analysis as abstracts. The power comes from the
testbench's sustained workload, which offers every lane a word on every ``clk_rx`` cycle, and each partition counts with
the power of its own run.

Fill and density
----------------

Both levels carry fill on every layer that the kit's density rules cover, and sign-off's ``drc`` runs the kit's
density rules at both levels (``density = true``). Each partition is filled in its own layout, and the top fills its
own area around the partitions. Metal1 to TopMetal2 are filled by OpenROAD's ``density_fill`` in the fill stage
(``flow/lib/fill.tcl``), so the fill is part of each level's final database as well as its GDS. Activ and GatPoly
come from decap cells, which the fill stage puts in every gap of four sites or more, and from the fill cells in the
narrower gaps. The top's channels and margins, which carry no rows, take Activ and GatPoly fill from the kit's
KLayout filler in the GDS alone (``flow/lib/fill_feol.py``). Floorplan and power, section Fill, gives the rules and
keep-outs.

.. list-table:: Density, ``make density-report`` with the kit's density deck
   :header-rows: 1

   * - Layer
     - Limits, whole / any 800 um window
     - Partition (P22), whole (lowest and highest window)
     - Top (T17), whole (lowest and highest window)
   * - Activ
     - 35% to 55% / 25% to 65%
     - 36.92% (36.61% to 37.35%)
     - 37.52% (35.52% to 40.17%)
   * - GatPoly
     - at least 15%
     - 21.07%
     - 21.41%
   * - Metal1
     - 35% to 60% / 25% to 75%
     - 42.74% (42.65% to 44.00%)
     - 44.12% (40.31% to 46.36%)
   * - Metal2
     - 35% to 60% / 25% to 75%
     - 36.28% (30.93% to 39.04%)
     - 38.02% (29.48% to 42.72%)
   * - Metal3
     - 35% to 60% / 25% to 75%
     - 37.85% (32.06% to 41.43%)
     - 39.24% (30.13% to 43.93%)
   * - Metal4
     - 35% to 60% / 25% to 75%
     - 41.80% (35.94% to 45.14%)
     - 41.02% (31.21% to 48.01%)
   * - Metal5
     - 35% to 60% / 25% to 75%
     - 44.81% (40.26% to 47.52%)
     - 46.80% (38.32% to 49.75%)
   * - TopMetal1
     - 25% to 70%
     - 38.71%
     - 39.22%
   * - TopMetal2
     - 25% to 70%
     - 29.94%
     - 45.70%

Windows are 800 um squares at 400 um steps, 3 over the partition and 28 over the top. The top's figures are those of
release 1.4's closing run. Sign-off's run of the same deck found no marker on P22 or on T17. Metal2 is the tightest
layer, 1.3 points over its 35% minimum in the partition and 4.5 points over the window minimum of 25% in the top's
lowest window.

Sign-off's extraction does not see fill, so every timing, power and IR figure of this document is that of the
layout without its fill. ``make fill-effect`` extracts both levels again with every fill shape as grounded metal,
which couples more than the floating fill does, and runs the flat timing and the clock report on that extraction.

On the present layout (T20 with P22) the fill, taken as grounded, leaves the worst hold slack at +0.062 ns at the
slow corner and moves it from +0.065 ns to +0.066 ns at the fast corner; the worst setup slack at the slow corner
moves from +0.325 ns to +0.222 ns in ``func``, the latest trunk arrival from 1.645 ns to 1.654 ns, and every target
holds (``make fill-effect``, ``runs/release_1_6_closing_run.rst``, section T20). The top's ECO stage repairs hold to
0.04 ns at each corner (``ECO_HOLD_MARGIN``), since on T19, repaired to zero, the grounded fill took the slow-corner
hold of ``u_apb_slave/host_addr[5]`` to ``B_ADDR[4]`` of ``u_event_log/u_log_hi_ram`` from +0.009 ns to -0.003 ns. In release 1.4's closing run (P19 and T17)
the fill, taken as grounded, moved the worst setup slack at the slow
corner from +0.151 ns to +0.076 ns, the worst hold slack from +0.086 ns to +0.085 ns, the latest trunk arrival from
1.544 ns to 1.552 ns (target 1.8 ns), the partition pin spread from 0.026 ns to 0.027 ns, the block skew from 0.622 ns
to 0.621 ns and the latest ``clk_rx`` insertion to 2.050 ns (target 3.0 ns), and every target held
(``runs/excerpts/release_1_4_closing_signoff.txt``).

Spare cells
-----------

Both levels carry spare cells for metal-only changes (Floorplan and power, section Spare cells), listed with their
cells, places, orientations and input ties in ``LEVEL/LEVEL_spares.csv`` of the hand-off. A change connects a spare
by Metal1 to Metal5 and their vias, clears the spare's dont_touch, and leaves the base layers and the top metals as
they are. The spare flops are held in reset with their clock tied low, so a change that uses one also connects its
clock, reset and scan pins.

.. list-table:: Spares
   :header-rows: 1

   * - Level
     - Sets and cells
     - Area and leakage at the typical corner
   * - ``agnel_channel``
     - 28 sets, 336 cells
     - 4,928 um2, 57.7 nW
   * - ``agnel_ed``
     - 29 sets, 348 cells
     - 5,104 um2, 59.8 nW

The figures are those of release 1.6's closing run (P22, T19), the same as release 1.4's. The leakage is summed from
sign-off's power table over the spares and their tie cells.

Engineering changes
-------------------

Release 1.6 is a new run of both levels from the sources (Floorplan and power, section Engineering changes), so
every view of the hand-off replaces release 1.5's. The partition has the input ``cfg_invert`` on its corridor edge
on Metal5 beside the other ``cfg_*`` pins, ``LANE_CTRL`` has bit 1, ``invert`` (Interface, section Polarity), and
the read-only register ``REVISION`` at 0x024 reads 0x0106 (Interface, section Register map). Releases 1.4 and 1.5
answer 0x024 with ``pslverr``. Every other pin is where release 1.5 has it, from the same pin list. Placement, clock
trees, scan chains and spare cells are those of this run, and the spare list of the hand-off
(``LEVEL/LEVEL_spares.csv``) gives its spares.

The next change is made on this release's signed-off databases with the scripts that made release 1.5's, which are
kept in the tree and run at commit 9521aff (Floorplan and power, section Engineering changes). A change is a folder
``eco/NAME`` with patches of the sources, applied to a copy of the change that it follows, and a sign-off
configuration of its own that includes the level's locked limits, reads the copy's design file and synthesis, and
holds ``[frozen]`` against the database it starts from, with goals on the ``frozen`` figures. A metal-only change
applies the patch's mapping onto the spare cells and keeps the base layers, the rows' decap and filler cells and the
top metals' fill as they are. A later revision number can change by metal alone (Floorplan and power, section
Revision number).

Current density
---------------

``make em`` (``scripts/em.py``) checks each level's routed layout for electromigration. The supply grid is judged on
sign-off's grid currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``). Each row, a segment or via of the grid,
is matched to a special wire, pin or via of the final database, and a row that matches no shape fails the check. A
segment is held to the technology LEF's ``DCCURRENTDENSITY`` times the width of its shape, and a via to the LEF's
limit per cut times its cuts.

Every clock net and the data nets with the 20 largest average and the 20 largest rms currents are judged at the
typical corner, with the typical extraction at 1.2 V. A clock net switches twice in every period of its clock, gated
or not, and a data net at its toggle rate on the sign-off workload (``make power-activity STAGE=6_final``). Each
transition moves the net's charge, pins included, through every wire and via from the driver's pin to the first
branch or load. Where several wires leave the pin, each carries the loads behind it and a share of the net's wire
capacitance in proportion to its length. The average current is the charge times the toggle rate. For the rms
current each transition's current is taken as a triangle over the driver's full transition, the 20-80% transition
time divided by 0.6.

The signal limits are those of the SG13G2 Process Specification, section 2.15 (Maximum Current Densities), given for
11 years at 105 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.36 mA up to 0.36 um wide, 1 mA per um above
   * - Metal2 to Metal5
     - 0.6 mA up to 0.3 um wide, 2 mA per um above
   * - TopMetal1, TopMetal2
     - 15 and 16 mA per um
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.4, 1.4 and 10 mA per cut

The kit gives these average limits only, with no rms or peak limit. The check therefore holds the rms current to the
average limit as well, which is the stricter reading because the rms of a pulse train is never below its average.
Peak currents are reported but not judged. A ratio above 1.0 fails the check.

On the present layout the worst ratio is 0.952 in the partition (P22, a Via2 of ``clknet_3_1_0_clk_core_regs``) and
0.814 at the top (T20, a Via3 of the trunk's ``clk_trunk_middle_out``). The top's ECO stage splits a clock tree net
whose estimated rms current exceeds its bound (Clocking, section Clock buffers): on T19 the single-cut via at the
``buf_16`` driver of ``clknet_4_8_0_clk_trunk_tap_ungated_out`` read 1.248, and on T20 its two ``buf_8`` halves read
0.772 and 0.460 (``runs/release_1_6_closing_run.rst``, section T20). The partition's net at 0.952 was laid out before
that step. The table gives release 1.4's figures.

.. list-table:: Worst ratio to the limit, release 1.4's closing run (P19 and T17)
   :header-rows: 1

   * - Class
     - Partition (P19)
     - Top (T17)
   * - Supply grid
     - 0.090, a cell's Metal1 pin
     - 0.339, a cell's Metal1 pin
   * - Clock
     - 0.837, ``clknet_4_13_0_clk_rx``, single-cut Via2
     - 0.837, ``clknet_4_11_0_clk_trunk_tap_ungated_out``, single-cut Via1
   * - Data
     - 0.146, single-cut Via1
     - 0.768, ``u_tx_stage/net7735``, Via4

Every worst signal element is a single-cut via at a driver's pin. On the first full run (T15) the trunk's centre
stage drove 230 fF through one single-cut Via1 and read 1.468; the stage now has a driver for each of its three loads,
and its two drivers of the long wires read 0.530 and 0.515 (``runs/excerpts/release_1_4_closing_em.txt``). With each
transition's current taken over its 20-80% time alone, the worst clock nets would read 1.080 at both levels, which
the check reports but does not judge. The clock ports' own nets inside the block read at most 0.672 (``clk_rx2``).

Timing at the block's boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup, partition, slow corner
     - +0.024 ns
     - P22
   * - Hold, partition, every corner
     - +0.121 ns (fast corner)
     - P22
   * - Partition port registers against the mean ``clk_core`` arrival
     - within 0.351 ns (slow corner)
     - P22
   * - Setup, top, slow corner
     - +0.818 ns, estimate
     - T20
   * - Hold, top, every corner
     - +0.062 ns (worst corner), estimate
     - T20
   * - Setup and hold, flat across both levels, both modes
     - setup +0.325 ns (slow, ``func``), +3.251 ns (slow, ``shift``); hold +0.062 ns (slow) and +0.065 ns
       (fast); every driver with a wire annotated
     - T20 with P22

The top's own sign-off times the partitions by their Liberty views, so its slack figures are estimates. The flat
figures read each level's netlist and extracted parasitics and rest on no abstract.

Keep-outs and routing
---------------------

The block's signals use Metal1 to Metal5, and the ``clk_core`` trunk may also use TopMetal1. The grid takes TopMetal1
and TopMetal2. The LEF abstract therefore obstructs every layer from Metal1 to TopMetal2 over the block, apart from
its west and east margins, and the chip must route no wire across the block. Inside the block the partitions' SRAMs
carry 40 um halos, no standard cell is placed in the channels or the margins, the log SRAM column keeps 10.08 um from
the west partitions, and rows within 40 um of the log SRAMs' pin edges are left empty. These are part of the layout and
need nothing from the chip.

The block is handed over filled (section Fill and density), and the chip's fill must stay outside the block's
outline on every layer. The block's own fill keeps at least 1 um from its outline on Metal1 to Metal5, Activ and
GatPoly and 3 um on the two top metals, so the kit's fill spacing holds at the edge when the chip's fill stops at the
outline.

What integration must not change
--------------------------------

- The block's outline, pins, supply straps and the partitions' places and orientations. The views, the trunk and
  the scan order are built for them.
- The SDC of each mode. ``scan_en`` and ``test_mode`` are low in functional operation and high in shift, and no
  other combination is timed.
- The reset minimum lengths above, and running clocks while a reset is asserted and released.
- The one-cycle ``tx_in`` to ``tx_out`` latency, which the neighboring block's budget counts on.

Views
-----

``make views`` writes the hand-off views of both levels from the routed databases to ``build/handoff``. It
reruns any flow stage whose inputs have changed, writes each level's Liberty views, runs ``make clock-report`` and then
``make handoff``, which writes the folder from what the build already holds and runs no flow stage. A clock report that
misses a target is handed off as it stands, with its verdict in the manifest. A report that is missing, did not run to
its end or is older than either routed database stops the hand-off, and so does any view that is missing or empty.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``agnel_ed`` or ``agnel_channel``)
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Layout with its fill. The top's GDS contains the partitions.
   * - ``LEVEL/LEVEL_spares.csv``
     - Every spare cell with its cell, place, orientation and the tie on each input.
   * - ``LEVEL/LEVEL.lef``
     - Abstract with pins, obstructions and supply pins as drawn. See below for the partition's antenna figures.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views from the routed database, one corner a session, each timed with that corner's extraction.
   * - ``LEVEL/LEVEL.v``
     - Netlist without supply connections, with scan chains and antenna diodes, without fill and tap cells.
   * - ``LEVEL/LEVEL_supply.v``
     - The same netlist with ``VDD`` and ``VSS`` connected to every cell and macro.
   * - ``LEVEL/LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the routed database, each extracted with its corner's settings.
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - Constraints of each mode. The committed constraints find their reference registers through a procedure of
       the sign-off command. These copies are read on the routed design at the slow and fast corners and written out
       with the registers named, so they load on their own.
   * - ``agnel_ed/trunk_arrival.rpt``
     - Trunk arrival at the ten regional gates and the ungated tap.
   * - ``agnel_ed/clock_report.rpt``
     - Insertion delay, skew and gated share of every clock tree, flat across both levels.
   * - ``manifest.txt``
     - Every file with its size and the commit it came from, the clock report's verdict, and each level's fill (its
       metal fill shapes and decap cells, from the fill stage's log).

The partition's abstract also carries antenna figures, which the flow adds from the routed partition after writing
it (``flow/lib/lef_antenna.py``). ``ANTENNAGATEAREA`` on an input pin is the gate area of the cell and SRAM pins that
its net reaches inside the partition, and ``ANTENNADIFFAREA`` is the diffusion area of the net's driver and diodes.
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give the area of the net's own wires, vias and pin inside the
partition on each layer. OpenROAD's ``check_antennas`` reads the gate and diffusion areas but not the partial areas,
so the top's antenna check counts only the top's own wires on these nets. T10, built with this abstract, has its 460
partition input pins checked as gates, and sign-off finds no net over an antenna rule. Before T10, T8's routed top
read again with the new abstract showed a largest ratio on these nets of 897 (cumulative, Metal5, a scan input of
``u_ch0``), against 54,444 allowed by the diffusion of the top's driver.
