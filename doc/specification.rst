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
fixed in the interface contract (Interface). This chapter describes how the block produces that behavior. Clocks,
resets and timing are described in Clocking, and the physical arrangement in Floorplan and power.

Every channel accepts one word per ``clk_core`` cycle. The sustained load is 100 M words/s a lane (3.2 Gb/s), which is
75% of the 133.3 MHz ``clk_core`` cycles. The channel pipeline therefore needs no back-pressure, and it is clocked only
when it has work.

Operation
---------

Receive
~~~~~~~

Each lane's words enter an elastic buffer (``eb_rx``) on the lane's ``clk_rx``. The buffer holds eight words of 32 bits
in flops, addressed by Gray-coded write and read pointers that cross between the two clocks through synchronizers.
The core side of the buffer is clocked by the ungated ``clk_core`` tree. It computes word-available from the settled
synchronizer outputs, taking the read already under way into account, and registers it. That register is the
datapath gate's enable. The buffer is read only on an edge whose registered enable is set, which makes the read and
the first pipeline stage see the same edge. Every accepted word of an enabled lane is checked exactly once and in
order. The cost is one cycle of latency.

Words are dropped only when the buffer is full or while the core side is in reset. Drops are counted on ``clk_rx`` and
the count crosses to ``clk_core`` in Gray code. A change in that count clears the lane's lock.

Checking
~~~~~~~~

Each checked word is compared with an expected word, which is the PRBS prediction or the user pattern aligned to the
received stream. The comparison registers a 32-bit error vector, from which the channel derives the popcount, the
index of the first errored bit, the eight expected bits preceding it and the burst state. While the lane is unlocked
the same datapath runs the lock search instead, and the error vector passed on is zero.

PRBS lock
~~~~~~~~~

``prbs_check`` holds a 31-bit state and advances it by 32 bits a cycle for any of the four polynomials. While searching
it loads the received word as its seed and predicts the next word. A seed whose last n bits are zero (PRBSn) is
refused, because zero is a fixed point of every polynomial. Four consecutive exact predictions declare lock, and from
then on the state runs on by itself and is never reseeded. Four consecutive received words of zero end lock in a PRBS
mode. A muted transmitter with a running clock therefore cannot hold a lane in lock.

User-pattern lock
~~~~~~~~~~~~~~~~~

A user pattern of ``upat_last`` + 1 words is held in the lane's pattern memory (``u_pat_ram``). Software names one
pattern word as the anchor (``upat_anchor``) when it loads the pattern. ``upat_lock`` reads the anchor once when a
search starts and keeps it in a register. On every received word it forms the 64-bit window of that word and the
previous one and compares the anchor with ``ROTATIONS`` shifted 32-bit slices of the window in parallel. With fewer
than 32 rotations the shifts are taken in groups, and the group moves on after every pattern period of received words.
A match declares lock at the matching shift, and the expected word is then built from two consecutive pattern words
shifted by that amount. The checker reads one new pattern word for each checked word, one word ahead of its use, and a
checked word never waits for the memory. The window, shift and position formulas are those of Interface, section User
patterns. The lock time is derived in `User-pattern lock bound`_.

Statistics and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~

Only words checked while locked are counted. ``chan_ctrl`` keeps the 48-bit word, errored-bit and errored-word counts
and the burst, lock and drop counts. ``burst_track`` follows runs of errored bits across word boundaries and across
cycles without words. Each errored word updates two histograms. The position histogram (``u_hist_pos_ram``) adds the
popcount to the bin of the word's position (``pos``), and the preceding-bits histogram (``u_hist_pre_ram``) adds one to
the bin selected by the eight expected bits before the first error. Both are read-modify-write pipelines on two-port
SRAMs (`Histogram update pipeline`_). Counters and bins saturate.

Codeword statistics
~~~~~~~~~~~~~~~~~~~

Each channel sends every checked word of an enabled lane to the top as an event (``ev_valid`` with the error vector,
lock state and position). ``fec_stats`` divides each lane's stream into 10-bit symbols and 136-symbol blocks of
1,360 bits (42.5 words), counts the errored symbols of each block and marks a block tainted if any of its words was
checked while the lane was unlocked. Block counts wait in a queue of 16 per lane. When every lane in the mask of enabled
lanes has a block, one block is taken from each and forms a codeword. A codeword with a tainted block is counted in
``FEC_UNLOCKED`` and kept out of the histogram. Otherwise the sum of its block counts selects a bin of the 32-bin
codeword histogram. A full queue or a lock acquisition in the mask empties the queues and counts a slip, as described
in `Special cases`_.

At 100 M words/s a lane delivers 3.2 Gb/s / 1,360 bits, about 2.35 M blocks/s.

Event log
~~~~~~~~~

Every errored word checked while locked is an event. ``event_log`` keeps a queue of four events per lane and writes at
most one 64-bit record per cycle, chosen round-robin among the lanes, into ``u_log_lo_ram`` and ``u_log_hi_ram``. The
log holds 256 records and stops when full. The record carries a 22-bit timestamp from a free-running ``clk_core``
counter, which wraps every 2^22 x 7.5 ns, about 31.5 ms.

