#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The plan's floorplan, stated here apart from the flow that builds it.
UTILIZATION = 52.0
ASPECT = 4 / 3
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
SCAN_BALANCE = 0.05

PIN_SIDES = [
    ("west", r"rx_sample\[\d+\]|rx_sof"),
    ("east", r"out_\w+(\[\d+\])?|req_\w+(\[\d+\])?"),
    ("north", r"ahb_\w+(\[\d+\])?|pt_in\[\d+\]"),
    ("south", r"pt_out\[\d+\]|dec_clk|rx_clk|hclk|scan_clk|dec_rst_n|rx_rst_n|hresetn|test_mode|scan_en"
              r"|scan_in\[\d+\]|scan_out\[\d+\]|occ_trig_dec|occ_trig_rx"),
]

# DEF orientation of each macro: FS is MX (pins up), N is R0 (pins down).
MACROS = {
    "u_rxbuf.u_mem": ("FS", "row 5"),
    "u_sbuf.u_soft0.u_mem": ("N", "row 4"),
    "u_sbuf.u_soft1.u_mem": ("N", "row 4"),
    "u_dec.u_chk0.u_mem": ("FS", "row 3"),
    "u_dec.u_chk1.u_mem": ("FS", "row 3"),
    "u_dec.u_app2.u_mem": ("FS", "row 2"),
    "u_dec.u_app3.u_mem": ("FS", "row 2"),
    "u_dec.u_app0.u_mem": ("N", "row 1"),
    "u_dec.u_app1.u_mem": ("N", "row 1"),
}
WEST_COLUMN = ["u_sbuf.u_soft0.u_mem", "u_dec.u_chk0.u_mem", "u_dec.u_app2.u_mem", "u_dec.u_app0.u_mem"]
EAST_COLUMN = ["u_sbuf.u_soft1.u_mem", "u_dec.u_chk1.u_mem", "u_dec.u_app3.u_mem", "u_dec.u_app1.u_mem"]

# Starting utilization is read at the floorplan, from the synthesized cells
# with the scan flops swapped in, the spare cells and the SRAMs. Port and
# repair buffers, the scan enable tree and lockup latches come later, with
# placement.
UTILIZATION_TOLERANCE = 0.5
# Rounding to sites and rows moves the aspect by under 0.3%.
ASPECT_TOLERANCE = 0.01
# Abutting macros share an edge, which sums of microns miss by a rounding.
ABUTTING = 0.001

SPARE = re.compile(r"spare_c\d+_")

CHECKS = ["settings", "utilization", "aspect", "macros", "keepouts", "pins", "layers", "scan"]


def settings():
    values = {}
    for line in (ROOT / "flow" / "settings.tcl").read_text().splitlines():
        if match := re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line):
            values[match[1]] = match[2].strip("{}")
    return values


def sizes():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    found = {}
    for path in [platform / "lef" / "sg13g2_stdcell.lef", *platform.glob("lef/RM_IHPSG13_*.lef"), *sram.glob("RM_IHPSG13_*.lef")]:
        text = path.read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            found.setdefault(name, (float(width), float(height)))
    return found


def row_height(cells):
    return min(size[1] for master, size in cells.items() if master.startswith("sg13g2_"))


