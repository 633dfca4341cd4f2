#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DELAY_CELL = re.compile(r"^sg13g2_dlygate")
READ_MACROS = ("u_sbuf.u_soft0.u_mem", "u_sbuf.u_soft1.u_mem", "u_rxbuf.u_mem")


# Components and net connections of a DEF, with escaped names as written.
def read_def(path):
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = master
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for block in section.group(1).split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
        if pins:
            nets.append(pins)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Counts the hold delay cells of a layout and those in front of the read macros.")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.defs:
        try:
            components, nets = read_def(path)
        except (OSError, ValueError) as error:
            sys.exit(f"hold cells: {error}")
        delays = {name for name, master in components.items() if DELAY_CELL.match(master)}
        in_front = Counter()
        for pins in nets:
            drivers = [inst for inst, pin in pins if inst in delays and pin == "X"]
            if not drivers:
                continue
            for inst, pin in pins:
                if inst in READ_MACROS:
                    in_front[inst] += 1
        masters = Counter(components[name] for name in delays)
        print(f"{path}: {len(delays)} delay cells ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}); "
              f"driving read macro pins: " + ", ".join(f"{macro} {in_front[macro]}" for macro in READ_MACROS))


if __name__ == "__main__":
    main()
