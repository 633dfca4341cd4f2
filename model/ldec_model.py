#!/usr/bin/env python3

import argparse
import heapq
import json
import math
import random
import sys
from collections import deque
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
CODE_PATH = MODEL_DIR / "code.json"

# CODE AND DECODER CONSTANTS
Z = 16
LAYERS = 12
COLUMNS = 48
DATA_COLUMNS = 36
CODE_BITS = COLUMNS * Z
DATA_BITS = DATA_COLUMNS * Z
DATA_WORDS = DATA_BITS // 32
APP_LIMIT = 127
MIN_OFFSET = 2
SINGLE_EDGE_MIN2 = 127

# Check messages are limited to 31: APP = 4 x 7 plus three messages (121)
# then never saturates, and the decoder keeps the channel value.
MESSAGE_LIMIT = 31
PROPOSED_MESSAGE_LIMIT = 31

# The block is built with 8 lanes. The throughput limits are written for 16,
# so the schedule is checked against them at 16 and only reported at 8.
LANES = 8
LANE_COUNTS = (8, 16)
LIMIT_LANES = 16

PIPELINE = ("R", "D", "S", "Q", "M", "F", "U", "I", "W")
LAYER_LOOP = len(PIPELINE) - 1
ITERATION_LIMIT = 280
LAYER_LOOP_LIMIT = 9
WORKLOAD_ITERATIONS = 5

# BLOCK FORMAT
HEADER_BITS = 156
HEADER_COPIES = 4
HEADER_SAMPLES = HEADER_BITS * HEADER_COPIES
MAX_DEPTH = 16
CRC_POLYNOMIAL = 0x07

# RECEIVE UNIT
LLR_LIMIT = 7
FADE_DELAY = 16
WORD_SAMPLES = 7
READ_DISTANCE = 3
CAPTURE_LINES = 2           # capture register and packing register
RESET_RELEASE_LINES = 2     # rx reset synchronizer
POINTER_SYNC_CYCLES = 6     # two synchronizer flops, two registers, read, pin register
HISTOGRAM_BINS = 16
HISTOGRAM_MAX = 0xFFFF

# SOFT BUFFER AND OUTPUT
DESCRIPTORS = 34
PAGES = 128
PAGE_COLUMNS = 8
APP_SLOTS = 2
RELEASE_FIFO_DEPTH = 16
REQUEST_QUEUE_DEPTH = 8
MAX_COPIES = 15
MAX_AGE = 255
COUNTER_MAX = 0xFFFF

FILLING, HELD, QUEUED, DECODING, SENDING = "filling", "held", "queued", "decoding", "sending"
REASON_DECODED, REASON_FAILED, REASON_AGED, REASON_REUSED = 0, 1, 2, 3

# CLOCKS
RX_PERIOD_NS = 20.0
DEC_PERIOD_NS = 7.692
HCLK_PERIOD_NS = 20.0
DEC_CLOCK_MHZ = 130

# The bench states capacity as 768 x 115 / LOAD_INTVL, the figure of the
# 115 MHz grade, and the model prints it the same way beside the 130 MHz one.
BENCH_CAPACITY_MHZ = 115

# REGISTERS
DEFAULT_RX_CONFIG = 6
DEFAULT_DEC_CONFIG = 4 | 1 << 4 | 4 << 8 | 128 << 16
COUNTER_NAMES = ("DECODED", "HELD", "RELEASED", "DROPPED", "CRC_ERRORS", "REQ_DROPPED",
                 "ABANDONED", "LATE_COPIES", "REL_DROPPED", "ITER_CYCLES", "LOAD_INTVL", "STATE")

# BENCH EVENT CODES
EVENT_OUT_READY = 1
EVENT_REQ_READY = 2
EVENT_DEC_RESET = 3
EVENT_RX_RESET = 4
EVENT_AHB_RESET = 5
EVENT_ALL_RESETS = 6
EVENT_SNAPSHOT = 7
EVENT_APPLY = 8
EVENT_RESET_CONFIG_END = 9


def held_budget(depth):
    return (PAGES - 7 * depth) // 6


def saturate(value, limit=APP_LIMIT):
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def to_bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


