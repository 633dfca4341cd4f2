#!/usr/bin/env python3
import re
import sys

PATTERNS = {
    "synthesis": [
        r"^ERROR",
        r"^Warning: \[SDC-00[1-5]\] constraints/",
    ],
    "layout": [
        r"^\[ERROR",
        r"^Error:",
        r"^\[WARNING STA-\d+\] .*(not found|does nothing|no valid|unknown)",
        r"^\[WARNING PSM-\d+\]",
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PATTERNS:
        sys.exit(f"usage: check_log.py {'|'.join(PATTERNS)} LOG")
    kind, log = sys.argv[1:]
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"{log}: {error}")
    found = [line for line in lines if any(re.search(pattern, line) for pattern in PATTERNS[kind])]
    if found:
        print(f"{log}: {len(found)} messages that stop the flow:", file=sys.stderr)
        for line in found[:40]:
            print(f"  {line}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
