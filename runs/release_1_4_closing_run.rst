Release 1.4, closing run
========================

The closing run of release 1.4 is one ``make signoff`` (``scripts/signoff.sh``, ``NUM_CORES=8``) in a clean clone
of commit 46f91ad, with ``build/`` linked to an empty cache folder. It built the partition as P19 and the top as T17
from the fixed RTL (the receive reset fix of 28739d5) and ran both sign-off runs with the kit's density rules on and
every project check. It started at 05:11 UTC on 2026-12-23 and ended at 07:26 UTC: 20 passed, 0 failed
(``excerpts/release_1_4_closing_signoff.txt``).

At 05:52, while the partition's sign-off ran and before the top's build reached any project check, the clone was
fast-forwarded to 0b1e65b. The commits between change the negative case of ``make rc-calibration``
(``scripts/rc_calibration.mk``: the fit's ``--command`` and ``--source`` arguments, which the first attempt below
showed missing), comments of ``scripts/proofs.mk`` and ``scripts/proofs.py``, and ``doc/design_review.rst``. None of
them is an input of a flow stage or of sign-off, and every stage of the run was built from the sources of 46f91ad.

The first attempt
-----------------

The same ``make signoff`` at 0e7fafc, in a clean clone with an empty build folder, built P18 and T16. It found three
faults, each fixed before the closing run:

- P18's sign-off ``antenna``: ``net5310 on Metal3 at fanout2250/A (ratio 219.30, at most 200.00)``. The ECO stage had
  left no antenna, and the route check's own router call, which routed 12 nets again, made this one. The route check
  (``flow/lib/route_check.tcl``) now gives such nets diodes and one more router call with the held nets still held
  (46f91ad). On P18's ECO result the stage then changed 21 nets and left 0 routing faults and 0 antennas.
- P18's sign-off ``crossings``: the reset crossing entry of ``signoff/agnel_channel.toml`` still named
  ``u_eb_rx.u_rx_reset_sync.stage2`` as a source, which since the receive reset fix reaches the ``clk_core`` side only
  through ``u_eb_rx.rx_reset_level``. The entry now names the two sources that cross; ``crossings`` passes on P18.
