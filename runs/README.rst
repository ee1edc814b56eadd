Runs
====

Every run below is a flow or sign-off run on this machine (8 threads for the flow). WNS and TNS are setup figures at
the slow corner (slow_1p08V_125C, 225 ps uncertainty, 5% derate) after detailed placement with ideal clocks, from
``reports/.../3_timing_slow.rpt`` of the flow. From P5 and T2 on, the flow repairs setup on the legal placement before
that report (``flow/lib/post_detail_place.tcl``). Hold, DRC and routed figures come only from the first full pass, which has
not run yet. Area is the synthesized cell area without buffers, with mux-D scan flops counted.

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

Records of the runs that decided something:

- ``partition_placement.rst``: P1 to P5, the partition's long paths and the RTL passes that shortened them.
- ``top_placement.rst``: T1 and T2, the top's placements.
- ``agnel_ed_congestion.rst``: why the placed top does not route globally, and what was tried.
