#!/usr/bin/env python3
import argparse
import csv
import os
import re
from collections import Counter, defaultdict
from pathlib import Path

from verdict import PENDING, ROOT, Verdict

SPARE = re.compile(r"spare_c\d+_")
SPARE_NAME = re.compile(r"spare_(c\d+)_(\w+)_(\d+)")
TIE_LOW = "sg13g2_tielo"
TIES = {TIE_LOW, "sg13g2_tiehi"}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")
REACH = 200.0
TIE_LOADS = 8
SHOWN = 4
KEYS = ["spare-count", "spare-placement", "spare-clusters", "spare-inputs", "spare-outputs", "spare-distance", "spare-used"]
USED_COLUMNS = ["instance", "cell", "function", "input_pin", "input_net", "output_pin", "output_net", "loads"]


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "lef" / "sg13g2_stdcell.lef", *platform.glob("lef/RM_IHPSG13_*.lef"), *sram.glob("RM_IHPSG13_*.lef")]


# CELL LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.inputs = set()
        self.outputs = set()

    @property
    def standard(self):
        return self.kind.startswith("CORE")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2 and master is None:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = pin = None
            elif pin is None and words[0] == "CLASS":
                master.kind = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [words[1], None, "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                pin[1] = words[1]
            elif pin and words[0] == "USE":
                pin[2] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                if pin[2] not in ("POWER", "GROUND"):
                    if pin[1] == "INPUT":
                        master.inputs.add(pin[0])
                    elif pin[1] in ("OUTPUT", "INOUT"):
                        master.outputs.add(pin[0])
                pin = None
    return masters


def cluster_contents(path):
    """Type, master and count of each line of the SPARE_CELLS block."""
    text = Path(path).read_text()
    block = re.search(r"^\s*set\s+SPARE_CELLS\s+\{(.*?)^\s*\}", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path} has no SPARE_CELLS block")
    contents = {}
    for line in block[1].splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            raise ValueError(f"{path}: cannot read the SPARE_CELLS line '{line.strip()}'")
        contents[words[0]] = (words[1], int(words[2]))
    if not contents:
        raise ValueError(f"{path}: the SPARE_CELLS block is empty")
    if not any(master == TIE_LOW for master, _ in contents.values()):
        raise ValueError(f"{path}: a cluster holds no {TIE_LOW} to tie its inputs")
    return contents


# LAYOUT
def plain(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ValueError(f"the {name} section has no end")
    return text[start.end():end]


class Layout:
    def __init__(self, path):
        text = re.sub(r"^\s*#[^\n]*", "", Path(path).read_text(errors="replace"), flags=re.M)
        unit = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not unit:
            raise ValueError(f"{path} gives no database unit")
        scale = int(unit[1])
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            if not (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)):
                if entry.strip():
                    raise ValueError(f"cannot read the component '{entry.strip()[:60]}'")
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            if place:
                status, x, y, orient = place[1], int(place[2]) / scale, int(place[3]) / scale, place[4]
            else:
                status, x, y, orient = "UNPLACED", None, None, None
            self.components[plain(match[1])] = (match[2], status, x, y, orient)
        self.nets = {}
        self.net_at = {}
        for entry in section(text, "NETS").split(";"):
            if not (match := re.match(r"\s*-\s+(\S+)", entry)):
                if entry.strip():
                    raise ValueError(f"cannot read the net '{entry.strip()[:60]}'")
                continue
            net = plain(match[1])
            head = re.split(r"\s\+\s", entry[match.end():], maxsplit=1)[0]
            pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[net] = pins
            for inst, pin in pins:
                if inst != "PIN":
                    self.net_at[inst, pin] = net


def centre(layout, masters, name):
    master, _, x, y, orient = layout.components[name]
    width, height = masters[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def listed(faults, shown=SHOWN):
    faults = sorted(faults)
    text = f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}: " + "; ".join(faults[:shown])
    return text + (f"; and {len(faults) - shown} more" if len(faults) > shown else "")


# SPARES IN USE
class Use:
    def __init__(self, row):
        self.cell = row["cell"]
        self.function = row["function"]
        self.input = (row["input_pin"], row["input_net"])
        self.output = (row["output_pin"], row["output_net"])
        self.loads = set(row["loads"].split())


def read_used(path):
    """The spares that a metal-only fix has wired, by instance, as the fix stage lists them."""
    used = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != USED_COLUMNS:
            raise ValueError(f"{path}: the header is {','.join(reader.fieldnames or [])}, not {','.join(USED_COLUMNS)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if None in row or None in row.values():
                raise ValueError(f"{where}: not {len(USED_COLUMNS)} fields")
            if empty := [column for column in USED_COLUMNS if column != "function" and not row[column].strip()]:
                raise ValueError(f"{where}: {', '.join(empty)} empty")
            name = row["instance"]
            if name in used:
                raise ValueError(f"{where}: {name} is listed twice")
            if bad := [load for load in row["loads"].split() if "/" not in load.strip("/")]:
                raise ValueError(f"{where}: the load {bad[0]} is not INSTANCE/PIN")
            used[name] = Use(row)
    if not used:
        raise ValueError(f"{path} lists no spare in use")
    return used


# SPARES
class Spares:
    def __init__(self, layout, masters, contents, used=None):
        self.layout = layout
        self.masters = masters
        self.contents = contents
        self.used = used or {}
        self.wired = {(name, use.input[0]) for name, use in self.used.items()}
        self.wired |= {(name, use.output[0]) for name, use in self.used.items()}
        self.cells = sorted(name for name in layout.components if SPARE.match(name))
        present = {master for master, *_ in layout.components.values()}
        if missing := sorted(master for master in present if master not in masters or masters[master].size is None):
            raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
        if strays := sorted({inst for pins in layout.nets.values() for inst, _ in pins} - set(layout.components) - {"PIN"}):
            raise ValueError(f"nets name the instances {', '.join(strays[:5])}, which are not components")
        self.cluster_of = {}
        self.type_of = {}
        self.misnamed = []
        for name in self.cells:
            match = SPARE_NAME.fullmatch(name)
            if match and match[2] in contents:
                self.cluster_of[name], self.type_of[name] = match[1], match[2]
            else:
                self.misnamed.append(name)
        self.clusters = defaultdict(list)
        for name, cluster in self.cluster_of.items():
            self.clusters[cluster].append(name)
        self.taken = defaultdict(list)
        for name in sorted(self.used):
            if name in self.cluster_of:
                self.taken[self.cluster_of[name]].append(name)

    def size(self, name):
        return self.masters[self.layout.components[name][0]].size

    @property
    def area(self):
        return sum(self.size(name)[0] * self.size(name)[1] for name in self.cells)

    def cluster_faults(self):
        faults = {}
        for cluster, members in self.clusters.items():
            found = []
            counts = Counter(self.type_of[name] for name in members)
            for kind, (master, count) in self.contents.items():
                if counts[kind] != count:
                    found.append(f"{cluster} has {counts[kind]} {kind} of {count}")
            for name in members:
                if self.layout.components[name][0] != self.contents[self.type_of[name]][0]:
                    found.append(f"{name} is a {self.layout.components[name][0]}, "
                                 f"the cluster's {self.type_of[name]} is a {self.contents[self.type_of[name]][0]}")
                if self.layout.components[name][1] == "UNPLACED":
                    found.append(f"{name} is not placed")
            if found:
                faults[cluster] = found
        return faults

    def placement_faults(self):
        return [f"{name} is {self.layout.components[name][1]}" for name in self.cells
                if self.layout.components[name][1] != "FIXED"]

    def input_faults(self):
        """Faults of the spare inputs and their tie nets, the count of tie nets and the most loads on one."""
        faults = []
        tie_nets = set()
        for name in self.cells:
            master = self.masters[self.layout.components[name][0]]
            for pin in sorted(master.inputs):
                if (name, pin) in self.wired:
                    continue
                net = self.layout.net_at.get((name, pin))
                if net is None:
                    faults.append(f"{name} {pin} is open")
                    continue
                tie_nets.add(net)
                drivers = self.drivers(net)
                if len(drivers) != 1:
                    faults.append(f"{name} {pin} is on {net}, which has {len(drivers)} drivers")
                    continue
                driver = drivers[0][0]
                if driver == "PIN" or self.layout.components[driver][0] != TIE_LOW or not SPARE.match(driver):
                    faults.append(f"{name} {pin} is on {net}, driven by {' '.join(drivers[0])} and not by a spare {TIE_LOW}")
                elif self.cluster_of.get(driver) != self.cluster_of.get(name):
                    faults.append(f"{name} {pin} is on {net}, driven by {driver} of another cluster")
        for name in self.cells:
            if self.layout.components[name][0] == TIE_LOW:
                for pin in self.masters[TIE_LOW].outputs:
                    if (net := self.layout.net_at.get((name, pin))) is not None:
                        tie_nets.add(net)
        most = 0
        for net in sorted(tie_nets):
            pins = self.layout.nets[net]
            loads = [item for item in pins if item not in self.drivers(net)]
            most = max(most, len(loads))
            if len(loads) > TIE_LOADS:
                faults.append(f"{net} has {len(loads)} loads, over {TIE_LOADS}")
            strangers = [" ".join(item) for item in pins if item[0] == "PIN" or not SPARE.match(item[0])]
            if strangers:
                faults.append(f"{net} also reaches {', '.join(strangers[:3])}")
        return faults, len(tie_nets), most

    def output_faults(self):
        faults = []
        for name in self.cells:
            master = self.layout.components[name][0]
            if master == TIE_LOW:
                continue
            for pin in sorted(self.masters[master].outputs):
                if (name, pin) in self.wired:
                    continue
                net = self.layout.net_at.get((name, pin))
                others = [" ".join(item) for item in self.layout.nets.get(net, []) if item != (name, pin)]
                if others:
                    faults.append(f"{name} {pin} reaches {', '.join(others[:3])} on {net}")
        return faults

    def used_faults(self):
        """Each spare in use against its line of the list: the cell, its input off the ties and its output
        driving exactly the listed loads."""
        faults = []
        for name, use in sorted(self.used.items()):
            if name not in self.cluster_of:
                faults.append(f"{name} is not a spare of the layout")
                continue
            master = self.layout.components[name][0]
            if master != use.cell:
                faults.append(f"{name} is a {master}, listed as a {use.cell}")
                continue
            pin, net = use.input
            found = self.layout.net_at.get((name, pin))
            if pin not in self.masters[master].inputs:
                faults.append(f"{name} has no input {pin}")
            elif found != net:
                faults.append(f"{name} {pin} is on {found or 'no net'}, listed on {net}")
            elif len(drivers := self.drivers(net)) != 1:
                faults.append(f"{name} {pin} is on {net}, which has {len(drivers)} drivers")
            elif drivers[0][0] != "PIN" and self.layout.components[drivers[0][0]][0] in TIES:
                faults.append(f"{name} {pin} is still tied, on {net} of {drivers[0][0]}")
            pin, net = use.output
            found = self.layout.net_at.get((name, pin))
            if pin not in self.masters[master].outputs:
                faults.append(f"{name} has no output {pin}")
                continue
            if found != net:
                faults.append(f"{name} {pin} drives {found or 'no net'}, listed {net}")
                continue
            drivers = self.drivers(net)
            if drivers != [(name, pin)]:
                faults.append(f"{net} has the drivers {', '.join(' '.join(item) for item in drivers)}")
            loads = {f"{inst}/{load}" for inst, load in self.layout.nets[net] if (inst, load) not in drivers}
            if missing := sorted(use.loads - loads):
                faults.append(f"{net} of {name} does not reach the listed {', '.join(missing[:3])}")
            if extra := sorted(loads - use.loads):
                faults.append(f"{net} of {name} also reaches {', '.join(extra[:3])}, not listed")
        return faults

    def drivers(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN" or pin in self.masters[self.layout.components[inst][0]].outputs:
                found.append((inst, pin))
        return found

    def farthest(self, whole):
        """The counted cell farthest from its nearest whole cluster, by the largest Manhattan distance from
        its centre to the centre of any member."""
        extremes = {}
        for cluster in whole:
            points = [centre(self.layout, self.masters, name) for name in self.clusters[cluster]]
            extremes[cluster] = (max(x + y for x, y in points), max(x - y for x, y in points),
                                 max(y - x for x, y in points), max(-x - y for x, y in points))
        bounds = list(extremes.values())
        worst, farthest = -1.0, None
        counted = 0
        for name, (master, status, *_) in self.layout.components.items():
            if status == "UNPLACED" or SPARE.match(name) or NOT_COUNTED.match(master) or not self.masters[master].standard:
                continue
            counted += 1
            x, y = centre(self.layout, self.masters, name)
            total, difference = x + y, x - y
            distance = min(max(a - total, b - difference, c + difference, d + total) for a, b, c, d in bounds)
            if distance > worst:
                worst, farthest = distance, (name, x, y)
        if farthest is None:
            return counted, None
        name, x, y = farthest
        nearest = min(extremes, key=lambda cluster: max(extremes[cluster][0] - x - y, extremes[cluster][1] - x + y,
                                                        extremes[cluster][2] + x - y, extremes[cluster][3] + x + y))
        return counted, (worst, name, x, y, nearest)


def taken_text(taken):
    cells = sum(len(names) for names in taken.values())
    return (f"{len(taken)} {'cluster' if len(taken) == 1 else 'clusters'} no longer whole with {cells} "
            f"{'cell' if cells == 1 else 'cells'} in use: "
            + "; ".join(f"{cluster} ({', '.join(names)})" for cluster, names in sorted(taken.items())))


def judge(verdict, spares):
    layout = spares.layout
    if not spares.cells:
        verdict.figure("spare-count", "no instance is named spare_c<N>_..., so the layout holds no spare cells", False)
        for key in KEYS[1:]:
            verdict.figure(key, "not measured, since there are no spare cells", False)
        return

    types = Counter(spares.type_of.values())
    verdict.figure("spare-count", f"{len(spares.clusters)} clusters, {len(spares.cells)} spare cells, {spares.area:,.1f} um2 ("
                   + ", ".join(f"{types[kind]} {kind}" for kind in spares.contents) + ")"
                   + (f", {len(spares.used)} in use" if spares.used else ""), bool(spares.clusters))

    faults = spares.placement_faults()
    verdict.figure("spare-placement", f"{len(spares.cells) - len(faults)} of {len(spares.cells)} spare cells fixed"
                   + (f", {listed(faults)}" if faults else ""), not faults)

    broken = spares.cluster_faults()
    faults = [fault for found in broken.values() for fault in found]
    faults += [f"{name} names no cluster and type of the cluster content" for name in spares.misnamed]
    whole = sorted(set(spares.clusters) - set(broken) - set(spares.taken))
    spans = []
    for cluster in whole:
        boxes = []
        for name in spares.clusters[cluster]:
            _, _, x, y, _ = layout.components[name]
            width, height = spares.size(name)
            boxes.append((x, y, x + width, y + height))
        spans.append((max(box[2] for box in boxes) - min(box[0] for box in boxes),
                      max(box[3] for box in boxes) - min(box[1] for box in boxes), cluster))
    widest = max(spans, default=None)
    verdict.figure("spare-clusters", f"{len(whole)} of {len(spares.clusters)} clusters whole, each "
                   f"{sum(count for _, count in spares.contents.values())} cells"
                   + (f", widest {widest[0]:.1f} x {widest[1]:.1f} um ({widest[2]})" if widest else "")
                   + (f", {taken_text(spares.taken)}" if spares.taken else "")
                   + (f", {listed(faults)}" if faults else ""), not faults)

    faults, nets, most = spares.input_faults()
    inputs = sum(len(spares.masters[layout.components[name][0]].inputs) for name in spares.cells)
    inputs -= sum((name, pin) in spares.wired for name in spares.cells for pin in spares.masters[layout.components[name][0]].inputs)
    besides = f", besides the {len(spares.used)} of the spares in use" if spares.used else ""
    verdict.figure("spare-inputs", f"{inputs} spare inputs on {nets} tie nets with up to {most} loads against {TIE_LOADS}"
                   + (f", {listed(faults)}" if faults else f", each driven by a {TIE_LOW} of its own cluster{besides}"),
                   not faults)

    faults = spares.output_faults()
    verdict.figure("spare-outputs", f"every spare output open{besides}" if not faults else listed(faults), not faults)

    if spares.used:
        faults = spares.used_faults()
        names = sorted(spares.used)
        verdict.figure("spare-used", f"{len(names)} spares in use ({', '.join(names[:SHOWN])}"
                       + (f" and {len(names) - SHOWN} more)" if len(names) > SHOWN else ")")
                       + (f", {listed(faults)}" if faults else ", each with its input off the ties and its output on "
                          "exactly the listed loads"), not faults)
        for name, use in sorted(spares.used.items()):
            verdict.note(f"{name} {use.function or '(no function given)'}: {use.input[0]} on {use.input[1]}, "
                         f"{use.output[0]} on {use.output[1]} to {len(use.loads)} {'load' if len(use.loads) == 1 else 'loads'}")

    if not whole:
        verdict.figure("spare-distance", "no cluster is whole, so no cell has one within reach", False)
        return
    counted, farthest = spares.farthest(whole)
    if farthest is None:
        verdict.error("the layout holds no placed standard cell to measure")
        return
    distance, name, x, y, cluster = farthest
    master = layout.components[name][0]
    text = (f"{distance:.1f} um from {name} ({master} centred at {x:.1f}, {y:.1f} um) to its nearest "
            f"whole cluster {cluster}, the farthest of {counted:,} placed cells, against {REACH:g}")
    if not spares.used:
        verdict.figure("spare-distance", text, distance <= REACH)
        return

    # Every spare taken by a fix shrinks the cover, so the rule that built
    # the clusters is reported here and not enforced.
    state = "within" if distance <= REACH else "over"
    left = f"{len(spares.taken)} {'cluster' if len(spares.taken) == 1 else 'clusters'}"
    verdict.figure("spare-distance", f"{text}, {state} it with the {left} in use left out; reported and not judged, "
                   "since a fix uses spares up", True)
    verdict.note(f"cover after the fix: {distance:.1f} um against the {REACH:g} um rule, {state} it, "
                 f"from {len(whole)} whole {'cluster' if len(whole) == 1 else 'clusters'}")


def main():
    parser = argparse.ArgumentParser(description="Count, placement, ties and reach of the spare cells in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", type=Path, help="cell LEFs; the kit's standard cells and SRAMs if not given")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl", help="holds the SPARE_CELLS block")
    parser.add_argument("--used", type=Path, help="CSV of the spares that a metal-only fix has wired")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
    arguments = parser.parse_args()
    verdict = Verdict("spare cells", arguments.pending, arguments.figures)
    try:
        masters = read_lefs(arguments.lef or default_lefs())
        contents = cluster_contents(arguments.settings)
        for kind, (master, _) in contents.items():
            if master not in masters:
                raise ValueError(f"no LEF for the {kind} master {master}")
        used = read_used(arguments.used) if arguments.used else None
        spares = Spares(Layout(arguments.def_file), masters, contents, used)
    except (OSError, ValueError) as error:
        verdict.error(f"{arguments.def_file}: {error}")
        verdict.finish()
    judge(verdict, spares)
    verdict.finish(KEYS)


if __name__ == "__main__":
    main()
