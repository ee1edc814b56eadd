Integration notes
=================

Agnel-ED is delivered as one hard block, ``agnel_ed``, which contains four hardened instances of ``agnel_channel``.
It has one supply, six asynchronous clocks and no power switching. Its ports and registers are specified in Interface,
and its pin placement in Floorplan and power, section Pins.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``agnel_ed``, ``agnel_channel``
     - The top's GDS contains the partitions.
   * - LEF abstract
     - ``agnel_ed``, ``agnel_channel``
     - Pins, obstructions and supply pins.
   * - Liberty
     - ``agnel_ed``, ``agnel_channel``
     - Slow, typical and fast corners, from the routed database.
   * - Verilog netlist
     - ``agnel_ed``, ``agnel_channel``
     - With scan chains.
   * - SPEF
     - ``agnel_ed``, ``agnel_channel``
     - From the routed database.
   * - SDC
     - ``agnel_ed``, ``agnel_channel``
     - One file per mode (``func``, ``shift``).
   * - ``clk_core`` trunk report
     - ``agnel_ed``
     - See below.

So far only the partition's LEF and its slow and fast Liberty views have been generated, from its placed database, for
the top's own runs. The views from the routed databases follow the first full pass.

Clocks
------

``clk_core`` enters at the middle of the north edge, and the block's insertion delay is at most 5.1 ns at the slow
corner. The chip's clock tree must balance ``clk_core`` at this pin against that delay. ``tx_out`` is ``tx_in``
delayed by exactly one ``clk_core`` cycle, through a register on the block's ungated tap. That register has no reset,
so ``tx_out`` follows ``tx_in`` also while ``rst_core_n`` is asserted.

The trunk report is produced from the routed database, flat across the hierarchy, at the slow corner with extracted
parasitics. It lists the trunk arrival at each of the ten regional gates and at the ungated tap, the arrival at each of
the four partition clock pins and their spread, and the insertion delay and skew within each partition and across the
block, each with its target from Clocking, section Clock tree.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, except the receive inputs, which are timed against
their forwarded clock at the pin. Sign-off assumes that every input is driven by an ``sg13g2_buf_4`` and every output
drives 10 fF. Every switching port has a buffer inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``rxN_data``, ``rxN_valid``
     - ``clk_rxN`` at its pin
     - 4.5 ns input delay
   * - ``tx_in``
     - ``clk_core``
     - 3.4 ns input delay
   * - ``tx_out``
     - ``clk_core``
     - 3.4 ns output delay
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 8 ns input delay
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 8 ns output delay
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - a quarter of the period each way, 10 ns in shift mode
   * - ``scan_en``, ``test_mode``
     - none
     - static within a mode, not timed

A lane can carry a word on every cycle of its forwarded clock, up to 1% above 100 MHz, without drops
(Specification, section Elastic buffer depth).

Resets
------

The effect of each reset alone is given in Interface, section Resets. Resets may assert at any time and in any order.
The rules below follow from the synchronizers that carry each reset into the domains that share a crossing with it.

- A reset is released through a synchronizer on its own clock and reaches the domains that share a crossing with it
  through synchronizers on their clocks. Those clocks must run while the reset is asserted and while it is released.
  Every regional gate is held open while the core reset is applied, so the block draws its full clock power then.
- Each reset must stay asserted for at least four cycles of the slowest clock that samples it: 80 ns for
  ``rst_core_n`` (``pclk``), 40 ns for ``rst_rxN_n`` (``clk_rxN``) and 80 ns for ``presetn`` (``pclk``). A shorter
  pulse can be missed at the far end of a crossing.
- ``test_mode`` must be low in functional operation. When it is high the reset synchronizers are bypassed.

A crossing resumes only when both of its ends are out of reset, and the release order is free. An APB transfer issued
while the core side is still in reset, or within about 2 ``clk_core`` and 3 ``pclk`` cycles of its release, completes
with ``pslverr`` and has no effect. Software can poll ``ID`` after a reset until a transfer succeeds. A transfer
started just after ``presetn`` is released waits with ``pready`` low until the APB slave has left reset, and is then
carried out.

After ``rst_core_n`` every lane is disabled and its configuration is at reset values. Memory contents survive but are
not defined as statistics. Software writes ``LANE_CTRL`` again, reloads or keeps the user pattern, and clears the lane
(``LANE_CMD`` clear) before it reads statistics. A pattern write that was outstanding when ``rst_core_n`` asserted ends
with ``pslverr`` but may have been carried out, so the pattern is reloaded if a load was cut by the reset.

User patterns
-------------

A pattern is loaded while its lane cannot read it:

1. Disable the lane, or set it to a PRBS mode, with a ``LANE_CTRL`` write.
2. Write ``MEM_SEL`` with the lane and memory 0 (pattern).
3. Write the pattern words P[0] to P[L] to the memory window at 0x400 + 4 j.
4. Write ``LANE_CTRL`` with mode 4, ``upat_last`` = L, ``upat_anchor`` = a and enable set. The write starts the search.

While the lane is enabled in user-pattern mode, every access to its pattern memory fails with ``pslverr`` and has no
effect.

The anchor a must be a pattern word that occurs at exactly one position and one shift in the repeated pattern, that
is, P[a] must equal exactly one of the 32 x (L+1) 32-bit slices of the pattern's cyclic bit stream. The reference model
contains a function that picks such a word (``pick_anchor`` in ``model/agnel.py``). With a distinctive anchor and an
error-free stream, lock takes at most (L+1) x 32 / ``ROTATIONS`` words (``LANE_INFO`` gives ``ROTATIONS``), counted
from the first word of the search that completes a window. The first word after the lane is enabled only fills the
window. A pattern with no distinctive word, such as one made of a shorter repeated sequence, is covered in
Specification, section Special cases.

Scan
----

The block has 56 scan chains with one ``scan_in`` and ``scan_out`` pin each. Chains 10N to 10N+7 run through
``clk_core`` flops of ``u_chN`` and chains 10N+8 and 10N+9 through its ``clk_rxN`` flops. Chains 40 to 54 run through
the top's own ``clk_core`` flops and chain 55 through its ``pclk`` flops. Each chain stays in one clock domain and holds
at most 320 mux-D flops. The lengths of the first placement are given in Clocking, section Modes and scan. In shift
mode ``scan_en`` and ``test_mode`` are high and every clock runs at 25 MHz. ``scan_en`` also holds every regional clock
gate open, and ``test_mode`` gives the reset pins direct control of the reset trees, so the resets must be held steady
around every shift.

Supply
------

The supply nets are ``VDD`` and ``VSS``, reached on the block's TopMetal2 straps. Inside the block the static IR drop is
held within 3% per rail, measured from those straps, with 1.5% allotted to the top and 1.5% to each partition. The
drop of the chip's grid up to the block's straps is outside this budget.
