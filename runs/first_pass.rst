First full pass
===============

Both levels were taken from synthesis to GDS on this machine with eight flow threads and signed off as they came
out. The partition ran at commit 4b52a9c (run P6) and the top, with the routed partition's views, at commit 8a5b69b
(run T3). Nothing was mended by hand between the flow and sign-off.

Partition (P6)
--------------

The tree builder found seven clock nets, balanced the ungated ``clk_core`` branch against the gated ones with 13
delay buffers, and repair after the tree added 416 hold buffers (worst setup +0.05 ns and hold +0.04 ns with
placement parasitics). Global route converged with no overflow on 1.61 m of wire. The route stage took 72 minutes:
14 violations remained after the seventh iteration and cleared only in the eleventh, in passes of up to 20 minutes
each. Antenna repair after routing found nothing.

``signoff run signoff/agnel_channel.toml`` gave SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst u_err_flags/_2101_/B1 2.839 ns (at most 2.507)
                      port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.091614 ns, u_chan_ctrl/drop_split_q[16] to u_chan_ctrl/acc_rdata[29]
                      hold/func/fast_1p32V_m40C: -0.040702 ns, u_chan_ctrl/lock_losses[1] to u_chan_ctrl/lane_enable/SCD;
                      16 of 5416 endpoints miss, by 0.3331 ns in all
   FAIL  routing      shorts: 1 shorts: VDD to VSS on Metal5 at 42.000 188.845 um
   FAIL  lvs          shorts: 1 shorts: VDD [u_upat_lock/fanout2777/VDD] with VSS
   PASS  drc          3 of 3 items passed
   PASS  ir           drop/VSS: 0.070167 % (at most 1.5)

Equivalence to the synthesized netlist and to the RTL, crossings, antennas, the power grid, IR drop, clocks (skew
0.54 ns, port skew 0.30 ns at the slow corner), gate-level simulation of every bench run, mutants and coverage all
passed. The power on the workload run is 15.5 mW at the typical corner.

Causes, read from the reports:

- The short is one stacked via of the core grid from a VDD rail to a VDD TopMetal1 strap, whose Metal5 landing
  overlaps a VSS strap of the Metal5 grid. The grid's offset places a strap's centre, and the grid starts with its
  VSS strap, so the straps stood 0.76 row heights off the rails and each touched the rail beside it. P7 centred them
  on rails but still started with VSS, which put every strap over a rail of the other net and left the same short.
  P8 starts the grid with VDD, and the short is gone.
- The scan ports connect straight to the first and last flops of their chains: the chains are stitched after the
  flow buffers the ports.
- The hold misses are shift paths into SCD pins at the fast corner. Repair after the tree left +0.04 ns with
  placement parasitics, and routing took another 0.08 ns.
- The setup miss is an access read path, from a drop count register to the read data register.
- The six slew misses are on three two-pin nets of ``u_err_flags``, each driven by an ``sg13g2_nor3_1`` across
  about 445 um (``_2100_`` at x 483 um to ``_2101_`` at x 928 um).

Top (T3)
--------

The top ran from placement to global route at commit 8a5b69b, with the partition's views from P6. Detailed routing
and finishing ran with the settings of commit 8781d3f, which bounds detailed routing at its fourth pass. The trunk
script placed nine buffers and the tap, and the tree builder worked below them; repair after the tree added 430 hold
buffers (worst setup +0.61 ns and hold +0.04 ns with placement parasitics). 804 diodes went on the partitions' nets.
Global route ended with 1,335 overflow, all over the log SRAM column (``agnel_ed_global_route.rst``), on 3.30 m of
wire.

Detailed routing went from 25,839 violations after its first pass to 884 after its fourth. Antenna repair after
routing then inserted 522 diodes, and its reroutes, again bounded at four passes each, ended with 1,458 violations
and no antenna fault in the router's check:

.. code-block:: text

   Short          Metal2   486      Metal Spacing  Metal2   482
   Short          Metal5   439      Metal Spacing  Metal3    12
   Short          Metal3    22      other             17

The Metal2 faults lie in the middle of the strip (x 1,500 to 1,700 um, y 900 to 1,500 um), where the top keeps Metal2
at 85% of its tracks for global route (adjustment 0.15). That setting was made for the north-south demand of T1 and T2,
which the scan order fix cut by two thirds. The Metal5 shorts lie over the log SRAM column, where the west partitions'
nets cross.

