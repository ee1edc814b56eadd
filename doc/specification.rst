Specification
=============

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, built in the IHP SG13G2 process
with the kit's SRAM macros. It receives four lanes of 32-bit words, each on its own forwarded clock, checks every word
against a PRBS or a stored user pattern, and keeps per-lane error statistics and histograms. Across the four lanes it
forms RS(544,514) codewords and histograms the errored symbols per codeword, and it logs errored words with a
timestamp. Software reaches all of it through one APB3 slave.

The block is hardened at two levels. Four copies of the channel partition ``agnel_channel`` (``u_ch0`` to ``u_ch3``)
sit under the top, ``agnel_ed``, which holds the codeword statistics, the event log, the registers and a one-stage
pass-through of a neighboring block's 136-bit transmit bus. The ports, registers and the behavior seen at them are
fixed in the interface contract (Interface). This chapter describes how the block produces that behavior and records
the outcomes that the contract leaves to the design. Clocks, resets and timing are described in Clocking, and the
physical arrangement in Floorplan and power.

Every channel accepts one word per ``clk_core`` cycle. The sustained load is 100 M words/s a lane (3.2 Gb/s), which is
75% of the 133.3 MHz ``clk_core`` cycles. The channel pipeline therefore needs no back-pressure, and it is clocked only
when it has work.

Operation
---------

Receive
~~~~~~~

Each lane's words are registered at the receive pins on the lane's ``clk_rx`` and then written into a sixteen-word
elastic buffer (``eb_rx``) of 32-bit flops. Five-bit Gray-coded write and read pointers cross between the two clocks
through three-stage synchronizers. The core side of the buffer is clocked by the ungated ``clk_core`` tree. It computes
word-available from the synchronized write pointer and the read pointer, taking the read already under way into
account, and registers it. That register also opens the datapath gate. The buffer is read only on an edge whose
registered enable is set, so the read and the first pipeline stage see the same edge. Every accepted word of an enabled
lane is checked exactly once and in order, at the cost of one cycle of latency. A word read on the edge at which the
core side sees a receive reset is discarded with the buffer, so no word accepted before the reset reaches the search
that follows it.

Words are dropped only when the buffer is full or while the core side is in reset. Drops are counted on ``clk_rx`` in a
32-bit saturating count, which crosses to ``clk_core`` in Gray code. The core side sees a change of the count a few
cycles after the drop and ends the lane's lock.

Checking
~~~~~~~~

Each checked word is compared with an expected word, which is the PRBS prediction or the user pattern aligned to the
received stream. The comparison registers a 32-bit error vector, from which the channel derives the popcount, the
index of the first errored bit, the eight expected bits preceding it and the burst state. While the lane is unlocked
the same datapath runs the lock search instead, and the error vector passed on is zero.

A ``LANE_CTRL`` write or the relock command reaches the checkers three ``clk_core`` cycles after it is captured at the
partition's input register. Words already read from the buffer by then are checked under the old configuration and
lock state, and are counted if the lane was locked.

The lane's polarity (``LANE_CTRL.invert``) is applied to each word as it is read from the buffer, into ``entry_word``.
It is taken from the input register one edge after the capture (``word_invert`` in ``chan_ctrl``), so the words read
until then are exactly those checked under the old configuration, and the first word of the new search is read with
the new polarity.

PRBS lock
~~~~~~~~~

``prbs_check`` holds a 32-bit state and advances it by 32 bits a cycle for any of the four polynomials. While searching
it loads the received word as its seed and predicts the next word. A seed whose last n bits are zero (PRBSn) is
refused, because zero is a fixed point of every polynomial. Four consecutive exact predictions declare lock, and from
then on the state runs on by itself and is never reseeded. Four consecutive received words of zero end lock in a PRBS
mode, so a muted transmitter with a running clock cannot hold a lane in lock.

``LOCK_WORDS`` counts every word of the search, refused seeds included, through the fourth confirming word. A PRBS
lock therefore reads at least 5.

User-pattern lock
~~~~~~~~~~~~~~~~~

A user pattern of ``upat_last`` + 1 words is held in the lane's pattern memory (``u_pat_ram``). Software names one
pattern word as the anchor (``upat_anchor``) when it loads the pattern. Every ``LANE_CTRL`` write or relock command
that leaves the lane in mode 4 makes ``upat_lock`` read the anchor P[a] and the five words after it, P[a+1] to P[a+5],
in six consecutive ``clk_core`` cycles, starting in the cycle before the restart reaches the checkers. The buffer
reads are not held. The search starts once the anchor and the two words after it are in registers, so the words
checked in the first four cycles after the restart reaches the checkers only fill the window and are not search words.
The anchor stays in a register for the whole search. P[a+1] and P[a+2] form the expected word of the confirming word,
and P[a+3] to P[a+5] supply the high words of the three words after it.

