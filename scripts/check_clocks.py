#!/usr/bin/env python3
import argparse
import math
import re
from collections import defaultdict
from pathlib import Path

from verdict import PENDING, Verdict

SKEW_LIMIT = 0.6
INSERTION_LIMIT = 2.7
MODES = ["func", "shift", "capture"]

# Spare flops hold their clock pins low until a metal-only fix uses them.
SPARE = re.compile(r"spare_c\d+_")
CORNERS = ["slow", "fast"]

# Tree roots of the clocking unit, named by the domain they serve.
ROOTS = {
    "cell:u_clk.u_occ_dec.u_mux.u_cell": "dec_clk",
    "cell:u_clk.u_occ_rx.u_mux.u_cell": "rx_clk",
    "cell:u_clk.u_hclk_mux.u_cell": "hclk",
}


def domain_name(root):
    if root in ROOTS:
        return ROOTS[root]
    kind, _, name = root.partition(":")
    return f"{name}-pin" if kind == "pin" else name


def read_sinks(path, mode, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(f"# mode {mode} corner {corner} parasitics "):
        raise ValueError(f"{path} does not start with the header of {mode} at {corner}")
    parasitics = lines[0].split(" parasitics ", 1)[1]
    sinks = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 7")
        pin, master, clocks, root, late, early, slew = fields
        clocks = [clock for clock in clocks.split(",") if clock]
        try:
            late = float(late) if clocks else math.nan
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival '{late}' is not a number") from None
        if clocks and not math.isfinite(late):
            raise ValueError(f"{path}:{number}: {pin} has no finite arrival")
        sinks.append((pin, master, clocks, root, late))
    if not sinks:
        raise ValueError(f"{path} lists no sinks")
    return parasitics, sinks


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay of every domain, mode and corner.")
    parser.add_argument("prefix", help="arrival tables PREFIX_MODE_CORNER.sinks")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--figures")
    arguments = parser.parse_args()
    verdict = Verdict("clock tree", arguments.pending, arguments.figures)

    # worst[(figure, domain)] = (value, where)
    worst = {}
    keys = set()
    spares = set()
    print(f"{'mode':8} {'corner':6} {'domain':14} {'clock':9} {'sinks':>6} {'insertion':>9} {'skew':>6}  earliest / latest sink")
    for mode in MODES:
        for corner in CORNERS:
            path = f"{arguments.prefix}_{mode}_{corner}.sinks"
            try:
                parasitics, sinks = read_sinks(path, mode, corner)
            except (OSError, ValueError) as error:
                verdict.error(str(error))
                continue
            groups = defaultdict(list)
            for pin, master, clocks, root, late in sinks:
                if not clocks and SPARE.match(pin):
                    spares.add(pin)
                elif not clocks:
                    verdict.error(f"{mode} at {corner}: no clock reaches {pin} ({master})")
                elif len(clocks) > 1:
                    verdict.error(f"{mode} at {corner}: {', '.join(clocks)} all reach {pin}")
                else:
                    groups[(domain_name(root), clocks[0])].append((late, pin))
            for (domain, clock), arrivals in sorted(groups.items()):
                arrivals.sort()
                insertion = arrivals[-1][0]
                skew = arrivals[-1][0] - arrivals[0][0]
                print(f"{mode:8} {corner:6} {domain:14} {clock:9} {len(arrivals):6} {insertion:9.3f} {skew:6.3f}  "
                      f"{arrivals[0][1]} / {arrivals[-1][1]}")
                where = f"at {corner} in {mode} ({clock}, {parasitics})"
                for figure, value in (("skew", skew), ("insertion", insertion)):
                    key = f"clock-{figure}-{domain}"
                    keys.add(key)
                    if key not in worst or value > worst[key][0]:
                        worst[key] = (value, where)

    limits = {"skew": SKEW_LIMIT, "insertion": INSERTION_LIMIT}
    for key in sorted(worst):
        value, where = worst[key]
        limit = limits[key.split("-")[1]]
        verdict.figure(key, f"{value:.3f} ns {where} against {limit}", value <= limit)
    if not worst:
        verdict.error("no clock domain was measured")
    if spares:
        verdict.note(f"{len(spares)} spare flop clock pins are tied low and left out")
    verdict.note("arrivals are the late rising edges at each register and SRAM clock pin, from the clock pin, OCC and derate included")
    verdict.finish(keys)


if __name__ == "__main__":
    main()
