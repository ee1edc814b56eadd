Release history
===============

Every release is the commit that carries its tag. The runs named below are those of ``README.rst`` in this folder,
where each run's own commit is given. Release 1.0 signed off the partition only. Every later release signs off both
levels.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Runs
     - Record
   * - 1.6
     - not yet tagged
     -
     - P22, T20 (built at 5040642, advanced to b0dcd82 and 575bc12), first partition P21, first top T19
     - ``release_1_6_closing_run.rst``
   * - 1.5
     - 3ed44cd
     - ``v1.5``
     - P20, T18 (built at 49f5d59, advanced to bd80b7f before the patch stages), trials E1 to E6
     - ``release_1_5_closing_run.rst``, ``release_1_5_trials.rst``
   * - 1.4
     - 7c4efd9
     - ``v1.4``
     - P19, T17 (46f91ad), first attempt P18, T16 (0e7fafc), first full run P17 (99b1be2), T15 (2648c36)
     - ``release_1_4_closing_run.rst``, ``release_1_4_first_run.rst``
   * - 1.3
     - b7e5f3d
     - ``v1.3``
     - P16, T14 (fourth closing run to f3bccbb, rebuilt from an empty folder at c369518)
     - ``closure.rst``, section Fourth closing run
   * - 1.2
     - 423e346
     - ``v1.2``
     - P15, T10 (third closing run, 423e346)
     - ``closure.rst``, section Third closing run
   * - 1.1
     - 1f6e591
     - ``v1.1``
     - P13, T8 (second closing run, 1af9618)
     - ``closure.rst``, section Second closing run
   * - 1.0
     - 4e80cdf
     - ``v1.0``
     - P12, T7c (first closing run, 4e80cdf)
     - ``closure.rst``, section First closing run

Release 1.6
-----------

Release 1.6 adds the read-only register ``REVISION`` (0x024, 0x0106) and mends three defects of the lane and codeword
statistics (a word read as a receive reset reaches the core side, a clear that meets no word, and a codeword beside
a realignment). With the polarity control of release 1.5, these changes are made in the sources, and both levels
are laid out anew from them. The ECO scripts and patch sets of releases 1.5 and 1.6 stay in the tree and run at
9521aff. P22 and T19 gave ``SIGNOFF PASS`` at both levels, but T19 missed hold with the fill grounded and current
density on one clock via. The top's ECO stage then took a hold margin and a clock current bound (575bc12), and
P22 with T20 give ``SIGNOFF PASS`` with every project script passing; the block draws 64.04 mW. The release runs
are not made and the release is not yet tagged (``release_1_6_closing_run.rst``).

Release 1.5
-----------

Release 1.5 adds a receive polarity control to each lane (``LANE_CTRL`` bit 1, ``invert``, described in
``doc/interface.rst``, section Polarity). It is made as an ECO on release 1.4's signed-off layout at both levels. The
patched partition P20 and top T18 give ``SIGNOFF PASS`` with density on and ``frozen`` passing, every project check
passes, and the block draws 63.54 mW.

The figures come from one ``make signoff`` (8 threads) from an empty build folder in a clean clone of 49f5d59,
fast-forwarded to bd80b7f before any patch stage ran. The run is recorded in ``release_1_5_closing_run.rst`` with the
base rebuild, the patch figures and the targets against release 1.4. It ended with 22 passed, 0 failed and took
2 hours 19 minutes. Release 1.5 is tagged ``v1.5`` on 3ed44cd, the commit that adds that record. On the closing
build, ``signoff run --release`` at 3ed44cd gives ``SIGNOFF PASS`` with 32 checks at both levels
(``excerpts/release_1_5_release_runs.txt``).

Method
~~~~~~

The method is described in ``doc/floorplan.rst``, section Engineering changes. ``make base`` rebuilds release 1.4
from its own commit (7c4efd9, named in ``flow/patch.mk``) under ``build/base``, and its sign-off gives P19's and
T17's figures. The new RTL is synthesized, and ``flow/lib/eco_patch.py`` computes each level's patch against the
base's final database. Changed registers' cones are copied up to reused base nets, dead gates are removed, and a
random-simulation self-check is run. ``flow/lib/eco_apply.tcl`` places the patch on free sites beside its logic with
every base cell held, and the flow's route check, fill, finishing and views follow.

The partition adds 106 cells and removes 54, the top adds 46 and removes 10, and no base cell moves or changes size
(P20, T18). Sign-off's ``equiv`` (against the new synthesis) and ``rtl`` pass at both levels. The top takes new cells
rather than its spares, because the partitions change their base layers in the same release (design review row 57).
The mapping onto spares is kept as a record. The patch stages took 374 s (partition) and 807 s (top) against 1,483 s
and 2,538 s for the base's own stages.

Changes against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL. ``reg_file`` holds ``cfg_invert[3:0]`` (read back in bit 1), and the partition has port ``cfg_invert`` beside
  the other ``cfg_*`` pins. ``chan_ctrl`` takes the polarity on the restart's first stage, so the new search's first
  word is read with it, and ``entry_word`` takes the inverted word. Release 1.4 reads bit 1 as 0.
