#!/usr/bin/env python3
import argparse
import sys

import numpy as np


def read_geometry(path):
    rows, keepouts, settings = [], [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "row":
            rows.append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "keepout":
            keepouts.append(tuple(float(word) for word in words[1:5]))
        elif words[0] in {"site", "row_height", "width", "rows", "distance", "clusters"}:
            settings[words[0]] = float(words[1])
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("site", "row_height", "width", "rows", "distance", "clusters"):
        if key not in settings:
            sys.exit(f"{path}: no {key} line")
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows, keepouts, settings


def correlate(field, kernel):
    # coverage[j, i] = sum over the kernel of field[j + dj, i + di]
    height = field.shape[0] + kernel.shape[0]
    width = field.shape[1] + kernel.shape[1]
    spectrum = np.fft.rfft2(field, (height, width)) * np.conj(np.fft.rfft2(kernel, (height, width)))
    result = np.fft.irfft2(spectrum, (height, width))
    return np.rint(result[: field.shape[0], : field.shape[1]]).astype(np.int64)


def main():
    parser = argparse.ArgumentParser(description="Places spare clusters by a greedy cover of the free rows.")
    parser.add_argument("geometry")
    parser.add_argument("output")
    args = parser.parse_args()
    rows, keepouts, settings = read_geometry(args.geometry)

    site = settings["site"]
    row_height = settings["row_height"]
    width = settings["width"]
    row_count = int(settings["rows"])
    height = row_count * row_height
    clusters = int(settings["clusters"])

    # RASTER
    # Nodes every four sites along each row level. A cell centre lies
    # within half a step of a node, which the reach allows for.
    step = 4 * site
    x_origin = min(row[0] for row in rows)
    x_end = max(row[2] for row in rows)
    levels = sorted({round(row[1], 3) for row in rows})
    level_of = {level: index for index, level in enumerate(levels)}
    columns = int(np.ceil((x_end - x_origin) / step)) + 1
    xs = x_origin + step * np.arange(columns)

    demand = np.zeros((len(levels), columns), dtype=bool)
    segments = [[] for _ in levels]
    for x0, y0, x1, y1 in rows:
        level = level_of[round(y0, 3)]
        segments[level].append((x0, x1))
        demand[level] |= (xs >= x0 - step / 2) & (xs <= x1 + step / 2)

    # CANDIDATES
    # A cluster stands on the rows alone, clear of every keep-out.
    fits = np.zeros((len(levels), columns), dtype=bool)
    for level, spans in enumerate(segments):
        for x0, x1 in spans:
            fits[level] |= (xs >= x0 - 1e-6) & (xs + width <= x1 + 1e-6)
    legal = np.zeros_like(fits)
    for level in range(len(levels) - row_count + 1):
        if abs(levels[level + row_count - 1] - levels[level] - (row_count - 1) * row_height) > 1e-3:
            continue
        legal[level] = np.logical_and.reduce(fits[level : level + row_count])
    for x0, y0, x1, y1 in keepouts:
        for level, bottom in enumerate(levels):
            if bottom < y1 and bottom + height > y0:
                legal[level] &= ~((xs < x1) & (xs + width > x0))

    # REACH
    # A cell is in reach when the far corner of the cluster's outline is
    # within the distance, which bounds every cell of the cluster.
    reach = settings["distance"] - width / 2 - height / 2 - step / 2
    span_x = int(np.ceil((reach + width) / step)) + 1
    span_y = int(np.ceil((reach + height) / row_height)) + 1
    offsets_x = step * np.arange(-span_x, span_x + 1) - width / 2
    offsets_y = row_height * np.arange(-span_y, span_y + 1) - (height - row_height) / 2
    kernel = (np.abs(offsets_y)[:, None] + np.abs(offsets_x)[None, :]) <= reach

    padded = np.zeros((len(levels) + 2 * span_y, columns + 2 * span_x), dtype=float)

    def coverage(field):
        padded[:] = 0
        padded[span_y : span_y + len(levels), span_x : span_x + columns] = field
        full = correlate(padded, kernel.astype(float))
        return full[: len(levels), : columns]

    def covered_by(level, column):
        mask = np.zeros((len(levels), columns), dtype=bool)
        low_y, high_y = max(0, level - span_y), min(len(levels), level + span_y + 1)
        low_x, high_x = max(0, column - span_x), min(columns, column + span_x + 1)
        window = kernel[low_y - level + span_y : high_y - level + span_y, low_x - column + span_x : high_x - column + span_x]
        mask[low_y:high_y, low_x:high_x] = window
        return mask

    # Places that would overlap a chosen cluster are taken off.
    width_columns = int(np.ceil(width / step - 1e-9))

    def take(level, column):
        legal[max(0, level - row_count + 1) : level + row_count, max(0, column - width_columns + 1) : column + width_columns] = False

    # GREEDY COVER
    uncovered = demand.copy()
    chosen = []
    while uncovered.any():
        gain = np.where(legal, coverage(uncovered), -1)
        level, column = np.unravel_index(np.argmax(gain), gain.shape)
        if gain[level, column] <= 0:
            where = np.argwhere(uncovered)
            low, high = where.min(axis=0), where.max(axis=0)
            sys.exit(f"{len(where)} row positions are out of reach of every legal cluster place, "
                     f"within x {xs[low[1]]:.1f} to {xs[high[1]]:.1f} and y {levels[low[0]]:.2f} to {levels[high[0]]:.2f} um")
        chosen.append((level, column))
        take(level, column)
        uncovered &= ~covered_by(level, column)

    # Clusters whose rows the others cover too are dropped, last first.
    counts = sum(covered_by(*place).astype(int) for place in chosen)
    for place in list(reversed(chosen)):
        mask = covered_by(*place)
        if np.all(counts[demand & mask] > 1):
            counts -= mask.astype(int)
            chosen.remove(place)
    needed = len(chosen)
    if needed > clusters:
        sys.exit(f"the cover needs {needed} clusters, and the settings give {clusters}")

    # Clusters left over go where the most rows have a single cluster in reach.
    while len(chosen) < clusters:
        gain = np.where(legal, coverage(demand & (counts <= 1)), -1)
        level, column = np.unravel_index(np.argmax(gain), gain.shape)
        chosen.append((level, column))
        take(level, column)
        counts += covered_by(level, column).astype(int)

    chosen.sort()
    with open(args.output, "w") as output:
        for level, column in chosen:
            output.write(f"{xs[column]:.3f} {levels[level]:.3f}\n")
    print(f"COVER {needed} clusters reach every row position, {clusters} placed, reach {reach:.1f} um")


if __name__ == "__main__":
    main()
