Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row below is a
fault that they showed with a concrete case, the fix that the plan and the specification now carry, and the testbench
run or flow run that covers it. Rows 17 to 19 come from a second review of the revised plan, and their fixes are
part of Interface. Rows 20 to 27 come from a review of the changes that followed. Rows 22 and 25 to 27 were fixed
after RTL freeze, each with a bench section that fails on the RTL before the fix (commit 7e21ad9). The last column names the run that covers a row, not its result. Testbench runs are named as in
Top-level testbench, section Checks, and "first full pass" marks a flow run that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The ungated ``clk_core`` loads (elastic buffer core side, boundary and enable flops, reset synchronizers,
       ``tx_stage``) had no built tree. They clocked at about 1.8 ns against about 5.1 ns at the gated leaves, about
       3 ns of skew against the 0.6 and 0.8 ns targets, with hold padding on every ungated-to-gated path and removal
       failures.
     - serious
     - Every ungated root gets a built tree balanced to the gated leaves: each partition's ungated branch, the top's
       ungated tap, ``clk_rx`` at both levels and ``pclk``.
     - Flat clock report over all ``clk_core`` sinks and fast-corner hold, both in the first full pass. Scan shift
       simulation.
   * - 2
     - An idle lane receives one word. The buffer reads it on an edge whose datapath enable was registered from the
       older pointer. Stage 1 is not clocked and the word is lost, or with the opposite choice a lone word is read
       twice.
     - serious
     - Word-available is computed from settled synchronizer values including the read under way, and registered. The
       buffer reads only on an edge whose registered enable is set.
     - ``bursty``: bursts and single words with idle gaps, every offered word checked exactly once.
   * - 3
     - A clear or relock pulse to an idle lane lands in a boundary register behind the stopped datapath gate and is
       never sampled. At the top, events arriving after a gap land in the stopped codeword-and-log region, and at 75%
       load one in three is lost.
     - serious
     - Every boundary input register at both levels is ungated. A captured command, access or event opens its region
       for the next edge and a pending bit holds it open. Gated valid flags are cleared by a clocked edge before the
       region stops.
     - ``bursty``: clear, relock and configuration commands and accesses to idle lanes, then codewords over gaps
       against the model.
   * - 4
     - Histogram requests for bins b, c, b in consecutive cycles. The third reads b on the edge where the first writes
       it, is not adjacent and therefore not merged, and finds only c in flight. Bin b ends at old + 1 instead of
       old + 2.
     - serious
     - The increment stage selects among the captured read data and the bins and sums of the last two writes. A read
       whose bin is written on the same edge is not issued.
     - ``hist_merge``: bins hit as b,b,b, b,c,b and next-but-one on every word at full load, against the model.
   * - 5
     - Software polls a busy bin, and its port-B read meets the port-A write of that bin in one cycle, which is
       undefined on the macro while the kit's model returns the old data. A clear between an update's read and write is
       overwritten with old + 1. The event log has the same hazard.
     - serious
     - Host reads, writes and clears enter the update pipeline as requests and take part in forwarding. The log holds
       a host read of the address written in that cycle. The SRAM wrappers assert on a read and a write of one address
       in one cycle, and the assertion is to be seen to fire once on a deliberate collision.
     - ``hist_access``: polls and writes of busy bins, reads of the newest log record while the log fills, with the
       wrapper assertion live. The deliberate collision is the fault
       ``tests/faults/hist_read_write_collision.patch`` of ``signoff/agnel_channel.toml``: with it, run ``hist_merge``
       fails on the assertion (``signoff run ... --only faults`` on commit d7fd828).
   * - 6
     - With the pattern search stepping once per received word, a held word found at the last position needs 257
       pattern reads plus confirmation, over 256 words (over 1,024 at 8 rotations). A held word that recurs in the
       pattern stalls the search further, since scan and confirmation share one port.
     - serious
     - The search was first moved to every ``clk_core`` cycle and then replaced by the anchor search of row 18, whose
       bound is derived in the specification.
     - ``upat_last`` (anchor at the worst position) and ``upat_recurring`` (recurring words), each printing
       ``FIGURE upat_lock_words`` against the bound.
   * - 7
     - ``rst_core_n`` alone, with write pointer 13 and read pointer 10, resets only the read side. The receive side
       sees its synchronized read pointer jump several Gray bits at once (a false full), and after release the core
       sees 13 words in the plan's 8-word buffer. ``presetn`` alone leaves a request toggle that the core later
       performs as a phantom transfer.
     - serious
     - Either domain's reset clears both ends of each crossing (carried as in row 17), and a crossing resumes only when
       both ends are out of reset. Outstanding APB transfers end with ``pslverr``. Any drop clears lock.
     - ``reset_core``, ``reset_rx`` and ``reset_apb``: each reset alone in mid-traffic, with an access in the first
       cycle after each reset ends.
   * - 8
     - With lane 3 unlocked, lanes 0 to 2 deliver 2.35 M blocks/s each and no codeword completes. With 100 ppm
       between two lane clocks a 16-block queue overflows in about 68 ms, after which blocks of different codewords
       are paired or the top stalls.
     - serious
     - A full queue or a lock acquisition empties the queues, counts a slip and realigns the lanes. The mask is taken
       as in row 19. An enabled lane without traffic then causes repeated slips, and software disables such a lane.
     - ``fec_drift``: one enabled lane idle, then lane 1 about 1% fast, slips and histogram against the model.
   * - 9
     - A muted transmitter with its forwarded clock running gives an all-zero seed, a fixed point of every polynomial,
       so lock is declared and a dead lane reports no errors.
     - serious
     - An all-zero seed is refused, and four zero words while locked end lock.
     - ``zero_data``: all-zero words and refused seeds before lock in all four PRBS modes, zero words while locked.
   * - 10
     - Words offered during a lane's own reset cannot be counted, because the only ``clk_rx`` logic is in reset.
     - minor
     - Such words are neither accepted nor counted. Words dropped while only the core side is in reset are counted on
       ``clk_rx`` and the count crosses in Gray code.
     - ``reset_core`` and ``reset_rx``.
   * - 11
     - About 87% of a west partition's corridor edge faces the log SRAM column, whose obstructions cover Metal1 to
       Metal4. Pins on Metal3 cannot reach the strip, and the top's boundary registers cannot sit at the pins.
     - minor
     - Corridor-edge pins on Metal5 between the partition's own Metal5 straps, at least 10 um between a west partition
       and the log SRAMs, and the top's boundary registers in the strip with about 190 um of Metal5 counted in the
       top's 3.75 ns.
     - CI floorplan check (pin layer, keep-out). Global-route congestion at the crossing, first full pass.
   * - 12
     - The corridor's utilization was taken over the full die height and came to 51%, not 50%.
     - minor
     - The corridor area is taken between the core's north and south edges, about 480 x 1,654 um, for a die of
       about 2,880 x 1,694 um.
     - Outline derived again from the first synthesis (Floorplan and power). CI floorplan check.
   * - 13
     - The enable and transmit budgets left out uncertainty, derate and setup.
     - minor
     - About 3.7 ns for an enable and for the transmit input half, derived in Clocking.
     - Placed timing report by path group. The transmit paths are at the top, first full pass.
   * - 14
     - The SRAM clock-to-output was quoted low. The slow Liberty gives about 5.3 ns for the single-port macro and
       5.4 ns for the two-port macro.
     - minor
     - Corrected. The rule that outputs are captured at the macro's pins stands, with about 1.4 ns left beyond the
       macro.
     - SRAM read paths in the placed timing report by path group. The log SRAMs are at the top, first full pass.
   * - 15
     - With ``clk_rx`` at exactly 100 MHz, a measuring window not aligned to ``clk_rx`` edges gives 99.99 M words/s.
     - minor
     - The figure is measured over a whole number of ``clk_rx`` periods.
     - ``workload``, which prints ``FIGURE lane_mwords_per_s``.
   * - 16
     - The die width was read as having channels beside the corridor.
     - minor
     - The partitions abut the corridor, and the only channels are between stacked partitions.
     - CI floorplan check. Outline from the first synthesis.
   * - 17
     - With each crossing reset as a whole, ``rst_rx_n`` cleared ``clk_core`` flops (read pointer, word-available,
       datapath gate enable) asynchronously and released them unsynchronized to ``clk_core``. The core side could
       go metastable on release. ``rst_core_n`` likewise cleared ``pready`` and ``pslverr`` in the middle of a
       ``pclk`` cycle during an APB wait state.
     - serious
     - Each reset asserts asynchronously only in its own domain. Another domain receives it through a synchronizer and
       applies it as a synchronous clear. The pointer and toggle synchronizers into that domain have one stage more
       than the reset synchronizer, so the clear arrives first.
     - ``reset_core``, ``reset_rx`` and ``reset_apb``. The crossings check of ``signoff/agnel_channel.toml``, which
       showed on the synthesized partition that in functional mode each raw reset reaches only its own synchronizer
       (Clocking, section Resets and crossings). The same check at the top, first full pass.
   * - 18
     - The search held one received word and scanned the pattern for it. A held word that recurs in the pattern, for
       example in a long run of zero words, gives a candidate at each recurrence, and each must be confirmed on later
       words through the single pattern port. Lock is then not bounded by 256 words.
     - serious
     - One anchor word, chosen by software to occur once in the pattern, is compared with every received two-word
       window at ``ROTATIONS`` shifts per word. Lock takes at most (L+1) x 32 / ``ROTATIONS`` words, a product of at
       most 8,192.
     - ``upat_last`` and ``upat_recurring``.
   * - 19
     - Codewords were formed over the lanes that were enabled and locked. A lane that loses lock leaves the mask, so
       codewords of three lanes enter the histogram together with those of four, and the histogram no longer counts
       errored symbols per whole codeword.
     - serious
     - Codewords are formed over the mask of enabled lanes. A codeword containing a block checked while its lane was
       unlocked is counted in ``FEC_UNLOCKED`` and kept out of the histogram.
     - ``upat_recurring``: lane 2 loses lock and searches through noise while the others run.
   * - 20
     - A read whose answer is already on its way to ``pclk`` when ``rst_core_n`` asserts completed without
       ``pslverr`` and returned zero, because the held answer was reset. With ``presetn``, the core could carry out a
       transfer with the reset values of the held request.
     - serious
     - Held request and answer data carry no reset, so a transfer in flight completes with the values it was issued
       with. The exact rule for a transfer answered just before ``rst_core_n`` is in Interface, section Resets.
     - ``reset_core`` and ``reset_apb``, and a directed sweep of the reset time over an answer's window (run once on
       the RTL of commit 49c39aa, not part of the bench).
   * - 21
     - After a ``LANE_CTRL`` write, ``pclk`` stops and ``rst_core_n`` pulses. The core clears its last-seen request
       toggle, sees the held toggle after release as a new request and performs the write again.
     - serious
     - Each end takes over the far end's synchronized toggle on its release instead of assuming zero.
     - A directed test with ``pclk`` stopped across ``rst_core_n`` (run once on commit 49c39aa, not part of the bench).
       A bench run with a stopped clock is still to be added.
   * - 22
     - The reset clear and a changed pointer can leave their synchronizers on the same edge when the two resolve
       differently.
     - minor
     - Checked in the RTL and stated in Clocking, section Resets and crossings, with the registers it covers. The
       elastic buffer pointers and the APB toggles give the clear priority at both ends. The drop count's
       ``clk_core`` end first had no clear: ``drop_split_q`` and ``drop_parity`` loaded the count's return to zero as
       it resolved, and the base was zeroed by the receive reset notice two edges after ``rx_ready`` fell. With
       ``rx_ready`` or the drop count held one edge late, a simulation read 0xFFFFFFF0 and 16 in one cycle for a base
       of 16. ``drop_split_q``, the base and ``drop_parity`` are now cleared while ``rx_ready`` is low, with priority
       over the load, so ``DROPS`` reads the old value and then zero. For the test, ``agnel_sync`` takes in the
       testbench's model of late resolution (Clocking, section Resets and crossings).
     - ``reset_rx``, run with ``+sync_jitter`` and ``+sync_late=u_rx_ready_sync``, section drops across receive
       resets: receive resets of a lane with a nonzero drop count and, in every second phase, a nonzero base at many
       phases while ``DROPS`` is read back to back, then directed reads of lane 0's ``DROPS`` stepped a third of a
       ``clk_core`` cycle at a time across the reset's arrival, so that some read falls in the cycle after the late
       reset notice. The faults check of ``signoff/agnel_channel.toml`` applies the old RTL
       (``tests/faults/drop_count_late_clear.patch``), on which the run fails, and the directed reads alone fail on it
       too.
   * - 23
     - Interface did not give the receive-side windows around ``rst_core_n``: words accepted and lost uncounted in the
       first receive edges, and dropped and counted after release until the receive side sees it.
     - minor
     - Stated in Interface, section Resets, from the two-stage synchronizers. The word of the first ``clk_rxN`` edge
       after the assertion is accepted and lost uncounted, and so is the word of the second edge if the synchronizer
       resolves late. After the release the core side leaves reset on the second or third ``clk_core`` edge, and
       words are dropped and counted until the second or third ``clk_rxN`` edge after that, 1 to 3 edges at the
       nominal clocks and at most 5. A sweep of the reset phase saw 1 word accepted and 1 to 3 edges dropped.
     - Interface, section Resets. ``reset_core`` checks ``DROPS`` within 4 of the words offered while ``rst_core_n``
       was low, and the windows allow 1 fewer to 4 more. The sweep covered 120 phases at the nominal clocks (run once
       on commit 1c095ce, not part of the bench).
   * - 24
     - ``DROPS`` after drops, a clear, more drops and then ``rst_core_n`` counts from the last receive-side reset,
       because the core reset clears the base that the clear set.
     - minor
     - Stated in Interface, section Resets and the ``DROPS`` field, with no clear crossing added. The clear moves a
       base on the core side only, and ``rst_core_n`` zeroes the base while the count on ``clk_rx`` runs on. A
       directed run read 1,171 after 1,150 drops, a clear and 21 more drops across ``rst_core_n``.
     - Interface, section Resets. No test in the bench. The directed run was made on the partition (run once on
       commit 1c095ce, not part of the bench).
   * - 25
     - User-pattern restarts closer than about 24 ``clk_core`` cycles each hold the buffer's reads for six cycles
       and together overflow the sixteen-word buffer at nominal clocks.
     - minor
     - The reads are not held. The anchor and the five words after it are read while words go on, and the words
       checked during the load only fill the window. The buffer holds the nine words of steady flow at the closest
       restart spacing, about seven ``pclk`` cycles (Specification, section Elastic buffer depth).
     - ``bursty``, section restarts at the closest spacing: 64 back-to-back ``LANE_CTRL`` writes to a mode-4 lane
       receiving a word every ``clk_rx`` cycle, ``DROPS`` read as 0, then lock and exact counts.
   * - 26
     - A single anchor match declares lock, so unrelated data gives about 0.75 false locks a second at 32 rotations,
       each counting four heavy words, a lock loss and a slip at the top.
     - minor
     - A match is a candidate. The next word must equal its expected word in all 32 bits before lock is declared,
       and neither word is counted. A failed confirmation leaves no trace. ``LOCK_WORDS`` is still counted through
       the anchor word, so the lock bound is unchanged.
     - ``upat_recurring``, section anchor in unrelated data: the anchor inserted at a fixed shift into PRBS data and
       followed by words that do not continue the pattern, one of them a single bit off. The lane never locks.
   * - 27
     - The preceding bits of the first counted word after a user-pattern lock come from received bits of the anchor
       word that were never compared.
     - minor
     - The preceding bits always come from the checker's expected word. The first counted word follows the
       confirming word, so they come from its expected word E[t+1].
     - ``upat_last``, section errors beside the anchor: errors in the anchor word outside the compared slice and in
       the first bits of the next word. The preceding-bits histogram holds only bins of expected bits.

