import copy
import itertools
import math

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

BLOCK_BITS = 1360
SYMBOL_BITS = 10
BLOCK_QUEUE_DEPTH = 16
CORE_NS = 7.5
LOG_RECORDS = 256
ID_VALUE = 0x41454431
REVISION_VALUE = 0x0106

MODE_USER = 4

# order and tap of b[n] = b[n-tap] xor b[n-order]
PRBS = {0: (7, 6), 1: (15, 14), 2: (23, 18), 3: (31, 28)}

# global registers
ID = 0x000
MEM_SEL = 0x004
FEC_CTRL = 0x008
FEC_CODEWORDS = 0x00C
FEC_UNLOCKED = 0x010
FEC_SLIPS = 0x014
LOG_CTRL = 0x018
LOG_STATUS = 0x01C
LOG_LOST = 0x020
REVISION = 0x024
CODEWORD_HIST = 0x100
LANE_BASE = 0x200
LANE_STRIDE = 0x80
WINDOW = 0x400
LOG_BASE = 0x800

# lane registers
LANE_CTRL = 0x00
LANE_CMD = 0x04
LANE_STATUS = 0x08
LANE_INFO = 0x0C
WORDS_LO = 0x10
WORDS_HI = 0x14
ERRBITS_LO = 0x18
ERRBITS_HI = 0x1C
ERRWORDS_LO = 0x20
ERRWORDS_HI = 0x24
BURSTS = 0x28
BURST_MAX = 0x2C
LOCK_LOSSES = 0x30
LOCK_WORDS = 0x34
DROPS = 0x38

MEMORY_PATTERN = 0
MEMORY_POSITION = 1
MEMORY_PRECEDING = 2


class Ambiguous(Exception):
    pass