- Bench. The failing run on release 1.4 comes first (``excerpts/release_1_5_invert_failing_run.txt``), then inverted
  traffic in every mode, mismatched polarity, a change in mid-traffic with a word on every edge, each reset with
  ``invert`` set, and the register. Three new faults were added. The drop count's clear on the receive reset notice
  is now told apart by ``reset_core`` (a 1 ns receive reset with ``clk_rx`` at 5 ns), with a fault of its own, so it
  stays in the RTL.
- ``make proofs`` compares every output bit both ways. The old miter saw only bits that were 1 in the original, and
  proved ``a & b`` against ``a | b``. With the fix the control is proved and both gate-enable mutants stay OPEN.
- Flow. ``make base``, ``channel-patch``, ``top-patch`` and their route checks (``flow/patch.mk``) were added, with
  ``make patch-negative`` in CI. ``LAYOUT_FROM=rtl`` builds both levels from the RTL for a respin.

Targets against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's figures are those of P20 and T18 (built at 49f5d59 and bd80b7f, recorded at 3ed44cd). Release 1.4's
are those of P19 and T17 (46f91ad).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.5 (P20, T18)
     - Release 1.4 (P19, T17)
     - Source
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, density and ``frozen`` on
     - SIGNOFF PASS, 30 checks
     - sign-off
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, density and ``frozen`` on
     - SIGNOFF PASS, 30 checks
     - sign-off
   * - Lane polarity
     - ``LANE_CTRL.invert``, every mode
     - locks and counts on inverted data in every mode (bench)
     - none (bit reads 0)
     - sign-off bench
   * - Frozen, partition
     - outline, pins, placement and clock trees kept
     - pass with 106 added, 54 removed, 0 resized, 0 moved, 333 nets rerouted
     - not applicable
     - sign-off ``frozen``
   * - Frozen, top
     - as above
     - pass with 46 added, 10 removed, 0 resized, 0 moved, 860 nets rerouted
     - not applicable
     - sign-off ``frozen``
   * - Base rebuilt from 7c4efd9
     - P19's and T17's figures
     - SIGNOFF PASS at both levels with P19's and T17's figures (+0.151 and +0.689 ns setup, 10.11 and 63.41 mW),
       ``record`` passes
     - not applicable
     - base sign-off
   * - Block power, workload, typical corner
     - at most 78.0 mW
     - 63.54 mW, 10.14 mW a partition
     - 63.41 mW, 10.11 mW
     - sign-off
   * - Setup, hold, partition
     - no negative slack
     - +0.151 ns, +0.022 ns
     - +0.151 ns, +0.127 ns
     - sign-off
   * - Setup, hold, top
     - no negative slack
     - +0.685 ns, +0.086 ns
     - +0.689 ns, +0.086 ns
     - sign-off
   * - Partition cells, cell area
     - reported
     - 24,177, 375,898 um2
     - 24,125, 375,180 um2
     - sign-off
   * - Top cells, cell area
     - reported
     - 30,955, 539,378 um2
     - 30,919, 538,715 um2
     - sign-off
   * - Static IR drop
     - at most 1.5% a level
     - 0.044%, 0.228%
     - 0.043%, 0.228%
     - sign-off
   * - Clock report
     - 28 targets
     - all met (trunk 0.474 to 1.546 ns, skew 0.480 and 0.620 ns)
     - all met
     - ``make clock-report``
   * - Flat timing
     - no negative slack
     - setup +0.151 ns, hold +0.086 ns
     - +0.151 ns, +0.086 ns
     - ``make flat-timing``
   * - Fill grounded
     - every target
     - pass, setup +0.076 ns
     - pass, +0.076 ns
     - ``make fill-effect``
   * - Current density
     - at most 1.0
     - 0.839, 0.837
     - 0.837, 0.837
     - ``make em``
   * - Density
     - the kit's rules
     - pass at both levels
     - pass
     - sign-off ``drc``, ``make density-report``
   * - Scan shift, reset simulation
     - pass
     - pass at both levels
     - pass
     - ``make scan-shift``, ``make reset-x``
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 27 and 18, 28 and 17
     - 27 and 18, 27 and 16
     - sign-off mutants

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

No row of ``signoff/pending`` was open. The partition's worst hold, +0.022 ns at the new port's boundary register
(P20), is thinner than release 1.4's, because the patch stage checks hold on the flow's constraints and not on
sign-off's port budget. Partition mutant 25 and top mutant 23 rest on arguments that ``make proofs`` did not decide,
and top mutant 93 is caught only by the SRAM wrapper's assertion. The rebuilt base is shown equal to release 1.4 by
its sign-off figures, not by a comparison of shapes (design review row 59). The requirements ask for an ECO's RTL
change as a patch in ``eco/`` applied to a copy. Release 1.5 follows its work order instead, with the new RTL in
``rtl/`` and the base built from the release commit. Trials of the patch stages are in ``release_1_5_trials.rst``.