On every received word the search forms the 64-bit window of that word and the previous one and compares the anchor
with ``ROTATIONS`` shifted 32-bit slices of it. The comparison is made one stage early, while the new word is in stage 1
and its predecessor in stage 2, and the match vector is registered. With fewer than 32 rotations the shifts are taken in
groups, and the group moves on after every pattern period of search words. Because the group can move on between the
comparison and the check stage, the present group and the next one are compared side by side, which takes 32
comparators at 16 rotations and 16 at 8. At 32 rotations there is one group of 32 comparators.

A match makes its word a candidate at the matching shift. The next checked word is the confirming word and is
compared with its expected word, built from two consecutive pattern words shifted by that amount, by the same
comparator that checks a locked word. Lock is declared only when all 32 bits agree. Otherwise the confirming word is a
search word like any other and is itself compared with the anchor, and the candidate leaves no trace. Neither the
candidate nor the confirming word is counted, and ``LOCK_WORDS`` counts through the candidate.

The checker reads one pattern word for each word read from the buffer, the one that the following word will need, so
a checked word never waits for the memory. Reads issued before lock is confirmed are not used, because the confirming
word and the three words after it take the preloaded words. The window, shift and position formulas are those of
Interface, section User patterns. The lock time is derived in `User-pattern lock bound`_.

The window's earlier word is forgotten when the lane is disabled or its receive side is reset, so the first word after
either only fills the window. A drop does not clear it, and the first window after a drop spans the dropped words.

Statistics and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~

Only words checked while locked are counted. ``chan_ctrl`` keeps the 48-bit word, errored-bit and errored-word counts
and the lock and drop counts. ``burst_track`` follows runs of errored bits across word boundaries and across cycles
without words, in five register stages after the event registers, of which three find the longest run within a word.
Each errored word updates two histograms. The position histogram (``u_hist_pos_ram``) adds the popcount to the bin of
the word's position (``pos``), and the preceding-bits histogram (``u_hist_pre_ram``) adds one to the bin selected by
the eight expected bits before the first error. Both are read-modify-write pipelines on two-port SRAMs
(`Histogram update pipeline`_). Counters and bins saturate.

A clear (``LANE_CMD`` bit 0) zeroes the counters and walks both histograms to zero in 256 cycles. The word that meets
the clear is counted in no lane counter or histogram, and an open burst run is discarded with it. Its event reaches
the codeword statistics and the log as usual. The lock state is kept, and so is a search
in progress, whose ``LOCK_WORDS`` then counts from the start of the search.

Codeword statistics
~~~~~~~~~~~~~~~~~~~

Each channel sends every checked word of an enabled lane to the top as an event (``ev_valid`` with the error vector,
lock state and position). ``fec_stats`` divides each lane's stream into 10-bit symbols and 136-symbol blocks of
1,360 bits (42.5 words, so 85 words hold exactly two blocks), counts the errored symbols of each block and marks a
block tainted if any of its words was checked while the lane was unlocked. Block counts wait in a queue of 16 per lane.
When every lane in the mask of enabled lanes has a block, one block is taken from each and forms a codeword. A block
counts in the cycle in which it arrives, and an empty queue passes it straight to the codeword, so the codeword that
it completes is formed in that cycle, ahead of any realignment in the next. A codeword
with a tainted block is counted in ``FEC_UNLOCKED`` and kept out of the histogram. Otherwise the sum of its block counts
selects a bin of the 32-bin codeword histogram, which is held in 1,024 flops and read through a one-hot select.

At 100 M words/s a lane delivers 3.2 Gb/s / 1,360 bits, about 2.35 M blocks/s. A lane delivers at most one block in
42 words, so at most one codeword is in the four histogram update stages at a time, and the update needs no
forwarding. An assertion in ``fec_stats`` checks this.

A block that finds its queue full, or a lock acquisition of a lane in the mask, empties every queue and counts a slip,
as described in `Special cases`_. A lane's acquisition is detected from the lock state of its previous word.

Event log
~~~~~~~~~

Every errored word checked while locked is an event. ``event_log`` keeps a queue of four events per lane and writes at
most one 64-bit record per cycle, chosen round-robin among the lanes starting after the lane last granted, into
``u_log_lo_ram`` and ``u_log_hi_ram``. The log holds 256 records and stops when full. The record carries a 22-bit
timestamp from a free-running ``clk_core`` counter, taken when the top's boundary register holds the event. It wraps
every 2^22 x 7.5 ns, about 31.5 ms.

