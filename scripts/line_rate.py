#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^line rate: max_iter (\d+), (\d+) of (\d+) codewords decoded, (\d+) dropped, "
                    r"LOAD_INTVL (\d+) cycles, ([\d.]+) Mb/s, decoder idle at (\d+) of (\d+) block boundaries, "
                    r"least idle (\d+) cycles$")
HEADINGS = ("blocks", "max_iter", "decoded", "dropped", "LOAD_INTVL", "Mb/s", "idle boundaries", "least idle", "run")


def read_log(path):
    text = path.read_text(errors="replace") if path.exists() else ""
    found = [RESULT.match(line) for line in text.splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        return None
    count, decoded, expected, dropped, interval, capacity, idle, boundaries, least = found[0].groups()
    passed = "BENCH PASS" in text.splitlines() and "BENCH FAIL" not in text
    return {
        "blocks": int(boundaries) + 1,
        "count": int(count),
        "row": (str(int(boundaries) + 1), count, f"{decoded} of {expected}", dropped, interval, capacity,
                f"{idle} of {boundaries}", least, "pass" if passed else "fail"),
        "passed": passed,
    }


def main():
    parser = argparse.ArgumentParser(description="Table of the line-rate runs, one log per count and length.")
    parser.add_argument("folder")
    parser.add_argument("--counts", type=int, nargs="+", required=True)
    parser.add_argument("--lengths", nargs="+", default=["short", "long"], help="log name endings")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    rows = []
    passed = {}
    failed = False
    for length in arguments.lengths:
        for count in arguments.counts:
            path = folder / f"max_iter_{count}_{length}.log"
            result = read_log(path)
            if result is None or result["count"] != count:
                print(f"FAIL {path}: no line-rate result for max_iter {count}")
                failed = True
                continue
            rows.append(result["row"])
            passed[count] = passed.get(count, True) and result["passed"]

    widths = [max(len(row[index]) for row in rows + [HEADINGS]) for index in range(len(HEADINGS))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [HEADINGS] + rows]
    sustained = [count for count in arguments.counts if passed.get(count)]
    lines.append(f"largest max_iter that keeps up with the line: {max(sustained) if sustained else 'none'}")
    text = "\n".join(lines) + "\n"
    (folder / "table.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