Review of the clock-buffer plan
-------------------------------

The clock-buffer plan of release 1.3 (Clocking, section Clock buffers) was reviewed against its trial figures on
P15's and T10's placements. Each row gives the case, the fix or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - Hold across the partition boundary is not budgeted. The plan gives each side 3.75 ns of setup, but a fast
       boundary flop clocked late on one side and early on the other can miss hold, and the smaller clock buffers
       move the leaf latencies that the top balances to.
     - high
     - The flow repairs hold at both levels with fast-corner views written in a session of their own, and the top
       reads the partition's fast view. Flat timing of the whole block times the boundary paths with both netlists.
     - Closing run of release 1.3 (P16, T13): sign-off hold at both levels and ``make flat-timing`` min paths.
       Release 1.2 read +0.183 ns on the boundary (T10).
   * - 29
     - The top's balance stages stand ahead of its gates and ungated tap, so their delay counts in the 1.8 ns trunk
       arrival at those gates.
     - medium
     - Clocking, section Clock tree, says that the trunk arrival includes the stages. Moving the stages below the
       gates would take them out of the figure; it is not done while the arrival is within the target.
     - ``make clock-report``, trunk arrival at the ten gates and the tap, in the closing run.
   * - 30
     - Shift mode has hold paths from one clock region to the next along a chain, whose leaves are balanced only
       nominally.
     - medium
     - The flow's SDC leaves ``scan_en`` free, so shift paths get hold repair with the functional ones.
     - Sign-off timing in mode ``shift`` at both levels, and ``make scan-shift`` at both levels.
   * - 31
     - The skew targets are met nominally but not with the 5% derate on the clock paths.
     - medium
     - The targets are nominal and the clock report removes the derate; sign-off's timing applies the derate to every
       path. Clocking, section Clock tree, says so.
     - ``make clock-report`` (nominal) and sign-off timing (derated) in the closing run.
   * - 32
     - Clock buffers that are upsized after the tree is built arrive earlier than the tree builder planned, by up to
       about 0.13 ns below them in the trial.
     - medium
     - At the top ``clock_slew.tcl`` runs ahead of the balance stages, which then see the new latencies. In the
       partition nothing balances afterwards, and the skew is read on the routed run.
     - ``make clock-report``, skew within a partition, in the closing run.
   * - 33
     - With ``buf_2`` leaves the partition's ``clk_rx`` arrival is 1.71 ns on P15's placement, over the plan's 1.5 ns
       share.
     - medium
     - The target is the 3.0 ns total. The shares are now 1.8 ns in the partition and 1.2 ns at the top (Clocking,
       section Implementation).
     - ``make clock-report``, ``clk_rx`` insertion, in the closing run.
   * - 34
     - A regional gate's driver takes up to about 830 um of wire to its tree's root, whose slew and width are not
       planned.
     - medium
     - The driver is ``sg13g2_buf_16``, and ``clock_slew.tcl`` reports the worst clock net against the 0.18 ns target
       (FLW-0846) after its upsizing rounds; it does not stop the flow.
     - Flow log of the tree stage (FLW-0845 and FLW-0846) and sign-off's clock slew check, closing run.
   * - 35
     - The SRAMs' input pins allow 0.595 ns of transition, below the new 0.75 ns data limit.
     - low
     - The lower limit binds in the flow's repair and in sign-off. Clocking, section Clock buffers, says so.
     - Sign-off's electrical check, closing run.
   * - 36
     - Budgets understated the cells' setup times: ``sg13g2_slgcp_1`` GATE needs 0.18 to 0.40 ns and
       ``sg13g2_sdfrbp_1`` D 0.33 to 0.53 ns in the slow Liberty, against 0.1 and 0.2 ns in the plan.
     - low
     - The enable-to-gate budget is now about 3.6 ns, the SRAM read about 1.27 ns and the transmit input half about
       3.5 ns (Clocking, section Timing budgets).
     - Sign-off setup at both levels, closing run.
   * - 37
     - Electromigration on the ``buf_16`` gate drivers is not checked.
     - low
     - ``make em`` checks the first wires of every clock net, the ten gate drivers among them, against the process
       specification's limits (Integration notes, section Current density). On release 1.3 the partition's drivers
       carry 30.5 and 20.0 uA average and 293 and 207 uA rms through a single-cut Via1 and Via2 of 0.4 mA, 0.73 and
       0.52 of the limit with the rms current held to the average limit, and the top's carry 139 and 47 uA rms, 0.35
       and 0.12. The kit gives no rms limit. On release 1.4's first full run the check found the trunk's centre stage at
       1.468 (T15, a single-cut Via1 under 230 fF), which was then split over three drivers (0e7fafc); in the closing
       run every clock net reads at most 0.837 at both levels. Closed.
     - ``make em`` on release 1.3 (P16, T14), and in ``make signoff`` from release 1.4 on; closing run P19 and T17.
   * - 38
     - Text errors in the plan: the smaller buffers were said to lengthen every tree, TopMetal1 was both allowed and
       excluded for the trunk, and ``dlygate4sd1_1`` was given 0.18 ns.
     - low
     - Corrected in Clocking: ``clk_core`` trees are shorter and ``clk_rx`` longer, the trunk uses Metal2 to Metal5
       only, and ``dlygate4sd1_1`` takes 0.20 to 0.22 ns.
     - Text only.

