#!/usr/bin/env python3
import argparse
import json
import os
import queue
import re
import shlex
import subprocess
import sys
import threading
from collections import Counter, defaultdict, deque
from pathlib import Path

DELAY_CELL = re.compile(r"^sg13g2_dlygate")
HOLD_BUFFER = re.compile(r"^sg13g2_buf_")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_c\d+_")
KINDS = {"delay": "delay cell", "buffer": "hold buffer"}
MACROS = {
    "u_rxbuf.u_mem": "RXBUF",
    "u_sbuf.u_soft0.u_mem": "SOFT0",
    "u_sbuf.u_soft1.u_mem": "SOFT1",
    "u_dec.u_app0.u_mem": "APP0",
    "u_dec.u_app1.u_mem": "APP1",
    "u_dec.u_app2.u_mem": "APP2",
    "u_dec.u_app3.u_mem": "APP3",
    "u_dec.u_chk0.u_mem": "CHECK0",
    "u_dec.u_chk1.u_mem": "CHECK1",
}
MACRO_ORDER = list(MACROS.values())
PIN_GROUPS = {
    "ADDR": "address",
    "DIN": "write data",
    "WEN": "write enable and mask",
    "BM": "write enable and mask",
    "MEN": "chip and read enable",
    "REN": "chip and read enable",
}
GROUP_ORDER = ["address", "write data", "write enable and mask", "chip and read enable"]
TARGET_ORDER = ["sram", "register", "clock gate", "output", "scan"]
READ_MACROS = ("SOFT0", "SOFT1", "RXBUF")


class Refused(Exception):
    pass


