#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MACROS = {"u_sbuf.u_soft0.u_mem": "SOFT0", "u_sbuf.u_soft1.u_mem": "SOFT1", "u_rxbuf.u_mem": "RXBUF"}
STAGES = ("place", "cts", "final")
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "final": "final"}
PS = 1e12


# One read path from its report: times in ps.
def breakdown(path):
    report = json.loads(path.read_text())
    checks = report.get("checks", [])
    if len(checks) != 1:
        raise ValueError(f"{path}: {len(checks)} paths in the report, expected 1")
    check = checks[0]
    macro = check["startpoint"].rsplit("/", 1)[0]
    if macro not in MACROS:
        raise ValueError(f"{path}: path starts at {check['startpoint']}, not at a read macro")
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    points = check["source_path"]
    output = points[0]["arrival"]
    arrival = check["data_arrival_time"]
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
    return {
        "macro": MACROS[macro],
        "endpoint": check["endpoint"],
        "slack": check["slack"] * PS,
        "launch": launch * PS,
        "macro_delay": (output - launch) * PS,
        "wire": (arrival - output) * PS,
        "setup": check["margin"] * PS,
        "capture": capture * PS,
        "crpr": check["crpr"] * PS,
    }


# Endpoints by unit: read registers, clock-gate enables, ports, then the
# first two levels of the hierarchy.
def unit_of(endpoint, startpoint):
    if re.search(r"\.(bank_rdata|pin_word)\[", endpoint):
        return "SOFT and RXBUF read registers"
    if endpoint.endswith("/GATE"):
        return "clock-gate enables"
    if "/" not in endpoint:
        return "output " + re.sub(r"\[.*", "", endpoint)
    if "/" not in startpoint:
        return "input " + re.sub(r"\[.*", "", startpoint)
    name = endpoint.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\[.*", "", unit)


def unit_table(path, limit):
    worst = {}
    for line in path.read_text().splitlines():
        endpoint, startpoint, slack = line.split("\t")
        unit = unit_of(endpoint, startpoint)
        count, least = worst.get(unit, (0, None))
        worst[unit] = (count + 1, float(slack) if least is None else min(least, float(slack)))
    rows = sorted(worst.items(), key=lambda item: item[1][1])[:limit]
    return [[unit, str(count), f"{least:.3f}"] for unit, (count, least) in rows]


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tables of the SOFT and RXBUF read paths by stage.")
    parser.add_argument("folder", help="holds one folder of path reports for each stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", type=int, default=160, help="read paths at each stage")
    parser.add_argument("--units", type=int, default=20, help="units in the table of slack by unit")
    arguments = parser.parse_args()

    rows = []
    faults = []
    for stage in STAGES:
        files = sorted((Path(arguments.folder) / stage).glob("*.json"))
        if len(files) != arguments.expect:
            faults.append(f"{stage}: {len(files)} path reports, expected {arguments.expect}")
            continue
        paths = [breakdown(path) for path in files]
        for macro in MACROS.values():
            group = [path for path in paths if path["macro"] == macro]
            worst = min(group, key=lambda path: path["slack"])
            rows.append([macro, STAGE_NAMES[stage], len(group), worst["slack"], max(path["slack"] for path in group),
                         worst["launch"], worst["macro_delay"], worst["wire"], worst["setup"], worst["capture"],
                         worst["crpr"], worst["endpoint"]])
    if faults:
        sys.exit("read paths: " + "; ".join(faults))

    header = ["read", "stage", "paths", "worst slack", "best slack", "launch clock", "macro", "wire", "setup",
              "capture clock", "CRPR", "worst endpoint"]
    lines = table(header, [[row[0], row[1], str(row[2])] + [f"{value:.0f}" for value in row[3:11]] + [f"``{row[11]}``"]
                           for row in rows])
    endpoints = Path(arguments.folder) / "final" / "endpoints.tsv"
    if not endpoints.exists():
        sys.exit(f"read paths: {endpoints} does not exist")
    lines += [""] + table(["unit", "endpoints", "worst slack (ns)"], unit_table(endpoints, arguments.units))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