Register access
~~~~~~~~~~~~~~~

``apb_slave`` takes one APB3 transfer at a time on ``pclk`` and passes it to ``clk_core`` through a toggle handshake,
holding ``pready`` low until the answer returns. ``reg_file`` holds the global registers and ``LANE_CTRL`` of every
lane, and turns lane register and memory window accesses into requests on the channel's access port (``acc_req`` to
``acc_ack``). A channel has at most one access outstanding. Inside the channel, histogram accesses enter the update
pipeline as requests, and pattern memory accesses use the single port of ``u_pat_ram``, which the checker does not use
outside user-pattern mode.

Units and sizes
---------------

``ROTATIONS`` is the channel's sizing parameter. It is set in the channel's own parameter default (32) and may be 8,
16 or 32. The top instantiates the partitions without overrides. The cell counts below are the first estimates. They are
replaced by the counts of the first synthesis, which also fix the outline (Floorplan and power).

.. list-table:: Units
   :header-rows: 1
   :widths: 16 18 42 14 10

   * - Level
     - Unit
     - Function
     - Clock region
     - Est. cells
   * - ``agnel_channel``
     - ``eb_rx``
     - Elastic buffer, 8 x 32 bits in flops, Gray pointers, drop count
     - ``clk_rx``, ungated
     - 900
   * -
     - ``prbs_check``
     - Parallel PRBS7/15/23/31, 32 bits a cycle, seeding and lock
     - datapath
     - 1,500
   * -
     - ``upat_lock``
     - Anchor search over ``ROTATIONS`` shifts, expected-word alignment
     - datapath
     - 4,500
   * -
     - ``err_flags``
     - Error vector, popcount, first-error index, preceding bits
     - datapath
     - 1,500
   * -
     - ``burst_track``
     - Bursts across word boundaries, counts and longest run
     - datapath
     - 900
   * -
     - ``hist_rmw`` (2, together)
     - Read-modify-write pipeline with merge and forwarding
     - histogram
     - 2,400
   * -
     - ``chan_ctrl``
     - Counters, access port, boundary registers, enable logic
     - datapath, ungated
     - 3,500
   * -
     - wrappers
     - 3 SRAMs, 2 clock gates, synchronizers
     -
     - 800
   * - ``agnel_ed``
     - ``apb_slave``
     - APB3 slave, toggle handshake to ``clk_core``
     - ``pclk``
     - 700
   * -
     - ``reg_file``
     - Global and lane control registers, channel access engine
     - register
     - 3,300
   * -
     - ``fec_stats``
     - Symbol and block assembly, codeword alignment, codeword histogram
     - codeword-and-log
     - 4,300
   * -
     - ``event_log``
     - Per-lane event queues, arbiter, 64-bit records
     - codeword-and-log
     - 2,200
   * -
     - ``tx_stage``
     - 136-bit pass-through register
     - ungated
     - 650
   * -
     - wrappers
     - 2 SRAMs, 2 clock gates, reset synchronizers, boundary registers
     -
     - 850

This is about 16,000 cells a partition and 12,000 at the top, about 76,000 in all.

.. list-table:: Storage
   :header-rows: 1

   * - Item
     - Size
     - Held in
   * - Elastic buffer, per lane
     - 8 words of 32 bits
     - flops
   * - User pattern, per lane
     - 256 words of 32 bits
     - ``u_pat_ram``
   * - Position and preceding-bits histograms, per lane
     - 256 bins of 32 bits each
     - ``u_hist_pos_ram``, ``u_hist_pre_ram``
   * - Block queue, per lane
     - 16 block counts
     - flops
   * - Event queue, per lane
     - 4 events
     - flops
   * - Codeword histogram
     - 32 bins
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
     - The buffer is read and the word registered, on the edge that the registered word-available enables.
   * - 2
     - Compare with the expected word (PRBS prediction or aligned pattern words) and register the 32-bit error vector.
       During a search, the seed check or the anchor comparison at ``ROTATIONS`` shifts.
   * - 3
     - Popcount, first-error index, the eight preceding expected bits, burst state, lock and loss-of-lock decision.
   * - 4
     - Counter updates, histogram requests to both ``hist_rmw`` pipelines, and the registered event to the top.

The datapath gate's enable covers a word arriving, a pending command or access, a search start (which reads the
anchor) and the drain of stages 2 to 4. The drain term makes sure that every valid flag of the region is cleared by a
clocked edge before the region stops.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A buffer slot can be written again once the write side sees the read that emptied it. Counting from the ``clk_rx``
edge that writes a word, the write pointer leaves the three-stage synchronizer in ``clk_core`` after at most 30 ns
(three edges, plus one when the first stage resolves to the old value). Word-available is registered on the next
edge and the read happens on the edge after, at most 45 ns after the write. The first ``clk_rx`` edge after the read
is at most 50 ns after the write, the read pointer leaves the three-stage synchronizer in ``clk_rx`` 20 ns later, and
the write side uses it on the following edge, 80 ns after the write. A slot therefore returns within eight ``clk_rx``
cycles, and eight words carry a word on every ``clk_rx`` cycle. This holds for a lane clock 1% fast as well, but it
leaves no spare slot. No register stage may be added anywhere in this loop.

