#!/usr/bin/env python3

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ldec_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

HEADER_NOISE = 1.0
IDLE_LEVELS = (-4, -3, -2, 1, 2, 3)
TAIL_SAMPLES = 100
WORKLOAD_NOISE = 1.8
WORKLOAD_LINE_RATE_BLOCKS = 6      # D = 16 blocks back to back after the power window
WORKLOAD_WINDOW_DRAIN = 41000      # drain of the two-block workload run of release 1.3, dec_clk cycles
WORKLOAD_GAP_MARGIN = 1000         # quiet samples between the power window and the line-rate blocks
LINE_RATE_NOISE = 1.0
LINE_RATE_BLOCKS = 3
LINE_RATE_SETTLE_SAMPLES = 12100    # into the first line-rate block, past the last reset-configuration load
PROBE_NOISE = 2.0
PROBE_SEEDS = 2000
CLEAN_NOISE = 0.5
HEAVY_NOISE = 2.8
MIXED_SAMPLES = 26000
MIXED_DECODE_CYCLES = max(timing.decode_cycles(5) for timing in model.TIMING_VARIANTS)
MIXED_COPY_MARGIN = 3000
DRAIN_MARGIN = 3000

FLAG_FIGURES = 1
FLAG_COUNTERS = 2
FLAG_EVENTS = 4
FLAG_LINE_RATE = 8
FLAG_RESET_CONFIG = 16


def dec_config(max_iter=4, et=1, copy_limit=4, age_limit=128):
    return max_iter | et << 4 | copy_limit << 8 | age_limit << 16


class CaseError(Exception):
    pass


