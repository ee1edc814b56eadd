Runs
====

Every run below is a flow or sign-off run on this machine (8 threads for the flow unless stated). For placed runs,
WNS and TNS are setup figures at the slow corner (slow_1p08V_125C, 225 ps uncertainty, 5% derate) with ideal clocks,
from ``reports/.../3_timing_slow.rpt`` of the flow, and area is the synthesized cell area without buffers, with mux-D
scan flops counted. From P5 and T2 on, the flow repairs setup on the legal placement before that report
(``flow/lib/post_detail_place.tcl``). For routed runs, WNS and TNS are the sign-off command's at the slow corner in
functional mode, hold is its worst hold slack over every mode and corner, overflow is the first global route's, DRC
is the sign-off DRC count, and area is the placed standard-cell area that sign-off reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - 2724745
     - agnel_channel
     - detailed placement
     - -5.82
     - -1,374.8
     - not run
     - not run
     - not run
     - not recorded
   * - P2
     - f466bad
     - agnel_channel
     - detailed placement
     - -3.65
     - -857
     - not run
     - not run
     - not run
     - not recorded
   * - P3
     - 4f5f97c
     - agnel_channel
     - detailed placement
     - -2.03
     - -256
     - not run
     - not run
     - not run
     - 294,751
   * - P4
     - f8dc681
     - agnel_channel
     - detailed placement, global route (scratch)
     - -3.27
     - -444.1
     - not run
     - 0 after 6 extra iterations
     - not run
     - 294,406
   * - T1
     - f8dc681
     - agnel_ed
     - detailed placement, global route (scratch)
     - -9.25
     - -20,102
     - not run
     - not converged after 25 min
     - not run
     - 391,751 (own logic)
   * - P5
     - e29d9ac
     - agnel_channel
     - detailed placement after setup repair
     - 0.00 (met)
     - 0.00
     - not run
     - not run
     - not run
     - 302,774
   * - T2
     - e29d9ac
     - agnel_ed
     - detailed placement after setup repair
     - 0.00 (met, worst clk_core endpoint +0.07)
     - 0.00
     - not run
     - not run
     - not run
     - 405,644 (own logic)
   * - P6
     - 4b52a9c
     - agnel_channel
     - routed, GDS, sign-off (FAIL: routing, lvs, slack, electrical)
     - -0.092
     - -0.092
     - -0.041 (fast, 16 endpoints)
     - 0
     - 0 (1 supply short in routing and LVS)
     - 375,203
   * - T3
     - 8a5b69b, detailed route as in 8781d3f
     - agnel_ed
     - routed with 1,458 router violations, GDS, sign-off (FAIL, 11 checks)
     - -0.621
     - -1.688
     - -0.066 (fast, 52 endpoints)
     - 1,335 (counted over the log SRAMs)
     - not finished (run apart)
     - 527,900
   * - P7
     - 200d381 without the strap order
     - agnel_channel
     - routed, GDS, sign-off (FAIL: slack, electrical; routing and lvs listed)
     - -0.061
     - -0.061
     - met
     - 0
     - 0 (1 supply short in routing and LVS)
     - 379,255
   * - P8
     - 200d381
     - agnel_channel
     - routed, GDS, sign-off (one listed miss: slew of four pins)
     - +0.144 (met)
     - 0.00
     - +0.052 (met)
     - 0
     - 0
     - 379,266
   * - P9
     - b84a5b4
     - agnel_channel
     - routed, GDS, sign-off (one listed miss: slew of the same four pins as P8)
     - +0.144 (met)
     - 0.00
     - +0.052 (met)
     - 0
     - 0
     - 379,266
   * - P10
     - 772ba6c
     - agnel_channel
     - routed with the ECO in the router's session, GDS, sign-off (FAIL: routing)
     - met
     - 0.00
     - met
     - 0
     - 9,775 minimum-area faults and 8 spacing faults in the routing check, on nets the ECO did not touch
     - not recorded
   * - P11
     - a8b549b (sign-off on 1563c3a)
     - agnel_channel
     - routed, ECO stage, GDS, sign-off: SIGNOFF PASS
     - +0.144 (met)
     - 0.00
     - +0.051 (met)
     - 0
     - 0
     - 379,326
   * - T4
     - 772ba6c, P10's views
     - agnel_ed
     - stopped in the router's first pass (17,608 violations after it)
     - not run
     - not run
     - not run
     - 1,540 (counted over the log SRAMs)
     - not run
     - not recorded
   * - T5
     - a8b549b, P11's views (sign-off on db0f536)
     - agnel_ed
     - routed, ECO stage, GDS, sign-off (FAIL: routing, lvs, parasitics, antenna, slack, electrical, clocks)
     - -0.332
     - see second_pass.rst
     - met
     - 1,583 (counted over the log SRAMs)
     - see second_pass.rst
     - not recorded
   * - T6
     - 7907ad8, P11's views (sign-off on 6b2bfd3)
     - agnel_ed
     - routed, ECO stage, clock nets routed again in finishing, GDS, sign-off: SIGNOFF OPEN (antenna, slack,
       electrical listed)
     - -0.342
     - see second_pass.rst
     - +0.062 (met)
     - 1,583 (counted over the log SRAMs)
     - 0
     - 533,660
   * - P12
     - d1a6d82 (closing run, ``make signoff``)
     - agnel_channel
     - routed, ECO stage, GDS, sign-off: SIGNOFF PASS
     - +0.024 (met)
     - 0.00
     - +0.031 (met)
     - 0
     - 0
     - 382,918
   * - T7a
     - d32de6b, P12's views (closing run, ECO pass 1; sign-off on a copy)
     - agnel_ed
     - routed, ECO stage, GDS, sign-off: SIGNOFF FAIL (routing, DRC, LVS; antenna and electrical on stale pending
       rows; hold listed)
     - +0.116 (met)
     - 0.00
     - -0.048 (one endpoint)
     - 117
     - 6 (M2.b 4, M2.e 2)
     - 530,520
   * - T7b
     - 2820dab, P12's views (closing run, ECO pass 2)
     - agnel_ed
     - routed, ECO stage, GDS, views; sign-off stopped after routing failed (8 faults), every other check reached
       passing
     - met
     - 0.00
     - met
     - 117
     - not run
     - not recorded
   * - T7c
     - 4e80cdf, P12's views (closing run, release 1.0)
     - agnel_ed
     - routed, ECO stage, route check, GDS, views, sign-off: SIGNOFF FAIL (routing, DRC, LVS, parasitics: the trunk net ``clk_trunk_center_out`` open)
     - +0.113 (met)
     - 0.00
     - +0.029 (met)
     - 117
     - 5 (M3.d, on the trunk net)
     - 530,610
   * - T7d
     - 8bb6859, P12's views (first closing run, invocation 10)
     - agnel_ed
     - routed, ECO stage, route check holding the non-default-rule nets, GDS, views, sign-off: SIGNOFF PASS
     - +0.111 (met)
     - 0.00
     - +0.031 (met)
     - 117
     - 0
     - 5.3061e5 (figures line)
   * - P13
     - 1af9618 (second closing run, ``make signoff`` from an empty build folder)
     - agnel_channel
     - routed, ECO stage, GDS, sign-off: SIGNOFF PASS
     - +0.024 (met)
     - 0.00
     - +0.031 (met)
     - 0
     - 0
     - 382,918
   * - T8
     - 1af9618, P13's views (second closing run, release 1.1)
     - agnel_ed
     - routed, ECO stage, route check, GDS, views, sign-off: SIGNOFF PASS; every project check passed
     - +0.111 (met)
     - 0.00
     - +0.031 (met)
     - 117 (0 in ``make sram-tie-probe``)
     - 0
     - 530,612
   * - T9
     - 244acc8's top flow (tie cells beside the log SRAMs' pins), P13's views; 3 threads, a build folder of its own
     - agnel_ed
     - detailed routing's twelve passes (1 violation), stopped in the stock antenna round; no sign-off
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
   * - P14
     - b96beb3's partition flow (no stock antenna round), P13's global route; 2 threads, a results folder of its own
     - agnel_channel
     - detailed routing (0 violations, 2 antenna nets), ECO stage stopped on DRT-1231 (``eco_unified.rst``)
     - not run
     - not run
     - not run
     - 0 (P13's)
     - not run
     - not recorded
   * - G1
     - cd398f5's top flow (log SRAMs upright for the global placer) on T8's floorplan; 4 and 6 threads
     - agnel_ed
     - placement, clock tree and global route; a probe (``agnel_ed_global_route.rst``)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
   * - P15
     - 423e346 (third closing run, ``make signoff`` from an empty build folder)
     - agnel_channel
     - routed, ECO stage, GDS, sign-off: SIGNOFF PASS
     - +0.024 (met)
     - 0.00
     - +0.031 (met)
     - 0
     - 0
     - 382,918
   * - T10
     - 423e346, P15's views (third closing run, release 1.2)
     - agnel_ed
     - routed, ECO stage, route check, GDS, views, sign-off: SIGNOFF PASS; every project check passed
     - +0.033 (met)
     - 0.00
     - +0.049 (met)
     - 0
     - 0
     - 526,022
   * - P17
     - 99b1be2
     - agnel_channel
     - release 1.4 flow (fill stage, spares, calibrated estimates), GDS, sign-off: every layout and timing check
       passed, density on; bench fails on the short-receive-reset section (RTL of release 1.3)
     - +0.104 (met)
     - 0.00
     - +0.062 (met)
     -
     - 0
     - 374,855
   * - T15
     - 2648c36
     - agnel_ed
     - release 1.4 flow, GDS, views, sign-off: density passes; electrical fails (3 pins at 0.775 ns), routing fails
       (fill on ``paddr[0]``); current density fails on the trunk's centre stage
     - met
     -
     - met
     - 3
     - see record
     -
   * - P18
     - 0e7fafc
     - agnel_channel
     - release 1.4 closing run, first attempt (fixed RTL, empty folder): sign-off fails ``antenna`` (one net left by
       the route check's router call, ratio 219 of 200) and ``crossings`` (a stale reset source)
     - +0.152 (met)
     - 0.00
     - +0.127 (met)
     -
     - 0
     - 375,169
   * - T16
     - 0e7fafc
     - agnel_ed
     - release 1.4 closing run, first attempt: sign-off passes every check but ``levels`` (P18's verdict);
       ``make em`` 0.837
     - +0.689 (met)
     - 0.00
     - +0.086 (met)
     - 0
     - 0
     - 538,715
   * - P19
     - 46f91ad
     - agnel_channel
     - release 1.4 closing run from an empty folder: SIGNOFF PASS, density on
     - +0.151 (met)
     - 0.00
     - +0.127 (met)
     -
     - 0
     - 375,180
   * - T17
     - 46f91ad
     - agnel_ed
     - release 1.4 closing run from an empty folder: SIGNOFF PASS, density on; every project check passes
     - +0.689 (met)
     - 0.00
     - +0.086 (met)
     - 0
     - 0
     - 538,715
   * - P20
     - 49f5d59
     - agnel_channel
     - release 1.5 closing run: release 1.4's base with the polarity patch, SIGNOFF PASS, density and frozen on
     - +0.151 (met)
     - 0.00
     - +0.022 (met)
     - no new global route
     - 0
     - 375,898
   * - T18
     - 49f5d59
     - agnel_ed
     - release 1.5 closing run: release 1.4's base with the polarity patch, SIGNOFF PASS, density and frozen on;
       every project check passes
     - +0.685 (met)
     - 0.00
     - +0.086 (met)
     - no new global route
     - 0
     - 539,378

   * - P21
     - 5040642
     - agnel_channel
     - release 1.6 closing run, first partition: SIGNOFF FAIL on slack alone (one endpoint by 1.3 ps)
     - -0.001 (missed)
     - 0.00
     - +0.121 (met)
     - 0
     - 0
     - 376,274
   * - P22
     - b0dcd82
     - agnel_channel
     - release 1.6 closing run, P21's build advanced from the ECO stage: SIGNOFF PASS, density on
     - +0.024 (met)
     - 0.00
     - +0.121 (met)
     - 0
     - 0
     - 376,312
   * - T19
     - b0dcd82
     - agnel_ed
     - release 1.6 closing run: SIGNOFF PASS, density on; fill-effect misses hold by 3 ps at the slow corner
     - +0.811 (met)
     - 0.00
     - +0.009 (met)
     - 0
     - 0
     - 542,028
   * - T20
     - 575bc12
     - agnel_ed
     - T19's routed database from the ECO stage with a 0.04 ns hold margin and a split clock net: SIGNOFF PASS,
       density on; make em 0.814, fill-effect passes
     - +0.818 (met)
     - 0.00
     - +0.062 (met)
     - 0
     - 0
     - 542,063

Records of the runs that decided something:

- ``release_history.rst``: every release with its commit, tag, runs and figures.
- ``partition_placement.rst``: P1 to P5, the partition's long paths and the RTL passes that shortened them.
- ``top_placement.rst``: T1 and T2, the top's placements.
- ``agnel_ed_congestion.rst``: why the placed top did not route globally in T1 and T2, and what was tried.
- ``agnel_ed_global_route.rst``: the scan order, the log SRAM column and the log SRAMs' tie cells as the causes,
  and the fixes.
- ``first_pass.rst``: P6 and T3, both levels routed to GDS and signed off.
- ``second_pass.rst``: P9 to P11 and T4 to T6, with the ECO stage, the top's clock balancing and the top's verdict.
- ``flow_correlation.rst``: the flow's corner extraction against sign-off on T6's database.
- ``closure.rst``: the closing runs (P12 and T7, P13 and T8, P15 and T10, then P16 and T14 with release 1.3's run from an empty folder), each class of the top's misses before
  and after.
- ``release_1_4_first_run.rst``: P17 and T15, the first full run of the release 1.4 flow, with its faults and
  results.
- ``release_1_4_closing_run.rst``: P18 and T16, the first attempt at release 1.4's closing run, and P19 and T17, the
  closing run from an empty folder, with fill and density, current density, spares, the calibration after and the
  clock report.
- ``rc_calibration.rst``: the estimate figures fitted to P16's and T14's extraction and their effect.
- ``eco_unified.rst``: the shared ECO stage on T8's and P13's routed designs, and P14, the partition routed without
  the stock antenna round.
- ``excerpts/``: summary lines of the project's checks and the trunk arrival report of T5, T6, the first closing run
  (T7b, T7c), the second (T8), the third (T10) and the fourth (T12's clock report, T13, T14), release 1.3's
  ``make signoff`` from an empty folder (``release_1_3_clean_signoff.txt``) and both levels' release runs on it
  (``release_1_3_release_runs.txt``), release 1.4's first full run (``release_1_4_p17_*``, ``release_1_4_t15_*``)
  and its closing run (``release_1_4_closing_*``: the summary of ``make signoff`` with the project's checks, the
  current density reports, ``make rc-effect``, and the release runs).
- ``release_1_5_trials.rst``: E1 to E6, the trials of the patch stages on a copy of P19's and T17's build.
- ``release_1_6_trials.rst``: C1, C2, U1 and M1 to M6, the trials of the revision change on release 1.5's top (patch
  computation, the route check on the change, and routing with the other nets held).
- ``release_1_5_closing_run.rst``: P20 and T18, release 1.5's closing run: the base rebuilt from release 1.4's
  commit, the patch at both levels, the frozen figures and the targets against release 1.4.
- ``release_1_6_closing_run.rst``: P21, P22 and T19, release 1.6's closing run, a new run of both levels, with the
  fill-effect and current density misses, and T20, the top from its ECO stage with a hold margin and a clock current
  bound (575bc12), signed off with P22.
- ``signoff.csv``: the main figures of the last recorded sign-off run of each level (written by ``signoff run
  --record``): P22 and T20 (575bc12).
