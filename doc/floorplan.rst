Floorplan and power
===================

The die is a 1.7:1 rectangle. Two channel partitions are stacked on each side of a central corridor, which holds the
top's own logic, the two log SRAMs and the ``clk_core`` trunk. Every partition faces the corridor with its pin edge,
and data flows from the receive pins on the south edge up the corridor into the partitions, and from the partitions
to the registers at the north end.

::

                  north: clk_core (middle), pclk, APB, tx_in, scan, test_mode
    +-------------------------+---+-----------+-------------------------+
    |                         | l |           |                         |
    |  u_ch1  R0              | o |  strip    |              MY  u_ch2  |
    |                         | g |           |                         |
    +-------------------------+   |  trunk    +-------------------------+
    |   38 um channel          gap   tx_stage     38 um channel         |
    +-------------------------+---+           +-------------------------+
    |                         | l |           |                         |
    |  u_ch0  R0              | o |           |              MY  u_ch3  |
    |                         | g |           |                         |
    +-------------------------+---+-----------+-------------------------+
                  south: rx0 to rx3, tx_out

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_ch0``
     - south-west
     - R0
   * - ``u_ch1``
     - north-west
     - R0
   * - ``u_ch2``
     - north-east
     - MY
   * - ``u_ch3``
     - south-east
     - MY

The partition is drawn at R0 with its pin edge to the east. Mirrored (MY), the east partitions also face the corridor.
The partitions abut the corridor. The only channels are the two channels between stacked partitions, 37.8 um high, and
the core is surrounded by a margin of 20.16 um on the west and east and 22.68 um on the north and south. These
figures are the plan's 40 um and 20 um moved onto the row grid (3.78 um) and the site grid (0.48 um). No standard cell
is placed in the channels or the margins.

Partition
~~~~~~~~~

Within a partition (at R0) the two histogram SRAMs sit against the outer west edge and ``u_pat_ram`` in the north-east
corner, each with a 40 um halo. The receive logic sits by the receive pins, the gates and their enable logic by the
clock pin, the histogram pipelines along their SRAMs' pin edges and the datapath in the band between. The partition's
core is inset from its outline by 4.80 um on the west and east and 3.78 um on the north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
     - Orientation
     - Pins facing
   * - ``u_hist_pos_ram``
     - north-west corner
     - R0
     - south
   * - ``u_hist_pre_ram``
     - south-west corner
     - MX
     - north
   * - ``u_pat_ram``
     - north-east corner
     - R0
     - south
   * - Elastic buffer and ``clk_rx`` region
     - south-east corner, by the receive pins
     -
     -
   * - Regional gates and enable logic
     - middle of the east edge, by the clock pin
     -
     -

The north edge carries ``u_hist_pos_ram`` and ``u_pat_ram`` side by side with one halo between them,
702.83 + 40 + 416.64 = 1,159.5 um. The outline script widens the partition to that if its utilization would make it
narrower. With the first synthesis the core is 1,168.32 um wide, so the rule does not bind.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: ../runs/agnel_channel_units.png

   Standard cells of ``agnel_channel`` after detailed placement (run P11), coloured by unit

The partition is placed at the platform's target density of 0.65, and its standard cells take 51.4% of the rows that the
SRAMs and their halos leave free. Every unit is drawn towards its pins on the east edge. The elastic buffer fills the
south-east corner by the receive pins, ``u_burst_track`` runs along the east edge above it, ``u_upat_lock`` holds the
middle and ``u_chan_ctrl`` the band under the north SRAMs. The histogram pipelines lie along their SRAMs' pin edges,
centred on the address and control pins (x = 320 to 392 um). The data pins span the whole macro width (x = 7 to
705 um), and the cells at their west end are the tie cells and buffers of the SRAM wrappers.

.. list-table:: Units after placement (P11)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Centroid x, y (um)
     - Spread x, y (um)
     - Band of 90% of cells, x / y (um)
   * - ``u_eb_rx``
     - 4,246
     - 77,698
     - 826, 197
     - 287, 155
     - 233 to 1,136 / 32 to 505
   * - ``u_upat_lock``
     - 4,264
     - 61,292
     - 788, 388
     - 127, 94
     - 582 to 999 / 251 to 497
   * - ``u_chan_ctrl``
     - 3,521
     - 59,316
     - 684, 564
     - 218, 65
     - 335 to 970 / 490 to 660
   * - ``u_burst_track``
     - 3,056
     - 44,275
     - 1,046, 449
     - 81, 127
     - 912 to 1,147 / 263 to 633
   * - ``u_hist_pos``
     - 1,193
     - 21,626
     - 401, 631
     - 125, 25
     - 217 to 585 / 592 to 663
   * - ``u_hist_pre``
     - 1,188
     - 21,580
     - 408, 262
     - 102, 93
     - 254 to 556 / 202 to 289
   * - ``u_err_flags``
     - 1,482
     - 21,297
     - 524, 378
     - 214, 60
     - 330 to 939 / 297 to 474
   * - ``u_prbs_check``
     - 920
     - 10,455
     - 588, 425
     - 116, 31
     - 494 to 912 / 369 to 463
   * - Level logic and boundary buffers
     - 1,190
     - 15,172
     - 784, 354
     - 222, 139
     - 399 to 1,169 / 217 to 626
   * - SRAM wrappers
     - 673
     - 5,033
     -
     -
     - along the pin edges