# STIMULUS BUILDER
class Case:
    def __init__(self, name, seed, rx_config=model.DEFAULT_RX_CONFIG, dec_config=model.DEFAULT_DEC_CONFIG,
                 figures=False, line_rate=False, both_arithmetics=True, reset_config=False):
        self.name = name
        self.channel = model.Channel(seed)
        self.code = model.default_code()
        self.rx_config = rx_config
        self.dec_config = dec_config
        self.figures = figures
        self.line_rate = line_rate
        self.reset_config = reset_config
        self.both_arithmetics = both_arithmetics
        self.lines = []
        self.events = []
        self.data = {}
        self.masked = set()

    def idle(self, count):
        for _index in range(count):
            self.lines.append(model.stimulus_line(self.channel.random.choice(IDLE_LEVELS)))

    def garbage(self, count, sof_at=None):
        for index, sample in enumerate(self.channel.garbage(count)):
            self.lines.append(model.stimulus_line(sample, index == sof_at))

    def codeword(self, tag, first, zero_data=False):
        if zero_data:
            self.data[tag] = [0] * model.DATA_BITS
        elif first or tag not in self.data:
            self.data[tag] = self.channel.random_bits(model.DATA_BITS)
        return self.code.encode(self.data[tag])

    def block(self, entries, noise=0.0, fades=(), flip_header_bit=None, truncate=None, zero_data=False):
        """Append one block; noise is one value or one per entry ("garbage" for random samples)."""
        depth = len(entries)
        noises = noise if isinstance(noise, (list, tuple)) else [noise] * depth
        header = model.header_word(depth, list(entries))
        if flip_header_bit is not None:
            header[flip_header_bit] ^= 1
        samples = self.channel.samples(header * model.HEADER_COPIES, HEADER_NOISE)

        streams = []
        for (tag, first), level in zip(entries, noises):
            bits = self.codeword(tag, first, zero_data)
            if level == "garbage":
                streams.append(self.channel.garbage(model.CODE_BITS))
            else:
                streams.append(self.channel.samples(bits, level))
        samples += [streams[k % depth][k // depth] for k in range(model.CODE_BITS * depth)]
        for start, length in fades:
            self.channel.fade(samples, start, length)
        if truncate is not None:
            samples = samples[:truncate]

        start = len(self.lines)
        for index, sample in enumerate(samples):
            self.lines.append(model.stimulus_line(sample, index == 0))
        return start

    def body_line(self, block_start, depth, fraction):
        return block_start + model.HEADER_SAMPLES + int(fraction * model.CODE_BITS * depth)

    def event(self, line, code, argument):
        self.events.append((line, code, argument))

    def finish(self):
        self.idle(TAIL_SAMPLES)
        self.events.sort()


# EXPECTED RESULTS
def merge_sequences(sequences, what):
    merged = []
    for sequence in sequences:
        position = 0
        for key, item in sequence:
            index = next((number for number, entry in enumerate(merged) if entry[0] == key), None)
            if index is None:
                merged.insert(position, [key, item])
                position += 1
                continue
            if index < position:
                raise CaseError(f"{what} {key} comes in another order in one timing variant")
            if merged[index][1] != item:
                raise CaseError(f"{what} {key} differs between timing variants")
            position = index + 1
    return merged


def expected(case, resets):
    # A case that starts on the reset configuration gets its own by an apply event.
    start_config = model.DEFAULT_DEC_CONFIG if case.reset_config else case.dec_config
    outcomes = []
    labels = []
    for timing in model.TIMING_VARIANTS:
        outcomes.append(model.simulate(case.lines, case.events, case.rx_config, start_config, timing))
        labels.append(timing.name)
    nominal = outcomes[0]

    # Every decode must give the same record with the proposed message limit.
    if case.both_arithmetics:
        bounded = model.simulate(case.lines, case.events, case.rx_config, start_config,
                                 model.TIMING_VARIANTS[0], message_limit=model.PROPOSED_MESSAGE_LIMIT)
        left = [(record.key, record.beats) for record in nominal.records]
        right = [(record.key, record.beats) for record in bounded.records]
        if left != right or nominal.counters != bounded.counters:
            raise CaseError(f"{case.name}: the message limit changes the records: "
                            + first_difference(left, right))

    # Records and requests must agree in every variant unless a reset is near.
    record_lists = []
    request_lists = []
    for outcome in outcomes:
        record_lists.append([(record.key, (tuple(record.beats), record.release, record.cut))
                             for record in outcome.records])
        request_lists.append([(key, tag) for key, tag, _time in outcome.requests])
    # Release records may pass decoded ones, so each kind is compared alone.
    if not resets:
        for label, records, requests in zip(labels, record_lists, request_lists):
            for release in (False, True):
                reference = [entry for entry in record_lists[0] if entry[1][1] == release]
                other = [entry for entry in records if entry[1][1] == release]
                if other != reference:
                    raise CaseError(f"{case.name}: records differ in variant {label}: "
                                    + first_difference(reference, other))
            if requests != request_lists[0]:
                raise CaseError(f"{case.name}: requests differ in variant {label}")

    complete = [[(key, (beats, release)) for key, (beats, release, cut) in records if not cut]
                for records in record_lists]
    decoded = merge_sequences([[entry for entry in records if not entry[1][1]] for records in complete],
                              "decoded record")
    released = merge_sequences([[entry for entry in records if entry[1][1]] for records in complete],
                               "release record")
    requests = merge_sequences([[(key, tag) for key, tag in requests] for requests in request_lists],
                               "request")
    present = [set(key for key, _item in records) for records in complete]
    requested = [set(key for key, _tag in requests) for requests in request_lists]

    times = {}
    for outcome in reversed(outcomes):
        for record in outcome.records:
            times[record.key] = record.end if record.end is not None else record.start
    ordered = sorted(decoded + released, key=lambda entry: (times[entry[0]], entry[0][0] == "decoded"))
    order_check = [entry[0] for entry in ordered if not entry[1][1]]
    if order_check != [entry[0] for entry in decoded]:
        ordered = decoded + released

    lines = []
    for key, (beats, release) in ordered:
        optional = not all(key in keys for keys in present)
        for index, beat in enumerate(beats):
            last = index == len(beats) - 1
            lines.append(beat | int(last) << 32 | int(optional) << 33 | int(release) << 34)
    request_lines = [tag | int(not all(key in keys for keys in requested)) << 8 for key, tag in requests]

    # Counters that any variant changes are not checked.
    counters = []
    masks = []
    for name in model.COUNTER_NAMES:
        values = set(outcome.counters[name] for outcome in outcomes)
        checked = len(values) == 1 and name not in case.masked and name != "LOAD_INTVL"
        if len(values) != 1 and not resets and name not in case.masked and name != "LOAD_INTVL":
            raise CaseError(f"{case.name}: counter {name} differs between variants: {sorted(values)}")
        counters.append(nominal.counters[name] if checked else 0)
        masks.append(0xFFFFFFFF if checked else 0)

    last_line_time = model.line_time(len(case.lines) - 1)
    finish = max(outcome.last_activity for outcome in outcomes)
    drain = int(math.ceil((max(finish - last_line_time, 0) + DRAIN_MARGIN) / 1000.0) * 1000)
    return {
        "records": lines,
        "requests": request_lines,
        "counters": counters,
        "masks": masks,
        "drain": drain,
        "nominal": nominal,
        "outcomes": outcomes,
    }


def first_difference(reference, other):
    for index, (left, right) in enumerate(zip(reference, other)):
        if left != right:
            return f"entry {index}: {left[0]} against {right[0]}"
    return f"lengths {len(reference)} and {len(other)}"


def rereadable_sof(case, line):
    """Whether a reader restarting at RXBUF word 0 at this line would find an rx_sof written before it."""
    rx_resets, _dec_resets = model.reset_windows(case.events)
    _visible, _histogram, segments = model.receive(case.lines, case.rx_config, rx_resets, model.TIMING_VARIANTS[0])
    written = model.write_pointer_at(line, segments)
    distance = written % 1024
    if distance > 480:
        return False
    first = next((start for start, end in segments if start <= line < end), 0)
    oldest = first + model.WORD_SAMPLES * (written - distance)
    return any(case.lines[index] & 8 for index in range(oldest, line))


def record_end_line(case, tag, until):
    """Latest line, over the timing variants, by which the decoded record of tag has left."""
    lines = case.lines[:until]
    events = [event for event in case.events if event[0] < until]
    latest = 0
    for timing in model.TIMING_VARIANTS:
        outcome = model.simulate(lines, events, case.rx_config, case.dec_config, timing)
        ends = [record.end for record in outcome.records
                if not record.release and record.end is not None and record.beats[0] & 0xFF == tag]
        if not ends:
            raise CaseError(f"{case.name}: tag {tag} leaves no decoded record before line {until}")
        latest = max(latest, math.ceil(max(ends) * model.DEC_PERIOD_NS / model.RX_PERIOD_NS))
    return latest


# FILES
def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case):
    resets = any(code in (model.EVENT_DEC_RESET, model.EVENT_RX_RESET, model.EVENT_ALL_RESETS)
                 for _line, code, _argument in case.events)
    result = expected(case, resets)
    flags = FLAG_COUNTERS | (FLAG_FIGURES if case.figures else 0) | (FLAG_EVENTS if case.events else 0)
    flags |= FLAG_LINE_RATE if case.line_rate else 0
    flags |= FLAG_RESET_CONFIG if case.reset_config else 0
    meta = [len(case.lines), len(result["records"]), len(result["requests"]), case.rx_config,
            case.dec_config, flags, 3 * len(case.events), result["drain"]]
    counter_lines = []
    for value, mask in zip(result["counters"], result["masks"]):
        counter_lines += [value, mask]
    event_lines = []
    for line, code, argument in case.events:
        event_lines += [line, code, argument]
    files = {
        "README.txt": "Generated by model/make_cases.py (python3 model/make_cases.py); do not edit.\n",
        "meta.hex": hex_lines(meta, 8),
        "stimulus.hex": hex_lines(case.lines, 2),
        "records.hex": hex_lines(result["records"], 9),
        "requests.hex": hex_lines(result["requests"], 3),
        "counters.hex": hex_lines(counter_lines, 8),
        "events.hex": hex_lines(event_lines, 8),
    }
    return files, result


# RUNS
RUNS = []


def run(function):
    RUNS.append(function)
    return function


@run
def depths_fades():
    case = Case("depths_fades", 202)
    tag = 0
    for depth in (1, 1, 2, 5, 16, 1):
        entries = [((tag + index) % 256, 1) for index in range(depth)]
        tag += depth
        case.block(entries, noise=1.4)

    # The fades part keeps its own seed, so its samples are those it had as
    # a run of its own. Its tags start at 40, clear of the depths part.
    case.channel = model.Channel(404)
    body = model.HEADER_SAMPLES
    case.block([(41, 1), (42, 1), (43, 1), (44, 1)], noise=1.2,
               fades=[(200, 156), (body + 100, 12), (body + 900, 40), (body + 2000, 8)])
    case.block([(45, 1), (46, 1), (47, 1), (48, 1)], noise=1.0, fades=[(body, 4 * model.CODE_BITS)])
    case.block([(49, 1), (50, 1), (51, 1), (52, 1)], noise=1.0, fades=[(body + 1000, 120)])
    case.idle(1000)
    case.block([(45, 0), (46, 0), (47, 0), (48, 0)], noise=1.0)

    # ZERO-COLUMN BLOCK
    # Column 21 shares a layer with each of 39, 43 and 47, and those three get
    # their last messages after column 21's last write. With all four erased,
    # column 21 is the only one left at zero after iteration 1, so the decode
    # needs exactly two iterations and a stale zero flag passes it in one.
    columns = (21, 39, 43, 47)
    case.block([(32, 1)], fades=[(body + model.Z * column, model.Z) for column in columns], zero_data=True)
    case.finish()
    return case


@run
def crc():
    case = Case("crc", 606, dec_config=dec_config(age_limit=47))
    case.block([(1, 1), (2, 1)], noise=1.0)
    case.block([(3, 1), (4, 1)], noise=1.0, flip_header_bit=40)
    case.idle(300)
    cut = model.HEADER_SAMPLES + 900
    case.block([(5, 1), (6, 1)], noise=1.0, truncate=cut)
    case.block([(7, 1), (8, 1)], noise=1.0)
    case.garbage(1500)
    case.garbage(1200, sof_at=200)
    case.idle(200)
    case.block([(9, 1)], noise=1.0)

    # A held codeword ages by 16 at each failed header and leaves at the
    # third, so the copy that follows is new.
    case.block([(30, 1)], noise=HEAVY_NOISE)
    case.idle(2500)
    for tag in (31, 32, 33):
        case.block([(tag, 1)], noise=1.0, flip_header_bit=40, truncate=model.HEADER_SAMPLES)
        case.idle(100)
    case.block([(30, 0)], noise=CLEAN_NOISE)
    case.finish()
    return case


@run
def ahb():
    case = Case("ahb", 1010)
    case.masked.add("ITER_CYCLES")
    for tag in (0x10, 0x12, 0x14):
        case.block([(tag, 1), (tag + 1, 1)], noise=0.8)
    case.finish()
    return case

@run
def workload():
    case = Case("workload", 101, dec_config=dec_config(max_iter=5, et=0), figures=True, line_rate=True,
                both_arithmetics=False)
    for first_tag in (0, 16):
        case.block([(first_tag + index, 1) for index in range(16)], noise=WORKLOAD_NOISE)

    # POWER WINDOW
    # The two blocks and their tail keep the samples of the release 1.3 run,
    # and its drain becomes the bench's own drain value 0, so that a power
    # window over them sees the same activity. The window ends
    # WORKLOAD_WINDOW_DRAIN cycles after the tail, and the quiet samples run
    # past it.
    case.idle(TAIL_SAMPLES)
    quiet = math.ceil(WORKLOAD_WINDOW_DRAIN * model.DEC_PERIOD_NS / model.RX_PERIOD_NS) + WORKLOAD_GAP_MARGIN
    case.lines += [model.stimulus_line(0)] * quiet

    # LINE-RATE BLOCKS
    case.channel = model.Channel(1301)
    for block in range(WORKLOAD_LINE_RATE_BLOCKS):
        first_tag = 32 + 16 * block
        case.block([(first_tag + index, 1) for index in range(16)], noise=LINE_RATE_NOISE)
    case.finish()
    return case


# FAILED DECODES AT LINE RATE
# Two codewords of every block fail, so the decoded records leave gaps that
# an idle decoder would also leave. The first two are held and requested,
# the next two are released with the budget of 2 full. The third block
# reuses tag 3 for a new codeword, so that header releases the held one and
# the new one decodes later under the same tag. Its own failures are held
# again in the room that the release makes.
FAILURE_BLOCKS = (
    (0, (3, 10), ()),
    (16, (5, 12), ()),
    (32, (7, 14), ((9, 3),)),
)


@run
def workload_failures():
    case = Case("workload_failures", 1414, dec_config=dec_config(max_iter=5, et=0), line_rate=True)
    for first_tag, failing, reused in FAILURE_BLOCKS:
        entries = [(first_tag + index, 1) for index in range(model.MAX_DEPTH)]
        for entry, tag in reused:
            entries[entry] = (tag, 1)
        noise = ["garbage" if index in failing else LINE_RATE_NOISE for index in range(model.MAX_DEPTH)]
        case.block(entries, noise=noise)
    case.finish()
    return case


@run
def line_rate(blocks=None):
    # The committed case opens with a block of random samples on the reset
    # configuration, so that every decode runs the reset max_iter while the
    # next block comes in at the line rate. Its tags are those of the second
    # line-rate block, whose header releases the two that are held. The
    # written configuration is applied once the last of them has loaded.
    reset_block = blocks is None
    case = Case("line_rate", 1313, dec_config=dec_config(max_iter=2, et=0), line_rate=True,
                reset_config=reset_block)
    if reset_block:
        channel = case.channel
        case.channel = model.Channel(2626)
        case.block([(16 + index, 1) for index in range(16)], noise="garbage")
        case.channel = channel
    first_block = len(case.lines)
    for block in range(blocks or LINE_RATE_BLOCKS):
        case.block([((16 * block + index) % 256, 1) for index in range(16)], noise=LINE_RATE_NOISE)
    if reset_block:
        settled = first_block + LINE_RATE_SETTLE_SAMPLES
        case.event(settled, model.EVENT_RESET_CONFIG_END, 0)
        case.event(settled + 1, model.EVENT_APPLY, case.dec_config)
    case.finish()
    return case


@run
def copies():
    # The failing copies were chosen at five iterations.
    case = Case("copies", 303, dec_config=dec_config(max_iter=5, copy_limit=2, age_limit=6))
    case.block([(1, 1)], noise=HEAVY_NOISE)
    case.block([(2, 1)], noise=CLEAN_NOISE)
    case.block([(3, 1)], noise=CLEAN_NOISE)
    case.block([(4, 1), (1, 0)], noise=CLEAN_NOISE)
    case.block([(10, 1), (11, 1), (12, 1), (13, 1)], noise=HEAVY_NOISE)
    case.block([(14, 1), (13, 0), (15, 1), (16, 1)], noise=CLEAN_NOISE)
    case.idle(1000)
    case.block([(10, 0), (11, 0)], noise=[CLEAN_NOISE, "garbage"])
    case.idle(2000)
    case.block([(12, 1)], noise=CLEAN_NOISE)
    case.block([(20, 1), (21, 1), (22, 1), (23, 1)], noise=CLEAN_NOISE)

    # Every second entry of a tag in one header is a late copy: after a
    # pinned copy, after a new codeword, and with the first-copy bit set.
    case.block([(26, 1)], noise=HEAVY_NOISE)
    case.idle(2500)
    case.block([(26, 0), (26, 1), (27, 1), (27, 0), (28, 1), (28, 1)], noise=CLEAN_NOISE)

    # A noisy copy of a held codeword leaves the combined LLRs unsaturated,
    # and this one fails in the last iteration, so a single wrong bit of the
    # combine or of the stored word turns the release into a decode.
    case.block([(30, 1)], noise=HEAVY_NOISE)
    case.idle(2700)
    case.block([(30, 0)], noise=1.9)
    case.finish()
    return case


@run
def backpressure():
    case = Case("backpressure", 505, dec_config=dec_config(max_iter=1))
    window = 5750

    # Nine failures at D = 9 with req_ready low: the queue holds eight.
    start = case.block([(100 + index, 1) for index in range(9)], noise="garbage")
    end = start + model.HEADER_SAMPLES + 9 * model.CODE_BITS
    case.event(end - 200, model.EVENT_REQ_READY, 8000)

    # D = 1 with both ports blocked in mid-block.
    case.block([(40, 1)], noise=CLEAN_NOISE)
    case.block([(41, 1)], noise=CLEAN_NOISE)
    start = case.block([(42, 1)], noise="garbage")
    case.event(case.body_line(start, 1, 0.5), model.EVENT_OUT_READY, window)
    case.event(case.body_line(start, 1, 0.5), model.EVENT_REQ_READY, window)
    case.block([(43, 1)], noise=CLEAN_NOISE)

    # D = 16: the first block reuses every held tag, the second is blocked
    # while the first decodes.
    reused = [(100 + index, 1) for index in range(9)] + [(42, 1)]
    fresh = [(50 + index, 1) for index in range(6)]
    case.block(reused + fresh, noise=["garbage"] + [CLEAN_NOISE] * 15)
    start = case.block([(60 + index, 1) for index in range(16)], noise=CLEAN_NOISE)
    case.event(start, model.EVENT_OUT_READY, window)
    case.event(start, model.EVENT_REQ_READY, window)
    case.finish()
    return case


# DEC_RST_N BEHIND AN OLD BLOCK
# rx_rst_n and dec_rst_n together restart the writer and the reader at word
# 0. Once the record of tag 20 has left, dec_rst_n alone falls with that block
# still in the RXBUF words behind the write pointer, where a reader that
# restarted at word 0 would find it and send it again. Tag 21 follows the
# reset. The stretch runs on the reset configuration and keeps a channel of
# its own, so the run's own blocks that follow keep their samples.
OLD_BLOCK_LEAD = 100
OLD_BLOCK_MARGIN = 100
NEW_BLOCK_GAP = 2000


def dec_reset_behind_block(case):
    channel = case.channel
    case.channel = model.Channel(7070)
    case.event(0, model.EVENT_RX_RESET, 4)
    case.event(0, model.EVENT_DEC_RESET, 4)
    case.idle(OLD_BLOCK_LEAD)
    case.block([(20, 1)], noise=CLEAN_NOISE)
    case.idle(1500)
    reset_line = record_end_line(case, 20, len(case.lines)) + OLD_BLOCK_MARGIN
    if reset_line >= len(case.lines):
        raise CaseError(f"{case.name}: the record of tag 20 leaves too late for the reset at line {reset_line}")
    del case.lines[reset_line:]
    case.event(reset_line, model.EVENT_DEC_RESET, 4)
    if not rereadable_sof(case, reset_line):
        raise CaseError(f"{case.name}: the reset at line {reset_line} has no old rx_sof behind the write pointer")
    case.idle(NEW_BLOCK_GAP)
    case.block([(21, 1)], noise=CLEAN_NOISE)
    case.idle(1500)
    apply_line = record_end_line(case, 21, len(case.lines)) + OLD_BLOCK_MARGIN
    del case.lines[apply_line:]
    case.event(apply_line, model.EVENT_APPLY, case.dec_config)
    case.idle(300)
    case.channel = channel


@run
def reset_dec():
    case = Case("reset_dec", 707, dec_config=dec_config(max_iter=3, copy_limit=1))
    case.masked.add("ABANDONED")
    dec_reset_behind_block(case)
    case.block([(1, 1), (2, 1), (3, 1), (4, 1)], noise=["garbage", CLEAN_NOISE, CLEAN_NOISE, CLEAN_NOISE])
    start = case.block([(5, 1), (6, 1), (7, 1), (8, 1)], noise=CLEAN_NOISE)
    case.event(start + model.HEADER_SAMPLES + 1100, model.EVENT_DEC_RESET, 4)
    case.idle(300)
    case.block([(9, 1), (10, 1), (11, 1), (12, 1)], noise=CLEAN_NOISE)
    case.block([(13, 1), (14, 1), (15, 1), (16, 1)], noise=["garbage", CLEAN_NOISE, CLEAN_NOISE, CLEAN_NOISE])
    case.finish()
    return case


@run
def reset_rx():
    case = Case("reset_rx", 808)
    case.block([(1, 1), (2, 1)], noise=[HEAVY_NOISE, CLEAN_NOISE])
    start = case.block([(3, 1), (4, 1)], noise=CLEAN_NOISE)
    case.event(case.body_line(start, 2, 0.5), model.EVENT_RX_RESET, 4)
    case.idle(300)
    case.block([(5, 1), (1, 0)], noise=CLEAN_NOISE)
    case.block([(3, 1)], noise=CLEAN_NOISE)
    case.finish()
    return case


def iteration_seed(tags, iterations, first_seed):
    """Channel seed whose block of these new tags decodes entry i in exactly iterations[i]."""
    fade_min = model.rx_config_fade_min(model.DEFAULT_RX_CONFIG)
    for seed in range(first_seed, first_seed + PROBE_SEEDS):
        probe = Case("probe", seed)
        probe.block([(tag, 1) for tag in tags], noise=PROBE_NOISE)
        llrs, _ended = model.mark_fades([model.sample_value(line) for line in probe.lines], fade_min)
        body = llrs[model.HEADER_SAMPLES:]
        found = []
        for entry, tag in enumerate(tags):
            ok, count, data_bits = model.decode_cached(body[entry::len(tags)], 15, 1)
            found.append(ok and list(data_bits) == probe.data[tag] and count == iterations[entry])
        if all(found):
            return seed
    raise CaseError(f"no seed from {first_seed} decodes tags {tags} in {iterations} iterations")


def iteration_probe(case, tags, iterations, first_seed, idle):
    """Append a block whose decodes show the max_iter in use, then idle on the same channel."""
    channel = case.channel
    case.channel = model.Channel(iteration_seed(tags, iterations, first_seed))
    case.block([(tag, 1) for tag in tags], noise=PROBE_NOISE)
    case.idle(idle)
    case.channel = channel


# The bench replays this block, the last of its case, in a sweep of hresetn
# over an apply. It is a clean D = 1 codeword with no two weak samples in a
# row, so no fade_min from 2 up erases any of its samples or counts a fade.
def sweep_block(case, tag, first_seed):
    for seed in range(first_seed, first_seed + PROBE_SEEDS):
        probe = Case("probe", seed)
        probe.block([(tag, 1)], noise=CLEAN_NOISE)
        weak = [model.is_weak(model.sample_value(line)) for line in probe.lines]
        if not any(first and second for first, second in zip(weak, weak[1:])):
            break
    else:
        raise CaseError(f"no seed from {first_seed} gives a block of tag {tag} without two weak samples in a row")
    channel = case.channel
    case.channel = model.Channel(seed)
    case.block([(tag, 1)], noise=CLEAN_NOISE)
    case.channel = channel


@run
def reset_all():
    case = Case("reset_all", 909, dec_config=dec_config(max_iter=5))
    case.masked.add("ABANDONED")
    case.block([(1, 1), (2, 1)], noise=CLEAN_NOISE)
    start = case.block([(3, 1), (4, 1)], noise=CLEAN_NOISE)
    shortest = max(4 * model.DEC_PERIOD_NS, 4 * model.RX_PERIOD_NS, 4 * model.HCLK_PERIOD_NS)
    case.event(case.body_line(start, 2, 0.8), model.EVENT_ALL_RESETS, math.ceil(shortest))
    case.idle(300)

    # RESET VALUE OF MAX_ITER
    # Each probe block holds a codeword that needs five iterations and, where
    # the decoder runs four, one that needs exactly four. After both resets
    # the first fails and is held. Five is applied again before hresetn
    # alone, which leaves the decoder at five, and before dec_rst_n alone,
    # which takes it back to four.
    iteration_probe(case, (20, 21), (5, 4), 5000, 2000)
    case.event(len(case.lines) - 200, model.EVENT_APPLY, case.dec_config)
    start = case.block([(5, 1), (6, 1)], noise=CLEAN_NOISE)
    case.event(case.body_line(start, 2, 0.5), model.EVENT_AHB_RESET, 4)
    iteration_probe(case, (22,), (5,), 5000, 300)
    case.block([(7, 1)], noise=CLEAN_NOISE)
    case.idle(1500)
    case.event(len(case.lines) - 1000, model.EVENT_APPLY, case.dec_config)
    case.event(len(case.lines) - 200, model.EVENT_DEC_RESET, 4)
    iteration_probe(case, (24, 25), (5, 4), 5000, 0)
    case.idle(300)
    sweep_block(case, 30, 9090)
    case.finish()
    return case


@run
def budget():
    case = Case("budget", 1111, dec_config=dec_config(max_iter=1, age_limit=255))

    # D = 16, every codeword fails: two are held, the rest released.
    case.block([(index, 1) for index in range(16)], noise="garbage")
    case.idle(4400)

    # Held codewords up to the D = 1 budget of 20.
    tag = 20
    for _block in range(5):
        case.block([(tag + index, 1) for index in range(3)], noise="garbage")
        tag += 3
    for _block in range(3):
        case.block([(tag, 1)], noise="garbage")
        tag += 1

    # With 20 held, a new codeword still decodes.
    case.block([(tag, 1)], noise=CLEAN_NOISE)
    case.idle(700)

    # The budget follows the depth of the last header, so 20 held codewords
    # leave too few pages for D = 2. Entry 0 is dropped at page group 4, and
    # entry 1 fails and is released.
    case.block([(tag + 1, 1), (tag + 2, 1)], noise=[CLEAN_NOISE, "garbage"])
    case.idle(500)

    # Every held codeword ages out at one header while the stream is blocked.
    start = case.block([(tag + 3, 1)], noise=CLEAN_NOISE)
    case.event(start + model.HEADER_SAMPLES + model.CODE_BITS - 200, model.EVENT_OUT_READY, 9000)
    case.event(case.body_line(start, 1, 0.5), model.EVENT_APPLY, dec_config(max_iter=1, age_limit=0))
    case.idle(800)
    case.block([(tag + 4, 1)], noise=CLEAN_NOISE)
    case.finish()
    return case


@run
def mixed_random():
    for attempt in range(50):
        case = random_mix(1212 + attempt)
        try:
            case_files(case)
            return case
        except CaseError:
            continue
    raise CaseError("mixed_random: no race-free mix found")


def random_mix(seed):
    case = Case("mixed_random", seed)
    rng = random.Random(seed)
    decoder_free = 0.0
    finish = {}
    pending = []
    tag = 0
    while len(case.lines) < MIXED_SAMPLES:
        depth = rng.choice((1, 2, 3, 4, 6, 8))
        entries = []
        noises = []
        header_time = model.line_time(len(case.lines) + model.HEADER_SAMPLES)
        ready = [item for item in pending if item[1] + MIXED_COPY_MARGIN < header_time]
        for _index in range(depth):
            if ready and rng.random() < 0.5:
                copy_tag = ready.pop(0)[0]
                pending = [item for item in pending if item[0] != copy_tag]
                entries.append((copy_tag, 0))
                noises.append(CLEAN_NOISE)
                continue
            quality = rng.random()
            entries.append((tag, 1))
            if quality < 0.1:
                noises.append(HEAVY_NOISE)
                pending.append([tag, None])
            elif quality < 0.35:
                noises.append(1.3)
            else:
                noises.append(CLEAN_NOISE)
            tag = (tag + 1) % 256
        fades = []
        for _fade in range(rng.randrange(3)):
            length = rng.randrange(6, 60)
            fades.append((model.HEADER_SAMPLES + rng.randrange(model.CODE_BITS * depth - length), length))
        start = case.block(entries, noise=noises, fades=fades)
        end_time = model.line_time(start + model.HEADER_SAMPLES + model.CODE_BITS * depth)
        for tag_entry, _first in entries:
            decoder_free = max(decoder_free, end_time) + MIXED_DECODE_CYCLES
            finish[tag_entry] = decoder_free
        for item in pending:
            if item[1] is None:
                item[1] = finish[item[0]]
        if rng.random() < 0.3:
            case.idle(rng.randrange(100, 1500))
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail when a committed case differs")
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("--only", action="append", help="run name (repeatable)")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--blocks", type=int, help="D = 16 blocks of the line_rate run, written with --only line_rate")
    arguments = parser.parse_args()
    if arguments.blocks and (arguments.check or arguments.only != ["line_rate"]):
        parser.error("--blocks goes with --only line_rate and without --check")

    folder = Path(arguments.cases)
    stale = []
    total_lines = 0
    total_cycles = 0.0
    for function in RUNS:
        if arguments.only and function.__name__ not in arguments.only:
            continue
        case = function(arguments.blocks) if arguments.blocks else function()
        try:
            files, result = case_files(case)
        except CaseError as error:
            print(f"FAIL {error}")
            return 1
        nominal = result["nominal"]
        optional = sum(1 for line in result["records"] if line >> 33 & 1 and line >> 32 & 1)
        records = sum(1 for line in result["records"] if line >> 32 & 1)
        masked = [name for name, mask in zip(model.COUNTER_NAMES, result["masks"]) if not mask]
        total_lines += len(case.lines)
        total_cycles += model.line_time(len(case.lines)) + result["drain"]
        print(f"{case.name}: {len(case.lines)} samples, {records} records ({optional} optional), "
              f"{len(result['requests'])} requests, drain {result['drain']}, unchecked {' '.join(masked)}")
        if arguments.verbose:
            for time, text in nominal.trace:
                print(f"    {time:10.0f} {text}")
            print("    counters " + " ".join(f"{name}={nominal.counters[name]}" for name in model.COUNTER_NAMES))
        target = folder / case.name
        if arguments.check:
            for name, text in files.items():
                path = target / name
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            continue
        target.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (target / name).write_text(text)
    print(f"total {total_lines} samples, {total_cycles * model.DEC_PERIOD_NS / 1e6:.2f} ms simulated")
    if stale:
        for path in stale:
            print(f"FAIL out of date: {path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