Flow and checks added
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``make base`` (release 1.4 rebuilt from its commit under ``build/base``), the patch stages
``channel-patch-compute``, ``channel-patch``, ``channel-patch-route-check`` and their ``top-`` twins
(``flow/patch.mk``, ``flow/lib/eco_patch.py``, ``flow/lib/eco_apply.tcl``), ``make base-signoff`` and
``make patch-negative``. With ``LAYOUT_FROM=patch`` (the default) the fill stage follows the patch's route check, and
``LAYOUT_FROM=rtl`` runs the flow from the RTL. ``make signoff`` rebuilds the base, signs it off beside the patched
levels and ends with ``signoff lock``.

CI has 13 steps since release 1.5, which adds ``make patch-negative``. A clean clone of 665db31 with an empty
``HOME`` gave 13 passed, 0 failed in about 11 minutes.

Known weaknesses at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README lists these in short form.

- Placement parasitics understated the top's routed slews (T11: 1.13 to 2.0 times, median 1.49). Since release 1.4
  the estimates use figures fitted to the extraction (``rc_calibration.rst``). On T14's databases the slowest 300
  pins then read 1.29 times their estimate (median), and the spread left comes from detours that per-um figures
  cannot model. The top's repair after the tree works to 40% under the limit. On the closing run's T17 the slowest
  300 read 1.30 (``release_1_4_closing_run.rst``).
- The top balances its clock groups on placement parasitics, and the partitions' balance stages took 0.32 ns once
  routed where the estimate gave 0.23 ns (T13), which put one gate 13 ps over the trunk arrival target. The stages'
  limit (``BALANCE_PARTITION_PIN_MAX``) is set from that run, not from a model of the routed delay.
- Within one session, the ECO stage's further router calls for its last faults do not converge (P16: 1 fault, then
  10 and 19). The route check, a router call in a session of its own, clears them at both levels.
- ``flow/lib/clock_slew.tcl`` leaves a clock net over its 0.18 ns target where no larger size is left or the driver
  is fixed (P16: 0.187 ns on one ``clk_rx`` net at placement). Sign-off's clock slew check passes (106 ps and 120 ps
  of 150 ps at the typical corner).
- ``make em`` holds rms currents to the kit's average limits, since the kit states no rms or peak limit, and models
  each transition as a triangle over the driver's full transition. Over the 20-80% time alone the worst clock nets of
  release 1.4's closing run (P19, T17) would read 1.080 of the limit at both levels (0.837 as judged).
- The elastic buffer's ``clk_rx`` flops (2.34 mW a partition) are clocked on every lane clock cycle. A per-word clock
  enable was not made (``power.rst``).
- The global placer misplaces every pin of a macro that stands at R90, by half the difference of its sides. The flow
  works round it for the two log SRAMs with upright copies while the placer runs (``flow/lib/upright.tcl``). A new
  macro at R90 or R270 needs the same.
- Sign-off's extraction does not see fill, so sign-off's timing, power and IR figures are those of the layout without
  it. ``make fill-effect`` bounds the fill's effect with the fill grounded. Metal2 is the partition's tightest layer,
  1.2 points over its 35% minimum on release 1.4's closing run (P19: 36.18%).
- Decap cells go into the rows' gaps after routing, which the sign-off command's help warns can break Metal1
  spacing. Sign-off's DRC found no such marker on release 1.4's closing run (P19, T17) at either level.
- The route check holds the non-default-rule nets as obstructions 0.03 um wider than the wires on every layer above
  Via1. That margin is wider than some spacing rules need, so the router keeps further from them than it must.
- 216 drivers of the top have no wire and so no parasitics: 149 dummy clock loads, the unread ports ``paddr[1:0]``
  and ``penable``, and the 64 unused ``A_DOUT`` pins of the log SRAMs' write ports. The annotation check lists them
  and fails only on a driver that is partly annotated.
- A second detailed route in one OpenROAD session, after held clock nets were given back or held anew, stalled with
  217 to 718 faults each time it was tried (first closing run, invocations 4, 5 and 7, and on P11). The router's
  first call in a session always converged, so each ECO pass and the route check run in sessions of their own.
- Detailed routing still ends with the stock flow's antenna round, which routes the whole design again (about
  1,560 s of T8's 4,201 s route stage, three rounds). A version of the ECO stage that put diodes on the antenna nets
  ahead of its own router call, with the round left out, was tried on the partition (P14). Its router stopped on
  DRT-1231, a resized flop's scan pin without an access point, whose cause is not yet found (``eco_unified.rst``).
  The round therefore stays, and the ECO stage repairs what it leaves in its rounds after routing, as before.
- Global route disables the non-default rule of congested clock nets (GRT-0273), the trunk's
  ``clk_trunk_center_out`` and ``clk_trunk_middle_out`` among them in T7 and T8, and detailed routing then routes
  them with their rule. In T9, G1 and T10, with the log SRAMs' cells beside their pins, no net lost its rule
  (``agnel_ed_global_route.rst``).
- At 8 or 16 rotations the channel compares two shift groups side by side (16 or 32 comparators), so ``ROTATIONS``
  does not scale the comparators one for one. The built design uses 32.
