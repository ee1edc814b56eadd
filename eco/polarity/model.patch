diff --git a/model/agnel.py b/model/agnel.py
index 3302d29..943e16e 100644
--- a/model/agnel.py
+++ b/model/agnel.py
@@ -172,6 +172,7 @@ class Lane:
 
     def reset_core(self):
         self.enable = 0
+        self.invert = 0
         self.mode = 0
         self.last = 0
         self.anchor = 0
@@ -200,7 +201,7 @@ class Lane:
         self.run = 0
 
     def control_value(self):
-        return self.enable | (self.mode << 4) | (self.last << 8) | (self.anchor << 16)
+        return self.enable | (self.invert << 1) | (self.mode << 4) | (self.last << 8) | (self.anchor << 16)
 
     def user_mode(self):
         return self.mode == MODE_USER
@@ -216,6 +217,7 @@ class Lane:
     def write_control(self, value):
         was_enabled = self.enable
         self.enable = value & 1
+        self.invert = (value >> 1) & 1
         self.mode = (value >> 4) & 7
         self.last = (value >> 8) & 0xFF
         self.anchor = (value >> 16) & 0xFF
@@ -245,6 +247,9 @@ class Lane:
     def receive(self, word, index=None):
         if not self.enable:
             return None
+        # every check, the search window included, sees the word after the lane's polarity
+        if self.invert:
+            word ^= MASK32
         if self.locked:
             event = self.check_locked(word, index)
         else:
@@ -627,22 +632,40 @@ class Chip:
 
 
 class Segment:
-    def __init__(self, entries, periods=(10.0, 10.0, 10.0, 10.0), phases=(0.0, 2.5, 5.0, 7.5), cuts=None):
+    def __init__(self, entries, periods=(10.0, 10.0, 10.0, 10.0), phases=(0.0, 2.5, 5.0, 7.5), cuts=None,
+                 writes=None):
         self.entries = entries
         self.periods = periods
         self.phases = phases
         # per lane, a list of (words checked after the lock ended, words lost, cycles skipped after the release)
         self.cuts = cuts or {}
+        # per lane, a list of choices, each a list of (words checked before the restart, LANE_CTRL value)
+        self.writes = writes or {}
 
 
-def lane_outcomes(chip, number, entries, base, cut):
+def lane_outcomes(chip, number, entries, base, cut, writes=None):
     lane = copy.deepcopy(chip.lanes[number])
     framing = copy.deepcopy(chip.framing[number])
     timeline = []
     accepted = []
     in_reset = False
     release = None
+    writes = list(writes or [])
+    if writes and cut:
+        raise ValueError("a segment cannot hold both a receive reset and a write in mid-traffic")
+    taken = 0
     for cycle, (valid, word, reset) in enumerate(entries):
+        # a LANE_CTRL write in mid-traffic restarts the search after the words accepted before it
+        while writes and taken == writes[0][0]:
+            _, value = writes.pop(0)
+            if (value & 1) != lane.enable:
+                raise ValueError("a write in mid-traffic must keep the lane enabled")
+            for when, word_seen, index in accepted:
+                timeline.extend(run_word(lane, framing, when, word_seen, index))
+            accepted = []
+            lane.write_control(value)
+        if valid and not reset:
+            taken += 1
         if reset and not in_reset:
             in_reset = True
             late = []
@@ -669,6 +692,8 @@ def lane_outcomes(chip, number, entries, base, cut):
             continue
         if valid:
             accepted.append((cycle, word, base + cycle))
+    if writes:
+        raise ValueError("a write in mid-traffic falls after the segment's last word")
     for when, word_seen, index in accepted:
         timeline.extend(run_word(lane, framing, when, word_seen, index))
     return lane, framing, timeline
@@ -753,8 +778,9 @@ class Model:
             entries = segment.entries[number]
             options = []
             for cut in segment.cuts.get(number, [None]):
-                lane, framing, timeline = lane_outcomes(chip, number, entries, bases[number], cut)
-                options.append((lane, framing, timeline))
+                for writes in segment.writes.get(number, [None]):
+                    lane, framing, timeline = lane_outcomes(chip, number, entries, bases[number], cut, writes)
+                    options.append((lane, framing, timeline))
             per_lane.append(options)
         outcomes = []
         mask = chip.mask()
diff --git a/model/cases.py b/model/cases.py
index 18355ca..75c664e 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -177,8 +177,8 @@ class Case:
     def lane(self, number, offset):
         return lane_address(number, offset)
 
