#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
BALANCE = 0.05
SCAN_CELL = re.compile(r"sg13g2_sdfrbp")
LOCKUP_CELL = "sg13g2_dllrq_1"
PASSING_CELL = re.compile(r"sg13g2_(buf|dlygate|inv)")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)")
GATE_CELL = "sg13g2_slgcp_1"
FIRST_STAGE = re.compile(r"sync\.stage1(\[\d+\])?\$")
# Spare flops are tied off and on no clock tree, kept off the chains for a later metal-only fix.
SPARE = re.compile(r"spare_c\d+_")

# Pins that the tester holds in each test mode, from the mode table.
HELD = {
    "shift": {"test_mode": 1, "scan_en": 1, "dec_rst_n": 1, "rx_rst_n": 1, "hresetn": 1},
    "capture": {"test_mode": 1, "scan_en": 0, "dec_rst_n": 1, "rx_rst_n": 1, "hresetn": 1},
}
OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}

# The functional clock of each tree, by the cell at its root.
TREE_CLOCKS = {
    "u_clk.u_occ_rx.u_mux.u_cell": "rx_clk",
    "u_clk.u_occ_dec.u_mux.u_cell": "dec_clk",
    "u_clk.u_hclk_mux.u_cell": "hclk",
}


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)[1]
        self.masters = {}
        for entry in self.section(text, "COMPONENTS").split(";"):
            if match := re.search(r"-\s+(\S+)\s+(\S+)", entry):
                self.masters[plain(match[1])] = match[2]
        self.pins = defaultdict(list)
        self.driver = {}
        self.port_of = {}
        for entry in self.section(text, "NETS").split(";"):
            if not (match := re.match(r"\s*-\s+(\S+)", entry)):
                continue
            net = plain(match[1])
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                inst = plain(inst)
                if inst == "PIN":
                    self.port_of.setdefault(net, []).append(plain(pin))
                    continue
                self.pins[net].append((inst, pin))
                if pin in OUTPUTS:
                    self.driver[net] = (inst, pin)
        self.net_at = {}
        for net, pins in self.pins.items():
            for inst, pin in pins:
                self.net_at[inst, pin] = net
        self.net_of_port = {port: net for net, ports in self.port_of.items() for port in ports}

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"no {name} section")
        return match[1]

    def next_element(self, net, end_port):
        """The scan inputs and ports reached from net through buffers and inverters, with the inversions on the way."""
        found = []
        seen = set()
        nets = [(net, 0)]
        while nets:
            current, inversions = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            if end_port in self.port_of.get(current, []):
                found.append(("PIN", end_port, inversions))
            for inst, pin in self.pins[current]:
                master = self.masters.get(inst, "")
                if SCAN_CELL.match(master) and pin == "SCD":
                    found.append((inst, "SCD", inversions))
                elif master == LOCKUP_CELL and pin == "D":
                    found.append((inst, "D", inversions))
                elif PASSING_CELL.match(master) and pin == "A":
                    output = "Y" if "_inv_" in master else "X"
                    if (following := self.net_at.get((inst, output))) is not None:
                        nets.append((following, inversions + (output == "Y")))
        return found

    def clock_root(self, inst, pin):
        """The first cell above a clock pin that is neither a buffer nor a register clock gate."""
        net = self.net_at.get((inst, pin))
        while net in self.driver:
            driver, _ = self.driver[net]
            master = self.masters.get(driver, "")
            if master == GATE_CELL:
                net = self.net_at.get((driver, "CLK"))
            elif TREE_CELL.match(master):
                net = self.net_at.get((driver, "A"))
            else:
                return driver
        return net


