#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Synthesis adds the register kind to each flop's name ($_DFFE_PP0P_).
REGISTER_SUFFIX = re.compile(r"\$_\w+?_(?=/|$)")
SIDES = {"max": "setup", "min": "hold"}
SEGMENTS = {
    "in": "``pt_in`` to the first stage",
    "stages": "first stage to second stage",
    "out": "second stage to ``pt_out``",
}


# The capture constraints bound scan_en to every scan-enable pin.
ROOT = Path(__file__).resolve().parent.parent
CAPTURE_SDC = ROOT / "constraints" / "capture.sdc"


def scan_enable_bound():
    found = re.findall(r"^set scan_enable_bound ([\d.]+)", CAPTURE_SDC.read_text(), re.M)
    if len(found) != 1:
        raise Failure(f"{CAPTURE_SDC} sets scan_enable_bound {len(found)} times, expected once")
    return float(found[0])

# The report gives arrivals at four digits, so steps are shown to 10 ps.
SHOWN_STEP = 5e-12


class Failure(Exception):
    pass


def short(name):
    return REGISTER_SUFFIX.sub("", name)


def read_index(path):
    if not path.exists():
        raise Failure(f"{path} does not exist, so its timing session did not finish")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 5 and fields[4] == "none":
            entries.append({"section": fields[0], "group": fields[1], "side": fields[2], "file": fields[3]})
        elif len(fields) == 7:
            entries.append({"section": fields[0], "group": fields[1], "side": fields[2], "file": fields[3],
                            "slack": float(fields[4]), "start": fields[5], "end": fields[6]})
        else:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not entries:
        raise Failure(f"{path} is empty")
    return entries


def read_report(path):
    """The checks of one report; any message but a note in front of them fails."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(str(error))
    start = text.find("{")
    if start < 0:
        raise Failure(f"{path} holds no report")
    messages = [line for line in text[:start].splitlines() if line.strip() and not line.startswith("[INFO")]
    if messages:
        raise Failure(f"{path}: {messages[0]}")
    try:
        return json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: {error}")


def contributions(check, count):
    """The largest steps of the data path, from the launching clock pin on.

    A port's input delay is a budget outside the block and is not counted.
    """
    steps = []
    points = check["source_path"]
    clock_path = check.get("source_clock_path") or []
    if clock_path and points[0].get("instance"):
        steps.append((points[0]["arrival"] - clock_path[-1]["arrival"],
                      f"{short(points[0]['instance'])} ({points[0]['cell']})"))
    for before, point in zip(points, points[1:]):
        delay = point["arrival"] - before["arrival"]
        if "capacitance" in point and point.get("instance"):
            steps.append((delay, f"{short(point['instance'])} ({point['cell']})"))
        else:
            steps.append((delay, f"wire {short(point.get('net', point['pin']))}"))
    steps = sorted((step for step in steps if step[0] >= SHOWN_STEP), key=lambda step: -step[0])
    return ", ".join(f"{delay * 1e9:.2f} {what}" for delay, what in steps[:count])


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the worst paths of each corner's session as rst tables.")
    parser.add_argument("folder", type=Path, help="one folder a corner, named by the corner, below this one")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--steps", type=int, default=3, help="largest delays listed for each path")
    arguments = parser.parse_args()

    try:
        found = {}
        for corner, mode in ((corner, mode) for corner in arguments.corners for mode in arguments.modes):
            for entry in read_index(arguments.folder / corner / f"{mode}.tsv"):
                checks = read_report(arguments.folder / corner / entry["file"])
                if "slack" in entry:
                    if not checks:
                        raise Failure(f"{entry['file']} at {corner} is empty, but the timer found a path")
                    check = checks[0]
                    ends = (check["startpoint"], check["endpoint"])
                    if ends != (entry["start"], entry["end"]):
                        raise Failure(f"{entry['file']} at {corner} reports {ends[0]} to {ends[1]}, "
                                      f"the timer {entry['start']} to {entry['end']}")
                    entry["steps"] = contributions(check, arguments.steps)
                elif checks:
                    raise Failure(f"{entry['file']} at {corner} has a path that the timer did not find")
                found[(entry["section"], entry["group"], entry["side"], corner)] = entry
    except Failure as error:
        sys.exit(f"worst paths: {error}")
    except (KeyError, IndexError, ValueError) as error:
        sys.exit(f"worst paths: cannot read a report or index entry: {error!r}")

    modes = arguments.modes
    groups = list(dict.fromkeys((section, group) for section, group, *_ in found
                                if section not in ("pass-through", "scan-enable")))
    lines = []
    for side, check in SIDES.items():
        rows = []
        for mode in modes:
            for section, group in groups:
                if section != mode:
                    continue
                for corner in arguments.corners:
                    entry = found.get((mode, group, side, corner))
                    if entry is None:
                        sys.exit(f"worst paths: no {check} report of {group} in {mode} at {corner}")
                    if "slack" not in entry:
                        rows.append((mode, group, corner, "none", "", "", ""))
                        continue
                    rows.append((mode, group, corner, f"{entry['slack']:.3f}", short(entry["start"]),
                                 short(entry["end"]), entry["steps"]))
        lines.append(f"Worst {check} path of each path group, with its largest delays (ns). "
                     "A group without a timed path shows none.\n")
        lines.append(table(("mode", "group", "corner", "slack", "start", "end", "largest delays"), rows))
        lines.append("")

    rows = []
    for segment, title in SEGMENTS.items():
        for corner in arguments.corners:
            cells = [title, corner]
            for side in SIDES:
                entry = found.get(("pass-through", segment, side, corner))
                if entry is None or "slack" not in entry:
                    sys.exit(f"worst paths: no pass-through {segment} {SIDES[side]} path at {corner}")
                cells.append(f"{entry['slack']:.3f}")
            entry = found[("pass-through", segment, "max", corner)]
            cells.append(f"{short(entry['start'])} to {short(entry['end'])}")
            rows.append(cells)
    lines.append("The pass-through bus in func, against its 11 ns port budgets (slack in ns).\n")
    lines.append(table(("segment", "corner", "setup", "hold", "worst setup path"), rows))
    lines.append("")
    rows = []
    for corner in arguments.corners:
        entry = found.get(("scan-enable", "tree", "max", corner))
        if entry is None or "slack" not in entry:
            sys.exit(f"worst paths: no scan_en path in capture at {corner}")
        rows.append((corner, f"{scan_enable_bound() - entry['slack']:.3f}", f"{entry['slack']:.3f}", short(entry["end"])))
    lines.append(f"The scan_en tree in capture: latest arrival at a scan-enable pin and slack against "
                 f"its {scan_enable_bound():g} ns bound (ns).\n")
    lines.append(table(("corner", "latest arrival", "slack", "pin"), rows))
    lines.append("")
    arguments.out.write_text("\n".join(lines))
    print(f"worst paths: {len(found)} reports at {', '.join(arguments.corners)} written to {arguments.out}")


if __name__ == "__main__":
    main()
