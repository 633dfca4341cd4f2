#!/usr/bin/env python3
"""Check the generated code: structure, girth, rank, encodability and schedule."""

import json
import sys

LAYER_LOOP = 8
ITERATION_LIMIT = 280


def circulant_rows(column, shift, z):
    rows = []
    for r in range(z):
        rows.append((column * z + (r + shift) % z))
    return rows


def parity_matrix(code):
    z = code["z"]
    matrix = []
    for edges in code["layer_order"]:
        for r in range(z):
            row = 0
            for column, shift in edges:
                row |= 1 << (column * z + (r + shift) % z)
            matrix.append(row)
    return matrix


def gf2_rank(rows):
    rank = 0
    rows = list(rows)
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top in pivots:
                row ^= pivots[top]
            else:
                pivots[top] = row
                rank += 1
                break
    return rank


def shortest_cycle(code):
    entries = {}
    for layer, edges in enumerate(code["layer_order"]):
        for column, shift in edges:
            if (layer, column) in entries:
                return 0
            entries[(layer, column)] = shift
    z = code["z"]
    by_column = {}
    for (layer, column), shift in entries.items():
        by_column.setdefault(column, {})[layer] = shift
    for first in by_column:
        for second in by_column:
            if second <= first:
                continue
            common = sorted(set(by_column[first]) & set(by_column[second]))
            for index, layer_a in enumerate(common):
                for layer_b in common[index + 1:]:
                    total = (by_column[first][layer_a] - by_column[second][layer_a]
                             + by_column[second][layer_b] - by_column[first][layer_b])
                    if total % z == 0:
                        return 4
    return 6


def schedule_cycles(code):
    # Layer slot is d + 8: the next layer reads in the cycle after the first
    # write-back. A shared column must be read after its write-back.
    order = code["layer_order"]
    stalls = 0
    start = 0
    write_cycle = {}
    for iteration in range(2):
        for edges in order:
            degree = len(edges)
            cycle = start
            reads = []
            for column, _shift in edges:
                while write_cycle.get(column, -1) >= cycle:
                    cycle += 1
                    stalls += 1
                reads.append(cycle)
                cycle += 1
            last_read = reads[-1]
            for position, (column, _shift) in enumerate(edges):
                write_cycle[column] = last_read + LAYER_LOOP + position
            start = write_cycle[edges[0][0]] + 1
        if iteration == 0:
            first_start = start
    iteration_cycles = start - first_start
    return iteration_cycles, stalls


def check(code):
    problems = []
    z = code["z"]
    layers = code["layers"]
    columns = code["columns"]
    data_columns = code["data_columns"]
    order = code["layer_order"]
    if len(order) != layers:
        problems.append(f"{len(order)} layers, expected {layers}")
    weights = [0] * columns
    for edges in order:
        for column, shift in edges:
            if not 0 <= column < columns or not 0 <= shift < z:
                problems.append(f"edge ({column}, {shift}) out of range")
                continue
            weights[column] += 1
    for column in range(data_columns):
        if weights[column] != 3:
            problems.append(f"data column {column} has weight {weights[column]}")
    edges_total = sum(len(edges) for edges in order)
    if edges_total != code["edges"]:
        problems.append(f"edge count {edges_total} differs from the stated {code['edges']}")
    girth = shortest_cycle(code)
    if girth < 6:
        problems.append(f"girth {girth}, expected at least 6")
    rank = gf2_rank(parity_matrix(code))
    if rank != layers * z:
        problems.append(f"rank {rank}, expected {layers * z}")
    parity = parity_matrix(code)
    parity_part = [row >> (data_columns * z) for row in parity]
    if gf2_rank(parity_part) != layers * z:
        problems.append("parity part is singular, the code cannot be encoded systematically")
    iteration_cycles, stalls = schedule_cycles(code)
    if stalls:
        problems.append(f"{stalls} scoreboard stalls in one iteration")
    if iteration_cycles > ITERATION_LIMIT:
        problems.append(f"iteration of {iteration_cycles} cycles exceeds {ITERATION_LIMIT}")
    return problems, {"edges": edges_total, "girth": girth, "rank": rank,
                      "iteration_cycles": iteration_cycles, "stalls": stalls}


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "model/code.json"
    with open(path) as handle:
        code = json.load(handle)
    problems, figures = check(code)
    for key, value in figures.items():
        print(f"{key} {value}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("code check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
