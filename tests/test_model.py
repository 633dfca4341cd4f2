import functools
import json
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import check_code  # noqa: E402
import ldec_model as model  # noqa: E402
import make_cases  # noqa: E402

CASE_FILES = ("README.txt", "meta.hex", "stimulus.hex", "records.hex", "requests.hex", "counters.hex", "events.hex")
SPEC_BUDGET = [20, 19, 17, 16, 15, 14, 13, 12, 10, 9, 8, 7, 6, 5, 3, 2]


def run_script(*arguments):
    return subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)


def random_word(seed):
    rng = random.Random(seed)
    data = [rng.getrandbits(1) for _bit in range(model.DATA_BITS)]
    return data, model.default_code().encode(data)


# CODE
def test_code_check_passes():
    result = run_script("model/check_code.py", "model/code.json")
    assert result.returncode == 0, result.stdout
    assert "code check passed" in result.stdout


def test_code_check_fails_on_four_cycle():
    result = run_script("model/check_code.py", "tests/cases/code_four_cycle.json")
    assert result.returncode == 1
    assert "FAIL girth 4" in result.stdout


def test_schedule_figures():
    figures = model.schedule_figures(lanes=16)
    assert figures["edges"] == 133
    assert figures["layer_loop"] == 8
    assert figures["iteration_cycles"] == 229
    assert figures["last_iteration_cycles"] == 239
    assert figures["stalls"] == 0
    code = check_code.json.loads((ROOT / "model" / "code.json").read_text())
    assert check_code.schedule_cycles(code) == (figures["iteration_cycles"], 0)


def test_lane_counts_against_the_limits():
    wide = model.schedule_figures(lanes=16)
    assert wide["longest_iteration_cycles"] <= model.ITERATION_LIMIT == 280
    assert wide["layer_loop"] <= model.LAYER_LOOP_LIMIT == 9
    narrow = model.schedule_figures(lanes=8)
    assert (narrow["iteration_cycles"], narrow["last_iteration_cycles"]) == (362, 372)
    assert narrow["stalls"] == 0
    assert model.schedule_figures()["lanes"] == model.LANES == 8
    with pytest.raises(ValueError):
        model.schedule_figures(lanes=4)


def test_timing_follows_the_lane_count():
    for lanes, iteration, codeword in ((16, 229, 1231), (8, 362, 1896)):
        nominal = model.timing_variants(lanes)[0]
        assert nominal.iteration == iteration
        assert nominal.decode_cycles(5) == codeword
    assert model.TIMING_VARIANTS == model.timing_variants(8)


def test_model_prints_figures():
    result = run_script("model/ldec_model.py")
    assert result.returncode == 0, result.stdout
    wide, narrow = result.stdout.split("lanes 8")
    assert "iteration_cycles 229" in wide and "FAIL" not in wide
    assert "iteration_cycles 362" in narrow and "last_iteration_cycles 372" in narrow
    assert "open: the iteration of 372 cycles" in narrow
    assert "layer_loop 8" in narrow


def test_model_fails_on_long_iteration(tmp_path):
    code = check_code.json.loads((ROOT / "model" / "code.json").read_text())
    code["layer_order"] = [edges[::-1] for edges in code["layer_order"]]
    path = tmp_path / "reversed.json"
    path.write_text(check_code.json.dumps(code))
    figures = model.schedule_figures(model.Code(path), lanes=16)
    assert figures["stalls"] > 0
    assert check_code.schedule_cycles(code)[0] == figures["iteration_cycles"]
    result = run_script("model/ldec_model.py", "--code", str(path))
    assert result.returncode == 1
    assert "FAIL iteration of" in result.stdout


# ENCODER
@pytest.mark.parametrize("seed", range(5))
def test_encoder_is_systematic_with_zero_syndrome(seed):
    data, bits = random_word(seed)
    assert bits[:model.DATA_BITS] == data
    assert not any(model.default_code().syndrome(bits))
    bits[100] ^= 1
    assert any(model.default_code().syndrome(bits))


# DECODER
def test_clean_word_passes_in_one_iteration():
    data, bits = random_word(11)
    llrs = [-7 if bit else 7 for bit in bits]
    ok, iterations, decoded, app = model.decode(llrs, 5, 1)
    assert (ok, iterations, decoded) == (True, 1, data)
    assert all(abs(value) <= model.APP_LIMIT for value in app)


