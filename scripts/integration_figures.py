#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_clocks import ROOTS

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "capture"]
SUPPLY_VOLTAGE = 1.2

# Interfaces by port name, in the order of the notes.
INTERFACES = [
    ("samples", r"rx_sample\[|rx_sof$"),
    ("decoded stream", r"out_"),
    ("requests", r"req_"),
    ("AHB-Lite", r"ahb_"),
    ("pass-through", r"pt_"),
    ("scan", r"scan_(in|out)\["),
    ("resets, triggers", r"(dec_rst_n|rx_rst_n|hresetn|occ_trig_dec|occ_trig_rx)$"),
]
BEGIN = re.compile(r"^\.\. generated figures: (\S+)$")
END = ".. end of generated figures"


def interface_of(name):
    return next((label for label, pattern in INTERFACES if re.match(pattern, name)), None)


def value_of(text):
    return math.inf if text.upper() == "INF" or text == "inf" else math.nan if text == "-" else float(text)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):{width}}" for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *map(line, rows), rule]


def ns(value):
    return "-" if not math.isfinite(value) else f"{value:.2f}"


# CLOCKS
def read_arrivals(path, mode, corner):
    """Late and early arrival of each register and SRAM clock pin by its tree and clock."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(f"# mode {mode} corner {corner} "):
        raise ValueError(f"{path} does not start with the header of {mode} at {corner}")
    groups = defaultdict(list)
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{line_number}: {len(fields)} fields, expected 7")
        pin, master, clocks, root, late, early, slew = fields
        clocks = [clock for clock in clocks.split(",") if clock]
        if len(clocks) == 1 and root in ROOTS:
            groups[ROOTS[root], clocks[0]].append((float(late), float(early)))
    if not groups:
        raise ValueError(f"{path} lists no sink of a clock tree")
    return groups


def clock_figures(prefix):
    """Least and most insertion delay from the clock pin, early and late, and the skew of the late arrivals."""
    found = defaultdict(dict)
    for mode in MODES:
        for short in CORNERS:
            for (tree, clock), arrivals in read_arrivals(f"{prefix}_{mode}_{short}.sinks", mode, short).items():
                late = [pair[0] for pair in arrivals]
                found[mode, tree, clock][short] = (min(pair[1] for pair in arrivals), max(late), max(late) - min(late))
    rows = []
    for (mode, tree, clock), corners in sorted(found.items(), key=lambda item: (MODES.index(item[0][0]), item[0][1])):
        cells = [mode, tree, clock]
        for short in CORNERS:
            cells += [ns(value) for value in corners.get(short, (math.nan,) * 3)]
        rows.append(cells)
    header = ["mode", "tree", "clock", "slow least", "slow most", "slow skew", "fast least", "fast most", "fast skew"]
    return table(header, rows)


# PORTS
def read_table(path, columns):
    rows = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise ValueError(f"{path}:{line_number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    return rows


def port_figures(check):
    """At the pins: setup and hold of the inputs and the clock-to-output range of the outputs of each
    interface, and the worst slack of the hand-off budgets."""
    groups = defaultdict(lambda: defaultdict(list))
    for short, corner in CORNERS.items():
        for name, direction, clock, _, _, late, early in read_table(Path(check) / f"ports_func_{corner}.txt", 7):
            if (label := interface_of(name)) and clock != "-":
                groups[label, direction, clock][short, "pin"].append((value_of(late), value_of(early)))
        for name, direction, late, early, loads in read_table(Path(check) / f"func_{corner}.ports", 5):
            if (label := interface_of(name)) and int(loads):
                clocks = {key[2] for key in groups if key[:2] == (label, direction)} or {"7.5 ns bound"}
                for clock in clocks:
                    groups[label, direction, clock][short, "slack"].append((value_of(late), value_of(early)))
    rows = []
    for (label, direction, clock), values in sorted(groups.items(), key=lambda item: [row[0] for row in INTERFACES].index(item[0][0])):
        cells = [label, direction, clock]
        for short in CORNERS:
            pins = values.get((short, "pin"), [])

            def finite(side):
                return [pair[side] for pair in pins if math.isfinite(pair[side])]

            if not pins:
                cells.append("-")
            elif direction == "input":
                cells.append(f"{ns(max(finite(0), default=math.nan))} / {ns(max(finite(1), default=math.nan))}")
            else:
                cells.append(f"{ns(min(finite(1), default=math.nan))} to {ns(max(finite(0), default=math.nan))}")
        for short in CORNERS:
            slacks = values.get((short, "slack"), [])
            cells.append(f"{ns(min(pair[0] for pair in slacks))} / {ns(min(pair[1] for pair in slacks))}" if slacks else "-")
        rows.append(cells)
    header = ["interface", "direction", "clock", "at the pin, slow", "at the pin, fast", "slack, slow", "slack, fast"]
    return table(header, rows)


def pass_through(check):
    rows = []
    stages = [("``pt_in`` to the first stage", "pt_in", "input"), ("first stage to second", None, None),
              ("second stage to ``pt_out``", "pt_out", "output")]
    figures = defaultdict(dict)
    for short, corner in CORNERS.items():
        for name, direction, late, early, loads in read_table(Path(check) / f"func_{corner}.ports", 5):
            if name.startswith(("pt_in[", "pt_out[")):
                key = name.split("[")[0]
                old = figures[key].get(short, (math.inf, math.inf))
                figures[key][short] = (min(old[0], value_of(late)), min(old[1], value_of(early)))
        for name, late, early in read_table(Path(check) / f"func_{corner}.ports.paths", 3):
            if name == "pass-through":
                figures["stages"][short] = (value_of(late), value_of(early))
    for label, key, _ in stages:
        cells = [label]
        for short in CORNERS:
            late, early = figures[key or "stages"].get(short, (math.nan, math.nan))
            cells += [ns(late), ns(early)]
        rows.append(cells)
    return table(["path", "setup, slow", "hold, slow", "setup, fast", "hold, fast"], rows)


def test_ports(check):
    """Worst slack of each interface against the hand-off budgets in shift and capture."""
    rows = []
    for mode in ("shift", "capture"):
        worst = defaultdict(dict)
        for short, corner in CORNERS.items():
            for name, direction, late, early, loads in read_table(Path(check) / f"{mode}_{corner}.ports", 5):
                if (label := interface_of(name)) and int(loads):
                    old = worst[label].get(short, (math.inf, math.inf))
                    worst[label][short] = (min(old[0], value_of(late)), min(old[1], value_of(early)))
        for label, _ in INTERFACES:
            if label in worst:
                rows.append([mode, label] + [f"{ns(worst[label][short][0])} / {ns(worst[label][short][1])}"
                                             if short in worst[label] else "-" for short in CORNERS])
    return table(["mode", "interface", "slack, slow", "slack, fast"], rows)


# LIBERTY
def liberty(views, top, check):
    """The nine Liberty views by mode with their SDC, clocks and bound ports, the model's worst gap to flat
    timing from the views check, and the block's share of the scan_en bound."""
    figures = {}
    for line in (Path(check).parent / f"{Path(check).name}.txt").read_text().splitlines():
        if match := re.match(r"(PASS|FAIL|OPEN)  views-liberty-(setup|hold|bound)-(\w+)-(\w+)  (?:\d+ bound ports, )?model optimistic by (\S+) ns .*"
                             r"pessimistic by (\S+) ns", line):
            state, side, mode, corner, optimism, pessimism = match.groups()
            old = figures.get((mode, corner), (0.0, 0.0, "PASS"))
            figures[mode, corner] = (max(old[0], float(optimism)), max(old[1], float(pessimism)),
                                     state if state != "PASS" else old[2])
    rows = []
    scan_enable = None
    for mode in MODES:
        sdc = Path(views) / "sdc" / f"{top}_{mode}.sdc"
        clocks = re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc.read_text(), re.M)
        bounds = [line.split("\t") for line in (Path(views) / "lib" / f"{mode}_bounds.txt").read_text().splitlines()]
        for port, direction, bound, _, slack, pin in bounds:
            if port == "scan_en":
                scan_enable = (float(bound), float(bound) - float(slack), pin)
        labels = {"scan_en": "``scan_en``", "resets, triggers": "resets, triggers", "scan": "scan ports"}
        groups = [text for label, text in labels.items() if any((interface_of(port) or port) == label for port, *_ in bounds)]
        cells = [mode, f"``{top}_{mode}.sdc``", ", ".join(f"{name} {float(period):g}" for name, period in clocks),
                 ", ".join(groups)]
        for short, corner in CORNERS.items():
            if (mode, corner) not in figures:
                raise ValueError(f"the views check gives no Liberty figures of {mode} at {corner}")
            optimism, pessimism, state = figures[mode, corner]
            cells.append(f"{optimism:.3f} / {pessimism:.3f}" + ("" if state == "PASS" else f" {state}"))
        rows.append(cells)
    if not scan_enable:
        raise ValueError("no mode bounds scan_en")
    lines = table(["mode", "SDC", "clocks (ns)", "bound only", "gap, slow", "gap, fast"], rows)
    bound, share, pin = scan_enable
    return lines + ["", f"In capture, ``scan_en`` reaches its latest scan-enable pin ({pin.split('/')[-1]} of "
                    f"``{pin.split('/')[0]}``) {share:.2f} ns after its pin at the slow corner on the views' parasitics, "
                    f"setup included, which leaves the chip {bound - share:.2f} ns of the {bound:g} ns bound."]


