Release 1.6 closing run
=======================

Release 1.6 is a new run of both levels from the sources, which hold release 1.4's design with the lane polarity
control, the read-only register ``REVISION`` and three mends of the statistics: ``eb_rx`` lets no word read on the
edge at which ``rx_ready`` falls enter the datapath, ``burst_track`` discards the open run on every ``LANE_CMD``
clear, and ``fec_stats`` counts a block toward its codeword in the cycle it arrives.

The run is one clean clone with ``build/`` linked to an empty cache folder and ``make signoff NUM_CORES=8``, first at
5040642 and then, after the partition's sign-off missed setup (P21), advanced in the same build folder to b0dcd82.
The stages rerun only where the content of their inputs changed, so the partition ran again from its ECO stage and
the top from its floorplan, since the partition's views are among the top's inputs. No run from an empty folder was
made at b0dcd82. The stages it would share with this one have the same inputs at the same thread count, and the
partition's ECO stage started from the same routed database (its first pass read -0.017 ns as in P21).

::

  pass channel (2097 s)
  pass build (7037 s)
  pass agnel_channel
  SIGNOFF PASS agnel_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
  pass power-activity-agnel_channel (0 s)
  pass scan-shift-agnel_channel (19 s)
  pass scan-shift-agnel_ed (130 s)
  pass reset-x (2 s)
  pass flat-timing (374 s)
  pass clock-report (119 s)
  pass utilization (4 s)
  pass fill-effect (419 s)
  pass fill-effect-negative (0 s)
  pass rc-calibration (73 s)
  pass rc-calibration-negative (6 s)
  pass agnel_ed (2359 s)
  SIGNOFF PASS agnel_ed: 31 passed; not applicable: frozen, rebuilt, record

These are the lines of the advanced invocation, which started at 04:59 UTC. The step ``channel`` holds the
partition's ECO stage (1,341 s, three passes), route check, fill, finishing and views; ``build`` holds the whole top
and the hand-off. The step ``fill-effect`` passed wrongly, as the next section shows.The invocation then ended with:

::

  pass power-activity-agnel_ed (3301 s)
  pass density-report (4222 s)
  pass density-report-negative (7 s)
  FAIL em (177 s)
    PASS em agnel_channel: worst ratio 0.9524 (clock, Via2, clknet_3_1_0_clk_core_regs)
    FAIL em agnel_ed: worst ratio 1.2484 above 1.0 (clock, Via3, clknet_4_8_0_clk_trunk_tap_ungated_out)

The invocation took 3 hours 46 minutes, the top's density deck 70 minutes of it.

P21: the first partition
------------------------

P21's sign-off (5040642) passed 29 checks and failed ``slack`` on one endpoint, by 1.3 ps at the slow corner in
functional mode:

::

  fail setup/func/slow_1p08V_125C: -0.001268 ns (at least 0), cfg_clear to u_chan_ctrl/host_inject$_DFF_PN0_/D;
    1 of 5534 endpoints miss, by 0.001268 ns in all

The path runs from the input budget of ``cfg_clear`` (6.06 ns) through five gates and then through 15 buffers
(``u_chan_ctrl/rebuffer4576`` to ``rebuffer4592``, 1.63 ns) to ``host_inject``. The post-CTS repair inserted them
(19 buffers in all, ten of them in iterations 10 to 20 while its worst slack stayed at -0.114 ns at
``u_hist_pre/sram_read_en``), and each buffer isolates the branch to ``host_inject`` from a critical net once more.
The endpoint's hold slack at the fast corner is +1.028 ns, so the chain serves no hold repair. The ECO stage's one
pass at the partition left -0.017 ns on the flow's extraction. b0dcd82 gives the partition up to three passes, as
the top has: pass 2 resized ``rebuffer4581`` and read -0.009 ns, and pass 3 resized ``rebuffer4580`` and read
+0.008 ns. Sign-off then reads +0.024 ns. The chain is still in place.

Results
-------

