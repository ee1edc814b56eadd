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

Top, T10: fanout repairs that only diodes asked for
---------------------------------------------------

T10's ECO stage read the routed top at +0.217 ns of setup and wrote it at +0.033 ns, the figure that T10's sign-off
also reported (``setup_slack_ns=0.033058``). Its log::

    [INFO FLW-0851] routed: slew pins 0, capacitance pins 1, setup 0.217 ns, hold 0.058 ns
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0035] Found 9 fanout violations.
    [INFO RSZ-0036] Found 7 capacitance violations.
    [INFO RSZ-0038] Inserted 24 buffers in 22 nets.
    [INFO FLW-0853] 26 cells added or resized: u_apb_slave/_408_ u_fec_stats/_12857_ ...
    [INFO FLW-0851] after pass 1: slew pins 0, capacitance pins 0, setup 0.033 ns, hold 0.058 ns

The worst path after the stage runs from ``u_apb_slave/host_addr[4]`` to ``u_reg_file/acc_req[2]`` (slow corner,
functional mode). It was timed on the router's ``5_2_route.odb`` with the stage's extraction of it
(``5_4_eco_in``) and on the stage's ``5_4_eco.odb`` with the extraction of the result (``5_4_eco_out1``), both
written by ``flow/lib/extract.tcl``, with ``report_checks -path_delay max -format full_clock_expanded -fields {cap
slew fanout}``. Both clock paths, the hold delay cell at the start and the gates after ``u_reg_file/_1661_`` agree
within 7 ps. The path differs at the inverter ``u_reg_file/_1630_``, which decodes the address for the register
file's write enables. Before the ECO::

    Fanout   Cap    Slew   Delay    Time
         9  0.420  1.321   0.940   6.061 ^ u_reg_file/_1630_/Y (sg13g2_inv_2)
                   1.340   0.134   6.195 ^ u_reg_file/_1661_/B (sg13g2_nand2_1)
                                   8.973   data arrival time
                                   0.625   slack (MET)

After the ECO::

         2  0.168  0.531   0.438   5.559 ^ u_reg_file/_1630_/Y (sg13g2_inv_2)
                   0.531   0.012   5.571 ^ u_reg_file/fanout7877/A (sg13g2_buf_2)
        12  0.387  1.231   1.074   6.645 ^ u_reg_file/fanout7877/X (sg13g2_buf_2)
                   1.254   0.140   6.785 ^ u_reg_file/_1661_/B (sg13g2_nand2_1)
                                   9.565   data arrival time
                                   0.033   slack (MET)

The ECO put no hold buffer, resized or moved cell on the path, the path's other nets keep their wires and
capacitance, and the stage's extraction gives sign-off's figure. The 0.59 ns was lost to the buffer ``fanout7877`` that ``repair_design`` put on
``u_reg_file/_0420_`` for a fanout violation, and to the diodes around it.

Cause
~~~~~

The net ``_0420_`` has eight gates and one diode, ``ANTENNA_190``, which the stock antenna round after detailed
routing placed about 600 um from the inverter. The resizer counts the diode's pin against the fanout limit of the
constraints (``set_max_fanout 8``), but sign-off counts a diode as capacitance and not as fanout (the note of its
electrical check), so the net was never a miss at sign-off. The resizer moved the eight gates to a new ``buf_2`` and
left the diode on the inverter's net, whose wire out to the diode stayed on the path as 0.168 pF. The gates' new net
then needed four diodes of its own in the stage's antenna round (``ANTENNA_275`` to ``ANTENNA_278``, four of the six
placed). The buffer was sized on nets without wires (``EST-0027``: no estimated parasitics), which came out at 0.39 pF
once routed.

Every one of the nine fanout violations was of this kind:

