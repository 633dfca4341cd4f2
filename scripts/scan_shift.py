#!/usr/bin/env python3
import argparse
import json
import random
import re
from collections import defaultdict
from pathlib import Path

from sim_files import CELLS
from verdict import PENDING, Verdict

CHAINS = 8
BALANCE = 0.05
SCAN_CELL = re.compile(r"sg13g2_sdf\w+")
LOCKUP_CELL = re.compile(r"sg13g2_dllrq_\d+")
REGISTER_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)")
PASSING_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+")
EXCLUDED = re.compile(r"u_clk\.u_occ_(dec|rx)\.")
# Spare flops are tied off and on no clock tree, kept off the chains for a later metal-only fix.
SPARE = re.compile(r"spare_c\d+_")
EXTRA_CYCLES = 128
PERIOD_NS = 40
Q_DELAY_NS = 0.1


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not modules:
            raise ValueError(f"{path} holds no module")
        self.top, _, body = modules[-1]
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                width = 1
                if match := re.search(r"\[(\d+):(\d+)\]", statement):
                    width = abs(int(match[1]) - int(match[2])) + 1
                for name in re.sub(r"\[\d+:\d+\]", " ", " ".join(words[1:])).replace(",", " ").split():
                    self.ports[plain(name)] = (words[0], width)
            elif words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                left, right = " ".join(words[1:]).split("=", 1)
                self.aliases[plain(right.strip())] = plain(left.strip())
            elif len(words) >= 2 and "(" in statement:
                master = words[0]
                name = plain(words[1])
                self.cells[name] = master
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", statement):
                    if net:
                        connections[pin] = plain(net)
                        self.loads[plain(net)].append((name, pin))
                self.pins[name] = connections

    def followers(self, net, scan_outs):
        found = []
        seen = set()
        waiting = [(net, False)]
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("port", scan_outs[net], inverted))
            if net in self.aliases:
                waiting.append((self.aliases[net], inverted))
            for cell, pin in self.loads.get(net, []):
                master = self.cells[cell]
                if SCAN_CELL.fullmatch(master) and pin == "SCD":
                    found.append(("scan", cell, inverted))
                elif LOCKUP_CELL.fullmatch(master) and pin == "D":
                    found.append(("lockup", cell, inverted))
                elif PASSING_CELL.fullmatch(master) and pin == "A" and "X" in self.pins[cell]:
                    waiting.append((self.pins[cell]["X"], inverted))
                elif PASSING_CELL.fullmatch(master) and pin == "A" and "Y" in self.pins[cell]:
                    waiting.append((self.pins[cell]["Y"], not inverted))
        return found

    def trace(self, chain):
        scan_outs = {f"scan_out[{index}]": index for index in range(CHAINS)}
        net = f"scan_in[{chain}]"
        if net not in self.loads:
            raise ValueError(f"scan_in[{chain}] drives nothing")
        cells = []
        lockups = 0
        inverted = False
        while True:
            found = self.followers(net, scan_outs)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                after = cells[-1] if cells else f"scan_in[{chain}]"
                raise ValueError(f"chain {chain}: after {after} the chain goes on to {what}")
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if name != chain:
                    raise ValueError(f"chain {chain} ends at scan_out[{name}]")
                return cells, lockups, inverted
            if kind == "scan":
                if name in cells:
                    raise ValueError(f"chain {chain} returns to {name}")
                cells.append(name)
                net = self.pins[name].get("Q")
            else:
                lockups += 1
                net = self.pins[name].get("Q")
            if net is None:
                raise ValueError(f"chain {chain}: {name} drives no net")