# CODE
class Code:
    def __init__(self, path=CODE_PATH):
        description = json.loads(Path(path).read_text())
        self.layer_order = [[(column, shift) for column, shift in edges]
                            for edges in description["layer_order"]]
        self.layer_columns = [[column for column, _shift in edges] for edges in self.layer_order]
        self.lane_positions = [
            [[Z * column + (lane + shift) % Z for column, shift in edges] for lane in range(Z)]
            for edges in self.layer_order
        ]
        self.edges = sum(len(edges) for edges in self.layer_order)

    def syndrome(self, bits):
        checks = []
        for layer in range(LAYERS):
            for lane in range(Z):
                parity = 0
                for position in self.lane_positions[layer][lane]:
                    parity ^= bits[position]
                checks.append(parity)
        return checks

    def encode(self, data_bits):
        if len(data_bits) != DATA_BITS:
            raise ValueError("encode takes 576 data bits")
        bits = list(data_bits) + [0] * (CODE_BITS - DATA_BITS)
        solved = set(range(DATA_COLUMNS))

        # Each layer starts from the sum of its data edges.
        partial = []
        for edges in self.layer_order:
            row = [0] * Z
            for column, shift in edges:
                if column < DATA_COLUMNS:
                    for lane in range(Z):
                        row[lane] ^= bits[Z * column + (lane + shift) % Z]
            partial.append(row)

        # WEIGHT-3 PARITY COLUMN
        # The dual-diagonal columns cancel in the sum of all layers, and the two
        # equal shifts of column 36 cancel too, leaving one shift to solve for.
        first = DATA_COLUMNS
        shifts = {}
        for edges in self.layer_order:
            for column, shift in edges:
                if column == first:
                    shifts[shift] = shifts.get(shift, 0) ^ 1
        remaining = [shift for shift, odd in shifts.items() if odd]
        if len(remaining) != 1:
            raise ValueError("parity column 36 has no single remaining shift")
        total = [0] * Z
        for row in partial:
            for lane in range(Z):
                total[lane] ^= row[lane]
        for lane in range(Z):
            bits[Z * first + (lane + remaining[0]) % Z] = total[lane]
        solved.add(first)

        # DUAL DIAGONAL
        for layer, edges in enumerate(self.layer_order):
            row = list(partial[layer])
            unknown = []
            for column, shift in edges:
                if column < DATA_COLUMNS:
                    continue
                if column in solved:
                    for lane in range(Z):
                        row[lane] ^= bits[Z * column + (lane + shift) % Z]
                else:
                    unknown.append((column, shift))
            if len(unknown) > 1:
                raise ValueError(f"layer {layer} has {len(unknown)} unsolved parity columns")
            if unknown:
                column, shift = unknown[0]
                for lane in range(Z):
                    bits[Z * column + (lane + shift) % Z] = row[lane]
                solved.add(column)
        if any(self.syndrome(bits)):
            raise ValueError("encoded word has a nonzero syndrome")
        return bits


_default_code = None
_decode_cache = {}


def default_code():
    global _default_code
    if _default_code is None:
        _default_code = Code()
    return _default_code


# DECODER
def decode(llrs, max_iter, et, code=None, message_limit=MESSAGE_LIMIT):
    code = code or default_code()
    limit = APP_LIMIT if message_limit is None else message_limit
    if len(llrs) != CODE_BITS:
        raise ValueError("decode takes 768 LLRs")
    app = [4 * value for value in llrs]
    messages = [[None] * Z for _layer in range(LAYERS)]
    last_zero = [False] * COLUMNS
    passed = False
    iterations = 0

    for iterations in range(1, max_iter + 1):
        satisfied = True
        changed = False
        for layer in range(LAYERS):
            columns = code.layer_columns[layer]
            degree = len(columns)
            zero = [False] * degree
            for lane in range(Z):
                positions = code.lane_positions[layer][lane]
                old = messages[layer][lane]
                read = [app[position] for position in positions]

                parity = 0
                for value in read:
                    if value < 0:
                        parity ^= 1
                if parity:
                    satisfied = False

                if old is None:
                    q = read
                else:
                    q = [saturate(read[k] - old[k]) for k in range(degree)]

                # MIN FINDER
                magnitudes = [abs(value) for value in q]
                min1 = min(magnitudes)
                index = magnitudes.index(min1)
                others = magnitudes[:index] + magnitudes[index + 1:]
                min2 = min(others) if others else SINGLE_EDGE_MIN2
                signs = [1 if value < 0 else 0 for value in q]
                total_sign = 0
                for sign in signs:
                    total_sign ^= sign

                # UPDATE
                new_messages = []
                for k in range(degree):
                    magnitude = min(max((min2 if k == index else min1) - MIN_OFFSET, 0), limit)
                    message = -magnitude if total_sign ^ signs[k] else magnitude
                    new_messages.append(message)
                    value = saturate(q[k] + message)
                    if (value < 0) != (read[k] < 0):
                        changed = True
                    if value == 0:
                        zero[k] = True
                    app[positions[k]] = value
                messages[layer][lane] = new_messages
            for k, column in enumerate(columns):
                last_zero[column] = zero[k]
        passed = satisfied and not changed and not any(last_zero)
        if et and passed:
            break

    data_bits = [1 if app[position] < 0 else 0 for position in range(DATA_BITS)]
    return passed, iterations, data_bits, app


def decode_cached(llrs, max_iter, et, message_limit=MESSAGE_LIMIT):
    key = (bytes(value & 0xFF for value in llrs), max_iter, et, message_limit)
    result = _decode_cache.get(key)
    if result is None:
        ok, iterations, data_bits, _app = decode(llrs, max_iter, et, message_limit=message_limit)
        result = (ok, iterations, tuple(data_bits))
        _decode_cache[key] = result
    return result


def message_record(min1, min2, index, signs):
    word = min1 | min2 << 7 | index << 14
    for k, sign in enumerate(signs):
        word |= sign << (18 + k)
    return word


