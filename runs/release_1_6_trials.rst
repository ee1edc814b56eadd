Release 1.6 trials
==================

The revision change was tried on release 1.5's closing build (T18's top and its spare list) as the start, with the
revision copy's synthesis, in a development build. None of these trials is a sign-off run. Each ran
``make top-patch-route-check`` in the copy at four threads.

P1: the polarity change from its copy
-------------------------------------

``make eco-polarity-source`` and the copy's ``make views`` (``LAYOUT_FROM=patch``, eight threads) ran on release 1.5's
rebuild of 7c4efd9 as the base, at commit 3ac3ad0 (the hand-off stopped at the manifest, which needs the checkout's
repository, fixed in e0373c5 and run again by hand). Every stage ran in the copy, and the flow's own route check was
never made.

.. list-table::
   :header-rows: 1

   * - Level
     - Patch
     - Stages
     - Route check
     - ``frozen`` (sign-off, ``--only``)
   * - partition
     - 103 cells, 54 removed, one hold delay cell (``cfg_invert`` path)
     - 35 s compute, 42 s patch, 265 s route check
     - 291 nets changed, 0 faults, setup +0.151 ns, hold +0.095 ns
     - pass: 110 added, 54 removed, 0 resized, 0 moved, 346 nets rerouted
   * - top
     - 21 cells, none removed (the join keeps ``host_rdata[1]``'s gates; release 1.5's patch removed 10)
     - 52 s compute, 55 s patch, 347 s route check
     - 966 nets changed, 0 faults, setup +0.690 ns, hold +0.087 ns
     - pass: 38 added, 0 removed, 0 resized, 0 moved, 813 nets rerouted

The clock report met all 28 targets on the hand-off.

C1: the changed endpoints
-------------------------

The first patch computation found one changed endpoint, ``u_reg_file/read_err``, and passed its self-check on
4,096 random patterns. The three ``host_rdata`` bits that REVISION sets change only when the state is ``LOCAL`` and
the held address is 0x024 for a read, about one pattern in 16,000, and no pattern reached them. A patch built from
that list would have left REVISION reading 0.

Fix: rare-net pattern sets (``flow/lib/eco_patch.py``). With them the computation finds all four endpoints, three of
them only by the sets::

  agnel_ed: 4 changed endpoints, 25 cells added (0 registers), 2 removed, 37 cut points reused, 4 reconnects, ...
    rare nets: 727 in 13 sets of patterns (469 found in random patterns), 3 changed endpoints found only by them

``make patch-negative`` keeps the case: ``rare_change`` is found by the sets, and ``missed_change`` (sets off) is
refused by the self-check.

C2: the patch's size
--------------------

Copying each changed endpoint's fan-in cone gave 55 gates, which ABC mapped onto 81 spares up to 900 um apart, with
18 spare ``buf_4`` repeaters. The endpoints' new functions only set bits of the old ones (the data) or only clear
them (``read_err``), so each keeps its old logic and takes one join to a cover of the difference. With the decode
kept as one net in synthesis (``read_revision``), the patch is 25 gates on 40 spares within 516 um.

.. list-table::
   :header-rows: 1

   * - Patch
     - Gates
     - Spares
     - Farthest spare
     - Repeaters
   * - cones copied
     - 55
     - 81
     - 900 um
     - 18
   * - joins, decode kept
     - 25
     - 40
     - 516 um
     - 3

U1: the flow's route check on the change
----------------------------------------

With the patch's 222 nets unrouted and every other wire in place, the route check's router left 1,482 violations in
its first pass and ended with 336 nets changed. It found 7 antenna nets and repaired them with diodes, new cells that
a metal-only change may not add. On the 55-gate patch, setup read -2.493 ns and 132 pins were over the slew limit::

  [INFO FLW-0871] route check: 336 nets changed, 0 routing faults and 0 antenna nets left
  [INFO FLW-0873] after the route check: slew pins 132, capacitance pins 0, setup -2.493 ns, hold 0.087 ns

The router's first pass routes the new nets across the existing wires, and every later pass rips up and reroutes all
nets in a region with a violation. That is also why release 1.5's top route check changed 1,017 nets for 107 routed
(3,003 violations after its first pass).

M1 to M6: routing with the other nets held
------------------------------------------

