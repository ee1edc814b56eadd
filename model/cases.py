#!/usr/bin/env python3
import copy
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from agnel import *  # noqa: E402,F403

COMMAND = "python3 model/cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ROTATIONS = (8, 16, 32)
STREAM_DEPTH = 16384
SCRIPT_DEPTH = 8192

# script operations, as decoded by tb/agnel_ed_tb.sv
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_PLAY = 0x04
OP_WAIT = 0x05
OP_DELAY = 0x06
OP_RESET = 0x07
OP_CHECK = 0x08
OP_FIGURE = 0x09
OP_LOG_EXPECT = 0x0A
OP_LOG_CHECK = 0x0B
OP_CLOCK = 0x0C
OP_LOG_PEEK = 0x0D
OP_JOIN = 0x0E
OP_OFFERED = 0x10
OP_LABEL = 0x11
OP_WAIT_RX = 0x12
OP_MARK = 0x13
OP_CUT = 0x14
OP_RX_RESET_AT = 0x15
OP_PHASE = 0x16

ERR_NONE = 0
ERR_SET = 1
ERR_ANY = 2
ERR_STORE = 3
ERR_IF_ZERO = 4

CHECK_MASK = 0
CHECK_RANGE = 1
CHECK_NONE = 2
CHECK_EITHER = 3
CHECK_CONDITION = 4

FLAG_STORE = 1 << 6
FLAG_ADD = 1 << 7
FLAG_BACKGROUND = 1 << 8
FLAG_CHAINED = 1 << 9
FLAG_TALLY = 1 << 10

LOG_EXACT = 0
LOG_PREFIX = 1
LOG_SUBSEQUENCE = 2

RESET_CORE = 0
RESET_APB = 5

FIGURE_LOCK_WORDS = 1
FIGURE_RATE = 2

NO_REGISTER = 0xFF
VERBOSE = os.environ.get("CASES_VERBOSE") == "1"