Review of the fill and spare-cell plan
--------------------------------------

The fill and spare-cell plan of release 1.4 (Floorplan and power, sections Power grid, Fill and Spare cells) was
reviewed from the requirements and the plan alone, before its first full run, against the kit's rule decks and the
sign-off command's help. The trial figures are those of release 1.3's databases filled by the fill stage.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - Decap cells placed after detailed routing can break Metal1 spacing (M1.b) beside routed wires, and the plan
       gave the decaps' widths and Activ wrong (three sites and 65%).
     - high
     - Kept after the route check: signals are routed from Metal2 up, so a gap holds no signal Metal1, and sign-off's
       ``drc``, ``routing`` and ``lvs`` passed on the filled trial of P16. Corrected to four and seven sites and 49%
       and 50% Activ. A metal-only change runs the stage without decaps.
     - Trial on P16 (``drc``, ``lvs``, ``routing`` pass); sign-off ``drc`` of both levels in the closing run.
   * - 40
     - The top's fill in the strips between a partition's outline and its core may meet the partition's own wiring,
       which its abstract does not show.
     - high
     - The abstract's obstruction is the envelope of everything the partition draws on Metal1 to TopMetal1 and reaches
       the east edge, where the pins are, so the strips outside it hold no partition metal. The plan now says so.
     - Sign-off ``drc`` and ``lvs`` of the top in the closing run.
   * - 41
     - Top-metal fill exactly 3.0 um from other metal, as TM1Fil.c and TM2Fil.c allow, which the kit's own filler
       avoids, and the density rules must be switched on in sign-off.
     - medium
     - Top-metal fill now keeps 3.1 um (``flow/lib/fill_rules.json``). Both configurations set ``density = true``.
     - Sign-off ``drc`` of both levels in the closing run.
   * - 42
     - The plan said that rows cover each core, while the SRAMs' halos carry no logic.
     - low
     - The halos carry rows of fill cells, so rows and macros cover the core (measured on P16's GDS: no area of the
       core is outside an instance). The text now says so.
     - Text only.
   * - 43
     - Fill adds capacitance that no extraction sees, and the grounded-fill bound had no pass criterion and covered
       the partition only. The keep-out follows the non-default rule, which a workaround could strip.
     - medium-high
     - ``make fill-effect`` runs the flat timing of both levels and the clock report with the fill grounded, and fails
       on any missed target. It is a step of ``make signoff``. The flow keeps the non-default rules to the end, and
       the fill stage prints how many nets it keeps fill from (FLW-0901).
     - ``make fill-effect`` in the closing run.
   * - 44
     - A spare flop is not dont_touch, so a later step could remove it, and skipping ``spare_*`` in the shift
       simulation could hide a stitched spare.
     - medium
     - ``make spare-list`` fails unless every set is whole in the final database, and the shift simulation fails if a
       chain holds a spare flop.
     - ``make views`` and ``make scan-shift`` in the closing run.
   * - 45
     - A metal-only change that runs the fill stage again re-places decaps, which changes base layers, and the spare
       sets carry no antenna diode.
     - medium
     - The stage keeps the cells in the rows when ``FILL_DECAP_CELLS`` is empty. No diode is added, because an
       unconnected diode pin is an unread input to sign-off's structure check; a long net into a spare hops to a
       higher metal near the gate instead (Floorplan and power, section Spare cells).
     - Text; no metal-only change has been made.
   * - 46
     - The top's spare groups for the register file and the codeword histogram add cells to the crowded corridor east
       of the log SRAMs.
     - low
     - Kept: the groups add 1% of the region's cells, and the fullest tile reached 63% against the 80% stop.
     - Global route overflow of the top in the closing run.
   * - 47
     - The kit's KLayout filler adds fill cells as instances, which sign-off's comparison of the GDS with the database
       does not allow, and its run time at the top's size is unknown.
     - medium
     - The filler's shapes are drawn flat in the top cell on the fill layers only. On T14's GDS the step took about
       three minutes.
     - Sign-off ``drc`` of the top in the closing run.
   * - 48
     - The free band around each of the top's TopMetal2 straps was stated loosely, and the lanes depend on the
       outline.
     - low
     - The band is 11.2 um (a 5 um lane and 3.1 um of fill spacing), 3.6 um from each strap edge. The strap pitch and
       the lanes are both computed from the outline in ``flow/outline.tcl``. The first full run then showed that the
       grid generator drops the top's TopMetal2 straps over an abstract with TopMetal2 obstructions (PDN-0233 on two
       partitions), so the abstract carries none on that layer and the top's fill stage keeps its own TopMetal2 fill
       off the partitions' outlines instead.
     - Sign-off ``drc`` of the top in the first full run.

