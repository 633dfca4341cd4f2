#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from verdict import PENDING, ROOT, Verdict

OCC_CLOCKS = ("dec_clk", "rx_clk")
OCC_PULSES = 2
OCC_COUNTS = re.compile(r"^OCC (\w+) pulses per trigger:([\d ]*) \(expected \d+\)$")
OCC_WIDTH = re.compile(r"^OCC (\w+) narrowest capture pulse: high ([\d.]+) ns, low ([\d.]+) ns, "
                       r"half period ([\d.]+) ns$")
OCC_RETURN = re.compile(r"^OCC (\w+) return to scan_clk: (\d+) of (\d+) shifts after a capture")


def half_periods(design):
    clocks = json.loads(Path(design).read_text())["clocks"]
    return {clock["port"]: clock["period_ns"] / 2.0 for clock in clocks}


# The bench prints its own half period, so a bench left on another clock
# than the design's is refused here too.
def occ_figures(verdict, lines, design):
    halves = half_periods(design)
    found = {}
    for line in lines:
        for kind, pattern in (("counts", OCC_COUNTS), ("width", OCC_WIDTH), ("return", OCC_RETURN)):
            match = pattern.match(line.strip())
            if match:
                found[(match.group(1), kind)] = match.groups()[1:]
    keys = []
    for clock in OCC_CLOCKS:
        if any((clock, kind) not in found for kind in ("counts", "width", "return")):
            verdict.error(f"the log gives no complete OCC figures for {clock}")
            continue
        half = halves[clock]

        counts = [int(word) for word in found[(clock, "counts")][0].split()]
        key = f"occ-pulses-{clock}"
        verdict.figure(key, f"{' '.join(map(str, counts))} pulses over {len(counts)} triggers, "
                       f"{OCC_PULSES} required", bool(counts) and all(count == OCC_PULSES for count in counts))
        keys.append(key)

        high, low, bench_half = (float(word) for word in found[(clock, "width")])
        key = f"occ-width-{clock}"
        passed = min(high, low) >= half - 1e-4 and abs(bench_half - half) < 1e-4
        verdict.figure(key, f"narrowest high {high:.4f} ns, low {low:.4f} ns, at least {half:.4f} ns "
                       f"(bench half period {bench_half:.4f} ns)", passed)
        keys.append(key)

        returned, returns = (int(word) for word in found[(clock, "return")])
        key = f"occ-return-{clock}"
        verdict.figure(key, f"{returned} of {returns} shifts after a capture follow scan_clk",
                       returns > 0 and returned == returns)
        keys.append(key)
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judges a bench run by its exit status and its BENCH line.")
    parser.add_argument("key")
    parser.add_argument("log")
    parser.add_argument("status", help="exit status of the simulator")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
    parser.add_argument("--design", default=ROOT / "design.json", help="clock periods of the OCC figures")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending, arguments.figures)

    try:
        lines = Path(arguments.log).read_text(errors="replace").splitlines()
    except OSError as error:
        verdict.error(str(error))
        verdict.finish()
    results = [line for line in lines if re.search(r"\bBENCH (PASS|FAIL)", line)]
    errors = [line for line in lines if re.match(r"(ERROR|FATAL|Error|%Error)", line)]
    if not results:
        verdict.error(f"{arguments.log} has no BENCH line: {(errors or lines or ['it is empty'])[-1]}")
        verdict.finish()
    passed = arguments.status == "0" and not errors and "BENCH PASS" in results[-1]
    text = results[-1].strip() if passed or not errors else f"{errors[0].strip()} ({len(errors)} errors)"
    verdict.figure(arguments.key, f"{text}, exit {arguments.status}", passed)
    keys = [arguments.key]
    if arguments.key.startswith("occ-sim"):
        keys += occ_figures(verdict, lines, arguments.design)
    verdict.finish(keys)


if __name__ == "__main__":
    main()
