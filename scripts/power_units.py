#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
GATE = re.compile(r"sg13g2_s?lgcp_\d")
SRAM = re.compile(r"RM_IHPSG13_")
NO_POWER = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"spare_c\d+_")
GROUPS = ["flip-flops", "clock tree", "SRAMs", "logic", "hold delay cells", "spare cells"]


def unit_of(name, depth):
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return "top"
    unit = [parts[0]]
    for part in parts[1:depth]:
        if not part.startswith(("u_", "g_")):
            break
        unit.append(re.sub(r"\[\d+\]$", "", part))
    return ".".join(unit)


def group_of(name, cell):
    if SPARE.match(name):
        return "spare cells"
    if SRAM.match(cell):
        return "SRAMs"
    if FLOP.fullmatch(cell):
        return "flip-flops"
    if GATE.fullmatch(cell) or name.startswith("clkbuf") or name.startswith("u_clk."):
        return "clock tree"
    if name.startswith("hold"):
        return "hold delay cells"
    return "logic"


def read_instances(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            raise SystemExit(f"{path}: the header lacks {sorted(expected)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}:{number}: power '{row['total_w']}' is not a number") from None
            rows.append((row["instance"], row["cell"], total))
    if not rows:
        raise SystemExit(f"{path} lists no instances")
    return rows


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group of cells and the flip-flops by unit.")
    parser.add_argument("instances", help="the power step's instances.tsv")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance name that name a unit")
    parser.add_argument("--out", help="rst file for the tables; standard output if not given")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    by_group = defaultdict(float)
    flops = defaultdict(lambda: [0, 0.0])
    gates = defaultdict(int)
    for name, cell, total in rows:
        if NO_POWER.match(cell):
            continue
        group = group_of(name, cell)
        by_group[group] += total
        if group == "flip-flops":
            unit = unit_of(name, arguments.depth)
            flops[unit][0] += 1
            flops[unit][1] += total
        if GATE.fullmatch(cell) and not name.startswith("u_clk."):
            owner = re.sub(r"(\.g_\w+(\[\d+\])*)*\.u_gate\w*\.u_cell$", "", name)
            gates[unit_of(owner, arguments.depth)] += 1

    total = sum(by_group.values())
    group_rows = [[group, f"{by_group[group] * 1e3:.1f}", f"{100 * by_group[group] / total:.0f}"] for group in GROUPS]
    group_rows.append(["total", f"{total * 1e3:.1f}", "100"])
    flop_count = sum(count for count, _ in flops.values())
    flop_rows = [[unit, count, gates.get(unit, 0), f"{power * 1e3:.2f}", f"{power / count * 1e6:.2f}"]
                 for unit, (count, power) in sorted(flops.items(), key=lambda item: -item[1][1])]
    flop_rows.append(["all units", flop_count, sum(gates.values()), f"{by_group['flip-flops'] * 1e3:.2f}",
                      f"{by_group['flip-flops'] / flop_count * 1e6:.2f}"])
    text = table("Power by group of cells", ["group", "mW", "%"], group_rows)
    text += "\n" + table("Flip-flop power by unit", ["unit", "flip-flops", "gates", "mW", "uW each"], flop_rows)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        print(text)


if __name__ == "__main__":
    main()
