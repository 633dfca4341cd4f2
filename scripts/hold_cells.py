#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DELAY_CELL = re.compile(r"^sg13g2_dlygate")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_c\d+_")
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
KIND_ORDER = ["sram", "scan", "port", "unit"]
READ_MACROS = ("SOFT0", "SOFT1", "RXBUF")


class Refused(Exception):
    pass


def fail(message):
    print(f"hold cells: FAIL {message}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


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
        return f"chain {chain} lockup"
    for first, last, tree in segments[chain]:
        if first <= position <= last:
            return f"chain {chain} {tree} ({first}-{last})"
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
                cells.setdefault(fields[1], fields[2:])
            elif fields[0] == "path" and len(fields) == 5:
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{where}: slack '{fields[4]}' of a path through {fields[1]} is no number")
                if fields[1] not in cells:
                    fail(f"{where}: path through {fields[1]}, which the table does not list as a delay cell")
                paths.append((label, fields[1], fields[2], fields[3], slack))
            else:
                fail(f"{where}: cannot read the line '{line}'")
    return cells, paths


# The ordered rules: SRAM input, then scan-in, then a port at either end,
# then the unit of the endpoint.
def path_class(endpoint, startpoint, chains):
    inst, _, pin = endpoint.rpartition("/")
    if inst in MACROS:
        match = re.match(r"^[AB]_([A-Z]+)", pin)
        if not match or match.group(1) not in PIN_GROUPS:
            raise Refused(f"SRAM pin {endpoint} is in no pin group")
        return ("sram", MACROS[inst], PIN_GROUPS[match.group(1)])
    if pin == "SCD" or inst.startswith("scan_lockup"):
        segment = segment_of(inst, chains)
        if segment is None:
            raise Refused(f"scan input {endpoint} lies on no known chain segment")
        return ("scan", segment)
    if "/" not in startpoint:
        return ("port", re.sub(r"\[\d+\]$", "", startpoint))
    if not inst:
        return ("port", re.sub(r"\[\d+\]$", "", pin))
    if pin not in ("D", "GATE", "RESET_B", "SET_B"):
        raise Refused(f"endpoint {endpoint} is no SRAM, scan, port or register input")
    return ("unit", inst.split(".")[0])


def member_name(member):
    kind = member[0]
    if kind == "scan":
        return f"scan-in {member[1]}"
    if kind == "port":
        return f"port {member[1]}"
    if kind == "unit":
        return f"{member[1]} D"
    return None


def member_rank(member):
    kind = member[0]
    if kind == "sram":
        return (0, GROUP_ORDER.index(member[2]), MACRO_ORDER.index(member[1]))
    return (KIND_ORDER.index(kind), 0, member[1])


# A class is named by its members. Macros that share pin groups are
# written together, e.g. SOFT0+SOFT1 write data.
def class_name(members):
    groups = defaultdict(set)
    for member in members:
        if member[0] == "sram":
            groups[member[1]].add(member[2])
    by_macros = defaultdict(list)
    for macro in MACRO_ORDER:
        if macro in groups:
            key = tuple(sorted(groups[macro], key=GROUP_ORDER.index))
            by_macros[key].append(macro)
    parts = ["+".join(macros) + " " + ", ".join(key) for key, macros in by_macros.items()]
    parts += [member_name(member) for member in sorted(members, key=member_rank) if member[0] != "sram"]
    return ", ".join(parts)


def class_rank(members):
    ordered = sorted(members, key=member_rank)
    return (member_rank(ordered[0]), len(members) > 1, [member_rank(member) for member in ordered])


def classify(cells, paths, chains):
    members = defaultdict(set)
    ends = defaultdict(set)
    modes = defaultdict(set)
    for label, cell, endpoint, startpoint, slack in paths:
        modes[cell].add(label.split("_")[0])
        try:
            members[cell].add(path_class(endpoint, startpoint, chains))
        except Refused as error:
            fail(f"cannot class the path through {cell} ({label}): {error}")
        ends[cell].add(endpoint)
    unclassed = sorted(cell for cell in cells if cell not in members)
    if unclassed:
        fail(f"{len(unclassed)} delay cells have no hold path in the tables read, first {unclassed[0]}")
    classes = defaultdict(list)
    for cell, found in members.items():
        classes[frozenset(found)].append(cell)
    ordered = sorted(classes, key=class_rank)
    table = []
    for number, found in enumerate(ordered, 1):
        class_cells = sorted(classes[found])
        table.append({
            "id": f"c{number:02d}",
            "name": class_name(found),
            "shared": len(found) > 1,
            "members": found,
            "cells": class_cells,
            "ends": sorted(set().union(*(ends[cell] for cell in class_cells))),
            "modes": sorted(set().union(*(modes[cell] for cell in class_cells))),
        })
    return table


# SPEF
# Only the nets that a class touches are read back, each as a D_NET with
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


def fragments(table, cells, spefs, out):
    for corner, spef in spefs.items():
        folder = Path(out) / "fragments" / corner
        folder.mkdir(parents=True, exist_ok=True)
        for entry in table:
            removed = set(entry["cells"])
            parent = {}

            def find(net):
                while parent.setdefault(net, net) != net:
                    net = parent[net]
                return net

            for cell in removed:
                _, input_net, output_net = cells[cell]
                if "-" in (input_net, output_net):
                    fail(f"delay cell {cell} has an unconnected pin")
                parent[find(output_net)] = find(input_net)
            groups = defaultdict(list)
            for net in list(parent):
                groups[find(net)].append(net)
            try:
                originals = [spef.block(net)[1] for net in sorted(parent)]
                inputs = {cell: cells[cell][1] for cell in removed}
                merged = [merged_net(spef, survivor(spef, root, nets), sorted(nets), inputs)
                          for root, nets in sorted(groups.items())]
            except Refused as error:
                fail(f"class {entry['id']} ({entry['name']}): {error}")
            spef.write(folder / f"{entry['id']}.original.spef", originals)
            spef.write(folder / f"{entry['id']}.merged.spef", merged)


# DEFINITION AND COUNTS
# Hold repair names the cells it inserts hold<N>, and takes delay cells
# and small buffers for them. It also resizes cells of other repairs
# (port, rebuffer and slew buffers) into delay cells, which keep their
# names. Spare cells are tied off and hold no delay cell.
def counts(components, cells):
    delays = {name for name, master in components.items() if DELAY_CELL.match(master)}
    inserted = {name for name in delays if HOLD_NAME.match(name)}
    resized = Counter(re.sub(r"\d+$", "", name) for name in delays - inserted)
    hold_buffers = Counter(master for name, master in components.items() if HOLD_NAME.match(name) and name not in delays)
    spares = [name for name in delays if SPARE_NAME.match(name)]
    if spares:
        fail(f"spare cell {spares[0]} is a delay cell")
    if delays != set(cells):
        missing = sorted(delays ^ set(cells))
        fail(f"the timing session and the DEF disagree on {len(missing)} delay cells, first {missing[0]}")
    return {
        "delay cells": len(delays),
        "masters": dict(Counter(components[name] for name in delays)),
        "inserted": len(inserted),
        "resized": dict(resized),
        "hold buffers": dict(hold_buffers),
    }


def read_macro_figures(table, cells, def_text):
    # The count of release 2.0: macro pins on nets that delay cells drive.
    pins = Counter()
    driving = set()
    if def_text:
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M)
        for block in section.group(1).split(";"):
            found = [(bare(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
            drivers = [inst for inst, pin in found if inst in cells and pin == "X"]
            if not drivers:
                continue
            for inst, pin in found:
                if inst in MACROS and MACROS[inst] in READ_MACROS:
                    pins[MACROS[inst]] += 1
                    driving.update(drivers)
    classed = Counter()
    for entry in table:
        macros = {member[1] for member in entry["members"] if member[0] == "sram"}
        if macros & set(READ_MACROS):
            classed["+".join(macro for macro in READ_MACROS if macro in macros)] += len(entry["cells"])
    return {"pins": dict(pins), "driving cells": len(driving), "classed": dict(classed)}


def write_classes(table, path):
    with open(path, "w") as channel:
        for entry in table:
            channel.write(f"class\t{entry['id']}\t{entry['name']}\n")
            for cell in entry["cells"]:
                channel.write(f"cell\t{entry['id']}\t{cell}\n")
            for end in entry["ends"]:
                channel.write(f"end\t{entry['id']}\t{end}\n")


def command_classify(arguments):
    cells, paths = read_paths(arguments.paths)
    cells = {name: tuple(fields) for name, fields in cells.items()}
    chains = None
    if arguments.chains:
        try:
            chains = read_chains(Path(arguments.chains).read_text(), arguments.chain_summary)
        except (OSError, Refused) as error:
            fail(str(error))
    table = classify(cells, paths, chains)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {}
    if arguments.layout:
        try:
            components, text = read_def(arguments.layout)
        except (OSError, Refused) as error:
            fail(str(error))
        summary["counts"] = counts(components, cells)
        summary["read macros"] = read_macro_figures(table, set(cells), text)
    if arguments.spef:
        spefs = {}
        for item in arguments.spef:
            corner, _, path = item.partition("=")
            try:
                spefs[corner] = Spef(path)
            except (OSError, Refused) as error:
                fail(str(error))
        fragments(table, cells, spefs, out)
    write_classes(table, out / "classes.tsv")
    summary["classes"] = [
        {"id": entry["id"], "name": entry["name"], "shared": entry["shared"], "cells": len(entry["cells"]),
         "ends": len(entry["ends"]), "modes": entry["modes"],
         "members": sorted(list(member) for member in entry["members"])}
        for entry in table
    ]
    (out / "classes.json").write_text(json.dumps(summary, indent=1))
    total = sum(len(entry["cells"]) for entry in table)
    print(f"hold cells: {total} delay cells in {len(table)} classes "
          f"({sum(1 for entry in table if entry['shared'])} shared)")


# REMOVAL RESULTS
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture")

# One sg13g2_dlygate4sd3_1 at each corner, and the margin that repair
# keeps, for the count that the next layout would need.
CELL_DELAY = {"slow": 0.66, "fast": 0.29}
HOLD_MARGIN = 0.05
FLOW_SRAM_UNCERTAINTY = 0.1


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read the slack '{text}'")


def read_removals(folder, classes):
    figures = {}
    ends = defaultdict(dict)
    removed_ends = defaultdict(dict)
    labels = [(mode, corner) for mode in MODES for corner in CORNERS] + [("flow", "all")]
    for mode, corner in labels:
        label = "flow" if mode == "flow" else f"{mode}_{corner}"
        path = Path(folder) / f"removal_{label}.tsv"
        if not path.exists():
            fail(f"no removal table {path}")
        for count, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            where = f"{path}:{count}"
            if fields[0] == "class" and len(fields) == 8:
                _, identifier, cells, with_slack, with_at, without, without_at, again = fields
                figures[(identifier, mode, corner)] = (
                    number(with_slack, where), with_at, number(without, where), without_at, number(again, where))
            elif fields[0] in ("with", "without") and len(fields) == 4:
                target = ends if fields[0] == "with" else removed_ends
                target[(mode, corner)][(fields[1], fields[2])] = number(fields[3], where)
            else:
                fail(f"{where}: cannot read the line '{line}'")
    for entry in classes:
        for mode, corner in labels:
            if (entry["id"], mode, corner) not in figures:
                fail(f"class {entry['id']} ({entry['name']}) was not timed in {mode} at {corner}")
    return figures, ends, removed_ends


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
    return slacks, worst


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "--" if value is None else f"{value:+.3f}"


# CAUSES
HCLK_INPUTS = {"pt_in", "ahb_haddr", "ahb_hwdata", "ahb_hready", "ahb_hsize", "ahb_hwrite", "ahb_hsel", "ahb_htrans"}
SAMPLE_INPUTS = {"rx_sample", "rx_sof"}

CAUSES = {
    "sram": "SRAM input hold, flow adds 0.1 ns",
    "hclk inputs": "capture input budget, unreached reference",
    "outputs": "output budget at the mean arrival",
    "samples": "sample window, planned",
    "shift": "shift across clock trees",
    "estimate": "met on routed wires, estimate at repair",
}


# The flow's own view without the cells tells the classes that repair
# padded on estimated wires, which the routed layout meets anyway.
def cause_of(members, modes, flow_without):
    kinds = {member[0] for member in members}
    if "sram" in kinds:
        return "sram"
    ports = {member[1] for member in members if member[0] == "port"}
    if kinds == {"port"} and ports <= HCLK_INPUTS:
        return "hclk inputs"
    if kinds == {"port"} and ports <= SAMPLE_INPUTS:
        return "samples"
    if flow_without is not None and flow_without >= HOLD_MARGIN:
        return "estimate"
    if kinds == {"port"}:
        return "outputs"
    if modes == {"shift"}:
        return "shift"
    fail(f"no cause for the class of {sorted(members)}")


# Whole sg13g2_dlygate4sd3_1 cells that one endpoint needs for a target
# slack, at the corner that needs most.
def needed(slacks, target):
    count = 0
    for corner, slack in slacks.items():
        if slack is not None and slack < target:
            count = max(count, int((target - slack) / CELL_DELAY[corner]) + 1)
    return count


def command_report(arguments):
    folder = Path(arguments.folder)
    try:
        summary = json.loads((folder / "classes.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the classes: {error}")
    classes = summary["classes"]
    figures, ends, removed_ends = read_removals(folder, classes)

    # Restored classes must time as before
    for (identifier, mode, corner), (with_slack, _, _, _, again) in figures.items():
        if with_slack is not None and (again is None or abs(again - with_slack) > 1e-6):
            fail(f"class {identifier} times {again} after it was put back in {mode} at {corner}, {with_slack} before")

    # Against sign-off, endpoint by endpoint
    agreement = {}
    worst_signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            reference, worst_signoff[(mode, corner)] = signoff_slacks(arguments.signoff_timing, mode, corner)
            inside, ports = [], []
            for (identifier, pin), slack in ends[(mode, corner)].items():
                if pin not in reference:
                    fail(f"sign-off has no hold slack at {pin} in {mode} at {corner}")
                (inside if "/" in pin else ports).append(reference[pin] - slack)
            agreement[(mode, corner)] = (inside, ports)

    rows = []
    for entry in classes:
        row = {"entry": entry, "flow": figures[(entry["id"], "flow", "all")][::2][:2]}
        row["cause"] = cause_of([tuple(member) for member in entry["members"]], set(entry["modes"]), row["flow"][1])
        for corner in CORNERS:
            timed = [figures[(entry["id"], mode, corner)] for mode in MODES]
            row[corner] = (worst(item[0] for item in timed), worst(item[2] for item in timed))
            row[corner + " mode"] = min((item[2], mode) for item, mode in zip(timed, MODES) if item[2] is not None)[1] \
                if any(item[2] is not None for item in timed) else "-"
        pins = defaultdict(dict)
        for corner in CORNERS:
            for mode in MODES:
                for (identifier, pin), slack in removed_ends[(mode, corner)].items():
                    if identifier == entry["id"]:
                        previous = pins[pin].get(corner)
                        pins[pin][corner] = slack if previous is None else min(previous, slack)
        row["needed"] = min(entry["cells"], sum(needed(slacks, HOLD_MARGIN) for slacks in pins.values()))
        row["needed at"] = {target: sum(needed(slacks, target) for slacks in pins.values())
                            for target in (HOLD_MARGIN + FLOW_SRAM_UNCERTAINTY / 2, HOLD_MARGIN + FLOW_SRAM_UNCERTAINTY)}
        rows.append(row)

    # TABLE
    header = ["class", "cells", "slow with", "slow without", "fast with", "fast without", "flow without", "cause"]
    body = [[row["entry"]["name"], str(row["entry"]["cells"]), show(row["slow"][0]), show(row["slow"][1]),
             show(row["fast"][0]), show(row["fast"][1]), show(row["flow"][1]), CAUSES[row["cause"]]] for row in rows]
    total = sum(row["entry"]["cells"] for row in rows)
    body.append(["total", str(total)] + [""] * 6)
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        if line[0] == "total":
            lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # SUMMARY
    text = []
    if "counts" in summary:
        found = summary["counts"]
        resized = ", ".join(f"{count} {name}<N>" for name, count in sorted(found["resized"].items()))
        text += [
            f"Delay cells: {found['delay cells']} ("
            + ", ".join(f"{count} {master}" for master, count in sorted(found["masters"].items())) + ").",
            f"  {found['inserted']} were inserted by hold repair, which names them hold<N>.",
            f"  {sum(found['resized'].values())} are buffers of other repairs that hold repair resized ({resized}).",
            "  No spare cell is a delay cell.",
            "  Hold repair also inserted " + ", ".join(f"{count} {master}" for master, count in sorted(found["hold buffers"].items()))
            + " as hold<N>, which are not delay cells and stay in place here.",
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
    text.append(f"Classes: {len(rows)}, {sum(1 for row in rows if row['entry']['shared'])} shared, {total} cells.")
    for corner in CORNERS:
        least = min((row[corner][0], row["entry"]["name"]) for row in rows if row[corner][0] is not None)
        text.append(f"Worst hold slack of the classes' endpoints at {corner}, every cell in place: "
                    f"{least[0]:+.3f} ns ({least[1]})")
    text.append("Agreement with sign-off at the classes' endpoints, every cell in place (sign-off less this run):")
    for mode in MODES:
        for corner in CORNERS:
            inside, ports = agreement[(mode, corner)]
            line = f"  {mode} {corner}: {len(inside)} pins within {max(map(abs, inside), default=0):.3f} ns"
            if ports:
                line += f", {len(ports)} output ports {min(ports):+.3f} to {max(ports):+.3f} ns"
            text.append(line + f", sign-off worst hold {worst_signoff[(mode, corner)]:+.3f} ns")
    text.append(f"By cause (expected: whole sg13g2_dlygate4sd3_1 per endpoint for {HOLD_MARGIN} ns "
                f"without the cells; SRAM also for the flow's extra uncertainty, half and whole):")
    by_cause = defaultdict(list)
    for row in rows:
        by_cause[row["cause"]].append(row)
    for cause, members in sorted(by_cause.items(), key=lambda item: -sum(row["entry"]["cells"] for row in item[1])):
        cells = sum(row["entry"]["cells"] for row in members)
        line = (f"  {CAUSES[cause]}: {cells} cells, expected {sum(row['needed'] for row in members)}, "
                f"without them slow {show(worst(row['slow'][1] for row in members))}, "
                f"fast {show(worst(row['fast'][1] for row in members))}, "
                f"as the flow times them {show(worst(row['flow'][1] for row in members))}")
        if cause == "sram":
            for target in members[0]["needed at"]:
                line += f", at {target:.2f} ns {sum(row['needed at'][target] for row in members)}"
        text.append(line)
    text.append("Classes (id, name, cells, endpoints, modes, slow with, without, mode, fast with, without, mode, "
                "flow with, without, expected):")
    for row in rows:
        entry = row["entry"]
        text.append("  " + "\t".join([entry["id"], entry["name"], str(entry["cells"]), str(entry["ends"]),
                    ",".join(entry["modes"]), show(row["slow"][0]), show(row["slow"][1]), row["slow mode"],
                    show(row["fast"][0]), show(row["fast"][1]), row["fast mode"], show(row["flow"][0]),
                    show(row["flow"][1]), str(row["needed"])]))
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(line for line in text if "\t" not in line))
    print(f"hold cells: table in {arguments.out}, classes in {folder / 'summary.txt'}")


def main():
    parser = argparse.ArgumentParser(description="Classes the hold delay cells of a layout by the endpoints of their paths.")
    commands = parser.add_subparsers(dest="command", required=True)
    classing = commands.add_parser("classify")
    classing.add_argument("paths", nargs="+")
    classing.add_argument("--layout", help="final DEF, for the count and the name patterns")
    classing.add_argument("--chains", help="DEF with the SCANCHAINS of the layout")
    classing.add_argument("--chain-summary", help="chain summary with the segments by clock tree")
    classing.add_argument("--spef", action="append", help="CORNER=FILE, sign-off's parasitics")
    classing.add_argument("--out", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("folder")
    reporting.add_argument("--signoff-timing", required=True)
    reporting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "classify":
        command_classify(arguments)
    else:
        command_report(arguments)


if __name__ == "__main__":
    main()