Register access
~~~~~~~~~~~~~~~

``apb_slave`` takes one APB3 transfer at a time on ``pclk`` and passes it to ``clk_core`` through a toggle handshake,
holding ``pready`` low until the answer returns. ``reg_file`` holds the global registers and ``LANE_CTRL`` of every
lane, answers ``LANE_CTRL`` and ``LANE_CMD`` itself and fails writes to the read-only lane registers. Reads of the
other lane registers and every memory window access become requests on the channel's access port (``acc_req`` to
``acc_ack``). ``reg_file`` keeps a separate copy of ``acc_write``, ``acc_addr`` and ``acc_wdata`` for each partition, so
that each copy can be placed at its partition's pins. A channel has at most one access outstanding. Inside the
channel, histogram accesses enter the update pipeline as requests, and pattern memory accesses use the single port of
``u_pat_ram``, which the checker does not use outside user-pattern mode.

``reg_file`` answers an access to its own registers one ``clk_core`` cycle after the request. In the request cycle
it performs any write and decodes the address into a one-hot read select, which is registered. In the next cycle the
select drives the read multiplexer into ``host_rdata``, and ``host_done`` is raised with it. The decode and the
multiplexer do not fit together in one cycle at the slow corner. Requests to a channel, the event log and the
histogram bins are issued in the request cycle, and each of them is issued once per transfer.

``prdata`` is zero for writes and for failed transfers. A read of a ``_HI`` register returns the bits that the last read
of its ``_LO`` register copied, and zero before any such read. A clear zeroes the three copies.

Units and sizes
---------------

``ROTATIONS`` is the channel's sizing parameter. It is set in the channel's own parameter default and may be 8, 16 or
32. The top instantiates the partitions without overrides. ``ROTATIONS`` is 32. That value gives the partition nearest
to its planned 16,000 cells, and because the search compares two groups at 8 or 16 rotations, a smaller value would
remove at most 16 of the 32 comparators.

The table gives the plan's estimate and the cell count of the first synthesis, commit f8dc681 of the project, with
buffers left out.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 16 40 14 8 8

   * - Level
     - Unit
     - Function
     - Clock region
     - Plan
     - Synthesis
   * - ``agnel_channel``
     - ``eb_rx``
     - Input register, elastic buffer of 16 x 32 bits in flops, Gray pointers, drop count and its synchronizer
     - ``clk_rx``, ungated
     - 900
     - 3,204
   * -
     - ``prbs_check``
     - Parallel PRBS7/15/23/31, 32 bits a cycle, seeding and lock
     - datapath
     - 1,500
     - 792
   * -
     - ``upat_lock``
     - Anchor search over ``ROTATIONS`` shifts, expected-word alignment
     - datapath
     - 4,500
     - 3,807
   * -
     - ``err_flags``
     - Error vector, popcount, loss of lock, first-error index, preceding bits
     - datapath
     - 1,500
     - 1,163
   * -
     - ``burst_track``
     - Bursts across word boundaries, counts and longest run, five stages
     - datapath
     - 900
     - 2,767
   * -
     - ``hist_rmw`` (2, together)
     - Read-modify-write pipeline with merge and forwarding
     - histogram
     - 2,400
     - 1,304
   * -
     - ``chan_ctrl``
     - Counters, access port, boundary registers, enable logic
     - datapath, ungated
     - 3,500
     - 3,116
   * -
     - level
     - Input and check stages, checker selects
     - datapath
     -
     - 314
   * -
     - wrappers
     - 3 SRAMs, 2 clock gates, core reset synchronizer
     -
     - 800
     - 19
   * - ``agnel_ed``
     - ``apb_slave``
     - APB3 slave, toggle handshake to ``clk_core``
     - ``pclk``
     - 700
     - 573
   * -
     - ``reg_file``
     - Global and lane control registers, channel access engine
     - register
     - 3,300
     - 1,237
   * -
     - ``fec_stats``
     - Symbol and block assembly, block queues, codeword histogram in flops
     - codeword-and-log
     - 4,300
     - 12,721
   * -
     - ``event_log``
     - Per-lane event queues, arbiter, 64-bit records
     - codeword-and-log
     - 2,200
     - 5,246
   * -
     - ``tx_stage``
     - 136-bit pass-through register
     - ungated
     - 650
     - 137
   * -
     - level
     - Boundary registers, timestamp, gate enables
     - ungated
     -
     - 396
   * -
     - wrappers
     - 2 SRAMs, 2 clock gates, 2 reset synchronizers
     -
     - 850
     - 16

