#!/usr/bin/env python3
# ============================================================================
# spare_sites.py
# Sites of the spare cell groups
# ============================================================================

import math
import sys

import numpy

# Cells are taken in bins of this size for the search, and the cover
# radius is shortened by the bin's half diagonal so that it holds for
# every cell in the bin.
BIN = 5.0
CHUNK = 2000


def read_floor(path):
    floor = {"row": [], "keepout": [], "cell": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("row", "keepout", "core") and len(words) == 5:
                box = [float(word) for word in words[1:]]
                if key == "core":
                    floor["core"] = box
                else:
                    floor[key].append(box)
            elif key == "cell" and len(words) == 5:
                floor["cell"].append((words[1], float(words[2]), float(words[3]), float(words[4])))
            elif key in ("radius", "share", "pitch", "spacing", "group_area") and len(words) == 2:
                floor[key] = float(words[1])
            elif key == "group_box" and len(words) == 3:
                floor[key] = (float(words[1]), float(words[2]))
            else:
                raise ValueError("%s line %d unread: %s" % (path, number, line.strip()[:80]))
    for key in ("core", "radius", "share", "pitch", "spacing", "group_area", "group_box"):
        if key not in floor:
            raise ValueError("%s gives no %s" % (path, key))
    if not floor["row"] or not floor["cell"]:
        raise ValueError("%s gives no rows or no cells" % path)
    return floor


# ----------------------------------------------------------------------------
# Legal area
# ----------------------------------------------------------------------------
# A 1 um raster of the rows less the keep-outs. Rows are rounded to the
# nearest um, so that abutting rows leave no gap, and keep-outs outwards.
def legal_raster(floor, keepouts):
    x0, y0, x1, y1 = floor["core"]
    legal = numpy.zeros((int(math.ceil(y1 - y0)), int(math.ceil(x1 - x0))), dtype=numpy.int32)
    for bx0, by0, bx1, by1 in floor["row"]:
        legal[int(round(by0 - y0)):int(round(by1 - y0)), int(round(bx0 - x0)):int(round(bx1 - x0))] = 1
    for bx0, by0, bx1, by1 in keepouts:
        legal[max(0, int(math.floor(by0 - y0))):max(0, int(math.ceil(by1 - y0))),
              max(0, int(math.floor(bx0 - x0))):max(0, int(math.ceil(bx1 - x0)))] = 0
    return legal


# Summed-area table, so that a group's box is tested in constant time
def area_table(legal):
    table = numpy.zeros((legal.shape[0] + 1, legal.shape[1] + 1), dtype=numpy.int64)
    table[1:, 1:] = legal.cumsum(0).cumsum(1)
    return table


# The cells come from global placement, and some still lie over a macro or
# between rows. Each of those is taken at the nearest legal point, where the
# legalization will put it.
def legalize(floor, points):
    x0, y0 = floor["core"][0], floor["core"][1]
    legal = legal_raster(floor, floor["keepout"])
    col = numpy.clip((points[:, 0] - x0).astype(int), 0, legal.shape[1] - 1)
    row = numpy.clip((points[:, 1] - y0).astype(int), 0, legal.shape[0] - 1)
    strays = numpy.flatnonzero(legal[row, col] == 0)
    rows, cols = numpy.nonzero(legal[::2, ::2])
    free = numpy.stack([cols * 2 + x0 + 1, rows * 2 + y0 + 1], axis=1)
    moved = points.copy()
    for index in strays:
        nearest = numpy.argmin(numpy.abs(free[:, 0] - points[index, 0]) + numpy.abs(free[:, 1] - points[index, 1]))
        moved[index] = free[nearest]
    return moved, len(strays)


def candidates(floor, table):
    x0, y0, x1, y1 = floor["core"]
    pitch = floor["pitch"]
    box_width, box_height = floor["group_box"]
    half_x = int(math.ceil(box_width / 2))
    half_y = int(math.ceil(box_height / 2))
    height, width = table.shape[0] - 1, table.shape[1] - 1
    sites = []
    for y in numpy.arange(y0 + pitch / 2, y1, pitch):
        for x in numpy.arange(x0 + pitch / 2, x1, pitch):
            col = int(round(x - x0))
            row = int(round(y - y0))
            left, right = col - half_x, col + half_x
            low, high = row - half_y, row + half_y
            if left < 0 or low < 0 or right > width or high > height:
                continue
            area = table[high, right] - table[low, right] - table[high, left] + table[low, left]
            if area == (right - left) * (high - low):
                sites.append((x, y))
    if not sites:
        raise ValueError("no legal site for a group of %.1f x %.1f um" % (box_width, box_height))
    return numpy.array(sites)


# ----------------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------------
def distances(centres, sites):
    return (numpy.abs(centres[:, None, 0] - sites[None, :, 0])
            + numpy.abs(centres[:, None, 1] - sites[None, :, 1])).astype(numpy.float32)


def choose(floor):
    names = [cell[0] for cell in floor["cell"]]
    points, strays = legalize(floor, numpy.array([(cell[1], cell[2]) for cell in floor["cell"]]))
    logic_area = sum(cell[3] for cell in floor["cell"])

    # Every point of the rows is covered, not only the cells placed so far,
    # because repair and the clock tree still add cells after the spares.
    x0, y0 = floor["core"][0], floor["core"][1]
    step = int(BIN)
    rows, cols = numpy.nonzero(legal_raster(floor, floor["keepout"])[::step, ::step])
    row_points = numpy.stack([cols * BIN + x0 + BIN / 2, rows * BIN + y0 + BIN / 2], axis=1)

    keys = numpy.floor(numpy.concatenate([points, row_points]) / BIN).astype(numpy.int64)
    bins, owner, weight = numpy.unique(keys, axis=0, return_inverse=True, return_counts=True)
    owner = owner.reshape(-1)
    centres = (bins + 0.5) * BIN

    sites = candidates(floor, area_table(legal_raster(floor, floor["keepout"])))
    covers = numpy.zeros((len(centres), len(sites)), dtype=bool)
    for first in range(0, len(sites), CHUNK):
        covers[:, first:first + CHUNK] = distances(centres, sites[first:first + CHUNK]) <= floor["radius"] - BIN

    # Greedy set cover of every bin, then sites that others cover are dropped
    unreached = numpy.flatnonzero(~covers.any(axis=1))
    if unreached.size:
        worst = [(names + ["row point"] * len(row_points))[index]
                 for index in numpy.flatnonzero(numpy.isin(owner, unreached))[:5]]
        raise ValueError("%d bins of the rows lie beyond %.0f um of every site, such as %s"
                         % (unreached.size, floor["radius"], worst))
    chosen = []
    open_weight = weight.astype(numpy.float32)
    while open_weight.sum() > 0:
        best = int(numpy.argmax(open_weight @ covers))
        chosen.append(best)
        open_weight[covers[:, best]] = 0
    reach = covers[:, chosen].sum(axis=1)
    for best in sorted(chosen, key=lambda index: covers[:, index].sum()):
        if (reach[covers[:, best]] >= 2).all():
            chosen.remove(best)
            reach -= covers[:, best]
    cover_count = len(chosen)

    # Greedy k-median up to the area share
    target = max(cover_count, int(math.ceil(floor["share"] * logic_area / floor["group_area"])))
    nearest = distances(centres, sites[chosen]).min(axis=1)
    apart = numpy.ones(len(sites), dtype=bool)
    for index in chosen:
        apart &= numpy.abs(sites[:, 0] - sites[index, 0]) + numpy.abs(sites[:, 1] - sites[index, 1]) >= floor["spacing"]
    while len(chosen) < target:
        gain = numpy.concatenate([weight @ numpy.maximum(nearest[:, None] - distances(centres, sites[first:first + CHUNK]), 0)
                                  for first in range(0, len(sites), CHUNK)])
        gain[~apart] = -1
        best = int(numpy.argmax(gain))
        if gain[best] <= 0:
            break
        chosen.append(best)
        nearest = numpy.minimum(nearest, distances(centres, sites[best:best + 1])[:, 0])
        apart &= numpy.abs(sites[:, 0] - sites[best, 0]) + numpy.abs(sites[:, 1] - sites[best, 1]) >= floor["spacing"]

    picked = sites[chosen]
    order = sorted(range(len(picked)), key=lambda index: (-round(picked[index, 1]), picked[index, 0]))
    picked = picked[order]

    exact = distances(points, picked).min(axis=1)
    worst = int(numpy.argmax(exact))
    summary = {
        "candidates": len(sites),
        "cells": len(points),
        "strays": strays,
        "logic_area": logic_area,
        "cover_groups": cover_count,
        "groups": len(picked),
        "share": len(picked) * floor["group_area"] / logic_area,
        "worst": exact[worst],
        "worst_cell": names[worst],
        "mean": exact.mean(),
    }
    return picked, summary


def main():
    if len(sys.argv) != 3:
        print("usage: spare_sites.py FLOOR_FILE SITE_FILE")
        return 2
    floor = read_floor(sys.argv[1])
    picked, summary = choose(floor)
    with open(sys.argv[2], "w") as out:
        out.write("# group  x_um  y_um\n")
        for index, (x, y) in enumerate(picked):
            out.write("site %02d %.3f %.3f\n" % (index, x, y))
    print("spare sites: %d candidates, %d cells (%d taken off the rows), %d groups to cover at %.0f um, %d in all"
          % (summary["candidates"], summary["cells"], summary["strays"], summary["cover_groups"], floor["radius"],
             summary["groups"]))
    print("spare sites: %.2f%% of %.0f um2 of logic, nearest group %.1f um at worst (%s), %.1f um on average"
          % (100 * summary["share"], summary["logic_area"], summary["worst"], summary["worst_cell"], summary["mean"]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("spare sites: %s" % error)
        sys.exit(1)
