Release 1.4, first full run
===========================

The first full run of the release 1.4 flow built the partition as P17 and the top as T15 on the RTL of release 1.3,
with 8 threads, in one build folder. The partition was built at 99b1be2. The top's floorplan then stopped on
PDN-0233, and the top was built at 2648c36 with ``flow/lib/fill_feol.py`` of e74234d after its finishing had stopped
once more. The bench of that checkout already held the short-receive-reset section, which this RTL fails, so
sign-off's bench and the checks that rest on it (gatesim, coverage, mutants, faults) fail at both levels. This run is
a development run of the layout flow, not a closing run.

Faults found and fixed
----------------------

The partition's abstract carried its TopMetal2 fill bands as obstructions. With them, the grid generator cut the
top's TopMetal2 straps over every partition and left the north partitions' macro grids empty::

    [WARNING PDN-0232] The grid "partition - u_ch1" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

The abstract now has no TopMetal2 obstruction, and the top's fill stage keeps its TopMetal2 fill off the partitions'
outlines (``FILL_MACRO_KEEPOUT``, 2648c36). The kit's Activ filler then placed nothing at the top, because the streamed
metal fill comes as one cell over the whole die (``agnel_ed_DEF_FILL``), which ``fill_feol.py`` took for a macro and
covered with a no-fill box (fixed in e74234d: 21,868 fill cells in the channels and margins). Sign-off's routing check
of T15 found metal fill on the unread port ``paddr[0]`` (``shorts: metal fill to paddr[0] on Metal4 at 1325.280
1798.700 um``), since ``density_fill`` does not see a port without a wire; the fill stage now keeps clear of every port
pin (22facb7), which on T15's routed database leaves no fill within 0.42 um of ``paddr[0]``. That fix has not been
through a full run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P17 / T15
     - P16 / T14 (release 1.3)
   * - Partition setup and hold, sign-off
     - +0.104 ns, +0.062 ns
     - +0.245 ns, +0.062 ns
   * - Partition power, typical corner
     - 10.12 mW
     - 10.15 mW
   * - Partition cell area, placed cells
     - 374,855 um2, 24,138
     - 365,906 um2, 23,615
   * - Decap cells, metal fill shapes
     - 21,601 and 205,379 (partition), 25,405 and 359,443 (top)
     - none
   * - Spares
     - 336 cells in 28 sets (partition), 348 in 29 (top)
     - none
   * - Partition density, sign-off ``drc`` with the density rules
     - pass; Metal2 36.6% over the partition, lowest window 31.1% (``excerpts/release_1_4_p17_density.txt``)
     - not checked
   * - Clock report
     - all 28 targets met; trunk arrival up to 1.784 ns, block skew 0.643 ns
     - all met; trunk arrival up to 1.660 ns, block skew 0.615 ns
   * - ``make fill-effect`` (fill grounded)
     - pass; setup +0.026 ns, trunk arrival up to 1.798 ns (``excerpts/release_1_4_t15_fill_effect.txt``)
     - no fill
   * - Current density (``make em``'s script)
     - partition 0.853 (clock, Via2); top 1.468, over the limit, on ``clk_trunk_center_out``
     - 0.80 and 0.88
   * - Top global route overflow
     - 3
     - 0
   * - Top sign-off, layout and timing checks
     - slack, clocks, power, IR pass; electrical fails (3 pins at 0.775 ns, one partition output net); routing fails
       (the ``paddr[0]`` short); lvs could not judge the partition until the partition's own ``drc`` and ``lvs`` ran
       again
     - SIGNOFF PASS

The current density check fails at the top. The trunk's centre stage drives 230 fF through one wire and a single-cut
Via1 at its output pin, 587 uA rms against 400 uA (``excerpts/release_1_4_t15_em.txt``). T14 split the same net into
two wires at the pin. The trunk's driver pins need double-cut vias, or the stage needs a second driver. The electrical
miss is the net from a partition output pin to its buffer beside the pin, with the antenna diode on it, which the ECO
stage cannot mend from outside the partition. It is the first run with ``PARTITION_OUTPUT_SLEW`` at 0.50 ns.

Not run on this build: ``make em-negative``, ``make rc-calibration`` and its negative case, ``make scan-shift``,
``make reset-x``, ``make utilization``, and the release runs. The top's density report was still running when this
record was written.