def fail(message):
    print(f"hold cells: FAIL {message}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


# Hold repair inserts delay cells and buffers, and names both hold<N>. It
# also resizes buffers of other repairs into delay cells, which keep their
# names, so a delay cell is known by its master alone.
def kind_of(name, master):
    if DELAY_CELL.match(master):
        return "delay"
    if HOLD_NAME.match(name) and HOLD_BUFFER.match(master):
        return "buffer"
    return None


# DEF
def read_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Refused(f"{path}: no COMPONENTS section")
    components = {bare(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}
    return components, text


# Chain and position of every scan cell, and the lockup latches, from a
# SCANCHAINS section. Positions count scan cells only, as the summary does.
def read_chains(def_text, summary):
    section = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", def_text, re.S | re.M)
    if not section:
        raise Refused("no SCANCHAINS in the chain DEF")
    places = {}
    for number, body in re.findall(r"^\s*-\s+chain(\d+)(.*?);", section.group(1), re.S | re.M):
        position = 0
        for inst in re.findall(r"^\s+(\S+)\s+\(\s*IN\s+\S+\s*\)", body, re.M):
            inst = bare(inst)
            if inst.startswith("scan_lockup"):
                places[inst] = (int(number), None)
                continue
            position += 1
            places[inst] = (int(number), position)
    segments = defaultdict(list)
    for line in Path(summary).read_text().splitlines():
        match = re.match(r"^(\d+)\s+(\d+)-(\d+)\s+\d+\s+(\S+)\s+\S+$", line)
        if match:
            chain, first, last, tree = match.groups()
            segments[int(chain)].append((int(first), int(last), tree))
    if not segments:
        raise Refused(f"{summary}: no chain segments")
    return places, segments


def segment_of(inst, chains):
    if chains is None:
        return None
    places, segments = chains
    if inst not in places:
        return None
    chain, position = places[inst]
    if position is None:
        return (chain, "lockup")
    for first, last, tree in segments[chain]:
        if first <= position <= last:
            return (chain, tree)
    return None


# PATH TABLES
def read_paths(files):
    cells = {}
    paths = []
    for file in files:
        label = Path(file).stem.removeprefix("paths_")
        try:
            lines = Path(file).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {file}: {error}")
        if not lines:
            fail(f"{file} is empty")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            where = f"{file}:{number}"
            if fields[0] == "cell" and len(fields) == 5:
                kind = kind_of(fields[1], fields[2])
                if kind is None:
                    fail(f"{where}: {fields[1]} ({fields[2]}) is neither a delay cell nor a hold buffer")
                cells.setdefault(fields[1], {"kind": kind, "master": fields[2], "input": fields[3], "output": fields[4]})
            elif fields[0] == "path" and len(fields) == 5:
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{where}: slack '{fields[4]}' of a path through {fields[1]} is no number")
                if fields[1] not in cells:
                    fail(f"{where}: path through {fields[1]}, which the table does not list as a hold cell")
                paths.append((label, fields[1], fields[2], fields[3], slack))
            else:
                fail(f"{where}: cannot read the line '{line}'")
    return cells, paths


# ENDPOINT GROUPS
# A path is grouped by its endpoint: SRAM macro and pin group, scan input
# by chain and clock tree, output port, or register and clock gate inputs
# by unit. A path that starts at a port keeps the port as well.
def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def endpoint_group(endpoint, startpoint, chains):
    inst, _, pin = endpoint.rpartition("/")
    source = "" if "/" in startpoint else startpoint
    if inst in MACROS:
        match = re.match(r"^[AB]_([A-Z]+)", pin)
        if not match or match.group(1) not in PIN_GROUPS:
            raise Refused(f"SRAM pin {endpoint} is in no pin group")
        target = ("sram", MACROS[inst], PIN_GROUPS[match.group(1)])
    elif pin == "SCD" or inst.startswith("scan_lockup"):
        segment = segment_of(inst, chains)
        if segment is None:
            raise Refused(f"scan input {endpoint} lies on no known chain segment")
        target = ("scan", *segment)
    elif not inst:
        target = ("output", port_name(pin))
    elif pin in ("D", "RESET_B", "SET_B"):
        target = ("register", inst.split(".")[0])
    elif pin == "GATE":
        target = ("clock gate", inst.split(".")[0])
    else:
        raise Refused(f"endpoint {endpoint} is no SRAM, scan, register or clock gate input and no port")
    if source and target[0] != "scan":
        source = port_name(source)
    return (source,) + target


def target_name(group):
    kind = group[1]
    if kind == "scan":
        return f"chain {group[2]} lockup latch" if group[3] == "lockup" else f"chain {group[2]} {group[3]} scan inputs"
    if kind == "output":
        return f"{group[2]} output"
    if kind == "register":
        return f"{group[2]} registers"
    if kind == "clock gate":
        return f"{group[2]} clock gates"
    return None


def group_rank(group):
    kind = group[1]
    if kind == "sram":
        return (TARGET_ORDER.index(kind), group[0], GROUP_ORDER.index(group[3]), MACRO_ORDER.index(group[2]))
    return (TARGET_ORDER.index(kind), group[0], 0, str(group[2:]))


# A class is named by its endpoint groups. Macros that share pin groups
# are written together, e.g. SOFT0+SOFT1 write data.
def class_name(groups):
    sram = defaultdict(set)
    for group in groups:
        if group[1] == "sram":
            sram[(group[0], group[2])].add(group[3])
    joined = defaultdict(list)
    for (source, macro), pins in sorted(sram.items(), key=lambda item: (item[0][0], MACRO_ORDER.index(item[0][1]))):
        joined[(source, tuple(sorted(pins, key=GROUP_ORDER.index)))].append(macro)
    parts = []
    for (source, pins), macros in joined.items():
        parts.append((f"{source} to " if source else "") + "+".join(macros) + " " + ", ".join(pins))
    for group in sorted(groups, key=group_rank):
        if group[1] != "sram":
            parts.append((f"{group[0]} to " if group[0] else "") + target_name(group))
    return ", ".join(parts)


def classify(cells, paths, chains):
    groups = defaultdict(set)
    ends = defaultdict(set)
    modes = defaultdict(set)
    for label, cell, endpoint, startpoint, slack in paths:
        modes[cell].add(label.split("_")[0])
        try:
            groups[cell].add(endpoint_group(endpoint, startpoint, chains))
        except Refused as error:
            fail(f"cannot class the path through {cell} ({label}): {error}")
        ends[cell].add(endpoint)
    unclassed = sorted(cell for cell in cells if cell not in groups)
    if unclassed:
        kinds = Counter(cells[cell]["kind"] for cell in unclassed)
        fail(f"{len(unclassed)} hold cells ({kinds['delay']} delay cells, {kinds['buffer']} hold buffers) "
             f"have no hold path in the tables read, first {unclassed[0]}")
    classes = defaultdict(list)
    for cell, found in groups.items():
        classes[frozenset(found)].append(cell)
    ordered = sorted(classes, key=lambda found: (-len(classes[found]), class_name(found)))
    table = []
    for number, found in enumerate(ordered, 1):
        class_cells = sorted(classes[found])
        table.append({
            "id": f"c{number:02d}",
            "name": class_name(found),
            "shared": len(found) > 1,
            "groups": found,
            "cells": class_cells,
            "kinds": Counter(cells[cell]["kind"] for cell in class_cells),
            "ends": sorted(set().union(*(ends[cell] for cell in class_cells))),
            "modes": sorted(set().union(*(modes[cell] for cell in class_cells))),
        })
    return table, ends


# SPEF
# Only the nets that a removal touches are read back, each as a D_NET with
# the name map entries it uses.
class Spef:
    def __init__(self, path):
        self.text = Path(path).read_text()
        start = self.text.find("*NAME_MAP")
        if start < 0:
            raise Refused(f"{path}: no name map")
        self.header = self.text[:start]
        self.names = {}
        self.index = {}
        end = self.text.find("\n*D_NET", start)
        for line in self.text[start:end].splitlines()[1:]:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith("*"):
                self.names[fields[0]] = fields[1]
                self.index[bare(fields[1])] = fields[0]
        self.nets = {}
        for match in re.finditer(r"^\*D_NET (\S+) ", self.text, re.M):
            self.nets[match.group(1)] = match.start()

    def block(self, net):
        key = self.index.get(bare(net))
        if key is None or key not in self.nets:
            raise Refused(f"net {net} has no D_NET")
        start = self.nets[key]
        end = self.text.index("*END", start) + len("*END")
        return key, self.text[start:end]

    def write(self, path, blocks):
        used = set()
        for block in blocks:
            used.update(re.findall(r"(\*\d+)(?=[:\s])", block))
        with open(path, "w") as channel:
            channel.write(self.header)
            channel.write("*NAME_MAP\n")
            for key in sorted(used, key=lambda key: int(key[1:])):
                if key in self.names:
                    channel.write(f"{key} {self.names[key]}\n")
            channel.write("\n")
            for block in blocks:
                channel.write(block + "\n\n")


# The nets of a removed cell become one: its input and output pins are
# the same node, every other node of the load net is renamed into the
# driving net, and all wire and coupling capacitance is kept.
def merged_net(spef, root, members, removed):
    root_key, _ = spef.block(root)
    pins = set()
    for cell in removed:
        if removed[cell] not in members:
            continue
        key = spef.index.get(bare(cell))
        if key is None:
            raise Refused(f"cell {cell} is not in the name map")
        pins.add(key)
    keys = {spef.block(net)[0] for net in members} - {root_key}
    own = set()
    for net in members:
        own.update(re.findall(r"^\*[IP] (\*\d+)", spef.block(net)[1], re.M))
    renamed = {}

    def rename(node):
        owner = node.partition(":")[0]
        if owner in pins:
            name = ("cell", owner)
        elif owner in keys:
            name = ("node", node)
        else:
            return node
        if name not in renamed:
            renamed[name] = f"{root_key}:{900000 + len(renamed)}"
        return renamed[name]

    total = 0.0
    connections, capacitors, resistors = [], [], []
    couplings = set()
    for net in members:
        text = spef.block(net)[1]
        lines = text.splitlines()
        total += float(lines[0].split()[2])
        section = None
        for line in lines[1:]:
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line
                continue
            if line.startswith("*END") or not line.strip():
                continue
            fields = line.split()
            if section == "*CONN":
                node = fields[1].split(":")[0]
                if node not in pins:
                    connections.append(line)
                continue
            if section == "*CAP":
                nodes = [rename(node) for node in fields[1:-1]]
                # Both nets listed a coupling between them. Now that it lies
                # inside one net, it is kept once.
                if len(nodes) == 2 and all(node.startswith(root_key + ":") or node.split(":")[0] in own for node in nodes):
                    if frozenset(nodes) in couplings:
                        continue
                    couplings.add(frozenset(nodes))
                capacitors.append(" ".join([fields[0]] + nodes + [fields[-1]]))
            elif section == "*RES":
                resistors.append(" ".join([fields[0], rename(fields[1]), rename(fields[2]), fields[3]]))
    block = [f"*D_NET {root_key} {total:.6g}", "*CONN"] + connections + ["*CAP"]
    block += [f"{number} " + line.split(" ", 1)[1] for number, line in enumerate(capacitors, 1)]
    block += ["*RES"] + [f"{number} " + line.split(" ", 1)[1] for number, line in enumerate(resistors, 1)] + ["*END"]
    return "\n".join(block)


# The merged net keeps the name of the net that drives it, or of the net
# with a port, which the timing session cannot move.
def survivor(spef, root, nets):
    ports = [net for net in nets if re.search(r"^\*P ", spef.block(net)[1], re.M)]
    if len(ports) > 1:
        raise Refused(f"nets {ports[0]} and {ports[1]} both have a port")
    return ports[0] if ports else root


# Nets joined by the removed cells. Each load net points at the net that
# drives it, so the root of a group is its driving net.
class Removal:
    def __init__(self, cells, removed):
        self.parent = {}
        self.inputs = {}
        for cell in removed:
            input_net, output_net = cells[cell]["input"], cells[cell]["output"]
            if "-" in (input_net, output_net):
                raise Refused(f"{cell} has an unconnected pin")
            self.parent[self.find(output_net)] = self.find(input_net)
            self.inputs[cell] = input_net
        self.groups = defaultdict(set)
        for net in list(self.parent):
            self.groups[self.find(net)].add(net)

    def find(self, net):
        while self.parent.setdefault(net, net) != net:
            net = self.parent[net]
        return net

    def closure(self, nets):
        return set().union(*(self.groups.get(self.find(net), {net}) for net in nets)) if nets else set()

    # The D_NETs of the given nets as they stand with the cells removed
    def blocks(self, spef, nets):
        found = []
        done = set()
        for net in sorted(nets):
            root = self.find(net)
            if root in done:
                continue
            done.add(root)
            members = sorted(self.groups.get(root, {net}))
            if len(members) == 1:
                found.append(spef.block(net)[1])
            else:
                found.append(merged_net(spef, survivor(spef, root, members), members, self.inputs))
        return found


def nets_of(cells, names):
    return {cells[name][pin] for name in names for pin in ("input", "output")}


# FRAGMENTS
# Each removal that a session makes has a fragment with the merged nets and
# one that puts the nets back: every class with the others in place, every
# class with the hold buffers out as well, and every cell alone.
def fragments(table, cells, numbers, spefs, out):
    buffers = sorted(name for name, cell in cells.items() if cell["kind"] == "buffer")
    nothing = Removal(cells, [])
    unbuffered = Removal(cells, buffers)
    for corner, spef in spefs.items():
        folder = Path(out) / "fragments" / corner
        (folder / "cells").mkdir(parents=True, exist_ok=True)

        def write(name, removal, nets):
            spef.write(folder / name, removal.blocks(spef, nets))

        try:
            nets = nets_of(cells, buffers)
            write("buffers.merged.spef", unbuffered, nets)
            write("buffers.original.spef", nothing, nets)
            for entry in table:
                nets = nets_of(cells, entry["cells"])
                write(f"{entry['id']}.merged.spef", Removal(cells, entry["cells"]), nets)
                write(f"{entry['id']}.original.spef", nothing, nets)
                delays = [cell for cell in entry["cells"] if cells[cell]["kind"] == "delay"]
                if delays:
                    both = Removal(cells, buffers + delays)
                    nets = both.closure(nets_of(cells, delays))
                    write(f"{entry['id']}.unbuffered.merged.spef", both, nets)
                    write(f"{entry['id']}.unbuffered.restored.spef", unbuffered, nets)
            for cell, number in numbers.items():
                nets = nets_of(cells, [cell])
                write(f"cells/{number}.merged.spef", Removal(cells, [cell]), nets)
                write(f"cells/{number}.original.spef", nothing, nets)
        except Refused as error:
            fail(f"{corner} parasitics: {error}")


# COUNTS
# Spare cells are tied off and hold no hold cell.
def counts(components, cells):
    held = {name for name, master in components.items() if kind_of(name, master)}
    delays = {name for name in held if kind_of(name, components[name]) == "delay"}
    spares = [name for name in held if SPARE_NAME.match(name)]
    if spares:
        fail(f"spare cell {spares[0]} is a hold cell")
    if held != set(cells):
        missing = sorted(held ^ set(cells))
        fail(f"the timing session and the DEF disagree on {len(missing)} hold cells, first {missing[0]}")
    return {
        "delay cells": len(delays),
        "masters": dict(Counter(components[name] for name in delays)),
        "inserted": len({name for name in delays if HOLD_NAME.match(name)}),
        "resized": dict(Counter(re.sub(r"\d+$", "", name) for name in delays if not HOLD_NAME.match(name))),
        "hold buffers": dict(Counter(components[name] for name in held - delays)),
    }


def read_macro_figures(table, cells, def_text):
    # The count of release 2.0: macro pins on nets that delay cells drive.
    pins = Counter()
    driving = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M)
    for block in section.group(1).split(";"):
        found = [(bare(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
        drivers = [inst for inst, pin in found if inst in cells and cells[inst]["kind"] == "delay" and pin == "X"]
        if not drivers:
            continue
        for inst, pin in found:
            if inst in MACROS and MACROS[inst] in READ_MACROS:
                pins[MACROS[inst]] += 1
                driving.update(drivers)
    classed = Counter()
    for entry in table:
        macros = {group[2] for group in entry["groups"] if group[1] == "sram"}
        if macros & set(READ_MACROS):
            classed["+".join(macro for macro in READ_MACROS if macro in macros)] += entry["kinds"]["delay"]
    return {"pins": dict(pins), "driving cells": len(driving), "classed": dict(classed)}


def write_classes(table, cells, ends, numbers, path):
    with open(path, "w") as channel:
        for entry in table:
            channel.write(f"class\t{entry['id']}\t{entry['name']}\n")
            for cell in entry["cells"]:
                channel.write(f"cell\t{entry['id']}\t{cell}\t{cells[cell]['kind']}\t{numbers[cell]}\n")
            for end in entry["ends"]:
                channel.write(f"end\t{entry['id']}\t{end}\n")
        for cell in sorted(cells):
            for end in sorted(ends[cell]):
                channel.write(f"reach\t{cell}\t{end}\n")


def command_classify(arguments):
    cells, paths = read_paths(arguments.paths)
    chains = None
    if arguments.chains:
        try:
            chains = read_chains(Path(arguments.chains).read_text(), arguments.chain_summary)
        except (OSError, Refused) as error:
            fail(str(error))
    table, ends = classify(cells, paths, chains)
    numbers = {cell: f"n{number:04d}" for number, cell in enumerate(sorted(cells), 1)}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {"layout": arguments.layout}
    if arguments.layout:
        try:
            components, text = read_def(arguments.layout)
        except (OSError, Refused) as error:
            fail(str(error))
        summary["counts"] = counts(components, cells)
        summary["read macros"] = read_macro_figures(table, cells, text)
    if arguments.spef:
        spefs = {}
        for item in arguments.spef:
            corner, _, path = item.partition("=")
            try:
                spefs[corner] = Spef(path)
            except (OSError, Refused) as error:
                fail(str(error))
        fragments(table, cells, numbers, spefs, out)
    write_classes(table, cells, ends, numbers, out / "classes.tsv")
    summary["cells"] = {cell: {key: fields[key] for key in ("kind", "master", "input", "output")}
                        for cell, fields in sorted(cells.items())}
    summary["classes"] = [
        {"id": entry["id"], "name": entry["name"], "shared": entry["shared"], "cells": entry["cells"],
         "delay": entry["kinds"]["delay"], "buffer": entry["kinds"]["buffer"],
         "ends": len(entry["ends"]), "modes": entry["modes"],
         "groups": sorted(list(group) for group in entry["groups"])}
        for entry in table
    ]
    (out / "classes.json").write_text(json.dumps(summary, indent=1))
    kinds = Counter(cell["kind"] for cell in cells.values())
    print(f"hold cells: {kinds['delay']} delay cells and {kinds['buffer']} hold buffers in {len(table)} classes "
          f"({sum(1 for entry in table if entry['shared'])} shared)")


# REMOVAL RESULTS
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture")
SESSIONS = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read the slack '{text}'")


def same(first, second):
    if first is None or second is None:
        return first is None and second is None
    return abs(first - second) <= 1e-6


# Each session writes the repair margin of the flow; every endpoint's slack
# with every cell in place; for every class the worst slack of its
# endpoints with its cells and without them, and the same with the hold
# buffers out; for every cell the worst of the endpoints it reaches
# without it, in its batch and for some cells alone; and every endpoint's
# slack once all removals are put back.
def read_removals(folder, sessions):
    found = {kind: {} for kind in ("margin", "class", "unbuffered", "single", "alone", "with", "back")}
    for session in sessions:
        path = Path(folder) / f"removal_{session}.tsv"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            fail(f"cannot read the removal table: {error}")
        for count, line in enumerate(lines, 1):
            fields = line.split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if kind == "margin" and len(fields) == 2:
                found["margin"][session] = number(fields[1], where)
            elif kind == "class" and len(fields) == 7:
                found["class"][(fields[1], session)] = (number(fields[3], where), fields[4], number(fields[5], where),
                                                        fields[6])
            elif kind == "unbuffered" and len(fields) == 6:
                found["unbuffered"][(fields[1], session)] = (number(fields[2], where), fields[3],
                                                             number(fields[4], where), fields[5])
            elif kind == "single" and len(fields) == 7:
                found["single"][(fields[1], session)] = (number(fields[2], where), fields[3], number(fields[4], where),
                                                         fields[5], fields[6])
            elif kind == "alone" and len(fields) == 3:
                found["alone"][(fields[1], session)] = number(fields[2], where)
            elif kind == "with" and len(fields) == 4:
                found["with"].setdefault(session, {})[fields[2]] = number(fields[3], where)
            elif kind == "back" and len(fields) == 3:
                found["back"].setdefault(session, {})[fields[1]] = number(fields[2], where)
            else:
                fail(f"{where}: cannot read the line '{line}'")
    return found


# Once every removal is put back, every endpoint must time as it did before
# the first, and a cell taken out alone must time as it did in its batch.
def check_put_back(found, sessions):
    for session in sessions:
        first = found["with"].get(session, {})
        back = found["back"].get(session, {})
        if set(first) != set(back):
            missing = sorted(set(first) ^ set(back))
            fail(f"{len(missing)} endpoints were timed before the removals but not after them in {session}, "
                 f"or the reverse, first {missing[0]}")
        for pin, slack in first.items():
            if not same(slack, back[pin]):
                fail(f"{pin} times {back[pin]} once every removal was put back in {session}, {slack} before")
    for (cell, session), alone in found["alone"].items():
        batch = found["single"].get((cell, session))
        if batch is None or not same(alone, batch[2]):
            fail(f"{cell} times {alone} taken out alone in {session}, "
                 f"{None if batch is None else batch[2]} in its batch")


def check_complete(found, classes, cells, sessions):
    margins = set(found["margin"].values())
    if len(found["margin"]) != len(sessions) or len(margins) != 1 or None in margins:
        fail(f"the sessions give the repair margins {found['margin']}, one each and all equal expected")
    for entry in classes:
        for session in sessions:
            for kind in ("class", "unbuffered") if session in SESSIONS else ("class",):
                if (entry["id"], session) not in found[kind]:
                    fail(f"class {entry['id']} ({entry['name']}) has no {kind} figure in {session}")
            if session in SESSIONS and (entry["cells"][0], session) not in found["alone"]:
                fail(f"{entry['cells'][0]}, first of class {entry['id']}, was not taken out alone in {session}")
    for cell in cells:
        for session in SESSIONS:
            if (cell, session) not in found["single"]:
                fail(f"{cell} was not taken out in {session}")
    return margins.pop()


# JOINT REMOVAL
# The cells of a class are taken out in a fixed order and each stays out
# only where every end of the class keeps the margin in all six sessions,
# with the cells kept out before it still out. Hold buffers go first, by
# name, then delay cells by the delay of their master (sd1, sd2, sd3) and
# by name.
def removal_order(cells, names):
    def rank(name):
        if cells[name]["kind"] == "buffer":
            return (0, 0, name)
        grade = re.search(r"sd(\d+)_", cells[name]["master"])
        if not grade:
            fail(f"{name} ({cells[name]['master']}) has no delay grade in its master's name")
        return (1, int(grade.group(1)), name)
    return sorted(names, key=rank)


# The class's ends as the trial leaves them: the pins that the trial timed,
# and every other end as it timed when the last cell was kept.
def keeps_margin(timed, accepted, margin):
    for session, pins in accepted.items():
        view = dict(pins)
        view.update(timed.get(session, {}))
        if any(slack is not None and slack < margin for slack in view.values()):
            return False
    return True


# A removal changes timing only in the fanout of the cell's first driver
# upstream through hold cells. Cells of one class whose fanouts share no
# end of the class are tried in the same step, since neither changes what
# the other is judged on. A cell waits for every earlier cell of its class
# that shares one.
def ready_cells(undecided, checked):
    ready = []
    waiting = set()
    for cell in undecided:
        if not checked[cell] & waiting:
            ready.append(cell)
        waiting |= checked[cell]
    return ready


class Session:
    def __init__(self, name, template):
        self.name = name
        self.tail = deque(maxlen=3)
        self.lines = queue.Queue()
        self.offset = 0
        environment = dict(os.environ, HOLD_STEP="joint", HOLD_SESSION=name)
        self.process = subprocess.Popen(shlex.split(template.replace("@", name)), env=environment,
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
        threading.Thread(target=self.listen, daemon=True).start()

    def listen(self):
        for line in self.process.stdout:
            self.tail.append(line.rstrip("\n"))
            if line.startswith("hold cells: "):
                self.lines.put(line.strip())
        self.lines.put(None)

    def failed(self, doing):
        fail(f"the {self.name} session ended while {doing}: " + " | ".join(self.tail))

    def expect(self, text):
        while True:
            line = self.lines.get()
            if line is None:
                self.failed(f"waiting for '{text}'")
            if line == f"hold cells: {text}":
                return

    def send(self, *fields):
        try:
            self.process.stdin.write("\t".join(fields) + "\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            self.failed(f"reading '{fields[0]}'")

    # Lines that the session wrote to its table since the last call
    def read(self, folder):
        with open(Path(folder) / f"joint_{self.name}.tsv", "rb") as channel:
            channel.seek(self.offset)
            data = channel.read()
        if data and not data.endswith(b"\n"):
            fail(f"the joint table of {self.name} ends in a cut line")
        self.offset += len(data)
        return [line.split("\t") for line in data.decode().splitlines()]

    def finish(self):
        self.send("quit")
        self.process.stdin.close()
        if self.process.wait() != 0:
            self.failed("quitting")

    def stop(self):
        if self.process.poll() is None:
            self.process.terminate()
            try:
                self.process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                self.process.kill()


def read_class_lines(path):
    ends = defaultdict(set)
    reach = defaultdict(set)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the classes: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "end":
            ends[fields[1]].add(fields[2])
        elif fields[0] == "reach":
            reach[fields[1]].add(fields[2])
    return ends, reach


def command_joint(arguments):
    folder = Path(arguments.folder)
    try:
        summary = json.loads((folder / "classes.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the classes: {error}")
    cells = summary["cells"]
    if any("input" not in cell for cell in cells.values()):
        fail("the classes give no nets of the cells")
    ends, reach = read_class_lines(folder / "classes.tsv")
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        try:
            spefs[corner] = Spef(path)
        except (OSError, Refused) as error:
            fail(str(error))
        (folder / "fragments" / corner / "joint").mkdir(parents=True, exist_ok=True)
    sessions = [Session(name, arguments.session) for name in arguments.sessions]
    try:
        rounds = joint_removal(folder, summary, ends, reach, spefs, sessions)
        for session in sessions:
            session.finish()
    finally:
        for session in sessions:
            session.stop()
    kept = Counter()
    for line in (folder / "joint.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "trial" and fields[4] == "out":
            kept[cells[fields[3]]["kind"]] += 1
    print(f"hold cells: {len(summary['classes'])} classes judged jointly in {rounds} steps, {kept['delay']} delay cells "
          f"and {kept['buffer']} hold buffers out together")


def joint_removal(folder, summary, ends, reach, spefs, sessions):
    cells = summary["cells"]
    classes = [entry["id"] for entry in summary["classes"]]
    members = {entry["id"]: entry["cells"] for entry in summary["classes"]}
    every_end = sorted(set().union(*ends.values()))

    # Fanouts at the classes' ends, as every session lists them
    for session in sessions:
        session.expect("ready")
    roots = defaultdict(set)
    fanouts = defaultdict(set)
    margins = set()
    for session in sessions:
        for fields in session.read(folder):
            if fields[0] == "margin" and len(fields) == 2:
                margins.add(fields[1])
            elif fields[0] == "root" and len(fields) == 3:
                roots[fields[1]].add(fields[2])
            elif fields[0] == "fanout" and len(fields) == 3:
                fanouts[fields[1]].add(fields[2])
            else:
                fail(f"cannot read the line '{' '.join(fields)}' of the {session.name} joint table")
    if len(margins) != 1:
        fail(f"the joint sessions give the repair margins {sorted(margins)}, one expected")
    margin = float(margins.pop())
    owner = {cell: id for id in classes for cell in members[id]}
    checked = {}
    for cell in cells:
        if cell not in roots:
            fail(f"no session gives the first driver upstream of {cell}")
        checked[cell] = set().union(*(fanouts[root] for root in roots[cell])) & ends[owner[cell]]
        outside = reach[cell] - checked[cell]
        if outside:
            fail(f"{cell} reaches {sorted(outside)[0]}, outside the fanout listed for it")
    touched = {id: set().union(*(set().union(*(fanouts[root] for root in roots[cell])) for cell in members[id]))
               for id in classes}

    def clash(first, second):
        return bool(ends[first] & touched[second] or ends[second] & touched[first])

    def timed(rows, kind):
        found = defaultdict(lambda: defaultdict(dict))
        for session, lines in rows.items():
            for fields in lines:
                if fields[0] != kind:
                    continue
                found[tuple(fields[1:-2])][session][fields[-2]] = None if fields[-1] == "-" else float(fields[-1])
        return found

    # The command that takes out or puts back the cells named, with the
    # fragment that gives their nets
    def edit(number, kind, jobs, names):
        for corner, spef in spefs.items():
            try:
                blocks = [block for removal, nets in jobs for block in removal.blocks(spef, nets)]
            except Refused as error:
                fail(f"{corner} parasitics: {error}")
            spef.write(folder / "fragments" / corner / "joint" / f"{number}.{kind}.spef", blocks)
        return (kind, f"joint/{number}.{kind}", *names)

    def step(number, commands):
        for session in sessions:
            for command in commands:
                session.send(*command)
            session.send("sync", str(number))
        for session in sessions:
            session.expect(f"synced {number}")
        return {session.name: session.read(folder) for session in sessions}

    # Every cell in place
    rows = step(0, [("time", f"with {id}", " ".join(sorted(ends[id]))) for id in classes])
    first = timed(rows, "with")
    state = {}
    for id in classes:
        state[id] = {"undecided": removal_order(cells, members[id]), "kept": [], "trials": [], "rejected": [],
                     "phase": "waiting", "accepted": {session.name: dict(first[(id,)][session.name])
                                                      for session in sessions}}

    log = open(folder / "joint.tsv", "w")
    nothing = Removal(cells, [])
    pending = list(classes)
    active = []
    number = 0
    while pending or active:
        number += 1
        backs, takes, times = [], [], []
        restores, merges = [], []

        # Classes timed all at once in the last step go back whole
        for id in list(active):
            entry = state[id]
            if entry["phase"] == "final":
                backs += entry["kept"]
                restores.append((nothing, nets_of(cells, entry["kept"])))
                entry["phase"] = "done"
                active.remove(id)

        # Classes whose every cell is judged are put back and their kept
        # cells taken out all at once
        for id in active:
            entry = state[id]
            if entry["undecided"]:
                continue
            backs += entry["rejected"] + entry["kept"]
            restores.append((nothing, nets_of(cells, entry["rejected"] + entry["kept"])))
            takes += entry["kept"]
            merges.append((Removal(cells, entry["kept"]), nets_of(cells, entry["kept"])))
            times.append(("time", f"final {number} {id}", " ".join(sorted(ends[id]))))
            entry["rejected"] = []
            entry["phase"] = "final"

        # A class starts once no class before it that shares ends with it
        # is left
        blocked = list(active)
        for id in list(pending):
            if any(clash(id, other) for other in blocked):
                blocked.append(id)
                continue
            pending.remove(id)
            active.append(id)
            blocked.append(id)
            state[id]["phase"] = "trial"

        for id in active:
            entry = state[id]
            if entry["phase"] != "trial":
                continue
            if entry["rejected"]:
                backs += entry["rejected"]
                restores.append((Removal(cells, entry["kept"]), nets_of(cells, entry["rejected"])))
                entry["rejected"] = []
            entry["trials"] = ready_cells(entry["undecided"], checked)
            for cell in entry["trials"]:
                takes.append(cell)
                merges.append((Removal(cells, entry["kept"] + [cell]), nets_of(cells, [cell])))
                times.append(("time", f"trial {number} {id} {cell}", " ".join(sorted(checked[cell]))))

        commands = []
        for kind, jobs, names in (("back", restores, backs), ("take", merges, takes)):
            if names:
                commands.append(edit(number, kind, jobs, names))
        rows = step(number, commands + times)

        # Each trial judged in the order of its class
        trials = timed(rows, "trial")
        for id in active:
            entry = state[id]
            if entry["phase"] == "final":
                log.write(f"final\t{number}\t{id}\n")
                continue
            for cell in entry["trials"]:
                slacks = trials[(str(number), id, cell)]
                if len(slacks) != len(sessions):
                    fail(f"{cell} was not timed in every session in step {number}")
                out = keeps_margin(slacks, entry["accepted"], margin)
                if out:
                    entry["kept"].append(cell)
                    for session, pins in slacks.items():
                        entry["accepted"][session].update(pins)
                else:
                    entry["rejected"].append(cell)
                entry["undecided"].remove(cell)
                log.write(f"trial\t{number}\t{id}\t{cell}\t{'out' if out else 'needed'}\n")
            entry["trials"] = []

    # Every kept cell of every class out at once, for the figure only,
    # since each class was judged with the others in place
    everything = [cell for id in classes for cell in state[id]["kept"]]
    nets = nets_of(cells, everything)
    step(number + 1, [edit(number + 1, "take", [(Removal(cells, everything), nets)], everything),
                      ("time", "together", " ".join(every_end))])

    # Every cell back
    step(number + 2, [edit(number + 2, "back", [(nothing, nets)], everything), ("time", "back", " ".join(every_end))])
    log.close()
    return number


# JOINT RESULTS
# Each joint session writes the margin, the first drivers and their fanout,
# each class's ends with every cell in place, the pins of each trial, each
# class's ends with its kept cells taken out all at once, every end with the
# kept cells of every class out, and every end once all is back. joint.tsv
# holds the judgement of each trial as the sessions were told it.
def read_joint(folder, sessions):
    found = {"margin": {}, "with": {}, "trial": defaultdict(dict), "final": defaultdict(dict), "back": {},
             "together": {}, "steps": {}, "decisions": {}}
    for session in sessions:
        path = Path(folder) / f"joint_{session}.tsv"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            fail(f"cannot read the joint table: {error}")
        for count, line in enumerate(lines, 1):
            fields = line.split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if kind == "margin" and len(fields) == 2:
                found["margin"][session] = number(fields[1], where)
            elif kind in ("root", "fanout") and len(fields) == 3:
                continue
            elif kind == "with" and len(fields) == 4:
                found["with"].setdefault(session, {}).setdefault(fields[1], {})[fields[2]] = number(fields[3], where)
            elif kind == "trial" and len(fields) == 6 and fields[1].isdigit():
                key = (fields[2], fields[3])
                if found["steps"].setdefault(key, int(fields[1])) != int(fields[1]):
                    fail(f"{where}: {fields[3]} was tried in two steps")
                found["trial"][key].setdefault(session, {})[fields[4]] = number(fields[5], where)
            elif kind == "final" and len(fields) == 5:
                found["final"][fields[2]].setdefault(session, {})[fields[3]] = number(fields[4], where)
            elif kind in ("together", "back") and len(fields) == 3:
                found[kind].setdefault(session, {})[fields[1]] = number(fields[2], where)
            else:
                fail(f"{where}: cannot read the line '{line}'")
    path = Path(folder) / "joint.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the joint judgement: {error}")
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "trial" and len(fields) == 5 and fields[4] in ("out", "needed"):
            found["decisions"][(fields[2], fields[3])] = fields[4] == "out"
        elif fields[0] != "final" or len(fields) != 3:
            fail(f"{path}:{count}: cannot read the line '{line}'")
    return found


# Before the first joint removal every end must time as in the removal
# sessions, and once all is back as before the first. Each class's cells
# are tried in its order, and a cell that shares an end with an earlier
# one is tried after it. The judgement is made again from the
# slacks, and the kept cells of each class, taken out all at once, must
# time every end of the class as it timed when the last of them was kept.
def check_joint(joint, found, classes, cells, margin):
    if set(joint["margin"]) != set(SESSIONS) or set(joint["margin"].values()) != {margin}:
        fail(f"the joint sessions give the repair margins {joint['margin']}, {margin} expected")
    for session in SESSIONS:
        first = {}
        for pins in joint["with"].get(session, {}).values():
            first.update(pins)
        removal = found["with"].get(session, {})
        for pin, slack in sorted(first.items()):
            if slack is None and pin not in removal:
                continue
            if pin not in removal or not same(slack, removal[pin]):
                fail(f"{pin} times {slack} in the joint {session} session with every cell in place, "
                     f"{removal.get(pin)} in the removal session")
        if set(joint["together"].get(session, {})) != set(first):
            fail(f"the ends were not all timed with every kept cell out in the joint {session} session")
        back = joint["back"].get(session, {})
        if set(back) != set(first):
            missing = sorted(set(back) ^ set(first))
            fail(f"{len(missing)} ends were timed jointly before the removals but not after them in {session}, "
                 f"or the reverse, first {missing[0]}")
        for pin, slack in sorted(first.items()):
            if not same(slack, back[pin]):
                fail(f"{pin} times {back[pin]} once every joint removal was put back in {session}, {slack} before")

    kept = {}
    for entry in classes:
        id = entry["id"]
        order = removal_order(cells, entry["cells"])
        accepted = {}
        for session in SESSIONS:
            if id not in joint["with"].get(session, {}):
                fail(f"class {id} has no ends timed in the joint {session} session")
            accepted[session] = dict(joint["with"][session][id])
        pins = {}
        for cell in order:
            timed = joint["trial"].get((id, cell), {})
            if (id, cell) not in joint["decisions"] or set(timed) != set(SESSIONS):
                fail(f"{cell} of class {id} was not tried jointly in every session")
            pins[cell] = set(timed[SESSIONS[0]])
            if any(set(timed[session]) != pins[cell] for session in SESSIONS):
                fail(f"the sessions timed {cell} of class {id} at different pins")
            if not pins[cell] <= set(accepted[SESSIONS[0]]):
                fail(f"{cell} was timed at pins outside class {id}")
        steps = {cell: joint["steps"][(id, cell)] for cell in order}
        for index, later in enumerate(order):
            for earlier in order[:index]:
                if pins[earlier] & pins[later] and steps[earlier] >= steps[later]:
                    fail(f"{later} of class {id} was tried in step {steps[later]}, not after {earlier} "
                         f"(step {steps[earlier]}), which shares an end with it")

        first = order[0]
        for session in SESSIONS:
            alone = found["single"][(first, session)]
            if alone[2] is not None and not same(joint["trial"][(id, first)][session].get(alone[3]), alone[2]):
                fail(f"{first} times {joint['trial'][(id, first)][session].get(alone[3])} at {alone[3]} in its "
                     f"joint trial in {session}, {alone[2]} taken out alone")

        out = []
        for cell in sorted(order, key=lambda cell: (steps[cell], order.index(cell))):
            timed = joint["trial"][(id, cell)]
            decision = keeps_margin(timed, accepted, margin)
            if decision != joint["decisions"][(id, cell)]:
                fail(f"{cell} of class {id} was judged {'out' if joint['decisions'][(id, cell)] else 'needed'}, "
                     f"and its timing says {'out' if decision else 'needed'}")
            if decision:
                out.append(cell)
                for session, slacks in timed.items():
                    accepted[session].update(slacks)

        final = joint["final"].get(id, {})
        for session in SESSIONS:
            if set(final.get(session, {})) != set(accepted[session]):
                fail(f"class {id} was not timed at its ends with its kept cells out all at once in {session}")
            for pin, slack in sorted(final[session].items()):
                if not same(slack, accepted[session][pin]):
                    fail(f"class {id} with its {len(out)} kept cells out all at once times {slack} at {pin} in "
                         f"{session}, {accepted[session][pin]} when the last of them was kept")
        kept[id] = out
    return kept


def signoff_slacks(folder, mode, corner):
    path = Path(folder) / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    slacks = {}
    worst = None
    try:
        with open(path) as channel:
            for line in channel:
                if line.startswith("slack\tmin\t"):
                    fields = line.rstrip("\n").split("\t")
                    slack = float(fields[4])
                    slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
                elif line.startswith("worst\tmin\t"):
                    worst = float(line.split("\t")[2])
    except OSError as error:
        fail(f"cannot read sign-off timing: {error}")
    if worst is None:
        fail(f"{path} gives no worst hold slack")
    return slacks, worst


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "--" if value is None else f"{value:+.3f}"


def table_lines(header, body, totals=0):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for count, line in enumerate(body):
        if totals and count == len(body) - totals:
            lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


# CAUSES OF RELEASE 2.0
# For comparison with the run record of release 2.0 only: the classes
# above are named by their endpoints.
HCLK_INPUTS = {"pt_in", "ahb_haddr", "ahb_hwdata", "ahb_hready", "ahb_hsize", "ahb_hwrite", "ahb_hsel", "ahb_htrans"}
SAMPLE_INPUTS = {"rx_sample", "rx_sof"}

CAUSES = {
    "sram": "SRAM input hold, flow adds 0.1 ns",
    "hclk inputs": "capture input budget, unreached reference",
    "outputs": "output budget at the mean arrival",
    "samples": "sample window, planned",
    "shift": "shift across clock trees",
    "estimate": "met on routed wires, estimate at repair",
    "other": "none of the 2.0 causes",
}


def cause_of(groups, modes, flow_without, margin):
    kinds = {group[1] for group in groups}
    sources = {group[0] for group in groups}
    if "sram" in kinds:
        return "sram"
    if "" not in sources and sources <= HCLK_INPUTS:
        return "hclk inputs"
    if "" not in sources and sources <= SAMPLE_INPUTS:
        return "samples"
    if flow_without is not None and flow_without >= margin:
        return "estimate"
    if kinds == {"output"} and sources == {""}:
        return "outputs"
    if modes == {"shift"}:
        return "shift"
    return "other"


def command_report(arguments):
    folder = Path(arguments.folder)
    try:
        summary = json.loads((folder / "classes.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the classes: {error}")
    classes = summary["classes"]
    cells = summary["cells"]
    found = read_removals(folder, SESSIONS + ["flow"])
    check_put_back(found, SESSIONS + ["flow"])
    margin = check_complete(found, classes, cells, SESSIONS + ["flow"])
    joint = read_joint(folder, SESSIONS)
    kept = check_joint(joint, found, classes, cells, margin)
    if arguments.removals_only:
        print(f"hold cells: removal and joint tables of {folder} read")
        return

    # Against sign-off, endpoint by endpoint
    agreement = {}
    worst_signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            reference, worst_signoff[(mode, corner)] = signoff_slacks(arguments.signoff_timing, mode, corner)
            inside, ports = [], []
            for pin, slack in found["with"][f"{mode}_{corner}"].items():
                if pin not in reference:
                    fail(f"sign-off has no hold slack at {pin} in {mode} at {corner}")
                (inside if "/" in pin else ports).append(reference[pin] - slack)
            agreement[(mode, corner)] = (inside, ports)

    # Each cell alone
    judged = {}
    for cell in cells:
        timed = [(found["single"][(cell, session)], session) for session in SESSIONS]
        present = [(figures[2], session, figures[3]) for figures, session in timed if figures[2] is not None]
        if not present:
            fail(f"{cell} reaches no endpoint with a hold check in any session")
        slack, session, pin = min(present)
        judged[cell] = {"needed": slack < margin, "without": slack, "session": session, "pin": pin,
                        "with": worst(figures[0] for figures, _ in timed)}
    batches = {session: len({found["single"][(cell, session)][4] for cell in cells}) for session in SESSIONS}

    rows = []
    for entry in classes:
        row = {"entry": entry}
        row["flow"] = found["class"][(entry["id"], "flow")][::2]
        for corner in CORNERS:
            timed = [found["class"][(entry["id"], f"{mode}_{corner}")] for mode in MODES]
            bare_timed = [found["unbuffered"][(entry["id"], f"{mode}_{corner}")] for mode in MODES]
            row[corner] = (worst(item[0] for item in timed), worst(item[2] for item in timed))
            row[corner + " unbuffered"] = (worst(item[0] for item in bare_timed), worst(item[2] for item in bare_timed))
        row["not needed"] = Counter(cells[cell]["kind"] for cell in kept[entry["id"]])
        row["alone"] = Counter(cells[cell]["kind"] for cell in entry["cells"] if not judged[cell]["needed"])
        row["cause"] = cause_of([tuple(group) for group in entry["groups"]], set(entry["modes"]), row["flow"][1], margin)
        rows.append(row)

    # TABLE BY CLASS
    header = ["class", "delay cells", "hold buffers", "not needed", "not needed alone", "slow without",
              "fast without", "slow, no buffers", "fast, no buffers", "flow's view"]
    body = [[row["entry"]["name"], str(row["entry"]["delay"]), str(row["entry"]["buffer"]),
             f"{row['not needed']['delay']}+{row['not needed']['buffer']}",
             f"{row['alone']['delay']}+{row['alone']['buffer']}", show(row["slow"][1]), show(row["fast"][1]),
             show(row["slow unbuffered"][1]), show(row["fast unbuffered"][1]), show(row["flow"][1])] for row in rows]
    totals = {kind: sum(row["entry"][kind] for row in rows) for kind in KINDS}
    spared = {kind: sum(row["not needed"][kind] for row in rows) for kind in KINDS}
    alone = {kind: sum(row["alone"][kind] for row in rows) for kind in KINDS}
    body.append(["total", str(totals["delay"]), str(totals["buffer"]), f"{spared['delay']}+{spared['buffer']}",
                 f"{alone['delay']}+{alone['buffer']}"] + [""] * 5)
    Path(arguments.out).write_text("\n".join(table_lines(header, body, totals=1)) + "\n")

    # The same table for the record, with the layout that it was made from
    tsv = [f"# make hold-cells (scripts/hold_cells.py report) on {summary.get('layout')}, "
           f"hold slack in ns, worst over func, shift and capture; not needed: cells of the class that can go "
           f"together, as delay cells and hold buffers",
           "\t".join(["id", "class", "shared", "delay cells", "hold buffers", "not needed", "not needed, delay cells",
                      "not needed, hold buffers", "not needed alone"] + header[5:] + ["slow with", "fast with"])]
    for row in rows:
        entry = row["entry"]
        tsv.append("\t".join([entry["id"], entry["name"], "yes" if entry["shared"] else "no", str(entry["delay"]),
                              str(entry["buffer"]), str(sum(row["not needed"].values())),
                              str(row["not needed"]["delay"]), str(row["not needed"]["buffer"]),
                              str(sum(row["alone"].values())), show(row["slow"][1]),
                              show(row["fast"][1]), show(row["slow unbuffered"][1]), show(row["fast unbuffered"][1]),
                              show(row["flow"][1]), show(row["slow"][0]), show(row["fast"][0])]))
    (folder / "classes_table.tsv").write_text("\n".join(tsv) + "\n")

    # TABLE BY CELL
    owner = {cell: entry for entry in classes for cell in entry["cells"]}
    out = {cell for cells_out in kept.values() for cell in cells_out}
    with open(folder / "cells.tsv", "w") as channel:
        channel.write("\t".join(["cell", "kind", "master", "class", "needed jointly", "needed alone", "without",
                                 "session", "endpoint", "with"]) + "\n")
        for cell in sorted(cells, key=lambda cell: (owner[cell]["id"], cell)):
            verdict = judged[cell]
            channel.write("\t".join([cell, KINDS[cells[cell]["kind"]], cells[cell]["master"], owner[cell]["id"],
                                     "no" if cell in out else "yes", "yes" if verdict["needed"] else "no",
                                     f"{verdict['without']:+.4f}", verdict["session"], verdict["pin"],
                                     show(verdict["with"])]) + "\n")

    # SUMMARY
    text = []
    if "counts" in summary:
        counted = summary["counts"]
        resized = ", ".join(f"{count} {name}<N>" for name, count in sorted(counted["resized"].items()))
        text += [
            f"Delay cells: {counted['delay cells']} ("
            + ", ".join(f"{count} {master}" for master, count in sorted(counted["masters"].items())) + ").",
            f"  {counted['inserted']} were inserted by hold repair, which names them hold<N>.",
            f"  {sum(counted['resized'].values())} are buffers of other repairs that hold repair resized ({resized}).",
            "Hold buffers (hold<N>): " + ", ".join(f"{count} {master}" for master, count in
                                                   sorted(counted["hold buffers"].items())) + ".",
            "  No spare cell is a hold cell.",
        ]
    if "read macros" in summary:
        read = summary["read macros"]
        text += [
            f"SOFT and RXBUF inputs: {sum(read['pins'].values())} macro pins on nets driven by delay cells ("
            + ", ".join(f"{macro} {read['pins'].get(macro, 0)}" for macro in READ_MACROS)
            + f"), driven by {read['driving cells']} delay cells.",
            f"  {sum(read['classed'].values())} delay cells have hold paths that end there ("
            + ", ".join(f"{name} {count}" for name, count in sorted(read["classed"].items())) + ").",
        ]
    text.append(f"Classes: {len(rows)}, {sum(1 for row in rows if row['entry']['shared'])} shared, "
                f"{totals['delay']} delay cells and {totals['buffer']} hold buffers.")
    text.append(f"Not needed jointly (out together with the cells of its class kept out before it, every end "
                f"of the class keeps {margin:.3f} ns or more, every other hold cell in place): {spared['delay']} of "
                f"{totals['delay']} delay cells, {spared['buffer']} of {totals['buffer']} hold buffers.")
    text.append(f"Not needed alone (every endpoint keeps {margin:.3f} ns or more without the cell, every other "
                f"hold cell in place): {alone['delay']} of {totals['delay']} delay cells, "
                f"{alone['buffer']} of {totals['buffer']} hold buffers.")
    for corner in CORNERS:
        least = min((row[corner][0], row["entry"]["name"]) for row in rows if row[corner][0] is not None)
        text.append(f"Worst hold slack of the classes' endpoints at {corner}, every cell in place: "
                    f"{least[0]:+.3f} ns ({least[1]})")
    for corner in CORNERS:
        together = [(slack, pin, f"{mode} {corner}") for mode in MODES
                    for pin, slack in joint["together"][f"{mode}_{corner}"].items() if slack is not None]
        missing = {pin for slack, pin, _ in together if slack < margin}
        owners = sorted({entry["id"] for entry in classes for pin in missing
                         if pin in joint["with"][SESSIONS[0]][entry["id"]]})
        least = min(together)
        text.append(f"Worst hold slack of the classes' endpoints at {corner}, every cell not needed jointly out at "
                    f"once: {least[0]:+.3f} ns ({least[1]}, {least[2]}), {len(missing)} endpoints under {margin:.3f} ns"
                    + (f" ({', '.join(owners)})" if owners else ""))
    for corner in CORNERS:
        least = min((row[corner + " unbuffered"][0], row["entry"]["name"]) for row in rows
                    if row[corner + " unbuffered"][0] is not None)
        text.append(f"Worst hold slack of the classes' endpoints at {corner}, every hold buffer out: "
                    f"{least[0]:+.3f} ns ({least[1]})")
    text.append("Batches of cells taken out together: " + ", ".join(f"{session} {count}" for session, count in
                                                                   batches.items())
                + f"; {len(found['alone'])} cells also taken out alone, with the same figures.")
    text.append("Agreement with sign-off at the classes' endpoints, every cell in place (sign-off less this run):")
    for mode in MODES:
        for corner in CORNERS:
            inside, ports = agreement[(mode, corner)]
            line = f"  {mode} {corner}: {len(inside)} pins within {max(map(abs, inside), default=0):.3f} ns"
            if ports:
                line += f", {len(ports)} output ports {min(ports):+.3f} to {max(ports):+.3f} ns"
            text.append(line + f", sign-off worst hold {worst_signoff[(mode, corner)]:+.3f} ns")

    # The causes of release 2.0, for comparison
    by_cause = defaultdict(list)
    for row in rows:
        by_cause[row["cause"]].append(row)
    cause_body = []
    for cause, members in sorted(by_cause.items(), key=lambda item: -sum(row["entry"]["delay"] for row in item[1])):
        cause_body.append([CAUSES[cause], str(sum(row["entry"]["delay"] for row in members)),
                           str(sum(row["entry"]["buffer"] for row in members)),
                           str(sum(sum(row["not needed"].values()) for row in members)),
                           str(sum(sum(row["alone"].values()) for row in members)),
                           show(worst(row["slow"][1] for row in members)), show(worst(row["fast"][1] for row in members)),
                           show(worst(row["flow"][1] for row in members))])
    cause_lines = table_lines(["cause of release 2.0", "delay cells", "hold buffers", "not needed",
                               "not needed alone", "slow without", "fast without", "flow's view"], cause_body)
    text.append("By the causes of release 2.0, for comparison:")
    text += ["  " + line for line in cause_lines]
    text.append("Classes (id, name, delay cells, hold buffers, not needed jointly, alone, endpoints, modes, slow "
                "with, without, without and buffers, fast with, without, without and buffers, flow with, without):")
    for row in rows:
        entry = row["entry"]
        text.append("  " + "\t".join([entry["id"], entry["name"], str(entry["delay"]), str(entry["buffer"]),
                    str(sum(row["not needed"].values())), str(sum(row["alone"].values())), str(entry["ends"]),
                    ",".join(entry["modes"]),
                    show(row["slow"][0]), show(row["slow"][1]), show(row["slow unbuffered"][1]),
                    show(row["fast"][0]), show(row["fast"][1]), show(row["fast unbuffered"][1]),
                    show(row["flow"][0]), show(row["flow"][1])]))
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(line for line in text if "\t" not in line))
    print(f"hold cells: table in {arguments.out}, cells in {folder / 'cells.tsv'}, classes in {folder / 'summary.txt'}")


def main():
    parser = argparse.ArgumentParser(description="Classes the hold cells of a layout by the endpoints of their paths.")
    commands = parser.add_subparsers(dest="command", required=True)
    classing = commands.add_parser("classify")
    classing.add_argument("paths", nargs="+")
    classing.add_argument("--layout", help="final DEF, for the count and the name patterns")
    classing.add_argument("--chains", help="DEF with the SCANCHAINS of the layout")
    classing.add_argument("--chain-summary", help="chain summary with the segments by clock tree")
    classing.add_argument("--spef", action="append", help="CORNER=FILE, sign-off's parasitics")
    classing.add_argument("--out", required=True)
    together = commands.add_parser("joint")
    together.add_argument("folder")
    together.add_argument("--spef", action="append", required=True, help="CORNER=FILE, sign-off's parasitics")
    together.add_argument("--session", required=True, help="command of one timing session, @ for its name")
    together.add_argument("--sessions", nargs="+", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("folder")
    reporting.add_argument("--signoff-timing")
    reporting.add_argument("--out")
    reporting.add_argument("--removals-only", action="store_true",
                           help="read and check the removal tables, and write no report")
    arguments = parser.parse_args()
    if arguments.command == "classify":
        command_classify(arguments)
    elif arguments.command == "joint":
        command_joint(arguments)
    else:
        if not arguments.removals_only and not (arguments.signoff_timing and arguments.out):
            parser.error("report needs --signoff-timing and --out")
        command_report(arguments)


if __name__ == "__main__":
    main()