- Mutants that the bench does not catch are listed in each sign-off run's mutants report. The design review, section
  Sign-off mutants and bench weaknesses, argues each survivor of the release 1.4 draw that no input can tell from
  the design (partition 1, 25, 32, 103 and 105, top 5, 11, 23, 93, 94, 99 and 100). Top mutant 93 (a log read
  meeting its record's write) fails the SRAM wrapper's assertion in ``hist_access`` but survives sign-off's mutants
  check, which simulates without assertions. Three rest on counts that no run of the bench's 2.5 ms reaches
  (partition 105, top 11 and 99), and partition 25 and top 23 on arguments that ``make proofs`` did not decide on
  the fixed RTL.

Release 1.4
-----------

Release 1.4 is signed off. The partition P19 and the top T17 give ``SIGNOFF PASS`` with the kit's density rules on,
in the closing run and in their release runs. The block draws 63.41 mW against the 78.0 mW target, every clock-tree
target is met, and ``make em`` passes at both levels.

The figures come from one ``make signoff`` from an empty build folder at commit 46f91ad, in a clean clone with
``build/`` linked to an empty cache folder, at 8 threads. It took 2 hours 15 minutes and ended with 20 passed and
0 failed (``release_1_4_closing_run.rst``). The clone was fast-forwarded during the partition's sign-off to 0b1e65b,
whose changes (the negative case of ``make rc-calibration``, comments and the design review) no flow stage or sign-off
reads. On that build, ``signoff run --release`` at 7c4efd9, the commit that adds the closing run's records, gives
``SIGNOFF PASS`` with 31 checks at each level (``excerpts/release_1_4_release_runs.txt``), and release 1.4 is tagged
``v1.4`` on 7c4efd9. The commit after it (1a4ff1f) adds only the release runs' record and the README text. Release
1.3 (``v1.3``, b7e5f3d) was not rebuilt in this release.

Of the 2 hours 15 minutes, the partition took 28 minutes and the top's build 59 minutes. The top's sign-off
(25 minutes, its DRC with the density rules about 25 minutes) then ran beside the project's checks, of which the
top's activity (35 minutes) and density report (41 minutes) are the longest.

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Fill at both levels. A fill stage after the route check has its own database (``flow/lib/fill.tcl``,
  ``6_1_fill.odb``). OpenROAD's ``density_fill`` fills Metal1 to TopMetal2 with rules from the kit's fill limits, decap
  cells go into the rows' gaps, and keep-outs are kept around the non-default-rule clock nets, the port pins and the
  top's TopMetal2 straps. The kit's KLayout filler places Activ and GatPoly in the top's channels and margins
  (``flow/lib/fill_feol.py``). ``make views`` hands off the filled GDS. Both levels pass sign-off's density rules, and
  ``make density-report`` gives every layer's figure (table below and ``doc/integration.rst``, section Fill and
  density).
- Sign-off's extraction does not see fill, so its timing, power and IR figures are those of the layout without it.
  ``make fill-effect`` extracts both levels with the fill as grounded metal and meets every target there. Setup goes
  from +0.151 to +0.076 ns and the latest trunk arrival from 1.544 to 1.552 ns.
- ``make em`` checks the current density of the supply grid (sign-off's grid currents against the technology LEF)
  and of every clock net and the strongest data drivers (average and rms from the extraction and the workload's
  toggle rates, against the SG13G2 Process Specification, section 2.15). It found the trunk's centre stage at 1.47 of
  the limit on the first full run (T15). The centre stage now has a driver for each of its three loads
  (``flow/agnel_ed/trunk.tcl``), and the worst ratio is 0.837 at both levels (a ``clk_rx`` tree net in the partition,
  the top's ungated tree, with the centre stage at 0.53). Design review row 37 is closed by the check.
- Spare cells at both levels for metal-only changes (``flow/lib/spares.tcl``, 336 cells in the partition and 348 at
  the top) are listed in the hand-off (``LEVEL_spares.csv``). The plan is in ``doc/floorplan.rst``, section Spare
  cells.
- The flow's estimates before routing use wire figures fitted to the extraction (``flow/lib/set_rc.tcl``, generated
  by ``make rc-calibration``). With them ``CTS_SLEW_MARGIN`` is 40 (was 50), ``PARTITION_OUTPUT_SLEW`` 0.50 ns (was
  0.45) and ``BALANCE_PARTITION_PIN_MAX`` stays 1.10 ns. The derivation on T14 is in ``rc_calibration.rst`` and the
  ratios on T17 in ``release_1_4_closing_run.rst``.
- RTL. A receive reset pulse shorter than a ``clk_rx`` cycle never reached the ``clk_core`` side, so ``DROPS`` read
  the count's return to zero against the old base. A new bench section found it (failing run in
  ``excerpts/release_1_4_short_receive_reset.txt``). ``rtl/channel/eb_rx.sv`` gives the core side's reset level one
  more ``clk_rx`` stage and ``rtl/channel/chan_ctrl.sv`` clears the drop count on the reset notice (28739d5).
- Bench. Partition mutant 108 of release 1.3's draw is caught (``zero_data``), the row-22 test ends with 48 directed
  ``DROPS`` reads across the late receive reset, and the survivors of the release 1.4 draw are argued in the design
  review. ``make proofs`` proved its control but decided neither gate-enable mutant on the fixed RTL (OPEN after about
  2,150 s each), so those two arguments stand without proof.
