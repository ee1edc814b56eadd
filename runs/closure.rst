Closing run
===========

The closing run is ``make signoff`` (``scripts/signoff.sh``, 12 threads) in a clean clone with ``build/`` linked to
an empty cache folder: partition P12 and top T7. It builds both levels from the sources through the ECO stage to GDS
and the hand-off views, runs ``signoff run --record`` on each level and then the project's own checks.

How it ran
----------

The first invocation started on commit 2ef15d2. Before the partition's ECO stage began, ``flow/lib/eco.tcl`` was
advanced to commit 16d1a95 in the clone, so the partition's ECO and later stages ran on that content. The top then
stopped twice, and each time the fault was fixed in a top-only flow file, the clone was advanced, and ``make signoff``
was started again in the same build folder. Each stage reran only where the content of its inputs had changed, and
the partition, whose inputs did not change, was reused and signed off again each time.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Result
   * - 1
     - 2ef15d2, with ``eco.tcl`` of 16d1a95
     - Partition built in 2,921 s. Its sign-off, run without ``--record``, failed only its record check. The top's
       global route stopped on 117 overflow (GRT-0116).
   * - 2
     - d1a6d82
     - Top's global route allowed to finish with the 117 overflow. Detailed routing reached zero violations after
       34 minutes and then stopped on DRT-0300 (preferred access point not found).
   * - 3
     - 47e08c6
     - Partition reused and signed off again with ``--record``: SIGNOFF PASS. The top's global route again ended with
       117 overflow and finished; detailed routing reached 2 violations in its twelfth pass and then, in the stock
       flow's antenna round, routed the whole top again. The landing stopped the run in the top's ECO stage, in the
       first detailed route after its repair, with 16 violations left in the later passes.

The first fault is the band of vertical congestion described under Global route below. The second came from the
log SRAMs' pin access, made while global route saw them as core-class cells: restoring their block class left stale
access points that the detailed router could not match. ``flow/agnel_ed/post_global_route.tcl`` now clears them, and
pin access on the same database then passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Closing run
     - Release run on the same build
   * - ``agnel_channel``
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable
     - SIGNOFF PASS, 31 checks passed, the record check among them
   * - ``agnel_ed``
     - not reached
     - not run

The partition's sign-off reads, among its figures::

    figures: bench_rotations=32 bench_lane_mwords_per_s=100 bench_upat_lock_words=256 synth_cells=19411
    die_area_um2=1.0107e+06 core_area_um2=9.9366e+05 cell_area_um2=3.8292e+05 wire_length_um=1.2171e+06
    power_mw=15.233 period_ns=7.5 setup_slack_ns=0.024098 hold_slack_ns=0.03127 timed_endpoints=15584
    exceptions=16 excepted_endpoints=4674 max_delays_ns=7.5
    SIGNOFF PASS agnel_channel: 31 passed; not applicable: frozen, rebuilt, levels

Classes at the top
------------------