def trace(layout, chain):
    start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
    net = layout.net_of_port.get(start)
    if net is None:
        return None, [f"{start} reaches no cell"]
    elements = []
    faults = []
    while True:
        found = layout.next_element(net, end)
        cells = [item for item in found if item[0] != "PIN"]
        inverted = [item for item in found if item[2] % 2]
        if inverted:
            faults.append(f"chain {chain} reaches {inverted[0][0]} inverted")
        if len(cells) > 1:
            faults.append(f"chain {chain} forks after {elements[-1][0] if elements else start} into {', '.join(inst for inst, _, _ in cells)}")
            break
        if cells:
            inst, pin, _ = cells[0]
            if any(inst == known for known, _ in elements):
                faults.append(f"chain {chain} loops at {inst}")
                break
            elements.append((inst, pin))
            net = layout.net_at.get((inst, "Q"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose Q is open")
                break
            continue
        if not found:
            faults.append(f"chain {chain} stops after {elements[-1][0] if elements else start} and never reaches {end}")
        break
    return elements, faults


def judge(layout, chains):
    faults = []
    lengths = {}
    on_chain = set()
    for chain, elements in chains.items():
        cells = [inst for inst, pin in elements if pin == "SCD"]
        lengths[chain] = len(cells)
        on_chain.update(cells)
        if cells and FIRST_STAGE.search(cells[-1]):
            faults.append(f"chain {chain} ends on the first synchronizer stage {cells[-1]}")
        previous = None
        for index, (inst, pin) in enumerate(elements):
            if pin == "D":
                if previous is None or FIRST_STAGE.search(previous[0]):
                    faults.append(f"lockup {inst} follows {previous[0] if previous else 'the scan input'}")
                continue
            root = layout.clock_root(inst, "CLK")
            if previous and previous[1] != root and elements[index - 1][1] != "D":
                faults.append(f"chain {chain} passes from the tree of {previous[1]} to that of {root} at {inst} without a lockup latch")
            previous = (inst, root)
    scan_cells = {inst for inst, master in layout.masters.items() if SCAN_CELL.match(master) and not SPARE.match(inst)}
    for inst in sorted(scan_cells - on_chain)[:10]:
        faults.append(f"{inst} is on no chain")
    for inst in sorted(inst for inst in on_chain if SPARE.match(inst))[:10]:
        faults.append(f"the spare {inst} is on a chain")
    if counts := [count for count in lengths.values() if count]:
        if max(counts) > min(counts) * (1 + BALANCE):
            faults.append(f"chains hold {min(counts)} to {max(counts)} cells, more than {BALANCE:.0%} apart")
    return lengths, faults


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def scanchains_section(chains):
    lines = [f"SCANCHAINS {len(chains)} ;"]
    for chain, elements in chains.items():
        lines.append(f"  - chain{chain}")
        lines.append(f"    + PARTITION chain{chain}")
        lines.append(f"    + START PIN scan_in[{chain}]")
        lines.append("    + ORDERED")
        for inst, pin in elements:
            lines.append(f"      {escaped(inst)} ( IN {pin} ) ( OUT Q )")
        lines.append(f"    + STOP PIN scan_out[{chain}] ;")
    lines.append("END SCANCHAINS")
    return "\n".join(lines) + "\n"


def write_def(path, layout, chains):
    head = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {layout.design} ;", ""]
    Path(path).write_text("\n".join(head) + "\n" + scanchains_section(chains) + "\nEND DESIGN\n")


# OpenROAD's DEF reader stops on a chain without a partition, so each
# chain is a partition of its own, which also keeps cells from moving
# between chains.
def insert_into(path, chains):
    """The layout tool writes no SCANCHAINS, so the traced chains join its DEF."""
    text = Path(path).read_text()
    text = re.sub(r"^SCANCHAINS\s+\d+\s*;.*?^END SCANCHAINS\n", "", text, flags=re.M | re.S)
    at = text.rindex("END DESIGN")
    Path(path).write_text(text[:at] + scanchains_section(chains) + "\n" + text[at:])


def write_summary(path, layout, chains, lengths):
    lines = ["chain  scan_in      scan_out      cells  lockup latches"]
    for chain, elements in chains.items():
        lockups = [inst for inst, pin in elements if pin == "D"]
        lines.append(f"{chain:<6} scan_in[{chain}]   scan_out[{chain}]   {lengths[chain]:>5}  {' '.join(lockups) or '-'}")
    lines.append("")
    lines.append("clock: scan_clk, shifted on its rising edge; dec_clk and rx_clk keep running")
    for mode, held in HELD.items():
        lines.append(f"held in {mode}: " + ", ".join(f"{pin} = {value}" for pin, value in held.items()))
    lines.append("")
    for chain, elements in chains.items():
        for inst, pin in elements:
            if pin == "D":
                roots = [layout.clock_root(inst, "GATE_N")]
                lines.append(f"lockup {inst} on chain {chain}: GATE_N on the tree of {roots[0]}")
    lines += ["", "segments, counted from scan_in; every tree runs on scan_clk in shift",
              "chain  cells        count  tree     root"]
    for chain, elements in chains.items():
        for first, last, root in segments(layout, elements):
            lines.append(f"{chain:<6} {f'{first}-{last}':12} {last - first + 1:5}  {TREE_CLOCKS.get(root, '-'):8} {root}")
    Path(path).write_text("\n".join(lines) + "\n")


def segments(layout, elements):
    """Runs of scan cells on one clock tree, by position on the chain from 1."""
    found = []
    position = 0
    for inst, pin in elements:
        if pin != "SCD":
            continue
        position += 1
        root = layout.clock_root(inst, "CLK")
        if found and found[-1][2] == root:
            found[-1][1] = position
        else:
            found.append([position, position, root])
    return found


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a DEF and writes the scan definition.")
    parser.add_argument("def_file")
    parser.add_argument("--def-out", help="SCANCHAINS of the traced chains")
    parser.add_argument("--summary", help="chains, lengths, lockup latches and held pins")
    parser.add_argument("--insert", action="store_true", help="add the SCANCHAINS to the DEF that was traced")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the chains are faulty")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    chains = {}
    faults = []
    for chain in range(CHAINS):
        elements, found = trace(layout, chain)
        faults += found
        chains[chain] = elements or []
    lengths, found = judge(layout, chains)
    faults += found
    print("chain lengths " + ", ".join(str(lengths[chain]) for chain in range(CHAINS)))
    for fault in faults[:20]:
        print(f"  {fault}")

    if arguments.expect_fail:
        if not faults:
            sys.exit(f"{arguments.def_file}: the chains passed, but they were meant to fail")
        print("failed as expected")
        return
    if faults:
        sys.exit(f"{len(faults)} faults in the scan chains")
    if arguments.def_out:
        write_def(arguments.def_out, layout, chains)
    if arguments.summary:
        write_summary(arguments.summary, layout, chains, lengths)
    if arguments.insert:
        insert_into(arguments.def_file, chains)


if __name__ == "__main__":
    main()