Centroids and spreads are weighted by cell area, and the spread is one standard deviation. The wide spread of
``u_eb_rx`` comes from its drop counter and the synchronizer of its Gray count (about 10,000 um2), which have few nets
to the rest of the unit and are placed at the west end of the ``u_chan_ctrl`` band. That of ``u_hist_pre`` comes from
its 24 read-value flops, which sit by the access port's read data in ``u_chan_ctrl``.

West of the pipelines
^^^^^^^^^^^^^^^^^^^^^

The rows at the west edge between the two histogram bands (x = 4.8 to 200 um, y = 180.75 to 676.31 um, 96,700 um2)
carry 4,300 um2 of cells, which is 4.5%. The rows east of x = 600 um between the same heights are 63% filled. The west
middle is the whitespace of the placement. At a target density of 0.65 the global placer spreads 85,700 um2 of filler
with the cells, and the filler collects where no net pulls. Every signal pin is on the east edge, and the only pins
at the west end are the SRAM data pins along the two pin edges. The SRAMs face the middle and the pipelines lie on
their pin edges as planned, so the empty rows are not caused by the pins or the macros. No region guides the units.

Lower targets fill the west middle, because every unit moves west, away from its pins. They were tried at global and
detailed placement on the P11 netlist and were not routed.

.. list-table:: Placement at other target densities (P11 netlist)
   :header-rows: 1

   * - Target density
     - 0.65
     - 0.60
     - 0.55
     - 0.70
   * - Cell area in the west middle
     - 4.5%
     - 13.8%
     - 33.9%
     - 1.4%
   * - Wire length after global placement (um)
     - 624,472
     - 653,386
     - 694,970
     - 608,075
   * - Density overflow at the end of global placement
     - 0.099
     - 0.098
     - 0.099
     - 0.100
   * - Routing overflow estimate, last routability pass
     - 3.24 (7.03% of tiles)
     - 3.47 (7.78%)
     - 5.10 (8.57%)
     - 3.65 (6.57%)
   * - Wire length after detailed placement (um)
     - 948,747
     - 981,139
     - 1,021,346
     - 929,637
   * - Setup WNS before repair (ns)
     - -0.519
     - -0.577
     - -0.458
     - -0.681
   * - Setup WNS after repair (ns)
     - 0.111
     - 0.029
     - 0.040
     - 0.153
   * - Setup endpoints within 0.5 ns
     - 28
     - 14
     - 28
     - 18

The wire lengths are half-perimeter sums, and the detailed-placement figure includes the stitched scan chains. A lower
target costs 3.4% (0.60) and 7.7% (0.55) of wire length and raises the routing overflow estimate, and the placed slack
after repair is lower at both. The target stays at 0.65. A target of 0.70 shortens the wire by 2.0%, but its first
routability pass estimates more routing overflow (14.2 against 10.7), and it was not routed.

Corridor
~~~~~~~~

The corridor is 666.72 um wide and the two-port macros are 703 um long, so the log SRAMs stand rotated (R90, pins
facing east) in one column near the corridor's west side, 10.08 um from the west partitions (x = 1,208.16 um). The
column is split at the die's center line by a 38 um gap that lines up with the channel between the west partitions
(``u_log_lo_ram`` at y = 177.66 um, ``u_log_hi_ram`` at y = 918.54 um). It is 1,443.7 um tall, 82% of the core height.

The open strip east of the column, 666.72 - 10.08 - 136.97 = 519.7 um wide, holds the trunk, the 136-bit transmit
lane with ``tx_stage`` at mid-height, ``apb_slave`` and ``reg_file`` at the north end, and ``fec_stats`` and
``event_log`` along the SRAM pins. Rows within 40 um of the SRAMs' pin edges are blocked so that the pins can be
routed, which leaves about 480 um of rows.

The global placer misplaces the pins of a macro that stands at R90. It sees every pin of a log SRAM (702.83 x
136.97 um) (702.83 - 136.97) / 2 = 282.93 um east and south of where the pin is, the offset that results when the
macro's center is taken from its unrotated size, and pulls the cells on those pins there. The flow cannot correct the placer, so it gives the placer a correct picture
instead: ahead of global placement each log SRAM's master is swapped for an upright copy (R0, 136.97 x 702.83 um, its
pins and obstructions rotated), written at run time in the build folder from the kit's abstract and Liberty, with the
same outline and pin positions; after global placement the kit's master goes back at R90 and the copy is removed
(``flow/lib/upright.tcl``, hooks ``flow/agnel_ed/pre_global_place.tcl`` and ``post_global_place.tcl``). The swap fails
the stage if any pin of the copy lands elsewhere than the same pin of the rotated macro. The global placement log
gives the median distance from each SRAM's signal and tied pins to the nearest cell on their nets (FLW-0777).