class Case:
    def __init__(self, name, rotations):
        self.name = name
        self.rotations = rotations
        self.model = Model(rotations)
        self.script = []
        self.streams = [[] for _ in range(4)]
        self.exact = 0
        self.bounds = 0
        self.labels = 0
        self.pending = []
        self.sampler = random.Random(name)
        self.placed = None

    # script

    def emit(self, op, flags=0, reg=0, a=0, b=0, c=0, d=0):
        if op not in (OP_PHASE, OP_PLAY, OP_LABEL):
            self.placed = None
        self.script.append([op, flags, reg, a & MASK32, b & MASK32, c & MASK32, d & MASK32])
        return self.script[-1]

    def label(self, text):
        self.current = text
        self.labels += 1
        self.emit(OP_LABEL, a=self.labels)
        self.script[-1].append(text)

    def write(self, address, data, error=None, background=False, chained=False):
        errors = self.model.write(address, data)
        if error is None:
            error = ERR_SET if errors == {True} else ERR_NONE if errors == {False} else ERR_ANY
        flags = error | (FLAG_BACKGROUND if background else 0) | (FLAG_CHAINED if chained else 0)
        self.emit(OP_WRITE, flags, a=address, b=data)

    def write_raw(self, address, data, error, reg=0, d=0):
        self.emit(OP_WRITE, error, reg=reg, a=address, b=data, d=d)

    def cut_write(self, address, data, before=2, hold=4):
        # presetn asserts before pready, after the write has reached the core, so it must be carried out.
        # With before = 0 that is just before the first access edge, else that many pclk cycles before the
        # end of the previous transfer, which went to the same address.
        self.emit(OP_CUT, a=address, b=data, c=before, d=hold)
        self.model.write(address, data)

    def read(self, address, mask=MASK32, store=None, add=None, background=False):
        low, high, errors, defined = self.model.read(address)
        error = ERR_SET if errors == {True} else ERR_NONE if errors == {False} else ERR_ANY
        flags = error | (FLAG_BACKGROUND if background else 0)
        reg = 0
        if store is not None:
            flags |= FLAG_STORE
            reg = store
        if add is not None:
            flags |= FLAG_ADD
            reg = add
        if errors == {True} or not defined or low is None:
            self.emit(OP_READ, flags | (CHECK_NONE << 3), reg, address)
            return None
        if low == high:
            self.exact += 1
            self.emit(OP_READ, flags | (CHECK_MASK << 3), reg, address, low & mask, mask)
            return low
        self.bounds += 1
        if VERBOSE:
            print("  bound %s: 0x%03x in [%d, %d]" % (self.current, address, low, high))
        self.emit(OP_READ, flags | (CHECK_RANGE << 3), reg, address, low, high)
        return None

    def read_raw(self, address, check=CHECK_NONE, b=0, c=0, d=0, error=ERR_NONE, store=None, add=None, chained=False,
                 reg=0):
        flags = error | (check << 3) | (FLAG_CHAINED if chained else 0)
        if store is not None:
            flags |= FLAG_STORE
            reg = store
        if add is not None:
            flags |= FLAG_ADD
            reg = add
        if check in (CHECK_MASK, CHECK_CONDITION, CHECK_EITHER):
            self.exact += 1
        elif check == CHECK_RANGE:
            self.bounds += 1
        self.emit(OP_READ, flags, reg, address, b, c, d)

    def read_during(self, address, store=None):
        # bounded by the values before and after the traffic
        low, high, _, _ = self.model.read(address)
        command = self.emit(OP_READ, (CHECK_RANGE << 3) | (FLAG_STORE if store is not None else 0),
                            store or 0, address, low, high)
        self.pending.append((command, address))
        self.bounds += 1

    def poll(self, address, value, mask, tries=400):
        self.emit(OP_POLL, a=address, b=value, c=mask, d=tries)

    def check(self, first, second, low, high):
        if low == high:
            self.exact += 1
        else:
            self.bounds += 1
        self.emit(OP_CHECK, reg=first, a=0, b=low, c=high, d=second)

    def delay(self, cycles):
        self.emit(OP_DELAY, b=cycles)

    # lanes

    def lane(self, number, offset):
        return lane_address(number, offset)

    def configure(self, number, enable=1, mode=0, last=0, anchor=0, invert=0):
        self.write(self.lane(number, LANE_CTRL), control(enable, mode, last, anchor, invert))

    def clear_lane(self, number):
        self.clear_lanes([number])

    def clear_lanes(self, numbers):
        for number in numbers:
            self.write(self.lane(number, LANE_CMD), 1)
        for number in numbers:
            self.poll(self.lane(number, LANE_STATUS), 0, 4)
            for chip in self.model.worlds:
                chip.lanes[number].clearing = False

    def load_pattern(self, number, pattern, readback=4):
        self.write(MEM_SEL, number)
        for index, word in enumerate(pattern):
            self.write(WINDOW + 4 * index, word)
        for index in sorted(set(range(0, len(pattern), max(1, len(pattern) // readback)))):
            self.read(WINDOW + 4 * index)

    def check_lane(self, number, status=True):
        if status:
            self.read(self.lane(number, LANE_STATUS), mask=0xB)
        self.read(self.lane(number, LANE_CTRL))
        for offset in (WORDS_LO, WORDS_HI, ERRBITS_LO, ERRBITS_HI, ERRWORDS_LO, ERRWORDS_HI,
                       BURSTS, BURST_MAX, LOCK_LOSSES, LOCK_WORDS, DROPS):
            self.read(self.lane(number, offset))

    def check_histograms(self, number, limit=40, zeros=4, skip=()):
        rng = self.sampler
        for memory in (MEMORY_POSITION, MEMORY_PRECEDING):
            busy = set()
            for chip in self.model.worlds:
                lane = chip.lanes[number]
                values = lane.hist_pos if memory == MEMORY_POSITION else lane.hist_pre
                busy.update(index for index in range(256) if values[index])
            busy = sorted(busy)
            idle = [index for index in range(256) if index not in busy]
            chosen = busy if len(busy) <= limit else sorted(rng.sample(busy, limit))
            chosen += sorted(rng.sample(idle, min(zeros, len(idle))))
            self.write(MEM_SEL, number | (memory << 4))
            for index in chosen:
                if (memory, index) in skip:
                    continue
                self.read(WINDOW + 4 * index)

    def check_codewords(self, bins=True, zeros=32):
        for address in (FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS):
            self.read(address)
        if bins:
            busy = set()
            for chip in self.model.worlds:
                busy.update(index for index in range(32) if chip.codewords.histogram[index])
            idle = [index for index in range(32) if index not in busy]
            for index in sorted(busy | set(self.sampler.sample(idle, min(zeros, len(idle))))):
                self.read(CODEWORD_HIST + 4 * index)

    def check_log(self, mode=None):
        offered = [chip.log.offered for chip in self.model.worlds]
        per_lane = None
        for events in offered:
            lanes = tuple(tuple((error, pos, index) for lane, error, pos, index in events if lane == number)
                          for number in range(4))
            if per_lane is None:
                per_lane = lanes
            elif per_lane != lanes:
                raise Ambiguous("%s: the events of a lane differ between outcomes" % self.name)
        total = sum(len(events) for events in per_lane)
        if mode is None:
            mode = LOG_EXACT if total <= LOG_RECORDS else LOG_PREFIX
        if mode != LOG_SUBSEQUENCE:
            # five events of a lane in twelve cycles could overflow its queue of four
            for events in per_lane:
                indices = [index for _, _, index in events]
                if any(later - earlier < 12 for earlier, later in zip(indices, indices[4:])):
                    raise Ambiguous("%s: events too dense for an exact log" % self.name)
        for number, events in enumerate(per_lane):
            # the log fills long before a lane's later events in a dense run
            if mode == LOG_SUBSEQUENCE:
                events = events[:LOG_RECORDS + 64]
            for error, pos, index in events:
                self.emit(OP_LOG_EXPECT, a=number, b=error, c=pos, d=index)
        if mode == LOG_SUBSEQUENCE:
            low, high = 1, min(total, LOG_RECORDS)
        else:
            low = high = min(total, LOG_RECORDS)
        self.emit(OP_LOG_CHECK, mode | FLAG_STORE, reg=60, b=low, c=high)
        self.exact += 1
        if mode == LOG_SUBSEQUENCE:
            self.read_raw(LOG_LOST, add=60)
            self.check(60, NO_REGISTER, total, total)
        else:
            self.read(LOG_LOST)
        return total

    # traffic

    def phase(self, offsets):
        # Each lane with an offset (ns) rises that long after one clk_core edge, and its next play starts one
        # period later. The lanes must run at 10 ns, and no lane edge may fall within 0.1 ns of a clk_core edge.
        lanes = 0
        packed = 0
        for number, offset in enumerate(offsets):
            if offset is None:
                continue
            if offset < 0 or not 0.1 <= offset % 2.5 <= 2.4:
                raise ValueError("%s: lane %d at %.3f ns meets clk_core" % (self.name, number, offset))
            lanes |= 1 << number
            packed |= int(round(offset * 1000)) << (16 * number)
        placed = [offset for offset in offsets if offset is not None]
        if max(placed) - min(placed) > 9.9:
            raise ValueError("%s: lane offsets more than 9.9 ns apart" % self.name)
        self.emit(OP_PHASE, a=lanes, b=packed & MASK32, c=packed >> 32)
        self.placed = [None if offset is None else offset + 10.0 for offset in offsets]

    def play(self, entries, periods=(10.0, 10.0, 10.0, 10.0), cuts=None, drain=80, wait=True, model=True,
             stagger=4, passes=0, writes=None, placed=False):
        # lane N starts N * stagger cycles late, so that lanes never acquire lock in one cycle. A placed play
        # follows phase() directly, and the model then follows every lane's words cycle by cycle.
        entries = [list(lane) for lane in entries]
        offsets = None
        if placed:
            offsets = self.placed
            if offsets is None or stagger or passes or any(entries[n] and offsets[n] is None for n in range(4)):
                raise ValueError("%s: a placed play needs every playing lane placed, one pass and no stagger"
                                 % self.name)
        self.placed = None
        if passes and any(chip.log.enable for chip in self.model.worlds):
            raise ValueError("%s: log records of a repeated play cannot be traced to their words" % self.name)
        played = []
        bases = [len(stream) for stream in self.streams]
        for number in range(4):
            if not entries[number]:
                played.append([])
                continue
            stored = [(0, 0, 0)] * (stagger * number) + entries[number]
            self.streams[number].extend(stored)
            # the lane's entries are stored once and played 1 + passes times in a row
            self.emit(OP_PLAY, a=number, b=len(stored), c=passes, d=len(entries[number]) if passes else 0)
            played.append(stored + entries[number] * passes)
        if cuts:
            cuts = {number: cut for number, cut in cuts.items()}
        segment = Segment(played, periods=periods, cuts=cuts, writes=writes, offsets=offsets)
        self.segment = (segment, bases, model)
        if wait:
            self.wait(drain)

    def wait(self, drain=80):
        self.emit(OP_WAIT, d=drain)
        segment, bases, model = self.segment
        before = [self.model.read(address) for _, address in self.pending]
        if model:
            self.model.play(segment, bases)
        for (command, address), (low_before, high_before, _, _) in zip(self.pending, before):
            low_after, high_after, _, _ = self.model.read(address)
            command[4] = min(low_before, low_after)
            command[5] = max(high_before, high_after)
        self.pending = []

    # files

    def write_files(self, directory):
        header = "// generated by %s\n" % COMMAND
        self.script.append([OP_END, 0, 0, 0, 0, 0, 0])
        if len(self.script) > SCRIPT_DEPTH:
            raise ValueError("%s: script too long" % self.name)
        lines = [header]
        for op, flags, reg, a, b, c, d, *text in self.script:
            value = (op << 152) | (flags << 136) | (reg << 128) | (a << 96) | (b << 64) | (c << 32) | d
            lines.append("%040x%s\n" % (value, "  // " + text[0] if text else ""))
        with open(os.path.join(directory, "%s.r%d.hex" % (self.name, self.rotations)), "w") as handle:
            handle.writelines(lines)

    def write_streams(self, directory):
        for number, stream in enumerate(self.streams):
            if len(stream) > STREAM_DEPTH:
                raise ValueError("%s: stream of lane %d too long" % (self.name, number))
            lines = ["// generated by %s\n" % COMMAND]
            for valid, word, reset in stream or [(0, 0, 0)]:
                lines.append("%09x\n" % ((reset << 33) | (valid << 32) | word))
            with open(os.path.join(directory, "%s.lane%d.hex" % (self.name, number)), "w") as handle:
                handle.writelines(lines)


# stimulus

def control(enable=1, mode=0, last=0, anchor=0, invert=0):
    return enable | (invert << 1) | (mode << 4) | (last << 8) | (anchor << 16)


def inverted(words):
    return [word ^ MASK32 for word in words]


def full(words):
    return [(1, word, 0) for word in words]


def gaps(words, rng, idle=(0, 6), burst=(1, 12)):
    entries = []
    position = 0
    while position < len(words):
        length = rng.randint(*burst)
        entries.extend((1, word, 0) for word in words[position:position + length])
        position += length
        entries.extend((0, rng.getrandbits(32), 0) for _ in range(rng.randint(*idle)))
    return entries


def prbs_start(mode, rng):
    while True:
        word = rng.getrandbits(32)
        if prbs_seed_ok(word, mode):
            return word


class Source:
    def __init__(self, mode, rng, pattern=None, last=0, start_bit=0):
        self.mode = mode
        self.rng = rng
        self.pattern = pattern
        self.last = last
        self.bit = start_bit
        self.word = prbs_start(mode, rng) if mode != MODE_USER else None
        self.first = True

    def take(self, count):
        if self.mode == MODE_USER:
            words = pattern_stream(self.pattern, self.last, self.bit, count)
            self.bit = (self.bit + 32 * count) % (32 * (self.last + 1))
            return words
        words = []
        for _ in range(count):
            if not self.first:
                self.word = prbs_next(self.word, self.mode)
            self.first = False
            words.append(self.word)
        return words


def sprinkle(words, rng, start, every, bits=(1, 3), burst=0.2, skip=()):
    words = list(words)
    position = start + rng.randint(0, every - 1)
    while position < len(words):
        if position not in skip:
            if rng.random() < burst:
                length = rng.randint(2, 12)
                first = rng.randint(0, 31)
                mask = ((1 << length) - 1) << first
                words[position] ^= mask & MASK32
                if mask >> 32 and position + 1 < len(words):
                    words[position + 1] ^= mask >> 32
            else:
                for _ in range(rng.randint(*bits)):
                    words[position] ^= 1 << rng.randint(0, 31)
        position += rng.randint(max(4, every // 2), every + every // 2)
    return words


def random_pattern(rng, length):
    return [rng.getrandbits(32) for _ in range(length)]


def start_for_lock(pattern, last, anchor, shift, lock_word):
    # the anchor's last bit lies in received word lock_word, at that shift
    length = 32 * (last + 1)
    return (32 * anchor + (32 - shift) - 32 * lock_word) % length


def plant_anchor(words, position, anchor_word, shift):
    # the anchor's last bit lands in words[position], at that shift of the two-word window
    window = (words[position] << 32) | words[position - 1]
    window = (window & ~(MASK32 << shift)) | (anchor_word << shift)
    words[position - 1] = window & MASK32
    words[position] = window >> 32


def expected_after(pattern, last, anchor, shift, k):
    period = last + 1
    low = pattern[(anchor + k) % period]
    high = pattern[(anchor + k + 1) % period]
    return (((high << 32) | low) >> (32 - shift)) & MASK32


def settle(case, numbers):
    # the lanes are cleared and disabled and the codeword statistics cleared, so every outcome left open by the
    # timing ends in one state
    for number in numbers:
        case.configure(number, enable=0)
    case.clear_lanes(numbers)
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 2)
    for chip in case.model.worlds:
        for number in numbers:
            lane = chip.lanes[number]
            lane.k = lane.pos = lane.expected_next = lane.bad_words = lane.zero_words = None
            lane.search_words = 0
            lane.lock_words = None
    case.model.deduplicate()
    if len(case.model.worlds) != 1:
        raise Ambiguous("%s: %d outcomes after settling" % (case.name, len(case.model.worlds)))


def bring_up(case, sources, count, rng, lanes=range(4)):
    entries = [[] for _ in range(4)]
    for number in lanes:
        entries[number] = full(sources[number].take(count))
    case.play(entries)


def expect_locked(case, numbers, locked):
    for chip in case.model.worlds:
        for number in numbers:
            if chip.lanes[number].locked != locked:
                raise ValueError("%s: lane %d %s" % (case.name, number, "did not lock" if locked else "locked"))


def check_all(case, lanes=range(4), codewords=True, log=True, histograms=True):
    for number in lanes:
        case.check_lane(number)
    if histograms:
        for number in lanes:
            case.check_histograms(number)
    if codewords:
        case.check_codewords()
    if log:
        case.check_log()


# runs

def run_workload(case, rng):
    modes = (0, 1, 2, MODE_USER)
    pattern = random_pattern(rng, 32)
    anchor = pick_anchor(pattern, 31)
    sources = [Source(mode, rng) for mode in modes[:3]]
    sources.append(Source(MODE_USER, rng, pattern, 31, start_for_lock(pattern, 31, anchor, 21, 20)))
    case.label("workload configuration")
    case.load_pattern(3, pattern)
    case.clear_lanes(range(4))
    for number in range(4):
        case.configure(number, mode=modes[number], last=31 if number == 3 else 0, anchor=anchor if number == 3 else 0)
    case.write(LOG_CTRL, 1)
    case.label("workload lock")
    bring_up(case, sources, 150, rng)
    for number in range(4):
        case.read(case.lane(number, LANE_STATUS), mask=0xB)
        case.read(case.lane(number, LOCK_WORDS))
    case.check_codewords(bins=False)
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    for number in range(4):
        case.read(case.lane(number, WORDS_LO), store=2 * number)
    case.label("workload traffic")
    count = 1600
    # three fully errored words on every lane at once push codewords into the last bin
    heavy = (400, 900, 1400)
    skip = set(position + offset for position in heavy for offset in range(-14, 18))
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(count), rng, 4, 40, skip=skip)
        for position in heavy:
            for offset in range(3):
                words[position + offset] ^= MASK32
        entries.append(full(words))
    case.play(entries)
    for number in range(4):
        case.read(case.lane(number, WORDS_LO), store=2 * number + 1)
        case.check(2 * number + 1, 2 * number, count, count)
    case.emit(OP_FIGURE, reg=0, a=FIGURE_RATE, c=0xF, d=count)
    # few reads, so that the run stays short for power; the other runs read the log and the histograms in full
    case.label("workload results")
    for number in range(4):
        case.check_lane(number)
        case.check_histograms(number, limit=5, zeros=1)
    case.check_codewords(zeros=2)
    for address in (LOG_STATUS, LOG_LOST):
        case.read(address)


def errors_beside_anchor(case):
    sampler = case.sampler
    case.sampler = random.Random(case.name + " errors beside anchor")
    rng = random.Random("upat_last errors beside the anchor")
    pattern = random_pattern(rng, 16)
    last = 15
    anchor = pick_anchor(pattern, last)
    shifts = {0: 5, 1: 20}
    case.label("errors beside the anchor")
    for number in shifts:
        case.load_pattern(number, pattern, readback=2)
    case.clear_lanes(range(4))
    for number in shifts:
        case.configure(number, mode=MODE_USER, last=last, anchor=anchor)
    case.write(LOG_CTRL, 1)
    # the first anchor word carries errors above the compared slice and the next word one at bit 0, so the
    # candidate is not confirmed. The next anchor word has the same errors, its confirming word is clean and the
    # word after it has an error at bit 1. The preceding bits of both errors lie in the anchor word if they are
    # taken from received bits.
    first = 10
    second = first + last + 1
    entries = []
    for number, shift in shifts.items():
        words = pattern_stream(pattern, last, start_for_lock(pattern, last, anchor, shift, first), 200)
        for position in (first, second):
            words[position] ^= (MASK32 << shift) & MASK32 & (rng.getrandbits(32) | 0xFF000000)
        words[first + 1] ^= 1
        words[second + 2] ^= 2
        words = sprinkle(words, rng, second + 8, 12)
        entries.append(full(words))
    case.play(entries + [[], []])
    for chip in case.model.worlds:
        for number in shifts:
            if chip.lanes[number].candidates < 2 and case.rotations == 32:
                raise ValueError("%s: lane %d saw %d candidates" % (case.name, number, chip.lanes[number].candidates))
    for number in shifts:
        case.write(MEM_SEL, number | (MEMORY_PRECEDING << 4))
        for index in range(256):
            case.read(WINDOW + 4 * index)
    for number in shifts:
        case.check_lane(number)
        case.check_histograms(number)
    case.check_codewords(bins=False)
    case.check_log()
    settle(case, list(shifts))
    case.sampler = sampler


def run_upat_last(case, rng):
    errors_beside_anchor(case)
    long_pattern = random_pattern(rng, 256)
    long_anchor = pick_anchor(long_pattern, 255)
    mid_pattern = random_pattern(rng, 128)
    mid_anchor = pick_anchor(mid_pattern, 127)
    # the anchor ends in the first word, which only fills the window, so lock waits a whole period:
    # aligned on lane 0, at shift 25 on lane 1
    sources = [
        Source(MODE_USER, rng, long_pattern, 255, start_for_lock(long_pattern, 255, long_anchor, 32, 0)),
        Source(MODE_USER, rng, mid_pattern, 127, start_for_lock(mid_pattern, 127, mid_anchor, 25, 0)),
        Source(3, rng),
        Source(1, rng),
    ]
    case.label("pattern load")
    case.load_pattern(0, long_pattern, readback=16)
    case.load_pattern(1, mid_pattern, readback=8)
    for number in range(4):
        case.clear_lane(number)
    case.configure(0, mode=MODE_USER, last=255, anchor=long_anchor)
    case.configure(1, mode=MODE_USER, last=127, anchor=mid_anchor)
    case.configure(2, mode=3)
    case.configure(3, mode=1)
    case.write(LOG_CTRL, 1)
    case.label("pattern access while checking")
    case.write(MEM_SEL, 0)
    case.read(WINDOW + 4 * 7)
    case.write(WINDOW + 4 * 7, 0x12345678)
    case.label("lock at the last position")
    bring_up(case, sources, 1040, rng)
    case.read(case.lane(0, LOCK_WORDS), store=1)
    case.emit(OP_FIGURE, reg=1, a=FIGURE_LOCK_WORDS)
    case.check(1, NO_REGISTER, 0, 256 * 32 // case.rotations)
    case.read(case.lane(1, LOCK_WORDS), store=2)
    case.check(2, NO_REGISTER, 0, 128 * 32 // case.rotations)
    for number in range(4):
        case.check_lane(number)
    case.label("errors after lock")
    case.write(FEC_CTRL, 1)
    entries = [full(sprinkle(sources[number].take(300), rng, 0, 12)) for number in range(4)]
    case.play(entries)
    check_all(case)
    case.label("pattern kept")
    case.configure(0, enable=0)
    case.write(MEM_SEL, 0)
    for index in (7, 0, 255):
        case.read(WINDOW + 4 * index)
    case.label("anchor in the first complete window")
    case.configure(1, enable=0)
    case.configure(0, mode=MODE_USER, last=255, anchor=long_anchor)
    case.configure(1, mode=MODE_USER, last=127, anchor=mid_anchor)
    sources[0].bit = start_for_lock(long_pattern, 255, long_anchor, 20, 1)
    sources[1].bit = start_for_lock(mid_pattern, 127, mid_anchor, 32, 1)
    entries = [full(sources[number].take(1100)) for number in range(2)] + [[], []]
    case.play(entries)
    for number in range(2):
        case.check_lane(number)


def recurring_pattern(rng):
    pattern = []
    while len(pattern) < 200:
        if rng.random() < 0.25:
            pattern.extend([0] * rng.randint(8, 40))
        else:
            pattern.append(rng.getrandbits(32))
    pattern = pattern[:200]
    # words that recur at other positions
    pattern[150] = pattern[20]
    pattern[151] = pattern[21]
    pattern[90] = 0xFFFFFFFF
    pattern[91] = 0xFFFFFFFF
    return pattern


def anchor_in_noise(case):
    sampler = case.sampler
    case.sampler = random.Random(case.name + " anchor in noise")
    rng = random.Random("upat_recurring anchor in unrelated data")
    pattern = random_pattern(rng, 24)
    last = 23
    anchor = pick_anchor(pattern, last)
    shifts = {0: 13, 1: 32}
    case.label("anchor in unrelated data")
    for number in shifts:
        case.load_pattern(number, pattern, readback=2)
    case.clear_lanes(range(4))
    for number in shifts:
        case.configure(number, mode=MODE_USER, last=last, anchor=anchor)
    case.write(LOG_CTRL, 1)
    # PRBS31 data with the anchor planted at one shift, each followed by a word that is not the pattern's next,
    # every third one off by a single bit
    count = 640
    places = range(40, count - 40, 70)
    entries = []
    for number, shift in shifts.items():
        words = Source(3, rng).take(count)
        for place, position in enumerate(places):
            plant_anchor(words, position, pattern[anchor], shift)
            follow = expected_after(pattern, last, anchor, shift, 1)
            if place % 3 == 1:
                words[position + 1] = follow ^ (1 << rng.randint(0, 31))
            elif words[position + 1] == follow:
                words[position + 1] ^= 1
        entries.append(full(words))
    case.play(entries + [[], []])
    for chip in case.model.worlds:
        for number in shifts:
            lane = chip.lanes[number]
            if lane.locked or lane.lock_losses or (case.rotations == 32 and lane.candidates < len(places)):
                raise ValueError("%s: lane %d locked or saw %d candidates" % (case.name, number, lane.candidates))
    for number in shifts:
        for offset in (LANE_STATUS, LOCK_LOSSES, WORDS_LO, ERRWORDS_LO):
            case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
    for address in (FEC_SLIPS, LOG_STATUS, FEC_CODEWORDS, FEC_UNLOCKED):
        case.read(address)
    case.label("pattern after unrelated data")
    # on lane 0 a planted anchor fails on the very word in which the real anchor ends
    noise = Source(3, rng).take(40)
    real = pattern_stream(pattern, last, start_for_lock(pattern, last, anchor, 20, 1), 300)
    words = noise + real
    plant_anchor(words, len(noise), pattern[anchor], shifts[0])
    if words[len(noise) + 1] == expected_after(pattern, last, anchor, shifts[0], 1):
        raise ValueError("%s: the planted anchor is confirmed" % case.name)
    lanes = [sprinkle(words, rng, len(noise) + 10, 14)]
    words = Source(3, rng).take(40)
    words += pattern_stream(pattern, last, start_for_lock(pattern, last, anchor, 32, 7), 300)
    lanes.append(sprinkle(words, rng, 60, 14))
    case.play([full(words) for words in lanes] + [[], []])
    for number in shifts:
        case.check_lane(number)
        case.check_histograms(number)
    case.check_codewords(bins=False)
    case.check_log()
    settle(case, list(shifts))
    case.sampler = sampler


def run_upat_recurring(case, rng):
    anchor_in_noise(case)
    pattern = recurring_pattern(rng)
    last = len(pattern) - 1
    anchor = pick_anchor(pattern, last)
    assert anchor is not None
    sources = [
        Source(MODE_USER, rng, pattern, last, start_for_lock(pattern, last, anchor, 11, 0)),
        Source(0, rng),
        Source(2, rng),
        Source(1, rng),
    ]
    case.label("recurring pattern")
    case.load_pattern(0, pattern, readback=8)
    for number in range(4):
        case.clear_lane(number)
    case.configure(0, mode=MODE_USER, last=last, anchor=anchor)
    case.configure(1, mode=0)
    case.configure(2, mode=2)
    case.configure(3, mode=1)
    case.write(LOG_CTRL, 1)
    count = (last + 1) * 4 + 40
    entries = [full(sources[number].take(count)) for number in range(4)]
    case.play(entries)
    case.read(case.lane(0, LOCK_WORDS), store=1)
    case.emit(OP_FIGURE, reg=1, a=FIGURE_LOCK_WORDS)
    case.check(1, NO_REGISTER, 0, (last + 1) * 32 // case.rotations)
    case.read(case.lane(0, LANE_STATUS), mask=0xB)
    case.check_codewords(bins=False)
    case.label("lane 2 loses lock while the others run")
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    count = 900
    entries = []
    for number in range(4):
        words = sources[number].take(count)
        if number == 2:
            # four heavy words end lock, then noise keeps the lane searching for a while
            for position in range(300, 304):
                words[position] ^= 0x0F0F0F0F
            for position in range(304, 490):
                words[position] = rng.getrandbits(32)
            skip = set(range(290, 510))
        else:
            skip = ()
        words = sprinkle(words, rng, 10, 35, skip=skip)
        entries.append(full(words))
    case.play(entries)
    case.label("results")
    check_all(case)


def run_reset_core(case, rng):
    pattern = random_pattern(rng, 32)
    anchor = pick_anchor(pattern, 31)
    modes = (0, 1, 3, MODE_USER)
    sources = [Source(mode, rng) for mode in modes[:3]]
    sources.append(Source(MODE_USER, rng, pattern, 31, start_for_lock(pattern, 31, anchor, 7, 30)))
    # lanes 0 and 3 receive their streams inverted and have invert set
    polarity = (1, 0, 0, 1)

    def stream(number, words):
        return inverted(words) if polarity[number] else words

    def configure():
        for number in range(4):
            case.clear_lane(number)
            case.configure(number, mode=modes[number], last=31 if number == 3 else 0,
                           anchor=anchor if number == 3 else 0, invert=polarity[number])

    case.label("core reset set-up")
    case.load_pattern(3, pattern, readback=4)
    configure()
    case.write(LOG_CTRL, 1)
    case.write(MEM_SEL, 3)
    case.play([full(stream(number, sources[number].take(200))) for number in range(4)])
    check_all(case, histograms=False, log=False)
    case.label("core reset in mid-traffic")
    count = 900
    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 0, 20))) for number in range(4)]
    case.play(entries, wait=False, model=False)
    case.delay(100)
    case.read_raw(case.lane(1, WORDS_LO), check=CHECK_NONE, error=ERR_SET)
    case.script[-1][1] |= FLAG_BACKGROUND
    case.delay(3)
    case.emit(OP_RESET, a=RESET_CORE, b=0)
    case.emit(OP_JOIN)
    case.read_raw(ID, error=ERR_SET)
    case.read_raw(case.lane(0, LANE_CTRL), error=ERR_SET)
    case.write_raw(case.lane(0, LANE_CTRL), 0x33, ERR_SET)
    case.delay(40)
    case.emit(OP_RESET, a=RESET_CORE, b=1)
    # first access in the cycle after the release: it may fail but must then have no effect
    case.write_raw(MEM_SEL, 0x21, ERR_STORE, reg=3)
    case.read_raw(MEM_SEL, check=CHECK_CONDITION, b=0x21, c=0x00, d=3)
    case.read_raw(ID, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
    case.wait()
    case.model.reset_core([None] * 4)
    case.label("state after core reset")
    for number in range(4):
        case.emit(OP_OFFERED, reg=10 + number, a=number)
        case.read_raw(case.lane(number, DROPS), store=20 + number)
        case.check(20 + number, 10 + number, -4, 4)
        case.read_raw(case.lane(number, DROPS), check=CHECK_RANGE, b=60, c=MASK32)
    for number in range(4):
        case.read(case.lane(number, LANE_CTRL))
        case.read(case.lane(number, LANE_STATUS), mask=0x7)
        case.read(case.lane(number, LANE_INFO))
        for offset in (WORDS_LO, ERRBITS_LO, ERRWORDS_LO, BURSTS, BURST_MAX, LOCK_LOSSES, LOCK_WORDS):
            case.read(case.lane(number, offset))
    for address in (FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST):
        case.read(address)
    case.write(MEM_SEL, 3)
    for index in (0, 5, 31):
        case.read(WINDOW + 4 * index)
    case.label("traffic after core reset")
    configure()
    case.write(LOG_CTRL, 1)
    sources[3].bit = start_for_lock(pattern, 31, anchor, 7, 30)
    count = 500
    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 130, 25))) for number in range(4)]
    case.play(entries)
    check_all(case)
    polarity_after_core_reset(case, sources, stream)
    one_cycle_receive_resets(case)
    revision_after_core_reset(case)


