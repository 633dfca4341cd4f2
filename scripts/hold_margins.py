#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = {
    "u_rxbuf.u_mem": "RXBUF",
    "u_sbuf.u_soft0.u_mem": "SOFT0",
    "u_sbuf.u_soft1.u_mem": "SOFT1",
    "u_dec.u_app0.u_mem": "APP0",
    "u_dec.u_app1.u_mem": "APP1",
    "u_dec.u_app2.u_mem": "APP2",
    "u_dec.u_app3.u_mem": "APP3",
    "u_dec.u_chk0.u_mem": "CHK0",
    "u_dec.u_chk1.u_mem": "CHK1",
}
SRAM_VIEWS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "capture"]
KINDS = ["SRAM inputs", "register inputs", "output ports"]
ESTIMATES = ["placement", "global_routing"]
PRE_ROUTE_STAGES = {"cts": "placement", "grt": "global_routing"}
PERCENTILES = [1, 5, 10, 25, 50, 75, 90, 95, 99]

# The final repair margin, and the largest step that hold repair takes at
# each corner (one sg13g2_dlygate4sd3_1, run record hold-cells). An
# endpoint more than one step above the margin on sign-off's wires cannot
# owe its last cell to the repair, so it is left out of the distributions.
REPAIR_MARGIN = 0.05
REPAIR_STEP = {"slow": 0.66, "fast": 0.29}

# Share of the endpoints near the margin that the hold margin before
# routing, and the SRAM uncertainty, may leave to the ECO stage.
ECO_SHARE = 0.05
TARGETS = [0.0, 0.02, 0.03, 0.04, 0.05, 0.06, 0.07, 0.08, 0.09, 0.10]


class Refused(Exception):
    pass


def fail(message):
    print(f"hold margins: FAIL {message}")
    sys.exit(1)


