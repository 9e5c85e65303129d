#!/usr/bin/env python3
import argparse
import math
import random
import sys
from collections import deque

import ctap_back_channel as back_channel

LANES = 4
CORE_MHZ = 82.5
LANE_MHZ = 80.0
STALL_US = 25.0

# link words
WORD_BITS = 20
WORD_MASK = (1 << WORD_BITS) - 1
PAYLOAD_MASK = 0xFFFF
INVERT_FLAG = 1 << 17
OFFSETS = WORD_BITS

# reserved payload codes
CODE_PAD = 0xFF00
CODE_FRAME_START = 0xFF01
CODE_FRAME_END = 0xFF02
CODE_LINE_START = 0xFF03
CODE_LINE_END = 0xFF04
CODE_ABORT = 0xFF05
CODE_SUBSTITUTE = 0xFEFF

# lane entry kinds
DATA = "data"
DATA_ERROR = "data error"
FRAME_START = "frame start"
FRAME_END = "frame end"
LINE_START = "line start"
LINE_END = "line end"
LOCK_LOSS = "lock loss"
CLOCK_STOP = "clock stop"

SYNC_KINDS = {
    CODE_FRAME_START: FRAME_START,
    CODE_FRAME_END: FRAME_END,
    CODE_LINE_START: LINE_START,
    CODE_LINE_END: LINE_END,
}
SYNC_CODES = {kind: code for code, kind in SYNC_KINDS.items()}

# storage
BANK_WORDS = 1024
BEAT_BUFFER_WORDS = 12
BEAT_WORDS = 4
BEAT_HALFWORDS = 2 * BEAT_WORDS
ABORT_ROOM = 4
STATED_LINE_WORDS = 200

# settings and counters
MATCH_COUNT_RESET = 4
MISS_COUNT_RESET = 2
COUNTER_LIMIT = 0xFFFF
LANE_EVENT_LIMIT = 0xFF
LOG_ENTRIES = 16

# register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_CLOCK_TIMEOUT = 0x03
ADDR_BC_CONFIG = 0x04
ADDR_EVENT_STATUS = 0x05
ADDR_EVENT_DATA0 = 0x08
ADDR_EVENT_DATA2 = 0x0A
ADDR_LANE_CONFIG = 0x10
ADDR_LANE_WORD_ERRORS = 0x14
ADDR_LANE_EVENTS = 0x18
ID_VALUE = 0x43544150
CLOCK_TIMEOUT_RESET = 256
LANE_CONFIG_RESET = MISS_COUNT_RESET << 4 | MATCH_COUNT_RESET
BC_CONFIG_RESET = (back_channel.INTEGRAL_RESET << 20 | back_channel.PROPORTIONAL_RESET << 16
                   | back_channel.STEP_RESET)
REQUEST_CYCLES = 4
ACK_EDGE = 2


def parity(value):
    return bin(value).count("1") & 1


def is_reserved(payload):
    return payload & 0xFFF8 == 0xFF00


def encode_word(payload, invert=None):
    if invert is None:
        invert = bin(payload).count("1") > 8
    body = payload ^ PAYLOAD_MASK if invert else payload
    if invert:
        body |= INVERT_FLAG
    body |= parity(body) << 16
    return 1 << 19 | body


def matches(word):
    return word >> 18 == 0b10 and parity(word & 0x3FFFF) == 0


def word_payload(word):
    payload = word & PAYLOAD_MASK
    if word & INVERT_FLAG:
        payload ^= PAYLOAD_MASK
    return payload


def stored_error_value(payload):
    return CODE_SUBSTITUTE if is_reserved(payload) else payload


def decode_word(word):
    payload = word_payload(word)
    if not matches(word):
        return DATA_ERROR, stored_error_value(payload)
    if payload in SYNC_KINDS:
        return SYNC_KINDS[payload], payload
    if is_reserved(payload):
        return DATA_ERROR, CODE_SUBSTITUTE
    return DATA, payload


def raw_words(link_words, offset, filler=0):
    # link word i ends at bit offset of raw word i + 1, and bit 0 is the earliest in time
    start = offset + 1
    stream = filler & ((1 << start) - 1)
    for i, word in enumerate(link_words):
        stream |= (word & WORD_MASK) << (start + WORD_BITS * i)
    count = len(link_words) + 1
    return [(stream >> (WORD_BITS * k)) & WORD_MASK for k in range(count)]


class Aligner:
    def __init__(self, match_count=MATCH_COUNT_RESET, miss_count=MISS_COUNT_RESET):
        self.match_count = match_count
        self.miss_count = miss_count
        # the raw word before the first one after a reset reads as 0
        self.previous = 0
        self.counts = [0] * OFFSETS
        self.locked_offset = None
        self.misses = 0
        self.word_errors = 0

    def push(self, raw):
        window = self.previous | raw << WORD_BITS
        self.previous = raw

        # every candidate ends in the current raw word, offset 19 is the raw word itself
        candidates = [(window >> (offset + 1)) & WORD_MASK for offset in range(OFFSETS)]
        if self.locked_offset is None:
            self._search(candidates)
            return []
        return self._follow(candidates[self.locked_offset])

    def _search(self, candidates):
        needed = max(1, self.match_count)
        matching = [offset for offset, candidate in enumerate(candidates) if matches(candidate)]
        for offset in range(OFFSETS):
            if offset in matching:
                self.counts[offset] = min(self.counts[offset] + 1, 15)
            else:
                self.counts[offset] = 0

        # a count at the match count is not enough while another offset matches this word
        if len(matching) == 1 and self.counts[matching[0]] >= needed:
            self.locked_offset = matching[0]
            self.misses = 0

    def _follow(self, word):
        if matches(word):
            self.misses = 0
        else:
            self.misses += 1
            if self.misses >= max(1, self.miss_count):
                self.locked_offset = None
                self.counts = [0] * OFFSETS
                return [(LOCK_LOSS, 0)]
        kind, value = decode_word(word)
        if kind == DATA_ERROR:
            self.word_errors = min(self.word_errors + 1, COUNTER_LIMIT)
        return [(kind, value)]