- Partition. Its flow repairs the output drivers for 40 fF (the sign-off constraints keep 20 fF), and the route check
  mends antennas that its own router call makes. At the top the worst data slew is 0.705 ns (limit 0.75 ns).

Targets against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the release 1.4 column is from the closing run (P19 and T17, commit 46f91ad). The release 1.3 column
is from release 1.3's run from an empty folder (P16 and T14, commit c369518).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.4 (P19, T17)
     - Release 1.3 (P16, T14)
     - Source
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, density on, release run 31 (``v1.4``)
     - SIGNOFF PASS, 30 checks, release run 31
     - sign-off
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, density on, release run 31 (``v1.4``)
     - SIGNOFF PASS, 30 checks, release run 31
     - sign-off
   * - Density, every layer, both levels
     - the kit's density rules (whole layout and 800 um windows)
     - pass. Partition Metal2 36.2% (lowest window 31.0%), Activ 36.9%. Top Metal2 38.0% (lowest window 29.5%),
       Activ 37.5%
     - not checked
     - sign-off ``drc``, ``make density-report``
   * - Fill in the extraction
     - every target with the fill grounded
     - pass with setup +0.076 ns, hold +0.085 ns, trunk arrival up to 1.552 ns
     - no fill
     - ``make fill-effect``
   * - Current density
     - at most 1.0 of the limit
     - pass. Partition 0.837 (clock, Via2), top 0.837 (clock, Via1), supply 0.090 and 0.339, data 0.146 and 0.768
     - 0.80 and 0.88 (check written in release 1.4)
     - ``make em``
   * - Spare cells
     - about 1% to 2% of each region's cells
     - 336 cells in 28 sets (partition), 348 in 29 (top), 4,928 and 5,104 um2
     - none
     - flow, ``build/handoff/``
   * - Block power, workload, typical corner
     - at most 78.0 mW
     - 63.41 mW, 10.11 mW a partition
     - 63.61 mW, 10.15 mW
     - sign-off
   * - Checked words, slowest lane
     - at least 100 M words/s
     - 100.00 M words/s
     - 100.00 M words/s
     - sign-off bench
   * - User-pattern lock, words x rotations
     - at most 8,192
     - 256 x 32 = 8,192
     - the same
     - sign-off bench
   * - ``ROTATIONS``
     - 8 to 32, nearest the planned size
     - 32
     - 32
     - flow synthesis
   * - Partition cells (buffers and ties aside)
     - about 17,600 (planned)
     - 17,753, with 24,125 placed and 375,180 um2 of cells (spares included)
     - 17,777, with 23,615 and 365,906 um2
     - sign-off
   * - Top's own cells (buffers and ties aside)
     - about 19,200 (planned)
     - 19,178, with 30,919 placed and 538,715 um2 of cells
     - 19,178, with 30,571 and 531,187 um2
     - sign-off
   * - Line and branch coverage
     - at least 90% each
     - 99.76% and 98.03% (partition), 99.86% and 98.45% (top)
     - the same
     - sign-off coverage
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 27 and 18 (partition), 27 and 16 (top), release 1.4 draw
     - 27 and 17, 28 and 18
     - sign-off mutants
   * - Setup, partition, slow corner
     - no negative slack
     - +0.151 ns (``u_upat_lock/confirming`` to ``u_err_flags/searched``)
     - +0.245 ns
     - sign-off
   * - Hold, partition, every corner
     - no negative slack
     - +0.127 ns (fast, ``acc_addr[9]`` to ``u_chan_ctrl/acc_addr_q[9]``)
     - +0.062 ns
     - sign-off
   * - Setup, top, slow corner
     - no negative slack
     - +0.689 ns (``u_log_lo_ram`` ``B_DOUT[17]`` to ``u_event_log/capture_lo[17]``)
     - +0.861 ns
     - sign-off
   * - Hold, top, every corner
     - no negative slack
     - +0.086 ns (fast, scan data into ``u_fec_stats/histogram[0][298]``)
     - +0.058 ns
     - sign-off
   * - Static IR drop
     - at most 1.5% a level
     - partition 0.043% (VDD) and 0.038% (VSS), top 0.228% and 0.141%
     - 0.030% and 0.042%, 0.176% and 0.126%
     - sign-off
   * - DRC, LVS, routing and antennas
     - clean
     - clean at both levels, density rules included
     - clean, without the density rules
     - sign-off
   * - Electrical
     - within the Liberty limits and 0.75 ns
     - clean. Worst slew 0.600 ns (partition) and 0.705 ns (top), worst fanout 8 of 8
     - clean, 0.651 ns and 0.680 ns
     - sign-off
   * - Global route overflow, top
     - none
     - 0
     - 0
     - flow
   * - Flat timing, both modes, both corners
     - no negative slack
     - setup +0.151 ns (slow, ``func``) and +3.500 ns (slow, ``shift``), hold +0.086 ns (fast)
     - +0.245 ns and +3.538 ns, +0.060 ns
     - ``make flat-timing``
   * - Trunk arrival at the ten gates and the tap
     - at most 1.8 ns
     - 0.474 to 1.544 ns
     - 0.495 to 1.660 ns
     - ``make clock-report``
   * - Spread of the four partition clock pins
     - at most 0.15 ns
     - 0.026 ns
     - 0.045 ns
     - ``make clock-report``
   * - clk_core insertion
     - at most 5.1 ns
     - 3.445 ns
     - 3.475 ns
     - ``make clock-report``
   * - clk_core skew within a partition, across the block
     - 0.6 ns, 0.8 ns
     - 0.476 ns, 0.622 ns
     - 0.390 ns, 0.615 ns
     - ``make clock-report``
   * - clk_rx insertion and skew
     - 3.0 ns and 0.5 ns
     - 1.572 to 1.937 ns and 0.191 ns
     - 1.514 to 1.833 ns and 0.134 ns
     - ``make clock-report``
   * - clk_core flops behind a regional gate
     - at least 70%
     - 88.4% (11,083 of 12,532)
     - 88.4%
     - ``make clock-report``
   * - Scan shift through all 56 chains
     - every chain flushes, at most 320 flops
     - pass at both levels with 2,691 and 15,179 scan flops, chains of at most 319
     - the same
     - ``make scan-shift``
   * - Four-state reset simulation
     - no unknown control output
     - pass at both levels (150 and 1,103 edge checks)
     - the same
     - ``make reset-x``