The west partitions reach the strip over the log SRAMs on Metal5, because the SRAM obstructions cover Metal1 to
Metal4. A log SRAM offers 702.83 / 0.42, about 1,670, horizontal Metal5 tracks, less those taken by the via stacks to
its supply pins, for the 201 signal ports of a partition. The top's boundary registers for the west partitions
therefore sit in the strip, about 190 um of unbuffered Metal5 from the partition's pins, and that wire is part of the
top's 3.75 ns (Clocking, section Timing budgets at the slow corner).

Pins
----

.. list-table:: Partition pins (at R0)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - ``clk_core``, ``rst_core_n``
     - east, middle
     - Metal5
   * - ``clk_rx``, ``rst_rx_n``, ``rx_data``, ``rx_valid``
     - east, south end
     - Metal5
   * - ``cfg_*``, ``acc_*``, ``ev_*``
     - east
     - Metal5
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - Metal5
   * - Supply
     - over the partition
     - TopMetal1

The partition's corridor-edge pins are on Metal5, placed between the partition's own Metal5 straps and clear of the
halo of ``u_pat_ram``, to let the top carry them over the log SRAMs. From south to north they follow the logic behind
them: the receive pins and the ``clk_rx`` scan pins, the event stream, ``clk_core`` and ``rst_core_n`` at the middle of
the edge, then the configuration inputs, ``scan_en``, ``test_mode``, the ``clk_core`` scan pins and the access port.

.. list-table:: Top pins
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - ``clk_core``, ``rst_core_n``
     - north, middle
     - Metal4
   * - ``scan_en``, ``test_mode``, scan pins of chains 0 to 19
     - north, corridor, west of the APB pins
     - Metal4
   * - ``pclk``, ``presetn`` and the APB signals
     - north, corridor, west of ``clk_core``
     - Metal4
   * - ``tx_in``
     - north, corridor, east of ``clk_core``
     - Metal4
   * - Scan pins of chains 20 to 55
     - north, corridor, east of ``tx_in``
     - Metal4
   * - Lane 0 and lane 1 receive ports
     - south, in 40 um bands just west and just east of the corridor's west edge
     - Metal4
   * - Lane 2 and lane 3 receive ports
     - south, in 40 um bands just west and just east of the corridor's east edge
     - Metal4
   * - ``tx_out``
     - south, corridor, between the bands of lanes 1 and 2
     - Metal4
   * - Supply
     - over the die
     - TopMetal2

Each lane's 35 receive pins take about 1.1 um of edge a pin, and the 136 ``tx_out`` pins are spread over about
580 um.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. The macros' ``VDDARRAY!`` pin is joined to ``VDD``.

Partition
  Metal1 rails along the rows joined to vertical TopMetal1 straps, which are the supply pins. Horizontal Metal5 straps
  join the TopMetal1 straps. They are defined as a grid of their own, because the grid generator leaves rails
  unconnected near them when both are in one grid (PDN-0178). Over the SRAMs, denser Metal5 straps run across the
  macros' Metal4 supply pins, which run north-south at R0 and MX, and join them with vias.

Top
  The corridor's standard-cell area has Metal1 rails joined to TopMetal1 straps, and TopMetal2 straps run across the
  whole die and join the partitions' TopMetal1 pins. The TopMetal2 straps, 4 um wide in VSS and VDD pairs, come every
  24.885 um from 12.0 um above the core's south edge. That half pitch divides the 895.86 um between the south and north
  partitions' outlines exactly 36 times, so every partition sees the straps at the same heights and keeps the same
  lanes free of its own fill (section Fill). The rotated log SRAMs have their Metal4 supply pins running
  east-west, and they are reached from TopMetal1 straps through stacked vias. The top has no Metal5 straps, which keeps
  Metal5 over the log SRAMs for the partition signals. Every stacked via down to a Metal4 supply bar also takes the
  Metal5 tracks above that bar, so each log SRAM is reached from three pairs of TopMetal1 straps, 45.6 um apart,
  rather than from a pair every 11.4 um (``runs/agnel_ed_global_route.rst``).

Static IR drop is held within 3% per rail. Because the drops of the two levels add, the budget is split as 1.5% in each
partition and 1.5% at the top. The strap widths and pitches are set in the power grid scripts and are kept when the
sign-off IR result meets the split. The IR drop has not been analysed yet.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Supply
   * - ``agnel_channel``
     - Metal1 to Metal5
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1
   * - ``agnel_ed``
     - Metal1 to Metal5
     - ``clk_core`` trunk may use TopMetal1
     - Metal1, TopMetal1, TopMetal2


Fill
----

Both levels are filled to the kit's density rules on every layer that the rules cover. Each partition is filled in
its own layout, and the top fills its own area around the partitions, so that the block is handed over filled. Fill
is made in the fill stage (``flow/lib/fill.tcl``), which follows the route check and writes ``6_1_fill.odb``, and
finishing streams that database to GDS.

