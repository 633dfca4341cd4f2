#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from views import bound_ports, commands, read_bounds


def fail(text):
    sys.exit(f"view_liberty_header.py: {text}")


def clocks_of(text):
    found = []
    for command in commands(text):
        if match := re.match(r"create_clock -name (\S+) -period (\S+).*\[get_ports \{([^}]+)\}\]", command):
            found.append((match[1], float(match[2]), match[3]))
    return found


def case_values(text):
    found = []
    for command in commands(text):
        if match := re.match(r"set_case_analysis (\S+) \[get_(ports|pins) \{([^}]+)\}\]", command):
            found.append((match[3], match[2][:-1], match[1]))
    return found


def header(arguments):
    handoff = Path(arguments.sdc).read_text()
    clocks = clocks_of(handoff)
    if not clocks:
        fail(f"{arguments.sdc} creates no clock")
    bounds = read_bounds(arguments.bounds)
    if missing := sorted(set(bound_ports(handoff)) - set(bounds)):
        fail(f"{arguments.bounds} lacks the bound ports {', '.join(missing[:4])}")

    lines = [f"{arguments.top} in {arguments.mode} mode at {arguments.corner}, written from the final layout on its",
             f"extracted parasitics with the constraints of {Path(arguments.sdc).name}, which the chip",
             "uses with this view. Clocks are at the ports, and every arc counts from the pins.",
             "", "Clocks (period, source port):"]
    lines += [f"  {name:10} {f'{period:g} ns':9} {port}" for name, period, port in clocks]
    lines += ["", "Case values:"]
    lines += [f"  {target} ({kind}) = {value}" for target, kind, value in case_values(handoff)] or ["  none"]
    if bounds:
        lines += ["", "Ports with a delay bound only in this mode. Their arcs time them against",
                  "the clocks below and carry no bound, so the chip must meet the bound itself.",
                  f"The block's share is its worst path against the bound at {arguments.share_corner}."]
        lines += [f"  {'port':12} {'direction':9}  {'bound':7}  {'share':8}  clocks"]
        for port, facts in bounds.items():
            share = facts["bound"] - facts["slack"]
            lines.append(f"  {port:12} {facts['direction']:9}  {facts['bound']:g} ns   {share:.2f} ns  {' '.join(facts['clocks'])}")
        if "scan_en" in bounds:
            facts = bounds["scan_en"]
            lines += ["", f"scan_en reaches its latest scan-enable pin {facts['bound'] - facts['slack']:.2f} ns after the pin, "
                      f"setup included,", f"of its {facts['bound']:g} ns bound ({facts['pin']})."]

    path = Path(arguments.lib)
    text = path.read_text()
    if not re.search(r"^\s*library\s*\(", text, re.M):
        fail(f"{path} holds no library")
    path.write_text("/* " + "\n   ".join(lines).replace("\n   \n", "\n\n") + "\n*/\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Heads a Liberty view with its mode, clocks, case values and bounds.")
    parser.add_argument("lib")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's hand-off constraints")
    parser.add_argument("--bounds", required=True, help="bound ports with clocks and worst slack, from view_bounds.tcl")
    parser.add_argument("--share-corner", required=True, help="the corner at which the bounds were timed")
    header(parser.parse_args())


if __name__ == "__main__":
    main()