Closed and open at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed in release 1.4: the fill and spare-cell plan and its review (design review rows 39 to 48), the fill stage and
its hand-off, density at both levels, the fill's effect on timing, the current density check (row 37), spares at
both levels, the calibration of the estimates and the three settings, partition mutant 108, the row-22 test, the
short receive reset found on the way (RTL fixed), and the release 1.4 draw's survivors argued.

No row of ``signoff/pending`` was open at release 1.4. Partition mutant 25 and top mutant 23 (the datapath gate's
enable) rest on arguments that ``make proofs`` did not decide. Top mutant 93 is caught only by the SRAM wrapper's
assertion. The clear of the drop count on the receive reset notice had no bench run that told it apart, which
release 1.5 settled (``reset_core``, above). The first full run of the release 1.4 flow (P17, T15) and the first
attempt at the closing run (P18, T16) are recorded in ``release_1_4_first_run.rst`` and
``release_1_4_closing_run.rst``.

Checks added
~~~~~~~~~~~~

Release 1.4 adds the fill stage (``channel-fill``, ``top-fill``, between the route check and finishing),
``make density-report``, ``make fill-effect``, ``make em`` (after ``make power-activity STAGE=6_final`` at each
level), ``make spare-list``, ``make rc-calibration`` and ``make rc-effect``, ``make proofs``, and the negative cases
``density-report-negative``, ``fill-effect-negative``, ``spares-negative``, ``em-negative`` and
``rc-calibration-negative``. ``make signoff`` runs them all, with ``make rc-calibration`` writing into
``build/rc_calibration/`` and ``make em`` running once sign-off's grid currents are written.

At release 1.4 CI had 12 steps. A clean clone of 1a4ff1f with an empty ``HOME`` gave 12 passed, 0 failed in about
16 minutes.

Release 1.3
-----------

Release 1.3 is signed off. The partition P16 and the top T14 give ``SIGNOFF PASS`` in their release runs, the block
draws 63.61 mW against the 78.0 mW target, and every clock-tree target and project check is met.

The figures come from one ``make signoff`` from an empty build folder at commit c369518, whose flow and sources are
those of f3bccbb. It ran in a clean clone with ``build/`` linked to an empty cache folder, at 8 threads, took 1 hour
45 minutes and ended with 10 passed and 0 failed (``excerpts/release_1_3_clean_signoff.txt``). It reproduced the
fourth closing run's P16 and T14 figure for figure (``signoff.csv`` unchanged, and the clock report, flat timing,
scan shift, reset and utilization lines identical). On that build, ``signoff run --release`` gives ``SIGNOFF PASS``
with 31 checks at each level (``excerpts/release_1_3_release_runs.txt``). Release 1.3 is tagged ``v1.3`` on b7e5f3d,
the commit that adds these records, where both release runs on the same build pass again.

The fourth closing run (``closure.rst``, section Fourth closing run) is how the design got there. ``make signoff``
started at 9ec0e76 and advanced in the same build folder after each fault of the new clock-buffer plan, to f3bccbb.
T13, the build before it at 2adf860, missed the trunk arrival at one gate by 13 ps (1.813 ns against 1.8 ns) with
two balance stages ahead of each partition pin, and f3bccbb allows one.

