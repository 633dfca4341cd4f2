#!/usr/bin/env python3
"""Standard-cell density in a ring round each SRAM of a placed DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;')
FILLER = re.compile(r'^sg13g2_(fill|decap)_')


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                found = re.match(r'^MACRO (\S+)', line)
                if found:
                    name = found.group(1)
                found = re.match(r'^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;', line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_components(path):
    units = None
    found = []
    with open(path) as lines:
        for line in lines:
            match = re.match(r'^UNITS DISTANCE MICRONS (\d+) ;', line)
            if match:
                units = int(match.group(1))
            match = COMPONENT.match(line)
            if match:
                found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                              match.group(5)))
    if units is None or not found:
        sys.exit(f'sram density: FAIL {path} has no units or no placed components')
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--ring', type=float, default=30.0)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    units, components = read_components(args.def_file)
    macros, cells = [], []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f'sram density: FAIL no size for {master}')
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if master.startswith('RM_IHPSG13_'):
            macros.append((name, box))
        elif not FILLER.match(master):
            cells.append((master, box))
    print(f'{"macro":<24} {"ring um2":>10} {"cells um2":>10} {"density":>8} {"delay cells":>11}')
    for name, (x0, y0, x1, y1) in sorted(macros):
        ring = (x0 - args.ring, y0 - args.ring, x1 + args.ring, y1 + args.ring)
        area = delay = 0
        for master, (a0, b0, a1, b1) in cells:
            cx, cy = (a0 + a1) / 2, (b0 + b1) / 2
            inside_ring = ring[0] <= cx <= ring[2] and ring[1] <= cy <= ring[3]
            inside_macro = x0 <= cx <= x1 and y0 <= cy <= y1
            if inside_ring and not inside_macro:
                area += (a1 - a0) * (b1 - b0)
                delay += master.startswith('sg13g2_dlygate')
        free = (ring[2] - ring[0]) * (ring[3] - ring[1]) - (x1 - x0) * (y1 - y0)
        for other, (p0, q0, p1, q1) in macros:
            if other != name:
                free -= max(0, min(p1, ring[2]) - max(p0, ring[0])) * max(0, min(q1, ring[3]) - max(q0, ring[1]))
        print(f'{name:<24} {free:>10.0f} {area:>10.0f} {area / free:>8.1%} {delay:>11}')


if __name__ == '__main__':
    main()