Review of the engineering-change plan
-------------------------------------

The plan of release 1.5 (Floorplan and power, section Engineering changes) was reviewed from the requirements and the
plan alone, before the first ECO run, against cases that the change raises. The trial figures are those of the patch
stages on P19's and T17's databases (trial runs E1 to E6, recorded in ``runs/release_1_5_trials.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 49
     - The plan gave no cycle table for ``invert`` against the restart. Taken one edge late, the new PRBS search
       seeds on a word of the old polarity and ``LOCK_WORDS`` reads 6. Taken one edge early, the last word checked
       under the old lock is complemented and counts 32 errored bits.
     - serious
     - The plan and the specification carry the table. ``word_invert`` loads on the restart's first stage, so the
       words loaded into ``entry_word`` up to that edge keep the old polarity and are exactly those checked under the
       old configuration. ``reg_file`` sets ``cfg_invert`` and ``cfg_restart`` from the same write on the same edge.
     - ``bursty``, polarity turned against and back to a locked lane's stream with a word on every edge. Faults
       ``polarity_late_at_restart`` and ``polarity_early_at_restart`` fail it.
   * - 50
     - The cell counts were taken before fanout repair, since ``word_invert`` and ``word_enter`` drive 32 or more new
       loads, and the claim that the partition's worst path (+0.076 ns with the fill grounded) avoids the change was
       not shown. Remade fill can move slack by as much as that margin.
     - medium
     - The plan counts the stage's buffers and names the worst path, ``u_err_flags/searched``, which shares no cell
       with the change. E1 needed nine buffers for fanout, because the patch had taken every reused value from the
       top of its buffer tree and dropped the base's fanout buffers and repeaters. The patch now takes each value from
       the net of its tree whose driver lies nearest the endpoint, and E4 needs one buffer for fanout and one beside
       ``word_invert``'s flop for drive. The fill stage places fill by the base's rules, so it differs only near changed
       nets, and ``make fill-effect`` measures the patched layout with the fill grounded.
     - Sign-off timing and ``make fill-effect`` in the closing run.
   * - 51
     - The nearest leaf with room may lie far from a new flop, and its extra load delays the leaf's other sinks
       against a hold margin of some 60 ps. The two partition flops might sit on leaves far apart, with 0.2 ns of data
       between them.
     - medium
     - Both partition flops join one leaf (``clknet_leaf_38_clk_core_regs`` on E1). The stage checks hold on every
       changed endpoint on placement parasitics and puts a delay cell ahead of a pin under 0.1 ns. The new port gets
       an input buffer as every base port has, which took ``request_invert`` from -0.019 ns of hold to a pass.
     - Sign-off timing at the fast corner, and the flat timing of both levels.
   * - 52
     - Spare flops at the top would carry ``spare_*`` names into the chains, which the shift simulation refuses, or
       stay out of scan.
     - medium
     - The top's change adds cells (row 57), so its four registers are new scan flops named as in the synthesis, in
       chains 40 to 54 ahead of the nearest flop.
     - ``make scan-shift`` at the top.
   * - 53
     - Antenna repair inserts diodes, which a metal-only change cannot take, and the top's check needs the new pin's
       antenna figures in the partition's abstract.
     - medium
     - The top adds cells, so diodes may go in. The top's patch runs after ``make`` has rebuilt the partition's views,
       whose LEF carries the figures that ``flow/lib/lef_antenna.py`` adds.
     - Sign-off ``antenna`` at the top.
   * - 54
     - The west partitions' nets reach the corridor on straight Metal5 over the log SRAMs, so the new pin's track must be
       free over both SRAMs and of the top's routes.
     - medium
     - The pin takes the partition's track grid clear of its Metal5 straps, as the other pins did. The top's patch
       routes the four new nets, and the route check and sign-off judge them.
     - The top's route check, sign-off ``routing`` and ``drc`` at the top.
   * - 55
     - A spare set's tie-high already drives eight inputs, so a mapped gate that needs a constant beyond its own freed
       tie breaks the fanout limit, and the spare list must say which spares were used.
     - low
     - Not met in release 1.5, which uses no spare. ``flow/lib/spare_list.tcl`` lists a spare whose output drives a
       net as used and judges the ties of free ones only.
     - ``make spare-list`` in the hand-off.
   * - 56
     - Register names of the new synthesis may not match, and 4,096 random patterns miss a difference that needs
       twelve or more particular input bits about a third of the time.
     - medium
     - The patch script fails on any base register without a namesake and on a new register that no changed endpoint
       reaches (``tests/cases/eco``). Its own check is a quick one. Sign-off's ``equiv`` against the new synthesis and
       ``rtl`` against the new RTL prove every register.
     - Sign-off ``equiv`` and ``rtl`` at both levels.
   * - 57
     - A metal-only change at the top saves no mask in this release, because the partitions inside the top change their
       base layers anyway, and it costs scan, drive and antenna options.
     - medium
     - The top's change adds cells. The mapping onto spares stays as a record (``patch_spares.json``) and can be
       applied with ``PATCH_METAL_ONLY_agnel_ed``.
     - The plan, section Release 1.5.
   * - 58
     - The plan gave no count, places or slews for the repeaters on the 1 mm nets to the partitions.
     - low
     - A load more than 400 um from its new driver gets a chain of ``sg13g2_buf_4`` on the straight line between them.
     - Sign-off ``timing`` (slew) at the top.
   * - 59
     - Equal sign-off figures do not show that the rebuilt base is the released layout.
     - low
     - Closed in release 1.6. ``scripts/layout_fingerprint.py`` digests each GDS layer's shapes and placements, time
       stamps and element order aside, and ``eco/frozen/`` holds release 1.4's fingerprints, written from that
       release's closing build. ``make fingerprint`` compares every rebuild of the frozen design with them, and
       ``make fingerprint-negative`` shows it fails on one moved and on one added rectangle, naming that layer.
     - ``make fingerprint`` in the closing run; the rebuild made by release 1.5's closing run matches on all 44 and 50
       layer entries.
   * - 60
     - New cell names from a new synthesis can coincide with base names, and a coincidence reads as a moved cell.
     - low
     - Copied gates are named ``eco_<n>``, and the stage's own cells ``input_``, ``eco_buffer_``, ``eco_repeater_`` and
       ``eco_hold_``. The stage stops on a name that the base has. From release 1.6, where a base patched before
       already holds such names, the counters skip every name in use.
     - Sign-off ``frozen``.
   * - 61
     - The plan did not order the partition's views before the top's change, nor list the hand-off files that change.
     - low
     - ``make`` builds the partition's abstract and views before the top's patch. ``cfg_invert`` falls under the
       ``cfg_*`` port budgets of both partition modes. The integration notes give the chain lengths and files after
       the change.
     - ``make views`` in the closing run.
   * - 62
     - Release 1.6 plan: taking spares from the ``regfile`` and ``apb`` sets first puts one ``or2`` join at least 620
       um from its flop. ``host_rdata[8]``'s ``nand4_1`` would drive 665 um (2.40 ns slew at the slow corner) and the
       ``or2_1`` 664 um back, 2.95 ns against 2.652 ns of setup slack.
     - high
     - Each gate takes the free spare of its type nearest the cells it connects to, over every set. The patch keeps
       each endpoint's old logic and adds one join where the new function only sets or clears bits, so the old driver
       keeps its own load. A changed net whose slew would pass 0.6 ns gets a spare ``buf_4``. Still open: on trial M7
       setup held (+0.708 ns) but 47 pins passed the slew limit, and the spare buffers for them brought back an
       antenna net (M8), so the spares are to be picked with their reach as a bound.
     - Sign-off ``slack`` and ``electrical`` of ``agnel_ed_revision.toml``; trials in ``runs/release_1_6_trials.rst``.
   * - 63
     - ``read_revision`` would fan out over 1,020 to 1,130 um of wire, 1.15 to 3.04 ns of slew from a spare gate.
     - medium
     - As row 62: the decode's loads are the joins nearest each endpoint, and the slew check gives a spare
       ``buf_4`` where it would pass 0.6 ns.
     - Sign-off ``electrical`` of ``agnel_ed_revision.toml``.
   * - 64
     - Repeaters come at 400 um of distance, while the old drivers fail the slew limit from 175 to 250 um.
     - medium
     - The stage's slew check on every changed net, at 0.6 ns, stands beside the distance rule, and a metal-only
       change takes free spare ``buf_4`` cells for both.
     - Sign-off ``electrical``; the route check's slew count.
   * - 65
     - The fill stage runs on a database that holds 360,916 fill shapes, and ``density_fill`` adds to the fill there,
       so TopMetal1 and TopMetal2 fill would change and the old fill would stay under the new wires.
     - high
     - A metal-only change takes out only the Metal1 to Metal5 fill, and its fill stage reads a copy of the fill rules
       with those layers alone, so the top metals keep their fill.
     - ``make fingerprint-metal-only`` and ``frozen`` (layers and ``base_layers``) in the closing run.
   * - 66
     - Tie nets that lose a pin, held as they were, would short to the new nets on those pins.
     - medium
     - Every net that loses or gains a pin is a changed net whose wire is taken out and routed again. Nets whose wires
       lie over a used spare's output, open in the base, are routed again too.
     - Trials M1 to M4 in ``runs/release_1_6_trials.rst``; sign-off ``routing``.
   * - 67
     - Of the base top's 475 rare nets, 204 never reached their rare value in 4,096 patterns, and 512 groups cannot
       hold the rare nets of both netlists; at one in 16,000, ``read_revision`` is missed with probability 0.77.
     - medium
     - Nets whose function the other netlist lacks come first and must all fit, or the script stops. A net that only a
       set of patterns reaches gets a second level of sets. ``read_revision`` is kept as one net through synthesis,
       at one in 2,048 of the random patterns.
     - ``make patch-negative`` (``rare_change`` found by the sets, ``missed_change`` refused by the self-check without
       them); sign-off ``equiv``.
   * - 68
     - The plan's count of 17 free spares of each type within 200 um of ``u_reg_file`` comes from release 1.5's text
       and does not hold on this database (7 sets within 200 um of the unit's centre).
     - low
     - Restated from the spare list in the integration notes, with the spares that release 1.6 uses.
     - ``build/handoff/agnel_ed/agnel_ed_spares.csv`` of the closing run.
   * - 69
     - The plan names an ``and2`` join, which the spare set lacks.
     - low
     - The plan names the joins as OR and AND, mapped onto the spare types by ABC.
     - The plan, section Release 1.6.
   * - 70
     - Every ``tiehi`` has 8 loads, the kit's limit, and a bit that goes from 1 to 0 in a later change could take a
       ninth.
     - low
     - The stage's fanout limit of 8 applies to every changed net, ties included, and a later change ties a freed
       input to the set's ``flop_tielo`` (5 loads).
     - Sign-off ``electrical`` (fanout).
   * - 71
     - Top mutant 93 is caught only by the log SRAM wrapper's assertion, which sign-off's mutants check does not run.
     - medium
     - In release 1.6 the wrapper's simulation view returns a word that differs from both the old and the new data
       when a read meets a write of its address, as the macro's output is then undefined, and ``hist_access`` checks
       every read-ahead as a record of the previous fill. The check rests on this RTL leaving a record's previous
       contents in place until it is written, which Interface does not state.
     - ``tb/run.sh`` on a copy with the mutation: ``hist_access`` fails on the compare without the assertion. Sign-off's
       own mutants check still reports 93 as a survivor, because its mutated model does not carry the wrapper's
       simulation code.

Sign-off mutants and bench weaknesses
-------------------------------------

The mutants that the release run's sign-off left as survivors, and weaknesses of the bench, are listed below
with the bench section that now catches each, or the reason why no input sequence tells it from the design. Mutant
numbers are those of the mutants reports of ``signoff/agnel_channel.toml`` (partition) and ``signoff/agnel_ed.toml``
(top). The draw is stable for one RTL; release 1.4's receive reset fix drew it anew. The survivors of the release 1.4
draw, read from the mutants check of both files on the fixed RTL (``signoff run --only lock,design,bench,mutants``,
as CI runs it), are partition 1, 25, 32, 103 and 105 and top 5, 11, 23, 93, 94, 99 and 100. Partition 25 and 32 are
release 1.3's 24 and 31, and top 99 is a new mutation of the same line as release 1.3's 99; the other numbers name the
same mutations as before. Rows of mutants that the release 1.4 draw no longer holds keep release 1.3's numbers. The
release 1.5 RTL draws the same mutations at the same numbers (the same command at 9ca2cd4): its survivors are
partition 1, 25, 32, 103 and 105 and top 11, 23, 93, 99 and 100. Top 5 is now proved equivalent by the mutants check
and replaced, and top 94 set aside, so their rows stand for release 1.4's draw. Release 1.6's RTL (the mutants check
of both files at 578a863, with release 1.6's bench) leaves partition 1, 25, 32, 103 and 105 and top 5, 11, 23, 95,
96, 101 and 102. Top 95, 96, 101 and 102 are the mutations of release 1.4's top 93, 94, 99 (release 1.4) and 100,
renumbered because the ``fec_stats`` mend adds mutation points ahead of them, and the rows below keep the older
numbers. Top 5 is the same mutation as before and survives again.

The draw holds no mutant of release 1.5's polarity logic, so its one-bit changes were also made by hand, 41 in all
(stuck values, inversions, lost resets, other enables and bits of ``request_invert``, ``word_invert``, the inversion
of ``entry_word``, the ports, and ``cfg_invert`` with its read-back in ``reg_file``), each run through all twelve runs.
36 fail a run, most of them five or more. The other five change no output. The reset value of ``request_invert``
and its loss (two mutants) are never read, since the register is loaded from the pin on every edge and only read on
the edge after a restart that it captured on the same edge. The reset value of ``word_invert`` and its loss (two) never
reach a checked word, because after ``rst_core_n`` every lane is disabled and the enabling write loads ``word_invert``
one edge before the lane's first buffer read (a probe that enabled lanes with a word on every edge three times after
a core reset read ``LOCK_WORDS`` 5 with both). Loading ``word_invert`` on every edge in place of on the restart (one)
gives the same values, since ``request_invert`` changes only on the edge that captures a restart or in
``rst_core_n``, which also resets ``word_invert``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Item
     - Case
     - Outcome
   * - Partition 1
     - ``chan_ctrl.sv:278``, ``lane_read_ok | lane_write_ok`` stuck at 1, so no lane-register access fails in the partition.
     - Argued. ``reg_file`` answers every lane-register write and every reserved offset itself and forwards to a partition only reads of words 2 to 14, for which the term is 1. No APB sequence reaches the partition with another lane address, and Interface gives ``acc_err`` for lane registers no other meaning.
   * - Partition 25 (release 1.3: 24)
     - ``upat_lock.busy`` stuck at 1, so the datapath gate of the lane stays open.
     - Argued. Release 1.4 found it not equivalent on the earlier RTL, where a receive reset that the ``clk_core`` side
       saw for one cycle missed the gated clear of the drop count and ``DROPS`` read zero less the old base, while with
       the mutation it read 0 (row Short receive reset below, fixed). With the clear also taken on the receive reset
       notice, every edge at which a read can capture ``DROPS`` is open in both, and the enable again only saves
       power. ``make proofs`` (``scripts/proofs.py``) did not decide this mutant within 900 s on the earlier RTL, and
       on the fixed RTL (at 0e7fafc) no engine decided it either (OPEN after 2,156 s), while the control, the same
       signal written as a reduction, was proved in 316 s. Those runs compared only the output bits that are 1 in the
       original, since the miter's x mask became "the original's bit is 0" once undefined values were zeroed, so the
       control's proof was one-sided. The fixed script compares every bit both ways and finds the new negative case
       ``status_locked_or`` (a 1 where the original reads 0), which the old one proved. On release 1.5's RTL it
       proves the control in 296 s and leaves this mutant OPEN after 2,154 s. The argument stands without a proof.
   * - Partition 32 (release 1.3: 31)
     - ``upat_lock.second_word`` not reset.
     - Argued. A core reset also resets ``LANE_CTRL``, so no search runs until a write loads the anchor, and that load rewrites ``second_word`` three cycles before ``anchor_valid`` rises. The stale value reaches only ``low_word`` and the mismatch of words that are neither counted nor compared.
   * - Partition 103
     - ``prbs_check.sv:79``, ``state_kept != LOCKED`` stuck at 1, so locked words also step the search count.
     - Argued. Every end of lock (``lose``, a restart, a drop or a receive reset) sets ``search_started``, which restarts the count, and ``LOCK_WORDS`` takes the count only on the declaring word, which follows such a restart.
   * - Partition 105
     - ``chan_ctrl.sv:418``, bit 26 of the upper 40 bits of a 48-bit counter stuck at 0.
     - Argued. The bit is bit 34 of ``WORDS``, ``ERRBITS`` or ``ERRWORDS``. No register presets a counter, and 2^34 counted words take 172 s at 100 M words/s, against 2.5 ms of simulated time for a run.
   * - Partition 108
     - ``prbs_check.sv:81``, ``valid & (state_kept == CONFIRM)`` stuck at 1 in ``declared_kept``.
     - Caught by ``zero_data``, section restarts between confirmations. A restart that reaches the checker in a cycle without a word after the third confirming word leaves ``confirmed`` at 3 in the seed state, and the next word that continues the sequence then pulses ``lock_found`` with the mutant. The section gives every lane a seed and three confirming words, a relock while the lane is idle and then the next word of the sequence, followed by noise the first time and by the rest of the sequence the second time, and reads ``LOCK_WORDS`` exactly after each. With the mutation the first read of lane 0 gives 1 against 5, the value of the lock before; the second pass alone gives 4 against 5, since the false lock also restarts the search count. Fault ``tests/faults/prbs_restart_declares_lock.patch`` of ``signoff/agnel_channel.toml`` applies the mutation, and the mutants check of that file on the release 1.4 bench records mutant 108 as caught by ``test=zero_data``.
   * - Top 5
     - ``prbs_check.sv:120``, ``count[7]`` inverted on a loss of lock.
     - Argued. ``count`` gives ``pos`` only while locked, and the word that declares lock loads it with 0.
   * - Top 11
     - ``fec_stats.sv:162``, bit 28 of the codeword histogram's read data stuck at 0.
     - Argued. The bins are read only, zeroed by reset and clear, and step by one per codeword. A bin reaches 2^28 only after 2^28 codewords, about 45 s of traffic at four lanes.
   * - Top 23
     - ``u_ch3.u_chan_ctrl.datapath_enable`` stuck at 1.
     - Argued, as partition mutant 25. On the earlier RTL ``make proofs`` found a counterexample in 20 steps: a drop
       and a clear that leave a base of 1, a receive reset that the ``clk_core`` side sees for one cycle while the gate
       is closed, and a ``DROPS`` read that returns 0xFFFFFFFF as written and 0 with the mutation. That is the bug
       fixed in release 1.4 (row Short receive reset). The proof finds its bad inputs (``make proofs-negative``: a
       gate that does not open for a word about to enter or for a clear) and proves an equivalent rewrite of
       ``upat_lock.busy``. On the fixed RTL (at 0e7fafc) no engine decided this mutant (OPEN after 2,155 s), nor with the
       two-sided miter on release 1.5's RTL (OPEN after 2,154 s; partition mutant 25's row), so the
       argument stands without a proof.
   * - Top 93
     - ``event_log.sv:226``, ``record_valid && !clear`` stuck at 0, so a host read of the record being written is not held.
     - Argued for the ports, caught by the assertion. The read that meets its record's write then returns the record's old contents, which is what a read one cycle earlier returns, and Interface leaves a record not yet written unspecified, so no value read over APB tells the two apart. ``hist_access``, section log reads ahead of its writes, makes reads meet their records' writes at one record a cycle, and the log SRAM wrapper's assertion fails the run on a copy of the RTL with the mutation (address 67 of ``u_log_hi_ram``). Sign-off simulates mutants without assertions, so the mutant survives its mutants check. A port check was tried for release 1.4: in that section the mutation changes 4 of the 256 record reads, each to the record that the previous fill left at that address, and all 256 reads equal, with every timestamp one higher, those of the unmutated RTL whose write-pointer synchronizers take every change one edge late (``+sync_late=u_write_pointer_sync``), which is a timing that Interface allows. The mutation thus acts as one more cycle between an event's timestamp and its record's write, and Interface fixes neither that latency nor the ``clk_core`` cycle in which a transfer's read is made, so a check that told the two apart would test the pipeline depth of this RTL rather than the interface.
   * - Top 94
     - ``u_ch1.u_err_flags.lock_found`` not reset.
     - Argued. The flag is a one-cycle pulse. The datapath gate is open during the core reset, so the flag takes 0 on the first gated edge of the reset, while ``LOCK_WORDS`` and the search count, its only loads, are still held in reset.
   * - Top 99 (release 1.3)
     - ``fec_stats.sv:269``, ``carry[1]`` of ``FEC_SLIPS`` (``g_count[2]``) inverted as the load condition of ``count_full``.
     - Caught by ``fec_drift``, section slips past 0xFEFF: four lanes lose and regain lock every nine words, 16,352 times, which takes ``FEC_SLIPS`` to 0xFF80. With the mutation, byte 2 steps early at 0xFEFF and the register reads 0x1FF80 until byte 1 wraps, which the check's bound refuses (copy of the RTL with the mutation). Not in the release 1.4 draw.
   * - Top 99 (release 1.4)
     - ``fec_stats.sv:269``, ``carry[1]`` of ``FEC_UNLOCKED`` (``g_count[1]``) inverted as the load condition of ``count_full``.
     - Argued. ``count_full[1][1]`` then loads on edges without a carry into byte 1, so byte 2 steps early once ``FEC_UNLOCKED`` passes 0xFEFF, and at no lower count. The counter steps once a tainted codeword, and a codeword takes a block of 1,360 bits from every lane of the mask, 42.5 words at 100 M words/s a lane: 65,280 tainted codewords take 27.7 ms of traffic, against the bench's 2.5 ms watchdog, and no register presets the count. ``fec_drift``'s slips section, which reaches 0xFF80 on ``FEC_SLIPS`` in nine-word rounds, has no such shortcut for codewords.
   * - Top 100
     - ``fec_stats.write_pending`` not reset.
     - Argued. The flag only holds the codeword-and-log gate open for the bins' zeroing write. The gate is open during the core reset and on the first edge after it, which takes that write, and after that edge the flag is the same in both designs.
   * - Top 106
     - ``fec_stats.sv:282``, the codeword pipeline's ``busy`` inverted.
     - Caught by ``hist_access``, section codeword at the end of traffic. With the inversion the codeword-and-log region stops once the events end while a block waits for the queue, so the last codeword is not counted until an access opens the region. Interface now states that a codeword is counted within eight cycles whether or not words or accesses follow, and the section reads ``FEC_CODEWORDS`` as the first access 200 cycles after traffic that ends with a codeword's last word. A copy of the RTL with the inversion read 1 instead of 2.
   * - Row 22 test
     - The drops section of ``reset_rx`` caught the old drop-count RTL only through the random late resolution of ``+sync_jitter``.
     - Done. ``+sync_late=u_rx_ready_sync`` holds the receive reset one edge late at every lane's ``clk_core`` side, and every second phase meets the reset with a nonzero base. On the old RTL (fault ``tests/faults/drop_count_late_clear.patch``) the run fails with ``+sync_late`` alone, reading 0xFFFFFFDF against a base of 0x21. Those reads met the one wrong cycle, in which the count has returned to zero with the late reset notice while the base is still the old one, only by the spread of the phases. Since release 1.4 the section ends with directed reads of lane 0: ``rst_rx0_n`` is asserted at 16 times a third of a ``clk_core`` cycle apart against a read from a ``pclk`` edge of one phase, three times over, after a clear that leaves a nonzero base, and the 48 reads must give the count before the reset or 0 and both outcomes, so that they cross that cycle. On the current RTL they pass, 8 of them in the wrong cycle reading 0 (a copy of the RTL that prints the drop-count registers shows which). On the old RTL the directed reads alone fail, the tenth reading 5 against 0xC in that cycle (the count's return to zero half resolved, 0x1F, against the base 0x1A).
   * - Short receive reset
     - A receive reset pulse shorter than a ``clk_rx`` cycle (2 ns on ``rst_rxN_n``) left ``DROPS`` reading the
       count's return to zero against the old base, 0xFFFFFFE8, against Interface, section Resets. The receive side
       held its reset for 13.9 ns, across a single ``clk_core`` edge at which ``u_rx_ready_sync`` resolved late, so
       the core side never saw the reset while the count's own return to zero crossed. Where ``rx_ready`` falls for a
       single cycle, the gated edge of that cycle is closed and the clear is missed as well.
     - Fixed in release 1.4, with the failing runs recorded first (``runs/excerpts/release_1_4_short_receive_reset.txt``).
       ``eb_rx.sv`` sends the core side a reset level with one more ``clk_rx`` stage, so every receive reset spans at
       least two ``clk_core`` edges there, and ``chan_ctrl.sv`` also clears the drop count and its base on the receive
       reset notice. ``reset_rx``, section short receive resets of an idle lane (30 resets of lane 0, 1 ns apart
       against the clocks, after a clear that leaves a nonzero base), failed before the fix, and fault
       ``tests/faults/drop_count_short_reset.patch`` puts ``eb_rx.sv`` back. Run ``reset_rx`` with ``+sync_seed=5``
       failed on an intermediate fix without the notice's clear; with the longer level no run of the bench leaves
       ``rx_ready`` low for a single cycle (seeds 1 to 80 searched). The ``+sync_seed=5`` run then left the bench
       again, since the design check allows at most 12 bench runs. Release 1.5 found the case that needs the notice's
       clear: with ``clk_rx`` faster than ``clk_core`` (5 ns against 7.5 ns), a receive reset of 1 ns can reach the
       core side at one edge only. ``reset_core``, section receive resets seen for one ``clk_core`` cycle, holds lane 0
       at 5 ns and sweeps 30 such resets over 15 ns, 9 of which leave ``rx_ready`` low for one cycle. Fault
       ``tests/faults/drop_clear_without_notice.patch`` (the clear on ``rx_ready`` alone) reads 0xFFFFFF6F there
       against 0, so the clear stays in the RTL. ``scripts/proofs.py`` finds the same change different in frame 26
       (``drop_clear_without_notice``, 702 s).
   * - Collision check
     - The SRAM wrapper's assertion starts only after both enables have been low together.
     - Stated in Specification, section SRAMs: every enable is a flop that the core reset clears and the gates are open during reset, so the check is armed on the first edge of every reset. It fires on fault ``tests/faults/hist_read_write_collision.patch``.
   * - LANE_STATUS after a receive reset
     - ``reset_rx`` passed by one ``clk_core`` cycle of access latency that Interface did not fix.
     - Interface, section Resets, gives the latency of bit 3. ``reset_rx`` reads lanes 0 and 2 in the first cycle with bit 3 free and lanes 1 and 3 from the fourth ``pclk`` edge with bit 3 clear.
   * - Search groups at 8 and 16 rotations
     - ``upat_lock.sv:38`` with its condition inverted, ``CHOICES = (GROUPS != 1) ? 1 : 2``, so that one shift group
       is compared at 8 and 16 rotations and a word that enters the check stage as the group moves on is compared at
       the shifts of the group before. At 32 both choices compare group 0 and no output changes. The bench ran at 32
       only, as sign-off runs it, so every test of ``make ci`` passed on the change.
     - Caught by ``make bench-rotations``, which runs all twelve runs on copies of the RTL with ``ROTATIONS`` at 8 and
       at 16 (Top-level testbench, section Other values of ROTATIONS). With the change, ``upat_last``, ``bursty``,
       ``hist_merge`` and ``hist_access`` fail at both values; in ``upat_last`` lane 0 reads ``LANE_STATUS`` 2
       (searching) against 1 at 8, and ``WORDS_LO`` 0x483 against 0x683 at 16. ``make bench-rotations-negative`` and
       the ``[[fault]]`` of ``signoff/agnel_channel.toml`` with ``tests/faults/upat_lock_one_choice.patch`` apply it.
       No section is written for a candidate on the first word of a group's period alone, and neither coverage nor a
       mutant draw is measured at 8 or 16.