.. list-table:: Density rules (kit's density deck)
   :header-rows: 1

   * - Layers
     - Whole layout
     - Any 800 x 800 um window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1, TopMetal2
     - 25% to 70%
     -

Metal fill
~~~~~~~~~~

Metal1 to TopMetal2 are filled by OpenROAD's ``density_fill`` with the project's rules (``flow/lib/fill_rules.json``).
The flow platform's rules place 2 x 5 um shapes 1.0 um from other metal, and on the partition of release 1.3 they
left Metal1 to Metal5 between 22.6% and 31.6%. The project's rules use the kit's own fill limits: shapes of 1 to 5 um
(M1Fil.a1, M1Fil.a2 and the same for Metal2 to Metal5) 0.42 um apart (MxFil.b), and on the two top metals 5 to 10 um
(TM1Fil.a, TM1Fil.a1) 3.1 um apart and 3.1 um from other metal, 0.1 um over TM1Fil.b and TM1Fil.c as the kit's own
filler keeps them. The spacing to other metal is wider than the kit's 0.42 um where the layer still reaches its
minimum, because every shape of fill adds capacitance to the wires beside it.

.. list-table:: Metal fill settings
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Space to other metal
     - Release 1.3 partition, before and after (trial)
   * - Metal1
     - 5 x 2 to 1 x 1, horizontal
     - 1.0 um
     - 27.5% to 42.8%
   * - Metal2
     - 2 x 5 to 1 x 1, vertical
     - 0.42 um
     - 16.5% to 36.5%
   * - Metal3
     - 5 x 2 to 1 x 1, horizontal
     - 0.6 um
     - 19.3% to 37.8%
   * - Metal4
     - 2 x 5 to 1 x 1, vertical
     - 1.0 um
     - 15.8% to 41.6%
   * - Metal5
     - 5 x 2 to 1 x 1, horizontal
     - 1.0 um
     - 18.0% to 45.3%
   * - TopMetal1
     - 10 x 10 to 5 x 5
     - 3.1 um
     - 8.5% to 38.9%
   * - TopMetal2
     - 10 x 10 to 5 x 5
     - 3.1 um
     - 0% to 30.3%

The trial filled P16's routed database (``5_route.odb``) with the fill stage (top metals then 3.0 um apart) and
measured the GDS with the kit's density deck. Metal2 is the tightest layer, 1.5 points above its minimum. Sign-off's
``drc`` with the density rules, ``lvs`` and ``routing`` passed on that trial.

Activ and GatPoly
~~~~~~~~~~~~~~~~~

Rows and macros cover each partition's core completely, the SRAMs' halos included, whose rows hold fill cells only,
and sign-off takes no device layer drawn over a cell. The kit's fill cells carry Activ and GatPoly shapes of their
own, but they left the partition of release 1.3 at 33.3% Activ. The fill stage therefore takes the plain fill cells
out again and fills every gap of four sites or more with decap cells (``sg13g2_decap_8`` of seven sites and
``sg13g2_decap_4`` of four), whose Activ covers 50% and 49% of their area against 37% for ``sg13g2_fill_8``. Narrower
gaps keep plain fill cells. On the trial this gave 22,352 decaps and 36.9% Activ (GatPoly 21.3%). Decaps also hold
charge for the supply, and each leaks about 0.8 nW at the typical corner.

The decaps go in after routing. The help of the sign-off command warns that decaps placed after routing can break
Metal1 spacing (M1.b) beside routed wires. Signals here are routed from Metal2 up, so a row's gap holds no signal
Metal1, and on the trial sign-off's ``drc`` found no M1.b marker. The closing run's ``drc`` covers both levels. A
metal-only change runs the fill stage with ``FILL_DECAP_CELLS`` empty, which keeps the cells in the rows as they are
and replaces only the metal fill.

The top's channels between stacked partitions and its die margins carry no rows, and the decaps in the corridor alone
do not bring the whole top to 35%. There the kit's KLayout filler (its ``filler.py`` with the Activ and GatPoly step
only) fills the GDS after streaming (``flow/lib/fill_feol.py``). The filler fills only inside a seal ring, so it runs
on a copy of the layout with a ring around the die and the kit's no-fill layers over every instance of the top cell,
and the shapes of its fill cells are then drawn flat in the top cell of the real layout, on the fill layers (1/22
and 5/22) only. Partitions and SRAMs are left out of the copy, with their no-fill boxes 1.5 um wider than their
outlines, and the copy's ring and boxes never reach the real layout. On T14's GDS the step took about three minutes.
The partition's core has no such area.

Keep-outs
~~~~~~~~~

Sign-off's extraction and the flow's do not see fill (the partition's extraction was the same with and without it),
so fill is kept away from the wires whose delay has the least margin. No fill lies within 1.0 um plus the layer's fill
spacing of a net under a non-default rule (the ``clk_core`` trunk, its balance stages and the tree roots) on its own
layer, and none within 0.5 um of its outline on the layers above and below. These nets are the trunk and its balance
stages at the top, and in each partition its clock roots and the regional gates' ``buf_16`` output nets (50 nets on
the trial). The trunk's arrival at the gates has 0.14 ns left of its 1.8 ns target, and its wires are the
widest-spaced in the block.

The effect of the fill on timing is bounded by a second extraction with every fill shape taken as grounded metal, a
copy of the database in which the fill becomes wiring of ``VSS`` (``make fill-effect``). Floating fill couples less
than grounded fill, so this extraction reads high. On the trial it added 11.9% to the partition's total capacitance
(median net 9.6%, one net in ten over 25.7%). ``make fill-effect`` runs the flat timing of both levels and the clock
report on that extraction, and it fails when any of their targets is missed, so every target holds with the fill
grounded as well. It is a step of ``make signoff``.

