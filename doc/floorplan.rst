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
    |   40 um channel          gap   tx_stage     40 um channel         |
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
The partitions abut the corridor. The only channels are the two 40 um channels between stacked partitions, and the
core is surrounded by a 20 um margin.

Partition
~~~~~~~~~

Within a partition (at R0) the two histogram SRAMs sit against the outer west edge and ``u_pat_ram`` in the north-east
corner. The receive logic sits by the receive pins, the gates and their enable logic by the clock pin, the histogram
pipelines along their SRAMs' pin edges and the datapath in the band between.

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

The north edge carries ``u_hist_pos_ram`` and ``u_pat_ram`` side by side, 702.83 + 416.64 = 1,119.5 um. The partition
must be at least that wide plus the macros' keep-outs.

Corridor
~~~~~~~~

The corridor is about 480 um wide and the two-port macros are 703 um long, so the log SRAMs stand rotated (R90, pins
facing east) in one column near the corridor's west side, at least 10 um from the west partitions. The column is split
at the die's center line by a 40 um gap that lines up with the channel between the west partitions. It is
2 x 702.83 + 40 = 1,445.7 um tall, 87% of the core height.

The open strip east of the column, about 480 - 10 - 137 = 333 um wide, holds the trunk, the 136-bit transmit lane
with ``tx_stage`` at mid-height, ``apb_slave`` and ``reg_file`` at the north end, and ``fec_stats`` and ``event_log``
along the SRAM pins.

The west partitions reach the strip over the log SRAMs on Metal5, because the SRAM obstructions cover Metal1 to
Metal4. A log SRAM offers 702.83 / 0.48, about 1,460, horizontal Metal5 tracks before the via stacks to its supply
pins, for the 197 signal ports of a partition. The top's boundary registers for the west partitions therefore sit in
the strip, about 190 um of unbuffered Metal5 from the partition's pins, and that wire is part of the top's 3.75 ns
(Clocking, section Timing budgets at the slow corner).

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

The partition's corridor-edge pins are on Metal5, placed between the partition's own Metal5 straps, to let the top
carry them over the log SRAMs.

.. list-table:: Top pins
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - ``clk_core``, ``rst_core_n``
     - north, middle
     - Metal4
   * - ``pclk``, ``presetn`` and the APB signals
     - north, over the corridor
     - Metal4
   * - ``tx_in``
     - north, within the corridor
     - Metal4
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - Metal4
   * - Lane N receive ports
     - south, next to the corridor on the side of ``u_chN``'s receive pins
     - Metal4
   * - ``tx_out``
     - south, within the corridor, between the receive groups
     - Metal4
   * - Supply
     - over the die
     - TopMetal2

The south edge within the corridor carries 4 x 35 receive pins and 136 transmit pins, about 1.7 um of edge a pin.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. The macros' ``VDDARRAY!`` pin is joined to ``VDD``.

Partition
  Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The supply pins are the
  TopMetal1 straps. The Metal5 straps run across the SRAMs' Metal4 supply pins, which run north-south at R0 and MX,
  and join them with vias.

Top
  The corridor's standard-cell area has Metal1 rails with Metal5 and TopMetal1 straps. TopMetal2 straps run across the
  whole die and join the partitions' TopMetal1 pins. The rotated log SRAMs have their Metal4 supply pins running
  east-west, and they are reached from TopMetal1 straps through stacked vias. The top puts no Metal5 straps over the log
  SRAMs, which keeps Metal5 there for the partition signals.

Static IR drop is held within 3% per rail. Because the drops of the two levels add, the budget is split as 1.5% in each
partition and 1.5% at the top. The strap widths and pitches are set in the power grid scripts and are kept when the
sign-off IR result meets the split.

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
     - Metal1, Metal5, TopMetal1, TopMetal2

Outline
-------

Utilization is the cell area plus the macro area over the area it is taken on. For a partition that is its core. For
the top it is the corridor, taken between the partitions' inner edges and between the core's north and south edges,
because the channels and the edge margins are routing space. The targets are 54% in the partitions and 50% in the
corridor.

The outline follows from these rules. With a partition of width W and height h, a cell count N_p per partition and
N_t at the top, and a cell area a:

- partition area A_p = (N_p x a + partition macro area) / 0.54 = W x h
- core height H = 2h + 40 um (two partitions and the channel)
- corridor width w = (N_t x a + top macro area) / 0.50 / H
- die width 2W + w + 2 x 20 um, die height H + 2 x 20 um
- die width / die height = 1.7, which fixes h

The first estimate takes 17 um2 a cell. The single-port macro covers 49,488 um2 and the two-port macro 96,267 um2.

.. list-table:: Outline from the first estimate
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition cells, 16,000 x 17 um2
     - 272,000 um2
   * - Partition macros, 1 single-port and 2 two-port
     - 242,022 um2
   * - Partition area at 54%
     - 951,900 um2, about 1,180 x 807 um
   * - Top cells, 12,000 x 17 um2
     - 204,000 um2
   * - Top macros, 2 two-port
     - 192,533 um2
   * - Corridor area at 50%
     - 793,100 um2, about 480 x 1,654 um
   * - Die
     - about 2,879 x 1,694 um (1.70:1)

The outline is derived again from the first synthesis, with the scan flops in and the measured cell area in place of
N x a, and is then fixed.

.. list-table:: Outline from the first synthesis
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition cell area
     - Entered from the first synthesis run.
   * - Top cell area
     - Entered from the first synthesis run.
   * - Partition outline
     - Entered from the first synthesis run.
   * - Corridor outline
     - Entered from the first synthesis run.
   * - Die outline
     - Entered from the first synthesis run.