def polarity_after_core_reset(case, sources, stream):
    # A core reset of the idle block with invert set on lanes 0 and 3 clears the bit. The first access after the
    # release writes lane 0's LANE_CTRL with invert set and may fail, then the same write is repeated, and lane 0
    # locks on its inverted stream while the other lanes stay disabled.
    rng = random.Random("reset_core polarity after a core reset")
    case.label("core reset with invert set")
    case.emit(OP_RESET, a=RESET_CORE, b=0)
    case.delay(20)
    case.emit(OP_RESET, a=RESET_CORE, b=1)
    value = control(mode=0, invert=1)
    case.write_raw(case.lane(0, LANE_CTRL), value, ERR_STORE, reg=4)
    case.read_raw(case.lane(0, LANE_CTRL), check=CHECK_CONDITION, b=value, c=0, d=4)
    case.model.reset_core([None] * 4)
    for number in range(1, 4):
        case.read(case.lane(number, LANE_CTRL))
    case.write(case.lane(0, LANE_CTRL), value)
    case.write(LOG_CTRL, 1)
    case.play([full(stream(0, sprinkle(sources[0].take(300), rng, 10, 20))), [], [], []])
    expect_locked(case, [0], True)
    check_all(case, lanes=[0])


def revision_after_core_reset(case):
    # A REVISION read is outstanding when rst_core_n asserts and another is issued during the reset. From the
    # first pclk cycle after the release REVISION is read in chained transfers, which fail until the APB side
    # sees the core running, so the first that completes without pslverr is the first access possible.
    case.label("revision after core reset")
    case.read(REVISION)
    case.read_raw(REVISION, check=CHECK_MASK, b=REVISION_VALUE, c=MASK32, error=ERR_ANY)
    case.script[-1][1] |= FLAG_BACKGROUND
    case.delay(3)
    case.emit(OP_RESET, a=RESET_CORE, b=0)
    case.emit(OP_JOIN)
    case.read_raw(REVISION, error=ERR_SET)
    case.delay(20)
    case.emit(OP_RESET, a=RESET_CORE, b=1)
    for read in range(6):
        case.read_raw(REVISION, check=CHECK_MASK, b=REVISION_VALUE, c=MASK32, error=ERR_STORE, reg=50 + read,
                      chained=read > 0)
    case.check(55, NO_REGISTER, 0, 0)
    case.model.reset_core([None] * 4)
    case.read(REVISION)
    case.read(LOG_LOST)
    case.read(0x028)


def drops_across_resets(case):
    sampler = case.sampler
    case.sampler = random.Random(case.name + " drops across resets")
    rng = random.Random("reset_rx drops across receive resets")
    sources = [Source(3, rng) for _ in range(4)]
    case.label("drops across receive resets")
    case.clear_lanes(range(4))
    for number in range(4):
        case.configure(number, mode=3)
    # each phase overflows every buffer at a 5 ns period and stores each lane's DROPS. The receive resets then
    # assert one lane after the other, 16 clk_rx cycles apart and one cycle later in each phase, while DROPS of
    # the lanes is read in turn in chained transfers, so that every read meets its lane's reset at another point.
    # Every read must give the stored count or zero.
    for phase in range(80):
        for number in range(4):
            case.emit(OP_CLOCK, a=number, b=2500)
        # one word played over and over keeps the streams short
        case.play([full(sources[number].take(1)) for number in range(4)], model=False, drain=40, stagger=0,
                  passes=99 + (phase * 7) % 40)
        # a clear between two overflows leaves a nonzero base, which the reset must zero together with the count
        if phase % 2 == 1:
            case.clear_lanes(range(4))
            case.play([full(sources[number].take(1)) for number in range(4)], model=False, drain=40, stagger=0,
                      passes=60 + (phase * 11) % 40)
        for number in range(4):
            case.emit(OP_CLOCK, a=number, b=5000)
        for number in range(4):
            case.read_raw(case.lane(number, DROPS), check=CHECK_RANGE, b=1, c=140, store=30 + number)
        entries = []
        for number in range(4):
            before = 4 + phase % 16 + 16 * number
            length = 6 + (phase * 5 + number * 3) % 17
            lane_entries = full(sources[number].take(before))
            lane_entries += [(1, word, 1) for word in sources[number].take(length)]
            lane_entries += full(sources[number].take(24))
            entries.append(lane_entries)
        case.play(entries, wait=False, model=False, stagger=0)
        for read in range(12):
            case.read_raw(case.lane(read % 4, DROPS), check=CHECK_EITHER, b=0, d=30 + read % 4, chained=True)
        case.wait(drain=20)
        for number in range(4):
            case.read_raw(case.lane(number, DROPS), check=CHECK_MASK, b=0, c=MASK32)
    drops_read_at_reset(case, sources)
    settle(case, list(range(4)))
    case.sampler = sampler


# three passes over reset times 47.5 to 85 ns after the aligned pclk edge, which span the cycles around the change
DROPS_SWEEP_PS = [47500 + 2500 * step for step in range(16)] * 3