``flow/lib/eco_metal.tcl`` routes the change's nets in the patch stage with every other signal net held as
obstructions (30,258 nets, 967,568 shapes).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - M1
     - every other net held
     - 12 shorts at the outputs of two used spares, under held Metal2 wires, and 1 antenna net
   * - M2
     - held nets at a fault released and the router called again
     - 42 faults: the router keeps the design that its first call read, so the released obstructions stayed
   * - M3
     - every net within 0.5 um of a changed net's pin released before routing
     - 422 nets released, more than U1 changed; stopped
   * - M4
     - the nets over a used spare's output released (16 nets)
     - 143 nets routed, 0 faults, 1 antenna net (``eco_repeater_10_net`` into ``spare_tile0_4_0_or2/B``, ratio 252
       on Metal4 against 200)
   * - M5
     - the last repeater beside its load
     - 0 faults, 1 antenna net (``eco_spare_tile1_2_1_nor2_Y``, 462 um into the repeater's ``buf_4`` input, 213)
   * - M6
     - metal-only repeater span 200 um
     - 21 spare ``buf_4`` repeaters, 41 nets over used spare outputs released, 190 nets routed, 0 faults, 1 antenna
       net (``eco_spare_tile1_4_0_or2_X`` into the repeater ``spare_tile1_2_0_buf4/A``, ratio 288 on Metal4)

The antenna repair with jumpers alone (``repair_antennas -jumper_only``) cleared none of these nets. The spare nearest
a repeater's ideal place can lie far from the line between driver and load, so a repeater did not bound the wire into
its own input.

M7: repeaters that split their segments
---------------------------------------

Each repeater became the free spare ``buf_4`` that keeps the longer of its two wires shortest (the wire from the
segment's start, and its share of the wire to the load), with a metal-only span of 250 um. Nine nets got repeaters,
35 nets over used spare outputs were released, and the change routed clean::

  [INFO FLW-0995] metal-only routing: 174 nets routed, 0 routing faults and 0 antenna nets left
  [INFO FLW-0871] route check: 0 nets changed, 0 routing faults and 0 antenna nets left
  [INFO FLW-0873] after the route check: slew pins 47, capacitance pins 0, setup 0.708 ns, hold 0.090 ns

The route check changed no net, so the change's nets are those it connects and the 35 beside the used spares'
outputs. Setup and hold are met on the route check's extraction, but 47 pins are over the 0.75 ns slew limit at the
slow corner, up to 1.34 ns. The worst are base nets that the patch reuses and that now also reach a far spare, such
as ``u_fec_stats/slips[1]`` (its ``sg13g2_dfrbpq`` output, 1.33 ns at its own loads) for
``spare_histogram_1_nand2/B``, and ``eco_17/Y``, a gate of release 1.5's patch, for ``spare_tile1_4_0_or2/A``
(1.05 ns). The stage's drive check gives a buffer only to the nets of new or spare drivers.

M8: drive buffers on reused base nets
-------------------------------------

A base net that gains loads on used spares now hands those loads to a spare ``buf_4`` when the slew at its loads on
placement parasitics passes 0.6 ns, as a new driver's net does. Eleven nets took one (``u_fec_stats`` slips and
``u_reg_file/read_lane[0]`` among them, 0.63 to 1.06 ns before), and with the nine repeaters the change used 20 of the
top's 29 spare ``buf_4`` cells. The routing left no fault but one antenna net::

  [INFO FLW-0995] metal-only routing: 199 nets routed, 0 routing faults and 1 antenna nets left

The net is ``eco_17_Y``, a gate of release 1.5's patch, into its drive buffer ``spare_tile1_5_1_buf4/A``: the free
spare buffer nearest the driver lay far from it, and the wire into its input read a ratio of 400 on Metal4. Only
three spare sets lie within 200 um of ``u_reg_file``, so once they are used a buffer "beside its driver" is not.

The trials so far keep one approach (the nearest free spare of each type, then buffers for reach) and move its
failure from antennas (M1 to M6) to slew (M7) and back to an antenna (M8). Left for the next trials: picking the
spares in the patch computation with each wire's slew and antenna reach as bounds, where every spare's place is known,
instead of repairing reach afterwards. Not run on any trial: fill, finishing, the fingerprint comparison and
sign-off.
