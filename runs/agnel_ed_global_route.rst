Top global route: scan order and the log SRAM column
=====================================================

The top's global route did not converge in runs T1 and T2 (``agnel_ed_congestion.rst``). Two causes were
found on the placement of commit dd0f44b and its successors, both measured with the partition's views from
its placement.

Scan chains across the whole height
-----------------------------------

The chains are stitched after global placement by ``flow/lib/scan.tcl``. Its serpentine order sorted the flops
by band first and then by position along the band, but the two sorts were nested the wrong way round, so the
final order was along x alone and each link jumped a random height. The vertical span of every placed net,
summed by driver and load unit, showed it at once: nets from one event queue flop to a codeword histogram flop
1,400 um away, with the scan input as the only far load.

.. list-table::
   :header-rows: 1

   * - Placement
     - Scan links
     - Their vertical span
     - Vertical span of all nets
     - First global route overflow
   * - T2 order (commit dd0f44b)
     - 4,385
     - 2.19 m
     - 3.34 m
     - 132,500
   * - band order (commit 4b52a9c)
     - 4,385
     - 0.12 m
     - 1.20 m
     - 4,395

The partition had the same fault at a smaller scale (0.33 m of vertical scan wire). Its global route wire
fell from 1.95 m to 1.61 m with the fix.

Metal5 over the log SRAMs
-------------------------

The remaining overflow lies over the log SRAM column only: Metal5 2,973, Metal4 1,066, Metal3 272, Metal2 84,
with the strip east of the SRAMs clear. About 120 nets of each west partition cross each SRAM on Metal5, while
the column holds about 1,670 Metal5 tracks a macro. Probes on the tree database, with no extra iterations:

.. list-table::
   :header-rows: 1

   * - Probe
     - Metal5 resources
     - Metal5 overflow
     - Total overflow
   * - as built, twelve TopMetal1 strap pairs a macro
     - 339,457
     - 2,973
     - 4,395
   * - via stacks kept only within 20 um of each macro end
     - 343,071
     - 1,502
     - 2,523
   * - no supply shape over the macros
     - 345,383
     - 666
     - 1,574
   * - macros deleted
     - 389,928
     - 0
     - 2

The via stacks from TopMetal1 down to the macros' Metal4 supply bars take real Metal5 tracks, but most of
the loss comes from the macros themselves. Global route counts about 82% of Metal5 over them as blocked,
although the SRAM view has no Metal5 shape (its obstructions stop at Metal4), and shrinking its supply pins
changed nothing. Detailed routing works from the real shapes.

Fix
---

- Scan chains follow a serpentine through bands of 20 rows (commit 4b52a9c).
- The SRAM grid at the top has three TopMetal1 strap pairs a macro instead of twelve (``flow/agnel_ed/pdn.tcl``).
- Global route of the top is allowed to finish with the overflow that it counts over the SRAM column
  (``-allow_congestion`` in ``flow/agnel_ed/route.mk``), and the detailed router's violation count decides.

Not yet measured: the first overflow with the sparser SRAM grid, and the detailed route of the top.

Tie cells of the log SRAMs
--------------------------