def drops_read_at_reset(case, sources):
    # Directed reads of DROPS at the cycle after the receive reset reaches the clk_core side, one edge late with
    # +sync_late=u_rx_ready_sync. There the drop count's return to zero and the late reset notice arrive on one edge,
    # and a count that took the zero count ahead of the clear would read it against the old base (review row 22).
    # Each step overflows lane 0, clears it to leave a nonzero base, overflows it again and asserts rst_rx0_n a
    # step later against the read that follows, from a pclk edge of one phase against clk_core. The steps are a
    # third of a clk_core cycle, so some read meets each cycle of the window, and the reads must give the count
    # before the reset or zero, both outcomes seen, so that the window holds the change.
    case.label("DROPS read at each cycle of a receive reset")
    # register 39 counts the reads that gave zero; a mark taken with nothing left to play sets it to zero
    case.emit(OP_MARK, reg=39, a=0)
    for after_ps in DROPS_SWEEP_PS:
        case.emit(OP_CLOCK, a=0, b=2500)
        case.play([full(sources[0].take(1)), [], [], []], model=False, drain=40, stagger=0, passes=99)
        case.clear_lanes([0])
        case.play([full(sources[0].take(1)), [], [], []], model=False, drain=40, stagger=0, passes=60)
        case.emit(OP_CLOCK, a=0, b=5000)
        case.read_raw(case.lane(0, DROPS), check=CHECK_RANGE, b=1, c=140, store=38)
        case.emit(OP_RX_RESET_AT, a=1, b=after_ps, c=300)
        case.emit(OP_READ, ERR_NONE | (CHECK_EITHER << 3) | FLAG_TALLY, 39, case.lane(0, DROPS), 0, 0, 38)
        case.exact += 1
        case.emit(OP_WAIT_RX, a=1, b=0)
        case.emit(OP_WAIT_RX, a=1, b=1)
        case.delay(4)
        case.read_raw(case.lane(0, DROPS), check=CHECK_MASK, b=0, c=MASK32)
    case.check(39, NO_REGISTER, 1, len(DROPS_SWEEP_PS) - 1)


def short_receive_resets(case):
    # A receive reset of 2 ns on idle lane 0 after a clear that leaves a nonzero base, at 30 times 1 ns apart
    # against the clocks. The receive side's reset synchronizer holds it for one or two clk_rx cycles, so at some
    # phases the clk_core side sees it for one cycle, in which the lane's datapath gate is closed. DROPS must then
    # read 0 (Interface, section Resets: the old value until the core side sees the reset, zero from then on).
    rng = random.Random("reset_rx short receive resets")
    case.label("short receive resets of an idle lane")
    idle_lane_resets(case, Source(3, rng), range(40000, 70000, 1000), hold_ns=2, reset_half_ps=5000)


def one_cycle_receive_resets(case):
    # clk_rx0 stays at 5 ns through the reset, so the receive side's reset level after a 1 ns pulse can span a
    # single clk_core edge. rx_ready is then low for exactly one cycle with the datapath gate closed, and only the
    # reset notice clears the count and the base. The 30 times cover 15 ns, the common period of the two clocks.
    # The run takes neither +sync_jitter nor +sync_late, since a synchronizer that takes its input one edge late
    # misses a level that is low at a single edge.
    rng = random.Random("reset_core receive resets seen for one cycle")
    case.label("receive resets seen for one clk_core cycle")
    # the log stays off for the repeated plays
    case.write(LOG_CTRL, 2)
    idle_lane_resets(case, Source(3, rng), range(0, 15000, 500), hold_ns=1, reset_half_ps=2500)


def idle_lane_resets(case, source, times_ps, hold_ns, reset_half_ps):
    # each time: an overflow at a 5 ns period, a clear that leaves a nonzero base and a second overflow, then
    # rst_rx0_n low for hold_ns that many ps after the aligned pclk edge, with clk_rx0 at reset_half_ps from the
    # read before the reset to the read after it
    case.clear_lanes([0])
    case.configure(0, mode=3)
    for after_ps in times_ps:
        case.emit(OP_CLOCK, a=0, b=2500)
        case.play([full(source.take(1)), [], [], []], model=False, drain=40, stagger=0, passes=99)
        case.clear_lanes([0])
        case.play([full(source.take(1)), [], [], []], model=False, drain=40, stagger=0, passes=60)
        if reset_half_ps != 2500:
            case.emit(OP_CLOCK, a=0, b=reset_half_ps)
        case.read_raw(case.lane(0, DROPS), check=CHECK_RANGE, b=1, c=140)
        case.delay(20)
        case.emit(OP_RX_RESET_AT, a=1, b=after_ps, c=hold_ns)
        case.delay(20)
        case.read_raw(case.lane(0, DROPS), check=CHECK_MASK, b=0, c=MASK32)
    if reset_half_ps != 5000:
        case.emit(OP_CLOCK, a=0, b=5000)
    settle(case, [0])


def run_reset_rx(case, rng):
    drops_across_resets(case)
    short_receive_resets(case)
    patterns = {0: random_pattern(rng, 16), 2: random_pattern(rng, 48)}
    anchors = {number: pick_anchor(pattern, len(pattern) - 1) for number, pattern in patterns.items()}
    modes = (MODE_USER, 3, MODE_USER, 0)
    # lanes 0 and 1 receive their streams inverted and have invert set, which a receive reset keeps
    polarity = (1, 1, 0, 0)
    sources = []
    for number in range(4):
        if modes[number] == MODE_USER:
            last = len(patterns[number]) - 1
            sources.append(Source(MODE_USER, rng, patterns[number], last,
                                  start_for_lock(patterns[number], last, anchors[number], 32 - 5 * number, 9)))
        else:
            sources.append(Source(modes[number], rng))

    def stream(number, words):
        return inverted(words) if polarity[number] else words

    case.label("receive reset set-up")
    for number in (0, 2):
        case.load_pattern(number, patterns[number], readback=2)
    for number in range(4):
        case.clear_lane(number)
        last = len(patterns[number]) - 1 if number in patterns else 0
        case.configure(number, mode=modes[number], last=last, anchor=anchors.get(number, 0), invert=polarity[number])
    case.write(LOG_CTRL, 1)
    case.play([full(stream(number, sources[number].take(260))) for number in range(4)])
    case.write(FEC_CTRL, 1)
    for target in range(4):
        case.label("receive reset of lane %d" % target)
        count = 560
        entries = []
        for number in range(4):
            words = sources[number].take(count)
            skip = set(range(130, 320)) if number == target else ()
            words = stream(number, sprinkle(words, rng, 4, 30, skip=skip))
            lane_entries = full(words)
            if number == target:
                for cycle in range(150, 210):
                    lane_entries[cycle] = (1, lane_entries[cycle][1], 1)
            entries.append(lane_entries)
        cuts = {target: [(lost, skipped) for lost in range(0, 6) for skipped in range(0, 5)]}
        case.play(entries, cuts=cuts, wait=False)
        case.emit(OP_WAIT_RX, a=target + 1, b=0)
        case.delay(6)
        case.read_raw(case.lane(target, LANE_STATUS), check=CHECK_MASK, b=0x8, c=0x9)
        case.emit(OP_WAIT_RX, a=target + 1, b=1)
        if target % 2 == 0:
            # first access after the release, in which bit 3 is free
            case.read_raw(case.lane(target, LANE_STATUS), check=CHECK_MASK, b=0x2, c=0x3)
        else:
            # setup phase on the fourth pclk edge after the release, 60 to 80 ns, where bit 3 has cleared
            case.delay(3)
            case.read_raw(case.lane(target, LANE_STATUS), check=CHECK_MASK, b=0x0, c=0x8)
        case.read_raw(case.lane(target, DROPS), check=CHECK_MASK, b=0, c=MASK32)
        case.wait()
        for number in range(4):
            case.check_lane(number)
        case.check_histograms(target)
        case.check_codewords(bins=False)
        # settle the outcomes that the reset left open before the next lane
        case.write(case.lane(target, LANE_CMD), 3)
        case.poll(case.lane(target, LANE_STATUS), 0, 4)
        case.model.clear_done()
        case.write(FEC_CTRL, 1)
        case.write(LOG_CTRL, 3)
    case.label("results")
    entries = [full(stream(number, sprinkle(sources[number].take(400), rng, 20, 30))) for number in range(4)]
    case.play(entries)
    check_all(case)
    receive_resets_at_every_phase(case)


# reset edges of lanes 0 and 2 at 24 phases over the clk_core cycle, in different orders
RESET_PHASES = [(0.15 + 7.5 * step / 24, 0.15 + 7.5 * (step * 7 % 24) / 24) for step in range(24)]


def receive_resets_at_every_phase(case):
    # Lane 0 in PRBS31 and lane 2 in mode 4 are locked on clean words, one on every clk_rx edge, when their receive
    # resets assert right after a word, at a phase against clk_core that steps through the cycle. No word is
    # offered during the 300 ns of the reset, and a new stream starts on the fourth clk_rx edge after the release.
    # A word accepted before the reset is checked under the old lock or lost with the buffer, so the new PRBS31
    # search locks on its fifth word, and lane 2's first word after the release only fills the window. That word
    # holds the whole anchor (shift 32), so lock waits for the anchor to pass again.
    rng = random.Random("reset_rx receive resets at every phase")
    pattern = random_pattern(rng, 8)
    last = len(pattern) - 1
    anchor = pick_anchor(pattern, last)
    case.label("receive resets at every phase")
    settle(case, list(range(4)))
    case.load_pattern(2, pattern, readback=2)
    case.configure(0, mode=3)
    case.configure(2, mode=MODE_USER, last=last, anchor=anchor)
    start = start_for_lock(pattern, last, anchor, 9, 3)
    sources = {0: Source(3, rng), 2: Source(MODE_USER, rng, pattern, last, start)}
    case.play([full(sources[0].take(30)), [], full(sources[2].take(40)), []])
    expect_locked(case, [0, 2], True)
    case.clear_lanes([0, 2])
    cuts = [(lost, skipped) for lost in range(0, 6) for skipped in range(0, 3)]
    # the anchor lies whole in the first word after each release
    start = start_for_lock(pattern, last, anchor, 32, 0)
    for offsets in RESET_PHASES:
        # each reset asserts on the edge that follows the twelfth word, 130 ns after the placing clk_core edge
        phases = tuple((offset + 130.0) % 7.5 for offset in offsets)
        case.label("receive resets %.2f and %.2f ns after clk_core" % phases)
        entries = [[], [], [], []]
        fresh = {0: Source(3, rng), 2: Source(MODE_USER, rng, pattern, last, start)}
        for number in (0, 2):
            entries[number] = full(sources[number].take(12)) + [(0, 0, 1)] * 30 + [(0, 0, 0)] * 3
            entries[number] += full(fresh[number].take(48))
            sources[number] = fresh[number]
        case.phase([offsets[0], None, offsets[1], None])
        case.play(entries, cuts={0: cuts, 2: cuts}, stagger=0)
        expect_locked(case, [0, 2], True)
        for number in (0, 2):
            for offset in (LOCK_WORDS, LANE_STATUS, WORDS_LO, ERRBITS_LO, DROPS):
                case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
        case.clear_lanes([0, 2])
        case.write(FEC_CTRL, 1)


