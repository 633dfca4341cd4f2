#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

# UNITS
# Listed in the order of the data flow, from the samples to the output.
UNITS = {
    "rx": 0x1f77b4,
    "comb": 0x17becf,
    "sbuf": 0x2ca02c,
    "dec": 0xd62728,
    "out": 0x9467bd,
    "regs": 0xe6a800,
    "pt": 0xe377c2,
    "clk": 0x303030,
}
OTHER = "other"
OTHER_COLOUR = 0xa0a0a0
SPARE = "spare cells"
SPARE_COLOUR = 0x8c564b
SPARE_NAME = re.compile(r"spare_c\d+_")

# The event counters and the receive side of the apply and snapshot
# handshakes are drawn with the register interface. The RXBUF wrapper holds
# only the macro's tie cells.
PREFIXES = {
    "u_rx": "rx",
    "u_rxbuf": "rx",
    "u_comb": "comb",
    "u_sbuf": "sbuf",
    "u_dec": "dec",
    "u_out": "out",
    "u_regs": "regs",
    "u_stats": "regs",
    "u_rx_handshake": "regs",
    "u_pt": "pt",
    "u_clk": "clk",
}
CLOCK_TREE = re.compile(r"clk(buf|load)_")
OUTPUT_PORTS = [
    (re.compile(r"(out|req)_"), "out"),
    (re.compile(r"ahb_"), "regs"),
    (re.compile(r"pt_out"), "pt"),
]
MACRO_ROLE = re.compile(r"u_(rxbuf|soft|app|chk)(\d*)\.u_mem$")
NOT_DRAWN = re.compile(r"sg13g2_(fill|decap)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_END = re.compile(r"\s\+(\s|$)|;")


def view(kind, name):
    for folder in (PLATFORM / kind, SRAM / kind):
        if (folder / name).exists():
            return folder / name
    sys.exit(f"no {kind} view {name}")


# LEF AND DEF
def read_lef(path, sizes, outputs):
    block = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if line.startswith(("MACRO ", "SITE ")) and block is None:
            block = words[1]
            outputs.setdefault(block, set())
        elif words[0] == "SIZE" and block and pin is None:
            sizes[block] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and block:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[block].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == block:
                block = None


def read_def(path):
    design = {"rows": [], "components": {}, "nets": []}
    section = None
    pending = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section == "NETS":
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    pending = stripped
                elif pending is None:
                    continue
                else:
                    pending += " " + stripped
                end = NET_END.search(pending)
                if end:
                    design["nets"].append(CONNECTION.findall(pending[:end.start()]))
                    pending = None
                continue
            words = stripped.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                elif words[0] == "-" and "(" in words:
                    at = words.index("(")
                    design["components"][words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    return design


# CELLS BY UNIT
def unit_of_name(name):
    if SPARE_NAME.match(name):
        return SPARE
    prefix = name.split(".", 1)[0]
    if "." in name and prefix in PREFIXES:
        return PREFIXES[prefix]
    if CLOCK_TREE.match(name):
        return "clk"
    return None


def unit_of_port(name):
    for pattern, unit in OUTPUT_PORTS:
        if pattern.match(name):
            return unit
    return None


def assign_units(design, outputs):
    """Each cell takes its unit from its name, or from the cells it drives."""
    components = design["components"]
    loads = defaultdict(list)
    drivers = defaultdict(list)
    port_votes = defaultdict(Counter)
    for connections in design["nets"]:
        sources = [instance for instance, pin in connections
                   if instance != "PIN" and pin in outputs.get(components[instance][0], ())]
        sinks = [(instance, pin) for instance, pin in connections
                 if instance == "PIN" or pin not in outputs.get(components[instance][0], ())]
        for source in sources:
            for instance, pin in sinks:
                if instance == "PIN":
                    unit = unit_of_port(pin)
                    if unit:
                        port_votes[source][unit] += 1
                else:
                    loads[source].append(instance)
                    drivers[instance].append(source)

    unit = {name: unit_of_name(name) for name in components}
    open_loads = {name: sum(1 for load in loads[name] if unit[load] is None)
                  for name in components if unit[name] is None}

    def vote(name, neighbours):
        votes = Counter(port_votes[name])
        votes.update(unit[other] for other in neighbours if unit[other] and unit[other] != SPARE)
        return votes.most_common(1)[0][0] if votes else None

    # Back from the named registers and macros, in reverse order of the logic.
    ready = [name for name, count in open_loads.items() if count == 0]
    while ready:
        name = ready.pop()
        unit[name] = vote(name, loads[name])
        for driver in drivers[name]:
            if driver in open_loads and unit[driver] is None:
                open_loads[driver] -= 1
                if open_loads[driver] == 0:
                    ready.append(driver)

    # Loops and cells that drive nothing named take their drivers' unit.
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in open_loads:
                if unit[name] is None:
                    unit[name] = vote(name, neighbours[name])
                    changed |= unit[name] is not None
    return {name: value or OTHER for name, value in unit.items()}


# PICTURE
def add_note(path, text):
    """Puts a text chunk behind the PNG header."""
    data = path.read_bytes()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    path.write_bytes(data[:header_end] + chunk + data[header_end:])


def style(view_object, layer_number, colour, solid, width=1, line_style=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = width
    node.line_style = line_style
    view_object.insert_layer(view_object.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of a layout coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters used in the design")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = {}
    outputs = {}
    for path in [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"] + [
            view("lef", f"{macro}.lef") for macro in arguments.macros]:
        read_lef(path, sizes, outputs)
    design = read_def(arguments.def_file)
    components = design["components"]
    if not components or "die" not in design:
        sys.exit(f"{arguments.def_file} has no placed components or no die area")
    missing = sorted({master for master, _, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"no LEF for {', '.join(missing)}")
    units = assign_units(design, outputs)

    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell(design.get("name", "top"))
    names = list(UNITS) + [OTHER, SPARE, "macro", "die", "core", "label"]
    numbers = {name: index + 1 for index, name in enumerate(names)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

    def box(layer, left, bottom, width, height):
        top.shapes(layers[layer]).insert(db.Box(round(left), round(bottom), round(left + width), round(bottom + height)))

    def label(text, x, y, halign=db.HAlign.HAlignCenter):
        shape = db.Text(text, db.Trans(round(x), round(y)))
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(shape)

    # OUTLINES AND CELLS
    die_left, die_bottom, die_right, die_top = design["die"]
    box("die", die_left, die_bottom, die_right - die_left, die_top - die_bottom)
    site_heights = {site: sizes[site][1] * design["dbu"] for site, *_ in design["rows"] if site in sizes}
    if design["rows"]:
        core_left = min(x for _, x, _, _, _ in design["rows"])
        core_bottom = min(y for _, _, y, _, _ in design["rows"])
        core_right = max(x + count * step for _, x, _, count, step in design["rows"])
        core_top = max(y + site_heights.get(site, 0) for site, _, y, _, _ in design["rows"])
        box("core", core_left, core_bottom, core_right - core_left, core_top - core_bottom)

    counts = Counter()
    macros = []
    for name, (master, x, y) in components.items():
        if NOT_DRAWN.match(master):
            continue
        width, height = (size * design["dbu"] for size in sizes[master])
        role = MACRO_ROLE.search(name)
        if master in arguments.macros:
            box("macro", x, y, width, height)
            text = role.group(1).upper() + role.group(2) if role else master
            macros.append(text)
            label(text, x + width / 2, y + height / 2)
            continue
        counts[units[name]] += 1
        box(units[name], x, y, width, height)

    # LEGEND
    # The legend stands right of the die, and the picture is scaled so that
    # the die and the legend fill the width.
    legend_pixels = 190
    margin_pixels = 10
    die_width = die_right - die_left
    die_height = die_top - die_bottom
    per_pixel = die_width / (arguments.width - legend_pixels - 2 * margin_pixels)
    height_pixels = round(die_height / per_pixel) + 2 * margin_pixels
    legend_left = die_right + 20 * per_pixel
    row = 22 * per_pixel
    y = die_top - row / 2
    for name in list(UNITS) + [name for name in (OTHER, SPARE) if counts[name]]:
        box(name, legend_left, y - 6 * per_pixel, 12 * per_pixel, 12 * per_pixel)
        label(f"{name} ({counts[name]:,})", legend_left + 20 * per_pixel, y, db.HAlign.HAlignLeft)
        y -= row
    box("macro", legend_left, y - 6 * per_pixel, 12 * per_pixel, 12 * per_pixel)
    label("SRAM macro", legend_left + 20 * per_pixel, y, db.HAlign.HAlignLeft)
    y -= row
    box("core", legend_left, y - 6 * per_pixel, 12 * per_pixel, 12 * per_pixel)
    label("core", legend_left + 20 * per_pixel, y, db.HAlign.HAlignLeft)

    picture = lay.LayoutView()
    picture.set_config("background-color", "#ffffff")
    picture.set_config("grid-visible", "false")
    picture.set_config("text-color", "#000000")
    picture.set_config("text-font", "0")
    picture.set_config("text-point-mode", "false")
    picture.show_layout(layout, False)
    picture.clear_layers()
    for name in list(UNITS) + [OTHER]:
        style(picture, numbers[name], UNITS.get(name, OTHER_COLOUR), True, 0)
    style(picture, numbers[SPARE], SPARE_COLOUR, True, 0)
    style(picture, numbers["macro"], 0x000000, False, 2)
    style(picture, numbers["die"], 0x000000, False, 1)
    style(picture, numbers["core"], 0x808080, False, 1, 2)
    style(picture, numbers["label"], 0x000000, True, 0)
    picture.max_hier_levels = 1
    target = db.DBox(die_left - margin_pixels * per_pixel, die_bottom - margin_pixels * per_pixel,
                     die_left + (arguments.width - margin_pixels) * per_pixel,
                     die_bottom + (height_pixels - margin_pixels) * per_pixel)
    target = target.transformed(db.DCplxTrans(layout.dbu))
    picture.save_image_with_options(arguments.png_file, arguments.width, height_pixels, 0, 1, 0, target, False)
    add_note(Path(arguments.png_file), f"Generated by scripts/unit_picture.py from {Path(arguments.def_file).name} "
             f"of {design.get('name', 'the design')}.")
    print(f"unit picture: {sum(counts.values())} cells, {len(macros)} macros, "
          f"{arguments.width} x {height_pixels} px, {Path(arguments.png_file).stat().st_size} bytes")


if __name__ == "__main__":
    main()
