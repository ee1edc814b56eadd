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
  whole die and join the partitions' TopMetal1 pins. The rotated log SRAMs have their Metal4 supply pins running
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
