#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
from pathlib import Path

from verdict import PENDING, ROOT, Verdict
from views import bound_ports

# The model keeps each port's paths in tables over clock slew and load,
# which put the ports of layout-8 within 11 ps of flat timing. A model may
# promise at most 20 ps more slack than the block has, and may hide at most
# 60 ps of it, both small against budgets of 3.9 ns and more.
TOLERANCE = 0.020
PESSIMISM = 0.060

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def run(command, script, environment, log, timeout):
    """Runs a tool on a script; a crash, a time-out or an error exit fails the check."""
    with open(log, "w") as channel:
        try:
            result = subprocess.run(shlex.split(command) + [str(script)], stdout=channel, stderr=subprocess.STDOUT,
                                    env=os.environ | environment, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{Path(script).name} did not end within {timeout} s; see {log}") from None
    if result.returncode:
        raise RuntimeError(f"{Path(script).name} stopped with exit {result.returncode}; see {log}")
    return Path(log).read_text(errors="replace")


# CONSTRAINTS
def sdc_facts(path):
    """Clocks with period and uncertainties, clock and held ports, and each port's clock and delays, from a
    written SDC."""
    clocks, clock_ports, held, delays = {}, set(), set(), {}
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"create_clock -name (\S+) -period (\S+)", line):
            clocks[match[1]] = {"period": float(match[2]), "setup": 0.0, "hold": 0.0}
            clock_ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
            clocks[match[3]][match[1]] = float(match[2])
        elif line.startswith("set_case_analysis"):
            held.update(re.findall(r"get_ports \{([^}]+)\}", line))
        elif match := re.match(r"set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] .*-(max|min)\b.*"
                               r"\[get_ports \{([^}]+)\}\]$", line):
            delays[match[4], match[3]] = (match[2], float(match[1]))
    return clocks, clock_ports, held, delays