.. list-table:: Totals from the first synthesis
   :header-rows: 1

   * - Level
     - Cells, plan
     - Cells without buffers
     - Cells with buffers
     - Flops
     - Cell area with mux-D flops
   * - ``agnel_channel``, each
     - 16,000
     - 16,486
     - 18,032
     - 2,685
     - 294,406 um2
   * - ``agnel_ed``, own logic
     - 12,000
     - 20,326
     - 22,276
     - 3,978
     - 391,751 um2
   * - Whole block
     - 76,000
     - 86,270
     - 94,404
     - 14,718
     - 1,569,375 um2

The partition is 3% above its planned cell count. Its cell area is 6% below the plan's 272,000 um2 as synthesized
(255,433 um2) and 8% above it with each of its 2,685 flops counted as a mux-D scan flop (294,406 um2). The buffer grew
to sixteen words (512 flops and a 16-to-1 read multiplexer) and burst tracking to five stages, while the lock search
and the histogram pipelines came out smaller than planned.

The top's own logic is 1.7 times its planned cell count and 1.9 times its planned cell area of 204,000 um2. Most of the
difference is storage held in flops: the codeword histogram (1,024 flops), the four block
queues of 16 entries (576 flops) and the four event queues of four 62-bit entries (992 flops). The top also holds
304 boundary flops for the partitions' access responses and events, and a copy of the access request registers per
partition. The outline was derived again from these areas (Floorplan and power, section Outline).

The planned size was set again from these figures: about 17,600 cells a partition and 19,200 cells for the top's own
logic, both without buffers, for about 89,600 in the block. The partition is above the first estimate because the
buffer grew to sixteen words in flops and burst tracking to five stages, and the top because the codeword histogram
and the block and event queues are held in flops. These are the estimates that the measured counts are reported
against. The cell counts in the specification's limits (32,000 a partition and 24,000 at the top) are ceilings at
twice the first estimates, not targets.

.. list-table:: Storage
   :header-rows: 1

   * - Item
     - Size
     - Held in
   * - Elastic buffer, per lane
     - 16 words of 32 bits
     - flops
   * - User pattern, per lane
     - 256 words of 32 bits
     - ``u_pat_ram``
   * - Position and preceding-bits histograms, per lane
     - 256 bins of 32 bits each
     - ``u_hist_pos_ram``, ``u_hist_pre_ram``
   * - Block queue, per lane
     - 16 block counts with their taint bits
     - flops
   * - Event queue, per lane
     - 4 events
     - flops
   * - Codeword histogram
     - 32 bins of 32 bits
     - flops
   * - Event log
     - 256 records of 64 bits
     - ``u_log_lo_ram``, ``u_log_hi_ram``

Channel pipeline
----------------

The channel processes one word per ``clk_core`` cycle in the stages below. Stage 1 onwards is in the datapath region,
except the histogram stages, which are in the histogram region.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - Core side of the elastic buffer (ungated). Word-available is registered from the synchronized write pointer,
       the read pointer and the read under way. It enables the datapath gate for the next edge.
   * - 1
     - The buffer is read and the word registered, on the edge that the registered word-available enables. In
       user-pattern mode the next pattern word is read, and the anchor is compared with the window of this word and
       the one in stage 2.
   * - 2
     - Check stage. Compare with the expected word (PRBS prediction or aligned pattern words), apply the lock state,
       and register the 32-bit error vector with its error count per byte. During a search, the seed check or the
       registered anchor match.
   * - 3
     - Error count, heavy-word and zero-word rules and loss of lock, first-error index and the eight preceding
       expected bits.
   * - 4
     - Event registers (``ev_*``), histogram requests to both ``hist_rmw`` pipelines, and counter updates on the
       following edge. ``burst_track`` follows the event registers in five stages of its own.

A loss of lock is decided in stage 3 and applies to the word then in stage 2, which becomes the first word of the new
search. The fourth heavy word, or the fourth zero word, is itself still counted.

