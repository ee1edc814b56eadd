Interface
=========

Agnel-ED is reached through four receive ports, one APB3 slave, the transmit pass-through and the scan ports.
Every value that software sees is held in the ``clk_core`` domain.
Bit 0 of every 32-bit word is the first bit of the lane's serial stream.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_core``
     - in
     -
     - Core clock, 133 MHz.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Asserts asynchronously, is released through a synchronizer.
   * - ``clk_rx0`` .. ``clk_rx3``
     - in
     -
     - Forwarded receive clocks, 100 MHz nominal, asynchronous to each other and to ``clk_core``.
   * - ``rst_rx0_n`` .. ``rst_rx3_n``
     - in
     - async
     - Receive-side resets, one per lane, active low.
   * - ``rxN_data[31:0]``
     - in
     - ``clk_rxN``
     - Received word. Bit 0 is the earliest bit.
   * - ``rxN_valid``
     - in
     - ``clk_rxN``
     - The word on ``rxN_data`` is offered in this cycle. There is no back-pressure.
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz.
   * - ``presetn``
     - in
     - async
     - APB reset, active low.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - APB3 control.
   * - ``paddr[11:0]``
     - in
     - ``pclk``
     - Byte address. Bits 1:0 are ignored.
   * - ``pwdata[31:0]``
     - in
     - ``pclk``
     - Write data.
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - Read data, valid while ``pready`` is high. Zero otherwise.
   * - ``pready``
     - out
     - ``pclk``
     - Transfer completes. Low during the wait states of every transfer.
   * - ``pslverr``
     - out
     - ``pclk``
     - Transfer failed and had no effect. Valid while ``pready`` is high.
   * - ``tx_in[135:0]``
     - in
     - ``clk_core``
     - Transmit bus from the neighbor block, north edge.
   * - ``tx_out[135:0]``
     - out
     - ``clk_core``
     - ``tx_in`` delayed by exactly one ``clk_core`` cycle, south edge.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Also holds every regional clock gate open.
   * - ``test_mode``
     - in
     -
     - Bypasses the reset synchronizers. Low in functional operation.
   * - ``scan_in[55:0]``, ``scan_out[55:0]``
     - in, out
     - shift clocks
     - One pair per scan chain: chains 10N to 10N+7 are ``u_chN``'s ``clk_core`` chains and 10N+8, 10N+9 its
       ``clk_rxN`` chains, chains 40 to 54 are the top's ``clk_core`` chains and chain 55 its ``pclk`` chain.

Normal operation
----------------

Software programs a lane through its ``LANE_CTRL`` register and, for a user pattern, through the memory window.
Once enabled, the lane checks every word it receives, searches for lock, and from lock onwards counts checked words,
errored bits, errored words and bursts, and updates its two histograms.
The top assembles codewords from all enabled lanes and logs errored words.
All statistics are read over APB while traffic runs.

Receive words
~~~~~~~~~~~~~

A word is accepted on each rising edge of ``clk_rxN`` with ``rxN_valid`` high, while both the lane's receive side and
its core side are out of reset.
An accepted word of an enabled lane is checked exactly once, in order, with a latency of a few ``clk_core`` cycles.
A disabled lane discards its words without counting them.
A word offered while only the core side is in reset is dropped and counted in ``DROPS``.
A word offered while ``rst_rxN_n`` is low is neither accepted nor counted.
A word that finds the sixteen-word elastic buffer full is also dropped and counted in ``DROPS``. This cannot happen
while both sides run at their nominal clocks.
After such a drop the lane can lock again on the words still in the buffer and then count errored bits and a loss of
lock at the missing words, so the statistics hold only while no word is dropped.
Any drop clears the lane's lock.

Polarity
~~~~~~~~

With ``LANE_CTRL.invert`` set, every word read from the lane's elastic buffer is inverted bit by bit before any check,
in every mode, so that a lane whose P and N are swapped, or a generator that sends its sequence inverted, checks as if
the stream were true. Everything below refers to the inverted word: the seed, its refusal and the prediction, the
zero-word rule, the user-pattern window, the error vector e, ``pos``, B, the log's record and both histograms. The
receive side, the elastic buffer and ``DROPS`` are unchanged. ``rst_core_n`` clears the bit with the rest of
``LANE_CTRL``, and a receive reset keeps it.