class Def:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.unit for value in box]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.append((int(x) / self.unit, int(y) / self.unit, int(count) * int(step) / self.unit))
        self.components = []
        self.unplaced = []
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            if match := re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S):
                name, master, status, x, y, orient = match.groups()
                self.components.append((name.replace("\\", ""), master, status, int(x) / self.unit, int(y) / self.unit, orient))
            elif match := re.search(r"-\s+(\S+)\s+(\S+)", entry):
                self.unplaced.append((match[1].replace("\\", ""), match[2]))
        self.pins = []
        for entry in self.section(text, "PINS").split(";"):
            if not (match := re.search(r"-\s+(\S+)\s+\+\s+NET", entry)):
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
            places = [(int(x) / self.unit, int(y) / self.unit) for x, y in re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            self.pins.append((match[1].replace("\\", ""), use[1] if use else "SIGNAL", layers, places))
        self.wired_layers = set()
        for name in ("SPECIALNETS", "NETS"):
            self.wired_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", self.section(text, name)))
        self.chains = self.scan_chains(self.section(text, "SCANCHAINS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""

    @staticmethod
    def scan_chains(text):
        chains = {}
        for entry in re.split(r"^\s*-\s+", text, flags=re.M)[1:]:
            name = entry.split()[0]
            ordered = re.search(r"\+\s+ORDERED(.*?)(?=\+\s+(?:START|STOP|FLOATING|PARTITION)|$)", entry, re.S)
            floating = re.search(r"\+\s+FLOATING(.*?)(?=\+\s+(?:START|STOP|ORDERED|PARTITION)|$)", entry, re.S)
            chains[name] = sum(len(re.sub(r"\([^)]*\)", " ", part[1]).split()) for part in (ordered, floating) if part)
        return chains

    @property
    def core(self):
        return (min(x for x, _, _ in self.rows), min(y for _, y, _ in self.rows),
                max(x + width for x, _, width in self.rows), max(y for _, y, _ in self.rows))


class Report:
    def __init__(self):
        self.failed = {}

    def check(self, name, faults):
        faults = list(faults)
        if faults:
            self.failed[name] = faults
            print(f"FAIL  {name}")
            for fault in faults[:12]:
                print(f"        {fault}")
            if len(faults) > 12:
                print(f"        and {len(faults) - 12} more")
        else:
            print(f"PASS  {name}")


def check_settings(values):
    if float(values.get("CORE_UTILIZATION", 0)) != UTILIZATION:
        yield f"CORE_UTILIZATION is {values.get('CORE_UTILIZATION')}, the plan starts at {UTILIZATION:g}%"
    try:
        x0, y0, x1, y1 = (float(word) for word in values.get("CORE_AREA", "").split())
    except ValueError:
        yield f"CORE_AREA is {values.get('CORE_AREA')!r}, not four numbers"
    else:
        if abs((x1 - x0) / (y1 - y0) - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            yield f"CORE_AREA is {x1 - x0:g} x {y1 - y0:g} um, the plan's core is 4:3"
    if float(values.get("MACRO_PLACE_HALO", 0)) < 10.0:
        yield f"MACRO_PLACE_HALO is {values.get('MACRO_PLACE_HALO')}, under the plan's 10 um keep-out"


def placed_area(layout, cells):
    area = 0.0
    for name, master, *_ in layout.components + layout.unplaced:
        if master not in cells:
            raise SystemExit(f"{name}: no LEF size for {master}")
        if not re.match(r"sg13g2_(fill|decap)", master):
            area += cells[master][0] * cells[master][1]
    return area


def check_utilization(layout, cells, floorplan):
    if floorplan is None:
        yield "no floorplan DEF was given, so the starting utilization cannot be counted"
        return
    start = Def(floorplan)
    if start.core != layout.core:
        yield f"{floorplan} has another core than the placed DEF"
        return
    lx, ly, ux, uy = layout.core
    height = row_height(cells)
    core = (ux - lx) * (uy + height - ly)
    percent = 100 * placed_area(start, cells) / core
    print(f"        starting utilization {percent:.2f}% of a {ux - lx:.1f} x {uy + height - ly:.1f} um core, "
          f"{100 * placed_area(layout, cells) / core:.2f}% after placement")
    spares = [master for name, master, *_ in start.components + start.unplaced if SPARE.match(name)]
    spare_area = sum(cells[master][0] * cells[master][1] for master in spares)
    print(f"        of which {len(spares)} spare cells, {spare_area:,.0f} um2 or {100 * spare_area / core:.2f}% of the core")
    if abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
        yield f"starting utilization is {percent:.2f}%, more than {UTILIZATION_TOLERANCE:g} points from the planned {UTILIZATION:g}%"


def check_aspect(layout, cells):
    lx, ly, ux, uy = layout.core
    height = row_height(cells)
    ratio = (ux - lx) / (uy + height - ly)
    print(f"        core width over height {ratio:.4f}")
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        yield f"the core is {ratio:.3f} wide for 1 high, not near 4:3"


def macro_boxes(layout, cells):
    boxes = {}
    for name, master, status, x, y, orient in layout.components:
        if master.startswith("RM_IHPSG13_"):
            width, height = cells[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


def check_macros(layout, cells):
    boxes = macro_boxes(layout, cells)
    for name, (orient, row) in MACROS.items():
        if name not in boxes:
            yield f"{name} ({row}) is missing"
        elif boxes[name][4] != orient:
            yield f"{name} ({row}) is {boxes[name][4]}, the plan has {orient} so that its pins face the logic"
        elif boxes[name][5] not in ("FIXED", "FIRM", "COVER"):
            yield f"{name} is not fixed"
    for name in set(boxes) - set(MACROS):
        yield f"{name} is a macro that the plan does not place"
    if set(MACROS) - set(boxes):
        return
    lx, ly, ux, uy = layout.core
    bottom = {name: box[1] for name, box in boxes.items()}
    top = {name: box[3] for name, box in boxes.items()}
    if abs(bottom["u_rxbuf.u_mem"] - ly) > 0.01:
        yield "RXBUF does not stand on the south edge of the core"
    height = row_height(cells)
    for name in ("u_dec.u_app0.u_mem", "u_dec.u_app1.u_mem"):
        if abs(top[name] - (uy + height)) > 0.01:
            yield f"{name} does not stand on the north edge of the core"
    order = ["u_rxbuf.u_mem", "u_sbuf.u_soft0.u_mem", "u_dec.u_chk0.u_mem", "u_dec.u_app2.u_mem", "u_dec.u_app0.u_mem"]
    for lower, upper in zip(order, order[1:]):
        if top[lower] > bottom[upper] + 0.01:
            yield f"{upper} does not stand above {lower}"
    joint = float(settings().get("MACRO_JOINT", 0))
    for soft, chk in (("u_sbuf.u_soft0.u_mem", "u_dec.u_chk0.u_mem"), ("u_sbuf.u_soft1.u_mem", "u_dec.u_chk1.u_mem")):
        if abs(bottom[chk] - top[soft] - joint) > 0.01:
            yield f"{chk} is not back to back with {soft}, {joint:g} um apart"
    channel = (max(boxes[name][2] for name in WEST_COLUMN), min(boxes[name][0] for name in EAST_COLUMN))
    if channel[1] - channel[0] < 1:
        yield "no central channel is left between the west and east macro columns"
    for west, east in zip(WEST_COLUMN, EAST_COLUMN):
        if abs(bottom[west] - bottom[east]) > 0.01:
            yield f"{west} and {east} are not in one row"
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, two = boxes[first], boxes[second]
            if (one[0] < two[2] - ABUTTING and two[0] < one[2] - ABUTTING
                    and one[1] < two[3] - ABUTTING and two[1] < one[3] - ABUTTING):
                yield f"{first} overlaps {second}"


def check_keepouts(layout, cells, halo):
    boxes = macro_boxes(layout, cells)
    height = row_height(cells)
    for lx, ly, ux, uy, *_ in boxes.values():
        for x, y, width in layout.rows:
            if x < ux + halo and lx - halo < x + width and y < uy + halo and ly - halo < y + height:
                yield f"a row at ({x:.2f}, {y:.2f}) enters the {halo:g} um keep-out of the macro at ({lx:.2f}, {ly:.2f})"
                break
    intruders = []
    for name, master, status, x, y, orient in layout.components:
        if master.startswith("RM_IHPSG13_") or master not in cells:
            continue
        width, height = cells[master]
        for lx, ly, ux, uy, *_ in boxes.values():
            if x < ux + halo and lx - halo < x + width and y < uy + halo and ly - halo < y + height:
                intruders.append(f"{name} at ({x:.2f}, {y:.2f}) lies within {halo:g} um of the macro at ({lx:.2f}, {ly:.2f})")
    yield from intruders


def check_pins(layout):
    lx, ly, ux, uy = layout.die
    for name, use, layers, places in layout.pins:
        if use in ("POWER", "GROUND"):
            continue
        side = next((side for side, pattern in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side is None:
            yield f"{name} is a port that the plan gives no edge"
            continue
        if not places:
            yield f"{name} is not placed"
            continue
        x, y = places[0]
        gaps = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        nearest = min(gaps, key=gaps.get)
        if nearest != side:
            yield f"{name} is on the {nearest} edge at ({x:.2f}, {y:.2f}), the plan puts it on the {side} edge"


def check_layers(layout, values):
    if values.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        yield f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, signals end at {TOP_SIGNAL_LAYER}"
    if values.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        yield f"MIN_ROUTING_LAYER is {values.get('MIN_ROUTING_LAYER')}, not one of {', '.join(SIGNAL_LAYERS)}"
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        if values.get(key) not in SIGNAL_LAYERS:
            yield f"{key} is {values.get(key)}, above the signal layers"
    for name, use, layers, _ in layout.pins:
        if use in ("POWER", "GROUND"):
            if set(layers) != {SUPPLY_PIN_LAYER}:
                yield f"supply pin {name} is on {', '.join(sorted(set(layers)))}, the plan puts it on {SUPPLY_PIN_LAYER}"
        elif set(layers) - set(SIGNAL_LAYERS):
            yield f"{name} is on {', '.join(sorted(set(layers) - set(SIGNAL_LAYERS)))}, above the signal layers"
    if CHIP_LAYER in layout.wired_layers:
        yield f"wires are drawn on {CHIP_LAYER}, which stays with the chip"


def check_scan(layout, before_scan):
    if not layout.chains:
        if before_scan:
            print("        the DEF has no scan chains yet, and --before-scan says so")
            return
        yield "the DEF has no scan chains"
        return
    if len(layout.chains) != SCAN_CHAINS:
        yield f"{len(layout.chains)} scan chains, the plan has {SCAN_CHAINS}"
    lengths = sorted(layout.chains.values())
    if lengths and lengths[-1] > lengths[0] * (1 + SCAN_BALANCE):
        yield f"chains hold {lengths[0]} to {lengths[-1]} flops, more than {SCAN_BALANCE:.0%} apart"


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--before-scan", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--floorplan", help="the floorplan's DEF, which gives the starting utilization")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if some chosen check fails")
    arguments = parser.parse_args()
    chosen = arguments.only.split(",") if arguments.only else CHECKS
    if unknown := set(chosen) - set(CHECKS):
        sys.exit(f"unknown checks: {', '.join(sorted(unknown))}")

    values = settings()
    cells = sizes()
    layout = Def(arguments.def_file)
    report = Report()
    runs = {
        "settings": lambda: check_settings(values),
        "utilization": lambda: check_utilization(layout, cells, arguments.floorplan),
        "aspect": lambda: check_aspect(layout, cells),
        "macros": lambda: check_macros(layout, cells),
        "keepouts": lambda: check_keepouts(layout, cells, float(values.get("MACRO_PLACE_HALO", 0))),
        "pins": lambda: check_pins(layout),
        "layers": lambda: check_layers(layout, values),
        "scan": lambda: check_scan(layout, arguments.before_scan),
    }
    for name in chosen:
        report.check(name, runs[name]())

    if arguments.expect_fail:
        if not report.failed:
            sys.exit(f"{arguments.def_file} passed, but it was meant to fail")
        print(f"failed as expected: {', '.join(report.failed)}")
        return
    if report.failed:
        sys.exit(f"floorplan check failed: {', '.join(report.failed)}")


if __name__ == "__main__":
    main()
