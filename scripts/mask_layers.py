#!/usr/bin/env python3
import argparse
import hashlib
import math
import multiprocessing
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

from verdict import PENDING, Verdict

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
THREADS = int(os.environ.get("THREADS", "4"))
TILE = 200.0  # um, on a lattice from the origin
GRID = 0.005  # um
WIRE_LENGTH = 20.0  # um
WIRE_WIDTH = 0.2  # um
SHOWN = 6


# KIT LAYERS
def kit_names():
    """Names of the kit's layer table by 'layer/datatype' (Activ.drawing for 1/0)."""
    names = {}
    text = (KIT / "sg13g2.lyp").read_text()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        name = re.search(r"<name>([^<]+)</name>", entry)
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name[1].strip())
    if not names:
        raise ValueError(f"no layers in {KIT / 'sg13g2.lyp'}")
    return names


def map_numbers():
    """GDS layer numbers of the kit's stream map by layer name (Metal1 is 8)."""
    numbers = {}
    for line in (KIT / "sg13g2.map").read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[2].isdigit() and words[0] != "NAME":
            numbers.setdefault(words[0], int(words[2]))
    return numbers


def free_numbers(words):
    numbers = map_numbers()
    free = set()
    for word in (item for entry in words for item in entry.split(",") if item):
        if word.isdigit():
            free.add(int(word))
        elif word in numbers:
            free.add(numbers[word])
        else:
            raise ValueError(f"the free layer {word} is neither a layer number nor a name of the kit's map")
    return free


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