With the SRAMs given to global route as core-class cells (``flow/agnel_ed/pre_global_route.tcl``), the first
global route of the top still ended with 117 overflow, Metal2 48 and Metal4 69, at most 2 a tile, in a band at
y = 1,000 to 1,036 um across the whole corridor and a second short one at y = 1,102 um (runs T7 and T8). Placement
density and partition pins in the band are no higher than around it, and no blockage, obstruction or supply shape
other than the regular grid lies there (probes on T8's ``5_1_grt.odb``). The congested tiles list, besides the
corridor's own nets, single nets crossing the log SRAM column on Metal2 and Metal4, where there is no capacity:
ties of the upper SRAM's BIST inputs, each to a tie cell some 570 um away.

Each log SRAM has 254 inputs tied off (the BIST ports, byte masks and unused data), each by a tie cell of its
own. The global placer put every one of these cells at the same offset from its pin, about 282 um east and 284 um
south, so that their nets sum 285 mm of wire (of 3.51 m globally routed), and about 100 of them cross every
horizontal line of the corridor. The offset equals half the difference of the SRAM's sides
((702.83 - 136.97) / 2 = 282.9 um): the placer pulls these cells toward the pins of an SRAM standing at R90 as if
the macro's center were taken from its unrotated size. The partition's SRAMs stand at R0 and MX, and its tie cells
lie a median 53 to 58 um from their pins. The cells on the log SRAMs' 86 signal pins each also lie a median 125 um
(upper SRAM) and 203 um (lower) from their pins, against the 40 um keepout of the pin edge; that was not probed
further.

``make sram-tie-probe`` (``scripts/sram_tie_probe.tcl``) measures this on the top after global route, moves each
tie cell to the first row beside its pin, legalises, and routes globally again at 4 threads, once without the move
for reference. On T8 (commit 1af9618):

.. list-table::
   :header-rows: 1

   * - Global route, 4 threads
     - Tie cells to their pins (median, sum)
     - Overflow
     - Usage
     - Wire length
   * - as placed by the flow
     - 566 um, 285 mm
     - 133 (Metal2 67, Metal4 66)
     - 36.5%
     - 3.509 m
   * - tie cells beside their pins
     - 43 um, 22.6 mm
     - 0
     - 32.7%
     - 3.146 m

The flow's own global route at 12 threads counted 117 on the same placement.

The flow now makes the move itself, after global placement and ahead of detailed placement
(``flow/agnel_ed/post_global_place.tcl``, after release 1.1); it stops if it finds other than 508 such cells or a tied
pin off the east pin edge. Run T9 built the top with it from synthesis through global route and detailed routing,
with P13's views, at 3 threads in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (signed off)
     - T9
   * - Wire length after detailed placement, estimated
     - 2.370 m
     - 2.113 m
   * - Setup after detailed placement, ideal clocks
     - -0.154 ns
     - -0.200 ns
   * - Hold buffers of the tree stage
     - 449
     - 527
   * - Global route overflow
     - 117 (12 threads)
     - 0 (3 threads)
   * - Global route usage and wire
     - 36.5%, 3.507 m
     - 32.7%, 3.153 m
   * - Nets whose non-default rule global route dropped (GRT-0273)
     - 5 (``clknet_0_clk_reg``, ``clk_reg``, ``clk_trunk_center_out``, ``clk_trunk_middle_out``,
       ``clknet_2_2_0_clk_cw``)
     - none
   * - Detailed routing, first and twelfth pass
     - 16,395 and 2 violations
     - 13,588 and 1
   * - Nets over the antenna ratio after those passes
     - 417
     - 255

T9 was stopped in the stock flow's first antenna round, so it has no ECO stage, route check, GDS or sign-off.
``top_global_route`` stays in ``signoff/pending`` until a closing run builds and signs off a top with the move.

Upright log SRAMs for the global placer
---------------------------------------

The cells on the log SRAMs' 86 signal pins each stood at the same offset as the tie cells after global placement: the
nearest cell on each signal pin lay a median 543 um (``u_log_lo_ram``) and 569 um (``u_log_hi_ram``) from its pin in
T8's ``3_3_place_gp.odb``, about 283 + 283 um, and timing repair and legalization then pulled them to 234 and 157 um.
The global placer therefore misplaces every pin of a macro standing at R90, not the tied ones alone. The database
itself is consistent: the outline, the pins and the routed wires agree, and the macros' origins from
``place_macro_at`` give the outline asked for.

Since then the flow swaps each log SRAM for an upright copy while the global placer runs (``flow/lib/upright.tcl``,
Floorplan, section Corridor), and the tie cells' move after global placement is gone. Probe G1 placed T8's floorplan
(``2_floorplan.odb``, partition P13) with this flow at 4 threads, through detailed placement, and routed the placed
design globally without a clock tree with ``scripts/sram_tie_probe.tcl`` (``PROBE_MOVE=0``), as was T9's placement.
It then ran the flow's tree and global route stages at 6 threads, and stopped there.

.. list-table:: Global placement of the same floorplan
   :header-rows: 1

   * - Figure
     - T8 (no move)
     - T9 (tie cells moved)
     - G1 (upright copies)
   * - Nearest cell on a signal pin, median, lower and upper SRAM, after global placement
     - 543, 569 um
     - 543, 569 um
     - 79, 113 um
   * - The same after detailed placement
     - 234, 157 um
     - 235, 163 um
     - 76, 84 um
   * - Tie cell to its pin, median, after detailed placement
     - 563, 566 um
     - 51, 51 um
     - 52, 52 um
   * - Wire after detailed placement (HPWL)
     - 2.352 m
     - 2.094 m
     - 1.998 m
   * - Global route of the placed design, without a tree (4 threads)
     - not run
     - 0 overflow, 2.965 m
     - 0 overflow, 2.858 m
   * - The flow's global route after the tree
     - 117 overflow, 3.507 m (12 threads)
     - 0 overflow, 3.153 m (3 threads)
     - 0 overflow, 3.033 m (6 threads), no non-default rule dropped

The tie cells now sit at the edge of the 40 um keepout east of the pins, where legalization puts them. The cells on
the signal pins stand 76 to 84 um away, and these also connect to the event log logic east of the keepout.
