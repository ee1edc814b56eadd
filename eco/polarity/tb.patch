diff --git a/tb/README.rst b/tb/README.rst
index 2a5cb85..a5bed24 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,6 +8,8 @@ clocks (10 ns, phases 1.3 ns apart by 2.4 ns) and runs ``clk_core`` at 7.5 ns or
 are ``tests/cases/NAME.laneN.hex``. Both are written by ``python3 model/cases.py`` from the reference model in
 ``model/agnel.py``, which works at the level of word sequences per lane and per ``clk_rx`` cycle. A script can play
 the last block of a lane's stream several times in a row, which keeps long periodic traffic out of the files.
+The streams hold the words as they arrive at the pins. A lane with ``LANE_CTRL.invert`` set is sent its sequence
+inverted, and the model inverts each word as the lane reads it.
 
 ``tx_out`` is compared with ``tx_in`` of the previous cycle on every ``clk_core`` cycle out of reset. The APB master
 changes its outputs 1 ns after a ``pclk`` edge and takes ``pready``, ``prdata`` and ``pslverr`` as they were before
@@ -64,8 +66,20 @@ bench checks the range they span. Each run prints the number of each kind before
      - ``LOCK_WORDS`` against the bound.
    * - ``reset_core``
      - ``rst_core_n`` for 40 ``pclk`` cycles in mid-traffic with a transfer outstanding, transfers during the reset
-       and in the first cycle after it, then traffic again.
-     - ``DROPS`` within 4 of the words the bench offered during the reset.
+       and in the first cycle after it, then traffic again. Lanes 0 and 3 receive inverted streams with invert set,
+       and every ``LANE_CTRL`` must read 0 after the reset. Then a core reset of the idle block with invert set,
+       a ``LANE_CTRL`` write to lane 0 with invert set in the first cycle after the release, which may fail but must
+       then have no effect, the same write again, and lane 0 locks on its inverted stream while the others stay
+       at 0. Last, receive resets seen for one ``clk_core`` cycle, 30 times: lane 0 overflows its buffer at a 5 ns
+       period, is cleared to leave a nonzero base and overflows again, and after 20 idle ``pclk`` cycles
+       ``rst_rx0_n`` is asserted for 1 ns at 0 to 14.5 ns (in steps of 0.5 ns over the common period of the two
+       clocks) after a ``pclk`` edge of one phase against ``clk_core``. ``clk_rx0`` stays at 5 ns through the
+       reset, so that some resets leave ``rx_ready`` low for a single cycle while the datapath gate is closed, and
+       only the reset notice then clears the count and its base. Every ``DROPS`` read after a reset must return 0.
+       The run is given neither ``+sync_jitter`` nor ``+sync_late``, since a synchronizer that takes its input
+       one edge late misses a reset level that is low at a single ``clk_core`` edge.
+     - ``DROPS`` within 4 of the words the bench offered during the reset, and 1 to 140 after each overflow before
+       a receive reset.
    * - ``reset_rx``
      - Run with ``+sync_jitter`` and ``+sync_late=u_rx_ready_sync``. Drops across receive resets first, 80
        times: every lane overflows its buffer at a 5 ns period, in every second phase also after a clear that leaves
@@ -81,6 +95,8 @@ bench checks the range they span. Each run prints the number of each kind before
        Then each ``rst_rxN_n`` in turn for 60 cycles while all lanes run, with accesses during the reset and after it.
        ``LANE_STATUS`` of lanes 0 and 2 is read in the first cycle after the release, with bit 3 free, and that of
        lanes 1 and 3 from the fourth ``pclk`` edge after it, with bit 3 clear (Interface, section Resets).
+       Lanes 0 and 1 (user pattern and PRBS31) receive inverted streams with invert set, which their receive
+       resets keep.
      - ``DROPS`` after each overflow (1 to the words offered). Counters, histograms and codeword counts of the reset
        lane, over up to 2 words checked after the lock ended, 5 words lost with the buffer and 4 cycles of the
        release.
@@ -89,7 +105,9 @@ bench checks the range they span. Each run prints the number of each kind before
        first cycle after it. Then ``presetn`` during writes to ``MEM_SEL``, a pattern word and ``LANE_CTRL``, 2 ns
        before the first edge of the access phase and two cycles before ``pready`` is due, with ``pwrite``,
        ``paddr`` and ``pwdata`` changed at the same time. Each write has reached the core by then and must read