The polarity is taken with the search restart of a ``LANE_CTRL`` write, and the relock command takes the same value
again. The words checked before the restart keep the old polarity, and the new search takes its first word with the
new one, so no word is checked with a polarity that its search did not start with. A lane that the write enables
checks every word with the new polarity. A PRBS lane whose ``invert`` does not match the stream never locks, because
the complements of the two taps cancel in the recurrence, so a complemented seed predicts mostly the complement of the
words that follow it. A user pattern locks with the wrong polarity only if the complement of its anchor occurs in the
repeated pattern, which the anchor's choice should avoid as it avoids a second occurrence.

Release 1.4 has no polarity control. Its bit 1 of ``LANE_CTRL`` reads 0 and ignores writes, so software can tell the
releases apart by writing the bit and reading it back.

PRBS checking
~~~~~~~~~~~~~

The four sequences are the plain (non-inverted) ones, with the recurrence on the serial stream ``b``:

.. list-table::
   :header-rows: 1

   * - ``mode``
     - Sequence
     - Polynomial
     - Recurrence
   * - 0
     - PRBS7
     - x^7 + x^6 + 1
     - b[n] = b[n-6] xor b[n-7]
   * - 1
     - PRBS15
     - x^15 + x^14 + 1
     - b[n] = b[n-14] xor b[n-15]
   * - 2
     - PRBS23
     - x^23 + x^18 + 1
     - b[n] = b[n-18] xor b[n-23]
   * - 3
     - PRBS31
     - x^31 + x^28 + 1
     - b[n] = b[n-28] xor b[n-31]

While searching, the checker takes the received word as its seed and predicts the next word from it.
A seed whose last n bits (bits 31-n+1 to 31 for PRBSn) are all zero is refused, because zero is a fixed point of every
polynomial, and the next word is tried instead.
Four consecutive words that equal their prediction exactly declare lock. The word that seeds and the four that confirm are
not counted. The first counted word is the one after the fourth confirming word.
A mismatch during confirmation restarts the search with the mismatching word as the new seed.

While locked, the prediction runs on from the checker's own state and is never reseeded.
The error vector of a word is the received word xor the predicted word.
In PRBS modes, four consecutive received words equal to zero end lock, whatever their error counts.

User patterns
~~~~~~~~~~~~~

A user pattern is ``upat_last`` + 1 words P[0] .. P[L] (L = ``upat_last``, 1 to 256 words) in the lane's pattern memory,
repeated without gaps. The received stream can start at any word and at any of the 32 bit offsets.

The search holds one pattern word, the anchor A = P[``upat_anchor``], and compares it with every received two-word window.
For consecutive accepted words w[t-1] and w[t], the window is the 64-bit value W = {w[t], w[t-1]}, and the candidate at
shift s is W[s+31:s], for s = 1 to 32 (s = 32 is w[t] itself).
``ROTATIONS`` shifts are compared per word. With ``ROTATIONS`` = 32 every shift is compared on every word.
With fewer, the shifts are taken in groups of ``ROTATIONS`` (group g holds s = g*ROTATIONS+1 to (g+1)*ROTATIONS),
and the group advances after every L+1 words of the search, so that each group sees one whole pattern period.
Each search starts with group 0, and every search word, a failed confirming word included, counts toward the L+1.
``ROTATIONS`` is 8, 16 or 32, so the groups cover the 32 shifts exactly.
When several shifts match in one word, the smallest s is taken.

A match at shift s in word w[t] makes w[t] a candidate. The word w[t] holds the last bit of the anchor. With

  E[t+k] = ( {P[a+k+1], P[a+k]} >> (32 - s) )[31:0], with a = ``upat_anchor`` and indices taken modulo L+1,

the next accepted word w[t+1] confirms the candidate when it equals E[t+1] in all 32 bits, and lock is then declared.
Neither w[t] nor w[t+1] is counted. From then on, word w[t+k] (k >= 2) is checked against E[t+k], and its position is
``pos`` = (a + k) mod (L+1), the pattern word whose bit 31 lies in that received word. With s = 32 this is simply
E = P[a+k]. If w[t+1] differs from E[t+1] in any bit, nothing is counted, logged or flagged, and the search goes on
with w[t] and w[t+1] as search words. w[t+1] is then compared with the anchor like any search word, in the window
{w[t+1], w[t]}.