Each class of T6's misses was fixed at its cause before the run. The figures before are T6's (flow of commit 7907ad8,
sign-off on commit 6b2bfd3), the figures after are the closing run's.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Class
     - T6
     - Cause and fix
     - Closing run (T7)
   * - Flow against sign-off
     - the ECO stage saw +0.198 ns (T5) where sign-off read -0.332 ns
     - One nominal extraction for every corner. ``flow/lib/extract.tcl`` scales the kit's nominal extraction to each
       corner and matched sign-off's worst setup and hold on T6 exactly (``flow_correlation.rst``)
     - the partition's ECO stage saw -0.413 ns at the slow corner and repaired it; sign-off then read +0.024 ns
   * - Setup
     - -0.342 ns, 26 endpoints, ``u_apb_slave/host_addr`` to ``u_reg_file/host_rdata``
     - Logic depth, not wire: 6.5 ns of the path is the address's fan-out, its decode and the read mux. The read
       select is registered one cycle ahead (commit 30c827f)
     - +0.74 ns worst setup after the tree, on placement parasitics. Routed and extracted at the slow corner, the
       ECO stage read -0.371 ns, with 9 slew and 13 capacitance pins over their limits, and added or resized 98
       cells; which path that is was not reported before the landing
   * - Antennas
     - 10 nets over the ratio, all rerouted by the ECO stage
     - The stage counted antennas but did not repair them. It now repairs them in up to three rounds
     - not measured at the top; the partition's ECO left none
   * - Electrical
     - the pclk root drove 16 against the fanout limit of 8
     - pclk's 95 flops lie within 220 x 90 um, and the H-tree's upper branches were shorter than the buffer distance.
       Buffers at every branch point over 10 um
     - pclk tree depth 5 (2 in T6); the other trees kept their depth
   * - Block skew
     - 1.392 ns against 0.8 ns
     - The tree builder allowed for an insertion delay inside the log SRAMs and clocked them 1.2 ns early.
       ``-no_insertion_delay``
     - not measured on a routed top; on T6's placement the SRAM pins arrived at 6.73 to 6.75 ns against the
       flops' mean of 6.74 ns (1.26 ns early before)
   * - Trunk in the ECO router
     - finishing routed all 989 clock nets again (``faults.tcl``), since the ECO's router had changed 38 of them
     - The router takes back the wires of the regions it works in. The ECO stage holds every clock and
       non-default-rule net it did not touch out of the router (wire detached, shapes as obstructions, pins
       disconnected) and restores it after; ``faults.tcl`` is gone
     - the partition's ECO held 570 clock nets and ended with no routing fault
   * - Global route
     - 1,583 overflow, over the log SRAM column
     - Global route takes every Metal5 track above a block-class macro. The SRAMs go to global route as
       core-class cells, which gave 385,483 Metal5 resources, the same as their shapes drawn as obstructions, instead
       of 343,659
     - 117, Metal2 48 and Metal4 69, in a band at y = 1,000 to 1,030 um; none over the SRAMs

Partition
---------

The partition was rebuilt once with the RTL fixes of review rows 22 and 25 to 27 (commit 30c827f). Its logic grew
from 17,632 to 17,777 cells. Routed at maximum RC, it missed setup by 0.413 ns at the slow corner; the ECO stage, now
timing with corner extraction, repaired it to +0.049 ns with 20 cells added or resized, routed 65 nets again with 570
clock nets held out of the router, and left no routing fault and no antenna.

.. list-table::
   :header-rows: 1

   * - Figure
     - P11
     - P12 (closing run)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks; ``--release`` SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.144 ns
     - +0.024 ns
   * - Hold, every corner
     - +0.051 ns
     - +0.031 ns (fast corner)
   * - Worst slew against its limit
     - not recorded
     - 0.338 ns against 0.595 ns (an SRAM address pin, slow corner)
   * - Static IR drop
     - 0.12% (VSS), 0.05% (VDD)
     - 0.083% (VDD), 0.054% (VSS)
   * - Power on the workload, typical corner
     - 15.29 mW
     - 15.23 mW
   * - Logic cells, buffers and ties aside
     - 17,632
     - 17,777
   * - Placed cells
     - not recorded
     - 23,462

Flow against sign-off
---------------------

The partition's ECO stage timed the routed partition with the corner extraction and read -0.413 ns of setup and
+0.020 ns of hold before its repair, and +0.049 ns and +0.021 ns after it. Sign-off then read +0.024 ns of setup at
the slow corner and +0.031 ns of hold at the fast corner: 25 ps and 10 ps apart. The run does not show which of
the later steps (fill, finishing, sign-off's own extraction of the final layout) moved them.

What was not run or stays open
------------------------------

- The top's sign-off, its ECO stage's figures, the clock report, flat timing and scan shift on the closing run's top,
  and the top's release run were not reached before the landing.
- The top's global route still ends with 117 overflow (``signoff/pending``, ``top_global_route``). Thirty extra
  iterations did not clear it; the band lies where the upper partitions' interface nets enter the corridor, and the
  next attempt is at their pin order or the corridor's placement density there.
- The stock flow's antenna round after detailed routing routes the whole top again. The ECO stage repairs antennas
  itself, so that round can go (``MAX_REPAIR_ANTENNAS_ITER_DRT``).