-    def configure(self, number, enable=1, mode=0, last=0, anchor=0):
-        self.write(self.lane(number, LANE_CTRL), enable | (mode << 4) | (last << 8) | (anchor << 16))
+    def configure(self, number, enable=1, mode=0, last=0, anchor=0, invert=0):
+        self.write(self.lane(number, LANE_CTRL), control(enable, mode, last, anchor, invert))
 
     def clear_lane(self, number):
         self.clear_lanes([number])
@@ -276,7 +276,7 @@ class Case:
     # traffic
 
     def play(self, entries, periods=(10.0, 10.0, 10.0, 10.0), cuts=None, drain=80, wait=True, model=True,
-             stagger=4, passes=0):
+             stagger=4, passes=0, writes=None):
         # lane N starts N * stagger cycles late, so that lanes never acquire lock in one cycle
         entries = [list(lane) for lane in entries]
         if passes and any(chip.log.enable for chip in self.model.worlds):
@@ -294,7 +294,7 @@ class Case:
             played.append(stored + entries[number] * passes)
         if cuts:
             cuts = {number: cut for number, cut in cuts.items()}
-        segment = Segment(played, periods=periods, cuts=cuts)
+        segment = Segment(played, periods=periods, cuts=cuts, writes=writes)
         self.segment = (segment, bases, model)
         if wait:
             self.wait(drain)
@@ -338,6 +338,14 @@ class Case:
 
 # stimulus
 
+def control(enable=1, mode=0, last=0, anchor=0, invert=0):
+    return enable | (invert << 1) | (mode << 4) | (last << 8) | (anchor << 16)
+
+
+def inverted(words):
+    return [word ^ MASK32 for word in words]
+
+
 def full(words):
     return [(1, word, 0) for word in words]
 
@@ -454,6 +462,13 @@ def bring_up(case, sources, count, rng, lanes=range(4)):
     case.play(entries)
 
 
+def expect_locked(case, numbers, locked):
+    for chip in case.model.worlds:
+        for number in numbers:
+            if chip.lanes[number].locked != locked:
+                raise ValueError("%s: lane %d %s" % (case.name, number, "did not lock" if locked else "locked"))
+
+
 def check_all(case, lanes=range(4), codewords=True, log=True, histograms=True):
     for number in lanes:
         case.check_lane(number)
@@ -761,23 +776,28 @@ def run_reset_core(case, rng):
     modes = (0, 1, 3, MODE_USER)
     sources = [Source(mode, rng) for mode in modes[:3]]
     sources.append(Source(MODE_USER, rng, pattern, 31, start_for_lock(pattern, 31, anchor, 7, 30)))
+    # lanes 0 and 3 receive their streams inverted and have invert set
+    polarity = (1, 0, 0, 1)
+
+    def stream(number, words):
+        return inverted(words) if polarity[number] else words
 
     def configure():
         for number in range(4):
             case.clear_lane(number)
             case.configure(number, mode=modes[number], last=31 if number == 3 else 0,
-                           anchor=anchor if number == 3 else 0)
+                           anchor=anchor if number == 3 else 0, invert=polarity[number])
 
     case.label("core reset set-up")
     case.load_pattern(3, pattern, readback=4)
     configure()
     case.write(LOG_CTRL, 1)
     case.write(MEM_SEL, 3)
-    bring_up(case, sources, 200, rng)
+    case.play([full(stream(number, sources[number].take(200))) for number in range(4)])
     check_all(case, histograms=False, log=False)
     case.label("core reset in mid-traffic")
     count = 900
-    entries = [full(sprinkle(sources[number].take(count), rng, 0, 20)) for number in range(4)]
+    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 0, 20))) for number in range(4)]
     case.play(entries, wait=False, model=False)
     case.delay(100)
     case.read_raw(case.lane(1, WORDS_LO), check=CHECK_NONE, error=ERR_SET)
@@ -787,7 +807,7 @@ def run_reset_core(case, rng):
     case.emit(OP_JOIN)
     case.read_raw(ID, error=ERR_SET)
     case.read_raw(case.lane(0, LANE_CTRL), error=ERR_SET)
-    case.write_raw(case.lane(0, LANE_CTRL), 0x31, ERR_SET)
+    case.write_raw(case.lane(0, LANE_CTRL), 0x33, ERR_SET)
     case.delay(40)
     case.emit(OP_RESET, a=RESET_CORE, b=1)
     # first access in the cycle after the release: it may fail but must then have no effect