# POWER
def power(report, lef):
    checks = json.loads(Path(report).read_text())["checks"]
    total = checks["power"]["figures"]["power_mw"]["value"]
    workload = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", workload)
    if not run:
        raise ValueError(f"cannot read the workload of: {workload}")
    text = Path(lef).read_text()
    rows = []
    for item in checks["ir"]["items"]:
        net = item["name"].split("/")[-1]
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S)
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", pin[1]))) if pin else []
        drop = re.search(r"([\d.]+) mV", item["text"])
        rows.append([f"``{net}``", ", ".join(layers) or "-", len(re.findall(r"^\s*RECT", pin[1], re.M)) if pin else 0,
                     f"{total / SUPPLY_VOLTAGE:.1f}", drop[1] if drop else "-"])
    lines = table(["pin", "layer", "stripes", "average current (mA)", "static drop (mV)"], rows)
    return lines + ["", f"The current is sign-off's average power of {total:.1f} mW at {SUPPLY_VOLTAGE} V, on its run "
                    f"{run[1]} in mode {run[2]} at {run[3]}. The drop is static, with every stripe held at its rail."]


# SCAN
def scan(summary):
    text = Path(summary).read_text()
    chains = {}
    for chain, start, end, cells, lockups in re.findall(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(.*)$", text, re.M):
        chains[chain] = [chain, f"``{start}``", f"``{end}``", cells, [], lockups.strip()]
    for chain, cells, count, tree in re.findall(r"^(\d+)\s+(\d+-\d+)\s+(\d+)\s+(\S+)\s+\S+$", text, re.M):
        chains[chain][4].append(f"{tree} {cells}")
    if not chains:
        raise ValueError(f"{summary} lists no chains")
    rows = [[chain, start, end, cells, ", ".join(segments), lockups] for chain, start, end, cells, segments, lockups in chains.values()]
    return table(["chain", "in", "out", "cells", "trees (cells from ``scan_in``)", "lockup latches"], rows)


def main():
    parser = argparse.ArgumentParser(description="Writes the figure tables of the integration notes from the build.")
    parser.add_argument("notes", help="the notes, whose generated blocks are replaced")
    parser.add_argument("--run", required=True, help="the layout run the figures come from, as the notes name it")
    parser.add_argument("--clocks", required=True, help="clock arrival tables PREFIX_MODE_CORNER.sinks")
    parser.add_argument("--check", required=True, help="folder of the views check")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        sys.exit("integration_figures.py: name the run that the figures come from")

    views = Path(arguments.views)
    makers = {
        "clocks": lambda: clock_figures(arguments.clocks),
        "ports": lambda: port_figures(arguments.check),
        "pass-through": lambda: pass_through(arguments.check),
        "test-ports": lambda: test_ports(arguments.check),
        "liberty": lambda: liberty(views, arguments.top, arguments.check),
        "power": lambda: power(arguments.signoff, views / "lef" / f"{arguments.top}.lef"),
        "scan": lambda: scan(views / "scan" / f"{arguments.top}_scan.txt"),
    }
    lines = Path(arguments.notes).read_text().splitlines()
    out = []
    done = set()
    skipping = False
    for line in lines:
        if skipping:
            if line == END:
                skipping = False
                out.append(line)
            continue
        out.append(line)
        if match := BEGIN.match(line):
            name = match[1]
            if name not in makers:
                sys.exit(f"integration_figures.py: no maker for the block {name}")
            out += ["", f"Figures of {arguments.run}.", "", *makers[name](), ""]
            done.add(name)
            skipping = True
    if skipping:
        sys.exit("integration_figures.py: a generated block has no end")
    if missing := sorted(set(makers) - done):
        sys.exit(f"integration_figures.py: the notes have no block for {', '.join(missing)}")
    Path(arguments.notes).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