Partition edges
~~~~~~~~~~~~~~~

The partition fills only its core. The abstract's obstruction on Metal1 to TopMetal1 is the envelope of everything
that the partition draws on those layers, from 4.8 um to the east edge of the outline, where the pins are, and from
1.955 um to 854.5 um in height, and OpenROAD's fill at the top keeps its spacing from an abstract's obstructions (a
trial on T14 put no fill inside them). The top's fill therefore reaches into the thin strips west, south and north of
that envelope, which hold no metal of the partition. On TopMetal2, which the partition leaves to the top, the
partition keeps a 5 um lane free under each of the top's straps (34 lanes, 24.885 um apart from 12.0 um) and its fill
keeps 3.1 um from each lane, so that an 11.2 um band around each strap centre is free of it. The top runs its 4 um
straps in the lanes, 3.6 um from the partition's fill (TM2Fil.c asks 3.0 um). The abstract carries no TopMetal2
obstruction, because the grid generator drops the top's straps over an abstract that has one (PDN-0233), so the top's
fill stage keeps its own TopMetal2 fill off the partitions' outlines (``FILL_MACRO_KEEPOUT``). The lanes follow the
outline: both the top's strap pitch and the partition's lanes are computed from it in ``flow/outline.tcl``.

Windows
~~~~~~~

A partition (1,178 x 858 um) holds four overlapping 800 um windows and meets each rule on its own. A window at the top
that takes in a partition edge and a channel adds the partition's filled area to the top's filled channel, so it
passes when both do. Over an SRAM only Metal5 and the top metals can be filled, since the macro's own layout covers
Metal1 to Metal4 and its obstruction keeps fill off them. No SRAM is wider than 703 um, so every window also takes in
filled logic area. The corridor beside the log SRAMs, the most crowded part of the top, is filled like the rest.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. They are inserted after global placement and scan stitching
(``flow/lib/spares.tcl``, called from the global placement hook) and are legalized, repaired around and filled around
like any other cell from then on.

A spare set holds twelve cells. The gates cover the usual patches (a gate added to a cone, an inverted or buffered
signal, a select), and the flop serves a register added by a fix.

.. list-table:: Spare set
   :header-rows: 1

   * - Cell
     - Inputs tied high
     - Inputs tied low
   * - ``sg13g2_nand2_2``
     - A
     - B
   * - ``sg13g2_nor2_2``
     - A, B
     -
   * - ``sg13g2_or2_1``
     - A, B
     -
   * - ``sg13g2_a21oi_1``
     - A1
     - A2, B1
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     -
     - A
   * - ``sg13g2_buf_4``
     - A
     -
   * - ``sg13g2_mux2_1``
     - A1
     - A0, S
   * - ``sg13g2_sdfrbpq_1``
     -
     - CLK, RESET_B, SCE, D, SCD

Every input is held by a tie cell of its own set (one ``sg13g2_tiehi`` and two ``sg13g2_tielo``, the second for the
flop alone), which keeps each tie within the Liberty fanout limit of 8. Outputs are left open. The tie values put each
gate in its state of least leakage at the typical corner.

Each level is split into tiles of about 300 um over its free rows (rows less macros, halos and hard blockages), four
by two in the partition and two by six in the corridor. A tile receives one set per 1% of its cells, rounded up. The
logic most likely to change gets a further group of its own, one set per 1% of its cells and placed among its cells,
so that spares are about twice as dense there. In the partition these are ``u_chan_ctrl``, ``u_upat_lock``,
``u_hist_pos`` and ``u_hist_pre``. At the top they are ``u_reg_file``, ``u_apb_slave`` and the codeword histogram of
``u_fec_stats``. A region whose utilization would exceed 80% with its group stops the stage. On release 1.3's
placement the fullest tile, in the corridor east of the log SRAMs, reached 63%, and the tiles beside the SRAMs 51 to
55%.

Spare gates and tie cells are dont_touch, so the repair steps leave them alone. A change that uses a spare clears
dont_touch on it before it reconnects the spare. The flops are not dont_touch, because the tree builder stops on a
held flop (ODB-0370). Their clock is tied low, their reset asserted, and their scan enable and data inputs tied, so no
clock reaches them and the chains, stitched before the spares exist, do not include them. The flow's floorplan check
and the shift simulation take no unchained ``spare_*`` flop for a fault, and the shift simulation fails if a chain
holds one. A free flop could still be removed by a later step, so ``make spare-list`` fails unless every set is
whole in the final database. Sign-off's equivalence, structure and RTL checks need no entry
for the spares: their registers are constant and read by nothing, so they are no compare points.

The hand-off lists every spare with its cell, place, orientation and the tie on each input
(``<level>_spares.csv``, ``make spare-list``). A metal-only change connects a spare by Metal1 to Metal5 and the vias
between them, and leaves the base layers and the top metals of the supply grid as they are. The sets carry no antenna
diode, since an unconnected diode pin is an unread input to sign-off's structure check, so a long new net into a
spare input is broken by a hop up to a higher metal near the gate instead.