The datapath gate's enable covers a word arriving, a pending command or access, a configuration restart, a drop or
receive reset notice, and the drain of stages 1 to 4 and of ``burst_track``. The drain term makes sure that every
valid flag of the region is cleared by a clocked edge before the region stops.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A buffer slot can be written again once the write side sees the read that emptied it. Counting from the ``clk_rx``
edge that writes a word, the write pointer leaves the three-stage synchronizer in ``clk_core`` after at most 30 ns
(three edges, plus one when the first stage resolves to the old value). Word-available is registered on the next
edge and the read happens on the edge after, at most 45 ns after the write. The first ``clk_rx`` edge after the read
is at most 50 ns after the write, and the read pointer leaves the three-stage synchronizer in ``clk_rx`` at most 30 ns
later. The write side can use the slot on the following edge, 90 ns after the write. In steady flow at most nine slots
are therefore taken.

A restart never holds the reads. The closest restarts are back-to-back ``LANE_CTRL`` writes. Each write toggles the
request into ``clk_core`` through three stages, is answered by ``reg_file``, and returns its answer to ``pclk`` through
three stages before ``pready`` rises, after which the next transfer needs its setup phase. Two restarts therefore
reach a partition about seven ``pclk`` cycles apart (140 ns, about 18 ``clk_core`` cycles), and never closer than
16 ``clk_core`` cycles. During the anchor load the buffer is read at the ``clk_core`` rate as in steady flow, and the
words read then only fill the search window. At any restart spacing the buffer therefore holds at most the nine
words of steady flow, also for a lane clock 1% fast, and ``DROPS`` stays zero. The input register at the receive pins
sits before the write and adds latency but no slot.

Histogram update pipeline
-------------------------

Each ``hist_rmw`` owns one two-port macro. Port B reads and port A writes, both on the histogram region's clock.
A request carries a bin and an increment. It comes from stage 4 of the channel pipeline, from the access port or from
the clear walk.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Stage
     - Edge
     - Action
   * - Request
     - k
     - Bin and increment are registered.
   * - Read
     - k+1
     - Port B reads the bin, unless port A writes the same bin on this edge.
   * - Capture
     - k+2
     - The read data is captured by flops at the macro's output pins, with no logic in front of them.
   * - Increment and write
     - k+3
     - The old value is selected, the increment added with saturation, and the sum written on port A and kept as the
       newest of two forwarding registers.

A read on edge k+1 does not see writes on edge k+1 or later, which are the writes of the two requests ahead of it.
The increment stage therefore selects the old value in this order: the newest forwarding register if it holds the same
bin, else the older one if it does, else the captured read data. An update of the same bin as the update one cycle
ahead is merged into it, with the sum of both increments. A request two cycles behind another for the same bin
(b, c, b) takes the older forwarding register, and its read, which would meet that bin's write on port A, is not
issued. No port-B read ever meets a port-A write to the same address, and the SRAM wrapper asserts on any read and
write of one address in one cycle.

Host accesses are requests of their own kind. A read has a zero increment and returns the selected old value. A write
replaces the value. Both wait for a cycle without an update, which comes within a few cycles because updates arrive at
most at the receive word rate. Being in the same pipeline, they are ordered against the updates and take part in
forwarding. The access is acknowledged from the increment stage.

The clear walk writes zero to one bin of both histograms per cycle for 256 cycles. Updates that arrive during the walk
are discarded and accesses fail, as Interface states.

The increment-and-forward loop closes in one cycle: the forwarding multiplexer, the adder with saturation, and the
write-data select that feeds the newest forwarding register. Its operands come from flops. An increment is below 128
(at most 64 after a merge), so the adder is a 7-bit add whose carry enters the upper 25 bits through a parallel-prefix
all-ones detect.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 24 12 12

   * - Instance
     - Macro
     - Level
     - Use
     - Ports
     - Region
   * - ``u_pat_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - channel
     - User pattern, 256 words
     - one, host load and checker read
     - datapath
   * - ``u_hist_pos_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - channel
     - Position histogram
     - A write, B read
     - histogram
   * - ``u_hist_pre_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - channel
     - Preceding-bits histogram
     - A write, B read
     - histogram
   * - ``u_log_lo_ram``, ``u_log_hi_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - top
     - Event log, low and high record words
     - A write, B read
     - codeword-and-log

There are three macros in each partition and two at the top, 14 in all. The single-port macro measures
416.64 x 118.78 um and the two-port macro 702.83 x 136.97 um. All signal pins are on Metal2 along one long edge, and the
supply pins are on Metal4.

The clock-to-output delay at the slow corner is about 5.3 ns for the single-port macro and 5.4 ns for the two-port
macro, before derate. Every output is therefore captured by flops placed at the macro's pin edge with no logic in
between. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs are tied inactive.