Both levels give ``SIGNOFF PASS`` with density on. Figures are sign-off's unless a check is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6 (P22, T19)
     - Release 1.5 (P20, T18)
   * - Sign-off
     - PASS, 30 and 31 checks
     - PASS, 31 and 31
   * - Block power, workload, typical corner (at most 78.0 mW)
     - 64.02 mW; 10.25 mW a partition
     - 63.54 mW; 10.14 mW
   * - Partition setup, hold
     - +0.024 ns (slow), +0.121 ns (fast)
     - +0.151 ns, +0.022 ns
   * - Top setup, hold
     - +0.811 ns, +0.009 ns (slow corner; +0.059 ns at the fast corner)
     - +0.685 ns, +0.086 ns
   * - Partition cells, cell area
     - 24,228 placed (19,370 synthesized), 376,312 um2
     - 24,177, 375,898 um2
   * - Top cells, cell area
     - 31,189 placed (20,875 synthesized), 542,028 um2
     - 30,955, 539,378 um2
   * - IR drop
     - 0.048% and 0.095%
     - 0.044% and 0.228%
   * - Clock report, 28 targets (``make clock-report``)
     - all met: trunk 0.492 to 1.645 ns, pin spread 0.116 ns, insertion 3.580 ns, skew 0.485 and 0.774 ns,
       clk_rx 1.621 to 1.983 ns and 0.361 ns, 88.4% gated
     - all met: 0.474 to 1.546 ns, 0.027 ns, 3.444 ns, 0.480 and 0.620 ns, 1.570 to 1.935 ns and 0.190 ns, 88.4%
   * - Flat timing (``make flat-timing``)
     - setup +0.325 ns (slow, func), hold +0.009 ns (slow), +0.059 ns (fast)
     - +0.151 ns, +0.086 ns
   * - Fill grounded (``make fill-effect``)
     - **missed**: hold -0.003 ns (slow, func) and -0.002 ns (slow, shift); setup +0.222 ns
     - pass: setup +0.076 ns
   * - Scan shift, reset simulation
     - pass at both levels; 2,693 flops on the partition's chains
     - pass
   * - Mutants, coverage
     - 27 and 18 (partition), 27 and 16 (top); 99.77% and 98.06%, 99.86% and 98.49%
     - 27 and 18, 28 and 17
   * - Current density (``make em``)
     - **missed** at the top: 0.952 (partition), 1.248 (top)
     - 0.839, 0.837
   * - Density (``make density-report``)
     - pass; Metal2 36.28% (lowest window 30.93%) and 37.75% (29.59%)
     - pass; 36.16% and 38.01%
   * - Utilization (``make utilization``)
     - 62.2% and 62.8% with buffers, 57.9% and 55.4% without
     -

The block skew rose from 0.620 ns to 0.774 ns (limit 0.8 ns) and the partition pin spread from 0.027 ns to 0.116 ns
(limit 0.15 ns), since the top's tree is built anew on the new partitions' views. The top's worst hold moved to the
slow corner, on the log SRAMs' address inputs from ``u_apb_slave/host_addr``, where the macro's hold time is 0.872 ns.

Fill effect
-----------

``make fill-effect`` grounds the fill of both levels and times the block flat again. In the closing run its timing
missed hold at the slow corner, the sub-make stopped before the clock report, and the comparison failed on the
missing clock report, but the step passed: the recipe piped the comparison into ``tee``, whose status make took.
d87034c keeps the comparison's status (``fill-effect-compare``, with a case in ``fill-effect-negative``) and runs
the grounded timing and clock report with ``-k``. Run again at d87034c on the closing build:

::

  hold slack slow/func                               0.009    -0.003   -0.012  >= 0.0  FAIL
  hold slack slow/shift                              0.009    -0.002   -0.011  >= 0.0  FAIL
  FAIL fill effect: 2 targets missed with the fill grounded

The other 33 figures of the comparison, the 28 clock report targets among them, pass. The path is
``u_apb_slave/host_addr[5]`` through ``hold9038`` and two buffers to ``B_ADDR[4]`` of ``u_event_log/u_log_hi_ram``,
launched from the ``u_reg_gate`` branch (3.118 ns) and captured on the ``u_cw_gate`` branch (3.734 ns). The flow's
hold repair left +0.009 ns at the slow corner, and the ECO stage repairs only a negative slack. Grounded fill is a
bound (the fill floats), but the target is every figure with it, so it is missed.

Checks not run, and what is left
--------------------------------

- ``make em`` fails at the top: one single-cut via (``Via4_YX``, counted as Via3) of the clock tree net
  ``clknet_4_8_0_clk_trunk_tap_ungated_out`` carries 0.211 mA rms against 0.169 mA. Release 1.5's layout met the
  check with 0.837. The net needs a second cut or a wider rule where it changes layer.
- Release runs (``signoff run ... --release``) and the tag of release 1.6 were not made, because of the fill-effect
  and current density misses.
