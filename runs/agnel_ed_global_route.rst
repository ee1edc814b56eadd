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