def run_reset_apb(case, rng):
    modes = (2, 0, 3, 1)
    # lanes 0 and 2 receive their streams inverted and have invert set, which presetn does not touch
    polarity = (1, 0, 1, 0)
    sources = [Source(mode, rng) for mode in modes]

    def stream(number, words):
        return inverted(words) if polarity[number] else words

    case.label("apb reset set-up")
    for number in range(4):
        case.clear_lane(number)
        case.configure(number, mode=modes[number], invert=polarity[number])
    case.write(LOG_CTRL, 1)
    case.write(MEM_SEL, 3)
    case.play([full(stream(number, sources[number].take(100))) for number in range(4)])
    case.write(FEC_CTRL, 1)
    case.label("apb reset in mid-traffic")
    count = 1200
    entries = [full(stream(number, sprinkle(sources[number].take(count), rng, 0, 30))) for number in range(4)]
    case.play(entries, wait=False)
    case.delay(60)
    case.read_raw(case.lane(2, ERRBITS_LO), check=CHECK_NONE, error=ERR_ANY)
    case.script[-1][1] |= FLAG_BACKGROUND
    case.delay(3)
    case.emit(OP_RESET, a=RESET_APB, b=0)
    case.emit(OP_JOIN)
    case.delay(4)
    case.emit(OP_RESET, a=RESET_APB, b=1)
    case.write_raw(MEM_SEL, 0x12, ERR_STORE, reg=3)
    case.read_raw(MEM_SEL, check=CHECK_CONDITION, b=0x12, c=0x03, d=3)
    case.read_raw(ID, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
    case.label("apb reset while idle")
    case.emit(OP_RESET, a=RESET_APB, b=0)
    case.delay(2)
    case.emit(OP_RESET, a=RESET_APB, b=1)
    case.read_raw(case.lane(0, LANE_CTRL), check=CHECK_MASK, b=control(mode=modes[0], invert=1), c=MASK32,
                  error=ERR_ANY)
    case.read_raw(ID, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
    case.wait()
    for chip in case.model.worlds:
        chip.mem_sel = None
    case.write(MEM_SEL, 3)
    case.label("core state kept")
    check_all(case)
    case.label("apb reset during a write")
    # pwdata is inverted when presetn asserts, and no inverted value reads back as either written value
    case.write(MEM_SEL, 0x02)
    case.cut_write(MEM_SEL, 0x30)
    case.read(MEM_SEL)
    case.cut_write(MEM_SEL, 0x21, before=0)
    case.read(MEM_SEL)
    case.write(MEM_SEL, 2)
    case.write(WINDOW + 4 * 77, 0x0F0F1234)
    case.cut_write(WINDOW + 4 * 77, 0xC3A55A3C)
    case.read(WINDOW + 4 * 77)
    case.cut_write(WINDOW + 4 * 77, 0x5A5AF00D, before=0)
    case.read(WINDOW + 4 * 77)
    case.write(case.lane(1, LANE_CTRL), 0x00030501)
    case.cut_write(case.lane(1, LANE_CTRL), 0x00A0C003)
    case.read(case.lane(1, LANE_CTRL))
    case.cut_write(case.lane(1, LANE_CTRL), 0x00030501, before=0)
    case.read(case.lane(1, LANE_CTRL))
    case.read(case.lane(1, LANE_STATUS), mask=0xB)
    revision_after_apb_reset(case)


def revision_after_apb_reset(case):
    # presetn cuts a REVISION read, then while idle, and each time REVISION is read from the first pclk cycle
    # after the release
    case.label("revision after apb reset")
    case.read(REVISION, background=True)
    case.delay(3)
    case.emit(OP_RESET, a=RESET_APB, b=0)
    case.emit(OP_JOIN)
    case.delay(2)
    case.emit(OP_RESET, a=RESET_APB, b=1)
    case.read(REVISION)
    case.read(LOG_LOST)
    case.emit(OP_RESET, a=RESET_APB, b=0)
    case.delay(2)
    case.emit(OP_RESET, a=RESET_APB, b=1)
    case.read(REVISION)
    case.read(0x028)


def restarts_closest(case):
    sampler = case.sampler
    case.sampler = random.Random(case.name + " restarts closest")
    rng = random.Random("bursty restarts at the closest spacing")
    pattern = random_pattern(rng, 8)
    last = 7
    anchor = pick_anchor(pattern, last)
    control = 1 | (MODE_USER << 4) | (last << 8) | (anchor << 16)
    case.label("restarts at the closest spacing")
    case.load_pattern(1, pattern, readback=2)
    case.clear_lane(1)
    case.write(case.lane(1, LANE_CTRL), control)
    noise = 1500
    case.play([[], full(rng.getrandbits(32) for _ in range(noise)), [], []], wait=False)
    for restart in range(64):
        case.write(case.lane(1, LANE_CTRL), control, chained=restart > 0)
    # words still to come after the last restart, which must have been issued while the lane received
    case.emit(OP_MARK, reg=50, a=1)
    case.check(50, NO_REGISTER, 1, noise)
    case.read(case.lane(1, DROPS))
    case.read(case.lane(1, LANE_STATUS), mask=0xB)
    # with fewer rotations the search group that meets the anchor depends on how many noise words followed the
    # last restart, so the model follows every phase of the group count.
    worlds = []
    for chip in case.model.worlds:
        for offset in range((last + 1) * 32 // case.rotations):
            world = copy.deepcopy(chip)
            world.lanes[1].search_words = offset
            worlds.append(world)
    case.model.worlds = worlds
    case.wait()
    case.read(case.lane(1, DROPS))
    for chip in case.model.worlds:
        chip.noise_words = chip.lanes[1].search_words
    source = Source(MODE_USER, rng, pattern, last, start_for_lock(pattern, last, anchor, 11, 3))
    case.play([[], full(sprinkle(source.take(400), rng, 40, 15)), [], []])
    spans = [chip.lanes[1].lock_words - chip.noise_words for chip in case.model.worlds]
    for chip in case.model.worlds:
        chip.lanes[1].lock_words = None
    # LOCK_WORDS counts the noise words after the last restart: those still to come when its write completed,
    # up to 16 buffered and those of the write's return to pclk, less any that only filled the window
    case.read_raw(case.lane(1, LOCK_WORDS), store=51)
    case.check(51, 50, min(spans) - 4, max(spans) + 40)
    case.check_lane(1)
    case.check_histograms(1)
    case.check_codewords(bins=False)
    settle(case, [1])
    case.sampler = sampler


def run_bursty(case, rng):
    restarts_closest(case)
    pattern = random_pattern(rng, 8)
    anchor = pick_anchor(pattern, 7)
    modes = (1, MODE_USER, 2, 0)
    sources = [Source(mode, rng) for mode in modes]
    sources[1] = Source(MODE_USER, rng, pattern, 7, start_for_lock(pattern, 7, anchor, 14, 5))
    case.label("bursty set-up")
    case.load_pattern(1, pattern, readback=8)
    for number in range(4):
        case.clear_lane(number)
        case.configure(number, mode=modes[number], last=7 if number == 1 else 0, anchor=anchor if number == 1 else 0)
    case.write(LOG_CTRL, 1)
    case.label("bursts with gaps")
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(500), rng, 30, 30)
        if number == 3:
            entries.append(gaps(words, rng, idle=(8, 30), burst=(1, 2)))
        else:
            entries.append(gaps(words, rng))
    case.play(entries)
    check_all(case, histograms=False)
    case.label("commands to idle lanes")
    case.write(case.lane(0, LANE_CMD), 1)
    case.read(case.lane(0, LANE_STATUS), mask=0x4)
    case.poll(case.lane(0, LANE_STATUS), 0, 4)
    case.model.worlds[0].lanes[0].clearing = False
    for chip in case.model.worlds:
        chip.lanes[0].clearing = False
    case.check_lane(0)
    case.write(case.lane(1, LANE_CMD), 2)
    case.read(case.lane(1, LANE_STATUS), mask=0xB)
    case.configure(2, mode=3)
    case.read(case.lane(2, LANE_STATUS), mask=0xB)
    case.write(MEM_SEL, 3 | (MEMORY_PRECEDING << 4))
    case.write(WINDOW + 4 * 77, 0x00C0FFEE)
    case.read(WINDOW + 4 * 77)
    case.write(MEM_SEL, 1)
    case.read(WINDOW)
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    sources[2] = Source(3, rng)
    case.label("traffic with gaps after the commands")
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(700), rng, 20, 30)
        entries.append(gaps(words, rng, idle=(0, 3), burst=(4, 40)))
    case.play(entries)
    check_all(case)
    case.label("codewords over gaps")
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(600), rng, 0, 30)
        entries.append(gaps(words, rng, idle=(0, 9), burst=(1, 30)))
    case.play(entries)
    check_all(case, histograms=False)
    case.label("search restarted by relock and by LANE_CTRL")
    for number in (0, 2, 3):
        case.load_pattern(number, pattern, readback=1)
    for number in range(4):
        case.configure(number, mode=MODE_USER, last=7, anchor=anchor)
    case.play([full(rng.getrandbits(32) for _ in range(17)) for _ in range(4)])
    for number in range(4):
        case.read(case.lane(number, LANE_STATUS), mask=0xB)
        case.write(case.lane(number, LANE_CMD), 2)
    case.play([full(rng.getrandbits(32) for _ in range(11)) for _ in range(4)])
    for number in range(4):
        case.write(case.lane(number, LANE_CTRL), 1 | (MODE_USER << 4) | (7 << 8) | (anchor << 16))
    case.play([full(rng.getrandbits(32) for _ in range(6)) for _ in range(4)])
    for number, shift in enumerate((9, 14, 23, 32)):
        sources[number] = Source(MODE_USER, rng, pattern, 7, start_for_lock(pattern, 7, anchor, shift, 6))
    case.play([full(sources[number].take(60)) for number in range(4)])
    for number in range(4):
        case.check_lane(number)
    case.label("search restarted by drops")
    # lane 1 at a 5 ns period overflows its buffer while it searches through noise, so only the words
    # buffered at the last drop and those after it count towards the lock
    case.emit(OP_CLOCK, a=1, b=2500)
    case.play([[], full(rng.getrandbits(32) for _ in range(300)), [], []], model=False)
    case.emit(OP_CLOCK, a=1, b=5000)
    case.read_raw(case.lane(1, DROPS), check=CHECK_RANGE, b=40, c=300)
    sources[1].bit = start_for_lock(pattern, 7, anchor, 9, 6)
    case.play([[], full(sources[1].take(60)), [], []], model=False)
    case.read_raw(case.lane(1, LOCK_WORDS), check=CHECK_RANGE, b=7, c=7 + 16 + 8 * 32 // case.rotations)
    case.read_raw(case.lane(1, LANE_STATUS), check=CHECK_MASK, b=0x1, c=0xB)
    case.configure(1, enable=0)
    case.clear_lane(1)
    case.configure(1, mode=MODE_USER, last=7, anchor=anchor)
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    case.play([full(sources[number].take(50)) for number in range(4)])
    case.label("runs at the start of a word")
    # error vectors per word, None for a cycle without a word
    runs = [
        [0x000000FF],
        [0x80000000, 0x000000FF],
        [0x0000007F, 0, 0x000001FF],
        [0xC0000000, None, None, 0x000000FF],
        [0x000000FF, 0x000000FF, 0x00FF00FF],
        [0xFFFFFFFF, 0x000000FF, 0xFF000000, 0x00000001],
    ]
    for errors in runs:
        case.clear_lanes(range(4))
        entries = []
        for number in range(4):
            lane_entries = full(sources[number].take(3))
            for error in errors + [0, 0]:
                if error is None:
                    lane_entries.append((0, rng.getrandbits(32), 0))
                else:
                    lane_entries.append((1, sources[number].take(1)[0] ^ error, 0))
            entries.append(lane_entries)
        case.play(entries, drain=40)
        for number in range(4):
            for offset in (BURSTS, BURST_MAX, ERRBITS_LO):
                case.read(case.lane(number, offset))
    open_run_across_clear(case, sources)
    for number in range(4):
        case.check_lane(number)
    case.check_codewords(bins=False)
    polarity_in_traffic(case)


def open_run_across_clear(case, sources):
    # A word whose bits 28 to 31 are errored leaves a run of 4 open, and the lanes then stay idle for 40 clk_core
    # cycles, so the clear meets no word. The clear discards the open run, and the next word's errors from bit 0
    # start a new one: a run of 1 gives no burst and a run of 6 one burst of 6.
    case.label("open run across a clear")
    for follow in (0x00000001, 0x0000003F):
        entries = []
        for number in range(4):
            lane_entries = full(sources[number].take(3))
            lane_entries.append((1, sources[number].take(1)[0] ^ 0xF0000000, 0))
            entries.append(lane_entries)
        case.play(entries, drain=40)
        case.clear_lanes(range(4))
        entries = []
        for number in range(4):
            lane_entries = [(1, sources[number].take(1)[0] ^ follow, 0)]
            lane_entries += full(sources[number].take(3))
            entries.append(lane_entries)
        case.play(entries, drain=40)
        for number in range(4):
            for offset in (BURSTS, BURST_MAX, ERRBITS_LO):
                case.read(case.lane(number, offset))


# words of a lane offered but not yet checked when a LANE_CTRL write completes, with a word on every cycle
IN_FLIGHT = (0, 40)


def write_in_traffic(case, words, controls, delay, add_to=None):
    # The lanes receive a word on every clk_core cycle, and each lane's LANE_CTRL is written once while they
    # do. The model restarts each lane at two word counts that bound where the restart can fall, and every
    # value that it reads must be the same at both. The words still to come when the write completes are
    # marked, which bounds where the restart fell, and may be added to a register for the check of WORDS.
    count = len(words[0])
    bounds = (count // 3 + 10, count - 40)
    chip = case.model.worlds[0]
    base = [len(stream) for stream in case.streams]
    for number in range(4):
        outcomes = []
        for checked in bounds:
            lane, _, timeline = lane_outcomes(chip, number, full(words[number]), base[number], None,
                                              [(checked, controls[number])])
            events = [(payload.error, payload.pos) for _, kind, payload in timeline if kind == "event"]
            statistics = lane.statistics()
            del statistics[WORDS_LO], statistics[WORDS_HI]
            outcomes.append((lane.locked, sorted(statistics.items()), lane.hist_pos, lane.hist_pre, events))
        if outcomes[0] != outcomes[1]:
            raise ValueError("%s: lane %d depends on where the restart falls" % (case.name, number))
    middle = sum(bounds) // 2
    case.play([full(lane_words) for lane_words in words], periods=(7.5,) * 4, wait=False,
              writes={number: [[(middle, controls[number])]] for number in range(4)})
    case.delay(delay)
    for number in range(4):
        case.emit(OP_WRITE, ERR_NONE, a=case.lane(number, LANE_CTRL), b=controls[number])
        case.emit(OP_MARK, reg=40 + number, a=number)
        if add_to is not None:
            case.emit(OP_MARK, FLAG_ADD, reg=add_to + number, a=number)
    case.wait()
    for number in range(4):
        case.check(40 + number, NO_REGISTER, count - bounds[1], count - bounds[0] - IN_FLIGHT[1])


def polarity_in_traffic(case):
    # Each lane is locked on its stream and counting when its polarity is turned against the stream. The words
    # checked before the restart are counted without errors, and the search after it never locks. The polarity
    # is then turned back while the stream goes on, and the lane locks on the restart's first five words. The
    # lanes run at the clk_core period, so a word is read on every clk_core cycle and one checked with the wrong
    # polarity at the restart shows in the error counts or in LOCK_WORDS. Last, the polarity and the stream
    # change together while the lanes are idle.
    sampler = case.sampler
    case.sampler = random.Random(case.name + " polarity in traffic")
    rng = random.Random("bursty polarity changed in traffic")
    settle(case, list(range(4)))
    modes = (3, 0, 2, 1)
    polarity = [1, 0, 1, 0]
    sources = [Source(mode, rng) for mode in modes]

    def stream(number, words):
        return inverted(words) if polarity[number] else words

    case.label("polarity changed in traffic")
    for number in range(4):
        case.emit(OP_CLOCK, a=number, b=3750)
        case.configure(number, mode=modes[number], invert=polarity[number])
    case.write(LOG_CTRL, 1)
    count = 360
    for delay in (68, 69):
        # the lock after the last restart fell at an open word count, so a relock while the lanes are idle
        # starts each round's positions at a known word
        for number in range(4):
            case.write(case.lane(number, LANE_CMD), 2)
            case.read_raw(case.lane(number, WORDS_LO), store=2 + number)
        words = []
        for number in range(4):
            lane_words = sprinkle(sources[number].take(count), rng, 10, 18, skip=set(range(count // 3 - 4, count)))
            words.append(stream(number, lane_words))
        against = [control(mode=modes[number], invert=1 - polarity[number]) for number in range(4)]
        write_in_traffic(case, words, against, delay)
        expect_locked(case, range(4), False)
        for number in range(4):
            # the seed and four confirming words are not counted
            case.read_raw(case.lane(number, WORDS_LO), add=40 + number)
            case.check(40 + number, 2 + number, count - 5 - IN_FLIGHT[1], count - 5 - IN_FLIGHT[0])
            for offset in (LANE_STATUS, ERRBITS_LO, ERRWORDS_LO, BURSTS, BURST_MAX, LOCK_LOSSES, LOCK_WORDS):
                case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
        for number in range(4):
            case.read_raw(case.lane(number, WORDS_LO), store=20 + number)
        words = [stream(number, sources[number].take(count)) for number in range(4)]
        back = [control(mode=modes[number], invert=polarity[number]) for number in range(4)]
        write_in_traffic(case, words, back, delay + 3, add_to=20)
        expect_locked(case, range(4), True)
        for number in range(4):
            case.read_raw(case.lane(number, WORDS_LO), store=30 + number)
            case.check(30 + number, 20 + number, IN_FLIGHT[0] - 5, IN_FLIGHT[1] - 5)
            for offset in (LANE_STATUS, ERRBITS_LO, ERRWORDS_LO, LOCK_LOSSES, LOCK_WORDS):
                case.read(case.lane(number, offset), mask=0xB if offset == LANE_STATUS else MASK32)
    for number in range(4):
        case.check_histograms(number)
    case.check_log()

    case.label("polarity changed between words")
    case.clear_lanes(range(4))
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    for number in range(4):
        polarity[number] = 1 - polarity[number]
        case.configure(number, mode=modes[number], invert=polarity[number])
    entries = [full(stream(number, sprinkle(sources[number].take(400), rng, 10, 16))) for number in range(4)]
    case.play(entries, periods=(7.5,) * 4, stagger=8)
    expect_locked(case, range(4), True)
    check_all(case)
    for number in range(4):
        case.emit(OP_CLOCK, a=number, b=5000)
    case.sampler = sampler


def run_hist_merge(case, rng):
    lanes = {
        0: [0x0000F00D],
        1: [0x13579BDF, 0x2468ACE0],
        2: [0x0F1E2D3C, 0xA5A5F00F, 0x00FF0F0F],
    }
    sources = []
    for number in range(3):
        pattern = lanes[number]
        last = len(pattern) - 1
        anchor = pick_anchor(pattern, last)
        lanes[number] = (pattern, last, anchor)
        sources.append(Source(MODE_USER, rng, pattern, last, start_for_lock(pattern, last, anchor, 32 - 3 * number, 3)))
    sources.append(Source(2, rng))
    case.label("histogram merge set-up")
    for number in range(3):
        pattern, last, anchor = lanes[number]
        case.load_pattern(number, pattern, readback=4)
    for number in range(4):
        case.clear_lane(number)
        if number < 3:
            case.configure(number, mode=MODE_USER, last=lanes[number][1], anchor=lanes[number][2])
        else:
            case.configure(number, mode=2)
    case.write(LOG_CTRL, 1)
    bring_up(case, sources, 40, rng)
    case.label("b,b,b and b,c,b at full load")
    count = 1500
    entries = []
    for number in range(4):
        words = sources[number].take(count)
        for position in range(count):
            if number == 0:
                # one bin for both histograms on every word, then every other word
                words[position] ^= 1 << 9 if position < 700 or position % 2 else 0
            elif number == 1:
                words[position] ^= (1 << 5) | (1 << (position % 3 + 20))
            elif number == 2:
                if position % 3 != 1:
                    words[position] ^= 1 << rng.choice((3, 4, 17))
            else:
                if position % 64 < 60:
                    words[position] ^= 1 << rng.choice((0, 1, 2, 31))
        entries.append(full(words))
    case.play(entries)
    check_all(case, log=False)
    case.check_log(mode=LOG_SUBSEQUENCE)
    case.label("log disabled, then cleared")
    case.write(LOG_CTRL, 0)
    entries = [full(sprinkle(sources[number].take(200), rng, 0, 4)) for number in range(4)]
    case.play(entries)
    for address in (LOG_CTRL, LOG_STATUS, LOG_LOST):
        case.read(address)
    # LOG_LOST is nonzero and held here
    revision_neighbours(case)
    case.write(REVISION, 0)
    revision_neighbours(case)
    case.write(LOG_CTRL, 3)
    for address in (LOG_CTRL, LOG_STATUS, LOG_LOST):
        case.read(address)
    entries = [full(sprinkle(sources[number].take(400), rng, 0, 30)) for number in range(4)]
    case.play(entries)
    case.check_log()
    case.label("counters past bit 15")
    case.write(LOG_CTRL, 0)
    case.configure(3, mode=0)
    sources[3] = Source(0, rng)
    bring_up(case, sources, 40, rng)
    # PRBS7 repeats every 127 words and the patterns every 1, 2 and 3 words, so a block of 762 words
    # is played 46 times on every lane without a seam
    block = 762
    entries = []
    for number in range(4):
        words = sources[number].take(block)
        for position in range(block):
            step = position % 61
            if step in (10, 11, 12):
                # three heavy words, and the next has fewer than 8 errored bits, so lock holds
                words[position] ^= MASK32
            elif step != 30:
                for _ in range(rng.randint(1, 3)):
                    words[position] ^= 1 << rng.randint(0, 31)
        entries.append(full(words))
    case.play(entries, passes=45)
    check_all(case, log=False)


def run_hist_access(case, rng):
    pattern0 = [0x00000001]
    pattern1 = [0x6DB6DB6D, 0x1248F0E1]
    sources = [
        Source(MODE_USER, rng, pattern0, 0, start_for_lock(pattern0, 0, 0, 32, 1)),
        Source(MODE_USER, rng, pattern1, 1, start_for_lock(pattern1, 1, pick_anchor(pattern1, 1), 27, 3)),
        Source(3, rng),
        Source(0, rng),
    ]
    case.label("host access set-up")
    case.load_pattern(0, pattern0, readback=1)
    case.load_pattern(1, pattern1, readback=2)
    for number in range(4):
        case.clear_lane(number)
    case.configure(0, mode=MODE_USER, last=0, anchor=0)
    case.configure(1, mode=MODE_USER, last=1, anchor=pick_anchor(pattern1, 1))
    case.configure(2, mode=3)
    case.configure(3, mode=0)
    bring_up(case, sources, 40, rng)
    busy = preceding_bits(pattern0[0], pattern0[0], 1 << 3)
    case.label("polls and writes of busy bins")
    count = 1600
    entries = []
    for number in range(4):
        words = sources[number].take(count)
        if number == 0:
            words = [word ^ (1 << 3) for word in words]
        elif number == 1:
            words = [word ^ (1 << (7 + position % 2)) for position, word in enumerate(words)]
        else:
            words = sprinkle(words, rng, 0, 36)
        entries.append(full(words))
    case.play(entries, wait=False)
    case.write(MEM_SEL, 0 | (MEMORY_POSITION << 4))
    case.read_during(WINDOW, store=30)
    for poll in range(1, 6):
        case.read_during(WINDOW, store=30 + poll)
        case.check(30 + poll, 30 + poll - 1, 0, 2 * count)
        case.emit(OP_LOG_PEEK)
    # a write that replaces a busy bin, then the words after it
    case.write_raw(WINDOW, 0, ERR_NONE)
    case.emit(OP_MARK, reg=40, a=0)
    case.write(MEM_SEL, 0 | (MEMORY_PRECEDING << 4))
    case.write_raw(WINDOW + 4 * busy, 1000, ERR_NONE)
    case.emit(OP_MARK, reg=41, a=0)
    case.write(MEM_SEL, 1 | (MEMORY_POSITION << 4))
    for poll in range(4):
        case.read_during(WINDOW + 4 * (poll % 2))
    case.wait()
    case.label("busy bins after their writes")
    case.write(MEM_SEL, 0 | (MEMORY_POSITION << 4))
    case.read_raw(WINDOW, store=42)
    case.check(42, 40, 0, 40)
    case.write(MEM_SEL, 0 | (MEMORY_PRECEDING << 4))
    case.read_raw(WINDOW + 4 * busy, store=43)
    case.check(43, 41, 1000, 1040)
    case.label("results")
    for number in range(4):
        case.check_lane(number)
    for number in range(1, 4):
        case.check_histograms(number)
    case.check_histograms(0, skip={(MEMORY_POSITION, 0), (MEMORY_PRECEDING, busy)})
    case.check_codewords()
    case.label("log reads while it fills")
    case.write(LOG_CTRL, 3)
    entries = []
    for number in range(4):
        words = sources[number].take(1000)
        if number == 0:
            words = [word ^ (1 << 3) if position % 61 == 7 else word for position, word in enumerate(words)]
        elif number == 1:
            words = [word ^ (1 << 7) if position % 53 == 5 else word for position, word in enumerate(words)]
        else:
            words = sprinkle(words, rng, 0, 24)
        entries.append(full(words))
    case.play(entries, wait=False)
    for _ in range(12):
        case.emit(OP_LOG_PEEK)
        case.delay(7)
    case.read_during(LOG_STATUS)
    case.wait()
    case.check_log()
    case.check_codewords()
    log_reads_ahead(case, sources)
    codewords_beside_realignment(case)


def log_reads_ahead(case, sources):
    # Lanes 0 and 1 err on every word, so the log takes a record on every clk_core cycle until it is full, and
    # chained reads of records ahead of the write address sweep 22 offsets, one fill each. Some read then meets
    # its record's write, which the log must hold, and the SRAM wrapper's assertion fails the run if it does not.
    # A record not yet written holds what the previous fill left there, and a first fill without reads leaves a
    # record of lane 0 or 1 at every address. Every read must therefore return a record of lane 0 (error bit 3)
    # or lane 1 (error bit 7) with pos 0 or 1, which the wrapper's undefined word on a collision is not.
    def fill():
        case.write(LOG_CTRL, 3)
        entries = []
        for number in range(4):
            words = sources[number].take(320)
            if number < 2:
                words = [word ^ (1 << (3 + 4 * number)) for word in words]
            entries.append(full(words))
        case.play(entries, wait=False, stagger=0)

    case.label("log reads ahead of its writes")
    fill()
    case.wait()
    masks = (MASK32 ^ (1 << 3) ^ (1 << 7), 0xBF800000)
    for offset in range(22):
        fill()
        for read in range(12):
            record = offset + 22 * read
            if record < LOG_RECORDS:
                case.read_raw(LOG_BASE + 8 * record + 4 * (read % 2), check=CHECK_MASK, b=0, c=masks[read % 2],
                              chained=read > 0)
        case.wait()
    case.write(LOG_CTRL, 2)
    case.read(LOG_STATUS)
    case.read(LOG_LOST)
    for number in range(4):
        case.check_lane(number)
    case.check_codewords()

    # the traffic ends with the word that completes the second codeword, and its count is the first access after
    case.label("codeword at the end of traffic")
    case.write(FEC_CTRL, 1)
    entries = []
    for number in range(4):
        words = sources[number].take(85)
        words = [word ^ (0x3 << (5 * number)) if position % 17 == 3 else word for position, word in enumerate(words)]
        entries.append(full(words))
    case.play(entries, stagger=0, drain=200)
    case.check_codewords()


def run_fec_drift(case, rng):
    modes = (0, 1, 3, 2)
    sources = [Source(mode, rng) for mode in modes]
    case.label("one enabled lane idle")
    for number in range(4):
        case.clear_lane(number)
        case.configure(number, mode=modes[number])
    bring_up(case, sources, 60, rng, lanes=range(3))
    case.write(FEC_CTRL, 1)
    entries = [full(sprinkle(sources[number].take(1100), rng, 0, 30)) for number in range(3)] + [[]]
    case.play(entries)
    case.read(FEC_CODEWORDS)
    case.read(FEC_UNLOCKED)
    case.read_raw(FEC_SLIPS, check=CHECK_RANGE, b=1, c=4)
    case.read(FEC_SLIPS)
    case.read(case.lane(3, LANE_STATUS), mask=0xB)
    case.label("lane 3 disabled, lane 1 one percent fast")
    case.configure(3, enable=0)
    case.write(FEC_CTRL, 1)
    case.emit(OP_CLOCK, a=1, b=4950)
    entries = [full(sprinkle(sources[number].take(2000), rng, 0, 25)) for number in range(3)] + [[]]
    case.play(entries, periods=(10.0, 9.9, 10.0, 10.0))
    case.emit(OP_CLOCK, a=1, b=5000)
    check_all(case, lanes=range(3), log=False)
    case.label("lane 3 enabled again")
    case.configure(3, mode=modes[3])
    case.write(FEC_CTRL, 1)
    entries = [full(sprinkle(sources[number].take(600), rng, 20, 25)) for number in range(4)]
    case.play(entries)
    check_all(case, log=False, histograms=False)
    slips_past_two_bytes(case, sources, rng)


def slips_past_two_bytes(case, sources, rng):
    # Every lane loses lock on four heavy words and locks again on the next five, nine words a round and two words
    # apart, so that FEC_SLIPS counts four acquisitions a round. It ends near 0xFF80, past the carry out of byte 0
    # at 0xFEFF and short of the carry into byte 2 at 0xFFFF, where a byte flag that loads early shows.
    case.label("slips past 0xFEFF")
    case.write(FEC_CTRL, 1)
    entries = []
    for number in range(4):
        words = sources[number].take(9)
        words = words[:5] + [word ^ heavy_error(rng, "octet") for word in words[5:]]
        entries.append(full(words))
    case.play(entries, stagger=2, passes=16352)
    case.read(FEC_SLIPS)
    case.read(FEC_CODEWORDS)
    case.read(FEC_UNLOCKED)
    for number in range(4):
        case.read(case.lane(number, LOCK_LOSSES))


def run_zero_data(case, rng):
    modes = (0, 1, 2, 3)
    sources = [Source(mode, rng) for mode in modes]
    case.label("zeros before lock")
    for number in range(4):
        case.clear_lane(number)
        case.configure(number, mode=modes[number])
    case.write(LOG_CTRL, 1)
    entries = []
    for number in range(4):
        order, _ = PRBS[modes[number]]
        refused = [rng.getrandbits(32 - order) for _ in range(6)]
        entries.append(full([0] * 150 + refused + [0] * 50))
    case.play(entries)
    for number in range(4):
        case.check_lane(number)
    case.check_codewords(bins=False)
    case.label("lock, then zeros")
    entries = []
    for number in range(4):
        words = sources[number].take(120)
        words = sprinkle(words, rng, 10, 20)
        # zeros replace words of the stream, so the lane stays aligned across the first three
        sources[number].take(3)
        words += [0] * 3
        words += sources[number].take(60)
        words += [0] * (4 + 100)
        words += sources[number].take(150)
        sources[number].take(2)
        words += [0, 0] + sources[number].take(40)
        entries.append(full(words))
    case.play(entries)
    check_all(case)
    case.label("buffer overflow on a fast lane")
    case.emit(OP_CLOCK, a=0, b=2500)
    case.play([full(sources[0].take(400)), [], [], []], model=False)
    case.emit(OP_CLOCK, a=0, b=5000)
    case.read_raw(case.lane(0, DROPS), check=CHECK_RANGE, b=40, c=300)
    case.read(case.lane(0, LOCK_LOSSES))
    case.read_raw(case.lane(0, LANE_STATUS), check=CHECK_MASK, b=0x2, c=0x3)
    case.configure(0, mode=modes[0])
    case.clear_lane(0)
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 3)
    entries = [full(sprinkle(sources[number].take(200), rng, 10, 20)) for number in range(4)]
    case.play(entries)
    check_all(case)
    heavy_words(case, sources, rng)
    restarts_between_confirmations(case, sources, rng)
    polarity_in_every_mode(case)


def polarity_in_every_mode(case):
    # Every lane checks inverted data with invert set, with errors, bursts, three heavy words and four words that
    # are zero once inverted. Then each lane gets the polarity that does not match its stream, two lanes with
    # invert set on true data and two with invert clear on inverted data, and none of them may lock. The same
    # follows for a user pattern on lane 0 and the reserved modes on the others.
    sampler = case.sampler
    case.sampler = random.Random(case.name + " polarity in every mode")
    rng = random.Random("zero_data polarity in every mode")
    settle(case, list(range(4)))
    modes = (3, 0, 1, 2)
    sources = [Source(mode, rng) for mode in modes]
    case.label("inverted data in the PRBS modes")
    for number in range(4):
        case.configure(number, mode=modes[number], invert=1)
    case.write(LOG_CTRL, 1)
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(240), rng, 10, 16, skip=set(range(140, 240)))
        for offset in range(3):
            words[150 + offset] ^= heavy_error(rng, "low")
        words[153] ^= 0x00010101
        words += [0] * 4
        sources[number].take(4)
        words += sources[number].take(60)
        entries.append(full(inverted(words)))
    case.play(entries)
    expect_locked(case, range(4), True)
    check_all(case)
    case.label("PRBS polarity against the stream")
    for number in range(4):
        case.configure(number, mode=modes[number], invert=1 - number % 2)
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(300), rng, 0, 20)
        entries.append(full(words if number % 2 == 0 else inverted(words)))
    case.play(entries)
    expect_locked(case, range(4), False)
    check_all(case, histograms=False)

    pattern = random_pattern(rng, 20)
    last = len(pattern) - 1
    anchor = pick_anchor(pattern, last)
    modes = (MODE_USER, 5, 6, 7)
    sources = [Source(MODE_USER, rng, pattern, last, start_for_lock(pattern, last, anchor, 17, 6))]
    sources += [Source(3, rng) for _ in range(3)]
    case.label("inverted data in the user-pattern and reserved modes")
    settle(case, list(range(4)))
    case.load_pattern(0, pattern, readback=2)
    for number in range(4):
        case.configure(number, mode=modes[number], last=last if number == 0 else 0,
                       anchor=anchor if number == 0 else 0, invert=1)
    case.write(LOG_CTRL, 1)
    entries = [full(inverted(sprinkle(sources[number].take(300), rng, 30, 14))) for number in range(4)]
    case.play(entries)
    expect_locked(case, range(4), True)
    check_all(case)
    case.label("user-pattern and reserved polarity against the stream")
    for number in range(4):
        case.configure(number, mode=modes[number], last=last if number == 0 else 0,
                       anchor=anchor if number == 0 else 0, invert=number % 2)
    entries = []
    for number in range(4):
        words = sprinkle(sources[number].take(300), rng, 0, 20)
        entries.append(full(inverted(words) if number % 2 == 0 else words))
    case.play(entries)
    expect_locked(case, range(4), False)
    check_all(case, histograms=False)
    case.sampler = sampler


def restarts_between_confirmations(case, sources, rng):
    # A seed and three confirming words, then a relock while the lane is idle, so that the restart reaches the
    # checker in a cycle without a word and finds three confirmations counted. The next word continues the
    # sequence but is only a new seed. Words that do not continue it follow, so that the search does not lock
    # and LOCK_WORDS keeps the value of the lock before. The second time the sequence goes on and locks on the
    # fifth word after the restart, which LOCK_WORDS counts (review, Sign-off mutants and bench weaknesses).
    case.label("restarts between confirmations")
    for then_lock in (False, True):
        for number in range(4):
            case.write(case.lane(number, LANE_CMD), 2)
        case.play([full(sources[number].take(4)) for number in range(4)], drain=40)
        for number in range(4):
            case.read(case.lane(number, LANE_STATUS), mask=0xB)
            case.write(case.lane(number, LANE_CMD), 2)
        entries = []
        for number in range(4):
            words = sources[number].take(8 if then_lock else 1)
            if not then_lock:
                words += [rng.getrandbits(32) for _ in range(12)]
            entries.append(full(words))
        case.play(entries, drain=40)
        for number in range(4):
            for offset in (LOCK_WORDS, LANE_STATUS, LOCK_LOSSES):
                case.read(case.lane(number, offset))


def heavy_error(rng, kind):
    # 8 to 16 errored bits in bits 0-15 with both octets hit, in bits 16-31, or all of bits 8-15
    if kind == "octet":
        return 0x0000FF00
    while True:
        if kind == "low":
            bits = rng.sample(range(16), rng.randint(8, 16))
        else:
            bits = rng.sample(range(16, 32), rng.randint(8, 16))
        if kind == "high" or (min(bits) < 8 <= max(bits)):
            return sum(1 << bit for bit in bits)


def heavy_words(case, sources, rng):
    case.label("heavy words in one half of the word")
    for number in range(4):
        case.write(case.lane(number, LANE_CMD), 3)
    for number in range(4):
        case.poll(case.lane(number, LANE_STATUS), 0, 4)
    case.model.clear_done()
    case.write(FEC_CTRL, 1)
    case.write(LOG_CTRL, 2)
    # the losses come 149, 59 and 209 words after lock, and every relock is followed by errors in the low bins,
    # so a position count that is not restarted shows. The third search runs through 140 noise words.
    phases = (("low", 150, 0, 0x00000F07), ("high", 60, 0, 0x007F0000), ("octet", 210, 140, 0x00007F00))
    for kind, count, noise, light in phases:
        entries = []
        for number in range(4):
            words = [rng.getrandbits(32) for _ in range(noise)]
            words += sprinkle(sources[number].take(count), rng, 7, 9, skip=set(range(5, 9)) | set(range(count - 16, count)))
            # three heavy words and one with 7 errored bits keep lock, also as the first words after a relock
            for start in (noise + count - 14, 5) if noise == 0 else (noise + count - 14,):
                for offset in range(3):
                    words[start + offset] ^= heavy_error(rng, kind)
                words[start + 3] ^= light
            words += [word ^ heavy_error(rng, kind) for word in sources[number].take(4)]
            entries.append(full(words))
        case.play(entries, drain=40)
        for number in range(4):
            for offset in (LOCK_LOSSES, WORDS_LO, ERRBITS_LO, ERRWORDS_LO, LOCK_WORDS, LANE_STATUS):
                case.read(case.lane(number, offset))
    entries = [full(sprinkle(sources[number].take(90), rng, 5, 7)) for number in range(4)]
    case.play(entries)
    for number in range(4):
        case.check_lane(number)
        case.check_histograms(number, limit=256, zeros=8)
    case.check_codewords(bins=False)


def run_registers(case, rng):
    case.label("reset values")
    for address in (ID, MEM_SEL, FEC_CTRL, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST,
                    REVISION):
        case.read(address)
    for offset in (1, 2, 3):
        case.read_raw(ID + offset, check=CHECK_MASK, b=ID_VALUE, c=MASK32)
        case.read(REVISION + offset)
    for number in range(4):
        case.read(case.lane(number, LANE_CMD))
        case.read(case.lane(number, LANE_INFO))
        case.check_lane(number)
    for index in range(0, 32, 5):
        case.read(CODEWORD_HIST + 4 * index)
    case.label("addresses that fail")
    for address in (0x028, 0x040, 0x0FC, 0x180, 0x1FC, case.lane(0, 0x3C), case.lane(1, 0x40), case.lane(3, 0x7C)):
        case.read(address)
        case.write(address, 0)
    for address in (ID, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_STATUS, LOG_LOST, REVISION, CODEWORD_HIST,
                     CODEWORD_HIST + 0x7C, LOG_BASE, LOG_BASE + 0x7FC):
        case.write(address, 0xFFFFFFFF)
    for number in range(4):
        for offset in (LANE_STATUS, LANE_INFO, WORDS_LO, WORDS_HI, ERRBITS_LO, ERRBITS_HI, ERRWORDS_LO,
                       ERRWORDS_HI, BURSTS, BURST_MAX, LOCK_LOSSES, LOCK_WORDS, DROPS):
            if (number + offset // 4) % 3 == 0 or number == 2:
                case.write(case.lane(number, offset), 0xFFFFFFFF)
    case.label("fields")
    case.write(MEM_SEL + 3, 0x12)
    case.read(MEM_SEL)
    case.write(MEM_SEL, 0xFFFFFFE1)
    case.read(MEM_SEL)
    case.write(FEC_CTRL, 0xFFFFFFFF)
    case.read(FEC_CTRL)
    case.write(LOG_CTRL, 0xFFFFFFFF)
    case.read(LOG_CTRL)
    case.write(LOG_CTRL, 0)
    case.read(LOG_CTRL)
    for number in range(4):
        value = [0xFFFFFFFF, 0x00A5C341, 0x12345670, 0x00FF0021][number]
        case.write(case.lane(number, LANE_CTRL), value)
        for other in range(4):
            case.read(case.lane(other, LANE_CTRL))
    for number in range(4):
        case.configure(number, enable=0)
    case.write(case.lane(2, LANE_CMD), 0xFFFFFFFC)
    case.read(case.lane(2, LANE_STATUS), mask=0xF)
    revision_writes(case)
    case.label("polarity bit")
    # each lane's bit alone, with the other lanes holding the opposite value, then every other field without it
    for number in range(4):
        case.write(case.lane(number, LANE_CTRL), 0x2 * (number % 2))
    for number in range(4):
        case.write(case.lane(number, LANE_CTRL), 0x2 * (1 - number % 2))
        for other in range(4):
            case.read(case.lane(other, LANE_CTRL))
    case.write(case.lane(1, LANE_CTRL) + 2, 0xFFFFFFFD)
    case.write(case.lane(3, LANE_CTRL) + 1, 0x00000003)
    for number in range(4):
        case.read(case.lane(number, LANE_CTRL))
    # writes elsewhere with bit 1 set or clear leave every lane's bit alone
    for address, data in ((MEM_SEL, 0x2), (FEC_CTRL, 0x2), (LOG_CTRL, 0x2), (MEM_SEL, 0x0)):
        case.write(address, data)
        for number in range(4):
            case.read(case.lane(number, LANE_CTRL))
    for number in range(4):
        case.write(case.lane(number, LANE_CMD), 0x2 if number % 2 else 0xFFFFFFFE)
        for other in range(4):
            case.read(case.lane(other, LANE_CTRL))
    for number in range(4):
        case.configure(number, enable=0)
    case.label("memory 3")
    case.write(MEM_SEL, 0x21)
    case.write_raw(MEM_SEL, 0x30, ERR_STORE, reg=2)
    case.read_raw(MEM_SEL, check=CHECK_CONDITION, b=0x30, c=0x21, d=2)
    case.read_raw(WINDOW + 4 * 9, error=ERR_IF_ZERO, d=2)
    case.write_raw(WINDOW + 4 * 9, 5, ERR_IF_ZERO, d=2)
    case.label("pattern memories")
    words = {}
    for number in range(4):
        case.write(MEM_SEL, number)
        for index in (0, 1, 2, 127, 128, 254, 255):
            words[number, index] = rng.getrandbits(32)
            case.write(WINDOW + 4 * index, words[number, index])
    for number in range(4):
        case.write(MEM_SEL, number | 0xC)
        for index in (0, 1, 2, 127, 128, 254, 255):
            case.read(WINDOW + 4 * index)
    case.label("histogram clear")
    for number in range(4):
        case.write(case.lane(number, LANE_CMD), 1)
        case.read(case.lane(number, LANE_STATUS), mask=0x4)
        case.write(MEM_SEL, number | (MEMORY_POSITION << 4))
        case.read(WINDOW + 4 * 3)
        case.write(WINDOW + 4 * 3, 1)
        case.poll(case.lane(number, LANE_STATUS), 0, 4)
        for chip in case.model.worlds:
            chip.lanes[number].clearing = False
        for memory in (MEMORY_POSITION, MEMORY_PRECEDING):
            case.write(MEM_SEL, number | (memory << 4))
            for index in (0, 3, 128, 255):
                case.read(WINDOW + 4 * index)
    case.label("histogram windows")
    for number in range(4):
        for memory in (MEMORY_POSITION, MEMORY_PRECEDING):
            case.write(MEM_SEL, number | (memory << 4))
            for index in (1, 64, 200, 255):
                case.write(WINDOW + 4 * index, (number << 28) | (memory << 24) | (index << 8) | 0x5A)
    for number in range(4):
        for memory in (MEMORY_POSITION, MEMORY_PRECEDING):
            case.write(MEM_SEL, number | (memory << 4))
            for index in (0, 1, 64, 200, 255):
                case.read(WINDOW + 4 * index)
    case.label("pattern access by mode")
    pattern = random_pattern(rng, 4)
    case.write(MEM_SEL, 3)
    for index, word in enumerate(pattern):
        case.write(WINDOW + 4 * index, word)
    case.configure(3, mode=MODE_USER, last=3, anchor=pick_anchor(pattern, 3))
    case.read(WINDOW)
    case.write(WINDOW + 4, 0xFFFFFFFF)
    case.configure(2, mode=3)
    case.write(MEM_SEL, 2)
    case.write(WINDOW + 4 * 5, 0xABCDEF01)
    case.read(WINDOW + 4 * 5)
    case.configure(3, enable=0)
    case.write(MEM_SEL, 3)
    for index in range(4):
        case.read(WINDOW + 4 * index)
    case.label("reserved modes")
    sources = [Source(3, rng), Source(0, rng), Source(3, rng), Source(1, rng)]
    modes = (5, 6, 7, 1)
    for number in range(4):
        case.clear_lane(number)
        case.configure(number, mode=modes[number])
    case.write(LOG_CTRL, 1)
    # every position bin of lane 0 starts one below the top, so that errored words saturate it
    case.write(MEM_SEL, 0 | (MEMORY_POSITION << 4))
    for index in range(256):
        case.write(WINDOW + 4 * index, MASK32 - 1)
    entries = [full(sprinkle(sources[number].take(300), rng, 20, 20)) for number in range(4)]
    case.play(entries)
    case.label("saturated bins")
    full_bins = set()
    for chip in case.model.worlds:
        full_bins.update(index for index in range(256) if chip.lanes[0].hist_pos[index] == MASK32)
    case.write(MEM_SEL, 0 | (MEMORY_POSITION << 4))
    for index in sorted(full_bins):
        case.read(WINDOW + 4 * index)
    check_all(case)


def revision_neighbours(case):
    case.read(LOG_LOST)
    case.read(REVISION)
    case.read(0x028)
    case.write(0x028, MASK32)
    case.read(LOG_LOST)


def revision_writes(case):
    # writes to REVISION with the writable registers away from their reset values, each followed by a read of
    # REVISION, then every global register and the lanes' own registers again
    case.label("revision register")
    case.write(MEM_SEL, 0x12)
    case.write(LOG_CTRL, 1)
    for number in range(4):
        case.write(case.lane(number, LANE_CTRL), control(enable=0, mode=number + 1, last=0x11 * number,
                                                         anchor=0x5A ^ number, invert=number % 2))
    revision_neighbours(case)
    for data in (0, MASK32, REVISION_VALUE, REVISION_VALUE - 1, 0x0106_0000):
        case.write(REVISION, data)
        case.read(REVISION)
    case.write(REVISION + 2, 0x00FF)
    revision_neighbours(case)
    for address in (ID, MEM_SEL, FEC_CTRL, FEC_CODEWORDS, FEC_UNLOCKED, FEC_SLIPS, LOG_CTRL, LOG_STATUS, LOG_LOST,
                    REVISION):
        case.read(address)
    for number in range(4):
        case.read(case.lane(number, LANE_CTRL))
        case.read(case.lane(number, LANE_STATUS), mask=0x7)
    case.write(LOG_CTRL, 0)
    case.write(MEM_SEL, 0)


def heavy_bits(rng, count=12):
    return sum(1 << bit for bit in rng.sample(range(32), count))


def clear_of_core(offset):
    # the nearest offset at or after this one whose lane edges keep 0.15 ns from every clk_core edge
    while not 0.15 <= offset % 2.5 <= 2.35:
        offset += 0.05
    return round(offset, 3)


def expect_codewords(case, codewords, unlocked, slips):
    for chip in case.model.worlds:
        counts = (chip.codewords.codewords, chip.codewords.unlocked, chip.codewords.slips)
        if counts != (codewords, unlocked, slips):
            raise ValueError("%s: codeword counts %s, meant %s" % (case.name, counts, (codewords, unlocked, slips)))


def codewords_beside_realignment(case):
    # The codeword that a block completes is counted in the block's own cycle, so a realignment in a later cycle
    # never takes it. Lanes are placed against clk_core and each other with phase(), and the model follows every
    # latency of their words within a clk_core cycle. Every gap below is at least one clk_core cycle, so each read
    # is exact.
    rng = random.Random("hist_access codewords beside a realignment")
    sources = [Source(3, rng), Source(1, rng)]
    settle(case, list(range(4)))
    case.configure(0, mode=3)
    case.play([full(sources[0].take(20)), [], [], []])
    codeword_before_own_acquisition(case, sources, rng)
    case.configure(1, mode=1)
    case.play([full(sources[0].take(20)), full(sources[1].take(20)), [], []])
    codeword_before_other_acquisition(case, sources, rng)
    full_queue_after_codeword(case, sources, rng)


def codeword_before_own_acquisition(case, sources, rng):
    # Lane 0 alone: 34 clean words after the clear and four with 12 errored bits, which end lock. Words 38 to 42
    # seed and confirm, word 42 declares lock and ends the first block, which is tainted, and word 43 acquires.
    case.label("codeword completed before the lane's own acquisition")
    for step in range(8):
        case.write(FEC_CTRL, 1)
        case.phase([clear_of_core(0.3 + 0.9 * step), None, None, None])
        words = sources[0].take(60)
        for position in range(34, 38):
            words[position] ^= heavy_bits(rng)
        case.play([full(words), [], [], []], stagger=0, placed=True)
        expect_codewords(case, 0, 1, 1)
        for address in (FEC_UNLOCKED, FEC_CODEWORDS, FEC_SLIPS):
            case.read(address)


def codeword_before_other_acquisition(case, sources, rng):
    # Lane 1 runs 5 or 10 words ahead of lane 0 and ends its first block while lane 0's is open. It then loses
    # lock on four heavy words and acquires again on the word that shares lane 0's word 42, 7.6 to 9.35 ns later
    # on its clock. Lane 1's block holds its seed word 5 words ahead, and only locked words 10 words ahead.
    case.label("codeword completed before another lane's acquisition")
    for step in range(16):
        ahead = 5 if step % 2 == 0 else 10
        gap = 7.6 + 0.25 * (step // 2)
        first = clear_of_core((0.35 + 0.95 * step) % 7.5)
        while not 0.15 <= (first + gap) % 2.5 <= 2.35:
            first = clear_of_core(first + 0.05)
        case.write(FEC_CTRL, 1)
        case.phase([first, first + gap, None, None])
        lane0 = sources[0].take(50)
        for position in rng.sample(range(2, 40), 3):
            lane0[position] ^= 1 << rng.randint(0, 31)
        lane1 = sources[1].take(42 + ahead + 8)
        for position in rng.sample(range(2, 30), 2):
            lane1[position] ^= 1 << rng.randint(0, 31)
        for position in range(33 + ahead, 37 + ahead):
            lane1[position] ^= heavy_bits(rng)
        case.play([[(0, 0, 0)] * ahead + full(lane0), full(lane1), [], []], stagger=0, placed=True)
        expect_codewords(case, int(ahead == 10), int(ahead == 5), 1)
        case.check_codewords(zeros=2)


def full_queue_after_codeword(case, sources, rng):
    # Lane 0 fills its queue with 16 blocks while lane 1 is idle. Then both send words from edges 7.6 to 9.04 ns
    # apart, lane 1 first, so that each of lane 1's blocks ends a cycle or more before lane 0's next one, and the
    # codeword that it completes takes a block from lane 0's full queue before that block arrives.
    case.label("full queue judged after the codeword of the cycle before")
    case.write(FEC_CTRL, 1)
    case.play([full(sprinkle(sources[0].take(680), rng, 10, 60)), [], [], []])
    for step in range(10):
        gap = 7.6 + 0.16 * step
        first = clear_of_core((0.2 + 0.77 * step) % 7.5)
        while not 0.15 <= (first + gap) % 2.5 <= 2.35:
            first = clear_of_core(first + 0.05)
        case.phase([first + gap, first, None, None])
        entries = [full(sprinkle(sources[number].take(85), rng, 5, 40)) for number in range(2)]
        case.play(entries + [[], []], stagger=0, placed=True)
        expect_codewords(case, 2 * step + 2, 0, 0)
        for address in (FEC_SLIPS, FEC_CODEWORDS, FEC_UNLOCKED):
            case.read(address)
    case.check_codewords()


RUNS = {
    "workload": run_workload,
    "upat_last": run_upat_last,
    "upat_recurring": run_upat_recurring,
    "reset_core": run_reset_core,
    "reset_rx": run_reset_rx,
    "reset_apb": run_reset_apb,
    "bursty": run_bursty,
    "hist_merge": run_hist_merge,
    "hist_access": run_hist_access,
    "fec_drift": run_fec_drift,
    "zero_data": run_zero_data,
    "registers": run_registers,
}


def main(names):
    os.makedirs(CASES, exist_ok=True)
    for name in names or RUNS:
        streams = None
        for rotations in ROTATIONS:
            case = Case(name, rotations)
            RUNS[name](case, random.Random(name))
            # one set of lane streams serves every value of ROTATIONS
            if streams is not None and streams != case.streams:
                raise ValueError("%s: the streams depend on ROTATIONS" % name)
            streams = case.streams
            case.write_files(CASES)
            if rotations == ROTATIONS[-1]:
                case.write_streams(CASES)
            print("%-15s rotations %2d: %4d commands, %4d exact, %3d bounds, %d outcomes"
                  % (name, rotations, len(case.script), case.exact, case.bounds, len(case.model.worlds)))


if __name__ == "__main__":
    main(sys.argv[1:])