def definition_lengths(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^SCANCHAINS\s+\d+\s*;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no SCANCHAINS section")
    lengths = {}
    for entry in re.split(r"^\s*-\s+", section[1], flags=re.M)[1:]:
        name = entry.split()[0]
        parts = re.findall(r"\+\s+(?:ORDERED|FLOATING)(.*?)(?=\+\s+(?:START|STOP|ORDERED|FLOATING|PARTITION)|;|$)", entry, re.S)
        # A cell carries its pin groups, "NAME ( IN SCD ) ( OUT Q )". Lockup
        # latches enter at D and are counted apart from the scan cells.
        cells = [cell for part in parts for cell in re.findall(r"(\S+)\s*\(\s*IN\s+(\S+)\s*\)", part)]
        lengths[name] = sum(1 for _cell, pin in cells if pin != "D")
    return lengths


def write_bench(netlist, directory, cycles):
    drive = {"scan_clk": "scan_clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
             "dec_rst_n": "1'b1", "rx_rst_n": "1'b1", "hresetn": "1'b1"}
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            value = drive.get(port, f"{width}'d0")
            connections.append(f"        .{port} ({value})")
        elif port == "scan_out":
            connections.append(f"        .{port} (scan_out)")
    for port in ("scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise ValueError(f"{netlist.top} has no port {port}")
    half = PERIOD_NS / 2
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"    logic [{CHAINS - 1}:0] pattern [{cycles}];",
        "    logic scan_clk = 1'b0;",
        f"    logic [{CHAINS - 1}:0] scan_in = '0;",
        f"    wire [{CHAINS - 1}:0] scan_out;",
        "",
        f"    {netlist.top} u_dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    // Each bit goes in while scan_clk is low and scan_out is read late in",
        "    // the low phase, just before the next rising edge.",
        "    initial begin",
        f'        $readmemb("{directory.resolve()}/pattern.mem", pattern);',
        f"        #{half};",
        f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "            scan_in = pattern[cycle];",
        f"            #{half / 2} scan_clk = 1'b1;",
        f"            #{half} scan_clk = 1'b0;",
        f"            #{half / 2 - 1};",
        '            $display("SHIFT %0d %b", cycle, scan_out);',
        "            #1;",
        "        end",
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    (directory / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def prepare(arguments):
    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift_tb.sv", "pattern.mem", "chains.json"):
        (directory / stale).unlink(missing_ok=True)
    netlist = Netlist(arguments.netlist)
    chains = []
    errors = []
    for chain in range(CHAINS):
        try:
            cells, lockups, inverted = netlist.trace(chain)
        except ValueError as error:
            errors.append(str(error))
            continue
        chains.append({"cells": len(cells), "lockups": lockups, "inverted": inverted, "first": cells[0] if cells else None,
                       "last": cells[-1] if cells else None, "members": cells})
    if errors:
        (directory / "chains.json").write_text(json.dumps({"netlist": str(arguments.netlist), "errors": errors}, indent=1) + "\n")
        print("\n".join(errors))
        return
    chained = {cell for chain in chains for cell in chain["members"]}
    registers = [name for name, master in netlist.cells.items() if REGISTER_CELL.fullmatch(master)
                 and not LOCKUP_CELL.fullmatch(master) and not EXCLUDED.match(name)]
    spares = [name for name in registers if SPARE.match(name)]
    registers = [name for name in registers if not SPARE.match(name)]
    unchained = sorted(name for name in registers if name not in chained)
    cycles = max(chain["cells"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (directory / "pattern.mem").write_text("".join(f"{word:0{CHAINS}b}\n" for word in pattern))
    for chain in chains:
        del chain["members"]
    summary = {"netlist": str(arguments.netlist), "chains": chains, "unchained": unchained, "registers": len(registers),
               "spares": len(spares), "spares_chained": sorted(set(spares) & chained), "cycles": cycles, "pattern": pattern}
    (directory / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_bench(netlist, directory, cycles)

    # The kit's registers change Q in the time step of their clock edge. A
    # short delay on every register and latch output keeps a cell behind more
    # clock buffers from taking the new bit in an event-driven simulator.
    models = Path(CELLS / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", rf"\1 #{Q_DELAY_NS} (", models, flags=re.M)
    if count == 0:
        raise ValueError("no register primitive found in the kit's cell models")
    (directory / "cells.v").write_text(delayed)
    for chain, figures in enumerate(chains):
        print(f"chain {chain}: {figures['cells']} scan cells, {figures['lockups']} lockup latches"
              f"{', inverting' if figures['inverted'] else ''}")


def judge(arguments):
    directory = Path(arguments.directory)
    verdict = Verdict("scan shift", arguments.pending, arguments.figures)
    keys = ["scan-shift", "scan-balance", "scan-cells", "scan-definition"]
    try:
        summary = json.loads((directory / "chains.json").read_text())
        if summary.get("errors"):
            verdict.figure("scan-shift", "; ".join(summary["errors"]), False)
            for key in keys[1:]:
                verdict.figure(key, "not measured, since the chains could not be traced", False)
            verdict.finish(keys)
        log = Path(arguments.log).read_text(errors="replace").splitlines()
    except (OSError, ValueError) as error:
        verdict.error(str(error))
        verdict.finish()
    chains = summary["chains"]
    pattern = summary["pattern"]
    cycles = summary["cycles"]

    seen = {}
    for line in log:
        if match := re.fullmatch(r"SHIFT (\d+) ([01xXzZ]{%d})" % CHAINS, line.strip()):
            seen[int(match[1])] = match[2].lower()
    if arguments.status != "0" or "SHIFT DONE" not in (line.strip() for line in log) or len(seen) != cycles:
        verdict.error(f"the simulation ended with exit {arguments.status} after {len(seen)} of {cycles} cycles")
        verdict.finish()

    faults = []
    for chain, figures in enumerate(chains):
        lag = figures["cells"] - 1
        column = CHAINS - 1 - chain
        wanted = [(pattern[cycle - lag] >> chain & 1) ^ figures["inverted"] for cycle in range(lag, cycles)]
        got = [seen[cycle][column] for cycle in range(lag, cycles)]
        wrong = [cycle + lag for cycle, (value, bit) in enumerate(zip(got, wanted)) if value != str(bit)]
        print(f"chain {chain}: {figures['cells']} scan cells, {figures['lockups']} lockup latches, "
              f"{cycles - lag - len(wrong)} of {cycles - lag} bits out as shifted in")
        if wrong:
            faults.append(f"chain {chain} gave {got[wrong[0] - lag]} for {wanted[wrong[0] - lag]} at cycle {wrong[0]}"
                          f" ({len(wrong)} bits wrong)")
    lengths = [chain["cells"] for chain in chains]
    verdict.figure("scan-shift", "; ".join(faults) if faults else
                   f"{len(chains)} chains shift {cycles} cycles from scan_in to scan_out after their lengths", not faults)

    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    verdict.figure("scan-balance", f"{min(lengths)} to {max(lengths)} scan cells, {100 * spread:.2f}% of the longest against "
                   f"{100 * BALANCE:g}%", spread <= BALANCE)

    unchained = summary["unchained"]
    chained_spares = summary["spares_chained"]
    spares = f"{summary['spares']} spare flop" + ("" if summary["spares"] == 1 else "s")
    verdict.figure("scan-cells", f"{len(unchained)} of {summary['registers']} registers outside the OCCs are on no chain"
                   + (f" ({', '.join(unchained[:3])})" if unchained else "") + f", with {spares} left out of the count"
                   + (f", but {', '.join(chained_spares[:3])} stand on a chain" if chained_spares else ""),
                   not unchained and not chained_spares)

    if arguments.definition:
        try:
            defined = definition_lengths(arguments.definition)
            listed = sorted(defined.values())
            agree = listed == sorted(lengths)
            verdict.figure("scan-definition", f"{Path(arguments.definition).name} lists {listed}, the netlist has {sorted(lengths)}",
                           agree)
        except (OSError, ValueError) as error:
            verdict.figure("scan-definition", str(error), False)
    else:
        verdict.figure("scan-definition", "no scan definition was found beside the netlist", False)
    verdict.finish(keys)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the bench, pattern and models")
    first.add_argument("netlist")
    first.add_argument("directory")
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("judge", help="compare the simulation with the pattern")
    second.add_argument("directory")
    second.add_argument("log")
    second.add_argument("status", help="exit status of the simulator")
    second.add_argument("--definition", help="scan definition with a SCANCHAINS section")
    second.add_argument("--pending", default=PENDING)
    second.add_argument("--figures")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        try:
            prepare(arguments)
        except (OSError, ValueError) as error:
            raise SystemExit(f"scan shift: {error}") from None
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