- No run from an empty build folder at b0dcd82.
- The bench has no section that changes the lane mask while a codeword forms (the ``fec_stats`` mend covers it).
- Sign-off's ``equiv`` of the partition rests 2 of 8,990 compare points (``u_burst_track.shape_inner[2:1]``) on
  20,000 random cycles.
- Top mutant 5 survives the draw and is argued in ``doc/design_review.rst``.

T20: the top's ECO stage with a hold margin and a clock current bound
----------------------------------------------------------------------

T19 missed two project targets: ``make em`` read 1.248 at the top, on the single cut at the ``buf_16`` driver of
``clknet_4_8_0_clk_trunk_tap_ungated_out`` (233 fF at the slow corner, sized by the clock slew step), and ``make
fill-effect`` read hold at -0.003 ns on ``u_apb_slave/host_addr[5]`` to ``B_ADDR[4]`` of ``u_log_hi_ram``, where the
ECO stage's wire buffers on the log SRAMs' address nets had taken the routed +0.023 ns to +0.009 ns and the stage
repaired only negative slack. Commits e680c4d and 575bc12 give the top its own ECO script,
``flow/lib/eco_stage.tcl`` (``flow/lib/eco.tcl`` with ``ECO_HOLD_MARGIN`` and ``ECO_CLOCK_CURRENT``; settings in
``flow/agnel_ed/eco.mk``). The partition keeps ``eco.tcl``, so that P22's stages keep their inputs.

The same build folder was advanced to 575bc12 and ``make signoff NUM_CORES=8`` run once. Every partition stage and
the top's stages up to detailed routing were kept (inputs unchanged); the top ran again from its ECO stage (748 s,
one pass), route check (351 s), fill (40 s), finishing (675 s) and views (182 s). A first start at e680c4d, with a
bound of 0.4 mA, was stopped in its ECO stage: the first pass split the net and left its halves at 0.468 and
0.436 mA estimated, and the second pass stopped on a name already taken while splitting them again. 575bc12 sets
the bound to 0.5 mA (about 0.82 of the limit in ``make em``) and takes free names.

ECO stage of T20 (``5_4_eco.log``)::

    routed: slew pins 26, capacitance pins 0, setup 0.818 ns, hold 0.023 ns (margin 0.04 ns), clock nets over 0.5 mA 1
    clock net clknet_4_8_0_clk_trunk_tap_ungated_out (0.751 mA estimated): clkbuf_4_8_0_clk_trunk_tap_ungated_out
      and clkbuf_4_8_0_clk_trunk_tap_ungated_out_split, each sg13g2_buf_8, drive 3 and 3 loads
    26 cells added or resized
    70 nets routed again
    after pass 1: slew pins 0, capacitance pins 0, setup 0.818 ns, hold 0.062 ns (margin 0.04 ns), clock nets over 0.5 mA 0

The route check changed one net and left no fault or antenna. ``make signoff`` then ended with 20 passed, 0 failed:

.. list-table:: T20 with P22, 575bc12
   :header-rows: 1

   * - Check
     - T20 (T19)
   * - ``signoff run`` top
     - ``SIGNOFF PASS``, 31 checks; setup +0.818 ns (+0.811), hold +0.062 ns (+0.009); 31,192 cells (31,189),
       542,063 um2; 64.04 mW (64.02); IR 0.095%
   * - ``signoff run`` partition (P22, the same layout)
     - ``SIGNOFF PASS``, 30 checks
   * - ``make em``
     - partition 0.952 (``clknet_3_1_0_clk_core_regs``), top 0.814 (``clk_trunk_middle_out``, Via3; T19 1.248). The
       split net's halves read 0.772 (Via2) and 0.460
   * - ``make fill-effect``
     - pass: hold slow +0.062 ns with and without the fill, fast +0.065 to +0.066 ns; setup slow ``func``
       +0.325 to +0.222 ns; latest trunk arrival 1.645 to 1.654 ns
   * - ``make clock-report``
     - 28 of 28; trunk arrival 0.492 to 1.645 ns, pin spread 0.116 ns, block skew 0.760 ns (0.774), ``clk_core``
       insertion 3.566 ns
   * - ``make flat-timing``
     - setup +0.325 ns (slow, ``func``), hold +0.062 ns (slow), +0.065 ns (fast)
   * - scan shift, reset-x, utilization, density, rc-calibration, and their negative cases
     - pass

The invocation ran from 11:42 to 13:27 UTC, 1 h 45 min, the top's density deck 3,598 s of it. No run from an empty build
folder was made at 575bc12.
