#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from verdict import PENDING, Verdict


def main():
    parser = argparse.ArgumentParser(description="Judges a bench run by its exit status and its BENCH line.")
    parser.add_argument("key")
    parser.add_argument("log")
    parser.add_argument("status", help="exit status of the simulator")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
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
    verdict.finish([arguments.key])


if __name__ == "__main__":
    main()