@@ -818,9 +838,33 @@ def run_reset_core(case, rng):
     case.write(LOG_CTRL, 1)
     sources[3].bit = start_for_lock(pattern, 31, anchor, 7, 30)
     count = 500
-    entries = [full(sprinkle(sources[number].take(count), rng, 130, 25)) for number in range(4)]
+    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 130, 25))) for number in range(4)]
     case.play(entries)
     check_all(case)
+    polarity_after_core_reset(case, sources, stream)
+    one_cycle_receive_resets(case)
+
+
+def polarity_after_core_reset(case, sources, stream):
+    # A core reset of the idle block with invert set on lanes 0 and 3 clears the bit. The first access after the
+    # release writes lane 0's LANE_CTRL with invert set and may fail, then the same write is repeated, and lane 0
+    # locks on its inverted stream while the other lanes stay disabled.
+    rng = random.Random("reset_core polarity after a core reset")
+    case.label("core reset with invert set")
+    case.emit(OP_RESET, a=RESET_CORE, b=0)
+    case.delay(20)
+    case.emit(OP_RESET, a=RESET_CORE, b=1)
+    value = control(mode=0, invert=1)
+    case.write_raw(case.lane(0, LANE_CTRL), value, ERR_STORE, reg=4)
+    case.read_raw(case.lane(0, LANE_CTRL), check=CHECK_CONDITION, b=value, c=0, d=4)
+    case.model.reset_core([None] * 4)
+    for number in range(1, 4):
+        case.read(case.lane(number, LANE_CTRL))
+    case.write(case.lane(0, LANE_CTRL), value)
+    case.write(LOG_CTRL, 1)
+    case.play([full(stream(0, sprinkle(sources[0].take(300), rng, 10, 20))), [], [], []])
+    expect_locked(case, [0], True)
+    check_all(case, lanes=[0])
 
 
 def drops_across_resets(case):
@@ -908,21 +952,43 @@ def short_receive_resets(case):
     # phases the clk_core side sees it for one cycle, in which the lane's datapath gate is closed. DROPS must then
     # read 0 (Interface, section Resets: the old value until the core side sees the reset, zero from then on).
     rng = random.Random("reset_rx short receive resets")
-    source = Source(3, rng)
     case.label("short receive resets of an idle lane")
+    idle_lane_resets(case, Source(3, rng), range(40000, 70000, 1000), hold_ns=2, reset_half_ps=5000)
+
+
+def one_cycle_receive_resets(case):
+    # clk_rx0 stays at 5 ns through the reset, so the receive side's reset level after a 1 ns pulse can span a
+    # single clk_core edge. rx_ready is then low for exactly one cycle with the datapath gate closed, and only the
+    # reset notice clears the count and the base. The 30 times cover 15 ns, the common period of the two clocks.
+    # The run takes neither +sync_jitter nor +sync_late, since a synchronizer that takes its input one edge late
+    # misses a level that is low at a single edge.
+    rng = random.Random("reset_core receive resets seen for one cycle")
+    case.label("receive resets seen for one clk_core cycle")
+    # the log stays off for the repeated plays
+    case.write(LOG_CTRL, 2)
+    idle_lane_resets(case, Source(3, rng), range(0, 15000, 500), hold_ns=1, reset_half_ps=2500)
+
+
+def idle_lane_resets(case, source, times_ps, hold_ns, reset_half_ps):
+    # each time: an overflow at a 5 ns period, a clear that leaves a nonzero base and a second overflow, then
+    # rst_rx0_n low for hold_ns that many ps after the aligned pclk edge, with clk_rx0 at reset_half_ps from the
+    # read before the reset to the read after it
     case.clear_lanes([0])
     case.configure(0, mode=3)
-    for after_ps in range(40000, 70000, 1000):
+    for after_ps in times_ps:
         case.emit(OP_CLOCK, a=0, b=2500)
         case.play([full(source.take(1)), [], [], []], model=False, drain=40, stagger=0, passes=99)
         case.clear_lanes([0])
         case.play([full(source.take(1)), [], [], []], model=False, drain=40, stagger=0, passes=60)