def lane_address(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


def popcount(value):
    return bin(value).count("1")


def saturate(value, mask):
    return value if value < mask else mask


def prbs_mode(mode):
    return mode if mode < 4 else 3


def prbs_next(word, mode):
    order, tap = PRBS[prbs_mode(mode)]
    bits = word
    # the shorter lag bounds how many new bits depend only on known ones
    for n in range(32, 64, tap):
        width = min(tap, 64 - n)
        chunk = ((bits >> (n - tap)) ^ (bits >> (n - order))) & ((1 << width) - 1)
        bits |= chunk << n
    return bits >> 32


def prbs_seed_ok(word, mode):
    order, _ = PRBS[prbs_mode(mode)]
    return (word >> (32 - order)) != 0


def prbs_words(mode, first, count):
    words = [first]
    while len(words) < count:
        words.append(prbs_next(words[-1], mode))
    return words


def pattern_bits(pattern, last):
    period = last + 1
    stream = 0
    for index in range(period):
        stream |= pattern[index] << (32 * index)
    return stream, 32 * period


def pattern_stream(pattern, last, start_bit, count):
    # received words of a pattern repeated without gaps, from any bit offset
    stream, length = pattern_bits(pattern, last)
    doubled = stream | (stream << length)
    words = []
    bit = start_bit % length
    for _ in range(count):
        while bit + 32 > 2 * length:
            bit -= length
        words.append((doubled >> bit) & MASK32)
        bit = (bit + 32) % length
    return words


# position of a word found at exactly one bit offset of the repeated pattern, or None
def pick_anchor(pattern, last):
    stream, length = pattern_bits(pattern, last)
    doubled = stream | (stream << length)
    seen = {}
    for bit in range(length):
        value = (doubled >> bit) & MASK32
        seen[value] = seen.get(value, 0) + 1
    best = None
    for position in range(last + 1):
        if seen[pattern[position]] != 1:
            continue
        # prefer the word least like its rotations and neighbours
        score = min(popcount(pattern[position] ^ ((doubled >> bit) & MASK32))
                    for bit in range(length) if bit != 32 * position)
        if best is None or score > best[0]:
            best = (score, position)
    return None if best is None else best[1]


def preceding_bits(expected, previous, error):
    first = (error & -error).bit_length() - 1
    window = (expected << 32) | previous
    return (window >> (32 + first - 8)) & 0xFF


def block_errors(errors):
    count = 0
    for symbol in range(BLOCK_BITS // SYMBOL_BITS):
        if (errors >> (SYMBOL_BITS * symbol)) & 0x3FF:
            count += 1
    return count


class Event:
    __slots__ = ("locked", "error", "pos", "acquired", "index")

    def __init__(self, locked, error, pos, acquired, index):
        self.locked = locked
        self.error = error
        self.pos = pos
        self.acquired = acquired
        self.index = index


class Lane:
    def __init__(self, number, rotations):
        self.number = number
        self.rotations = rotations
        self.pattern = [None] * 256
        self.reset_core()

    def reset_core(self):
        self.enable = 0
        self.invert = 0
        self.mode = 0
        self.last = 0
        self.anchor = 0
        self.clear_statistics()
        self.lock_words = 0
        self.drops = (0, 0)
        self.clearing = False
        self.candidates = 0
        self.window_state = "none"
        self.previous_word = None
        self.new_search()
        self.locked = False
        # memory contents are kept but do not count as statistics
        self.hist_defined = False

    def clear_statistics(self):
        self.words = 0
        self.errbits = 0
        self.errwords = 0
        self.bursts = 0
        self.burst_max = 0
        self.lock_losses = 0
        self.hist_pos = [0] * 256
        self.hist_pre = [0] * 256
        self.hist_defined = True
        self.run = 0

    def control_value(self):
        return self.enable | (self.invert << 1) | (self.mode << 4) | (self.last << 8) | (self.anchor << 16)

    def user_mode(self):
        return self.mode == MODE_USER

    def new_search(self):
        self.locked = False
        self.acquiring = False
        self.search_words = 0
        self.confirmed = None
        self.candidate = None
        self.prediction = 0
        self.run = 0

    def write_control(self, value):
        was_enabled = self.enable
        self.enable = value & 1
        self.invert = (value >> 1) & 1
        self.mode = (value >> 4) & 7
        self.last = (value >> 8) & 0xFF
        self.anchor = (value >> 16) & 0xFF
        self.new_search()
        # a predecessor counts only within one enable period
        if not was_enabled:
            self.window_state = "none"
        return was_enabled != self.enable

    def relock(self):
        self.new_search()

    def reset_receive(self):
        self.new_search()
        self.window_state = "none"
        self.drops = (0, 0)

    def status(self):
        return int(self.enable and self.locked) | (int(self.enable and not self.locked) << 1)

    def expected_user(self, k):
        period = self.last + 1
        low = self.pattern[(self.anchor + k) % period]
        high = self.pattern[(self.anchor + k + 1) % period]
        return (((high << 32) | low) >> (32 - self.shift)) & MASK32, (self.anchor + k) % period

    def receive(self, word, index=None):
        if not self.enable:
            return None
        # every check, the search window included, sees the word after the lane's polarity
        if self.invert:
            word ^= MASK32
        if self.locked:
            # the top sees the acquisition on the first locked word, from the lock state of the word before it
            acquired = self.acquiring
            self.acquiring = False
            event = self.check_locked(word, index)
            event.acquired = acquired
        else:
            self.search(word)
            event = Event(False, 0, 0, False, index)
        self.previous_word = word
        self.window_state = "valid"
        return event

    def search(self, word):
        if self.user_mode():
            # the first word after enable or reset only fills the window and is not counted
            if self.window_state == "none":
                return False
            self.search_words += 1
            return self.search_user(word)
        self.search_words += 1
        if self.confirmed is not None and word == self.prediction:
            self.confirmed += 1
            self.prediction = prbs_next(word, self.mode)
            if self.confirmed == 4:
                self.acquire(word, self.search_words)
                self.expected_next = self.prediction
                self.pos = 0
                return True
            return False
        if prbs_seed_ok(word, self.mode):
            self.confirmed = 0
            self.prediction = prbs_next(word, self.mode)
        else:
            self.confirmed = None
        return False

    def search_user(self, word):
        # an anchor match is a candidate, and lock needs the next word to equal its expected word in every bit
        if self.candidate is not None:
            self.shift = self.candidate
            self.candidate = None
            expected, _ = self.expected_user(1)
            if word == expected:
                self.acquire(expected, self.search_words - 1)
                self.k = 1
                return True
        period = self.last + 1
        group = ((self.search_words - 1) // period) % (32 // self.rotations)
        shifts = range(group * self.rotations + 1, group * self.rotations + self.rotations + 1)
        anchor = self.pattern[self.anchor]
        window = (word << 32) | self.previous_word
        match = None
        for shift in shifts:
            hit = ((window >> shift) & MASK32) == anchor
            if hit:
                match = shift
                break
        if match is not None:
            self.candidate = match
            self.candidates += 1
        return False

    def acquire(self, expected, words):
        self.locked = True
        self.acquiring = True
        self.lock_words = saturate(words, MASK32)
        self.previous_expected = expected
        self.bad_words = 0
        self.zero_words = 0
        self.run = 0

    def check_locked(self, word, index):
        if self.user_mode():
            self.k = (self.k + 1) % (self.last + 1)
            expected, pos = self.expected_user(self.k)
        else:
            expected = self.expected_next
            self.expected_next = prbs_next(expected, self.mode)
            pos = self.pos
            self.pos = (self.pos + 1) % 256
        error = word ^ expected
        count = popcount(error)
        self.words = saturate(self.words + 1, MASK48)
        self.errbits = saturate(self.errbits + count, MASK48)
        if error:
            self.errwords = saturate(self.errwords + 1, MASK48)
            if not self.clearing:
                self.hist_pos[pos] = saturate(self.hist_pos[pos] + count, MASK32)
                bins = preceding_bits(expected, self.previous_expected, error)
                self.hist_pre[bins] = saturate(self.hist_pre[bins] + 1, MASK32)
        if error == 0:
            if self.run >= 2:
                self.bursts = saturate(self.bursts + 1, MASK32)
            self.run = 0
        for bit in range(32 if error else 0):
            if (error >> bit) & 1:
                self.run += 1
                self.burst_max = saturate(max(self.burst_max, self.run), MASK32)
            else:
                if self.run >= 2:
                    self.bursts = saturate(self.bursts + 1, MASK32)
                self.run = 0
        self.previous_expected = expected
        event = Event(True, error, pos, False, index)
        self.bad_words = self.bad_words + 1 if count >= 8 else 0
        self.zero_words = self.zero_words + 1 if word == 0 and not self.user_mode() else 0
        if self.bad_words >= 4 or self.zero_words >= 4:
            self.lock_losses = saturate(self.lock_losses + 1, MASK32)
            self.new_search()
        return event

    def statistics(self):
        return {
            WORDS_LO: self.words & MASK32, WORDS_HI: self.words >> 32,
            ERRBITS_LO: self.errbits & MASK32, ERRBITS_HI: self.errbits >> 32,
            ERRWORDS_LO: self.errwords & MASK32, ERRWORDS_HI: self.errwords >> 32,
            BURSTS: self.bursts, BURST_MAX: self.burst_max,
            LOCK_LOSSES: self.lock_losses, LOCK_WORDS: self.lock_words,
        }


class Framing:
    def __init__(self):
        self.restart()

    def restart(self):
        self.bits = 0
        self.errors = 0
        self.tainted = False

    def word(self, locked, error):
        blocks = []
        room = BLOCK_BITS - self.bits
        if room > 32:
            self.errors |= error << self.bits
            self.bits += 32
            self.tainted |= not locked
            return blocks
        self.errors |= (error & ((1 << room) - 1)) << self.bits
        self.tainted |= not locked
        blocks.append((block_errors(self.errors), self.tainted))
        rest = 32 - room
        self.errors = error >> room
        self.bits = rest
        self.tainted = (not locked) if rest else False
        return blocks


class Codewords:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queues = [[] for _ in range(4)]
        self.histogram = [0] * 32
        self.codewords = 0
        self.unlocked = 0
        self.slips = 0

    def clear(self):
        self.reset()

    def empty(self):
        for queue in self.queues:
            queue.clear()

    def realign(self):
        self.empty()
        self.slips = saturate(self.slips + 1, MASK32)

    def push(self, lane, block, mask):
        if len(self.queues[lane]) >= BLOCK_QUEUE_DEPTH:
            self.realign()
            return
        self.queues[lane].append(block)
        self.form(mask)

    def cycle(self, blocks, acquired, mask):
        # one clk_core cycle: a full queue is judged on the fill at its start, and a realignment discards the
        # blocks that finish in its cycle and forms no codeword
        if acquired or any(len(self.queues[lane]) >= BLOCK_QUEUE_DEPTH for lane, _ in blocks):
            self.realign()
            return
        for lane, block in blocks:
            self.queues[lane].append(block)
        self.form(mask)

    def form(self, mask):
        lanes = [n for n in range(4) if (mask >> n) & 1]
        while lanes and all(self.queues[n] for n in lanes):
            taken = [self.queues[n].pop(0) for n in lanes]
            if any(tainted for _, tainted in taken):
                self.unlocked = saturate(self.unlocked + 1, MASK32)
            else:
                total = sum(count for count, _ in taken)
                self.histogram[min(total, 31)] = saturate(self.histogram[min(total, 31)] + 1, MASK32)
                self.codewords = saturate(self.codewords + 1, MASK32)

    def signature(self):
        return (tuple(tuple(q) for q in self.queues), tuple(self.histogram), self.codewords,
                self.unlocked, self.slips)

    def copy(self):
        other = copy.copy(self)
        other.queues = [list(queue) for queue in self.queues]
        other.histogram = list(self.histogram)
        return other


class EventLog:
    def __init__(self):
        self.enable = 0
        self.reset()

    def reset(self):
        self.enable = 0
        self.clear()

    def clear(self):
        self.records = []
        self.offered = []
        self.lost = 0

    def event(self, lane, event):
        if not self.enable:
            return
        self.offered.append((lane, event.error, event.pos, event.index))
        if len(self.records) >= LOG_RECORDS:
            self.lost = saturate(self.lost + 1, MASK32)
            return
        self.records.append((lane, event.error, event.pos, event.index))

    def signature(self):
        return (self.enable, len(self.records), self.lost)

    def copy(self):
        other = copy.copy(self)
        other.records = list(self.records)
        other.offered = list(self.offered)
        return other


class Chip:
    def __init__(self, rotations):
        self.rotations = rotations
        self.lanes = [Lane(n, rotations) for n in range(4)]
        self.framing = [Framing() for _ in range(4)]
        self.codewords = Codewords()
        self.log = EventLog()
        self.mem_sel = 0

    def reset_core(self):
        for lane in self.lanes:
            drops = lane.drops
            lane.reset_core()
            lane.drops = drops
        for framing in self.framing:
            framing.restart()
        self.codewords.reset()
        self.log.reset()
        self.mem_sel = 0

    def mask(self):
        return sum(lane.enable << lane.number for lane in self.lanes)

    def signature(self):
        lanes = []
        for lane in self.lanes:
            lanes.append((lane.control_value(), lane.locked, lane.acquiring, lane.search_words, lane.confirmed,
                          lane.candidate, lane.prediction,
                          tuple(sorted(lane.statistics().items())), lane.drops, lane.run, tuple(lane.hist_pos),
                          tuple(lane.hist_pre), lane.window_state, lane.previous_word,
                          getattr(lane, "k", None), getattr(lane, "pos", None),
                          getattr(lane, "expected_next", None), getattr(lane, "bad_words", None),
                          getattr(lane, "zero_words", None), lane.hist_defined))
        framing = tuple((f.bits, f.errors, f.tainted) for f in self.framing)
        # the order between lanes in the log is free, so only the set of records counts
        return (tuple(lanes), framing, self.codewords.signature(), self.log.signature(),
                tuple(sorted(self.log.records)), len(self.log.offered), self.mem_sel)

    # register access

    def read(self, address):
        # value is None where the contents are not defined
        address &= 0xFFC
        if address < 0x100:
            return self.read_global(address)
        if address < 0x180:
            return self.codewords.histogram[(address - CODEWORD_HIST) >> 2], False
        if address < LANE_BASE:
            return 0, True
        if address < WINDOW:
            lane = self.lanes[(address - LANE_BASE) // LANE_STRIDE]
            return self.read_lane(lane, address % LANE_STRIDE)
        if address < LOG_BASE:
            return self.access_window((address - WINDOW) >> 2, None)
        index = (address - LOG_BASE) >> 3
        if index >= len(self.log.records):
            return None, False
        lane, error, pos, _ = self.log.records[index]
        if address & 4:
            return (lane << 30) | (pos << 22), False
        return error, False

    def read_global(self, address):
        values = {
            ID: ID_VALUE, MEM_SEL: self.mem_sel, FEC_CTRL: 0,
            FEC_CODEWORDS: self.codewords.codewords, FEC_UNLOCKED: self.codewords.unlocked,
            FEC_SLIPS: self.codewords.slips, LOG_CTRL: self.log.enable,
            LOG_STATUS: len(self.log.records), LOG_LOST: self.log.lost, REVISION: REVISION_VALUE,
        }
        if address in values:
            return values[address], False
        return 0, True

    def read_lane(self, lane, offset):
        if offset == LANE_CTRL:
            return lane.control_value(), False
        if offset == LANE_CMD:
            return 0, False
        if offset == LANE_STATUS:
            return lane.status() | (int(lane.clearing) << 2), False
        if offset == LANE_INFO:
            return self.rotations, False
        if offset == DROPS:
            return lane.drops, False
        if offset == LOCK_WORDS:
            return lane.lock_words, False
        statistics = lane.statistics()
        if offset in statistics:
            return statistics[offset], False
        return 0, True

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address == MEM_SEL:
            self.mem_sel = data & 0x33
            return False
        if address == FEC_CTRL:
            if data & 1:
                self.codewords.clear()
                for framing in self.framing:
                    framing.restart()
            return False
        if address == LOG_CTRL:
            self.log.enable = data & 1
            if data & 2:
                self.log.clear()
            return False
        if LANE_BASE <= address < WINDOW:
            lane = self.lanes[(address - LANE_BASE) // LANE_STRIDE]
            offset = address % LANE_STRIDE
            if offset == LANE_CTRL:
                was_enabled = lane.enable
                if lane.write_control(data):
                    self.codewords.empty()
                if lane.enable and not was_enabled:
                    self.framing[lane.number].restart()
                return False
            if offset == LANE_CMD:
                if data & 1:
                    lane.clear_statistics()
                    lane.drops = (0, 0)
                    # a clear of LOCK_WORDS is not stated, so it is left unchecked until the next lock
                    lane.lock_words = None
                    lane.clearing = True
                if data & 2:
                    lane.relock()
                return False
            return True
        if WINDOW <= address < LOG_BASE:
            return self.access_window((address - WINDOW) >> 2, data)[1]
        return True

    def access_window(self, index, data):
        lane = self.lanes[self.mem_sel & 3]
        memory = (self.mem_sel >> 4) & 3
        if memory == MEMORY_PATTERN:
            if lane.enable and lane.user_mode():
                return 0, True
            if data is None:
                return lane.pattern[index], False
            lane.pattern[index] = data
            return 0, False
        if memory == 3 or lane.clearing:
            return 0, True
        bins = lane.hist_pos if memory == MEMORY_POSITION else lane.hist_pre
        if data is None:
            return (bins[index] if lane.hist_defined else None), False
        bins[index] = data
        return 0, False

    def clear_done(self):
        for lane in self.lanes:
            lane.clearing = False


class Segment:
    def __init__(self, entries, periods=(10.0, 10.0, 10.0, 10.0), phases=(0.0, 2.5, 5.0, 7.5), cuts=None,
                 writes=None, offsets=None):
        self.entries = entries
        self.periods = periods
        self.phases = phases
        # ns from a clk_core edge to each lane's first entry, where the bench has placed the lanes exactly
        self.offsets = offsets
        # per lane, a list of (words lost with the buffer, cycles skipped after the release)
        self.cuts = cuts or {}
        # per lane, a list of choices, each a list of (words checked before the restart, LANE_CTRL value)
        self.writes = writes or {}


def lane_outcomes(chip, number, entries, base, cut, writes=None):
    lane = copy.deepcopy(chip.lanes[number])
    framing = copy.deepcopy(chip.framing[number])
    timeline = []
    accepted = []
    in_reset = False
    release = None
    writes = list(writes or [])
    if writes and cut:
        raise ValueError("a segment cannot hold both a receive reset and a write in mid-traffic")
    taken = 0
    for cycle, (valid, word, reset) in enumerate(entries):
        # a LANE_CTRL write in mid-traffic restarts the search after the words accepted before it
        while writes and taken == writes[0][0]:
            _, value = writes.pop(0)
            if (value & 1) != lane.enable:
                raise ValueError("a write in mid-traffic must keep the lane enabled")
            for when, word_seen, index in accepted:
                timeline.extend(run_word(lane, framing, when, word_seen, index))
            accepted = []
            lane.write_control(value)
        if valid and not reset:
            taken += 1
        if reset and not in_reset:
            in_reset = True
            if cut:
                # the newest words are lost with the buffer, and every word before them is checked under the
                # old lock, so none joins the search after the reset
                for _ in range(min(cut[0], len(accepted))):
                    accepted.pop()
            for when, word_seen, index in accepted:
                timeline.extend(run_word(lane, framing, when, word_seen, index))
            lane.reset_receive()
            accepted = []
            continue
        if reset:
            continue
        if in_reset:
            in_reset = False
            release = cycle
        if release is not None and cut and cycle < release + cut[1]:
            continue
        if valid:
            accepted.append((cycle, word, base + cycle))
    if writes:
        raise ValueError("a write in mid-traffic falls after the segment's last word")
    for when, word_seen, index in accepted:
        timeline.extend(run_word(lane, framing, when, word_seen, index))
    return lane, framing, timeline


def run_word(lane, framing, when, word, index):
    event = lane.receive(word, index)
    if event is None:
        return []
    timeline = []
    # framing starts again at the acquisition, which is the first word of the new framing
    if event.acquired:
        framing.restart()
        timeline.append((when, "acquired", None))
    for block in framing.word(event.locked, event.error):
        timeline.append((when, "block", block))
    if event.locked and event.error:
        timeline.append((when, "event", event))
    return timeline


# every outcome that the chip may reach within the bench's timing freedom
class Model:
    def __init__(self, rotations, jitter_ns=16.0, limit=3000):
        self.rotations = rotations
        self.jitter_ns = jitter_ns
        self.merge_ns = 10.0
        self.limit = limit
        self.worlds = [Chip(rotations)]

    def deduplicate(self):
        unique = {}
        for chip in self.worlds:
            unique.setdefault(chip.signature(), chip)
        self.worlds = list(unique.values())
        if len(self.worlds) > self.limit:
            raise Ambiguous("%d outcomes" % len(self.worlds))

    def write(self, address, data):
        errors = set(chip.write(address, data) for chip in self.worlds)
        self.deduplicate()
        return errors

    def read(self, address):
        values = []
        errors = set()
        defined = True
        for chip in self.worlds:
            value, error = chip.read(address)
            errors.add(error)
            if value is None:
                defined = False
                continue
            if isinstance(value, tuple):
                values.extend(value)
            else:
                values.append(value)
        if not values:
            return None, None, errors, False
        return min(values), max(values), errors, defined

    def clear_done(self):
        for chip in self.worlds:
            chip.clear_done()

    def reset_core(self, drops):
        for chip in self.worlds:
            chip.reset_core()
            for number in range(4):
                chip.lanes[number].drops = drops[number]
        self.deduplicate()

    def play(self, segment, bases):
        worlds = []
        for chip in self.worlds:
            worlds.extend(self.play_chip(chip, segment, bases))
        self.worlds = worlds
        self.deduplicate()

    def play_chip(self, chip, segment, bases):
        per_lane = []
        for number in range(4):
            entries = segment.entries[number]
            options = []
            for cut in segment.cuts.get(number, [None]):
                for writes in segment.writes.get(number, [None]):
                    lane, framing, timeline = lane_outcomes(chip, number, entries, bases[number], cut, writes)
                    options.append((lane, framing, timeline))
            per_lane.append(options)
        outcomes = []
        mask = chip.mask()
        for choice in itertools.product(*per_lane):
            if segment.offsets is not None:
                outcomes.extend(self.play_cycles(chip, choice, segment, mask))
                continue
            offsets = [(-self.jitter_ns, self.jitter_ns)] * 4
            close = self.close_acquisitions(choice, segment)
            for jitter, merge in itertools.product(itertools.product(*offsets), (False, True) if close else (False,)):
                merged = []
                for number, (_, _, timeline) in enumerate(choice):
                    period = segment.periods[number]
                    phase = segment.phases[number] + jitter[number]
                    for order, (cycle, kind, payload) in enumerate(timeline):
                        merged.append((phase + cycle * period, number, order, kind, payload))
                merged.sort(key=lambda item: (item[0], item[1], item[2]))
                codewords = chip.codewords.copy()
                log = chip.log.copy()
                last_realign = None
                for when, number, _, kind, payload in merged:
                    if kind == "block":
                        codewords.push(number, payload, mask)
                    elif kind == "acquired":
                        if (mask >> number) & 1:
                            # acquisitions of two lanes in one cycle may count as one realignment
                            if merge and last_realign is not None and when - last_realign < self.merge_ns:
                                codewords.empty()
                            else:
                                codewords.realign()
                            last_realign = when
                    else:
                        log.event(number, payload)
                outcome = copy.copy(chip)
                outcome.lanes = [lane for lane, _, _ in choice]
                outcome.framing = [framing for _, framing, _ in choice]
                outcome.codewords = codewords
                outcome.log = log
                outcomes.append(outcome)
        return outcomes

    def play_cycles(self, chip, choice, segment, mask, steps=30):
        # Every lane's word reaches the top with one latency, unknown within a clk_core cycle, so each is placed in
        # its cycle for every such latency and the cycles are taken in turn.
        outcomes = []
        for step in range(steps):
            latency = (step + 0.5) * CORE_NS / steps
            cycles = {}
            for number, (_, _, timeline) in enumerate(choice):
                for order, (entry, kind, payload) in enumerate(timeline):
                    when = segment.offsets[number] + entry * segment.periods[number]
                    cycle = math.ceil((when + latency) / CORE_NS)
                    cycles.setdefault(cycle, []).append((number, order, kind, payload))
            codewords = chip.codewords.copy()
            log = chip.log.copy()
            for cycle in sorted(cycles):
                blocks = []
                acquired = False
                for number, _, kind, payload in sorted(cycles[cycle], key=lambda item: item[:2]):
                    if kind == "block":
                        blocks.append((number, payload))
                    elif kind == "acquired":
                        acquired = acquired or bool((mask >> number) & 1)
                    else:
                        log.event(number, payload)
                codewords.cycle(blocks, acquired, mask)
            outcome = copy.copy(chip)
            outcome.lanes = [lane for lane, _, _ in choice]
            outcome.framing = [framing for _, framing, _ in choice]
            outcome.codewords = codewords
            outcome.log = log
            outcomes.append(outcome)
        return outcomes

    def close_acquisitions(self, choice, segment):
        times = []
        for number, (_, _, timeline) in enumerate(choice):
            for cycle, kind, _ in timeline:
                if kind == "acquired":
                    times.append((segment.phases[number] + cycle * segment.periods[number], number))
        times.sort()
        return any(b[0] - a[0] < self.merge_ns + 2 * self.jitter_ns and a[1] != b[1]
                   for a, b in zip(times, times[1:]))
