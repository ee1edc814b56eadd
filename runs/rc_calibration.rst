Wire figures for estimates against the extraction
=================================================

Until routing, the flow times its designs on wire parasitics that OpenROAD estimates from the platform's
``setRC.tcl``: per um of the placement's Steiner tree (``set_wire_rc``) after placement and the tree, and per um of
each layer (``set_layer_rc``) after global routing. The platform's file states a correlation on five other designs,
and it had not been compared with this project's extraction. This record compares them with the extraction of release 1.3's
build (partition run P16, top run T14), fits new figures, ``flow/lib/set_rc.tcl``, and shows their effect on the
same databases. No flow stage was run again.

Databases and commands
----------------------

Every figure below comes from the clean build of release 1.3 at c369518 (read only), with ``RC_WORK`` in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Use
     - Database and parasitics of each level
   * - extraction per layer, routed length
     - ``6_final.def`` and ``6_final.typ.spef`` (the kit's OpenRCX rules at nominal, ``flow/lib/extract.tcl``)
   * - Steiner length of the placement
     - ``4_cts.odb``, ``estimate_parasitics -placement`` with unit figures
   * - global route length per layer
     - ``5_1_grt.odb``, ``estimate_parasitics -global_routing`` with unit figures
   * - routed slews and arrivals
     - ``5_2_route.odb`` with ``5_4_eco_in.slow.spef`` (routed, ahead of the ECO stage), and ``6_final.odb`` with
       ``6_final.slow.spef``
   * - estimated slews and arrivals
     - ``4_cts.odb`` on placement parasitics, with ``setRC.tcl`` and with ``set_rc.tcl``

The commands were ``make rc-calibration``, ``make rc-effect`` and ``make rc-calibration-negative``, each with
``RC_BUILD`` set to that build (``scripts/rc_calibration.mk``). The first writes ``flow/lib/set_rc.tcl``
with ``scripts/calibrate_rc.py`` from the sessions of ``flow/lib/calibrate_rc.tcl`` and takes about 40 s. Every
session times the slow corner only, with the flow platform's Liberty, the SRAMs' and, for the top, P16's view.

Extraction per layer
--------------------

Each net's extracted capacitance (ground and coupling) and resistance were fitted, by least squares over all routed
nets, to its routed length on each layer and its via count. Resistance is fitted exactly (R2 1.000): 0.44 ohm/um on
every layer from Metal2 to Metal5 and 20 ohm a via, the technology LEF's via figure. No signal wire is on Metal1 or
TopMetal1 at either level. Capacitance depends on the level's density.

.. list-table::
   :header-rows: 1

   * - fF/um of routed wire, nominal
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - R2
   * - P16 signal nets (23,076)
     - 0.123
     - 0.155
     - 0.133
     - 0.160
     - 0.969
   * - T14 signal nets (29,346)
     - 0.157
     - 0.176
     - 0.168
     - 0.144
     - 0.981
   * - P16 clock nets (570)
     - 0.107
     - 0.132
     - 0.139
     - 0.084
     - 0.955
   * - T14 clock nets (873)
     - 0.120
     - 0.176
     - 0.141
     - 0.101
     - 0.957

The clock nets with a non-default rule, the tree's upper levels (``CTS_NDR_*``, double spacing) and the top's
trunk (``clock_trunk``, 0.4 um wide), read 0.10 to 0.13 fF/um of routed wire, and the default-rule clock nets 0.159
(P16) and 0.172 fF/um (T14).

The platform gives 2.54, 1.54, 0.63 and 0.68 ohm/um on Metal2 to Metal5, 2 ohm a via, and 2.07 ohm/um for signal
and 2.49 ohm/um for clock wires on placement. Its capacitance (0.173 fF/um signal, 0.145 fF/um clock) holds for
every corner, while the extraction's slow corner is the nominal capacitance times 1.12.

Routed against Steiner length
-----------------------------

22,898 of P16's 23,076 routed signal nets and 29,344 of T14's 29,346 have the same pins in ``4_cts.odb`` and
``6_final``, antenna diodes aside, and all clock nets do. Their routed length over their Steiner length:

.. list-table::
   :header-rows: 1

   * - Nets
     - Median
     - p10 to p90
     - Range
     - Sum over sum
   * - P16 signal
     - 1.034
     - 0.845 to 1.372
     - 0.16 to 16.4
     - 1.056
   * - T14 signal
     - 1.028
     - 0.860 to 1.294
     - 0.15 to 16.3
     - 1.059
   * - T14 signal, 200 um and over (3,258)
     - 1.021
     - 0.998 to 1.152
     - 0.76 to 2.43
     - 1.060
   * - P16 clock
     - 1.030
     - 0.963 to 1.148
     - 0.69 to 1.52
     - 1.035
   * - T14 clock
     - 1.036
     - 0.955 to 1.139
     - 0.42 to 2.25
     - 1.037

Ratios under 1 are short nets, where the router reaches a pin's shape short of the point that the Steiner tree
connects. Against the Steiner tree, a net's
extracted capacitance reads 0.176 fF/um (P16) and 0.189 fF/um (T14) for signal nets and 0.150 and 0.170 fF/um for
clock nets. The resistance from driver to load, over the loads 100 um and more away, reads 1.36 and 1.08 ohm/um for
signal and 1.09 and 1.21 ohm/um for clock nets, since each path carries 140 to 190 ohm of vias.

New figures
-----------

The estimator has no detour or via term of its own, so ``set_wire_rc`` carries both: its capacitance is each net's
extracted capacitance fitted over its Steiner length, and its resistance the driver-to-load resistance fitted over
the Steiner path, both pooled over the two levels. ``set_layer_rc`` is fitted to the global route's length on each
layer, because the global route runs 1.6 times as much Metal2 as detailed routing and about the same on Metal3 to
Metal5. Capacitance is nominal, and the file scales it by 1.12 and 0.88 where the session has the slow and fast
corners, as the extraction does.

.. list-table::
   :header-rows: 1

   * - Figure (nominal)
     - ``setRC.tcl``
     - ``set_rc.tcl``
   * - ``set_wire_rc -signal``
     - 2.07 ohm/um, 0.173 fF/um
     - 1.14 ohm/um, 0.186 fF/um
   * - ``set_wire_rc -clock``
     - 2.49 ohm/um, 0.145 fF/um
     - 1.16 ohm/um, 0.163 fF/um
   * - ``set_layer_rc`` Metal2
     - 2.54 ohm/um, 0.169 fF/um
     - 0.27 ohm/um, 0.137 fF/um
   * - ``set_layer_rc`` Metal3
     - 1.54 ohm/um, 0.183 fF/um
     - 0.45 ohm/um, 0.171 fF/um
   * - ``set_layer_rc`` Metal4
     - 0.63 ohm/um, 0.166 fF/um
     - 0.43 ohm/um, 0.178 fF/um
   * - ``set_layer_rc`` Metal5
     - 0.68 ohm/um, 0.086 fF/um
     - 0.42 ohm/um, 0.171 fF/um
   * - Via1 to Via4
     - 2 ohm
     - 20 ohm

Effect on T14
-------------

Ratios are routed (``5_2_route.odb``) over estimated (``4_cts.odb``) at the slow corner, on the pins and nets whose
driver and loads are the same in both. The data pins' slews:

.. list-table::
   :header-rows: 1

   * - Pins
     - ``setRC.tcl``: median (p10 to p90, range)
     - ``set_rc.tcl``
   * - slowest 300 routed (0.475 to 0.909 ns)
     - 1.467 (1.300 to 1.881, 0.905 to 2.625)
     - 1.289 (1.131 to 1.646, 0.768 to 2.263)
   * - slowest 300 on the estimate
     - 1.149 (0.928 to 1.302, 0.465 to 1.972)
     - 1.041 (0.883 to 1.181, 0.724 to 1.697)
   * - over 0.75 ns routed (9 pins on 3 nets)
     - 2.337 (2.287 to 2.625)
     - 2.004 (1.975 to 2.263)
   * - over 0.375 ns on the estimate
     - 1.021 (68 pins, 0.465 to 1.339)
     - 1.038 (1,459 pins, p90 1.213, p99 1.58, 0.498 to 2.263)
   * - clock pins of cells (5,426)
     - 1.062 (0.996 to 1.165)
     - 0.987 (0.926 to 1.067)

T14's slowest routed pins read nearly T11's median (1.467 against 1.49). Ranked by routed slew, the 300 pins lie on
102 nets routed a median 1.28 times their Steiner length, so that ranking keeps part of the detour, while the ranking by
estimate, the one the repair sees, is centred at 1.04 with the new figures. On ``6_final`` the ECO stage has mended
the pins over the limit, and the slowest 300 read 1.426 before and 1.250 after. The signal resistance barely
matters for these slews: by hand, with only ``set_wire_rc -signal`` changed on the platform's file, 0.5 to
2.07 ohm/um moved the median of the slowest 300 routed by 0.04 at most.

The partition output nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - ``setRC.tcl``: median (p10 to p90, range)
     - ``set_rc.tcl``
   * - unbuffered (289), worst of pin and loads over the pin's estimate
     - 1.067 (0.798 to 1.361, 0.671 to 2.142)
     - 0.989 (0.721 to 1.171, 0.607 to 1.816)
   * - buffered by ``partition_outputs.tcl`` (55), partition pin
     - 1.025 (0.917 to 1.088, 0.856 to 1.266)
     - 1.012 (0.868 to 1.054, 0.793 to 1.197)
   * - buffered, the buffer's loads
     - 1.031 (0.826 to 1.490, 0.490 to 1.584)
     - 1.013 (0.860 to 1.433, 0.599 to 1.616)

The worst unbuffered net is ``u_ch2/acc_ack`` at 0.680 ns routed, 0.317 ns before and 0.376 ns after, on a wire
routed 1.67 times its Steiner length.

The balance stage ahead of each partition clock pin (``buf_2``), rising edge, in ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Stage, ``setRC.tcl``
     - Stage, ``set_rc.tcl``
     - Stage, routed
     - Pin, ``setRC.tcl``
     - Pin, ``set_rc.tcl``
     - Pin, routed
   * - ``u_ch0/clk_core``
     - 0.218
     - 0.232
     - 0.185
     - 1.119
     - 1.092
     - 1.013
   * - ``u_ch1/clk_core``
     - 0.218
     - 0.231
     - 0.189
     - 1.118
     - 1.091
     - 0.995
   * - ``u_ch2/clk_core``
     - 0.142
     - 0.145
     - 0.147
     - 1.059
     - 1.020
     - 0.966
   * - ``u_ch3/clk_core``
     - 0.142
     - 0.145
     - 0.145
     - 1.061
     - 1.021
     - 0.985

``balance.tcl`` inserts each stage at the partition pin and reads it there. In ``4_cts.odb`` the stages of
``u_ch0`` and ``u_ch1`` stand 188 um east of their pins, where legalization put them, with 190 um of Steiner wire
to the pin. T14's log reads the pins at 1.066 ns when the stage was taken, and the same platform figures read
1.119 ns once it was legalized. Routed, the stages' output nets to ``u_ch0`` and ``u_ch1`` run on the trunk's wide
rule, mostly on Metal5, at 0.086 and 0.089 fF/um (18.1 and 19.6 fF nominal in ``6_final.typ.spef``), and the
trunk's 24 nets at 0.127 fF/um, which the single clock figure (0.163 fF/um) overstates. The estimate of a stage's routed delay is
therefore set by where the stage lands, not by the figures per um.

Estimates from the global route (``5_1_grt.odb``) against the routed extraction, nets of 10 fF and more:

.. list-table::
   :header-rows: 1

   * - Level
     - ``setRC.tcl``: median (p10 to p90), sum over sum
     - ``set_rc.tcl``
   * - P16 (6,219 nets)
     - 0.938 (0.744 to 1.590), 1.099
     - 0.896 (0.722 to 1.117), 0.923
   * - T14 (10,064 nets)
     - 1.049 (0.832 to 1.365), 1.160
     - 1.019 (0.818 to 1.194), 1.017

With the pooled figures the partition reads about 8% high (the slowest 300 data pins on its estimate 0.916, against
1.045 with the platform's figures), and the top about 4% high.

Proposed settings
-----------------

These hold with ``set_rc.tcl`` in the flow, for example as ``LAYER_PARASITICS_FILE``, which ORFS's ``load.tcl``
and ``open.tcl`` source in place of the platform's file. With the platform's figures the present values stay.

.. list-table::
   :header-rows: 1

   * - Setting
     - Now
     - Proposed
     - Derivation
   * - ``CTS_SLEW_MARGIN``
     - 50
     - 40
     - Over the 1,459 pins of T14's tree that ``set_rc.tcl`` reads over 0.375 ns, the pins a 50% repair would
       work on, routed over estimated is 1.038 median, 1.213 at p90 and 1.58 at p99. A 40% margin covers 1/0.6 = 1.67. The 13 pins above it lie on five nets routed 1.67 to
       2.38 times their Steiner length (``acc_wdata[37]``, ``[38]``, ``[41]``, ``[45]`` and ``acc_ack[2]``, each
       with a diode that ``pre_global_route.tcl`` adds after the tree), which no figure per um predicts. The ECO
       stage mends them, as it mended T14's 9 pins over the limit.
   * - ``BALANCE_PARTITION_PIN_MAX``
     - 1.10
     - 1.10
     - With either file the stage's estimate is within 5 ps of its routed delay where the stage stands at its
       pin (``u_ch2``, ``u_ch3``) and 0.03 to 0.05 ns over it where legalization moved it (``u_ch0``, ``u_ch1``),
       and the pins arrive 0.04 to 0.10 ns earlier routed than ``set_rc.tcl`` reads them. T13's database was not
       at hand, but its difference (0.23 ns estimated, 0.32 ns routed) is of the size that a stage moved away
       from its pin after ``balance.tcl`` has read it adds on T14, which no figure per um changes, so the limit
       keeps its margin. The clock report of the same build (``reports/trunk_arrival.rpt``) reads the histogram
       gates 0.617 to 0.650 ns after the pins' routed arrival here, which allows a routed pin arrival of
       1.15 ns under the 1.8 ns target.
   * - ``PARTITION_OUTPUT_SLEW``
     - 0.45
     - 0.50
     - The rule of ``route.mk`` keeps the routed nets 20% under the 0.75 ns limit. Over the unbuffered nets, routed
       over estimated is 1.171 at p90 with ``set_rc.tcl``, so 0.6 / 1.171 = 0.51. The same rule on the platform's
       p90 (1.361) gives 0.44, the present value. Above p90 the nets are routed around the partitions, as
       ``u_ch2/acc_ack``, and read far under any threshold on the estimate.

After: release 1.4's runs
-------------------------

The flow reads ``set_rc.tcl`` as ``LAYER_PARASITICS_FILE`` (``flow/common.mk``) with the proposed settings since
release 1.4's first full run. Release 1.4's closing run (P19, T17) fitted the figures again on its own build, within
4% of this file, and ``make rc-effect`` there gives the slowest 300 routed top pins 1.301 times their calibrated
estimate (T14: 1.289), the unbuffered partition outputs 1.177 at p90 (T14: 1.171), and the partition pins 0.995 to
1.022 ns routed under the 1.10 ns limit; 13 pins were over 0.75 ns before the ECO stage and none at sign-off
(``release_1_4_closing_run.rst``, section Calibration, before and after).

Not done
--------

Before release 1.4's first full run no flow stage was run with ``set_rc.tcl``. The tree builder, ``clock_slew.tcl`` (``CLOCK_SLEW_TARGET``), repair and
``balance.tcl`` read the clock figure, which falls from 2.49 to 1.16 ohm/um and rises from 0.145 to 0.182 fF/um at
the slow corner, so the tree and its buffers will change, and only a run shows by how much. The hold margins
(``HOLD_SLACK_MARGIN``) and the partition's repair margins were not examined, nor the fast corner's figures beyond
their scale. One file serves both levels, and the partition reads about 8% high with it. ORFS's detailed
placement step sources the platform's ``setRC.tcl`` itself, and so do
``flow/lib/abstract.tcl``, ``scripts/power_estimate.tcl`` and ``scripts/estimated_views.tcl``. The platform's
``SET_RC_TCL`` variable is read by none of ORFS's scripts.