The two-port macro has no handling of a read and a write to one address in one cycle, and the kit's behavioral model
hides such a collision by returning the old data. The histogram pipelines never issue one. The log holds a host read
for one cycle when its address equals that of the record being written. The SRAM wrapper carries an assertion that
fails on any such collision, which a testbench would otherwise pass over.

The assertion is armed on the first edge at which both enables are low and checks every edge after it. Both enables
of every two-port SRAM come from flops that the core reset clears asynchronously (``sram_read_en`` and
``capture_valid`` in ``hist_rmw``, ``write_en`` and ``read_pending`` in ``event_log``), and the histogram and
codeword-and-log gates are held open while the reset is asserted. The check is therefore armed on the first edge of
every core reset, and from then on no cycle goes unchecked. The only edges it skips come before the first reset
asserts, when the pipelines hold their power-up values, no access has been issued and no memory word holds a
statistic, so a collision there cannot change a result. A gate-level start from all ones has both enables high on
the same address at those edges, which is why the check does not start at the first edge.

The pattern memory is single-ported. Host accesses are allowed only while the lane is disabled or in a mode other than
4, when the checker does not read it.

Top
---

The top registers every input from the partitions (``ev_*``, ``acc_ack``, ``acc_err``, ``acc_rdata``) in ungated flops
and drives every output to them (``cfg_*``, ``acc_*``) from flops. A captured event or access response opens its region
for the next edge, and a pending bit holds the region open until the work is done.

``tx_stage`` registers ``tx_in`` and drives ``tx_out``, exactly one ungated ``clk_core`` stage, which is the latency
that the neighboring block's budget allows. It has no reset, so ``tx_out`` follows ``tx_in`` from the first clock edge,
also while ``rst_core_n`` is asserted.

User-pattern lock bound
-----------------------

The pattern repeats every L+1 words (L = ``upat_last``). Because a period is a whole number of 32-bit words, the
anchor appears in the received stream once per period and always at the same shift s. The search only has to find the
group of shifts that contains s and wait for the anchor to pass.

With ``ROTATIONS`` = R, the 32 shifts fall into 32/R groups and each group is compared for one whole period of L+1
search words. The worst case is an anchor whose shift lies in the last group and which completes in the last word of
that group's period. Search words are counted from the first word that completes a window through the candidate
that is then confirmed, which gives

  lock words <= (L+1) x 32 / R <= 256 x 32 / R

with a distinctive anchor and an error-free stream. The confirming word is not a search word and does not add to
the count. The product of lock words and R is therefore at most 256 x 32 = 8,192 for every allowed R.

.. list-table::
   :header-rows: 1

   * - ``ROTATIONS``
     - Groups
     - Comparators of 32 bits
     - Lock bound for 256 words
     - Product
   * - 32
     - 1
     - 32
     - 256 words
     - 8,192
   * - 16
     - 2
     - 32
     - 512 words
     - 8,192
   * - 8
     - 4
     - 16
     - 1,024 words
     - 8,192

The first word after the lane is enabled or reset only fills the window and is not a search word, and so do the words
checked while the anchor is loaded after a restart. An anchor that ends in such a word is found when it next passes in
the compared group, which is the worst case within the bound. The
testbench's ``upat_last`` run uses it for a 256-word and a 128-word pattern, and ``upat_recurring`` runs a 200-word
pattern whose words recur. Both print ``FIGURE upat_lock_words`` (the ``LOCK_WORDS`` register) and
``FIGURE rotations``. The specification's limit is 8,192 on their product.

Special cases
-------------

Disabled lane
  Words of a disabled lane are accepted by the buffer and discarded without being counted or sent as events. The lane
  leaves the codeword mask, and its framing is held at the start of a block until it is enabled again.

Buffer full
  A word that finds the buffer full is dropped and counted in ``DROPS``, and the lane loses lock. With the depth
  derived above this does not happen at or below 100 M words/s.

Anchor that is not distinctive
  The lock bound holds only for an anchor that occurs at one position and one shift of the repeated pattern. Another
  anchor can lock at a wrong phase when the word after the match also agrees with the pattern at that phase. For most
  patterns the words checked at a wrong phase carry at least 8 errored
  bits. The loss-of-lock rule then ends the lock after four words and the search starts again. A pattern whose period
  is shorter than its length has no distinctive anchor. It locks at one of its equivalent phases without errors, and
  ``pos`` is then offset by a multiple of the shorter period.

Anchor in unrelated data
  Data that does not carry the pattern matches the anchor at one of 32 shifts with a chance of about 32 x 2^-32 per
  word, which is about 0.75 matches a second at 100 M words/s. Such a match is only a candidate. The next word agrees
  with its expected word with a chance of 2^-32, so a false lock, with its four heavy words, lock loss and codeword
  slip, is not seen in practice.