Histogram update pipeline
-------------------------

Each ``hist_rmw`` owns one two-port macro. Port B reads and port A writes, both on the histogram region's clock.
A request carries a bin and an increment. It comes from stage 4 of the channel pipeline or from the access port.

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
bin, else the older one if it does, else the captured read data. Two updates of one bin in consecutive cycles are
merged into one update with the sum of their increments. A request two cycles behind another for the same bin
(b, c, b) takes the older forwarding register, and its read, which would meet that bin's write on port A, is not
issued. No port-B read ever meets a port-A write to the same address, and the SRAM wrapper asserts on any read and
write of one address in one cycle.

Host accesses are requests of their own kind. A read has a zero increment and returns the selected old value. A write
replaces the value. Both wait for a cycle without an update, which comes within a few cycles because updates arrive at
most at the receive word rate. Being in the same pipeline, they are ordered against the updates and take part in
forwarding.

The clear command walks both histograms, writing zero to one bin per cycle for 256 cycles. Updates and accesses that
arrive during the walk are discarded or fail, as Interface states.

The increment-and-forward loop closes in one cycle: the forwarding multiplexer, a 32-bit adder with saturation, and
the write-data select that feeds the newest forwarding register. Its operands come from flops, and the adder is a
parallel-prefix adder.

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
for one cycle when its address equals that cycle's write address. The SRAM wrapper carries an assertion that fails on
any such collision, which a testbench would otherwise pass over.

The pattern memory is single-ported. Host accesses are allowed only while the lane is disabled or in a PRBS mode, when
the checker does not read it.

Top
---

The top registers every input from the partitions (``ev_*``, ``acc_ack``, ``acc_err``, ``acc_rdata``) in ungated flops
and drives every output to them (``cfg_*``, ``acc_*``) from flops. A captured event or access response opens its region
for the next edge, and a pending bit holds the region open until the work is done.

``tx_stage`` registers ``tx_in`` and drives ``tx_out``, exactly one ungated ``clk_core`` stage, which is the latency
that the neighboring block's budget allows.

User-pattern lock bound
-----------------------

The pattern repeats every L+1 words (L = ``upat_last``). Because a period is a whole number of 32-bit words, the
anchor appears in the received stream once per period and always at the same shift s. The search only has to find the
group of shifts that contains s and wait for the anchor to pass.

With ``ROTATIONS`` = R, the 32 shifts fall into 32/R groups and each group is compared for one whole period of L+1
words. The worst case is an anchor whose shift lies in the last group and which completes in the last word of that
group's period. Counting from the first word of the search through the word that declares lock, this gives

  lock words <= (L+1) x 32 / R <= 256 x 32 / R

with a distinctive anchor and an error-free stream. The product of lock words and R is therefore at most
256 x 32 = 8,192 for every allowed R.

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
     - 16
     - 512 words
     - 8,192
   * - 8
     - 4
     - 8
     - 1,024 words
     - 8,192

The bound is reached when the anchor ends in the last word of the last group's period. The testbench checks it with
that case for a 256-word pattern and with a pattern whose words recur, and prints ``FIGURE upat_lock_words`` (the
``LOCK_WORDS`` register) and ``FIGURE rotations``. The specification's limit is 8,192 on their product.

One word is added when the anchor straddles the first word after the lane is enabled or reset, because that word has
no predecessor to form a window with. Its shift then lies in the first group, and the anchor is found when that group
comes round again, at (L+1) x 32/R + 1 words, which for a 256-word pattern puts the product above 8,192. The lock runs
that print the figure therefore start the stream at a word that does not split the anchor.

Special cases
-------------

Disabled lane
  Words of a disabled lane are accepted by the buffer and discarded without being counted or sent as events. The lane
  leaves the codeword mask.

Buffer full
  A word that finds the buffer full is dropped and counted in ``DROPS``, and the lane loses lock. With the depth
  derived above this does not happen at or below 100 M words/s.

Anchor that is not distinctive
  The lock bound holds only for an anchor that occurs at one position and one shift of the repeated pattern. Another
  anchor can lock at a wrong phase. For most patterns the words checked at a wrong phase carry at least 8 errored
  bits. The loss-of-lock rule then ends the lock after four words and the search starts again. A pattern whose period
  is shorter than its length has no distinctive anchor. It locks at one of its equivalent phases without errors, and
  ``pos`` is then offset by a multiple of the shorter period.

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
  fill, and each overflow counts a slip, about every 16 blocks (7 us at the sustained load). Software must disable an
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
  while the core side was in reset and restarts only on a clear or a reset of its own lane's receive side.