.. list-table::
   :header-rows: 1

   * - Driver
     - Gates
     - Diodes
   * - ``u_reg_file/wire4970/X``
     - 7
     - 8
   * - ``u_reg_file/load_slew4939/X``
     - 7
     - 6
   * - ``u_reg_file/wire4943/X``
     - 7
     - 5
   * - ``u_reg_file/wire4981/X``
     - 7
     - 4
   * - ``u_reg_file/wire4973/X``
     - 7
     - 3
   * - ``u_reg_file/wire4941/X``
     - 7
     - 2
   * - ``u_reg_file/_1630_/Y``
     - 8
     - 1
   * - ``u_reg_file/fanout4982/X``
     - 8
     - 1
   * - ``u_fec_stats/fanout6030/X``
     - 8
     - 1

The other paths that lost margin pass the buffer on ``_0420_`` or ``fanout7876``, which the resizer put on
``u_reg_file/net4981`` in the same way (eight gates and ``ANTENNA_236``) and which feeds the decode of the
configuration registers:

.. list-table::
   :header-rows: 1

   * - Endpoint (setup, slow corner)
     - Routed (ns)
     - T10's ECO (ns)
     - ECO with the fix (ns)
   * - ``u_reg_file/acc_req[2]/D``
     - +0.625
     - +0.033
     - +0.625
   * - ``u_reg_file/cfg_upat_last[28]/D``
     - +1.214
     - +0.443
     - +1.212
   * - ``u_reg_file/cfg_mode[10]/D``
     - +1.034
     - +0.310
     - +1.034
   * - Worst of the design
     - +0.217
     - +0.033
     - +0.216

Fix
~~~

``flow/lib/eco.tcl`` now takes the diodes off every net that only its diodes put over the fanout limit, before the
resizer runs, and connects them again once the changed cells are legalised. The limit is read from the timer.
Nets whose gates alone exceed the limit keep their diodes in the resizer's view, as before. The stage logs the
count::

    [INFO FLW-0868] 31 diodes out of the resizer's view, on nets that only they put over a fanout of 8

The resizer then repaired slew and capacitance as before and found no fanout violation. The stage ran on T10's
``5_2_route.odb`` with ``make top-eco NUM_CORES=3``, and the route check followed with ``make top-route-check
NUM_CORES=3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10 (423e346, 12 threads)
     - T10's routed top, fix (6d4e6bf, 3 threads)
   * - Cells added or resized
     - 26 (2 resized, 24 buffers, 12 of them for fanout)
     - 14 (2 resized, 12 buffers)
   * - Nets routed again
     - 52
     - 31
   * - Clock nets left with the router, held
     - 60, 817
     - 41, 836
   * - Antenna nets in the first round, diodes placed
     - 3, 6
     - 3, 3
   * - Routing faults, antenna nets after the stage
     - 0, 0
     - 0, 0
   * - Slew and capacitance pins after the stage
     - 0, 0
     - 0, 0
   * - Setup, hold after the stage (ns)
     - +0.033, +0.058
     - +0.216, +0.059
   * - Route check: nets changed, faults, antenna nets
     - 7, 0, 0
     - not recorded: the check did not end
   * - Setup, hold after the route check (ns)
     - +0.033, +0.059
     - not recorded
   * - Stage time
     - 666 s
     - 1,910 s

Partition
~~~~~~~~~

The same cause applies to the partition, which runs the same stage, so its behaviour changes too. P15's ECO repaired
one fanout violation, on ``u_eb_rx/_3697_/Y`` with seven gates and four diodes, with the buffer ``fanout4939``.
The release 1.3 closing run (P16, T11 to T13) is the first run of both levels with the fix: P16's ECO took one diode out of the resizer's view (FLW-0868) and found no fanout violation.

Not run
~~~~~~~

The build was a copy of the closing run's, and its stage stamps carry the path of the original build folder, so a
plain ``make top-eco`` would have run every stage again from synthesis. The ECO and the route check were therefore
run with ``-o top-route`` and ``-o top-eco``, which leave the earlier stages as they were. Finishing, the views and
sign-off were not run on the new result, and the figures above are the flow's own extraction, which matched
sign-off's worst setup on T10 to the picosecond. A complete ``make signoff`` from an empty build folder was not run.