All-zero data
  An all-zero seed is refused and a run of four zero words ends PRBS lock. A lane receiving zeros therefore never shows
  lock in a PRBS mode.

Loss of lock and the codeword histogram
  A lane that loses lock stays in the codeword mask. Its blocks are tainted until it relocks, and the codewords that
  include them are counted in ``FEC_UNLOCKED`` instead of the histogram. Its lock acquisition then realigns all lanes.

Block queue overflow and slips
  Because the lane clocks are asynchronous, one lane can deliver blocks faster than another. At 100 ppm between two
  lanes, about 235 blocks/s of difference fill a 16-block queue in about 68 ms. A block that finds its queue full
  empties every queue and counts one slip in ``FEC_SLIPS``. Framing restarts only in a lane that acquires lock.

Enabled lane without traffic
  An enabled lane that receives no words delivers no blocks, and no codeword completes. The other lanes' queues then
  fill, and each overflow counts a slip, about every 17 blocks (7 us at the sustained load). Software must disable an
  idle lane to keep codeword statistics for the others.

Clears in flight
  ``LANE_CMD`` clear, ``FEC_CTRL`` clear and ``LOG_CTRL`` clear win over an update in the same cycle. A histogram clear
  takes 256 cycles, and the lock state is kept through it.

Full log
  When the log holds 256 records it stops, and further events are counted in ``LOG_LOST`` while logging is enabled.
  A host read of the record being written in that cycle is held one cycle and returns the new record.

Reserved modes
  ``LANE_CTRL`` mode values 5 to 7 are treated as PRBS31.

Reset of one domain
  Each reset alone has the effect given in Interface, section Resets. How the crossings carry it is described in
  Clocking, section Resets and crossings. ``DROPS`` is counted in the ``clk_rx`` domain. It keeps the words dropped
  while the core side was in reset and restarts on a reset of its own lane's receive side. A clear restarts it on the
  core side only, so ``rst_core_n`` undoes a clear and ``DROPS`` then counts from the last receive-side reset.

Outcomes left open by Interface
-------------------------------

The outcomes below are the design's choices where the contract allows more than one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``LANE_CTRL`` write or relock with words in flight
     - Takes effect three ``clk_core`` cycles after it reaches the partition. Earlier words are checked under the old
       configuration and lock state. The buffer reads are not held. In mode 4 the words checked in the first four
       cycles only fill the search window.
   * - Loss of lock by the heavy-word or zero-word rule
     - The fourth heavy or zero word is counted. The next word is the first of the new search.
   * - Drop while locked
     - Lock ends when the core sees the drop count change, a few cycles after the drop. Words checked meanwhile are
       counted. The search window keeps its earlier word.
   * - ``LANE_CMD`` clear during a search or a burst
     - The search goes on, and its ``LOCK_WORDS`` counts from its start. An open burst run is discarded. The word that
       meets the clear is counted as Interface, section Where requests meet, states.
   * - ``_HI`` read before any ``_LO`` read
     - Returns zero. A clear zeroes the copies.
   * - ``DROPS`` around resets
     - 32 bits, saturating. Kept through ``rst_core_n`` back to the last ``rst_rxN_n``, restarted by ``rst_rxN_n``. The words refused after the
       release of ``rst_rxN_n`` are those that Interface, section Resets, gives. When ``rst_core_n``
       asserts, words still in the buffer are lost without being counted, and words offered from about two ``clk_rxN``
       cycles later until the receive side sees the release are counted. When ``rst_rxN_n`` asserts, a read returns
       the value from before the reset until the core side sees the reset and zero from the next ``clk_core`` edge,
       with no value in between.
   * - Block queue full
     - Judged on the fill at the start of the cycle (16 blocks). The cycle of a realignment discards the blocks that
       finish in it and forms no codeword.
   * - Acquisition and overflow in one cycle, or acquisitions of several lanes
     - One slip.
   * - Lane outside the mask
     - Words that still arrive from it in the cycles after the ``LANE_CTRL`` write that disabled it are ignored by
       ``fec_stats`` but logged. Its lock state is forgotten, so its first locked word after it is enabled again is an
       acquisition. ``FEC_CTRL`` clear keeps the lock state of enabled lanes.
   * - Event queue full
     - Judged on the fill at the start of the cycle (4 events). Events already queued when the log reaches 256 records
       are lost and counted. ``LOG_LOST`` counts a loss one cycle after it.
   * - ``LOG_CTRL.enable`` cleared
     - Stops the capture of new events only. Events already queued are still written.
   * - Transfer while the core side is in reset
     - Fails with wait states. ``pready`` rises no earlier than the third ``pclk`` edge after the setup phase.
   * - Transfer just after ``rst_core_n`` is released
     - The APB side counts the core as in reset until the release has passed the core's and the ``pclk``
       synchronizers, so a transfer starting within about 2 ``clk_core`` and 3 ``pclk`` cycles of the release fails.
   * - Transfer just after ``presetn`` is released
     - Waits with ``pready`` low until 2 ``pclk`` cycles after the slave's reset synchronizer releases, then is carried
       out. A setup phase that fell in the reset is taken in its access phase.
   * - Memory write outstanding when ``rst_core_n`` asserts
     - Ends with ``pslverr``. If it had already reached the partition, the memory word may have been written.