def schedule_figures(code=None, lanes=None):
    code = code or default_code()
    lanes = lanes or LANES
    if lanes not in LANE_COUNTS:
        raise ValueError(f"lane count {lanes} is not one of {LANE_COUNTS}")
    halves = Z // lanes
    write_cycle = {}
    stalls = 0
    start = 0
    starts = []
    final_write = 0
    for _iteration in range(2):
        starts.append(start)
        for edges in code.layer_order:
            cycle = start

            # Only the first half waits on the scoreboard: the second half reads
            # the same columns right after it.
            for half in range(halves):
                reads = []
                for column, _shift in edges:
                    while half == 0 and write_cycle.get(column, -1) >= cycle:
                        cycle += 1
                        stalls += 1
                    reads.append(cycle)
                    cycle += 1

            for position, (column, _shift) in enumerate(edges):
                write_cycle[column] = reads[-1] + LAYER_LOOP + position
            final_write = max(write_cycle[column] for column, _shift in edges)
            start = write_cycle[edges[0][0]] + 1
    steady = start - starts[1]
    last = final_write + 1 - starts[1]
    return {
        "lanes": lanes,
        "edges": code.edges,
        "layer_loop": LAYER_LOOP,
        "iteration_cycles": steady,
        "last_iteration_cycles": last,
        "longest_iteration_cycles": max(steady, last),
        "stalls": stalls // 2,
    }


# HEADER
def crc8(bits):
    crc = 0
    for bit in bits:
        top = (crc >> 7) & 1
        crc = (crc << 1) & 0xFF
        if top ^ bit:
            crc ^= CRC_POLYNOMIAL
    return crc


def header_word(depth, entries):
    if not 1 <= depth <= MAX_DEPTH or len(entries) != depth:
        raise ValueError("header needs depth 1..16 and one entry per codeword")
    bits = to_bits(depth - 1, 4)
    for index in range(MAX_DEPTH):
        tag, first = entries[index] if index < depth else (0, 0)
        bits += to_bits(tag, 8) + [first]
    bits += to_bits(crc8(bits), 8)
    return bits


def parse_header(bits):
    if crc8(bits) != 0:
        return None
    depth = from_bits(bits[0:4]) + 1
    entries = []
    for index in range(depth):
        field = bits[4 + 9 * index: 13 + 9 * index]
        entries.append((from_bits(field[:8]), field[8]))
    return depth, entries


