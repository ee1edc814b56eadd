Release 1.5 trials of the patch stages
======================================

The patch stages (``flow/patch.mk``) were brought up on a copy of release 1.4's closing build (P19, T17), which
stands in for the base until ``make base`` rebuilds it, with this commit's synthesis of the new RTL. Runs E1 to E5
are the partition's, E6 the top's, each from the patch stage through the route check, 6 threads. None of them is a
sign-off run of a release. The partition's E5 and the top's E6 were then signed off in development folders, not
recorded in ``runs/signoff.csv``.

E1: the first patch
-------------------

The patch changed 36 endpoints and took every reused value from the top of its buffer tree. It removed 83 cells,
the old load enable and 29 buffers whose loads it had moved, and the stage added nine buffers for fanout on
``word_enter`` and ``word_invert``. The route check left 0 faults. Its own figures read setup -0.437 ns and hold
-2.129 ns, because the stage had read the flow's constraints as before the tree. With them read as after the tree,
setup was +0.150 ns and hold -0.019 ns at ``u_chan_ctrl/request_invert``, fed straight from the new port.

Fixes: the stage reads the constraints with ``::clock_tree_built`` set and writes them for the route check as the
flow does, the new port gets an input buffer as every base port has, and every changed endpoint's hold is checked
on placement parasitics.

E2: slews
---------

::

  [INFO FLW-0873] after the route check: slew pins 32, capacitance pins 0, setup 0.150 ns, hold 0.103 ns

At the slow corner on the route check's extraction, 32 pins were over the 0.75 ns limit, the worst ``eco_102/B`` at
1.269 ns. It was fed from the read mux's output ``u_eb_rx/_3398_/Y``, 50 um and two repeaters away in the base, whose
repeaters the patch had dropped. ``word_enter``'s nine new buffers read 0.87 ns at their inputs.

Fix: of the base nets that carry a reused value, the patch takes the one whose driver lies nearest the endpoint
(``flow/lib/eco_patch.py``), so the base's repeaters and fanout buffers keep serving the new gates. It then removed
54 cells and needed one buffer for fanout.

E3: held clock wires
--------------------

The route check stopped at 2 faults through 16 iterations, both Metal2 shorts of ``net3799`` against an obstruction
at (854.8, 224.6) um, the pin of ``eco_58`` (``sg13g2_nor2_1``). The route check holds the non-default-rule clock nets
as obstructions, and the gate had been placed under one of their Metal2 wires.

Fix: new cells keep 0.5 um clear of the Metal1, Via1 and Metal2 shapes of those nets (733 shapes in the partition).

E4 and E5: drive
----------------

E4 routed with 0 faults and 0 antennas, but ``word_invert``'s flop (``sg13g2_sdfrbpq_1``) drove its new loads at
0.778 ns. A new driver whose loads read more than 0.6 ns on placement parasitics (20% under the limit, the flow's
``SLEW_MARGIN``) now hands them to a ``sg13g2_buf_4`` beside it. In E5 the flop read 0.807 ns on placement parasitics
and got the buffer.

::

  [INFO FLW-0871] route check: 278 nets changed, 0 routing faults and 0 antenna nets left
  [INFO FLW-0873] after the route check: slew pins 0, capacitance pins 0, setup 0.151 ns, hold 0.093 ns

Sign-off of E5 in a development folder passed every check but ``record`` (not renewed there: its excepted endpoints
read 4,682 against 4,678), among them ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc`` with the density rules and
the eight faults.

E6: the top
-----------

The first run stopped in the route check at ``[ERROR DRT-0404] mterm cfg_invert not found in db``. The stage had
given the four partition instances the new abstract's master, and the router looked the master up by name in the
old abstract's library, which was still read. The stage now removes that library once no instance uses it.

::

  [INFO FLW-0871] route check: 1017 nets changed, 0 routing faults and 0 antenna nets left
  [INFO FLW-0873] after the route check: slew pins 0, capacitance pins 0, setup 0.685 ns, hold 0.086 ns

``make clock-report`` on E5 and E6 met all 28 targets (trunk arrival 0.474 to 1.546 ns, pin spread 0.027 ns, block
skew 0.620 ns), and ``make scan-shift`` passed at both levels.

.. list-table:: Frozen figures of sign-off's ``frozen`` check
   :header-rows: 1

   * - Run
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - E5, partition
     - 106
     - 54
     - 0
     - 0
     - 333
   * - E6, top
     - 46
     - 10
     - 0
     - 0
     - 860