RTL freeze
----------

The RTL is frozen as of commit 8ba8e18, the last change to ``rtl/``. The first full pass at both levels (runs P6 and
T3 in ``runs/first_pass.rst``) called for no RTL change: each miss it found lies in the flow. From here on, an RTL
change needs a reason from a report, a review finding or a failing test, and is recorded with it. The changes already
asked for are review rows 22 (the drop count's ``clk_core`` end has no clear, so ``DROPS`` can read wrong for one
cycle after ``rst_rxN_n`` asserts), 25, 26 and 27 of Design review. They were made as listed below, and each is
covered by the testbench run that its row names.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 6 44 50

   * - Row
     - Reason
     - Change
   * - 22
     - ``DROPS`` could read a value that was neither the old nor the new count for one cycle after ``rst_rxN_n``
       asserted, when the synchronizers of the drop count and of the receive reset resolved on different edges.
     - The drop count's ``clk_core`` end (``drop_split_q``, the base and ``drop_parity``) is cleared while the
       synchronized receive reset is low, with priority over its load (Clocking, section Resets and crossings).
   * - 25
     - A mode-4 restart held the buffer reads for six cycles, and restarts closer than about 24 ``clk_core`` cycles
       overflowed the buffer.
     - The reads are not held. The anchor and the five words after it are read while words go on, and the words
       checked during the load only fill the window (`Elastic buffer depth`_).
   * - 26
     - A single anchor match declared lock, so unrelated data gave about 0.75 false locks a second at 32 rotations.
     - A match is a candidate, and lock needs the next word to equal its expected word in all 32 bits
       (`User-pattern lock`_).
   * - 27
     - The preceding bits of the first counted word after a user-pattern lock came from received bits of the anchor
       word that were never compared.
     - The preceding bits always come from the checker's expected word. The first counted word follows the
       confirming word, whose expected word is known.

Later releases change the RTL for the lane polarity (release 1.5), ``REVISION`` and three mends of the statistics
(release 1.6), as Interface and the sections above describe them. The testbench covers the polarity in runs
``bursty`` and ``registers``, ``REVISION`` in ``registers`` and the reset runs, and the mends in ``reset_rx`` (a word
read as ``rx_ready`` falls), ``bursty`` (a clear that meets no word) and ``hist_access`` (a codeword beside a
realignment). Each of these checks fails on the RTL without its change.

The routed top of run T6 missed setup at the slow corner on 26 endpoints, by up to 0.342 ns, all from
``u_apb_slave/host_addr`` to ``u_reg_file/host_rdata``. About 6.5 ns of the 7.5 ns cycle went to the address decode,
the fan-out of the decoded select and the read multiplexer, and little of it to wire. ``reg_file`` therefore registers
the decoded read select in the request cycle and takes ``host_rdata`` from it one cycle later (Register access). An
access to a register held in ``reg_file`` now raises ``pready`` up to one ``clk_core`` cycle later. Register writes
still take effect in the request cycle, and the requests passed to the channels, the event log and the histogram bins
leave in that cycle too.

The final floorplan uses this outline, with every figure in um and the lower left corner of the die at the origin:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``agnel_channel``
     - 1,177.92 x 858.06
     - 4.80, 3.78 to 1,173.12, 854.28 (1,168.32 x 850.50)
   * - ``agnel_ed``
     - 3,062.88 x 1,799.28
     - 20.16, 22.68 to 3,042.72, 1,776.60 (3,022.56 x 1,753.92)

The corridor runs from x = 1,198.08 to 1,864.80 over the height of the top's core. ``flow/outline.tcl`` derives these
figures from the synthesized cell areas and the starting utilizations, and both levels' flows read them from it.