def read_ports(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 5")
        name, direction, late, early, loads = fields
        ports[name] = (direction, number_of(late), number_of(early), int(loads))
    if not ports:
        raise ValueError(f"{path} lists no ports")
    return ports


def number_of(text):
    value = float(text.replace("INF", "inf"))
    return value if abs(value) < 1e20 else math.inf


def wrapper(netlist, top, path):
    """A module of the block's ports holding one instance of its Liberty cell."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{netlist} has no module {top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", match[2], re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def sdc_messages(log):
    """What the timer said while it read the constraints."""
    inside = re.search(r"^VIEWS reading .*?$(.*?)^VIEWS read$", log, re.M | re.S)
    if not inside:
        return ["the constraints were never read through"]
    return [line for line in inside[1].splitlines() if re.search(r"warning|error|unknown|invalid", line, re.I)]


# TIMING
def compare_timing(verdict, arguments, mode, corner, work):
    sdc = arguments.views / "lib" / f"{mode}_model.sdc"
    handoff = arguments.views / "sdc" / f"{arguments.top}_{mode}.sdc"
    netlist = arguments.views / "netlist" / f"{arguments.top}.v"
    spef = "" if arguments.no_parasitics else str(arguments.views / "spef" / f"{arguments.top}_{corner}.spef")
    model = arguments.views / "lib" / f"{arguments.top}_{mode}_{corner}.lib"
    for path in [sdc, handoff, netlist, model] + ([Path(spef)] if spef else []):
        if not path.is_file():
            raise ValueError(f"{path} does not exist")
    check_names(verdict, arguments.top, mode, corner, model)
    wrapper(netlist, arguments.top, work / f"{arguments.top}_model.v")

    script = ROOT / "scripts" / "check_views_timing.tcl"
    base = {"VIEW_CORNER": corner, "VIEW_TOP": arguments.top}
    flat_out, model_out = work / f"flat_{mode}_{corner}.ports", work / f"model_{mode}_{corner}.ports"
    run(arguments.timer, script, base | {"VIEW_MODEL": "", "VIEW_NETLIST": str(netlist), "VIEW_SPEF": spef,
        "VIEW_SDC": str(sdc), "VIEW_OUT": str(flat_out)}, work / f"flat_{mode}_{corner}.log", arguments.timeout)
    run(arguments.timer, script, base | {"VIEW_MODEL": str(model), "VIEW_NETLIST": str(work / f"{arguments.top}_model.v"),
        "VIEW_SPEF": "", "VIEW_SDC": str(sdc), "VIEW_OUT": str(model_out)}, work / f"model_{mode}_{corner}.log", arguments.timeout)

    flat = read_ports(flat_out)
    modelled = read_ports(model_out)
    clocks, clock_ports, held, delays = sdc_facts(sdc)

    # Ports that the mode only bounds must have their delays in the model's
    # constraints, or their arcs would go unjudged.
    bound = bound_ports(handoff.read_text())
    if undelayed := sorted(port for port in bound if (port, "max") not in delays):
        raise ValueError(f"{sdc.name} gives the bound ports {', '.join(undelayed[:4])} no delay")

    missing = sorted(set(flat) ^ set(modelled))
    if missing:
        verdict.figure(f"views-liberty-ports-{mode}-{corner}",
                       f"{len(missing)} ports in only one of netlist and model: {', '.join(missing[:5])}", False)
    rows = []
    worst = {}
    for name in sorted(set(flat) & set(modelled)):
        direction, loads = flat[name][0], flat[name][3]
        if name in clock_ports or name in held or name in SUPPLIES or not loads:
            continue
        group = "bound" if name in bound else "clocked"
        for index, side in ((1, "setup"), (2, "hold")):
            here, there = flat[name][index], modelled[name][index]
            if math.isinf(here) and math.isinf(there):
                continue
            gap = abs(here - there) if math.isfinite(here) and math.isfinite(there) else math.inf
            where = f"{name} ({direction}): flat {here:.3f}, model {there:.3f} ns slack"
            kind = "optimism" if not math.isfinite(gap) or there > here else "pessimism"
            key = (group, side if group == "clocked" else "any", kind)
            if gap > worst.get(key, (-1, ""))[0]:
                worst[key] = (gap, where)
        rows.append(port_figures(name, direction, flat[name], clocks, {} if name in bound else delays))
    if untimed := sorted(port for port in bound if port in flat and math.isinf(flat[port][1])):
        verdict.error(f"the bound ports {', '.join(untimed[:4])} have no setup slack in the flat netlist in {mode} at {corner}")

    judged = [("setup", ("clocked", "setup")), ("hold", ("clocked", "hold"))]
    if bound:
        judged.append(("bound", ("bound", "any")))
    for label, (group, side) in judged:
        if (group, side, "optimism") not in worst and (group, side, "pessimism") not in worst:
            verdict.error(f"no {'bound port' if group == 'bound' else 'port'} is timed for {side} in {mode} at {corner}")
            continue
        optimism, optimistic_at = worst.get((group, side, "optimism"), (0.0, "no port"))
        pessimism, pessimistic_at = worst.get((group, side, "pessimism"), (0.0, "no port"))
        counted = f"{len(bound)} bound ports, " if group == "bound" else ""
        verdict.figure(f"views-liberty-{label}-{mode}-{corner}",
                       f"{counted}model optimistic by {optimism:.3f} ns at most ({optimistic_at}), against {TOLERANCE}; "
                       f"pessimistic by {pessimism:.3f} ns at most ({pessimistic_at}), against {PESSIMISM}",
                       optimism <= TOLERANCE and pessimism <= PESSIMISM)
    (work / f"ports_{mode}_{corner}.txt").write_text("\n".join("\t".join(row) for row in rows) + "\n")


def check_names(verdict, top, mode, corner, model):
    """The library name and the header of the view must name the mode and corner of its file name."""
    text = model.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    header = re.search(r"in (\w+) mode at (\w+)", text[: library.start()] if library else "")
    said = (library[1] if library else "no library", f"{header[1]} at {header[2]}" if header else "no header")
    verdict.figure(f"views-liberty-name-{mode}-{corner}", f"{model.name}: library {said[0]}, header {said[1]}",
                   said == (f"{top}_{mode}_{corner}", f"{mode} at {corner}"))


def port_figures(name, direction, timing, clocks, delays):
    """Setup and hold at an input pin, or the clock-to-output range at an output, against the clock at its
    port and without uncertainty, from the flat slacks and the budgets."""
    _, late, early, _ = timing
    figures = []
    for side, slack in (("max", late), ("min", early)):
        if (name, side) not in delays or not math.isfinite(slack):
            figures.append("-")
            continue
        clock, delay = delays[name, side]
        period, setup, hold = (clocks[clock][key] for key in ("period", "setup", "hold"))
        if direction == "input":
            value = period - setup - delay - slack if side == "max" else delay - hold - slack
        else:
            value = period - setup - delay - slack if side == "max" else slack + hold - delay
        figures.append(f"{value:.3f}")
    clock = delays.get((name, "max"), delays.get((name, "min"), ("-", 0)))[0]
    return [name, direction, clock, f"{late:.3f}", f"{early:.3f}", *figures]


# HAND-OFF CONSTRAINTS
def read_handoff(verdict, arguments, mode, corners, work):
    sdc = arguments.views / "sdc" / f"{arguments.top}_{mode}.sdc"
    netlist = arguments.views / "netlist" / f"{arguments.top}.v"
    for path in (sdc, netlist):
        if not path.is_file():
            raise ValueError(f"{path} does not exist")
    said = []
    for corner in corners:
        spef = "" if arguments.no_parasitics else str(arguments.views / "spef" / f"{arguments.top}_{corner}.spef")
        log = run(arguments.timer, ROOT / "scripts" / "check_views_timing.tcl",
                  {"VIEW_CORNER": corner, "VIEW_TOP": arguments.top, "VIEW_MODEL": "", "VIEW_NETLIST": str(netlist),
                   "VIEW_SPEF": spef, "VIEW_SDC": str(sdc), "VIEW_OUT": str(work / f"{mode}_{corner}.ports"),
                   "VIEW_PATHS": " ".join(arguments.path)},
                  work / f"{mode}_{corner}.log", arguments.timeout)
        said += [f"{corner}: {line.strip()}" for line in sdc_messages(log)]
    verdict.figure(f"views-sdc-{mode}", f"{sdc.name} read alone with the netlist: "
                   + (f"{len(said)} messages, first {said[0]}" if said else "no message"), not said)


# LEF
def check_lef(verdict, arguments, work):
    lef = arguments.views / "lef" / f"{arguments.top}.lef"
    if not lef.is_file():
        raise ValueError(f"{lef} does not exist")
    facts = work / "lef.facts"
    run(arguments.layout_tool, ROOT / "scripts" / "check_views_lef.tcl",
        {"VIEW_LAYOUT": str(arguments.layout), "VIEW_LEF": str(lef), "VIEW_TOP": arguments.top, "VIEW_OUT": str(facts),
         "FLOW_DIR": str(work)}, work / "lef.log", arguments.timeout)
    die, size = None, None
    layout_pins, lef_pins, grid, obstructions = {}, {}, {}, {}
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if kind in ("die", "size"):
            box = tuple(float(value) for value in fields)
            die, size = (box, size) if kind == "die" else (die, box)
        elif kind in ("layout_pin", "lef_pin"):
            name, direction, use, layer, *box = fields
            pins = layout_pins if kind == "layout_pin" else lef_pins
            pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"].append(
                (layer, tuple(float(value) for value in box)))
        elif kind == "grid":
            net, layer, *box = fields
            grid.setdefault(net, []).append((layer, tuple(float(value) for value in box)))
        elif kind == "obstruction":
            layer, *box = fields
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))
        else:
            raise ValueError(f"{facts}:{number}: unknown line {kind}")
    if die is None or size is None:
        raise ValueError(f"{facts} gives no outline")

    width, height = die[2] - die[0], die[3] - die[1]
    verdict.figure("views-lef-outline", f"{size[2]:.2f} x {size[3]:.2f} um against the die's {width:.2f} x {height:.2f}",
                   abs(size[2] - width) < 0.001 and abs(size[3] - height) < 0.001)

    faults = []
    for name, pin in sorted(layout_pins.items()):
        if name in SUPPLIES:
            continue
        found = lef_pins.get(name)
        if not found:
            faults.append(f"{name} is missing")
            continue
        if found["direction"] != pin["direction"]:
            faults.append(f"{name} is {found['direction']}, the layout's pin {pin['direction']}")
        want = {(layer, edge_of(box, die)) for layer, box in pin["shapes"]}
        have = {(layer, edge_of(box, (0, 0, size[2], size[3]))) for layer, box in found["shapes"]}
        if want != have:
            faults.append(f"{name} on {describe(have)}, the layout's pin on {describe(want)}")
    faults += [f"{name} is not a pin of the layout" for name in sorted(set(lef_pins) - set(layout_pins))]
    signals = len([name for name in layout_pins if name not in SUPPLIES])
    verdict.figure("views-lef-pins", f"{signals} signal pins, " + (f"{len(faults)} faults: {'; '.join(faults[:4])}"
                   if faults else "each on the layer and edge of the layout's pin"), not faults)

    faults = []
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        if not pin:
            faults.append(f"{net} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is used as {pin['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {GRID_LAYER}:
            faults.append(f"{net} is on {', '.join(sorted(layers))}")
        stripes = [box for layer, box in grid.get(net, []) if layer == GRID_LAYER]
        uncovered = [box for box in stripes if not any(overlaps(box, shape) for _, shape in pin["shapes"])]
        if not stripes or uncovered:
            faults.append(f"{len(uncovered)} of the {len(stripes)} {net} stripes have no pin shape")
    verdict.figure("views-lef-supply", f"{len(lef_pins.get('VDD', {}).get('shapes', []))} VDD and "
                   f"{len(lef_pins.get('VSS', {}).get('shapes', []))} VSS shapes, "
                   + (f"faults: {'; '.join(faults[:4])}" if faults else f"all on {GRID_LAYER} over the grid"), not faults)

    faults = []
    outline = (0.0, 0.0, size[2], size[3])
    for layer in SIGNAL_LAYERS:
        if not any(covers(box, outline) for box in obstructions.get(layer, [])):
            faults.append(f"{layer} is not closed over the block")
    stripes = [box for shapes in grid.values() for layer, box in shapes if layer == GRID_LAYER]
    stray = [box for box in obstructions.get(GRID_LAYER, []) if not any(covers(stripe, box) for stripe in stripes)]
    if not obstructions.get(GRID_LAYER):
        faults.append(f"{GRID_LAYER} has no obstruction")
    elif stray:
        faults.append(f"{len(stray)} {GRID_LAYER} obstructions lie off the grid, first {stray[0]}")
    on_free = len(obstructions.get(FREE_LAYER, [])) + sum(
        1 for pin in lef_pins.values() for layer, _ in pin["shapes"] if layer == FREE_LAYER)
    if on_free:
        faults.append(f"{on_free} shapes on {FREE_LAYER}")
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {GRID_LAYER, FREE_LAYER})
    faults += [f"an obstruction on {layer}" for layer in others]
    verdict.figure("views-lef-obstructions", f"layers {', '.join(sorted(obstructions)) or 'none'}: "
                   + ("; ".join(faults[:4]) if faults else f"Metal1 to Metal5 closed, {GRID_LAYER} along the grid, "
                      f"{FREE_LAYER} free"), not faults)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]), ("south", y0 <= die[1]),
                                        ("north", y1 >= die[3])) if touches]
    return "+".join(edges) or "inside"


def describe(shapes):
    return ", ".join(f"{layer} {edge}" for layer, edge in sorted(shapes)) or "nothing"


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and compares them with the layout.")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", type=Path, required=True, help="the layout the views were written from")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs the timing scripts")
    parser.add_argument("--layout-tool", required=True, help="command that runs the layout scripts")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--path", nargs=3, action="extend", default=[], metavar=("NAME", "FROM", "TO"),
                        help="register to register paths whose slack the hand-off constraints give, by cell patterns")
    parser.add_argument("--no-parasitics", action="store_true", help="time without SPEF, for a layout with no wires")
    parser.add_argument("--only", nargs="+", choices=["lef", "liberty", "sdc"], default=["lef", "liberty", "sdc"])
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    verdict = Verdict("views", arguments.pending, arguments.figures)

    steps = []
    if "lef" in arguments.only:
        steps.append(("lef", lambda: check_lef(verdict, arguments, arguments.work)))
    if "liberty" in arguments.only:
        steps += [(f"liberty of {mode} at {corner}",
                   lambda mode=mode, corner=corner: compare_timing(verdict, arguments, mode, corner, arguments.work))
                  for mode in arguments.modes for corner in arguments.corners]
    if "sdc" in arguments.only:
        steps += [(f"sdc of {mode}", lambda mode=mode: read_handoff(verdict, arguments, mode, arguments.corners, arguments.work))
                  for mode in arguments.modes]
    for name, step in steps:
        try:
            step()
        except (OSError, ValueError, RuntimeError) as error:
            verdict.error(f"{name}: {error}")
    verdict.note("port slacks of the netlist, on its SPEF where given, against the Liberty model, both with the clocks at the "
                 "ports, no driving cell and the budgets counted from the pins")
    verdict.finish([])


if __name__ == "__main__":
    main()