-        case.emit(OP_CLOCK, a=0, b=5000)
+        if reset_half_ps != 2500:
+            case.emit(OP_CLOCK, a=0, b=reset_half_ps)
         case.read_raw(case.lane(0, DROPS), check=CHECK_RANGE, b=1, c=140)
         case.delay(20)
-        case.emit(OP_RX_RESET_AT, a=1, b=after_ps, c=2)
+        case.emit(OP_RX_RESET_AT, a=1, b=after_ps, c=hold_ns)
         case.delay(20)
         case.read_raw(case.lane(0, DROPS), check=CHECK_MASK, b=0, c=MASK32)
+    if reset_half_ps != 5000:
+        case.emit(OP_CLOCK, a=0, b=5000)
     settle(case, [0])
 
 
@@ -932,6 +998,8 @@ def run_reset_rx(case, rng):
     patterns = {0: random_pattern(rng, 16), 2: random_pattern(rng, 48)}
     anchors = {number: pick_anchor(pattern, len(pattern) - 1) for number, pattern in patterns.items()}
     modes = (MODE_USER, 3, MODE_USER, 0)
+    # lanes 0 and 1 receive their streams inverted and have invert set, which a receive reset keeps
+    polarity = (1, 1, 0, 0)
     sources = []
     for number in range(4):
         if modes[number] == MODE_USER:
@@ -940,15 +1008,19 @@ def run_reset_rx(case, rng):
                                   start_for_lock(patterns[number], last, anchors[number], 32 - 5 * number, 9)))
         else:
             sources.append(Source(modes[number], rng))
+
+    def stream(number, words):
+        return inverted(words) if polarity[number] else words
+
     case.label("receive reset set-up")
     for number in (0, 2):
         case.load_pattern(number, patterns[number], readback=2)
     for number in range(4):
         case.clear_lane(number)
         last = len(patterns[number]) - 1 if number in patterns else 0
-        case.configure(number, mode=modes[number], last=last, anchor=anchors.get(number, 0))
+        case.configure(number, mode=modes[number], last=last, anchor=anchors.get(number, 0), invert=polarity[number])
     case.write(LOG_CTRL, 1)
-    bring_up(case, sources, 260, rng)
+    case.play([full(stream(number, sources[number].take(260))) for number in range(4)])
     case.write(FEC_CTRL, 1)
     for target in range(4):
         case.label("receive reset of lane %d" % target)
@@ -957,7 +1029,7 @@ def run_reset_rx(case, rng):
         for number in range(4):
             words = sources[number].take(count)
             skip = set(range(130, 320)) if number == target else ()
-            words = sprinkle(words, rng, 4, 30, skip=skip)
+            words = stream(number, sprinkle(words, rng, 4, 30, skip=skip))
             lane_entries = full(words)
             if number == target:
                 for cycle in range(150, 210):
@@ -989,25 +1061,31 @@ def run_reset_rx(case, rng):
         case.write(FEC_CTRL, 1)
         case.write(LOG_CTRL, 3)
     case.label("results")
-    entries = [full(sprinkle(sources[number].take(400), rng, 20, 30)) for number in range(4)]
+    entries = [full(stream(number, sprinkle(sources[number].take(400), rng, 20, 30))) for number in range(4)]
     case.play(entries)
     check_all(case)
 
 
 def run_reset_apb(case, rng):
     modes = (2, 0, 3, 1)
+    # lanes 0 and 2 receive their streams inverted and have invert set, which presetn does not touch
+    polarity = (1, 0, 1, 0)
     sources = [Source(mode, rng) for mode in modes]
+
+    def stream(number, words):
+        return inverted(words) if polarity[number] else words
+
     case.label("apb reset set-up")
     for number in range(4):
         case.clear_lane(number)
-        case.configure(number, mode=modes[number])
+        case.configure(number, mode=modes[number], invert=polarity[number])
     case.write(LOG_CTRL, 1)
     case.write(MEM_SEL, 3)
-    bring_up(case, sources, 100, rng)
+    case.play([full(stream(number, sources[number].take(100))) for number in range(4)])
     case.write(FEC_CTRL, 1)
     case.label("apb reset in mid-traffic")
     count = 1200
-    entries = [full(sprinkle(sources[number].take(count), rng, 0, 30)) for number in range(4)]
+    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 0, 30))) for number in range(4)]
     case.play(entries, wait=False)
     case.delay(60)
     case.read_raw(case.lane(2, ERRBITS_LO), check=CHECK_NONE, error=ERR_ANY)