.. list-table:: Spares after placement on release 1.3's netlists (trial)
   :header-rows: 1

   * - Result
     - ``agnel_channel``
     - ``agnel_ed``
   * - Sets and cells
     - 28 sets, 336 cells, 1.49% of 22,506
     - 29 sets, 348 cells, 1.24% of 28,024
   * - Area
     - 4,928 um2
     - 5,104 um2
   * - Leakage at the typical corner
     - 57.7 nW
     - 59.8 nW
   * - Wire length after detailed placement
     - +0.28%
     - +0.16%

Engineering changes
-------------------

Release 1.6 is a new run of both levels from the sources. They hold release 1.4's design with three changes: the lane
polarity (``LANE_CTRL.invert``), the read-only register ``REVISION`` and three mends of the lane and codeword
statistics (Specification, sections Receive, Statistics and Codeword statistics). The polarity was first made in
release 1.5 as a patch of release 1.4's layout, and ``REVISION`` was planned as a metal-only change on top of it.
The mends reach the logic of both levels, so one new run replaces the chain of changes, and placement, clock trees
and routing are new. The pins come from the same pin list as before (``flow/agnel_channel/pins.tcl``), with
``cfg_invert`` on the east edge on Metal5 beside ``cfg_clear``.

The next change after sign-off is made on the signed-off databases, not by a new run from RTL, so that the clock
trees, the placement and the pins of the released block stay as they were. The scripts for that are kept in the tree,
and neither ``make`` nor CI runs them at this release: ``flow/patch.mk``, ``flow/lib/eco_patch.py``,
``flow/lib/eco_apply.tcl``, ``flow/lib/eco_hold.tcl``, ``flow/lib/eco_metal.tcl``, ``scripts/eco_design.py``,
``scripts/frozen_sources.sh``, ``scripts/fingerprint.mk`` and ``scripts/layout_fingerprint.py``, with the patch
sets of release 1.5 and 1.6 in ``eco/polarity`` and ``eco/revision``, their sign-off configurations in
``eco/signoff/`` and their test inputs in ``tests/cases/eco`` and ``tests/cases/fingerprint``. They run at commit
9521aff, whose sources are release 1.4's and to which the patch sets apply. For a change on release 1.6, the
frozen design becomes release 1.6: ``eco/frozen`` is written anew from its commit and closing build, the Makefile
includes ``flow/patch.mk`` and ``scripts/fingerprint.mk`` again, and the change's patches are made against release
1.6's sources.

Frozen design
~~~~~~~~~~~~~

``eco/frozen/sources.sha256`` lists a digest of every file that a stage of the frozen build or its testbench reads
(``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``flow/``, ``constraints/``, the design files and the scripts that
the flow calls), written by ``scripts/frozen_sources.sh write`` from release 1.4's commit. ``make frozen-sources``
compares the checkout with it and names every file that differs. The files that changes added to ``flow/``
(``patch.mk`` and ``eco_apply.tcl``, ``eco_hold.tcl``, ``eco_metal.tcl`` and ``eco_patch.py``) are read only by the
patch stages; ``eco_stage.tcl`` is the top's ECO stage.

``scripts/layout_fingerprint.py`` reads a GDS with KLayout and writes one line a layer and datatype: the shape count,
the count of cell placements that draw on the layer, and a digest of the sorted shapes and placements, so that time
stamps, the library name and the order of cells and elements do not count. ``make fingerprint`` compares each
level's rebuilt GDS with the fingerprints of release 1.4's closing build in ``eco/frozen/``. At 9521aff, sign-off of
the frozen design is ``signoff/agnel_channel.toml`` and ``signoff/agnel_ed.toml``, with no ``[frozen]`` table, and
their ``record`` item holds it to release 1.4's figures.

Method
~~~~~~

