Flow extraction against sign-off
================================

Until commit 59373f1 the flow timed its routed designs with one extraction at nominal RC: the ECO stage, ``make
flat-timing`` and ``make clock-report`` all read it. Sign-off times the slow corner with maximum and the fast corner
with minimum RC. On T5 the ECO stage saw +0.198 ns of setup where sign-off read -0.332 ns, so it repaired nothing on
the path that failed.

Probe
-----

T6's final database (``6_final.odb``, flow of commit 7907ad8) was extracted in four ways and timed in OpenROAD with
the func constraints, the slow libraries for setup and the fast libraries for hold, as sign-off loads them. The
sign-off figures are those of the recorded T6 run (commit 6b2bfd3).

.. list-table::
   :header-rows: 1

   * - Extraction
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - Kit rules ``IHP_rcx_patterns.rules``, nominal (the old flow)
     - +0.190
     - +0.321
     - not run
     - not run
   * - Kit rules, capacitance x1.12 (slow) and x0.88 (fast)
     - -0.342
     - +0.314
     - +3.159
     - +0.062
   * - LibreLane ``ihp-sg13g2.max.magic.rules`` (slow), ``min`` (fast)
     - -10.569
     - -0.055
     - +1.160
     - -0.065
   * - Sign-off, T6
     - -0.342
     - +0.314
     - +3.159
     - +0.062

The kit ships one set of OpenRCX rules. The LibreLane corner sets in the same kit give results far from sign-off's
and were not used. Sign-off states that its IHP corners lie about 11% from nominal (``signoff help timing``), and the
nominal rules with the capacitance scaled by 1.12 and 0.88 reproduce its worst slack at both corners to the
picosecond. ``flow/lib/extract.tcl`` extracts that way, in a session of its own, and writes one SPEF a corner.

Use
---

- The ECO stage reads the slow and fast SPEF and repairs against them.
- ``make flat-timing`` and ``make clock-report`` extract each level's final database with the same script and read
  the parasitics of the corner that each session times.
- ``make views`` writes the hand-off SPEF at slow, typical and fast with it.

The closing run's own comparison of the ECO stage's figures with sign-off's is in ``runs/closure.rst``.