- ``make rc-calibration-negative`` stopped on a usage error before it judged its broken inputs (fixed in 0b1e65b;
  on P18's build the case then refused all three).

T16 passed every check of the top's sign-off but ``levels``, which failed on P18's verdict, and every other project
check passed on it, ``make em`` among them (partition 0.837, top 0.837). T17 gives T16's sign-off figures and clock
report line for line; P19 differs from P18 by its route check's diodes, with setup +0.1510 ns against +0.1517 ns and
hold +0.1265 ns against +0.1267 ns.

Release runs
------------

``signoff run signoff/NAME.toml --release`` at 7c4efd9, the commit that adds these records, on this run's build and
each with its own ``--out`` folder, gives ``SIGNOFF PASS`` with 31 checks at both levels (partition -j 4 in about
12 minutes, top -j 8 in about 21 minutes; ``excerpts/release_1_4_release_runs.txt``). Release 1.4 is tagged ``v1.4``
on 7c4efd9.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (P19, T17)
     - Release 1.3 (P16, T14)
   * - Partition sign-off, density on
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (density not checked)
   * - Top sign-off, density on
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (density not checked)
   * - Partition setup, slow corner
     - +0.151 ns (``u_upat_lock/confirming`` to ``u_err_flags/searched``)
     - +0.245 ns
   * - Partition hold, every corner
     - +0.127 ns (fast corner, ``acc_addr[9]`` to ``u_chan_ctrl/acc_addr_q[9]``)
     - +0.062 ns
   * - Top setup, slow corner
     - +0.689 ns (``u_log_lo_ram`` ``B_DOUT[17]`` to ``u_event_log/capture_lo[17]``)
     - +0.861 ns
   * - Top hold, every corner
     - +0.086 ns (fast corner, ``u_fec_stats/histogram[0][266]`` to ``[298]``, scan data)
     - +0.058 ns
   * - Block power, workload, typical corner
     - 63.41 mW (partition 10.11 mW)
     - 63.61 mW (partition 10.15 mW)
   * - Partition cells
     - 24,125 placed, 375,180 um2 (spares and decaps included)
     - 23,615, 365,906 um2
   * - Top's own cells
     - 30,919 placed, 538,715 um2
     - 30,571, 531,187 um2
   * - Static IR drop
     - partition 0.043% (VDD), 0.038% (VSS); top 0.228% (VDD), 0.141% (VSS)
     - partition 0.030%, 0.042%; top 0.176%, 0.126%
   * - Worst data slew (limit 0.75 ns)
     - 0.600 ns (partition), 0.705 ns (top, ``acc_rdata_q[108]/D``)
     - 0.651 ns, 0.680 ns
   * - Coverage, lines and branches
     - 99.76% and 98.03% (partition), 99.86% and 98.45% (top)
     - the same
   * - Mutants caught
     - 27 of 30 and 18 of 20 (partition), 27 of 30 and 16 of 20 (top); release 1.4 draw
     - 27 and 17 (partition), 28 and 18 (top)
   * - Top global route overflow
     - 0
     - 0

The top's setup slack is lower than T14's on the same path (the log SRAM's read data to its capture flop), and the
partition's on ``u_upat_lock/confirming``; both are met with the specification's uncertainties. The partition's
cell area includes its 336 spare cells (4,928 um2) and the top's its 348 (5,104 um2).

Clock report
------------

``make clock-report`` on T17 with P19: all 28 targets met (``excerpts/release_1_4_closing_signoff.txt``). The trunk
arrives at the ten gates and the tap in 0.474 to 1.544 ns (1.8 ns), the partition pins within 0.026 ns (0.15 ns),
``clk_core`` insertion 3.445 ns (5.1 ns), skew 0.476 ns within each partition (0.6 ns) and 0.622 ns across the block
(0.8 ns), ``clk_rx`` insertion 1.572 to 1.937 ns (3.0 ns) and skew 0.191 ns (0.5 ns), 88.4% of ``clk_core`` flops
behind a regional gate (70%). The latest gate, ``u_ch1``'s histogram gate, arrives at 1.544 ns against T15's
1.784 ns; the partition pins arrive at 0.995 to 1.022 ns routed (section Calibration), so P19's histogram gates sit
about 0.52 ns behind their pin. The centre stage's split (0e7fafc) took the top's gated and ungated trees 0.07 ns
earlier on T15's placement and left the partition pins as they were.

Fill and density
----------------

Both levels pass sign-off's ``drc`` with the kit's density rules. ``make density-report`` (the kit's density deck,
800 um windows at 400 um steps):

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits, whole / window
     - Partition P19, whole (lowest to highest window, 3 windows)
     - Top T17, whole (lowest to highest window, 28 windows)
   * - Activ
     - 35% to 55% / 25% to 65%
     - 36.92% (36.52% to 37.36%)
     - 37.52% (35.52% to 40.17%)
   * - GatPoly
     - at least 15%, whole layout only
     - 21.11%
     - 21.41%
   * - Metal1
     - 35% to 60% / 25% to 75%
     - 42.76% (42.70% to 43.99%)
     - 44.12% (40.31% to 46.36%)
   * - Metal2
     - 35% to 60% / 25% to 75%
     - 36.18% (30.97% to 39.03%)
     - 38.02% (29.48% to 42.72%)
   * - Metal3
     - 35% to 60% / 25% to 75%
     - 37.62% (32.19% to 40.76%)
     - 39.24% (30.13% to 43.93%)
   * - Metal4
     - 35% to 60% / 25% to 75%
     - 41.40% (35.52% to 44.70%)
     - 41.02% (31.21% to 48.01%)
   * - Metal5
     - 35% to 60% / 25% to 75%
     - 44.37% (39.57% to 46.88%)
     - 46.80% (38.32% to 49.75%)
   * - TopMetal1
     - 25% to 70%, whole layout only
     - 38.73%
     - 39.22%
   * - TopMetal2
     - 25% to 70%, whole layout only
     - 29.94%
     - 45.70%

``make fill-effect`` (fill extracted as grounded metal) passes: setup at the slow corner in ``func`` +0.151 to
+0.076 ns, hold +0.086 to +0.085 ns, latest trunk arrival 1.544 to 1.552 ns, pin spread 0.026 to 0.027 ns, block
skew 0.622 to 0.621 ns, ``clk_rx`` insertion up to 2.050 ns; no target missed.

Current density
---------------

``make em`` passes at both levels (``excerpts/release_1_4_closing_em.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition (P19)
     - Top (T17)
   * - Supply grid
     - 0.090, a cell's Metal1 pin (VSS)
     - 0.339, a cell's Metal1 pin (VSS)
   * - Clock
     - 0.837, ``clknet_4_13_0_clk_rx``, single-cut Via2
     - 0.837, ``clknet_4_11_0_clk_trunk_tap_ungated_out``, single-cut Via1
   * - Data
     - 0.146, single-cut Via1
     - 0.768, ``u_tx_stage/net7735``, Via4

The trunk's centre stage, 1.468 on T15, now reads 0.530 (``clk_trunk_center_south_out``) and 0.515
(``clk_trunk_center_north_out``); the middle stage, which drives the three, reads 0.831 with 101 fF. With each
transition's current taken over its 20-80% time alone, the worst clock nets would read 1.080 at both levels, a
reading that the check reports but does not judge (Known weaknesses in README).

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sets and cells
     - Area
     - Leakage, sign-off's power table, typical corner
   * - ``agnel_channel`` (P19)
     - 28 sets, 336 cells
     - 4,928 um2
     - 57.7 nW (tie cells included)
   * - ``agnel_ed`` (T17)
     - 29 sets, 348 cells
     - 5,104 um2
     - 59.8 nW

The lists are ``build/handoff/agnel_channel/agnel_channel_spares.csv`` and ``build/handoff/agnel_ed/agnel_ed_spares.csv``
(336 and 348 rows). Structure, equivalence, LVS and the mutants check pass with them at both levels.

Calibration, before and after
-----------------------------

``make rc-calibration`` fitted the estimate figures again on this build (``build/rc_calibration/set_rc.tcl``): every
figure is within 4% of the committed ``flow/lib/set_rc.tcl``, which was fitted on P16 and T14 (signal 0.1873 against
0.1863 fF/um and 1.128 against 1.135 ohm/um, clock 0.1665 against 0.1628 fF/um, Metal2 to Metal5 0.131 to 0.179 against
0.137 to 0.178 fF/um). ``make rc-effect`` on this build (``excerpts/release_1_4_closing_rc_effect.txt``) gives the
placement-to-routed ratios of the slew at the slow corner on the tree's database, read with the platform's figures and
with the calibrated ones; ``rc_calibration.rst`` has the same table for T14.

.. list-table::
   :header-rows: 1

   * - Pins, top (T17 tree database against its routed database before the ECO)
     - Platform's figures, median (p10 to p90)
     - Calibrated figures
     - T14, calibrated (``rc_calibration.rst``)
   * - slowest 300 routed
     - 1.475 (1.189 to 1.942)
     - 1.301 (1.078 to 1.677)
     - 1.289
   * - slowest 300 on the estimate
     - 1.047 (0.798 to 1.244)
     - 0.979 (0.850 to 1.184)
     - 1.041
   * - over 0.375 ns on the estimate
     - 1.057 (323 pins)
     - 1.004 (1,050 pins, p90 1.187)
     - 1.038 (1,459 pins, p90 1.213)
   * - routed over 0.75 ns, before the ECO
     - 13 pins
     - 13 pins
     - 9 pins
   * - partition outputs, unbuffered (308 nets), worst of pin and loads
     - 1.065 (0.855 to 1.354)
     - 0.997 (0.738 to 1.177)
     - 0.989 (0.721 to 1.171)
   * - clock pins of cells
     - 1.062
     - 0.990
     - 0.987

With the calibrated figures, which the flow has used since 59630ac, the repair after the tree (``CTS_SLEW_MARGIN``
40) left 13 pins over 0.75 ns before the ECO stage, on nets routed far from their Steiner trees, and the ECO stage and
the route check left none (sign-off ``electrical``: worst 0.705 ns). 34 partition output nets were buffered at their
pins (``PARTITION_OUTPUT_SLEW`` 0.50 ns); the unbuffered ones read 0.997 median and 1.177 at p90 routed over
estimated, so the setting's derivation (p90 1.171) holds. The balance stages ahead of the partition pins read 0.147
to 0.235 ns estimated against 0.148 to 0.188 ns routed, and the pins arrive at 0.995 to 1.022 ns routed, under
``BALANCE_PARTITION_PIN_MAX`` (1.10 ns).

Run times
---------

From the summary of ``make signoff`` and the stages' own times (8 threads): the partition 1,678 s (detailed routing
717 s, the ECO stage 172 s, the route check with its antenna round 294 s), the top's build 3,562 s (placement 337 s,
detailed routing 1,670 s, the ECO stage 242 s, the route check 201 s, finishing with the kit's Activ filler 367 s),
the top's sign-off 1,498 s, and beside it the top's activity for the current density check 2,101 s, the density
report 2,480 s (the top's deck most of it), the fill effect 408 s and the flat timing 222 s; ``make em`` and its
negative case took 86 s and 90 s after them. The whole invocation took 2 hours 15 minutes, against 1 hour 45 minutes
for release 1.3's, which had no density rules, activity, fill effect, density report or current density check. The
partition's and the top's builds shared the machine with the first attempt's top (run at the lowest priority) until
about 06:30.
