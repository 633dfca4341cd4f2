#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

from verdict import PENDING, ROOT, Verdict

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]


def sdc_text(path, seen=None):
    seen = set() if seen is None else seen
    path = Path(path).resolve()
    if path in seen:
        return ""
    seen.add(path)
    text = path.read_text()
    parts = [text]
    for name in re.findall(r"^\s*source\s+\[file join \$here ([\w.]+)\]", text, re.M):
        parts.append(sdc_text(path.parent / name, seen))
    return "\n".join(parts)


def clock_path_limits(text):
    limits = []
    for line in re.findall(r"^\s*set_max_transition\b.*$", text, re.M):
        if "-clock_path" not in line:
            continue
        words = re.sub(r"\[.*\]", " ", line).split()[1:]
        values = [word for word in words if not word.startswith("-")]
        if len(values) != 1:
            raise ValueError(f"cannot read the limit of: {line.strip()}")
        try:
            limit = float(values[0])
        except ValueError:
            raise ValueError(f"the limit is no plain number in: {line.strip()}") from None
        if re.search(r"\[all_clocks\]", line):
            clocks = None
        elif match := re.search(r"\[get_clocks\s+(?:\{([^}]*)\}|(\S+?))\]", line):
            clocks = set((match[1] or match[2]).split())
        else:
            raise ValueError(f"cannot read the clocks of: {line.strip()}")
        edges = {"rise"} if "-rise" in words else {"fall"} if "-fall" in words else {"rise", "fall"}
        limits.append((limit, clocks, edges))
    return limits


def read_tree(path, mode, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(f"# mode {mode} corner {corner} "):
        raise ValueError(f"{path} does not start with the header of {mode} at {corner}")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 4")
        pin, clocks, rise, fall = fields
        clocks = {clock for clock in clocks.split(",") if clock}
        try:
            slews = {"rise": float(rise), "fall": float(fall)}
        except ValueError:
            raise ValueError(f"{path}:{number}: slew is not a number") from None
        if clocks and not all(math.isfinite(value) for value in slews.values()):
            raise ValueError(f"{path}:{number}: {pin} has no finite slew")
        pins.append((pin, clocks, slews))
    if not pins:
        raise ValueError(f"{path} lists no clock tree pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin against the SDC's clock-path limit.")
    parser.add_argument("prefix", help="clock tree tables PREFIX_MODE_CORNER.tree")
    parser.add_argument("--constraints", default=ROOT / "constraints")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
    arguments = parser.parse_args()
    verdict = Verdict("clock slew", arguments.pending, arguments.figures)

    limits = {}
    for mode in MODES:
        try:
            limits[mode] = clock_path_limits(sdc_text(Path(arguments.constraints) / f"{mode}.sdc"))
        except (OSError, ValueError) as error:
            verdict.error(f"{mode}: {error}")
    if not verdict.errors and not any(limits.values()):
        verdict.error("no clock-path transition limit in the SDC")

    keys = set()
    for mode in MODES:
        for limit, clocks, edges in limits.get(mode, []):
            for corner in CORNERS:
                try:
                    pins = read_tree(f"{arguments.prefix}_{mode}_{corner}.tree", mode, corner)
                except (OSError, ValueError) as error:
                    verdict.error(str(error))
                    continue
                for clock in sorted(clocks or set().union(*(pin[1] for pin in pins))):
                    judged = [(max(slews[edge] for edge in edges), pin) for pin, pin_clocks, slews in pins if clock in pin_clocks]
                    if not judged:
                        verdict.error(f"{mode} at {corner}: the limit names {clock}, which reaches no tree pin")
                        continue
                    worst, pin = max(judged)
                    over = sum(1 for value, _ in judged if value > limit)
                    key = f"clock-slew-{clock}"
                    keys.add(key)
                    verdict.figure(key, f"{worst:.3f} ns at {pin}, {corner} in {mode}, {over} of {len(judged)} pins over {limit}", over == 0)
    verdict.finish(keys)


if __name__ == "__main__":
    main()