def test_errors_are_corrected():
    data, bits = random_word(12)
    llrs = [-5 if bit else 5 for bit in bits]
    for position in (3, 200, 401, 650, 760):
        llrs[position] = 1 if bits[position] else -1
    ok, _iterations, decoded, _app = model.decode(llrs, 5, 1)
    assert ok and decoded == data


def test_erased_word_fails_instead_of_decoding_zeros():
    ok, iterations, decoded, app = model.decode([0] * model.CODE_BITS, 5, 1)
    assert not ok
    assert iterations == 5
    assert not any(app)


def test_message_limit_keeps_a_clean_word_through_five_iterations():
    data, bits = random_word(13)
    llrs = [-7 if bit else 7 for bit in bits]
    assert model.MESSAGE_LIMIT == 31
    ok, iterations, decoded, _app = model.decode(llrs, 5, 0)
    assert (ok, iterations) == (True, 5) and decoded == data
    ok, iterations, _decoded, _app = model.decode(llrs, 5, 0, message_limit=None)
    assert (ok, iterations) == (False, 5)


def test_message_record_layout():
    word = model.message_record(5, 9, 3, [1, 0, 1] + [0] * 8)
    assert word & 0x7F == 5
    assert (word >> 7) & 0x7F == 9
    assert (word >> 14) & 0xF == 3
    assert (word >> 18) & 0xFFF == 0b101
    assert word >> 30 == 0


# HEADER AND BLOCK
def test_crc8_check_value():
    bits = []
    for byte in b"123456789":
        bits += model.to_bits(byte, 8)
    assert model.crc8(bits) == 0xF4


def test_header_word_round_trip():
    entries = [(0x5A, 1), (0x01, 0), (0xFF, 1)]
    word = model.header_word(3, entries)
    assert len(word) == model.HEADER_BITS
    assert word[0:4] == [0, 0, 1, 0]
    assert not any(word[4 + 9 * 3:148])
    assert model.parse_header(word) == (3, entries)
    word[60] ^= 1
    assert model.parse_header(word) is None