def find_layer(layout, names, word):
    """Layer index of a name (Cont, Cont.drawing) or of a number pair (6/0)."""
    wanted = None
    if re.fullmatch(r"\d+/\d+", word):
        wanted = tuple(int(part) for part in word.split("/"))
    else:
        full = word if "." in word else f"{word}.drawing"
        wanted = next((key for key, name in names.items() if name == full), None)
    if wanted is None:
        raise ValueError(f"the kit names no layer {word}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == wanted:
            return index, wanted
    raise ValueError(f"the layout holds no layer {word} ({wanted[0]}/{wanted[1]})")


# READING
def read_gds(path):
    if not Path(path).is_file():
        raise ValueError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, layout.cell(tops[0])


def layers_of(layout, top):
    """Layer index by (layer, datatype) of every layer that holds a shape or a text below the top cell."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def tile_field(processor, boxes, dbu):
    """Lays a lattice of tiles from the origin over the boxes and gives its lower left corner and pitch in database units.

    A field of one tile would switch tiling off, so the field is at least two tiles wide.
    """
    box = db.Box()
    for item in boxes:
        box += item
    size = round(TILE / dbu)
    left = math.floor(box.left / size) * size
    bottom = math.floor(box.bottom / size) * size
    processor.tile_size(TILE, TILE)
    processor.tile_origin(left * dbu, bottom * dbu)
    processor.tiles(max(2, math.ceil((box.right - left) / size)), max(1, math.ceil((box.top - bottom) / size)))
    return left, bottom, size


class Tiles(db.TileOutputReceiver):
    """Keeps the area, the piece count and a hash of the sorted pieces of each tile."""

    def __init__(self, keep_hashes=True):
        self.keep_hashes = keep_hashes
        self.field = None
        self.tiles = {}

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        digest = ""
        if self.keep_hashes:
            pieces = region.to_s(region.count() + 1)[1:-1].split(");(")
            pieces.sort()
            digest = hashlib.sha256("\n".join(pieces).encode()).hexdigest()
        left, bottom, size = self.field
        self.tiles[(left + ix * size, bottom + iy * size)] = (region.area(), region.count(), digest)


def run_tiles(processor):
    processor.threads = 1
    processor.execute("mask layers")


# A Python receiver keeps a tiling run to one thread, so each layer goes to
# a forked worker, which sees the layouts read before the fork.
SHARED = {}


def in_parallel(work, keys):
    with multiprocessing.get_context("fork").Pool(min(THREADS, len(keys))) as pool:
        return dict(pool.imap_unordered(work, keys))


# DIGESTS
def text_lines(top, index):
    texts = db.Texts(top.begin_shapes_rec(index))
    return sorted(f"{text.string!r} {text.x} {text.y}" for text in texts.each())


def digest_layer(key):
    layout, top = SHARED["layout"], SHARED["top"]
    index = SHARED["layers"][key]
    receiver = Tiles()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.input("shapes", top.begin_shapes_rec(index))
    processor.output("pieces", receiver)
    processor.queue("_output(pieces, (shapes & _tile).merged())")
    receiver.field = tile_field(processor, [top.bbox(index)], layout.dbu)
    run_tiles(processor)

    texts = text_lines(top, index)
    summary = hashlib.sha256()
    for corner in sorted(receiver.tiles):
        summary.update(f"tile {corner[0]} {corner[1]} {receiver.tiles[corner][2]}\n".encode())
    summary.update(hashlib.sha256("\n".join(texts).encode()).hexdigest().encode())
    return key, {
        "shapes": db.Region(top.begin_shapes_rec(index)).count(),
        "texts": len(texts),
        "area": sum(area for area, _, _ in receiver.tiles.values()) * layout.dbu * layout.dbu,
        "digest": summary.hexdigest(),
    }


def digest_layout(layout, top):
    """Shape count, text count, area and digest of every layer, flattened to the top cell.

    Each layer is merged and cut on a fixed tile lattice, so the digest depends on
    the drawn geometry only, never on hierarchy, shape order or the split of shapes.
    """
    layers = layers_of(layout, top)
    SHARED.update(layout=layout, top=top, layers=layers)
    largest = sorted(layers, key=lambda key: -db.Region(top.begin_shapes_rec(layers[key])).count())
    return in_parallel(digest_layer, largest)


HEADER = "# written by scripts/mask_layers.py from {source}"


def write_digests(path, source, layout, top, results, names):
    lines = [HEADER.format(source=source),
             f"# top {top.name}, database unit {layout.dbu:g} um, tiles of {TILE:g} um",
             "# layer\tname\tshapes\ttexts\tarea_um2\tdigest"]
    for key, entry in sorted(results.items()):
        lines.append(f"{key[0]}/{key[1]}\t{layer_label(names, key)}\t{entry['shapes']}\t{entry['texts']}\t"
                     f"{entry['area']:.6f}\t{entry['digest']}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_digests(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(HEADER.format(source="")):
        raise ValueError(f"{path} was not written by scripts/mask_layers.py")
    setting = re.fullmatch(r"# top (\S+), database unit (\S+) um, tiles of (\S+) um", lines[1] if len(lines) > 1 else "")
    if not setting:
        raise ValueError(f"{path}: cannot read the line '{lines[1] if len(lines) > 1 else ''}'")
    if float(setting[3]) != TILE:
        raise ValueError(f"{path} was written with tiles of {setting[3]} um, this script cuts {TILE:g} um")
    record = {}
    for number, line in enumerate(lines[2:], 3):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(r"\d+/\d+", fields[0]) or not re.fullmatch(r"[0-9a-f]{64}", fields[5]):
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
        key = tuple(int(part) for part in fields[0].split("/"))
        record[key] = {"shapes": int(fields[2]), "texts": int(fields[3]), "area": float(fields[4]), "digest": fields[5]}
    if not record:
        raise ValueError(f"{path} records no layer")
    return lines[0][len(HEADER.format(source="")):], setting[1], float(setting[2]), record


# XOR AGAINST A BASE LAYOUT
def xor_layer(key):
    receiver = Tiles(keep_hashes=False)
    processor = db.TilingProcessor()
    processor.dbu = SHARED["layout"].dbu
    boxes = []
    texts = []
    for side in ("new", "old"):
        layout, top, layers = SHARED[side]
        index = layers[key] if key in layers else layout.layer(*key)
        processor.input(side, top.begin_shapes_rec(index))
        boxes.append(top.bbox(index))
        texts.append(Counter(text_lines(top, index)))
    processor.output("pieces", receiver)
    processor.queue("_output(pieces, (new ^ old) & _tile)")
    receiver.field = tile_field(processor, boxes, processor.dbu)
    run_tiles(processor)
    area = sum(entry[0] for entry in receiver.tiles.values()) * processor.dbu * processor.dbu
    pieces = sum(entry[1] for entry in receiver.tiles.values())
    return key, (area, pieces, sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values()))


def xor_layouts(layout, top, base, base_top):
    """XOR area and piece count, and the texts found on one side only, of every layer of either layout."""
    layers = layers_of(layout, top)
    base_layers = layers_of(base, base_top)
    SHARED.update(layout=layout, new=(layout, top, layers), old=(base, base_top, base_layers))
    keys = set(layers) | set(base_layers)
    largest = sorted(keys, key=lambda key: -sum(db.Region(cell.begin_shapes_rec(found[key])).count()
                                                 for found, cell in ((layers, top), (base_layers, base_top))
                                                 if key in found))
    return {key: change for key, change in in_parallel(xor_layer, largest).items() if change[1] or change[2]}


# COMMANDS
def digest(arguments):
    started = time.time()
    names = kit_names()
    layout, top = read_gds(arguments.gds)
    results = digest_layout(layout, top)
    write_digests(arguments.out, arguments.source or arguments.gds, layout, top, results, names)
    print(f"wrote {arguments.out}: {len(results)} layers of {top.name} in {time.time() - started:.0f} s")


def compare(arguments):
    verdict = Verdict("mask layers", arguments.pending, arguments.figures)
    try:
        names = kit_names()
        free = free_numbers(arguments.free)
        source, top_name, dbu, record = read_digests(arguments.digests)
        layout, top = read_gds(arguments.gds)
        base = read_gds(arguments.base) if arguments.base else None
    except (OSError, ValueError) as error:
        verdict.error(str(error))
        verdict.finish()
    if top.name != top_name or abs(layout.dbu - dbu) > 1e-9:
        verdict.error(f"{arguments.gds} has top {top.name} at {layout.dbu:g} um, the record {top_name} at {dbu:g} um")
        verdict.finish()

    started = time.time()
    try:
        results = digest_layout(layout, top)
        changes = xor_layouts(layout, top, *base) if base else None
    except (OSError, ValueError, RuntimeError) as error:
        verdict.error(f"{arguments.gds}: {error}")
        verdict.finish()
    keys = []
    fixed = sorted(key for key in set(results) | set(record) if key[0] not in free)
    for key in fixed:
        name = layer_label(names, key)
        figure = f"mask-{name}"
        keys.append(figure)
        now, then = results.get(key), record.get(key)
        where = f"{key[0]}/{key[1]}"
        if now is None:
            verdict.figure(figure, f"{where} is missing from the GDS, the record holds {then['shapes']:,} shapes "
                           f"and {then['texts']:,} texts", False)
        elif then is None:
            verdict.figure(figure, f"{where} holds {now['shapes']:,} shapes and {now['texts']:,} texts, "
                           "the record has no such layer", False)
        elif now["digest"] == then["digest"]:
            verdict.figure(figure, f"{where} as recorded, {now['shapes']:,} shapes, {now['texts']:,} texts, "
                           f"{now['area']:,.3f} um2", True)
        else:
            verdict.figure(figure, f"{where} differs from the record: {now['shapes']:,} shapes against {then['shapes']:,}, "
                           f"{now['texts']:,} texts against {then['texts']:,}, {now['area']:,.6f} um2 against "
                           f"{then['area']:,.6f}", False)
    changed = sorted(key for key in set(results) | set(record)
                     if key[0] in free and (key not in results or key not in record
                                            or results[key]["digest"] != record[key]["digest"]))
    verdict.note(f"record from {source}, {arguments.gds} read and compared in {time.time() - started:.0f} s")
    verdict.note(f"free layer numbers {', '.join(str(number) for number in sorted(free))}, "
                 f"{len(changed)} free layers differ from the record"
                 + (f": {', '.join(layer_label(names, key) for key in changed)}" if changed else ""))

    if base:
        verdict.note(f"XOR against {arguments.base}, {len(changes)} of its layers changed")
        for key, (area, pieces, texts) in sorted(changes.items()):
            verdict.note(f"  {f'{key[0]}/{key[1]}':8} {layer_label(names, key):22} {'free' if key[0] in free else 'fixed'}  "
                         f"XOR {area:,.6f} um2 in {pieces:,} pieces, {texts:,} texts on one side only")
        moved = [f"{layer_label(names, key)} ({changes[key][0]:,.6f} um2, {changes[key][2]} texts)"
                 for key in sorted(changes) if key[0] not in free]
        keys.append("mask-xor")
        verdict.figure("mask-xor", f"{len(moved)} fixed layers differ from {arguments.base}"
                       + (f": {', '.join(moved[:SHOWN])}" + (f" and {len(moved) - SHOWN} more" if len(moved) > SHOWN else "")
                          if moved else f", {len(changes)} free layers changed"), not moved)
    verdict.finish(keys)


def mutate(arguments):
    names = kit_names()
    layout, top = read_gds(arguments.gds)
    step = round(GRID / layout.dbu)
    if arguments.move:
        index, key = find_layer(layout, names, arguments.move)
        shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
        owner = top.name
        if not shapes:
            # A shape of a cell is moved in a copy of that cell placed by one
            # instance only, so that exactly one shape moves in the flat view.
            cells = sorted(layout.cell(child).name for child in top.each_child_cell()
                           if any(not shape.is_text() for shape in layout.cell(child).shapes(index).each()))
            if not cells:
                raise ValueError(f"no cell placed in {top.name} holds a shape of {arguments.move}")
            chosen = layout.cell(cells[0]).cell_index()
            instance = min((instance for instance in top.each_inst()
                            if instance.cell_index == chosen and not instance.is_regular_array()),
                           key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
            copy = instance.cell.dup()
            owner = f"{copy.name} (a copy of {instance.cell.name} at {instance.trans})"
            instance.cell_index = copy.cell_index()
            shapes = [shape for shape in copy.shapes(index).each() if not shape.is_text()]
        shape = shapes[0]
        before = str(shape)
        shape.transform(db.Trans(db.Vector(step, 0)))
        print(f"moved {before} on {layer_label(names, key)} in {owner} by {step * layout.dbu:g} um to the right")
    else:
        index, key = find_layer(layout, names, arguments.add_wire)
        box = top.bbox()
        length, width = round(WIRE_LENGTH / layout.dbu), round(WIRE_WIDTH / layout.dbu)
        start = db.Point(box.center().x - length // 2, box.center().y)
        wire = db.Path([start, start + db.Vector(length, 0)], width)
        top.shapes(index).insert(wire)
        print(f"added {wire} on {layer_label(names, key)} in {top.name}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"wrote {arguments.out}")


def sample(arguments):
    """Two cells with front-end and metal shapes, placed three times in a top cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    names = kit_names()
    layers = {name: layout.layer(*next(key for key, full in names.items() if full == f"{name}.drawing"))
              for name in ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2")}
    um = 1000

    inverter = layout.create_cell("sample_inv")
    inverter.shapes(layers["Activ"]).insert(db.Box(0, 0, 2 * um, um))
    inverter.shapes(layers["GatPoly"]).insert(db.Box(900, -300, 1030, 1300))
    for x in (300, 1460):
        inverter.shapes(layers["Cont"]).insert(db.Box(x, 420, x + 160, 580))
        inverter.shapes(layers["Metal1"]).insert(db.Box(x - 50, 300, x + 210, 2 * um))
    inverter.shapes(layers["Metal1"]).insert(db.Path([db.Point(0, 2300), db.Point(2 * um, 2300)], 300))

    tie = layout.create_cell("sample_tie")
    tie.shapes(layers["Activ"]).insert(db.Polygon([db.Point(0, 0), db.Point(0, 800), db.Point(400, 800),
                                                  db.Point(400, 400), db.Point(900, 400), db.Point(900, 0)]))
    tie.shapes(layers["Cont"]).insert(db.Box(120, 120, 280, 280))
    tie.shapes(layers["Metal1"]).insert(db.Box(70, 70, 330, 1500))
    tie.shapes(layers["Metal1"]).insert(db.Text("tie", db.Trans(200, 800)))

    top = layout.create_cell("sample_top")
    # The last inverter straddles the edge of the first tile.
    for x, cell in ((0, inverter), (3 * um, inverter), (6 * um, tie), (round(TILE * um) - um, inverter)):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, 0))))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, db.Vector(0, 6 * um))))
    top.shapes(layers["Metal2"]).insert(db.Path([db.Point(400, 2600), db.Point(7 * um, 2600)], 300))
    for x in (400, 3400):
        top.shapes(layers["Via1"]).insert(db.Box(x - 95, 2505, x + 95, 2695))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Digests of the mask layers of a GDS and their comparison.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("digest", help="write one digest for each layer")
    command.add_argument("gds")
    command.add_argument("--out", required=True)
    command.add_argument("--source", help="how the header names the GDS; its path if not given")
    command.set_defaults(run=digest)

    command = commands.add_parser("compare", help="hold every layer but the free ones to the recorded digests")
    command.add_argument("gds")
    command.add_argument("--digests", required=True)
    command.add_argument("--base", help="GDS to XOR every layer against")
    command.add_argument("--free", nargs="+", required=True, help="layer names of the kit's map or layer numbers")
    command.add_argument("--pending", default=PENDING)
    command.add_argument("--figures")
    command.set_defaults(run=compare)

    command = commands.add_parser("mutate", help="write a GDS with one shape moved or one wire added")
    command.add_argument("gds")
    command.add_argument("out")
    change = command.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", metavar="LAYER")
    change.add_argument("--add-wire", metavar="LAYER")
    command.set_defaults(run=mutate)

    command = commands.add_parser("sample", help="write the small GDS of the checks of this script")
    command.add_argument("out")
    command.set_defaults(run=sample)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (OSError, ValueError) as error:
        sys.exit(f"mask layers: {error}")


if __name__ == "__main__":
    main()