def align(raw_sequence, match_count=MATCH_COUNT_RESET, miss_count=MISS_COUNT_RESET):
    aligner = Aligner(match_count, miss_count)
    entries = []
    for raw in raw_sequence:
        entries += aligner.push(raw)
    return entries, aligner


def lock_statistics(trials=2000, words=400, seed=5):
    # share of words that only the right offset matches, and words seen up to and including the lock
    generator = random.Random(seed)
    alone = 0
    tested = 0
    waits = []
    for _ in range(trials):
        offset = generator.randrange(OFFSETS)
        payloads = [generator.randrange(0x10000) for _ in range(words)]
        raw = raw_words([encode_word(payload) for payload in payloads], offset, generator.getrandbits(WORD_BITS))
        for previous, current in zip(raw[1:-2], raw[2:-1]):
            window = previous | current << WORD_BITS
            matching = [k for k in range(OFFSETS) if matches(window >> (k + 1) & WORD_MASK)]
            alone += matching == [offset]
            tested += 1
        aligner = Aligner()
        for seen, value in enumerate(raw):
            aligner.push(value)
            if aligner.locked_offset is not None:
                waits.append(seen)
                break
    waits.sort()
    return alone / tested, sum(waits) / len(waits), waits[len(waits) // 2], trials - len(waits)


class NoRoom(Exception):
    pass


class Packer:
    def __init__(self, bank_words=BANK_WORDS):
        self.bank_words = bank_words
        self.words = []
        self.stamp_indices = []
        self.pending = None
        self.freed = 0
        self.frame_open = False
        self.line_open = False
        self.abort_waiting = False
        self.aborts = 0
        self.overflows = 0

    def room(self):
        return self.bank_words - (len(self.words) - self.freed)

    def whole_beats(self):
        return len(self.words) // BEAT_WORDS

    def halfword_position(self):
        return 2 * len(self.words) + (self.pending is not None)

    def accept(self, kind, value=0, stamp=0):
        if self.abort_waiting:
            return
        try:
            self._record(kind, value, stamp)
        except NoRoom:
            self._overflow()

    def free(self, words):
        self.freed += words
        if self.freed > len(self.words):
            raise ValueError("freed words that were never written")
        if self.abort_waiting and self.room() >= ABORT_ROOM:
            self.abort_waiting = False
            self._abort()

    def _record(self, kind, value, stamp):
        if kind == FRAME_START:
            # inside a frame the frame start code follows the abort code in the next halfword, without pad
            joined = False
            if self.frame_open:
                self._halfword(CODE_ABORT)
                joined = self.pending is not None
                if not joined:
                    self._closed()
            self._code_with_pad(CODE_FRAME_START)
            if joined:
                self._closed()
            self.frame_open = True
            self.line_open = False
            self._stamp(stamp)
            return
        if not self.frame_open:
            return

        if kind in (LOCK_LOSS, CLOCK_STOP):
            self._abort()
        elif kind == FRAME_END:
            self._halfword(CODE_FRAME_END)
            self._pad_to_beat()
            self.frame_open = False
            self.line_open = False
        elif kind == LINE_START:
            self._code_with_pad(CODE_LINE_START)
            self.line_open = True
            self._stamp(stamp)
        elif kind == LINE_END:
            if self.line_open:
                self._halfword(CODE_LINE_END)
                self.line_open = False
        elif kind in (DATA, DATA_ERROR):
            if self.line_open:
                self._halfword(value)

    def _abort(self):
        self._halfword(CODE_ABORT)
        self._pad_to_beat()
        self._closed()

    def _closed(self):
        self.aborts = min(self.aborts + 1, LANE_EVENT_LIMIT)
        self.frame_open = False
        self.line_open = False

    def _overflow(self):
        # the unpaired halfword belongs to the dropped word
        self.overflows = min(self.overflows + 1, LANE_EVENT_LIMIT)
        self.pending = None
        if self.frame_open:
            self.abort_waiting = True
        self.frame_open = False
        self.line_open = False

    def _word(self, word, is_stamp=False):
        if self.room() <= 0:
            raise NoRoom
        if is_stamp:
            self.stamp_indices.append(len(self.words))
        self.words.append(word)

    def _halfword(self, value):
        if self.pending is None:
            self.pending = value
            return
        word = self.pending | value << 16
        self._word(word)
        self.pending = None

    def _code_with_pad(self, code):
        low_half = self.pending is None
        self._halfword(code)
        if low_half:
            self._halfword(CODE_PAD)

    def _stamp(self, stamp):
        self._word(stamp & 0xFFFFFFFF, True)
        self._word(stamp >> 32 & 0xFFFFFFFF, True)

    def _pad_to_beat(self):
        while self.halfword_position() % BEAT_HALFWORDS:
            self._halfword(CODE_PAD)


def pack(entries, stamp=0, bank_words=1 << 30):
    packer = Packer(bank_words)
    for kind, value in entries:
        packer.accept(kind, value, stamp)
    return packer


def beats(words):
    whole = len(words) - len(words) % BEAT_WORDS
    result = []
    for first in range(0, whole, BEAT_WORDS):
        beat = 0
        for i in range(BEAT_WORDS):
            beat |= words[first + i] << (32 * i)
        result.append(beat)
    return result


class RoundRobin:
    def __init__(self, count=LANES):
        self.count = count
        self.last = count - 1

    def grant(self, requests):
        for step in range(1, self.count + 1):
            lane = (self.last + step) % self.count
            if requests[lane]:
                self.last = lane
                return lane
        return None


def drain_order(beats_by_lane):
    # every beat is whole from the start and st_ready stays high
    queues = [deque(lane_beats) for lane_beats in beats_by_lane]
    arbiter = RoundRobin(len(queues))
    order = []
    while any(queues):
        lane = arbiter.grant([bool(queue) for queue in queues])
        order.append((lane, queues[lane].popleft()))
    return order


def split_by_lane(transfers, lanes=LANES):
    result = [[] for _ in range(lanes)]
    for lane, beat in transfers:
        result[lane].append(beat)
    return result


def drain_beat_rate(trace):
    # trace rows: st_ready, beat accepted, whole beats held per lane at the cycle start
    counted = 0
    accepted = 0
    for ready, taken, held in trace:
        if ready and sum(1 for beats_held in held if beats_held >= 4) >= 2:
            counted += 1
            accepted += taken
    return 100.0 * accepted / counted if counted else 0.0, accepted, counted


def camera_entries(line_words, lines_per_frame, line_blank, frame_blank, seed):
    generator = random.Random(seed)
    while True:
        yield FRAME_START, CODE_FRAME_START
        for _ in range(lines_per_frame):
            yield LINE_START, CODE_LINE_START
            for _ in range(line_words - 2):
                yield DATA, generator.randrange(0xFF00)
            yield LINE_END, CODE_LINE_END
            for _ in range(line_blank):
                yield DATA, 0
        yield FRAME_END, CODE_FRAME_END
        for _ in range(frame_blank):
            yield DATA, 0


def ready_schedule(cycles, seed, stall_every=10000, stall_cycles=2063, short_stall=0.1):
    generator = random.Random(seed)
    schedule = []
    for cycle in range(cycles):
        in_stall = cycle % stall_every >= stall_every - stall_cycles
        schedule.append(not in_stall and generator.random() >= short_stall)
    return schedule


def ideal_drain_run(active_lanes=(0, 1, 2, 3), cycles=60000, seed=7):
    lane_mhz = (80.0, 79.4, 78.1, 76.3)
    packers = [Packer() for _ in range(LANES)]
    sources = [camera_entries(256, 12, 24 + 5 * lane, 300, seed + lane) for lane in range(LANES)]
    phases = [0.0] * LANES
    accepted = [0] * LANES
    arbiter = RoundRobin()
    schedule = ready_schedule(cycles, seed)
    trace = []
    most_held = 0
    for cycle in range(cycles):
        ready = schedule[cycle]
        held = [packers[lane].whole_beats() - accepted[lane] for lane in range(LANES)]
        most_held = max(most_held, max(held))

        # ideal drain
        lane = arbiter.grant([count > 0 for count in held]) if ready else None
        if lane is not None:
            accepted[lane] += 1
            packers[lane].free(BEAT_WORDS)
        trace.append((ready, lane is not None, held))

        # lane words at each lane clock rate
        for lane in active_lanes:
            phases[lane] += lane_mhz[lane]
            while phases[lane] >= CORE_MHZ:
                phases[lane] -= CORE_MHZ
                kind, value = next(sources[lane])
                packers[lane].accept(kind, value, cycle)

    rate, taken, counted = drain_beat_rate(trace)
    overflows = sum(packer.overflows for packer in packers)
    return rate, taken, counted, most_held, overflows


def stall_lane_words():
    return round(STALL_US * LANE_MHZ)


def line_entries(line_words, lines):
    entries = []
    for _ in range(lines):
        entries.append((LINE_START, CODE_LINE_START))
        entries += [(DATA, 0x0123)] * (line_words - 2)
        entries.append((LINE_END, CODE_LINE_END))
    return entries


def written_after_each(entries):
    packer = Packer(1 << 30)
    written = []
    positions = []
    for kind, value in entries:
        packer.accept(kind, value)
        written.append(len(packer.words))
        positions.append(packer.halfword_position())
    return written, positions


def words_held(line_words, stall_words=None):
    # lines without blanking, frames joined by their end and start words
    # eight frame lengths in a row reach every beat phase at the frame end
    stall_words = stall_words or stall_lane_words()
    fewest_lines = math.ceil(stall_words / line_words) + 1
    most_lines = fewest_lines + BEAT_HALFWORDS
    frame_start = [(FRAME_START, CODE_FRAME_START)]
    before, before_positions = written_after_each(frame_start + line_entries(line_words, most_lines))
    after, _ = written_after_each(frame_start + line_entries(line_words, fewest_lines))

    worst = 0
    for lines in range(fewest_lines, most_lines + 1):
        frame_end = 1 + lines * line_words
        end_halfwords = before_positions[frame_end - 1] + 1
        end_words = -(-end_halfwords // BEAT_HALFWORDS) * BEAT_WORDS
        written = before[:frame_end] + [end_words] + [end_words + count for count in after]

        # the stall holds both boundary words, and every whole beat before it has left
        for first in range(frame_end + 2 - stall_words, frame_end + 1):
            drained = written[first - 1] // BEAT_WORDS * BEAT_WORDS
            worst = max(worst, written[first + stall_words - 1] - drained)
    return worst


def words_held_bound(line_words, stall_words=None):
    stall_words = stall_words or stall_lane_words()
    line_starts = (stall_words - 1) // line_words + 1
    partial_beat = BEAT_HALFWORDS - 1
    frame_boundary = (1 + 4) + (BEAT_HALFWORDS - 1)
    return (partial_beat + stall_words + 5 * line_starts + frame_boundary) // 2


def shortest_line_period(capacity=BANK_WORDS + BEAT_BUFFER_WORDS, first=100):
    # the bound holds for every longer line, so only shorter ones are simulated
    bound_line = first
    while words_held_bound(bound_line) > capacity:
        bound_line += 1
    shortest = bound_line
    for line_words in range(bound_line - 1, first - 1, -1):
        if words_held(line_words) > capacity:
            break
        shortest = line_words
    return shortest, bound_line


class EventLog:
    def __init__(self, lanes=LANES):
        self.entries = deque()
        self.dropped = 0
        self.arbiter = RoundRobin(lanes)

    def cycle(self, offers, pop=False, stamp=0):
        full = len(self.entries) >= LOG_ENTRIES
        lane = self.arbiter.grant([offer is not None for offer in offers])
        if pop and self.entries:
            self.entries.popleft()
        if lane is not None:
            if full:
                self.dropped = min(self.dropped + 1, COUNTER_LIMIT)
            else:
                self.entries.append((lane, offers[lane], stamp))
        return lane

    def status(self):
        return len(self.entries) | self.dropped << 16

    def data(self, index):
        if not self.entries:
            return 0
        lane, event, stamp = self.entries[0]
        if index == 0:
            return stamp & 0xFFFFFFFF
        if index == 1:
            return stamp >> 32 & 0xFFFFFFFF
        return (1 << 31 | lane << 12 | event.direction << 11 | event.event_type << 9
                | event.acknowledge << 8 | event.data)


def status_word(lanes):
    # lanes: (locked, lane side in reset, clock running) for each lane
    word = 0
    for lane, (locked, in_reset, running) in enumerate(lanes):
        field = (locked and running and not in_reset) | in_reset << 1 | running << 2
        word |= int(field) << 4 * lane
    return word


class RegisterPort:
    def __init__(self, log=None):
        self.log = log if log is not None else EventLog()
        self.reset()

    def reset(self):
        self.control = 0
        self.clock_timeout = CLOCK_TIMEOUT_RESET
        self.bc_config = BC_CONFIG_RESET
        self.lane_config = [LANE_CONFIG_RESET] * LANES
        self.lane_status = [(False, False, False)] * LANES
        self.word_errors = [0] * LANES
        self.lane_events = [(0, 0, 0)] * LANES
        self.request = None
        self.age = 0

    def edge(self, req, write=False, address=0, wdata=0):
        # called with the inputs sampled at a core_clk edge, before the rest of the block takes that edge
        # returns reg_ack and reg_rdata for the following cycle, and whether the log pops at this edge
        if self.request is None:
            if req:
                self.request = (write, address, wdata)
                self.age = 0
            return 0, 0, False

        self.age += 1
        if self.age == REQUEST_CYCLES - 1:
            self.request = None
        if self.age != ACK_EDGE:
            return 0, 0, False

        write, address, wdata = self.request
        if write:
            self.write(address, wdata)
            return 1, 0, False
        return 1, self.read(address), address == ADDR_EVENT_DATA2

    def read(self, address):
        lane = address & (LANES - 1)
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_STATUS:
            return status_word(self.lane_status)
        if address == ADDR_CLOCK_TIMEOUT:
            return self.clock_timeout
        if address == ADDR_BC_CONFIG:
            return self.bc_config
        if address == ADDR_EVENT_STATUS:
            return self.log.status()
        if ADDR_EVENT_DATA0 <= address <= ADDR_EVENT_DATA2:
            return self.log.data(address - ADDR_EVENT_DATA0)
        if address - lane == ADDR_LANE_CONFIG:
            return self.lane_config[lane]
        if address - lane == ADDR_LANE_WORD_ERRORS:
            return self.word_errors[lane]
        if address - lane == ADDR_LANE_EVENTS:
            aborts, overflows, frame_errors = self.lane_events[lane]
            return frame_errors << 16 | overflows << 8 | aborts
        return 0

    def write(self, address, value):
        lane = address & (LANES - 1)
        if address == ADDR_CONTROL:
            self.control = value & 0xF
        elif address == ADDR_CLOCK_TIMEOUT:
            self.clock_timeout = value & 0xFFFF
        elif address == ADDR_BC_CONFIG:
            self.bc_config = value & 0xFFFFFF
        elif address - lane == ADDR_LANE_CONFIG:
            self.lane_config[lane] = value & 0xFF


def drive(port, requests, idle_after=0):
    # each request is held from its first sample through its acknowledge cycle, then the next one follows
    outputs = []
    for write, address, wdata in requests:
        for _ in range(REQUEST_CYCLES):
            outputs.append(port.edge(True, write, address, wdata))
    for _ in range(idle_after):
        outputs.append(port.edge(False))
    return outputs


class Checks:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def equal(self, name, got, expected):
        self.count += 1
        if got == expected:
            print(f"PASS {name}")
            return
        self.failures += 1
        print(f"FAIL {name}: got {show(got)}, expected {show(expected)}")


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    if isinstance(value, list) and value and isinstance(value[0], int):
        return "[" + ", ".join(hex(item) for item in value) + "]"
    return repr(value)


def check_link_words(checks):
    checks.equal("word 0x1234", encode_word(0x1234), 0x91234)
    checks.equal("word 0xff01 inverted", encode_word(CODE_FRAME_START, invert=True), 0xA00FE)
    checks.equal("decode inverted frame start", decode_word(0xA00FE), (FRAME_START, CODE_FRAME_START))
    checks.equal("decode payload", decode_word(0x91234), (DATA, 0x1234))
    checks.equal("bad parity keeps payload", decode_word(0x81234), (DATA_ERROR, 0x1234))
    checks.equal("bad parity sync code substituted", decode_word(0xA00FE ^ 1), (DATA_ERROR, CODE_SUBSTITUTE))
    checks.equal("reserved 0xff05 substituted", decode_word(encode_word(CODE_ABORT)), (DATA_ERROR, CODE_SUBSTITUTE))
    checks.equal("reserved 0xff00 substituted", decode_word(encode_word(CODE_PAD)), (DATA_ERROR, CODE_SUBSTITUTE))
    checks.equal("0xff08 is payload", decode_word(encode_word(0xFF08)), (DATA, 0xFF08))
    checks.equal("clock bits", matches(0x91234 ^ 1 << 18 ^ 1 << 19), False)
    checks.equal("raw split for offset 6", raw_words([0x91234, 0xA00FE], 6, filler=0x55),
                 [0x91234 << 7 & WORD_MASK | 0x55, 0x91234 >> 13 | (0xA00FE << 7 & WORD_MASK), 0xA00FE >> 13])
    checks.equal("offset 19 is the raw word itself", raw_words([0x91234], 19, filler=0xABCDE), [0xABCDE, 0x91234])


def check_aligner(checks):
    lead = [0x44CB, 0x204F, 0x8298, 0x3C5F]
    payloads = lead + [CODE_FRAME_START, CODE_LINE_START, 0xABCD, CODE_LINE_END, CODE_FRAME_END]
    entries, aligner = align(raw_words([encode_word(payload) for payload in payloads], 6))
    checks.equal("lock at offset 6", aligner.locked_offset, 6)
    checks.equal("words from the fifth on", entries,
                 [(FRAME_START, CODE_FRAME_START), (LINE_START, CODE_LINE_START), (DATA, 0xABCD),
                  (LINE_END, CODE_LINE_END), (FRAME_END, CODE_FRAME_END)])

    # misses below the miss count are stored as word errors
    words = [encode_word(payload) for payload in (0xF553, 0x4CD8, 0xD69A, 0x3354, 0x5555)]
    words += [encode_word(0x6666) ^ 1 << 19, encode_word(0x7777)]
    words += [encode_word(0x8888) ^ 1 << 16, encode_word(0x9999) ^ 1 << 16, encode_word(0xAAAA)]
    entries, aligner = align(raw_words(words, 2))
    checks.equal("miss then loss", entries,
                 [(DATA, 0x5555), (DATA_ERROR, 0x6666), (DATA, 0x7777), (DATA_ERROR, 0x8888), (LOCK_LOSS, 0)])
    checks.equal("word errors while locked", aligner.word_errors, 2)
    checks.equal("search restarts after loss", aligner.locked_offset, None)

    # idle 0x0FF0 also matches at offset 11, which ends five bits later
    idle = encode_word(0x0FF0)
    checks.equal("idle word", idle, 0x80FF0)
    checks.equal("idle word at offset 11", matches((idle | idle << WORD_BITS) >> 5 & WORD_MASK), True)

    # a bad first word lets offset 11 reach the match count one word ahead of offset 6
    words = [idle ^ 1] + [idle] * 8 + [encode_word(payload) for payload in (0x2940, 0xF856, 0x85F3, 0x12DA)]
    words += [encode_word(payload) for payload in (0x003B, 0x4A89, 0xF0C5, 0xBF0E)]
    raw = raw_words(words, 6)
    aligner = Aligner()
    for value in raw[:5]:
        aligner.push(value)
    checks.equal("offset 11 at the match count first", (aligner.counts[6], aligner.counts[11], aligner.locked_offset),
                 (3, 4, None))
    for value in raw[5:9]:
        aligner.push(value)
    checks.equal("idle leaves lane unlocked", (aligner.counts[6], aligner.counts[11], aligner.locked_offset),
                 (7, 8, None))
    for value in raw[9:13]:
        aligner.push(value)
    checks.equal("unlocked while other offsets match", (aligner.counts[6], aligner.locked_offset), (11, None))
    entries = aligner.push(raw[13])
    checks.equal("lock on the fourth data word", (aligner.locked_offset, entries), (6, []))
    entries = []
    for value in raw[14:]:
        entries += aligner.push(value)
    checks.equal("words after that lock", [value for _, value in entries], [0x003B, 0x4A89, 0xF0C5, 0xBF0E])

    # clean data never locks at a wrong offset, because the right one matches every word
    generator = random.Random(11)
    wrong = 0
    lost = 0
    for _ in range(100):
        offset = generator.randrange(OFFSETS)
        payloads = [generator.randrange(0x10000) for _ in range(400)]
        raw = raw_words([encode_word(payload) for payload in payloads], offset, generator.getrandbits(WORD_BITS))
        aligner = Aligner()
        entries = []
        for value in raw:
            entries += aligner.push(value)
        expected = [decode_word(encode_word(payload))[1] for payload in payloads]
        wrong += aligner.locked_offset != offset
        lost += [value for _, value in entries] != expected[len(expected) - len(entries):]
    checks.equal("random data locks at the right offset and keeps every later word", (wrong, lost), (0, 0))

    entries, aligner = align(raw_words([encode_word(payload) for payload in (0x5474, 0xD603, 0xD608, 0x9000)], 0),
                             match_count=0)
    checks.equal("match count 0 acts as 1", [value for _, value in entries], [0xD603, 0xD608, 0x9000])

    # after a reset the aligner sees raw words from the third lane edge on, with zeros before the first, and a
    # plain frame start behind a zero payload also matches eleven bits early, so it cannot lock the lane
    blank = encode_word(0x0000, invert=False)
    start = encode_word(CODE_FRAME_START, invert=False)
    window = blank | start << WORD_BITS
    checks.equal("frame start behind a zero payload matches twice",
                 [offset for offset in range(OFFSETS) if matches(window >> (offset + 1) & WORD_MASK)], [8, 19])
    tail = [blank] * 6 + [encode_word(0x1234)] * 6 + [encode_word(CODE_FRAME_END)] + [blank] * 4
    for edge, words in [(6, []), (7, [0xFF00FF01, 0, 0, 0xFF00FF02])]:
        entries, aligner = align([blank] * (edge - 3) + [start] + tail)
        checks.equal(f"frame start on lane edge {edge} after a reset", pack(entries).words, words)


STAMP = 0x1122334455667788
STAMP_LOW = 0x55667788
STAMP_HIGH = 0x11223344
PAD_WORD = 0xFF00FF00


def check_packer(checks):
    frame = [(FRAME_START, CODE_FRAME_START), (DATA, 0x0AAA), (LINE_START, CODE_LINE_START),
             (DATA, 0x0A01), (DATA, 0x0A02), (DATA, 0x0A03), (LINE_END, CODE_LINE_END), (DATA, 0x0BBB),
             (FRAME_END, CODE_FRAME_END), (DATA, 0x0CCC)]
    packer = pack(frame, STAMP)
    checks.equal("frame records", packer.words,
                 [0xFF00FF01, STAMP_LOW, STAMP_HIGH, 0xFF00FF03, STAMP_LOW, STAMP_HIGH,
                  0x0A020A01, 0xFF040A03, 0xFF00FF02, PAD_WORD, PAD_WORD, PAD_WORD])
    checks.equal("stamp word positions", packer.stamp_indices, [1, 2, 4, 5])
    checks.equal("first beat", beats(packer.words)[0], STAMP_HIGH << 64 | STAMP_LOW << 32 | 0xFF00FF01 | 0xFF00FF03 << 96)

    # a line start inside a line, in the high half, takes no line end and no pad
    packer = pack(frame[:6] + [(LINE_START, CODE_LINE_START), (DATA, 0x0A04), (FRAME_END, CODE_FRAME_END)], STAMP)
    checks.equal("line start in high half", packer.words[7:],
                 [0xFF030A03, STAMP_LOW, STAMP_HIGH, 0xFF020A04, PAD_WORD])

    packer = pack(frame[:4] + [(LOCK_LOSS, 0), (DATA, 0x0DDD), (LINE_START, CODE_LINE_START)], STAMP)
    checks.equal("abort on lock loss", packer.words[6:], [0xFF050A01, PAD_WORD])
    checks.equal("abort count", packer.aborts, 1)

    packer = pack(frame[:5] + [(FRAME_START, CODE_FRAME_START)], STAMP)
    checks.equal("frame start inside a frame", packer.words[6:], [0x0A020A01, 0xFF01FF05, STAMP_LOW, STAMP_HIGH])
    checks.equal("abort count for a frame start inside a frame", packer.aborts, 1)
    packer = pack(frame[:4] + [(FRAME_START, CODE_FRAME_START)], STAMP)
    checks.equal("frame start inside a frame, abort code in the high half", packer.words[6:],
                 [0xFF050A01, 0xFF00FF01, STAMP_LOW, STAMP_HIGH])

    packer = pack([(LOCK_LOSS, 0), (CLOCK_STOP, 0), (DATA, 1)], STAMP)
    checks.equal("no frame open writes nothing", (packer.words, packer.aborts), ([], 0))

    packer = pack(frame[:5] + [(CLOCK_STOP, 0)], STAMP)
    checks.equal("abort on clock stop", packer.words[6:], [0x0A020A01, 0xFF00FF05])


def check_overflow(checks):
    packer = Packer()
    for kind, value in [(FRAME_START, CODE_FRAME_START), (LINE_START, CODE_LINE_START)]:
        packer.accept(kind, value, STAMP)
    for i in range(2 * (BANK_WORDS - 6) + 1):
        packer.accept(DATA, i & 0xFFF)
    checks.equal("banks full", (len(packer.words), packer.overflows), (BANK_WORDS, 0))

    packer.accept(DATA, 0x0EEE)
    checks.equal("word without room drops the frame", (len(packer.words), packer.overflows, packer.aborts), (BANK_WORDS, 1, 0))
    packer.accept(FRAME_START, CODE_FRAME_START)
    packer.free(2)
    packer.free(1)
    checks.equal("no abort with 3 words free", (len(packer.words), packer.aborts), (BANK_WORDS, 0))
    packer.free(1)
    checks.equal("abort with 4 words free", packer.words[BANK_WORDS:], [0xFF00FF05, PAD_WORD, PAD_WORD, PAD_WORD])
    packer.accept(DATA, 0x0FFF)
    packer.accept(LINE_START, CODE_LINE_START)
    packer.accept(FRAME_END, CODE_FRAME_END)
    packer.free(8)
    packer.accept(FRAME_START, CODE_FRAME_START, STAMP)
    checks.equal("frame start early is discarded", packer.words[BANK_WORDS + 4:], [0xFF00FF01, STAMP_LOW, STAMP_HIGH])
    checks.equal("counts after overflow", (packer.overflows, packer.aborts), (1, 1))

    # a frame start whose first word finds no room opens no frame
    packer = Packer(bank_words=4)
    for kind, value in [(FRAME_START, CODE_FRAME_START), (FRAME_END, CODE_FRAME_END), (FRAME_START, CODE_FRAME_START)]:
        packer.accept(kind, value)
    packer.free(8 - 4)
    checks.equal("frame start without room", (len(packer.words), packer.overflows, packer.aborts, packer.abort_waiting),
                 (4, 1, 0, False))

    # a frame start inside a frame with room for the abort code alone, and with no room at all
    line = [(FRAME_START, CODE_FRAME_START), (LINE_START, CODE_LINE_START), (DATA, 0x0A01)]
    packer = Packer(bank_words=7)
    for kind, value in line + [(FRAME_START, CODE_FRAME_START)]:
        packer.accept(kind, value)
    checks.equal("abort code written, frame start cut", (packer.words[6:], packer.overflows, packer.aborts,
                                                         packer.abort_waiting), ([0xFF050A01], 1, 1, False))
    packer = Packer(bank_words=7)
    for kind, value in line + [(DATA, 0x0A02), (FRAME_START, CODE_FRAME_START)]:
        packer.accept(kind, value)
    checks.equal("no room for the abort code", (packer.words[6:], packer.overflows, packer.aborts,
                                                packer.abort_waiting), ([0x0A020A01], 1, 0, True))
    packer.free(4)
    checks.equal("abort once 4 words are free", (packer.words[7:], packer.aborts, packer.abort_waiting),
                 ([0xFF00FF05], 1, False))


def check_drain(checks):
    order = drain_order([["a0", "a1"], [], ["c0"], ["d0", "d1", "d2"]])
    checks.equal("round-robin order", order,
                 [(0, "a0"), (2, "c0"), (3, "d0"), (0, "a1"), (3, "d1"), (3, "d2")])
    checks.equal("lane order kept", split_by_lane(order), [["a0", "a1"], [], ["c0"], ["d0", "d1", "d2"]])
    trace = [(True, 1, [4, 4, 0, 0]), (True, 0, [4, 4, 0, 0]), (False, 0, [9, 9, 9, 9]), (True, 1, [4, 3, 0, 0])]
    checks.equal("counter on a short trace", drain_beat_rate(trace), (50.0, 1, 2))
    rate, _, counted, _, overflows = ideal_drain_run(cycles=24000)
    checks.equal("ideal drain reads 100", (rate, counted > 1000, overflows), (100.0, True, 0))


def check_budget(checks):
    checks.equal("stall of 25 us in lane words", stall_lane_words(), 2000)
    checks.equal("bound at 199 and 200 lane words", (words_held_bound(199), words_held_bound(200)), (1037, 1034))
    for line_words in (150, 170, 200):
        checks.equal(f"model within bound at {line_words}", words_held(line_words) <= words_held_bound(line_words), True)
    shortest, bound_line = shortest_line_period()
    checks.equal("shortest line period, exact and bound", (shortest, bound_line), (198, 200))
    checks.equal("stated line period holds", shortest <= bound_line <= STATED_LINE_WORDS, True)


def check_back_channel(checks):
    event = back_channel.Event(1, back_channel.EVENT_ADDRESS, 0xA0, 0)
    checks.equal("frame bits", back_channel.frame_bits(event),
                 [1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0])
    checks.equal("manchester halves", back_channel.manchester_halves([1, 0, 1, 1]), [0, 1, 1, 0, 0, 1, 0, 1])
    checks.equal("rate step at 2 Mbit/s", back_channel.rate_step(2e6), 1589)
    checks.equal("rate step at 1 Mbit/s", back_channel.rate_step(1e6), 794)
    checks.equal("rate step at 5 Mbit/s", back_channel.rate_step(5e6), 3972)

    events = [event, back_channel.Event(0, back_channel.EVENT_DATA, 0x5B, 1),
              back_channel.Event(1, back_channel.EVENT_STOP, 0, 0)]
    fields = [(item.direction, item.event_type, item.data, item.acknowledge) for item in events]
    for rate, error, phase in [(2e6, 0.02, 0.3), (2e6, -0.02, 0.7), (5e6, 0.02, 0.1), (1e6, -0.02, 0.5)]:
        samples, ends = back_channel.encode_line(events, rate, error, phase)
        decoded, errors = back_channel.decode_line(samples, back_channel.rate_step(rate))
        got = [(item.direction, item.event_type, item.data, item.acknowledge) for item in decoded]
        checks.equal(f"decode at {rate / 1e6:g} Mbit/s {error:+.0%}", (got, errors), (fields, 0))
        closest = all(abs(item.end_sample - end) <= 1.0 for item, end in zip(decoded, ends))
        checks.equal(f"parity end within one sample at {rate / 1e6:g} Mbit/s", closest, True)

    bad_parity = back_channel.manchester_halves(back_channel.frame_bits(event)[:-1] + [1])
    no_transition = back_channel.manchester_halves(back_channel.frame_bits(event))
    no_transition[2 * 14:2 * 14 + 2] = [0, 0]
    good = back_channel.manchester_halves(back_channel.frame_bits(event))
    samples, _ = back_channel.line_samples([bad_parity, no_transition, good], 2e6)
    decoded, errors = back_channel.decode_line(samples)
    checks.equal("broken frames dropped", (len(decoded), errors), (1, 2))

    # header faults, each followed by a good frame
    bits = back_channel.frame_bits(event)
    wrong_preamble = bits[:3] + [1 - bits[3]] + bits[4:]
    short_preamble = bits[2:]
    wrong_delimiter = bits[:9] + [0] + bits[10:]
    for name, faulty in [("wrong preamble", wrong_preamble), ("short preamble", short_preamble),
                         ("wrong delimiter", wrong_delimiter)]:
        frames = [back_channel.manchester_halves(faulty), good]
        decoded, errors = back_channel.decode_line(back_channel.line_samples(frames, 2e6)[0])
        checks.equal(f"{name} dropped", (len(decoded), errors), (1, 1))

    # bit 13 high in both halves, between a 1 and a 0, leaves the line high for two bit times
    high_bit = list(good)
    high_bit[2 * 13:2 * 13 + 2] = [1, 1]
    decoded, errors = back_channel.decode_line(back_channel.line_samples([high_bit, good], 2e6)[0])
    checks.equal("bit without transition high counts once", (len(decoded), errors), (1, 1))

    samples, _ = back_channel.line_samples([good], 2e6, lead_bits=8)
    period = back_channel.STEP_SCALE / back_channel.STEP_RESET
    glitch = round(3 * period)
    samples[glitch:glitch + 2] = [0, 0]
    decoded, errors = back_channel.decode_line(samples)
    checks.equal("low glitch on the idle line", (len(decoded), errors), (1, 1))

    # a frame start needs two bit times of idle before it
    for idle, received in [(1.5, 1), (2.5, 2)]:
        samples, _ = back_channel.line_samples([good, good], 2e6, idle_bits=idle)
        decoded, errors = back_channel.decode_line(samples)
        checks.equal(f"frame after {idle:g} bit times of idle", (len(decoded), errors), (received, 0))


def check_event_log(checks):
    log = EventLog()
    event = back_channel.Event(1, back_channel.EVENT_ADDRESS, 0xA0, 0)
    log.cycle([None, None, event, None], stamp=STAMP)
    checks.equal("EVENT_DATA2 layout", log.data(2), 0x80002AA0)
    checks.equal("EVENT_DATA0 and 1", (log.data(0), log.data(1)), (STAMP_LOW, STAMP_HIGH))
    for _ in range(16):
        log.cycle([event, None, None, None])
    checks.equal("full log drops", log.status(), 16 | 1 << 16)
    log.cycle([event, None, None, None], pop=True)
    checks.equal("drop even with a read", log.status(), 15 | 2 << 16)
    log.cycle([event, None, None, None], pop=True)
    checks.equal("read and write together", log.status(), 15 | 2 << 16)
    checks.equal("round-robin between lanes", [log.cycle([event, event, None, event]) for _ in range(4)], [1, 3, 0, 1])

    empty = EventLog()
    empty.cycle([None] * 4, pop=True)
    checks.equal("empty log reads 0", (empty.data(0), empty.data(1), empty.data(2), empty.status()), (0, 0, 0, 0))


def check_register_port(checks):
    port = RegisterPort()
    outputs = drive(port, [(False, ADDR_ID, 0), (False, ADDR_LANE_CONFIG + 2, 0)], idle_after=2)
    checks.equal("back-to-back reads take four cycles", [(ack, rdata) for ack, rdata, _ in outputs],
                 [(0, 0), (0, 0), (1, ID_VALUE), (0, 0), (0, 0), (0, 0), (1, LANE_CONFIG_RESET), (0, 0),
                  (0, 0), (0, 0)])

    addresses = (ADDR_CONTROL, ADDR_CLOCK_TIMEOUT, ADDR_BC_CONFIG, ADDR_LANE_CONFIG + 3)
    checks.equal("reset values", [port.read(address) for address in addresses], [0, 256, 0x00420635, 0x24])
    fields = (BC_CONFIG_RESET & 0xFFFF, BC_CONFIG_RESET >> 16 & 0xF, BC_CONFIG_RESET >> 20)
    checks.equal("BC_CONFIG reset fields", fields, (back_channel.rate_step(2e6), 2, 4))

    # a write lands at the acknowledge edge, so the next request reads it back
    port.edge(True, True, ADDR_LANE_CONFIG + 1, 0x5A7)
    port.edge(True, True, ADDR_LANE_CONFIG + 1, 0x5A7)
    before = port.lane_config[1]
    ack, _, _ = port.edge(True, True, ADDR_LANE_CONFIG + 1, 0x5A7)
    checks.equal("write takes effect at the acknowledge edge", (before, ack, port.lane_config[1]), (0x24, 1, 0xA7))
    port.edge(True, True, ADDR_LANE_CONFIG + 1, 0x5A7)
    outputs = drive(port, [(False, ADDR_LANE_CONFIG + 1, 0)])
    checks.equal("read back", outputs[ACK_EDGE][:2], (1, 0xA7))

    outputs = drive(port, [(True, ADDR_ID, 0), (True, 0x06, 1), (True, ADDR_STATUS, 0xF), (False, ADDR_ID, 0),
                           (False, 0x06, 0), (False, ADDR_STATUS, 0), (True, ADDR_CONTROL, 0x3F),
                           (False, ADDR_CONTROL, 0)])
    acks = [outputs[REQUEST_CYCLES * i + ACK_EDGE][:2] for i in range(8)]
    checks.equal("read-only and unused addresses", acks[3:6] + acks[7:],
                 [(1, ID_VALUE), (1, 0), (1, 0), (1, 0xF)])

    port.lane_status = [(True, False, True), (True, False, False), (True, True, True), (False, True, False)]
    checks.equal("STATUS locked only while running and out of reset", port.read(ADDR_STATUS), 0x2605)
    port.lane_events[2] = (3, 1, 0xFF)
    checks.equal("LANE_EVENTS fields", port.read(ADDR_LANE_EVENTS + 2), 0xFF0103)

    # the log pops at the acknowledge edge of an EVENT_DATA2 read
    event = back_channel.Event(0, back_channel.EVENT_DATA, 0x3C, 1)
    port.log.cycle([None, event, None, None], stamp=STAMP)
    popped = []
    for cycle in range(REQUEST_CYCLES):
        ack, rdata, pop = port.edge(True, False, ADDR_EVENT_DATA2, 0)
        port.log.cycle([None] * LANES, pop=pop)
        popped.append((ack, rdata, pop, port.log.status()))
    checks.equal("EVENT_DATA2 read removes the entry", popped,
                 [(0, 0, False, 1), (0, 0, False, 1), (1, 0x8000153C, True, 0), (0, 0, False, 0)])


def self_test():
    checks = Checks()
    for group in (check_link_words, check_aligner, check_packer, check_overflow, check_drain, check_budget,
                  check_back_channel, check_event_log, check_register_port):
        group(checks)
    print(f"{checks.count - checks.failures} of {checks.count} checks passed")
    return 1 if checks.failures else 0


def figures():
    for lanes in ((0, 1, 2, 3), (0, 3)):
        rate, taken, counted, most_held, overflows = ideal_drain_run(active_lanes=lanes)
        names = ",".join(str(lane) for lane in lanes)
        print(f"ideal drain, lanes {names}: drain_beat_rate_pct {rate:.2f} ({taken} beats in {counted} counted cycles), "
              f"largest backlog {most_held} beats, overflows {overflows}")

    alone, mean, median, unlocked = lock_statistics()
    print(f"random data: only the right offset matches {100 * alone:.1f}% of words, and with match count "
          f"{MATCH_COUNT_RESET} the lane locks after {mean:.1f} words on average (median {median}, "
          f"{unlocked} runs unlocked)")

    capacity = BANK_WORDS + BEAT_BUFFER_WORDS
    print(f"stall of {STALL_US:g} us at {LANE_MHZ:g} MHz: {stall_lane_words()} lane words, capacity {capacity} words")
    print("line period  words held  bound")
    for line_words in (160, 170, 171, 172, 173, 196, 197, 198, 199, 200, 256):
        print(f"{line_words:11d}  {words_held(line_words):10d}  {words_held_bound(line_words):5d}")
    for words in (capacity, capacity + 2):
        shortest, bound_line = shortest_line_period(words)
        failing = [line_words for line_words in range(150, shortest) if words_held(line_words) > words]
        print(f"capacity {words}: every line period from {shortest} lane words holds (bound proves {bound_line}), "
              f"shorter ones that fail from 150: {failing}")
    shortest, bound_line = shortest_line_period(capacity)
    print(f"shortest line period for {STALL_US:g} us of stall: {shortest} lane words by exact packing, "
          f"{bound_line} by the bound, {STATED_LINE_WORDS} as stated")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--figures", action="store_true")
    arguments = parser.parse_args()
    if not (arguments.self_test or arguments.figures):
        parser.error("give --self-test or --figures")
    status = 0
    if arguments.self_test:
        status |= self_test()
    if arguments.figures:
        status |= figures()
    return status


if __name__ == "__main__":
    sys.exit(main())