1. ``make eco-NAME-source`` copies the project to ``build/eco/NAME/src`` (the checkout for polarity, polarity's copy
   for revision) and applies ``eco/NAME/*.patch`` in name order. The patched model writes the testbench's cases
   anew in the copy. A design file and the fault patches with paths from the project's root are written beside the
   copy for its sign-off configuration, whose testbench reads the copy's cases (``+cases``).
2. ``make eco-NAME`` runs the copy's own make with ``LAYOUT_FROM=patch`` and the final databases of the build it
   starts from as the base. The copy's synthesis is made as in a full run. ``flow/lib/eco_patch.py`` compares it
   with the base's final database. Registers and macro pins are matched by name, and every net of both netlists gets
   a signature from 4,096 random patterns in functional mode (``scan_en`` and ``test_mode`` low). A net that the
   patterns set to its rarer value 16 times or fewer (an address decode, for example) gets 64 patterns of its own,
   with its sources held at the values of a pattern that sets it and every other source random, in up to eight sets
   of 64 nets, each simulated with two seeds. Nets whose function the other netlist lacks come first, and the script
   stops if they do not all fit. A net that no random pattern sets but one of these sets does gets a second level of
   sets in the same way. A register input, macro input or port whose signature differs in any set is a changed
   endpoint. Without the rare-net sets, the revision change showed only ``read_err`` and missed the three
   ``host_rdata`` bits, whose change needs ``LOCAL`` and address 0x024 together (about one pattern in 16,000).
3. An endpoint whose new function only sets, or only clears, bits of its old one keeps its old logic, and one gate
   joins it to a cover of the difference: a net of the synthesis, or the AND of two, of either polarity. The cover is
   taken where it adds no more cells than copying the endpoint's fan-in cone. Otherwise the cone is copied from the
   synthesis, stopping at any base net of the same signature (the rare-net sets included), which is reused, and base
   gates that then drive nothing are removed. The script applies the patch to the base netlist in memory and fails
   unless every endpoint has the new synthesis' signature on fresh patterns and on each rare-net set. This is a
   quick check only. Sign-off's ``equiv`` against the copy's synthesis and ``rtl`` against its RTL prove the result.
4. ``flow/lib/eco_apply.tcl`` applies the patch to the base's ``6_final.odb``. New ports take a free track beside
   their neighbour, new cells take free sites next to their loads while every base cell keeps its place and size,
   a load more than 400 um from its driver gets a chain of ``sg13g2_buf_4`` repeaters on the straight line between
   them, and new cells keep 0.5 um clear of the wires of the non-default-rule clock nets, which the route check holds.
   Every changed endpoint's hold is then timed in a session of its own, in the sign-off modes' constraints (``func``
   and ``shift``, port budgets included) at the fast corner on placement parasitics, and one under 0.1 ns gets a delay
   cell, up to three. An endpoint that no mode times stops the stage.
5. The patch's route check takes the flow's route check's place, and fill, finishing and the views follow as in a
   full run.

``LAYOUT_FROM=rtl`` in a copy builds both levels from its RTL instead, with every patch applied, for a respin.

A metal-only change takes spare cells instead of new ones (section Spare cells). ``eco_patch.py --spares`` maps the
patch's gates onto the spare set's cell types with ABC and takes the nearest free spare of each type. A used spare
loses its ties and dont_touch, and its ties stay in place with fewer loads. Dead gates stay in place, since removing
them would change the base layers. A repeater or fanout buffer is a free spare ``sg13g2_buf_4``, and a hold miss stops
the stage, since a delay cell would be a new cell. The partition's abstract is not read again. Only the fill on
Metal1 to Metal5 is taken out, and the fill stage fills only those layers (a copy of ``fill_rules.json`` without the
top metals), so the top metals keep their fill.

The detailed router moves neighbours. After ``global_route -end_incremental``, its first pass routes the changed nets
across the existing wires and leaves violations, and every later pass rips up and reroutes all nets in a region with
a violation. Release 1.5's top route check started from 107 nets to route, its first pass left 3,003 violations, and
it ended with 1,017 nets changed (860 in ``[frozen]``, which counts against the base after fill). A metal-only change
therefore routes its nets in the patch stage (``flow/lib/eco_metal.tcl``) with every other signal net held, as the
route check holds the clock nets: the wire is detached, its shapes and patches stand as obstructions and its pins
are disconnected. A net whose Metal1, Via1 or Metal2 shapes lie over the output pin of a spare that the change
uses is routed again with the change, because that pin was open in the base and the router may have covered its
only access. The router is called once, since it keeps the design that its first call read and does not see
obstructions taken out after it. The route check then finds every net routed. Antennas are met by layer changes alone
(``repair_antennas -jumper_only``), since a diode is a new cell, and the stage stops on any routing fault or
antenna net. The fill stage leaves the rows' filler and decap cells as they are (``FILL_DECAP_CELLS`` empty) and
makes the metal fill anew.

What a change may touch
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check compares each change's level with its start database (``[frozen]`` in the change's
configuration), and the change's own targets are goals on the ``frozen`` figures.

.. list-table::
   :header-rows: 1

   * - Kept
     - Changed
     - Goals (polarity partition, polarity top, revision top)
   * - Outline, every existing pin and the pin order
     - New ports, at a free track beside their neighbour
     -
   * - Placement of every base cell
     - New cells, and filler and decap cells under them; dead gates (not in a metal-only change)
     - cells_moved 0, 0, 0; cells_resized 0, 0, 0; cells_added at most 120, 60, 0; cells_removed at most 60, 10, 0
   * - Clock trees, their cells, places and sinks
     - New registers as sinks of existing leaf nets
     -
   * - Base layers, fill included, and TopMetal1 and TopMetal2, in a metal-only change
     - Metal1 to Metal5 and Via1 to Via4: wires and vias of the changed nets, and of nets that the router moves
       beside them; metal fill
     -


Revision number
~~~~~~~~~~~~~~~

``reg_file`` decodes ``REVISION`` from the held address in the answer cycle (``read_revision``, kept as one net
through synthesis), without a select register, so that a later number needs no flop. The decode sets the bits that
are 1 in the ``LOCAL`` state and clears ``read_err``'s input for a read of 0x024. A later number can change by metal
alone: a bit that becomes 1 takes a free spare ``or2`` near its ``host_rdata`` flop, joined to ``read_revision``, and
a bit that becomes 0 loses its join. The bits come from the decode, not from tie cells. With a tie on every bit, each
of the 16 ``host_rdata`` inputs would need a join of its own (a spare ``mux2`` or an ``a21oi`` and an inverter), and
a spare set holds one ``mux2`` and one ``a21oi``, so the joins would come from 16 sets across the corridor instead of
three.

On release 1.5's layout the metal-only patch of ``REVISION`` was 25 gates on 40 spares. Routed with the other nets
held, it left no routing fault and no antenna net, and the route check changed no net, but 47 pins on reused base
nets that then reached far spares were over the slew limit, and spare buffers for them brought back an antenna net
(``runs/release_1_6_trials.rst``, trials M7 and M8). ``eco_patch.py`` picks each spare by distance alone, so a
metal-only change on this release still needs the spares picked with each wire's slew and antenna reach as bounds.


Outline
-------

Utilization is the cell area plus the macro area over the area it is taken on. For a partition that is its core. For
the top it is the corridor, taken between the partitions' inner edges and between the core's north and south edges,
because the channels and the edge margins are routing space. The targets are 54% in the partitions and 50% in the
corridor.

The outline follows from these rules. With a partition core of width W and height h, partition and top cell areas
C_p and C_t, and the insets, channel and margins given above:

- partition core area W x h = (C_p + partition macro area) / 0.54
- partition outline W + 9.60 um by h + 7.56 um
- core height H = 2 x (h + 7.56 um) + 37.8 um, two partitions and the channel
- corridor width w = (C_t + top macro area) / 0.50 / H
- die width 2 x (W + 9.60 um) + w + 2 x 20.16 um, die height H + 2 x 22.68 um
- die width / die height = 1.7, which fixes h

Widths are rounded up to the site grid and heights to the row grid. ``flow/outline.tcl`` does this arithmetic, and
the floorplan scripts of both levels take the partition outline, the die, the corridor and the macro places from it.
The single-port macro covers 49,488 um2 and the two-port macro 96,267 um2, so a partition holds 242,022 um2 of macros
and the corridor 192,533 um2.

The plan's first estimate took 17 um2 a cell and the plan's round figures (40 um channel, 20 um margins, no insets).

.. list-table:: Outline from the first estimate
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition cells, 16,000 x 17 um2
     - 272,000 um2
   * - Partition area at 54%
     - 951,900 um2, about 1,180 x 807 um
   * - Top cells, 12,000 x 17 um2
     - 204,000 um2
   * - Corridor area at 50%
     - 793,100 um2, about 480 x 1,654 um
   * - Die
     - about 2,879 x 1,694 um (1.70:1)

The outline was then derived again from the first synthesis, commit f8dc681 of the project, and is now fixed. The cell
area is that of the synthesized netlist without buffers, with every flop counted as the kit's mux-D scan flop
(``sg13g2_sdfrbpq_1``), so that scan insertion does not change it.

.. list-table:: Outline from the first synthesis
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition cell area
     - 294,406 um2 (255,433 um2 before scan)
   * - Top cell area
     - 391,751 um2 (334,009 um2 before scan)
   * - Partition core area at 54%
     - 993,385 um2
   * - Partition core
     - 1,168.32 x 850.50 um, 53.99%
   * - Partition outline
     - 1,177.92 x 858.06 um
   * - Corridor area at 50%
     - 1,168,568 um2
   * - Corridor
     - 666.72 x 1,753.92 um, 49.97%
   * - Die
     - 3,062.88 x 1,799.28 um (1.702:1)
   * - Partition places (lower left)
     - ``u_ch0`` (20.16, 22.68) R0, ``u_ch1`` (20.16, 918.54) R0, ``u_ch2`` (1,864.80, 918.54) MY,
       ``u_ch3`` (1,864.80, 22.68) MY

Against the first estimate the die is 6% wider and 6% taller. The corridor grew from about 480 um to 667 um, because
the top's cell area came out 1.9 times the estimate (Specification, section Units and sizes).

Placement
~~~~~~~~~

Both levels have been taken through detailed placement. Routing, the clock tree and sign-off have not been run. The
first placement (commit f8dc681) had no timing repair. The current one (commit e29d9ac, runs P5 and T2) repairs setup
on the legal placement, keeps ``sg13g2_buf_1`` out of repair trees and carries the RTL passes that followed.

.. list-table::
   :header-rows: 1

   * - Result
     - ``agnel_channel`` first / current
     - ``agnel_ed`` first / current
   * - Utilization after placement (target)
     - 54.8% / 55.6% (54%)
     - 51.4% / 53.2% of the corridor (50%)
   * - Setup WNS, slow corner
     - -3.27 ns / met
     - -9.25 ns / met (worst clk_core endpoint +0.07 ns)
   * - Setup TNS, slow corner
     - -444.1 ns / 0
     - -20,102 ns / 0
   * - Global route
     - converged after 6 extra iterations (first placement)
     - did not converge (both)

In the first partition placement the worst path ran from the error count in stage 3 through the loss-of-lock
decision to the expected-word registers of ``upat_lock``, and almost half of it was spent in trees of
``sg13g2_buf_1`` that the repair of design rules built. At the top, ``scan_en`` and ``test_mode`` were timed against
every clock in the flow's constraints, and the codeword histogram was updated in one cycle. The record of each fix is in
the project's run records.

The placed top does not route globally. The strip east of the log SRAMs needs about as many north-south tracks as
Metal2 and Metal4 hold there, so the corridor's north-south wiring has to be reduced before the first full pass.
