Top global route: the corridor runs out of vertical tracks
==========================================================

Global routing of the placed top did not converge. The first flow stopped it after 25 minutes of extra
iterations. The same result came from the placement of the current top RTL, with the partition as its abstract
and the flow's layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          111297        197747          177.68%             1 / 27 / 123629
   Metal3          203581         97937           48.11%             4 /  2 / 4231
   Metal4          276691        287131          103.77%             1 / 20 / 108398
   Metal5          339457         61170           18.02%             7 /  1 / 4602
   Total           931026        643985           69.17%            13 / 50 / 240860

Cause
-----

The congestion map shows no hot spot. The whole strip between the log SRAMs and the east partitions is over
capacity, while the channels, the margins and the ends of the corridor are not. The overflow is on the two
vertical layers only. Metal3 is half used and Metal5 a fifth.

The strip is about 520 um wide and 1,750 um tall, and the units stand in it in bands from south to north
(event queues, lane assembly and codeword queues, log SRAM ports, codeword histogram, APB slave and
transmit register). The placed nets span 3.56 m north-south against 1.44 m east-west, and 3,350 nets that
span more than 400 um carry 2.70 m of the vertical length. They are the partitions' boundary signals, the
transmit bus, the event records on their way to both log SRAMs and the register file's access data. That
vertical length is about what Metal2 and Metal4 together hold over the strip with no adjustment at all. The
SRAM column leaves only Metal5 free, which runs east-west, and the partitions block every signal layer, so no
other area can take the north-south wires.

Lower adjustments on the vertical layers alone (0.15 on Metal2, 0.05 on Metal4) halved the first overflow to
132,500, and 14 extra iterations in 17 minutes did not remove it. Placement density (0.55 against 0.65) spread
the same demand over the strip and lengthened it by 7%.

Attempts
--------

The top keeps most of the vertical tracks (``ROUTING_LAYER_ADJUSTMENTS`` in ``flow/agnel_ed/config.mk``: 0.15, 0.5,
0.05 and 0.15 on Metal2 to Metal5), and the partition keeps its own. This is in the flow (commit e29d9ac).

As an experiment only, the corridor was also taken at 38% utilization in place of 50%. The outline keeps the 1.7 : 1
die, which grows from 3,063 x 1,799 um to 3,213 x 1,890 um. The corridor widens from 667 um to 834 um, and every
partition grows from 858 um to 903 um tall at 51.6% utilization. That relaxes the specification's starting utilization
of 50% at the top and 54% in the partitions, so it is not adopted: ``flow/outline.tcl`` stays at 50% and 54%, and the
experiment only measures how much corridor width the present north-south wiring would need.

Result
------

Global route of the top placed in the wider corridor (the experiment), with the same RTL and the partition's views from its own
placement, before extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          363351        214864           59.13%             0 / 12 / 31975
   Metal3          262399         98643           37.59%             2 /  1 / 607
   Metal4          416147        222810           53.54%             1 /  8 / 24821
   Metal5          443280         55474           12.51%             5 /  1 / 2713
   Total          1485177        591791           39.85%             8 / 22 / 60116

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor
     - Vertical capacity
     - Vertical demand
     - First overflow
     - Wire
   * - planned outline, stock adjustments
     - 667 um, 50%
     - 387,988
     - 484,878
     - 240,860
     - 5.29 m
   * - planned outline, vertical layers kept
     - 667 um, 50%
     - 594,139
     - 484,971
     - 132,500
     - 5.27 m
   * - wider corridor, vertical layers kept
     - 834 um, 38%
     - 779,498
     - 437,674
     - 60,116
     - 4.90 m

The map of the new run shows what is left. Metal2 and Metal4 are still full over the middle half of the
corridor's height, while its north and south quarters are lightly used.

A lower target density (0.50) spread the cells over more of the height, but the middle band stayed full,
because it is where the units' wires meet rather than where the cells crowd. Its first overflow was 66,177 and
its wire 5.31 m, both worse, so the density was left at the platform's 0.65.

With extra iterations, global route of the new placement was stopped in the 15th of its 50 iterations (24
minutes) without a final report. A global route with no overflow is therefore not shown yet. The remaining
overflow asks for less north-south wire in the middle band (the codeword histogram and the event records
meeting the register file there). That is the next attempt, in the RTL and the corridor's floorplan, since a wider
corridor relaxes the starting utilization. The top's global route stays open in ``signoff/pending``.

Not run: detailed routing, so neither the runtime effect of the lower Metal2 adjustment on pin access nor the
DRC count is known. The partition was rebuilt in the new outline through placement only.
