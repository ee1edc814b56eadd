Release 1.5 closing run
=======================

One ``make signoff NUM_CORES=8`` in a clean clone of 49f5d59, with ``build/`` linked to an empty cache folder. The
clone was fast-forwarded to bd80b7f while the base was being built, before any patch stage ran. The commits between
change only the comments of ``flow/lib/eco_apply.tcl``, the top's ``[frozen]`` table, the design review and a run
record, which no stage had read yet. The run rebuilt release 1.4 (7c4efd9) under ``build/base``, applied the patch at
both levels, signed off the patched partition (P20) and top (T18) and the base, and ran every project check.

::

  pass channel (4581 s)
  pass build (990 s)
  SIGNOFF PASS agnel_channel: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS agnel_ed: 31 passed; not applicable: rebuilt, faults, record
  pass em (81 s)
  pass base-signoff (525 s)
  pass lock (0 s)
  22 passed, 0 failed

The invocation took 2 hours 19 minutes: the base's build and the partition's patch 76 minutes, the top's patch and
the views 17 minutes, then the sign-off runs beside the project's checks.
The step ``channel`` holds the base's whole build (both levels, its views and hand-off) and the partition's patch.
The full log of the steps is in ``runs/excerpts/release_1_5_closing_signoff.txt``.

Base
----

``make base`` built 7c4efd9 from a work tree of that commit at 8 threads, as P19 and T17 were. Its sign-off in
``build/base_signoff`` gives SIGNOFF PASS at both levels with P19's and T17's figures to the digits they were
recorded with (cell area 375,180 and 538,715 um2, placed cells 24,125 and 30,919, power 10.1085 and 63.4079 mW),
and its ``record`` item, against release 1.4's ``runs/signoff.csv``, passes at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base partition
     - P19
     - Base top
     - T17
   * - Sign-off
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup, hold (ns)
     - +0.151, +0.127
     - +0.151, +0.127
     - +0.689, +0.086
     - +0.689, +0.086
   * - Cell area (um2), power (mW)
     - 375,180, 10.109
     - 375,180, 10.11
     - 538,715, 63.408
     - 538,715, 63.41

Patch
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints changed
     - Cells added by the patch, by the stage
     - Cells removed
     - Decap and filler cells that gave way
     - Nets rerouted
   * - Partition
     - 36
     - 103; the port's buffer, one for fanout, one for drive
     - 54
     - 104 and 49
     - 333
   * - Top
     - 13
     - 30; 6 repeaters, one for fanout, 8 for drive
     - 10
     - 61 and 18
     - 860

Sign-off's ``frozen`` check reads cells_added 106 and 46, cells_removed 54 and 10, cells_resized 0 and
cells_moved 0 at both levels, nets_rerouted 333 and 860. Every listed exception is in use and nothing else changed.
The partition's new port lies at y = 448.14 um on Metal5, beside ``cfg_clear`` (443.52 um). The two partition
registers joined ``clknet_leaf_38_clk_core_regs`` and chains 1 and 2 (258 flops each). The top's four registers
joined leaves of ``u_reg_gate`` and chains 49 (290 flops), 50, 52 and 53 (289).

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Level
     - Base, synthesis to abstract
     - Patch, computation to abstract
   * - Partition
     - 1,483 s (detailed routing 606 s)
     - 374 s (route check 229 s)
   * - Top
     - 2,538 s (detailed routing 1,221 s)
     - 807 s (route check 394 s, finishing 286 s)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5 (P20, T18)
     - Release 1.4 (P19, T17)
   * - Block power, workload, typical corner (at most 78.0 mW)
     - 63.54 mW; 10.14 mW a partition
     - 63.41 mW; 10.11 mW
   * - Partition setup, hold
     - +0.151 ns, +0.022 ns (fast, ``cfg_invert`` to ``u_chan_ctrl/request_invert``)
     - +0.151 ns, +0.127 ns
   * - Top setup, hold
     - +0.685 ns, +0.086 ns
     - +0.689 ns, +0.086 ns
   * - Partition cells, cell area
     - 24,177, 375,898 um2
     - 24,125, 375,180 um2
   * - Top cells, cell area
     - 30,955, 539,378 um2
     - 30,919, 538,715 um2
   * - IR drop
     - 0.044% and 0.228%
     - 0.043% and 0.228%
   * - Clock report, 28 targets
     - all met: trunk 0.474 to 1.546 ns, pin spread 0.027 ns, insertion 3.444 ns, skew 0.480 and 0.620 ns, clk_rx
       1.570 to 1.935 ns and 0.190 ns, 88.4% gated
     - all met: 0.474 to 1.544 ns, 0.026 ns, 3.445 ns, 0.476 and 0.622 ns, 1.572 to 1.937 ns and 0.191 ns, 88.4%
   * - Flat timing
     - setup +0.151 ns (slow, func), hold +0.086 ns (fast)
     - +0.151 ns, +0.086 ns
   * - Fill grounded
     - pass: setup +0.076 ns, trunk arrival up to 1.555 ns
     - pass: +0.076 ns, 1.552 ns
   * - ``make em``
     - 0.839 (partition), 0.837 (top)
     - 0.837, 0.837
   * - Density
     - pass; partition Metal2 36.16% (lowest window 30.94%), top Metal2 38.01% (29.40%)
     - pass; 36.18% (30.97%), 38.02% (29.48%)
   * - Scan shift, reset simulation
     - pass at both levels; 2,693 and 15,191 flops on chains
     - pass
   * - Mutants, coverage
     - 27 and 18 (partition), 28 and 17 (top); 99.77% and 98.04%, 99.86% and 98.46%
     - 27 and 18, 27 and 16

The partition's worst hold moved from +0.127 ns to +0.022 ns, on the new port's path from ``cfg_invert`` through its
input buffer to ``request_invert``, under the partition's port budget. The stage checked that endpoint on the flow's
constraints and placement parasitics, where it had more than its 0.1 ns margin. The port budget in sign-off's own
run is tighter, and the stage does not read it. The path is met, and flat timing, with the top's real driver, reads
+0.086 ns for the block.