# SESSION TABLES
def read_session(path):
    session = None
    clocks = {}
    ends = {}
    done = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "session" and len(fields) == 6 and session is None:
                    session = tuple(fields[1:5])
                elif fields[0] == "clock" and len(fields) == 5 and session:
                    clocks[fields[1]] = (fields[2], float(fields[3]), fields[4])
                elif fields[0] == "end" and len(fields) == 3 and session:
                    ends[fields[1]] = float(fields[2])
                elif fields[0] == "done" and len(fields) == 3 and session and done is None:
                    done = (int(fields[1]), int(fields[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Refused(f"{path}:{number}: cannot read the line")
    if done is None:
        raise Refused(f"{path}: ends before its done line")
    if done != (len(clocks), len(ends)):
        raise Refused(f"{path}: {len(clocks)} clock pins and {len(ends)} endpoints, the done line says {done[0]} and {done[1]}")
    if not clocks:
        raise Refused(f"{path}: no SRAM clock pin has a clock")
    stage, wires, mode, corner = session
    if mode not in MODES or corner not in CORNERS:
        raise Refused(f"{path}: unknown mode {mode} or corner {corner}")
    return session, clocks, ends


def read_sessions(paths):
    sessions = {}
    for path in paths:
        session, clocks, ends = read_session(path)
        if session in sessions:
            raise Refused(f"{path}: a second table of {' '.join(session)}")
        sessions[session] = (clocks, ends)
    needed = [(stage, wires) for stage, wires in PRE_ROUTE_STAGES.items()]
    needed += [("final", wires) for wires in ESTIMATES + ["signoff", "flow"]]
    missing = [f"{stage} {wires} {mode} {corner}" for stage, wires in needed for mode in MODES for corner in CORNERS
               if (stage, wires, mode, corner) not in sessions]
    if missing:
        raise Refused(f"no table of {', '.join(missing)}")
    for mode in MODES:
        for corner in CORNERS:
            signoff = set(sessions["final", "signoff", mode, corner][1])
            for wires in ESTIMATES + ["flow"]:
                other = set(sessions["final", wires, mode, corner][1])
                if other != signoff:
                    raise Refused(f"final {wires} {mode} {corner}: {len(other ^ signoff)} endpoints differ from sign-off's wires")
    return sessions


# KIT HOLD TABLES
LIBERTY_TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})\s*;?"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*(?:;|\n)"
    r")", re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", "")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Refused(f"{path}:{line}: cannot read the Liberty text")
        if match["open"]:
            group = Group(match["open"], match["open_args"].strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) == 1:
                raise Refused(f"{path}: a group closes that never opened")
            stack.pop()
        elif match["complex"]:
            stack[-1].attributes[match["complex"]] = match["complex_args"]
        else:
            stack[-1].attributes[match["simple"]] = match["value"].strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise Refused(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def hold_tables(path, master):
    library = read_liberty(path).groups[0]
    templates = {group.name: group.attributes for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.name == master]
    if len(cells) != 1:
        raise Refused(f"{path}: no cell {master}")
    tables = defaultdict(list)

    def walk(group, pin):
        for child in group.groups:
            if child.kind in ("pin", "bus"):
                walk(child, child.name)
            elif child.kind == "timing" and child.attributes.get("timing_type") == "hold_rising":
                clock = child.attributes.get("related_pin", "")
                for side in ("rise_constraint", "fall_constraint"):
                    for table in child.find(side):
                        template = templates.get(table.name, {})
                        if template.get("variable_1") != "related_pin_transition":
                            raise Refused(f"{path}: {pin} hold table {table.name} is not indexed by the clock slew first")
                        clock_slews = numbers(table.attributes["index_1"])
                        data_slews = numbers(table.attributes["index_2"])
                        values = numbers(table.attributes["values"])
                        if len(values) != len(clock_slews) * len(data_slews):
                            raise Refused(f"{path}: {pin} hold table has {len(values)} values")
                        rows = [values[row * len(data_slews):(row + 1) * len(data_slews)] for row in range(len(clock_slews))]
                        tables[clock].append((pin, clock_slews, rows))

    walk(cells[0], "")
    if not tables:
        raise Refused(f"{path}: {master} has no hold tables")
    return tables


def interpolate(points, values, x):
    if x <= points[0]:
        low = 0
    elif x >= points[-1]:
        low = len(points) - 2
    else:
        low = max(index for index in range(len(points) - 1) if points[index] <= x)
    fraction = (x - points[low]) / (points[low + 1] - points[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def hold_at(tables, clock_slew):
    return max(interpolate(slews, [row[column] for row in rows], clock_slew)
               for _, slews, rows in tables for column in range(len(rows[0])))


def hold_rise(tables, slew_from, slew_to):
    return max(interpolate(slews, [row[column] for row in rows], slew_to)
               - interpolate(slews, [row[column] for row in rows], slew_from)
               for _, slews, rows in tables for column in range(len(rows[0])))


# STATISTICS
def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return None
    position = share / 100 * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (position - low) * (ordered[high] - ordered[low])


def kind_of(pin):
    if "/" not in pin:
        return "output ports"
    return "SRAM inputs" if pin.rsplit("/", 1)[0] in MACROS else "register inputs"


def ns(value, sign=True):
    if value is None:
        return "--"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# DERIVATION
def clock_rise(sessions, liberty):
    rows = []
    rise = {corner: 0.0 for corner in CORNERS}
    worst = {}
    for corner in CORNERS:
        for mode in MODES:
            final = sessions["final", "signoff", mode, corner][0]
            for pin, (master, slew, clocks) in final.items():
                instance, clock_pin = pin.rsplit("/", 1)
                tables = liberty[master, corner].get(clock_pin)
                if not tables:
                    raise Refused(f"{master} has no hold tables for {clock_pin}")
                stage_slews = {}
                for stage, wires in PRE_ROUTE_STAGES.items():
                    found = sessions[stage, wires, mode, corner][0].get(pin)
                    if found is None:
                        raise Refused(f"{stage} {mode} {corner}: no clock at {pin}")
                    stage_slews[stage] = found[1]
                step = max(hold_rise(tables, stage_slews[stage], slew) for stage in PRE_ROUTE_STAGES)
                key = (corner, MACROS.get(instance, instance), clock_pin)
                if key not in worst or step > worst[key][0]:
                    worst[key] = (step, mode, stage_slews["cts"], stage_slews["grt"], slew, hold_at(tables, slew))
                rise[corner] = max(rise[corner], step)
    order = list(MACROS.values())
    for key in sorted(worst, key=lambda key: (CORNERS.index(key[0]), order.index(key[1]), key[2])):
        step, mode, cts, grt, final, hold = worst[key]
        rows.append([key[0], key[1], key[2], mode, ns(cts, False), ns(grt, False), ns(final, False), ns(hold, False), ns(step)])
    return rise, rows


def differences(sessions, wires, reference="signoff"):
    found = defaultdict(list)
    for corner in CORNERS:
        for mode in MODES:
            signoff = sessions["final", reference, mode, corner][1]
            other = sessions["final", wires, mode, corner][1]
            for pin, slack in signoff.items():
                near = slack < REPAIR_MARGIN + REPAIR_STEP[corner]
                found[corner, kind_of(pin), near].append((slack - other[pin], pin, mode))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--liberty", required=True, help="folder of the kit's SRAM Liberty views")
    parser.add_argument("--build", default="", help="build folder named in the tables' captions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        report = derive(arguments)
    except (Refused, OSError) as error:
        fail(error)
    Path(arguments.out).write_text(report)
    print(report)


def derive(arguments):
    sessions = read_sessions(arguments.tables)
    masters = {master for clocks, _ in sessions.values() for master, _, _ in clocks.values()}
    liberty = {}
    for master in sorted(masters):
        for corner in CORNERS:
            liberty[master, corner] = hold_tables(Path(arguments.liberty) / f"{master}_{SRAM_VIEWS[corner]}.lib", master)

    out = []
    source = f" ({arguments.build})" if arguments.build else ""

    # SLEW AT THE SRAM CLOCK PINS
    rise, rows = clock_rise(sessions, liberty)
    out += ["Clock slew at the SRAM clock pins" + source, "", table(
        ["corner", "macro", "pin", "mode", "tree", "global route", "final", "hold at final", "hold rise"], rows), ""]

    # ESTIMATED AGAINST EXTRACTED WIRES
    distributions = {wires: differences(sessions, wires) for wires in ESTIMATES}
    rows = []
    for corner in CORNERS:
        for kind in KINDS:
            for wires in ESTIMATES:
                for near in (True, False):
                    values = [entry[0] for entry in distributions[wires][corner, kind, True]]
                    if not near:
                        values += [entry[0] for entry in distributions[wires][corner, kind, False]]
                    rows.append([corner, kind, wires, "near" if near else "all", len(values)]
                                + [ns(percentile(values, share)) for share in PERCENTILES])
    out += ["Sign-off minus estimated hold slack, final netlist" + source, "", table(
        ["corner", "endpoints", "estimate", "set", "count"] + [f"p{share}" for share in PERCENTILES], rows), ""]

    # SRAM UNCERTAINTY BEFORE ROUTING
    sram_loss = {}
    rows = []
    for corner in CORNERS:
        losses = [-entry[0] for wires in ESTIMATES for entry in distributions[wires][corner, "SRAM inputs", True]]
        if not losses:
            losses = [-entry[0] for wires in ESTIMATES for entry in distributions[wires][corner, "SRAM inputs", False]]
        sram_loss[corner] = max(0.0, percentile(losses, 100 * (1 - ECO_SHARE)))
        rows.append([corner, ns(rise[corner]), ns(sram_loss[corner]), ns(max(0.0, rise[corner]) + sram_loss[corner])])
    sram_need = max(max(0.0, rise[corner]) + sram_loss[corner] for corner in CORNERS)
    out += ["SRAM hold uncertainty before routing", "", table(
        ["corner", "hold rise", f"estimate loss p{100 - 100 * ECO_SHARE:.0f}", "sum"], rows), ""]

    # HOLD TARGET BEFORE ROUTING
    rows = []
    shares = {}
    for target in TARGETS:
        row = [f"{target:.2f}"]
        for corner in CORNERS:
            for wires in ESTIMATES:
                values = [entry[0] for kind in KINDS[1:] for entry in distributions[wires][corner, kind, True]]
                over = [target + value - REPAIR_MARGIN for value in values if target + value >= REPAIR_MARGIN]
                left = len(values) - len(over)
                shares[target, corner, wires] = left / len(values) if values else 0.0
                row += [f"{100 * len(over) / max(1, len(values)):.1f}", f"{100 * left / max(1, len(values)):.1f}"]
        rows.append(row)
    header = ["target"] + [f"{corner} {wires} {side}" for corner in CORNERS for wires in ESTIMATES for side in ("over %", "ECO %")]
    out += ["Register inputs and output ports near the margin, by target before routing", "", table(header, rows), ""]
    # Counted on this layout as it stands: an endpoint whose estimated slack
    # is under the target takes cells before routing, and those it did not
    # need have the final margin on sign-off's wires already. One that
    # meets the target and misses the margin is left to the ECO stage.
    rows = []
    for target in TARGETS:
        row = [f"{target:.2f}"]
        for corner in CORNERS:
            for wires in ESTIMATES:
                estimated = defaultdict(lambda: float("inf"))
                extracted = defaultdict(lambda: float("inf"))
                for mode in MODES:
                    for pin, slack in sessions["final", "signoff", mode, corner][1].items():
                        if kind_of(pin) == "SRAM inputs":
                            continue
                        estimated[pin] = min(estimated[pin], sessions["final", wires, mode, corner][1][pin])
                        extracted[pin] = min(extracted[pin], slack)
                taken = [pin for pin in estimated if estimated[pin] < target]
                unneeded = [pin for pin in taken if extracted[pin] >= REPAIR_MARGIN]
                left = [pin for pin in estimated if estimated[pin] >= target and extracted[pin] < REPAIR_MARGIN]
                row += [len(taken), len(unneeded), len(left)]
        rows.append(row)
    header = ["target"] + [f"{corner} {wires} {side}" for corner in CORNERS for wires in ESTIMATES
                           for side in ("under", "unneeded", "ECO")]
    out += ["Register inputs and output ports of this layout by target before routing", "", table(header, rows), ""]
    binding = {}
    for corner in CORNERS:
        values = [entry[0] for kind in KINDS[1:] for entry in distributions["global_routing"][corner, kind, True]]
        binding[corner] = REPAIR_MARGIN - percentile(values, 100 * ECO_SHARE) if values else None
    target = max(value for value in binding.values() if value is not None)
    out += [f"target {target:.3f} ns (slow {ns(binding['slow'], False)}, fast {ns(binding['fast'], False)})", ""]

    # The SRAM inputs are repaired to the target and the uncertainty
    # together, so the uncertainty covers what the target leaves over.
    u_pre = max(0.0, sram_need + REPAIR_MARGIN - target)
    out += [f"U_pre {u_pre:.3f} ns (SRAM inputs need {sram_need:.3f} ns over the margin)", ""]

    # SRAM UNCERTAINTY AT THE ECO STAGE
    flow = differences(sessions, "flow")
    rows = []
    u_eco = {}
    for corner in CORNERS:
        near = flow[corner, "SRAM inputs", True]
        values = near or flow[corner, "SRAM inputs", False]
        worst = min(values)
        u_eco[corner] = max(0.0, -worst[0])
        rows.append([corner, "near" if near else "all", len(values), ns(percentile([entry[0] for entry in values], 50)),
                     ns(worst[0]), f"{worst[1]} ({worst[2]})"])
    eco_value = max(u_eco.values())
    out += ["Sign-off minus the flow's extraction at SRAM inputs" + source, "", table(
        ["corner", "set", "count", "median", "worst", "at"], rows), "", f"U_eco {eco_value:.3f} ns"]
    for corner in CORNERS:
        extra = eco_value - u_eco[corner]
        if extra <= 0:
            continue
        flow_slacks = [sessions["final", "flow", mode, corner][1] for mode in MODES]
        caught = {pin for slacks in flow_slacks for pin, slack in slacks.items() if kind_of(pin) == "SRAM inputs"
                  and REPAIR_MARGIN + u_eco[corner] <= slack < REPAIR_MARGIN + eco_value}
        out += [f"at {corner} {extra:.3f} ns more than needed, {len(caught)} SRAM inputs on the flow's wires in that band"]
    out.append("")
    return "\n".join(out)


if __name__ == "__main__":
    main()
