#!/usr/bin/env python3
import argparse
import sys
from collections import deque

# Wires cannot cross a macro below Metal5, so lengths are taken round the
# macros on a grid of this pitch, in um.
GRID = 4.0


def read_geometry(path):
    core = None
    macros = []
    spares = []
    fixes = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "core":
                core = [float(value) for value in fields[1:5]]
            elif kind == "macro":
                macros.append((fields[1], *[float(value) for value in fields[2:6]]))
            elif kind == "spare":
                spares.append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == "fix":
                points = [float(value) for value in fields[2:]]
                if len(points) < 4 or len(points) % 2:
                    raise ValueError("a fix needs a source and at least one load")
                fixes.append((fields[1], [(points[index], points[index + 1]) for index in range(0, len(points), 2)]))
            else:
                raise ValueError(f"unknown kind {kind}")
        except (ValueError, IndexError) as error:
            sys.exit(f"{path}:{number}: {error}")
    if core is None or not macros or not spares or not fixes:
        sys.exit(f"{path}: core, macros, spares and fixes are all needed")
    return core, macros, spares, fixes


# MACRO ROWS
# Macros whose heights overlap form one row.
def macro_rows(macros):
    rows = []
    for _name, _x0, y0, _x1, y1 in sorted(macros, key=lambda macro: macro[2]):
        if rows and y0 < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], y1)
        else:
            rows.append([y0, y1])
    return rows


def sides(y, rows):
    return tuple("below" if y < low else "above" if y > high else "beside" for low, high in rows)


# ROUTED LENGTH
class Grid:
    def __init__(self, core, macros, halo):
        self.x0, self.y0 = core[0], core[1]
        self.columns = int((core[2] - core[0]) / GRID) + 1
        self.rows = int((core[3] - core[1]) / GRID) + 1
        self.blocked = bytearray(self.columns * self.rows)
        for _name, x0, y0, x1, y1 in macros:
            for row in range(self.row(y0 - halo), self.row(y1 + halo) + 1):
                for column in range(self.column(x0 - halo), self.column(x1 + halo) + 1):
                    self.blocked[row * self.columns + column] = 1

    def column(self, x):
        return min(max(int(round((x - self.x0) / GRID)), 0), self.columns - 1)

    def row(self, y):
        return min(max(int(round((y - self.y0) / GRID)), 0), self.rows - 1)

    def index(self, x, y):
        return self.row(y) * self.columns + self.column(x)

    # A pin next to a macro may lie inside its halo, so the search starts
    # there and only its neighbours must be free.
    def distances(self, x, y):
        unreached = -1
        distance = [unreached] * (self.columns * self.rows)
        start = self.index(x, y)
        distance[start] = 0
        queue = deque([start])
        while queue:
            here = queue.popleft()
            row, column = divmod(here, self.columns)
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if not (0 <= next_row < self.rows and 0 <= next_column < self.columns):
                    continue
                there = next_row * self.columns + next_column
                if distance[there] != unreached or self.blocked[there]:
                    continue
                distance[there] = distance[here] + 1
                queue.append(there)
        return distance


def main():
    parser = argparse.ArgumentParser(description="Ranks spare cells for each fix by the wire length round the macros.")
    parser.add_argument("geometry")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--candidates", type=int, default=5, help="ranked spares printed for each fix")
    arguments = parser.parse_args()

    core, macros, spares, fixes = read_geometry(arguments.geometry)
    rows = macro_rows(macros)
    grid = Grid(core, macros, arguments.halo)
    used = set()

    # Each fix takes the shortest spare that no earlier fix took.
    for name, points in fixes:
        wanted = sides(points[0][1], rows)
        if any(sides(y, rows) != wanted for _x, y in points[1:]):
            sys.exit(f"{name}: its source and loads lie on different sides of a macro row")
        maps = [grid.distances(x, y) for x, y in points]
        ranked = []
        for spare, x, y in spares:
            if spare in used or sides(y, rows) != wanted:
                continue
            steps = [distance[grid.index(x, y)] for distance in maps]
            if min(steps) < 0:
                continue
            manhattan = sum(abs(x - px) + abs(y - py) for px, py in points)
            ranked.append((sum(steps) * GRID, manhattan, spare))
        if not ranked:
            sys.exit(f"{name}: no free spare on the same side of every macro row")
        ranked.sort()
        used.add(ranked[0][2])
        for rank, (length, manhattan, spare) in enumerate(ranked[:arguments.candidates]):
            print(f"{'choice' if rank == 0 else 'candidate'} {name} {spare} {length:.0f} {manhattan:.0f}")


if __name__ == "__main__":
    main()