The anchor should be a word that occurs at only one position and one shift in the repeated pattern. The reference model
gives a function that picks one. The search counts words from the first word that completes a window, that is the first word of the search that has
an accepted predecessor in the same enable period. After the lane is enabled or reset, the first word only fills the
window. A ``LANE_CTRL`` write or relock command that leaves the lane in mode 4 loads the anchor while words go on
arriving, and up to four words checked meanwhile only fill the window as well. With a distinctive anchor and an
error-free stream, lock then takes at most (L+1) x 32/``ROTATIONS`` words, counted through the candidate w[t].
Lock on a word that is not distinctive is ended by the rule below and the search starts again.

Loss of lock
~~~~~~~~~~~~

In every mode, four consecutive checked words each with at least 8 errored bits end lock. Lock also ends on a drop,
a write of ``LANE_CTRL``, the relock command, or when the lane is disabled. Only the heavy-word rule and the PRBS
zero-word rule count in ``LOCK_LOSSES``. After any loss of lock the search starts again on the next word.
A search also starts when the lane is enabled and after a reset of either of its domains.

Statistics
~~~~~~~~~~

Only words checked while locked are counted. For such a word with error vector e:

.. list-table::
   :header-rows: 1

   * - Statistic
     - Update
   * - ``WORDS``
     - +1
   * - ``ERRBITS``
     - + popcount(e)
   * - ``ERRWORDS``
     - +1 if e is not zero
   * - position histogram
     - bin ``pos`` + popcount(e), if e is not zero
   * - preceding-bits histogram
     - bin B + 1, if e is not zero
   * - bursts
     - see below

For a PRBS lane ``pos`` is the number of words counted since lock, modulo 256 (the first counted word has ``pos`` 0).

B is built from the expected stream (the prediction, which equals the received stream wherever there is no error).
With i the index of the lowest set bit of e, bit k of B (k = 0 to 7) is expected stream bit i-8+k, counted from bit 0 of
the current word, so bits with negative index come from the previous expected word. Bit 7 of B is the bit right before
the first error. The previous expected word of the first counted word is the expected word of the last confirming
word, E[t+1] in the user-pattern case.

A burst is a maximal run of consecutive errored bits of length 2 or more in the lane's stream of counted words,
with runs continuing across word boundaries and across cycles without words. ``BURSTS`` counts runs when they end
(on a correct bit). ``BURST_MAX`` holds the longest run of any length seen, ending or not. A loss of lock discards the open
run without counting it.

Every counter saturates at its all-ones value. Histogram bins are 32 bits and saturate.

Codeword statistics (top)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top treats the stream of checked words of each lane as 10-bit symbols and 136-symbol blocks (1,360 bits, 42.5 words),
one lane's share of an RS(544,514) codeword striped over the four lanes.
A lane's framing starts at its first checked word after the lane is enabled, after ``FEC_CTRL`` clear, and at every lock
acquisition. A block is errored-symbol count n (0 to 136), the number of its symbols with at least one errored bit,
and is tainted if any of its words was checked while the lane was unlocked.