In the fourth closing run, at 8 threads, the partition took 35 minutes from an empty build folder (P16's clean
rebuild), the top's stages from the tree to the views 40 minutes (detailed routing 24, the ECO stage 4, the route
check 3), the top's sign-off 15 and the project's checks 6. The partition's sign-off (15 minutes) runs beside the
top's build. The release 1.3 invocation from an empty folder (c369518, 8 threads) took 1 hour 45 minutes. The
partition took 32 minutes (detailed routing 9, the ECO stage 13), the top's build 50 (placement 5, detailed routing
26, the ECO stage 3, the route check 3), the top's sign-off 16 and the project's checks 6.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Block power on the sign-off workload at the typical corner is 63.61 mW (T14, against T10's 91.98 mW). The target
  of at most 78.0 mW is a ``[[goal]]`` of ``signoff/agnel_ed.toml`` that T14's sign-off checks. Of it, 10.15 mW is
  drawn by each partition (P16, against P15's 15.23 mW) and 23.02 mW by the top's own cells (T10: 31.04 mW). T13 read
  63.61 mW. ``power.rst`` has each class before and after.
- Clock buffers are sized by tree level (``doc/clocking.rst``, section Clock buffers). Leaves are
  ``sg13g2_buf_2``, tree and roots ``sg13g2_buf_4``, a fixed ``sg13g2_buf_16`` stands beside each regional gate, the
  trunk is unchanged, and a clock buffer whose net exceeds 0.18 ns at the slow corner is taken one size up after the
  tree. A partition's clock buffers draw 2.7 mW (P16, against P15's 7.4 mW).
- Balance chains. The partition keeps the tree builder's own delay buffers, now ``buf_4`` (7 on the ungated branch
  where P15 had 14 ``buf_16``, 24 in all, 0.09 mW). The top's balance step (``flow/agnel_ed/balance.tcl``) now times
  the rising edge and brings the partitions, the ungated tap and the two gates to the latest group's mean, with delay
  cells for long gaps. T14 has one ``buf_2`` ahead of each partition clock pin, five stages ahead of the ungated tap
  and of ``u_reg_gate`` (T10: 9 and 9 ``buf_2``) and none ahead of ``u_cw_gate`` (T10: 5).
- The constraints of both modes at both levels hold data transitions to 0.75 ns (``set_max_transition``), a tenth of
  the ``clk_core`` period. Release 1.2 had data pins at up to 1.96 ns at the slow corner. At the top the repair after
  the tree works to 50% under the limit and buffers the partitions' slow outputs at their pins
  (``flow/agnel_ed/partition_outputs.tcl``), since routed slews read up to twice their placement figure.
- Both levels end routing with a route check, a last router call in a session of its own
  (``flow/lib/route_check.tcl``), and keep their ECO settings in ``flow/<level>/eco.mk``. The ECO stage takes
  antenna diodes out of the resizer's view on nets that only they put over the fanout limit (``eco_unified.rst``).