The final report stopped in its power grid check (PSM-0069: ``clk_trunk_west_south``, ``clk_trunk_branch_south`` and
``clk_trunk_east_south`` unconnected on VDD). The trunk script placed every buffer at R0, and the south branch stands
on MX rows, so these three buffers have their supply pins on the other net's rails. The database, netlist, SPEF and
SDC of ``6_final`` had been written before the stop. The GDS was then merged by ``make do-gds`` with the partition's
GDS given on the command line, because ``flow/agnel_ed/config.mk`` did not name it (fixed in the configuration for
the next pass).

``signoff run signoff/agnel_ed.toml`` ran in two parts side by side, every check but ``drc`` in one run and ``drc``
in another, each with its own output folder. The first part gave SIGNOFF FAIL with 18 checks passed:

.. code-block:: text

   FAIL  gatesim      fails from ones: agnel_sram_2p.sv:56: Assertion failed in agnel_ed_tb.dut.u_u_ch0.u_hist_pos_ram
   FAIL  structure    unread_input: paddr[0], paddr[1], penable
   FAIL  crossings    unlisted/func: 92 crossings with no [[crossing]] entry
   FAIL  grid         connected/VDD: clk_trunk_west_south/VDD, clk_trunk_branch_south/VDD, clk_trunk_east_south/VDD
   FAIL  routing      shorts: 145 shorts; rules/Short/Metal5: 139, rules/Short/Metal2: 39, rules/Metal_Spacing/Metal2: 34
   ERROR ir           drop/VDD: VDD is not in one piece; see the check grid
   FAIL  lvs          shorts: 46 shorts
   FAIL  slack        setup/func/slow_1p08V_125C: -0.62082 ns, u_event_log/read_done to u_reg_file/host_rdata[4]
                      hold/func/fast_1p32V_m40C: -0.066328 ns, scan_in[51] to u_fec_stats/histogram[0][379]/SCD
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.81937 ns (at most 0.5), u_tx_stage/tx_out[45]
   FAIL  electrical   slew: 65 pins over; capacitance: 60 pins over, worst u_tx_stage/tx_out[85] 437.2 fF (at most 300)
   FAIL  levels       agnel_channel: build/signoff/agnel_channel/report.json says FAIL
   PASS  bench, antenna, equiv, rtl, mutants, coverage, power (93.1 mW), macros, sdc, constrained, exceptions, corners

The second part, ``--only drc``, had not finished when this record was committed.

The project's own checks on T3 with P6:

.. code-block:: text

   make scan-shift LEVEL=agnel_ed   SCAN SHIFT PASS, 56 chains, lengths 95 to 319
   make reset-x                     2 passed, 0 failed
   make clock-report                PASS trunk arrival, 0.49 ns (top gates and tap) to 1.784 ns (u_ch0 histogram gate)
                                    PASS partition pin spread 0.071 ns, clk_core insertion 3.116 ns
                                    PASS clk_core skew within each partition 0.535 ns, clk_rx insertion 1.20 to 1.59 ns
                                    PASS clk_core flops behind a gate 0.883
                                    FAIL clk_core skew block 1.656 ns (limit 0.8)
   make flat-timing                 FAIL setup slow/func -0.228 ns (7 endpoints), hold fast/func -0.113 ns (222 endpoints)
   make utilization                 partition 62.1% of its core (56.5% without buffers), top 61.6% of the corridor