@@ -1024,7 +1102,9 @@ def run_reset_apb(case, rng):
     case.emit(OP_RESET, a=RESET_APB, b=0)
     case.delay(2)
     case.emit(OP_RESET, a=RESET_APB, b=1)
-    case.read_raw(ID, check=CHECK_MASK, b=ID_VALUE, c=MASK32, error=ERR_ANY)
+    case.read_raw(case.lane(0, LANE_CTRL), check=CHECK_MASK, b=control(mode=modes[0], invert=1), c=MASK32,
+                  error=ERR_ANY)
+    case.read_raw(ID, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
     case.wait()
     for chip in case.model.worlds:
         chip.mem_sel = None
@@ -1045,7 +1125,7 @@ def run_reset_apb(case, rng):
     case.cut_write(WINDOW + 4 * 77, 0x5A5AF00D, before=0)
     case.read(WINDOW + 4 * 77)
     case.write(case.lane(1, LANE_CTRL), 0x00030501)
-    case.cut_write(case.lane(1, LANE_CTRL), 0x00A0C001)
+    case.cut_write(case.lane(1, LANE_CTRL), 0x00A0C003)
     case.read(case.lane(1, LANE_CTRL))
     case.cut_write(case.lane(1, LANE_CTRL), 0x00030501, before=0)
     case.read(case.lane(1, LANE_CTRL))
@@ -1224,6 +1304,119 @@ def run_bursty(case, rng):
     for number in range(4):
         case.check_lane(number)
     case.check_codewords(bins=False)
+    polarity_in_traffic(case)
+
+
+# words of a lane offered but not yet checked when a LANE_CTRL write completes, with a word on every cycle
+IN_FLIGHT = (0, 40)
+
+
+def write_in_traffic(case, words, controls, delay, add_to=None):
+    # The lanes receive a word on every clk_core cycle, and each lane's LANE_CTRL is written once while they
+    # do. The model restarts each lane at two word counts that bound where the restart can fall, and every
+    # value that it reads must be the same at both. The words still to come when the write completes are
+    # marked, which bounds where the restart fell, and may be added to a register for the check of WORDS.
+    count = len(words[0])
+    bounds = (count // 3 + 10, count - 40)
+    chip = case.model.worlds[0]
+    base = [len(stream) for stream in case.streams]
+    for number in range(4):
+        outcomes = []
+        for checked in bounds:
+            lane, _, timeline = lane_outcomes(chip, number, full(words[number]), base[number], None,
+                                              [(checked, controls[number])])
+            events = [(payload.error, payload.pos) for _, kind, payload in timeline if kind == "event"]
+            statistics = lane.statistics()
+            del statistics[WORDS_LO], statistics[WORDS_HI]
+            outcomes.append((lane.locked, sorted(statistics.items()), lane.hist_pos, lane.hist_pre, events))
+        if outcomes[0] != outcomes[1]:
+            raise ValueError("%s: lane %d depends on where the restart falls" % (case.name, number))
+    middle = sum(bounds) // 2
+    case.play([full(lane_words) for lane_words in words], periods=(7.5,) * 4, wait=False,
+              writes={number: [[(middle, controls[number])]] for number in range(4)})
+    case.delay(delay)
+    for number in range(4):
+        case.emit(OP_WRITE, ERR_NONE, a=case.lane(number, LANE_CTRL), b=controls[number])
+        case.emit(OP_MARK, reg=40 + number, a=number)
+        if add_to is not None:
+            case.emit(OP_MARK, FLAG_ADD, reg=add_to + number, a=number)
+    case.wait()
+    for number in range(4):
+        case.check(40 + number, NO_REGISTER, count - bounds[1], count - bounds[0] - IN_FLIGHT[1])
+
+
+def polarity_in_traffic(case):
+    # Each lane is locked on its stream and counting when its polarity is turned against the stream. The words
+    # checked before the restart are counted without errors, and the search after it never locks. The polarity
+    # is then turned back while the stream goes on, and the lane locks on the restart's first five words. The
+    # lanes run at the clk_core period, so a word is read on every clk_core cycle and one checked with the wrong
+    # polarity at the restart shows in the error counts or in LOCK_WORDS. Last, the polarity and the stream
+    # change together while the lanes are idle.
+    sampler = case.sampler
+    case.sampler = random.Random(case.name + " polarity in traffic")
+    rng = random.Random("bursty polarity changed in traffic")
+    settle(case, list(range(4)))
+    modes = (3, 0, 2, 1)
+    polarity = [1, 0, 1, 0]
+    sources = [Source(mode, rng) for mode in modes]
+
+    def stream(number, words):
+        return inverted(words) if polarity[number] else words
+
+    case.label("polarity changed in traffic")
+    for number in range(4):
+        case.emit(OP_CLOCK, a=number, b=3750)
+        case.configure(number, mode=modes[number], invert=polarity[number])
+    case.write(LOG_CTRL, 1)
+    count = 360
+    for delay in (68, 69):
+        # the lock after the last restart fell at an open word count, so a relock while the lanes are idle
+        # starts each round's positions at a known word
+        for number in range(4):
+            case.write(case.lane(number, LANE_CMD), 2)
+            case.read_raw(case.lane(number, WORDS_LO), store=2 + number)
+        words = []
+        for number in range(4):
+            lane_words = sprinkle(sources[number].take(count), rng, 10, 18, skip=set(range(count // 3 - 4, count)))
+            words.append(stream(number, lane_words))
+        against = [control(mode=modes[number], invert=1 - polarity[number]) for number in range(4)]
+        write_in_traffic(case, words, against, delay)
+        expect_locked(case, range(4), False)
+        for number in range(4):
+            # the seed and four confirming words are not counted
+            case.read_raw(case.lane(number, WORDS_LO), add=40 + number)
+            case.check(40 + number, 2 + number, count - 5 - IN_FLIGHT[1], count - 5 - IN_FLIGHT[0])
+            for offset in (LANE_STATUS, ERRBITS_LO, ERRWORDS_LO, BURSTS, BURST_MAX, LOCK_LOSSES, LOCK_WORDS):
+                case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
+        for number in range(4):
+            case.read_raw(case.lane(number, WORDS_LO), store=20 + number)
+        words = [stream(number, sources[number].take(count)) for number in range(4)]
+        back = [control(mode=modes[number], invert=polarity[number]) for number in range(4)]
+        write_in_traffic(case, words, back, delay + 3, add_to=20)
+        expect_locked(case, range(4), True)
+        for number in range(4):
+            case.read_raw(case.lane(number, WORDS_LO), store=30 + number)
+            case.check(30 + number, 20 + number, IN_FLIGHT[0] - 5, IN_FLIGHT[1] - 5)
+            for offset in (LANE_STATUS, ERRBITS_LO, ERRWORDS_LO, LOCK_LOSSES, LOCK_WORDS):
+                case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
+    for number in range(4):
+        case.check_histograms(number)
+    case.check_log()
+
+    case.label("polarity changed between words")
+    case.clear_lanes(range(4))
+    case.write(FEC_CTRL, 1)
+    case.write(LOG_CTRL, 3)
+    for number in range(4):
+        polarity[number] = 1 - polarity[number]
+        case.configure(number, mode=modes[number], invert=polarity[number])
+    entries = [full(stream(number, sprinkle(sources[number].take(400), rng, 10, 16))) for number in range(4)]
+    case.play(entries, periods=(7.5,) * 4, stagger=8)
+    expect_locked(case, range(4), True)
+    check_all(case)
+    for number in range(4):
+        case.emit(OP_CLOCK, a=number, b=5000)
+    case.sampler = sampler
 
 
 def run_hist_merge(case, rng):
@@ -1535,6 +1728,77 @@ def run_zero_data(case, rng):
     check_all(case)
     heavy_words(case, sources, rng)
     restarts_between_confirmations(case, sources, rng)
+    polarity_in_every_mode(case)
+
+
+def polarity_in_every_mode(case):
+    # Every lane checks inverted data with invert set, with errors, bursts, three heavy words and four words that
+    # are zero once inverted. Then each lane gets the polarity that does not match its stream, two lanes with
+    # invert set on true data and two with invert clear on inverted data, and none of them may lock. The same
+    # follows for a user pattern on lane 0 and the reserved modes on the others.
+    sampler = case.sampler
+    case.sampler = random.Random(case.name + " polarity in every mode")
+    rng = random.Random("zero_data polarity in every mode")
+    settle(case, list(range(4)))
+    modes = (3, 0, 1, 2)
+    sources = [Source(mode, rng) for mode in modes]
+    case.label("inverted data in the PRBS modes")
+    for number in range(4):
+        case.configure(number, mode=modes[number], invert=1)
+    case.write(LOG_CTRL, 1)
+    entries = []
+    for number in range(4):
+        words = sprinkle(sources[number].take(240), rng, 10, 16, skip=set(range(140, 240)))
+        for offset in range(3):
+            words[150 + offset] ^= heavy_error(rng, "low")
+        words[153] ^= 0x00010101
+        words += [0] * 4
+        sources[number].take(4)
+        words += sources[number].take(60)
+        entries.append(full(inverted(words)))
+    case.play(entries)
+    expect_locked(case, range(4), True)
+    check_all(case)
+    case.label("PRBS polarity against the stream")
+    for number in range(4):
+        case.configure(number, mode=modes[number], invert=1 - number % 2)
+    entries = []
+    for number in range(4):
+        words = sprinkle(sources[number].take(300), rng, 0, 20)
+        entries.append(full(words if number % 2 == 0 else inverted(words)))
+    case.play(entries)
+    expect_locked(case, range(4), False)
+    check_all(case, histograms=False)
+
+    pattern = random_pattern(rng, 20)
+    last = len(pattern) - 1
+    anchor = pick_anchor(pattern, last)
+    modes = (MODE_USER, 5, 6, 7)
+    sources = [Source(MODE_USER, rng, pattern, last, start_for_lock(pattern, last, anchor, 17, 6))]
+    sources += [Source(3, rng) for _ in range(3)]
+    case.label("inverted data in the user-pattern and reserved modes")
+    settle(case, list(range(4)))
+    case.load_pattern(0, pattern, readback=2)
+    for number in range(4):
+        case.configure(number, mode=modes[number], last=last if number == 0 else 0,
+                       anchor=anchor if number == 0 else 0, invert=1)
+    case.write(LOG_CTRL, 1)
+    entries = [full(inverted(sprinkle(sources[number].take(300), rng, 30, 14))) for number in range(4)]
+    case.play(entries)
+    expect_locked(case, range(4), True)
+    check_all(case)
+    case.label("user-pattern and reserved polarity against the stream")
+    for number in range(4):
+        case.configure(number, mode=modes[number], last=last if number == 0 else 0,
+                       anchor=anchor if number == 0 else 0, invert=number % 2)
+    entries = []
+    for number in range(4):
+        words = sprinkle(sources[number].take(300), rng, 0, 20)
+        entries.append(full(inverted(words) if number % 2 == 0 else words))
+    case.play(entries)
+    expect_locked(case, range(4), False)
+    check_all(case, histograms=False)
+    case.sampler = sampler
 
 
 def restarts_between_confirmations(case, sources, rng):
@@ -1656,6 +1920,29 @@ def run_registers(case, rng):
         case.configure(number, enable=0)
     case.write(case.lane(2, LANE_CMD), 0xFFFFFFFC)
     case.read(case.lane(2, LANE_STATUS), mask=0xF)
+    case.label("polarity bit")
+    # each lane's bit alone, with the other lanes holding the opposite value, then every other field without it
+    for number in range(4):
+        case.write(case.lane(number, LANE_CTRL), 0x2 * (number % 2))
+    for number in range(4):
+        case.write(case.lane(number, LANE_CTRL), 0x2 * (1 - number % 2))
+        for other in range(4):
+            case.read(case.lane(other, LANE_CTRL))
+    case.write(case.lane(1, LANE_CTRL) + 2, 0xFFFFFFFD)
+    case.write(case.lane(3, LANE_CTRL) + 1, 0x00000003)
+    for number in range(4):
+        case.read(case.lane(number, LANE_CTRL))
+    # writes elsewhere with bit 1 set or clear leave every lane's bit alone
+    for address, data in ((MEM_SEL, 0x2), (FEC_CTRL, 0x2), (LOG_CTRL, 0x2), (MEM_SEL, 0x0)):
+        case.write(address, data)
+        for number in range(4):
+            case.read(case.lane(number, LANE_CTRL))
+    for number in range(4):
+        case.write(case.lane(number, LANE_CMD), 0x2 if number % 2 else 0xFFFFFFFE)
+        for other in range(4):
+            case.read(case.lane(other, LANE_CTRL))
+    for number in range(4):
+        case.configure(number, enable=0)
     case.label("memory 3")
     case.write(MEM_SEL, 0x21)
     case.write_raw(MEM_SEL, 0x30, ERR_STORE, reg=2)