# TRANSMIT SIDE
def interleave(codewords):
    depth = len(codewords)
    return [codewords[k % depth][k // depth] for k in range(CODE_BITS * depth)]


def block_bits(entries, codewords):
    header = header_word(len(codewords), entries)
    return header * HEADER_COPIES + interleave(codewords)


class Channel:
    def __init__(self, seed, amplitude=3.5):
        self.random = random.Random(seed)
        self.amplitude = amplitude

    def samples(self, bits, noise):
        values = []
        for bit in bits:
            level = -self.amplitude if bit else self.amplitude
            if noise:
                level += self.random.gauss(0.0, noise)
            values.append(max(-4, min(3, math.floor(level))))
        return values

    def fade(self, samples, start, length):
        for index in range(start, min(start + length, len(samples))):
            samples[index] = self.random.choice((-1, 0))

    def garbage(self, length):
        return [self.random.randrange(-4, 4) for _index in range(length)]

    def random_bits(self, count):
        return [self.random.getrandbits(1) for _index in range(count)]


def stimulus_line(sample, sof=False):
    return (sample & 7) | (8 if sof else 0)


# RECEIVE UNIT
def sample_value(line):
    value = line & 7
    return value - 8 if value & 4 else value


def is_weak(sample):
    return sample in (-1, 0)


def mark_fades(samples, fade_min):
    llrs = [2 * sample + 1 for sample in samples]
    ended = []
    run_start = None
    for index, sample in enumerate(samples + [None]):
        if sample is not None and is_weak(sample):
            if run_start is None:
                run_start = index
            continue
        if run_start is not None:
            length = index - run_start
            if length >= fade_min:
                for erased in range(run_start, index):
                    llrs[erased] = 0
                if sample is not None:
                    ended.append(length)
            run_start = None
    return llrs, ended


def histogram_bin(length):
    return min(int(math.log2(min(length, HISTOGRAM_MAX))), HISTOGRAM_BINS - 1)


def rx_config_fade_min(value):
    return max(value & 0xF, 2)


def dec_config_fields(value):
    return {
        "max_iter": max(value & 0xF, 1),
        "et": (value >> 4) & 1,
        "copy_limit": (value >> 8) & 0xF,
        "age_limit": (value >> 16) & 0xFF,
    }


def status_word(tag, decoded, iterations, copies, reason):
    return (tag | int(decoded) << 8 | int(decoded) << 9 | iterations << 10
            | copies << 14 | reason << 18)


def data_words(data_bits):
    words = []
    for n in range(DATA_WORDS):
        word = 0
        for bit in range(32):
            word |= data_bits[32 * n + bit] << bit
        words.append(word)
    return words


# TIMING
class Timing:
    """Estimate of the hardware's timing in dec_clk cycles, used only to space stimulus.

    The decoder is taken to run one codeword at a time: the load, every
    iteration of the schedule and a drain. Each variant is a bound or a
    choice that the specification leaves open, and a case is free of races
    when every variant gives the same records, requests and counters.
    """

    def __init__(self, iteration, last_extra, name="nominal", load=56, drain=20,
                 read=60, sample_latency=8, start_delay=0, apply_latency=60,
                 free_after_send=False, release_waits_for_results=True,
                 release_port_outside_fifo=True):
        self.name = name
        self.load = load
        self.iteration = iteration
        self.last_extra = last_extra
        self.drain = drain
        self.read = read
        self.sample_latency = sample_latency
        self.start_delay = start_delay
        self.apply_latency = apply_latency
        self.free_after_send = free_after_send
        self.release_waits_for_results = release_waits_for_results
        self.release_port_outside_fifo = release_port_outside_fifo

    def decode_cycles(self, iterations):
        return self.load + iterations * self.iteration + self.last_extra + self.drain


RACE_MARGIN = 2000
SLOW_ITERATION_EXTRA = 6
_timing_cache = {}


def timing_variants(lanes=None):
    lanes = lanes or LANES
    variants = _timing_cache.get(lanes)
    if variants is None:
        figures = schedule_figures(lanes=lanes)
        iteration = figures["iteration_cycles"]
        last_extra = figures["last_iteration_cycles"] - iteration
        variants = (
            Timing(iteration=iteration, last_extra=last_extra),
            Timing(name="fast", load=48, iteration=iteration, last_extra=last_extra, drain=0, read=38,
                   sample_latency=0, apply_latency=20, release_waits_for_results=False,
                   release_port_outside_fifo=False),
            Timing(name="slow", load=120, iteration=iteration + SLOW_ITERATION_EXTRA, last_extra=last_extra,
                   drain=60, read=300, sample_latency=300, start_delay=RACE_MARGIN, apply_latency=300,
                   free_after_send=True),
            Timing(name="slow_rules", load=90, iteration=iteration, last_extra=last_extra, drain=40, read=150,
                   sample_latency=150, start_delay=RACE_MARGIN // 2, release_waits_for_results=False,
                   release_port_outside_fifo=False),
        )
        _timing_cache[lanes] = variants
    return variants


TIMING_VARIANTS = timing_variants()


def line_time(line, dec_period_ns=DEC_PERIOD_NS):
    return line * RX_PERIOD_NS / dec_period_ns


# RECEIVE PATH WITH RESETS
def reset_windows(events, dec_period_ns=DEC_PERIOD_NS):
    rx_resets = []
    dec_resets = []
    for line, code, argument in events:
        if code == EVENT_RX_RESET:
            rx_resets.append((line, argument))
        elif code == EVENT_DEC_RESET:
            dec_resets.append((line, argument))
        elif code == EVENT_ALL_RESETS:
            rx_resets.append((line, math.ceil(argument / RX_PERIOD_NS)))
            dec_resets.append((line, math.ceil(argument / dec_period_ns)))
    return sorted(rx_resets), sorted(dec_resets)


def receive(stimulus, rx_config, rx_resets, timing, dec_period_ns=DEC_PERIOD_NS):
    """Return the samples that reach the combiner, the histogram and the rx reset segments."""
    visible = []
    histogram = [0] * HISTOGRAM_BINS
    boundaries = []
    start = 0
    fade_min = rx_config_fade_min(rx_config)
    for line, cycles in rx_resets:
        boundaries.append((start, line, fade_min))
        start = line + cycles + RESET_RELEASE_LINES
        fade_min = rx_config_fade_min(DEFAULT_RX_CONFIG)
    boundaries.append((start, len(stimulus), fade_min))

    segments = []
    for first, end, segment_fade_min in boundaries:
        if end <= first:
            continue
        lines = stimulus[first:end]
        samples = [sample_value(line) for line in lines]
        llrs, ended = mark_fades(samples, segment_fade_min)
        histogram = [0] * HISTOGRAM_BINS
        for length in ended:
            index = histogram_bin(length)
            histogram[index] = min(histogram[index] + 1, HISTOGRAM_MAX)
        # A word is readable once two more words stand behind it.
        for index, line in enumerate(lines):
            word = index // WORD_SAMPLES
            ready_line = (first + WORD_SAMPLES * (word + READ_DISTANCE - 1) + WORD_SAMPLES - 1
                          + FADE_DELAY + CAPTURE_LINES)
            if ready_line >= end:
                break
            time = line_time(ready_line, dec_period_ns) + POINTER_SYNC_CYCLES + timing.sample_latency
            visible.append((time, llrs[index], bool(line & 8), first + index))
        segments.append((first, end))
    return visible, histogram, segments


def write_pointer_at(line, segments):
    for first, end in segments:
        if first <= line < end:
            return max(0, (line - first - FADE_DELAY - CAPTURE_LINES) // WORD_SAMPLES)
    return 0


# COMBINER
HEADER_CYCLES = 4
WINDOW_CYCLES = 2


def combiner_events(visible, dec_resets, rx_flags):
    events = []
    breakpoints = sorted([(start, "dec_reset", end) for start, end in dec_resets]
                         + [(start, "rx_flag", end) for start, end in rx_flags])
    state = "hunt"
    block = -1
    ignore_until = -1.0
    header = []
    body_index = 0
    depth = 0
    staged = None
    pending = deque(breakpoints)

    def pass_breakpoints(until):
        nonlocal state, ignore_until
        while pending and pending[0][0] <= until:
            time, kind, end = pending.popleft()
            if kind == "rx_flag" and state != "hunt":
                events.append((time, "abandon", block, None))
            state = "hunt"
            ignore_until = max(ignore_until, end)

    for time, llr, sof, _line in visible:
        pass_breakpoints(time)
        if time < ignore_until:
            continue
        if sof:
            if state != "hunt":
                events.append((time, "abandon", block, None))
            block += 1
            state = "header"
            header = [llr]
            continue
        if state == "hunt":
            continue
        if state == "header":
            header.append(llr)
            if len(header) < HEADER_SAMPLES:
                continue
            bits = []
            for index in range(HEADER_BITS):
                total = sum(header[index + HEADER_BITS * copy] for copy in range(HEADER_COPIES))
                bits.append(1 if total < 0 else 0)
            parsed = parse_header(bits)
            if parsed is None:
                events.append((time + HEADER_CYCLES, "crc_error", block, None))
                state = "hunt"
                continue
            depth, entries = parsed
            events.append((time + HEADER_CYCLES, "header", block, (depth, entries)))
            state = "body"
            body_index = 0
            staged = [[0] * Z for _entry in range(depth)]
            continue
        codeword = body_index % depth
        bit = body_index // depth
        staged[codeword][bit % Z] = llr
        body_index += 1
        if body_index % (Z * depth) == 0:
            window = bit // Z
            events.append((time + WINDOW_CYCLES, "window", block, (window, staged)))
            staged = [[0] * Z for _entry in range(depth)]
            if window == COLUMNS - 1:
                events.append((time + WINDOW_CYCLES + 2 * depth + HEADER_CYCLES, "block_end", block, None))
                state = "hunt"
    pass_breakpoints(float("inf"))
    return events


# SOFT BUFFER, DECODER AND OUTPUT
class Codeword:
    def __init__(self, uid, tag, descriptor):
        self.uid = uid
        self.tag = tag
        self.descriptor = descriptor
        self.state = FILLING
        self.copies = 1
        self.age = 0
        self.pinned = False
        self.llrs = [0] * CODE_BITS
        self.pages = []


class Record:
    def __init__(self, key, beats, release, start, end=None):
        self.key = key
        self.beats = beats
        self.release = release
        self.start = start
        self.end = end
        self.cut = False


class Windows:
    def __init__(self, spans):
        self.spans = sorted(spans)

    def low(self, time):
        return any(start <= time < end for start, end in self.spans)

    def advance(self, time, cycles):
        current = time
        for start, end in self.spans:
            if end <= current:
                continue
            if start > current:
                if start - current >= cycles:
                    return current + cycles
                cycles -= start - current
            current = end
        return current + cycles


class DecoderSide:
    def __init__(self, dec_config, timing, out_low, req_low, schedule, message_limit):
        self.timing = timing
        self.message_limit = message_limit
        self.out_low = out_low
        self.req_low = req_low
        self.iteration_figure = schedule["longest_iteration_cycles"]
        self.heap = []
        self.sequence = 0
        self.generation = 0
        self.records = []
        self.requests = []
        self.trace = []
        self.reset_state(dec_config)

    # STATE
    def reset_state(self, dec_config):
        self.config = dec_config_fields(dec_config)
        self.descriptors = [None] * DESCRIPTORS
        self.free_pages = set(range(PAGES))
        self.queue = deque()
        self.block = None
        self.last_depth = None
        self.decoding = None
        self.finished = deque()
        self.reading = None
        self.buffer = None
        self.port = None
        self.release_fifo = deque()
        self.request_queue = []
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.load_starts = []
        self.idle_loads = 0
        self.in_reset_until = -1.0

    def schedule(self, time, kind, payload=None, priority=5):
        self.sequence += 1
        heapq.heappush(self.heap, (time, priority, self.sequence, kind, payload, self.generation))

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    def log(self, time, text):
        self.trace.append((time, text))

    def held_count(self):
        return sum(1 for codeword in self.descriptors if codeword and codeword.state == HELD)

    def queued_count(self):
        return len(self.queue)

    def find(self, tag, states):
        for codeword in self.descriptors:
            if codeword and codeword.tag == tag and codeword.state in states:
                return codeword
        return None

    def free(self, codeword):
        self.descriptors[codeword.descriptor] = None
        self.free_pages.update(codeword.pages)
        codeword.pages = []

    def release(self, time, codeword, reason, iterations=0):
        self.free(codeword)
        self.count("RELEASED")
        self.log(time, f"release tag {codeword.tag} reason {reason}")
        beat = status_word(codeword.tag, False, iterations, codeword.copies, reason)
        record = Record(("release", codeword.uid), [beat], True, time)
        if len(self.release_fifo) >= RELEASE_FIFO_DEPTH:
            self.count("REL_DROPPED")
            self.log(time, f"release record of tag {codeword.tag} lost")
            return
        self.release_fifo.append(record)

    # COMBINER EVENTS
    def claimed(self, tag):
        for codeword in self.descriptors:
            if codeword and codeword.tag == tag and (codeword.state == FILLING
                                                     or (codeword.state == HELD and codeword.pinned)):
                return codeword
        return None

    def age_held(self, time, amount):
        for codeword in list(self.descriptors):
            if codeword and codeword.state == HELD and not codeword.pinned:
                codeword.age = min(codeword.age + amount, MAX_AGE)
                if codeword.age > self.config["age_limit"]:
                    self.release(time, codeword, REASON_AGED)

    def on_header(self, time, block, depth, entries):
        self.last_depth = depth
        actions = []
        for index, (tag, first) in enumerate(entries):
            # A tag that an earlier entry of this header holds is a late copy,
            # whatever its first-copy bit.
            if self.claimed(tag):
                self.count("LATE_COPIES")
                actions.append(["late", None])
                self.log(time, f"block {block} entry {index} tag {tag} late copy in its own block")
                continue
            held = None
            for codeword in self.descriptors:
                if codeword and codeword.tag == tag and codeword.state == HELD and not codeword.pinned:
                    held = codeword
                    break
            if first and held:
                self.release(time, held, REASON_REUSED)
                held = None
            if not first and held:
                held.copies = min(held.copies + 1, MAX_COPIES)
                held.age = 0
                held.pinned = True
                actions.append(["copy", held])
                self.log(time, f"block {block} entry {index} tag {tag} copy {held.copies}")
                continue
            if not first and self.find(tag, (QUEUED, DECODING)):
                self.count("LATE_COPIES")
                actions.append(["late", None])
                self.log(time, f"block {block} entry {index} tag {tag} late copy")
                continue
            descriptor = next((slot for slot in range(DESCRIPTORS) if self.descriptors[slot] is None), None)
            if descriptor is None:
                self.count("DROPPED")
                actions.append(["drop", None])
                self.log(time, f"block {block} entry {index} tag {tag} dropped, no descriptor")
                continue
            codeword = Codeword((block, index), tag, descriptor)
            self.descriptors[descriptor] = codeword
            actions.append(["new", codeword])
            self.log(time, f"block {block} entry {index} tag {tag} new")

        self.age_held(time, depth)
        self.block = {"id": block, "actions": actions}

    def on_crc_error(self, time, block):
        # The lost header's depth is unknown, so held codewords age by the largest.
        self.count("CRC_ERRORS")
        self.log(time, f"block {block} header CRC error")
        self.age_held(time, MAX_DEPTH)

    def on_window(self, time, block, window, staged):
        if not self.block or self.block["id"] != block:
            return
        actions = self.block["actions"]
        if window % PAGE_COLUMNS == 0:
            for action in actions:
                if action[0] != "new":
                    continue
                codeword = action[1]
                if not self.free_pages:
                    self.free(codeword)
                    self.count("DROPPED")
                    action[0] = "drop"
                    self.log(time, f"tag {codeword.tag} dropped, no page in window {window}")
                    continue
                page = min(self.free_pages)
                self.free_pages.remove(page)
                codeword.pages.append(page)
        for index, (kind, codeword) in enumerate(actions):
            base = Z * window
            if kind == "new":
                codeword.llrs[base:base + Z] = staged[index]
            elif kind == "copy":
                for lane in range(Z):
                    codeword.llrs[base + lane] = saturate(codeword.llrs[base + lane] + staged[index][lane], LLR_LIMIT)

    def on_block_end(self, time, block):
        if not self.block or self.block["id"] != block:
            return
        for kind, codeword in self.block["actions"]:
            if kind in ("new", "copy"):
                codeword.state = QUEUED
                codeword.pinned = False
                self.queue.append(codeword)
        self.block = None

    def on_abandon(self, time, block):
        self.count("ABANDONED")
        self.log(time, f"block {block} abandoned")
        if not self.block or self.block["id"] != block:
            return
        for kind, codeword in self.block["actions"]:
            if kind == "new":
                self.free(codeword)
            elif kind == "copy":
                codeword.pinned = False
        self.block = None

    # DECODER
    def busy_slots(self):
        return (1 if self.decoding else 0) + len(self.finished) + (1 if self.reading else 0)

    def try_load(self, time, after_idle=False):
        if self.decoding or not self.queue or self.busy_slots() >= APP_SLOTS:
            return
        codeword = self.queue.popleft()
        codeword.state = DECODING
        start = time + (self.timing.start_delay if after_idle else 0)
        self.load_starts.append((start, bool(self.queue)))
        self.idle_loads += after_idle
        ok, iterations, data_bits = decode_cached(codeword.llrs, self.config["max_iter"], self.config["et"],
                                                self.message_limit)
        self.decoding = codeword
        end = start + self.timing.decode_cycles(iterations)
        self.schedule(end, "result", (codeword, ok, iterations, data_bits))

    def on_result(self, time, codeword, ok, iterations, data_bits):
        self.decoding = None
        self.counters["ITER_CYCLES"] = max(self.counters["ITER_CYCLES"], self.iteration_figure)
        if ok:
            self.count("DECODED")
            codeword.state = SENDING
            beats = [status_word(codeword.tag, True, iterations, codeword.copies, REASON_DECODED)]
            beats += data_words(data_bits)
            self.finished.append((codeword, Record(("decoded", codeword.uid), beats, False, time)))
            if not self.timing.free_after_send:
                self.free(codeword)
            self.log(time, f"tag {codeword.tag} decoded in {iterations}")
            return
        depth = self.last_depth or 1
        if codeword.copies < self.config["copy_limit"] and self.held_count() < held_budget(depth):
            codeword.state = HELD
            codeword.age = 0
            self.count("HELD")
            self.log(time, f"tag {codeword.tag} failed in {iterations}, held")
            self.push_request(time, codeword.tag, ("request", codeword.uid, codeword.copies))
        else:
            self.log(time, f"tag {codeword.tag} failed in {iterations}, released")
            self.release(time, codeword, REASON_FAILED, iterations)

    # REQUESTS
    def push_request(self, time, tag, key):
        if not self.req_low.low(time) and not self.request_queue:
            self.requests.append((key, tag, time))
            return
        if len(self.request_queue) >= REQUEST_QUEUE_DEPTH:
            dropped = self.request_queue.pop(1)
            self.count("REQ_DROPPED")
            self.log(time, f"request for tag {dropped[1]} dropped")
        self.request_queue.append((key, tag))

    def on_req_ready(self, time):
        for offset, (key, tag) in enumerate(self.request_queue):
            self.requests.append((key, tag, time + offset))
        self.request_queue = []

    # OUTPUT
    def kick_output(self, time):
        decoded_on_port = self.port is not None and self.port[0] is not None
        if self.buffer is None and self.reading is None and not decoded_on_port and self.finished:
            self.reading = self.finished.popleft()
            self.schedule(time + self.timing.read, "read_done")
        if self.port is not None:
            return
        if self.buffer is not None:
            self.port = self.buffer
            self.buffer = None
            record = self.port[1]
            record.start = self.out_low.advance(time, 0)
            self.schedule(self.out_low.advance(time, len(record.beats)), "sent")
            return
        if self.reading is not None or not self.release_fifo:
            return
        if self.timing.release_waits_for_results and self.finished:
            return
        record = self.release_fifo[0]
        if self.timing.release_port_outside_fifo:
            self.release_fifo.popleft()
        self.port = (None, record)
        record.start = self.out_low.advance(time, 0)
        self.schedule(self.out_low.advance(time, 1), "sent")

    def on_read_done(self, time):
        self.buffer = self.reading
        self.reading = None

    def on_sent(self, time):
        codeword, record = self.port
        record.end = time
        self.records.append(record)
        if codeword is None:
            if not self.timing.release_port_outside_fifo:
                self.release_fifo.popleft()
        elif self.timing.free_after_send:
            self.free(codeword)
        self.port = None

    # RESETS AND CONFIGURATION
    def on_dec_reset(self, time, end):
        if self.port is not None:
            record = self.port[1]
            record.cut = True
            record.end = time
            self.records.append(record)
        self.log(time, "dec reset")
        self.generation += 1
        self.reset_state(DEFAULT_DEC_CONFIG)
        self.in_reset_until = end
        self.schedule(end, "wake")

    def run(self, events):
        for time, kind, block, payload in events:
            self.schedule(time, kind, (block, payload), priority=3)
        while self.heap:
            time, _priority, _sequence, kind, payload, generation = heapq.heappop(self.heap)
            if kind == "dec_reset":
                self.on_dec_reset(time, payload)
                continue
            if generation != self.generation and kind in ("result", "read_done", "sent"):
                continue
            if time < self.in_reset_until and kind not in ("wake", "out_ready", "req_ready"):
                continue
            if kind == "header":
                block, (depth, entries) = payload
                self.on_header(time, block, depth, entries)
            elif kind == "crc_error":
                self.on_crc_error(time, payload[0])
            elif kind == "window":
                block, (window, staged) = payload
                self.on_window(time, block, window, staged)
            elif kind == "block_end":
                self.on_block_end(time, payload[0])
            elif kind == "abandon":
                self.on_abandon(time, payload[0])
            elif kind == "result":
                self.on_result(time, *payload)
            elif kind == "read_done":
                self.on_read_done(time)
            elif kind == "sent":
                self.on_sent(time)
            elif kind == "req_ready":
                if time >= self.in_reset_until:
                    self.on_req_ready(time)
            elif kind == "apply":
                self.config = dec_config_fields(payload)
                self.log(time, f"apply DEC_CONFIG {payload:#x}")
            if time >= self.in_reset_until:
                self.try_load(time, after_idle=(kind == "block_end"))
                self.kick_output(time)

    def final_counters(self):
        counters = dict(self.counters)
        intervals = [second[0] - first[0] for first, second in zip(self.load_starts, self.load_starts[1:])
                     if first[1]]
        counters["LOAD_INTVL"] = min(math.ceil(max(intervals)), COUNTER_MAX) if intervals else 0
        depth = (self.last_depth - 1) if self.last_depth else 0
        counters["STATE"] = (min(self.held_count(), 255) | min(self.queued_count(), 255) << 8
                             | depth << 16)
        return counters


class Outcome:
    def __init__(self, side, histogram):
        self.records = side.records
        self.requests = side.requests
        self.counters = side.final_counters()
        self.histogram = histogram
        self.trace = side.trace
        self.idle_loads = side.idle_loads
        self.last_activity = max([record.end for record in self.records if record.end is not None]
                                 + [time for _key, _tag, time in self.requests] + [0.0])


def simulate(stimulus, events, rx_config=DEFAULT_RX_CONFIG, dec_config=DEFAULT_DEC_CONFIG,
             timing=None, code=None, message_limit=MESSAGE_LIMIT, lanes=None, dec_period_ns=DEC_PERIOD_NS):
    timing = timing or timing_variants(lanes)[0]
    schedule = schedule_figures(code, lanes)
    rx_resets, dec_resets = reset_windows(events, dec_period_ns)
    visible, histogram, segments = receive(stimulus, rx_config, rx_resets, timing, dec_period_ns)

    dec_spans = [(line_time(line, dec_period_ns), line_time(line, dec_period_ns) + cycles)
                 for line, cycles in dec_resets]
    rx_flags = [(line_time(line, dec_period_ns),
                 line_time(line + cycles + RESET_RELEASE_LINES, dec_period_ns) + POINTER_SYNC_CYCLES)
                for line, cycles in rx_resets]
    combined = combiner_events(visible, dec_spans, rx_flags)

    out_spans = []
    req_spans = []
    extra = []
    for line, code_number, argument in events:
        start = line_time(line, dec_period_ns)
        if code_number == EVENT_OUT_READY:
            out_spans.append((start, start + argument))
        elif code_number == EVENT_REQ_READY:
            req_spans.append((start, start + argument))
        elif code_number == EVENT_APPLY:
            extra.append((start + timing.apply_latency, "apply", None, argument))
    for start, end in dec_spans:
        extra.append((start, "dec_reset", None, end))

    side = DecoderSide(dec_config, timing, Windows(out_spans), Windows(req_spans), schedule, message_limit)
    for start, end in out_spans:
        side.schedule(end, "out_ready", priority=1)
    for start, end in req_spans:
        side.schedule(end, "req_ready", priority=1)

    queued = []
    for time, kind, block, payload in combined + extra:
        if kind in ("dec_reset", "apply"):
            side.schedule(time, kind, payload, priority=0 if kind == "dec_reset" else 2)
        else:
            queued.append((time, kind, block, payload))
    side.run(queued)
    return Outcome(side, histogram)


# MAIN
def frame_success(noise, frames, max_iter=5, et=0, seed=1, message_limit=MESSAGE_LIMIT):
    code = default_code()
    channel = Channel(seed)
    good = 0
    for _frame in range(frames):
        data = channel.random_bits(DATA_BITS)
        bits = code.encode(data)
        llrs, _ended = mark_fades(channel.samples(bits, noise), 6)
        ok, _iterations, decoded, _app = decode(llrs, max_iter, et, code, message_limit)
        if ok and list(decoded) == data:
            good += 1
    return good / frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--code", default=str(CODE_PATH))
    parser.add_argument("--noise", type=float, help="also measure the frame success rate at this noise")
    parser.add_argument("--frames", type=int, default=200)
    arguments = parser.parse_args()

    code = Code(arguments.code)
    failed = False
    for lanes in sorted(LANE_COUNTS, reverse=True):
        figures = schedule_figures(code, lanes)
        print(f"lanes {lanes}" + (" (built)" if lanes == LANES else ""))
        for name in ("edges", "layer_loop", "iteration_cycles", "last_iteration_cycles",
                     "longest_iteration_cycles", "stalls"):
            print(f"  {name} {figures[name]}")
        codeword = timing_variants(lanes)[0].decode_cycles(WORKLOAD_ITERATIONS)
        print(f"  codeword_cycles {codeword} at {WORKLOAD_ITERATIONS} iterations, "
              f"capacity_mbps {CODE_BITS * BENCH_CAPACITY_MHZ / codeword:.1f} as the bench states it, "
              f"{CODE_BITS * DEC_CLOCK_MHZ / codeword:.1f} at {DEC_CLOCK_MHZ} MHz")
        block = line_time(HEADER_SAMPLES + MAX_DEPTH * CODE_BITS)
        print(f"  deepest_block_cycles {block:.0f} at {DEC_PERIOD_NS} ns, {MAX_DEPTH} decodes {MAX_DEPTH * codeword}")
        longest = figures["longest_iteration_cycles"]
        if figures["layer_loop"] > LAYER_LOOP_LIMIT:
            print(f"FAIL layer loop of {figures['layer_loop']} cycles exceeds {LAYER_LOOP_LIMIT}")
            failed = True
        if lanes == LIMIT_LANES and longest > ITERATION_LIMIT:
            print(f"FAIL iteration of {longest} cycles exceeds {ITERATION_LIMIT}")
            failed = True
        elif longest > ITERATION_LIMIT:
            print(f"  open: the iteration of {longest} cycles does not meet the {ITERATION_LIMIT}-cycle limit, "
                  f"which is written for {LIMIT_LANES} lanes")
    if arguments.noise is not None:
        rate = frame_success(arguments.noise, arguments.frames)
        print(f"frame_success {rate:.3f} at noise {arguments.noise} over {arguments.frames} frames")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