Departures from the plan
------------------------

The design as built differs from the reviewed plan in the points below. Each is derived in the document named.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Departure
     - Reason
     - Described in
   * - Elastic buffer of sixteen words instead of eight
     - Steady flow takes up to nine slots in the pointer loop, so eight words left no spare slot. A user-pattern
       restart no longer holds the reads.
     - Specification, section Elastic buffer depth
   * - Receive inputs registered at the pins before the buffer
     - One flop per input keeps the receive input budget independent of the buffer's write logic. It adds latency but
       no slot to the pointer loop.
     - Specification, section Receive
   * - ``LOCK_WORDS`` counted from the first word that completes a window
     - An anchor that ended in the first word after enable needed one word more than the bound.
     - Specification, section User-pattern lock bound
   * - Comparators at 8 and 16 rotations
     - The search group can move on between the comparison and the check stage, so two groups are compared side by
       side: 16 comparators at 8 rotations and 32 at 16.
     - Specification, section User-pattern lock
   * - Top cell area 1.9 times the plan
     - The codeword histogram (1,024 flops), the block and event queues and the partitions' boundary registers are
       held in flops.
     - Specification, section Units and sizes
   * - Die of 3,062.88 x 1,799.28 um instead of about 2,880 x 1,694 um
     - The outline was derived again from the first synthesis, and the corridor grew with the top's area.
     - Floorplan and power, section Outline
   * - 56 scan chains instead of 40
     - The first synthesis has 2,047 ``clk_core`` flops per partition and 3,886 at the top, more than the plan's six
       and seven chains of 320 flops hold.
     - Clocking, section Modes and scan