Blocks wait in a queue of 16 per lane. Codewords are formed over the mask of enabled lanes (``LANE_CTRL.enable``):
when every queue in the mask holds a block, one block is taken from each. A codeword with a tainted block is counted in
``FEC_UNLOCKED`` and is not entered in the histogram. Otherwise its total T (sum of the blocks' counts) is entered
in bin min(T, 31) of the codeword histogram and counted in ``FEC_CODEWORDS``.
A codeword is counted, and entered in the histogram, within eight ``clk_core`` cycles after the top registers the
event of the word that completes its last block, whether or not further words or accesses follow.

A block that finds its lane's queue full realigns the lanes: every queue is emptied and ``FEC_SLIPS`` counts one.
The framings run on unchanged, so the next block of each lane starts the next codeword.
A lock acquisition of a lane in the mask also empties every queue and counts one slip, and that lane's framing starts
again at its first locked word. Acquisitions of several lanes in one cycle count one slip. A change of the mask
empties the queues without counting a slip.

Event log (top)
~~~~~~~~~~~~~~~

Every word checked while locked with e not zero is an event. Each lane has a queue of four events, and a round-robin
arbiter writes at most one record a cycle into the log. The log holds 256 records and stops when full.
An event that finds its lane's queue full, or the log full, is lost and counted in ``LOG_LOST``.
Records of one lane are written in the order of their words. The order between lanes is free.

.. list-table:: Record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - 31:0
     - error vector e
   * - high
     - 31:30
     - lane
   * - high
     - 29:22
     - ``pos``
   * - high
     - 21:0
     - ``clk_core`` timestamp, taken in the cycle in which the top's boundary register holds the event. The count
       is zero until the top's reset synchronizer releases ``rst_core_n``, steps on every ``clk_core`` edge after
       that and wraps at 2^22. At the nominal clocks a word's timestamp is 8 to 10 more than the number of
       ``clk_core`` edges from the release of ``rst_core_n`` at the pin to the word's ``clk_rxN`` edge.

Register map
------------

Addresses are byte offsets on ``paddr``. Reserved bits read as zero and ignore writes.
A transfer to an address that is not listed, or a write to a read-only register, ends with ``pslverr`` and has no effect.

.. list-table:: Address regions
   :header-rows: 1

   * - Range
     - Contents
   * - 0x000 - 0x0FC
     - Global registers
   * - 0x100 - 0x17C
     - Codeword histogram, bins 0 to 31, 32 bits each, saturating (read only)
   * - 0x200 - 0x3FC
     - Lane registers, lane N at 0x200 + 0x80 N
   * - 0x400 - 0x7FC
     - Memory window, 256 words of the memory that ``MEM_SEL`` selects
   * - 0x800 - 0xFFC
     - Event log, record i low word at 0x800 + 8 i and high word at 0x804 + 8 i (read only)

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41454431
     - Block identifier
   * - 0x004
     - ``MEM_SEL``
     - RW
     - 0
     - [1:0] lane, [5:4] memory: 0 pattern, 1 position histogram, 2 preceding-bits histogram. The value 3 is stored,
       and every window access fails while it is selected.
   * - 0x008
     - ``FEC_CTRL``
     - RW
     - 0
     - [0] clear (write 1, reads 0): empties the queues, clears the histogram and the three counts, restarts framing
   * - 0x00C
     - ``FEC_CODEWORDS``
     - RO
     - 0
     - Codewords entered in the histogram
   * - 0x010
     - ``FEC_UNLOCKED``
     - RO
     - 0
     - Codewords with a tainted block
   * - 0x014
     - ``FEC_SLIPS``
     - RO
     - 0
     - Realignments
   * - 0x018
     - ``LOG_CTRL``
     - RW
     - 0
     - [0] enable, [1] clear (write 1, reads 0): empties the log and the queues, clears ``LOG_LOST``
   * - 0x01C
     - ``LOG_STATUS``
     - RO
     - 0
     - [8:0] records held (0 to 256)
   * - 0x020
     - ``LOG_LOST``
     - RO
     - 0
     - Events lost
   * - 0x024
     - ``REVISION``
     - RO
     - 0x0106
     - [15:8] major and [7:0] minor release number (release 1.6)

Events are logged only while ``LOG_CTRL.enable`` is set. Lost events are counted only while it is set.

``REVISION`` holds a constant, and resets do not affect it. Releases 1.4 and 1.5 have no register at 0x024 and answer
it with ``pslverr``, so software can tell a release from those by a read of 0x024.

.. list-table:: Lane registers (offset from the lane's base)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - 0
     - [0] enable, [1] invert (the received words are inverted before checking, see Polarity), [6:4] mode (0 to 3
       PRBS7/15/23/31, 4 user pattern, 5 to 7 reserved: treated as PRBS31), [15:8] ``upat_last``, [23:16]
       ``upat_anchor``. ``upat_anchor`` must not exceed ``upat_last``. A write restarts the search, also one of the
       value already held.
   * - 0x04
     - ``LANE_CMD``
     - WO, reads 0
     -
     - [0] clear: clears every counter (``LOCK_WORDS`` and ``DROPS`` included) and both histograms; [1] relock: ends lock
       and restarts the search
   * - 0x08
     - ``LANE_STATUS``
     - RO
     - 0
     - [0] locked, [1] searching (enabled and not locked, also while the anchor is loaded), [2] clear in progress,
       [3] receive side in reset. A disabled lane reads 0 in bits 0 and 1.
   * - 0x0C
     - ``LANE_INFO``
     - RO
     - ``ROTATIONS``
     - [5:0] ``ROTATIONS``
   * - 0x10, 0x14
     - ``WORDS_LO``, ``WORDS_HI``
     - RO
     - 0
     - 48-bit count of counted words. A read of ``_LO`` copies bits 47:32 into the value that ``_HI`` returns.
   * - 0x18, 0x1C
     - ``ERRBITS_LO``, ``ERRBITS_HI``
     - RO
     - 0
     - 48-bit count of errored bits, read as above
   * - 0x20, 0x24
     - ``ERRWORDS_LO``, ``ERRWORDS_HI``
     - RO
     - 0
     - 48-bit count of errored words, read as above
   * - 0x28
     - ``BURSTS``
     - RO
     - 0
     - Completed bursts
   * - 0x2C
     - ``BURST_MAX``
     - RO
     - 0
     - Longest run of errored bits
   * - 0x30
     - ``LOCK_LOSSES``
     - RO
     - 0
     - Losses of lock
   * - 0x34
     - ``LOCK_WORDS``
     - RO
     - 0
     - Words from the start of the last search that locked through the word that declared lock
   * - 0x38
     - ``DROPS``
     - RO
     - 0
     - Words dropped since the last clear or receive-side reset, counted from zero in each receive session.
       After ``rst_core_n``, since the last receive-side reset only (see Resets).

Offsets 0x3C to 0x7C of a lane are reserved and fail. ``LANE_CMD`` clear takes 256 ``clk_core`` cycles, during which
``LANE_STATUS`` bit 2 is set, histogram updates are discarded and histogram accesses fail. The lock state is kept.

Memory window
~~~~~~~~~~~~~

Word j of the window (0x400 + 4 j) is word j of the selected memory.
The pattern memory can be read and written only while its lane is disabled or in a mode other than 4 (the reserved
modes count as PRBS modes). Otherwise the access fails.
A histogram bin can be read and written at any time except during a clear. Reads and writes enter the same update pipeline
as the lane's own updates, so a read returns the bin with every update of a word checked before the access was issued,
and a write replaces the bin's value, with updates of later words added to it.

Access timing
~~~~~~~~~~~~~

Every transfer inserts wait states while it crosses into ``clk_core`` and back, about 6 ``pclk`` cycles for a global register
and a few more for a lane register or memory. There is one transfer at a time, as APB3 requires.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A lane's histogram update and a host read, write or clear of the same bin
     - Ordered by the update pipeline in the order of issue. Updates of one bin in adjacent or next-but-one cycles are
       forwarded or merged, so none is lost. A host access waits for a cycle without an update.
   * - Pattern memory access and the checker in user-pattern mode
     - The access fails with ``pslverr`` and has no effect, so the checker's reads never meet a host access.
   * - Log write and host read of the same record
     - The read is held one cycle and returns the new record. A read of a record not yet written returns an unspecified value.
   * - Events of the four lanes in one cycle
     - Queued per lane and written one a cycle. Order between lanes is free, order within a lane is kept.
   * - ``FEC_CTRL`` or ``LOG_CTRL`` clear and a block or event in the same cycle
     - The clear wins. The block or event is discarded without being counted.
   * - ``LANE_CMD`` clear and a counter update in the same cycle
     - The clear wins. The word is counted in no lane counter or histogram. Its event reaches the codeword statistics
       and the log as usual.
   * - APB transfer and ``rst_core_n``
     - A transfer issued while the core side is in reset, or outstanding when ``rst_core_n`` asserts, completes with
       ``pslverr`` and no effect, unless the core had already answered it. An answer that reached the APB side at least
       two ``pclk`` edges before the reset did completes normally with its own data, and a write that completes so
       took effect before the reset returned the register to its reset value. An answer less than one ``pclk`` period
       ahead of the reset ends with ``pslverr``, and in between either outcome can occur. A transfer cut by
       ``presetn`` is not completed, as stated under Resets.

Resets
------

Each reset asserts asynchronously only in its own domain and is released through a two-flop synchronizer.
Where a crossing has two ends, the other domain receives the reset through a synchronizer and applies it as a synchronous
clear, so no register of a running domain changes between its clock edges. The crossing resumes only when both ends are
out of reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_rxN_n``
     - Lane N's receive side and its elastic buffer are cleared. The core side clears its end of the buffer synchronously
       and ends the lane's lock. Counters, histograms, the pattern memory and the registers keep their values.
       ``DROPS`` starts again from zero. It reads its value from before the reset until the core side sees the reset
       and zero from then on, never a value in between. Words offered during the reset are ignored. Words offered on
       the first three ``clk_rxN`` edges after the release, or the first four if its synchronizer resolves late, are
       neither accepted nor counted.
   * - ``rst_core_n``
     - Every core register, counter, the log state, the codeword statistics and the lane configuration return to their reset
       values. Memory contents are kept but are not defined as statistics. The receive sides drop offered words and count
       them in their own domain, in the windows given below, so ``DROPS`` read after the reset includes them. The APB
       side answers transfers with ``pslverr``.
   * - ``presetn``
     - The APB slave returns to idle and the transfer under way is not completed on the bus. If it had already been passed
       to ``clk_core``, it is carried out there and its response is discarded. Core state is not changed by the reset
       itself.

Each lane's receive side follows ``rst_core_n`` through a two-stage synchronizer on ``clk_rxN``, fed by the
partition's own two-stage release synchronizer on ``clk_core``. Edges below are counted from the assertion or the
release at the pin. After the assertion, the word offered on the first ``clk_rxN`` edge is still accepted, and so is the
word on the second edge if the synchronizer's first stage resolves late. These words are lost with the words already
in the buffer and are not counted. Words from the next edge on are dropped and counted in ``DROPS``. After the release,
the core side leaves reset on the second ``clk_core`` edge, or on the third if its synchronizer's first stage resolves
late. The receive side accepts words again from the second ``clk_rxN`` edge after that, or from the third, and words
offered before then are dropped and counted. At the nominal clocks these are the words of 1 to 3 edges after the
release, and of at most 5 when both first stages resolve late.

``LANE_STATUS`` bit 3 follows ``rst_rxN_n`` through the lane's receive reset synchronizer on ``clk_rxN`` and a
two-stage synchronizer and one register on ``clk_core``. It is set from the third ``clk_core`` edge after the assertion,
or the fourth if the synchronizer resolves late. After the release, the receive side leaves reset on the second
``clk_rxN`` edge, or the third, and bit 3 clears on the third or fourth ``clk_core`` edge after that, at most 60 ns after
the release at the nominal clocks. A read returns the bit of the ``clk_core`` cycle in which the partition takes the
access, which comes after the transfer's setup phase. A ``LANE_STATUS`` read whose setup phase starts 60 ns or more
after ``rst_rxN_n`` rises therefore returns bit 3 clear. A read issued earlier, as in the first ``pclk`` cycle after
the release, can return bit 3 set or clear, and its other bits are as for any read.

``LANE_CMD`` clear restarts ``DROPS`` on the core side only. ``rst_core_n`` undoes the clear, so that ``DROPS`` then
counts every word dropped since the lane's last receive-side reset, including the words dropped before the last clear.

``test_mode`` bypasses the release synchronizers so that resets are controlled from the pins during test.

Partition ports
---------------

``agnel_channel`` has the same receive ports as one lane of the top (``clk_rx``, ``rst_rx_n``, ``rx_data``, ``rx_valid``),
``clk_core`` and ``rst_core_n``, and the ports below. Every ``clk_core`` port is registered on both sides of the boundary.
Inputs are registered by ungated flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cfg_enable``, ``cfg_invert``, ``cfg_mode[2:0]``, ``cfg_upat_last[7:0]``, ``cfg_upat_anchor[7:0]``
     - in
     - ``LANE_CTRL`` fields, static between writes
   * - ``cfg_restart``
     - in
     - One-cycle pulse on a ``LANE_CTRL`` write or the relock command
   * - ``cfg_clear``
     - in
     - One-cycle pulse, the clear command
   * - ``acc_req``
     - in
     - One-cycle pulse, an access request. At most one is outstanding.
   * - ``acc_write``, ``acc_addr[9:0]``, ``acc_wdata[31:0]``
     - in
     - Valid with ``acc_req``. ``acc_addr[9:8]``: 0 lane registers (``acc_addr[7:0]`` is the word offset), 1 pattern memory,
       2 position histogram, 3 preceding-bits histogram
   * - ``acc_ack``
     - out
     - One-cycle pulse, the access is done
   * - ``acc_err``, ``acc_rdata[31:0]``
     - out
     - Valid with ``acc_ack``
   * - ``ev_valid``
     - out
     - One pulse per checked word of an enabled lane
   * - ``ev_locked``, ``ev_err[31:0]``, ``ev_pos[7:0]``
     - out
     - Valid with ``ev_valid``: lock state, error vector (zero while unlocked) and ``pos`` of the word
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, in, in, out
     - Scan