- ``make power-activity`` and ``make power-estimate`` give the workload's power of a stage before routing. After the
  tree they read 0.3% (P16) and 0.6% (T13's block) under sign-off (``power.rst``).
- The RTL and the testbench are unchanged.

The README at b7e5f3d (``git show b7e5f3d:README.md``, tag ``v1.3``) has release 1.3's own table with each figure's
run. Its figures also stand in the release 1.3 column of release 1.4's table above.

Flow and checks
~~~~~~~~~~~~~~~

The ECO stage (``eco``) runs on the routed design at both levels and also repairs the antennas left after detailed
routing (``flow/lib/eco.tcl``, with each level's settings in its ``eco.mk``, which is an input of this stage and of
the route check only). The route check (``route-check``, at both levels since release 1.3) is a last router call in
a session of its own. It holds the non-default-rule nets as obstructions widened by the wide-metal margin and with
their patches, mends whatever faults are left, fails if a held net changed, and checks that the extraction annotates
every driver (``flow/lib/route_check.tcl``).

``make power-breakdown`` sorts each level's sign-off power table (``build/signoff/LEVEL/power/instances.tsv``) by
class and clock-tree level (``scripts/power_breakdown.py``), and stops if the table and the database disagree in
their instance count. ``make power-activity LEVEL=... STAGE=...`` runs the sign-off bench's workload on a stage's
netlist (Verilator, the kit's cell and SRAM models) for the toggle rates of every net, and ``make power-estimate``
computes the stage's typical-corner power with them (``power.rst``, section Power estimate before routing). At the
top, the partition's estimate of the same stage must be run first. The activity takes about 5 minutes for the
partition and 27 for the top. ``make power-estimate-negative`` checks that the estimate refuses an activity that
annotates too few pins.

Closed and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed at release 1.3: the specification, interface and review table, with review rows 22 and 25 to 27 fixed in the
RTL after freeze and each covered by a bench section that fails on the RTL before the fix, and rows 28 to 38 from
the review of the clock-buffer plan, the reference model and the top-level testbench (twelve runs, all passing at
both levels), constraints for both levels and both modes with the data transition limit, the flow from synthesis to
GDS at both levels with corner extraction that matches sign-off (``flow_correlation.rst``), the clock-buffer plan,
the ECO stage and the route check at both levels, both levels' sign-off, the block power target, the power breakdown
and the power estimate before routing, flat timing, IR drop, scan shift and reset, ``make views`` with every hand-off
view and ``doc/integration.rst``, and CI with coverage and mutants.

No row of ``signoff/pending`` was open at release 1.3. Partition mutant 108 survived without a test, top mutant 93
was caught only by the SRAM wrapper's assertion, and the arguments for partition mutant 24 and top mutant 23 were
not proved. Release 1.4 took these up. The stock antenna round after detailed routing stays (section Known
weaknesses at release 1.5).

Release 1.2
-----------

Release 1.2 is the third closing run, one ``make signoff`` at commit 423e346 in a clean clone with an empty build
folder, which ended with 10 passed, 0 failed (``closure.rst``, section Third closing run). It is tagged ``v1.2`` on
423e346 with its records. It builds the log SRAMs upright for the global placer, times the partition's views at their
own corner's extraction, puts antenna figures in the partition's abstract (``flow/lib/lef_antenna.py``, all 201
signal pins) and uses one ECO stage for both levels.

The partition P15 gives ``SIGNOFF PASS`` with 30 checks (setup +0.024 ns, hold +0.031 ns). The top T10 gives
``SIGNOFF PASS`` with 30 checks, setup +0.033 ns, hold +0.049 ns, IR drop 0.233% (VDD) and 0.203% (VSS) and mutants
27 of 30 and 17 of 20. The block draws 91.98 mW and a partition 15.23 mW (T10, P15, ``power.rst``). T10's first
global route ended with 0 overflow (T8: 117), so ``top_global_route`` left ``signoff/pending``. The release runs at
the tag on the same build give ``SIGNOFF PASS`` with 31 checks at both levels. The stock antenna round after detailed
routing stays at both levels, since the diode step ahead of the ECO's router stopped on DRT-1231 in P14.

``make lef-antenna-negative`` checks the script that adds antenna figures to the partition's abstract
(``flow/lib/lef_antenna.py``, run in the ``channel-abstract`` stage) on the database after global placement, which is
the one that CI has. The script must annotate the abstract written from that database. It must refuse a LEF with a
pin that the partition does not have, a LEF with an unclosed pin, and that abstract on two broken copies of the
database (``tests/cases/flow/``). In one copy the buffer of an input port is replaced by an antenna diode, which has
no gate, and in the other the buffer of an output port, which leaves the port without a driver. Each refusal is
checked by its message, and no annotated file may be left for a refused input. On the placed partition of the third
closing run's build (P15) it took 7 seconds. CI runs it as step ``lef-antenna-bad`` since b73f585 (release 1.3).

Release 1.1
-----------

Release 1.1 is the second closing run, one ``make signoff`` at commit 1af9618 in a clean clone on a new machine with
an empty build folder, which ended with 10 passed, 0 failed (``closure.rst``, section Second closing run). It is
tagged ``v1.1`` on 1f6e591, which adds only the records and a probe that builds nothing. The partition P13 and the
top T8 give ``SIGNOFF PASS`` with 30 checks each, and the release runs at the tag on the same build with 31 checks
each. P13 reads setup +0.024 ns and hold +0.031 ns, and T8 +0.111 ns and +0.031 ns. The README at 1f6e591 gives
15.23 mW a partition (P13) and 92.67 mW for the block (T8). T8's first global route ended with 117 overflow
(``top_global_route``), which detailed routing cleared.

``make sram-tie-probe`` is a probe, not a check. It routes the top's placement globally again with the log SRAMs'
tie cells moved beside their pins, and without the move for reference (``agnel_ed_global_route.rst``). On a build
whose flow already places them there, both routes see the same placement.

Since commit 210ee1a the flat timing script reads the cells' Liberty of the flow's platform. The flow, sign-off and
the project's timing scripts read that copy (revision 0.1.3). The kit's own copy (0.1.4, about 3% slower cells) is
read by none of them (``closure.rst``, section First closing run).

Release 1.0
-----------

Release 1.0 (``v1.0``, 4e80cdf) is the first closing run's invocation 9 (``closure.rst``, section First closing run)
and signed off the partition only. The partition P12 gives ``SIGNOFF PASS`` with 30 checks (setup +0.024 ns, hold
+0.031 ns), and its release run at 4e80cdf passes with 31. The top T7c gives ``SIGNOFF FAIL``. Routing, DRC (5 Metal3
minimum-area faults), LVS and parasitics fail, all on the trunk net ``clk_trunk_center_out``, which the route check
left open in four pieces. Its release run at 4e80cdf fails routing, LVS and parasitics on the same net, and record
against T6's figures. T7d, the same layout with the route check of 8bb6859 that holds the non-default-rule nets,
gives ``SIGNOFF PASS`` with 30 checks after the release.

``make views`` and the corner parasitics are already part of release 1.0. As of release 1.5 they work as follows.
``flow/lib/extract.tcl`` extracts a routed database with the kit's rules and scales capacitance to each corner. The
ECO stage, the route check, ``make flat-timing``, ``make clock-report`` and ``make views`` use it
(``flow_correlation.rst``). ``make views`` writes the hand-off views of both levels to ``build/handoff/``: GDS, LEF,
Liberty at the slow, typical and fast corners, the netlist with and without supplies, SPEF at each corner, SDC for
each mode, the top's trunk arrival and clock reports, and a manifest (``doc/integration.rst``, section Views).
``python3 model/cases.py`` regenerates ``tests/cases/`` from the reference model.