Trunk arrival at every gate and at the ungated tap, from ``build/reports/trunk_arrival.rpt`` of ``make clock-report``
(slow corner, functional mode, flat with both levels' extraction):

.. code-block:: text

   regional gate or tap                         pin   arrival ns   limit ns
   u_ch0/u_datapath_gate/u_cell                 CLK        1.216       1.80
   u_ch0/u_histogram_gate/u_cell                CLK        1.784       1.80
   u_ch1/u_datapath_gate/u_cell                 CLK        1.133       1.80
   u_ch1/u_histogram_gate/u_cell                CLK        1.700       1.80
   u_ch2/u_datapath_gate/u_cell                 CLK        1.112       1.80
   u_ch2/u_histogram_gate/u_cell                CLK        1.680       1.80
   u_ch3/u_datapath_gate/u_cell                 CLK        1.091       1.80
   u_ch3/u_histogram_gate/u_cell                CLK        1.658       1.80
   u_cw_gate/u_cell                             CLK        0.490       1.80
   u_reg_gate/u_cell                            CLK        0.490       1.80
   clk_trunk_tap_ungated                        A          0.490       1.80

In P6 the partition's gates were placed 470 and 770 um from its clock pin, which is why the histogram gates come
within 0.02 ns of the limit. From P7 on they stand beside the pin.

The flat figures differ from the sign-off ones because the flat run reads the flow's own extraction and times paths
through the partitions, while sign-off times the top against the partition's Liberty view. The block skew and the
boundary hold misses have one cause: the top's own sinks hang off ``clk_trunk_center`` and arrive 1.46 to 2.59 ns
after the clock pin, while the partitions' sinks arrive 2.46 to 3.12 ns after it, behind the trunk's two further
stages and the partition's own tree of about 2.0 ns. The top's sinks also spread by 1.13 ns among themselves, since the
tree builder does not balance the trees of the two gates and the ungated tap, which it builds as separate roots. The
same shows as the port skew of the top's ``tx_stage`` flops.

What each miss asks for:

- The SRAM wrapper's collision check fired from the all-ones start before reset: it now starts once both enables
  have been low together (commit d528d8c, RTL only, the netlist unchanged).
- The trunk buffers take their row's orientation (commit 8781d3f).
- The top's taps need delay to meet the partitions' latency, so that both sides of the boundary and the top's port
  flops share one leaf latency.
- With the scan fix, the top no longer needs Metal2 kept for north-south demand, and global route can return to the
  flow's adjustments, which leaves Metal2 to pin access. Repair after global route has to run again, with the
  SRAM column kept out of reach of its buffers.
- The top's crossings and the unread APB inputs need entries in its configuration.
- The placer put ``tx_stage`` at the north end beside ``tx_in``, so each of its 136 flops drives about 1.6 mm to its
  output buffer at the south edge (the capacitance misses). The plan puts it at mid-height, which a region would
  hold.

Partition again (P7, P8)
------------------------

The partition was run twice more, in a build folder of its own, with the fixes that P6 asked for: its gates fixed
beside the clock pin, buffered scan ports, the Metal5 straps centred on rails, repair margins of 0.15 ns for hold,
0.1 ns for setup and 20% for slew, and detailed routing bounded at 16 passes. P7 still had the strap order of P6
reversed; P8 is commit 200d381.

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P7
     - P8
   * - Route stage (detailed routing, antenna repair, fill)
     - 72 min, 0 violations
     - 34 min, 0 violations
     - 21 min, 0 violations
   * - Setup, slow corner
     - -0.092 ns
     - -0.061 ns
     - +0.144 ns
   * - Hold, fast corner
     - -0.041 ns, 16 endpoints
     - +0.059 ns
     - +0.052 ns
   * - clk_core skew in the partition (sign-off)
     - 0.54 ns
     - 0.40 ns
     - 0.39 ns
   * - Supply short
     - 1
     - 1
     - 0
   * - Slew, pins over
     - 6
     - 4
     - 4
   * - Unbuffered scan ports
     - 11
     - 0
     - 0

``signoff run`` on P8 passed 25 checks, DRC, LVS, IR drop (0.12%) and gate-level simulation among them. Its verdict
was FAIL only because the pending rows of P6 were still in place for misses that P8 no longer has (routing, lvs,
slack and the scan ports under electrical). With those rows removed, a rerun of those four checks on P8 gave PASS for
slack, routing and lvs and OPEN for electrical: the slew of four pins on two ``u_err_flags`` nets of 380 to 430 um (at
most 0.10 ns over) is the one miss left, and it is listed. The run's figures are recorded in
``signoff.csv``.

Next
----

The partition's fixes are in the flow and measured in P8. The top's second pass needs: the trunk buffers on their
rows' orientation (in the flow), delay at the top's taps so that its sinks meet the partitions' leaf latency,
``tx_stage`` held at mid-height, global route back at the flow's layer adjustments with repair after it kept off the
SRAM column, detailed routing to convergence, the top's crossings and unread inputs in its configuration, and an ECO
stage on the routed databases for what remains. It has to run on P8's views, since T3 used P6's.
