diff --git a/tb/README.rst b/tb/README.rst
index a5bed24..8880b06 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,8 +15,10 @@ inverted, and the model inverts each word as the lane reads it.
 changes its outputs 1 ns after a ``pclk`` edge and takes ``pready``, ``prdata`` and ``pslverr`` as they were before
 the edge (a clocking block with a 1step input skew), so that neither depends on the order in which the simulator runs
 the events of one edge. Every APB transfer must insert at least one wait state, hold ``prdata`` at zero while
-``pready`` is low and complete within 400 ``pclk`` cycles. A script can chain a transfer to the one before it, so that
-its setup phase follows the completing edge directly with ``psel`` held high, the closest spacing that APB allows.
+``pready`` is low and complete within 400 ``pclk`` cycles. A write or a transfer that ends with ``pslverr`` must
+complete with ``prdata`` at zero (Specification, section Register access). A script can chain a transfer to the one
+before it, so that its setup phase follows the completing edge directly with ``psel`` held high, the closest spacing
+that APB allows.
 A watchdog ends a run after 2.5 ms of simulated time.
 
 Run ``reset_rx`` is given ``+sync_jitter`` and ``+sync_late``. The bench is compiled with ``AGNEL_SYNC_JITTER`` (the bench's ``defines``
@@ -29,6 +31,12 @@ is given ``+sync_late=u_rx_ready_sync``, so the receive reset reaches every lane
 each assertion and release while the drop count's synchronizer resolves at random. Synthesis and equivalence read no
 such model.
 
+The same macro gives ``agnel_sram_2p`` a model of a read that meets a write of its address in one cycle. The macro
+returns undefined data then, while the kit's model returns the old word. Under the macro the wrapper returns a word
+that differs from both the old and the new word and holds it until the next read, so a collision reaches the
+bench's compares also where assertions are not simulated. Synthesis, equivalence and sign-off's own reading of the
+RTL, its mutants check included, do not define the macro and see the macro instance alone.
+
 Checks
 ------
 
@@ -78,6 +86,10 @@ bench checks the range they span. Each run prints the number of each kind before
        only the reset notice then clears the count and its base. Every ``DROPS`` read after a reset must return 0.
        The run is given neither ``+sync_jitter`` nor ``+sync_late``, since a synchronizer that takes its input
        one edge late misses a reset level that is low at a single ``clk_core`` edge.
+       Last, ``REVISION`` across a core reset: a read outstanding when ``rst_core_n`` asserts and a read during
+       the reset, each 0x106 or failed, then six chained reads from the first ``pclk`` cycle after the release.
+       Those fail until the APB side sees the core running (Specification, section Outcomes left open by
+       Interface). Every read that does not fail must give 0x106, and the sixth must not fail.
      - ``DROPS`` within 4 of the words the bench offered during the reset, and 1 to 140 after each overflow before
        a receive reset.
    * - ``reset_rx``
@@ -107,7 +119,8 @@ bench checks the range they span. Each run prints the number of each kind before
        ``paddr`` and ``pwdata`` changed at the same time. Each write has reached the core by then and must read
        back as issued. Lanes 0 and 2 receive inverted streams with invert set throughout, the first access after the
        idle ``presetn`` reads lane 0's ``LANE_CTRL`` with the bit set, and one of the cut ``LANE_CTRL`` writes sets
-       it.
+       it. Last, ``presetn`` during a ``REVISION`` read and then while idle, each followed by a ``REVISION`` read
+       from the first ``pclk`` cycle after the release, which must complete without ``pslverr`` and give 0x106.
      - None.
    * - ``bursty``
      - Restarts at the closest spacing first: 64 chained ``LANE_CTRL`` writes to a user-pattern lane while it
@@ -127,15 +140,20 @@ bench checks the range they span. Each run prints the number of each kind before
        completed, with the restart 0 to 40 words before the completion.
    * - ``hist_merge``
      - Bins hit as b,b,b and b,c,b and next-but-one on every word at full load, the log overfilled, then disabled and
-       cleared. Then 35,052 words on every lane, 60 of every 61 with errors and three of those fully errored,
-       which takes ``WORDS`` and ``ERRWORDS`` past 2^15 and ``ERRBITS`` past 2^16.
+       cleared. While the log is disabled and ``LOG_LOST`` holds a nonzero count, ``LOG_LOST``, ``REVISION`` and
+       0x028 are read around failing writes to 0x024 and 0x028. Then 35,052 words on every lane, 60 of every 61
+       with errors and three of those fully errored, which takes ``WORDS`` and ``ERRWORDS`` past 2^15 and
+       ``ERRBITS`` past 2^16.
      - The overfilled log is checked as a subsequence per lane, with records plus ``LOG_LOST`` equal to the events.
    * - ``hist_access``
      - Polls of busy bins, a write of 0 and a write of 1,000 to bins that change on every word, and reads of the
        newest log record while the log fills. Then 22 fills of the log at one record a cycle, each with chained
-       reads of records ahead of the write address at another offset, so that reads meet their record's write. Last, a clear of the codeword statistics and
-       exactly two blocks on every lane, after which ``FEC_CODEWORDS`` is the first access, 200 ``clk_core``
-       cycles after the last word.
+       reads of records ahead of the write address at another offset, so that reads meet their record's write.
+       Lanes 0 and 1 alone err, and one fill without reads comes first, so every address holds a record of lane 0
+       or 1. Every read must return one (error bit 3 or 7, ``pos`` 0 or 1, lane bit 31 clear), the record that the
+       last fill left there or the new one, which the wrapper's word on a collision is not. Last, a clear of the
+       codeword statistics and exactly two blocks on every lane, after which ``FEC_CODEWORDS`` is the first
+       access, 200 ``clk_core`` cycles after the last word.
      - The polls lie between the values before and after the traffic and never fall. A written bin ends within 40 of
        the words the bench offered after the write completed.
    * - ``fec_drift``
@@ -163,10 +181,14 @@ bench checks the range they span. Each run prints the number of each kind before
      - ``DROPS`` after the overflow (40 to 300).
    * - ``registers``
      - Reset values, addresses and writes that fail, every field, ``paddr[1:0]``, every pattern memory and histogram
-       window, the histogram clear and the reserved modes. During the reserved modes every position bin of lane 0
-       starts at 0xFFFFFFFE, so that the errored words saturate their bins. The polarity bit is written on each lane
-       alone and with every other field, and writes to other registers and ``LANE_CMD`` writes with bit 1 set must
-       leave it.
+       window, the histogram clear and the reserved modes. ``REVISION`` reads 0x106 at reset and at every byte
+       offset. With ``MEM_SEL``, ``LOG_CTRL`` and every ``LANE_CTRL`` away from their reset values, six writes to
+       0x024 (0, all ones, 0x106, 0x105, 0x1060000 and a byte offset) must fail, each followed by a read of 0x106,
+       between reads of ``LOG_LOST`` and of 0x028, which must fail on read and write. Every global register and
+       every lane's ``LANE_CTRL`` and ``LANE_STATUS`` are then read unchanged. During the reserved modes every
+       position bin of lane 0 starts at 0xFFFFFFFE, so that the errored words saturate their bins. The polarity bit
+       is written on each lane alone and with every other field, and writes to other registers and ``LANE_CMD``
+       writes with bit 1 set must leave it.
      - None.
 
 ``tb/run.sh`` builds the bench with the RTL, the SRAM models and ``sg13g2_slgcp_1`` from the PDK, and runs the list.
diff --git a/tb/agnel_ed_tb.sv b/tb/agnel_ed_tb.sv
index dd0d2d4..61051ac 100644
--- a/tb/agnel_ed_tb.sv
+++ b/tb/agnel_ed_tb.sv
@@ -374,6 +374,9 @@ module agnel_ed_tb;
     if ($isunknown(error) || (!write && !error && $isunknown(read_data))) begin
       fail($sformatf("unknown response at 0x%03h", address));
     end
+    if ((write || error) && read_data !== '0) begin
+      fail($sformatf("prdata %h with %s at 0x%03h", read_data, write ? "a write" : "pslverr", address));
+    end
   endtask
 
   function automatic bit error_expected(input int mode, input bit error, input logic [31:0] condition);