def test_interleaver_order():
    codewords = [[(index, bit) for bit in range(model.CODE_BITS)] for index in range(5)]
    body = model.interleave(codewords)
    for sample in (0, 1, 4, 5, 3839):
        assert body[sample] == (sample % 5, sample // 5)


def test_block_layout():
    entries = [(9, 1), (10, 0)]
    codewords = [random_word(seed)[1] for seed in (1, 2)]
    bits = model.block_bits(entries, codewords)
    header = model.header_word(2, entries)
    assert len(bits) == model.HEADER_SAMPLES + 2 * model.CODE_BITS
    assert bits[:model.HEADER_SAMPLES] == header * 4
    assert bits[model.HEADER_SAMPLES + 7] == codewords[1][3]


def test_held_budget_table():
    assert [model.held_budget(depth) for depth in range(1, 17)] == SPEC_BUDGET


# RECEIVE UNIT
def test_fades_are_erased_and_counted():
    strong = [3] * 4
    samples = strong + [0, -1] * 3 + strong + [0] * 5 + strong + [-1] * 40 + strong + [0] * 9
    llrs, ended = model.mark_fades(samples, 6)
    assert llrs[4:10] == [0] * 6
    assert llrs[14:19] == [1] * 5
    assert llrs[23:63] == [0] * 40
    assert llrs[-9:] == [0] * 9
    assert ended == [6, 40]
    assert [model.histogram_bin(length) for length in ended] == [2, 5]
    assert model.histogram_bin(100000) == 15


def test_config_fields():
    assert model.rx_config_fade_min(0) == 2
    fields = model.dec_config_fields(model.DEFAULT_DEC_CONFIG)
    assert fields == {"max_iter": 4, "et": 1, "copy_limit": 4, "age_limit": 128}
    assert model.dec_config_fields(0)["max_iter"] == 1


# LIFECYCLE
def outcome(case):
    case.finish()
    return model.simulate(case.lines, case.events, case.rx_config, case.dec_config)


def test_copy_combines_into_held_codeword():
    case = make_cases.Case("unit", 1)
    case.block([(7, 1)], noise=make_cases.HEAVY_NOISE)
    case.idle(1000)
    case.block([(8, 1), (7, 0)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    assert [tag for _key, tag, _time in result.requests] == [7]
    statuses = [record.beats[0] for record in result.records]
    assert statuses[-1] & 0xFF == 7
    assert (statuses[-1] >> 14) & 0xF == 2
    assert (statuses[-1] >> 8) & 3 == 3
    assert result.counters["HELD"] == 1 and result.counters["DECODED"] == 2


def test_tag_reuse_and_age_out_release():
    case = make_cases.Case("unit", 2, dec_config=make_cases.dec_config(age_limit=2))
    case.block([(1, 1), (2, 1)], noise="garbage")
    case.idle(3000)
    case.block([(1, 1)], noise=make_cases.CLEAN_NOISE)
    case.block([(3, 1), (4, 1)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    releases = [record.beats[0] for record in result.records if record.release]
    assert [(status & 0xFF, status >> 18) for status in releases] == [(1, 3), (2, 2)]
    assert result.counters["RELEASED"] == 2


def test_crc_error_and_abandon_are_counted():
    case = make_cases.Case("unit", 3)
    case.block([(1, 1)], noise=1.0, flip_header_bit=10)
    case.block([(2, 1)], noise=1.0, truncate=1000)
    case.block([(3, 1)], noise=1.0)
    result = outcome(case)
    assert result.counters["CRC_ERRORS"] == 1
    assert result.counters["ABANDONED"] == 1
    assert [record.beats[0] & 0xFF for record in result.records] == [3]


def test_request_queue_drops_oldest_not_on_port():
    case = make_cases.Case("unit", 4, dec_config=make_cases.dec_config(max_iter=1))
    start = case.block([(10 + index, 1) for index in range(9)], noise="garbage")
    case.event(start, model.EVENT_REQ_READY, 40000)
    result = outcome(case)
    assert [tag for _key, tag, _time in result.requests] == [10] + list(range(12, 19))
    assert result.counters["REQ_DROPPED"] == 1


def held_budget_at_line_rate(depth):
    case = make_cases.Case("unit", 20 + depth, dec_config=make_cases.dec_config(max_iter=5, age_limit=255))
    tag = 0
    while tag < model.held_budget(depth):
        case.block([(tag + index, 1) for index in range(depth)], noise="garbage")
        tag += depth
        case.idle(3000)
    for _block in range(3):
        case.block([(tag + index, 1) for index in range(depth)], noise="garbage")
        tag += depth
    case.finish()
    return case


@pytest.mark.parametrize("depth", (1, 2))
def test_held_budget_holds_at_line_rate(depth):
    case = held_budget_at_line_rate(depth)
    result = model.simulate(case.lines, case.events, case.rx_config, case.dec_config)
    assert result.counters["HELD"] == model.held_budget(depth)
    assert result.counters["DROPPED"] == 0


@pytest.mark.parametrize("period_ns, margin", ((7.692, 568), (8.695, 64)))
def test_held_budget_margin_at_depth_two(period_ns, margin):
    # At 8 lanes the second free of a D = 2 block comes this many cycles
    # before the next block's page group 4, so two decodes that each take
    # half of it and one cycle more drop a codeword.
    case = held_budget_at_line_rate(2)
    nominal = model.TIMING_VARIANTS[0]
    for extra, dropped in ((margin // 2, False), (margin // 2 + 1, True)):
        slower = model.Timing(nominal.iteration, nominal.last_extra, drain=nominal.drain + extra)
        result = model.simulate(case.lines, case.events, case.rx_config, case.dec_config, slower,
                                dec_period_ns=period_ns)
        assert (result.counters["DROPPED"] > 0) == dropped, extra


# PROTOCOL COUNTEREXAMPLES
def statuses(result):
    return [(record.beats[0] & 0xFF, record.beats[0] >> 8 & 1, record.beats[0] >> 14 & 0xF,
             record.beats[0] >> 18 & 3) for record in result.records]


@pytest.mark.parametrize("firsts", ((0, 0), (1, 0), (1, 1)))
def test_two_entries_of_one_tag_make_one_codeword(firsts):
    case = make_cases.Case("unit", 31)
    case.block([(0x21, firsts[0]), (0x21, firsts[1])], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    assert statuses(result) == [(0x21, 1, 1, 0)]
    assert result.counters["LATE_COPIES"] == 1
    assert result.counters["DROPPED"] == 0


@pytest.mark.parametrize("second_first", (0, 1))
def test_entry_after_a_pinned_copy_is_late(second_first):
    case = make_cases.Case("unit", 32)
    case.block([(5, 1)], noise=make_cases.HEAVY_NOISE)
    case.idle(1000)
    case.block([(5, 0), (5, second_first)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    assert statuses(result) == [(5, 1, 2, 0)]
    assert result.counters["LATE_COPIES"] == 1
    assert result.counters["RELEASED"] == 0


def test_request_outlives_its_codeword():
    case = make_cases.Case("unit", 33)
    start = case.block([(7, 1)], noise="garbage")
    case.event(start, model.EVENT_REQ_READY, 12000)
    case.idle(2000)
    case.block([(7, 1)], noise=make_cases.CLEAN_NOISE)
    case.idle(3000)
    case.block([(7, 0)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    release = next(record for record in result.records if record.release)
    assert [(tag, time > release.start) for _key, tag, time in result.requests] == [(7, True)]
    assert statuses(result) == [(7, 0, 1, 3), (7, 1, 1, 0), (7, 1, 1, 0)]
    assert result.counters["LATE_COPIES"] == 0


def test_first_copy_during_decode_makes_a_second_codeword():
    # Five iterations keep the first decode running when the second header
    # arrives, which four no longer do at 130 MHz.
    case = make_cases.Case("unit", 34, dec_config=make_cases.dec_config(max_iter=5))
    case.block([(9, 1)], noise=make_cases.HEAVY_NOISE)
    case.block([(9, 1)], noise="garbage")
    case.idle(2000)
    case.block([(9, 0)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)

    # The copy belongs to the second codeword but combines into the first,
    # which has the lower descriptor, and both stay held.
    assert [key for key, _tag, _time in result.requests] == [
        ("request", (0, 0), 1), ("request", (1, 0), 1), ("request", (0, 0), 2)]
    assert result.records == []
    assert result.counters["STATE"] & 0xFF == 2


@pytest.mark.parametrize("failed_headers, copies", ((8, 2), (9, 1)))
def test_failed_headers_age_held_codewords(failed_headers, copies):
    case = make_cases.Case("unit", 35)
    case.block([(30, 1)], noise=make_cases.HEAVY_NOISE)
    case.idle(2500)
    for index in range(failed_headers):
        case.block([(40 + index, 1)], noise=1.0, flip_header_bit=40, truncate=model.HEADER_SAMPLES)
        case.idle(50)
    case.block([(30, 0)], noise=make_cases.CLEAN_NOISE)
    result = outcome(case)
    assert result.counters["CRC_ERRORS"] == failed_headers
    released = [status for status in statuses(result) if not status[1]]
    assert released == ([] if copies == 2 else [(30, 0, 1, 2)])
    assert statuses(result)[-1] == (30, 1, copies, 0)


# GENERATED CASES
def test_cases_are_up_to_date():
    result = run_script("model/make_cases.py", "--check")
    assert result.returncode == 0, result.stdout


def test_check_detects_a_stale_case(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases" / "ahb", tmp_path / "ahb")
    records = tmp_path / "ahb" / "records.hex"
    lines = records.read_text().splitlines()
    lines[1] = f"{int(lines[1], 16) ^ 1:09x}"
    records.write_text("\n".join(lines) + "\n")
    result = run_script("model/make_cases.py", "--check", "--only", "ahb", "--cases", str(tmp_path))
    assert result.returncode == 1
    assert "out of date" in result.stdout


def test_case_files_follow_the_contract():
    folders = sorted(path for path in (ROOT / "tests" / "cases").iterdir() if (path / "meta.hex").exists())
    assert sorted(folder.name for folder in folders) == sorted(function.__name__ for function in make_cases.RUNS)
    design = json.loads((ROOT / "design.json").read_text())
    bench_runs = [entry.split()[0].split("=")[1] for entry in design["bench"]["plusargs"]]
    assert len(bench_runs) == 12
    assert sorted(folder.name for folder in folders) == sorted(bench_runs + ["workload_failures"])
    total = 0
    for folder in folders:
        for name in CASE_FILES:
            total += (folder / name).stat().st_size
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        assert len(meta) == 8
        widths = {"stimulus.hex": 2, "records.hex": 9, "requests.hex": 3, "events.hex": 8}
        counts = {"stimulus.hex": meta[0], "records.hex": meta[1], "requests.hex": meta[2], "events.hex": meta[6]}
        for name, width in widths.items():
            lines = (folder / name).read_text().split()
            assert len(lines) == counts[name], (folder.name, name)
            assert all(len(line) == width for line in lines)
        counters = (folder / "counters.hex").read_text().split()
        assert len(counters) == 24
        records = [int(line, 16) for line in (folder / "records.hex").read_text().split()]
        assert not records or records[-1] >> 32 & 1
        stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
        assert not any(line & 8 for line in stimulus[-make_cases.TAIL_SAMPLES:])
        assert meta[0] < 1 << 18 and meta[7] > 0
    assert total < 2 * 1024 * 1024


def test_line_rate_case_sends_four_blocks_back_to_back():
    folder = ROOT / "tests" / "cases" / "line_rate"
    meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
    fields = model.dec_config_fields(meta[4])
    assert (fields["max_iter"], fields["et"]) == (2, 0)
    assert meta[5] & make_cases.FLAG_LINE_RATE
    assert meta[5] & make_cases.FLAG_RESET_CONFIG
    stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
    starts = [index for index, line in enumerate(stimulus) if line & 8]
    block = model.HEADER_SAMPLES + model.MAX_DEPTH * model.CODE_BITS
    assert starts == [block * index for index in range(4)]

    # The first block runs on the reset configuration, which ends inside the second.
    words = [int(line, 16) for line in (folder / "events.hex").read_text().split()]
    events = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    assert [code for _line, code, _argument in events] == [model.EVENT_RESET_CONFIG_END, model.EVENT_APPLY]
    assert block < events[0][0] < events[1][0] < 2 * block
    assert events[1][2] == meta[4]
    counters = [int(line, 16) for line in (folder / "counters.hex").read_text().split()]
    dropped = model.COUNTER_NAMES.index("DROPPED")
    assert counters[2 * dropped:2 * dropped + 2] == [0, 0xFFFFFFFF]


def test_workload_case_sends_six_blocks_back_to_back():
    folder = ROOT / "tests" / "cases" / "workload"
    meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
    fields = model.dec_config_fields(meta[4])
    assert (fields["max_iter"], fields["et"]) == (5, 0)
    assert meta[5] & make_cases.FLAG_LINE_RATE and meta[5] & make_cases.FLAG_FIGURES
    assert not meta[5] & make_cases.FLAG_RESET_CONFIG and meta[6] == 0
    stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
    starts = [index for index, line in enumerate(stimulus) if line & 8]
    block = model.HEADER_SAMPLES + model.MAX_DEPTH * model.CODE_BITS
    counters = [int(line, 16) for line in (folder / "counters.hex").read_text().split()]
    dropped = model.COUNTER_NAMES.index("DROPPED")
    assert counters[2 * dropped:2 * dropped + 2] == [0, 0xFFFFFFFF]

    # The power window holds the two blocks and tail of the release 1.3
    # run, then the bench's drain value for as long as that run drained.
    window = 2 * block + make_cases.TAIL_SAMPLES
    two_blocks = make_cases.Case("workload", 101)
    for first_tag in (0, 16):
        two_blocks.block([(first_tag + index, 1) for index in range(16)], noise=make_cases.WORKLOAD_NOISE)
    two_blocks.idle(make_cases.TAIL_SAMPLES)
    assert stimulus[:window] == two_blocks.lines
    drain = make_cases.WORKLOAD_WINDOW_DRAIN * model.DEC_PERIOD_NS / model.RX_PERIOD_NS
    first = starts[2]
    assert first - window > drain + make_cases.WORKLOAD_GAP_MARGIN - 1
    assert not any(stimulus[window:first])

    # Six line-rate blocks follow back to back.
    assert starts == [0, block] + [first + block * index for index in range(6)]


@functools.lru_cache(maxsize=None)
def back_to_back_blocks(count):
    case = make_cases.Case("unit", 1301, dec_config=make_cases.dec_config(max_iter=5, et=0))
    for block in range(count):
        case.block([((16 * block + index) % 256, 1) for index in range(16)], noise=make_cases.LINE_RATE_NOISE)
    case.finish()
    return case


# At 130 MHz a D = 16 block lasts 33,573 cycles, longer than 16 decodes at
# five iterations, so every block finds the decoder idle. At 115 MHz it
# lasts 29,700, the decoder is busy at every boundary after the first, and
# the queue runs out of pages in the tenth block.
@pytest.mark.parametrize("period_ns, idle_blocks, dropped", ((7.692, 10, False), (8.695, 1, True)))
def test_five_iterations_at_line_rate(period_ns, idle_blocks, dropped):
    case = back_to_back_blocks(10)
    result = model.simulate(case.lines, case.events, case.rx_config, case.dec_config, dec_period_ns=period_ns)
    assert result.counters["DECODED"] + result.counters["DROPPED"] == 160
    assert result.idle_loads == idle_blocks
    assert (result.counters["DROPPED"] > 0) == dropped


def test_line_rate_blocks_only_for_a_written_line_rate_case():
    result = run_script("model/make_cases.py", "--check", "--only", "line_rate", "--blocks", "20")
    assert result.returncode == 2
    assert "--blocks goes with --only line_rate" in result.stderr