-       back as issued.
+       back as issued. Lanes 0 and 2 receive inverted streams with invert set throughout, the first access after the
+       idle ``presetn`` reads lane 0's ``LANE_CTRL`` with the bit set, and one of the cut ``LANE_CTRL`` writes sets
+       it.
      - None.
    * - ``bursty``
      - Restarts at the closest spacing first: 64 chained ``LANE_CTRL`` writes to a user-pattern lane while it
@@ -98,10 +116,15 @@ bench checks the range they span. Each run prints the number of each kind before
        then codewords over gaps. Every lane then searches through noise in user-pattern mode with a relock and a
        ``LANE_CTRL`` write between words, and locks. Lane 1 overflows its buffer while searching, and then locks.
        Words with runs of errored bits that start at bit 0, some continued from the previous word, follow a clear
-       of every lane.
+       of every lane. Last, the polarity in traffic: every lane runs at the ``clk_core`` period, so that a word is
+       read on every ``clk_core`` cycle, and is locked and counting when a ``LANE_CTRL`` write turns its polarity
+       against its stream. The error counts must not change and the lane must not lock. A second write turns the
+       polarity back while the stream goes on, and ``LOCK_WORDS`` must read 5. This is done twice, one ``pclk``
+       cycle apart. Then the polarity and the stream change together while the lanes are idle, with errors.
      - ``LOCK_WORDS`` after the restarts, which counts the words still to come when the last write completed,
        within 4 fewer to 40 more. ``FEC_SLIPS`` where two locks fall close together. ``LOCK_WORDS`` and ``DROPS``
-       after the overflow.
+       after the overflow. ``WORDS`` across each write in traffic, from the words still to come when the write
+       completed, with the restart 0 to 40 words before the completion.
    * - ``hist_merge``
      - Bins hit as b,b,b and b,c,b and next-but-one on every word at full load, the log overfilled, then disabled and
        cleared. Then 35,052 words on every lane, 60 of every 61 with errors and three of those fully errored,
@@ -133,11 +156,17 @@ bench checks the range they span. Each run prints the number of each kind before
        confirming words, a relock while the lane is idle, and the next word of the sequence, which is only a new
        seed. Noise words follow the first time, so ``LOCK_WORDS`` keeps the value of the lock before, and the
        sequence goes on the second time, so that lock comes on the fifth word after the restart.
+       Then the polarity in every mode: inverted streams with invert set in the four PRBS modes, with errors,
+       bursts, heavy words and four words that are zero once inverted, then on every lane the polarity that does
+       not match its stream (invert set on true data or clear on inverted data), which must not lock. The same
+       follows for a user pattern on lane 0 and the reserved modes 5 to 7 on lanes 1 to 3.
      - ``DROPS`` after the overflow (40 to 300).
    * - ``registers``
      - Reset values, addresses and writes that fail, every field, ``paddr[1:0]``, every pattern memory and histogram
        window, the histogram clear and the reserved modes. During the reserved modes every position bin of lane 0
-       starts at 0xFFFFFFFE, so that the errored words saturate their bins.
+       starts at 0xFFFFFFFE, so that the errored words saturate their bins. The polarity bit is written on each lane
+       alone and with every other field, and writes to other registers and ``LANE_CMD`` writes with bit 1 set must
+       leave it.
      - None.
 
 ``tb/run.sh`` builds the bench with the RTL, the SRAM models and ``sg13g2_slgcp_1`` from the PDK, and runs the list.
diff --git a/tb/agnel_ed_tb.sv b/tb/agnel_ed_tb.sv
index 18fdca3..dd0d2d4 100644
--- a/tb/agnel_ed_tb.sv
+++ b/tb/agnel_ed_tb.sv
@@ -681,7 +681,12 @@ module agnel_ed_tb;
         OP_OFFERED: regs[register[5:0]] = 64'(offered_in_reset[a[1:0]]);
         OP_LABEL: label = a;
         OP_WAIT_RX: wait (rst_rx_n[a[1:0] - 2'd1] == b[0]);
-        OP_MARK: regs[register[5:0]] = 64'(play_left[a[1:0]]);
+        OP_MARK: begin
+          if (!flags[7]) begin
+            regs[register[5:0]] = '0;
+          end
+          regs[register[5:0]] = regs[register[5:0]] + 64'(play_left[a[1:0]]);
+        end
         OP_RX_RESET_AT: begin
           int edges;
           // Wait for the pclk edge that follows a clk_core edge by less than a third of the core period, so that
