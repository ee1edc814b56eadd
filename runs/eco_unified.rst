One ECO stage, and the antenna round after detailed routing
===========================================================

The top's ECO stage had been a copy of the partition's with three changes. Both levels now run ``flow/lib/eco.tcl``,
and the three changes are settings in each level's ``route.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Partition
     - Top
   * - ``ECO_RESULT``
     - ``5_route.odb``
     - ``5_4_eco.odb``
   * - ``ECO_MAX_PASSES``
     - 1
     - 3
   * - ``ECO_CLOCK_NEAR_CELLS``
     - hold
     - free
   * - ``ECO_CLOCK_AT_FAULT``
     - wire
     - guides

The stock flow's antenna round after detailed routing was left out (``SKIP_ANTENNA_REPAIR_POST_DRT``) for the runs
below. In T8 that round
took about 1,560 s of the 4,201 s of the top's ``5_2_route`` at 12 threads, after 2,640 s of detailed routing. It
ran three rounds (417 nets and 513 diodes, then 12 and 15, then 2 and 5), each routing the whole top again. In P13
it took about 280 s of 1,284 s, after 1,005 s of detailed routing, for one round of 2 nets and 5 diodes. The ECO
stage was given a step that checks antennas on the routed design in every pass and puts diodes on the nets that
keep their wires ahead of the router, which connects them in the same call that routes the repaired nets.

The runs below were made on copies of the closing build's databases, each in a results folder of its own.

Top, T8's routed design through the shared stage
------------------------------------------------

The stage ran on T8's ``5_2_route.odb`` at 4 threads in 2,979 s (T8: 1,351 s at 12 threads). Every figure of
T8's ECO log came out the same, and the written ``5_4_eco.odb`` is byte for byte T8's.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells changed
     - Nets routed again
     - Clock nets free / held
     - Faults after
     - Antennas after
     - Setup, hold after (ns)
   * - 1
     - 98
     - 222
     - 181 / 700
     - 0 (one round for 9 antenna nets)
     - 0
     - +0.116, -0.048
   * - 2
     - 6
     - 12
     - 15 / 869
     - 0
     - 0
     - +0.112, +0.029

Partition, P13's routed design through the shared stage
-------------------------------------------------------

With the partition's settings the stage ran on P13's ``5_2_route.odb`` at 2 threads in 1,146 s (P13: 305 s at 12
threads). It found no antenna, changed the same 20 cells, routed the same 65 nets again with 570 clock nets held,
and left no fault, no antenna, setup +0.049 ns and hold +0.021 ns, as P13 did. The written ``5_route.odb`` is byte
for byte P13's.

Partition, P14: detailed routing without the antenna round, then the ECO stage
------------------------------------------------------------------------------

P14 routed P13's ``5_1_grt.odb`` again with the partition's settings and the antenna round left out, at 2 threads,
and then ran the ECO stage on the result at 2 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13 (12 threads)
     - P14 (2 threads)
   * - Detailed routing
     - 1,005 s, 0 violations
     - 3,874 s, 0 violations
   * - Stock antenna round
     - about 280 s, 2 nets, 5 diodes
     - not run
   * - Antenna nets left by detailed routing
     - 0
     - 2
   * - ``5_2_route`` stage
     - 1,284 s
     - 3,893 s
   * - ECO: cells changed, nets routed again, nets given diodes
     - 20, 65, 0
     - 19, 63, 2
   * - ECO result
     - 0 faults, 0 antennas, setup +0.049 ns, hold +0.021 ns
     - stopped in the router's first call (below)

P14's ECO stage stopped in the first pass of its first router call on ``[ERROR DRT-1231] Pin
u_upat_lock/confirming$_DFF_PN0_/SCD does not have access point``, after 640 s. That flop was resized in P13's ECO
too, where the router reached it. Two further tries stopped on the same pin: one that legalised the 5 new diodes
(none moved), and one with ``ECO_CLOCK_NEAR_CELLS=free`` (31 clock nets left with the router, 539 held). The cause
is not yet found, so the antenna path of the stage has not routed a design to the end, and P14 has no figures after
the ECO.

Top, route check on the shared stage's result
---------------------------------------------

``flow/agnel_ed/route_check.tcl`` on the top's new ``5_4_eco.odb`` at 2 threads took 1,680 s (T8: 503 s at 12
threads). It changed 31 nets and left 0 faults, 0 antenna nets, setup +0.111 ns and hold +0.031 ns, and its
``5_route.odb`` is byte for byte T8's.

Outcome
-------

The shared stage stays. The antenna step ahead of the router has not routed a design to the end (P14), and without
the stock round the top would leave its ECO stage about 255 to 417 antenna nets (T9, T8) to repair in the rounds
after its first router call, where a second detailed route in one session has stalled before. The step is therefore
taken out of the stage again and the stock round stays at both levels; the stage repairs what the round leaves in its
rounds after routing, as T8's did for 9 antenna nets. With no antenna step ahead of the router, the stage's result
on T8's and P13's routed designs is the one measured above.
