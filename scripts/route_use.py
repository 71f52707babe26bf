#!/usr/bin/env python3
# ============================================================================
# route_use.py
# Channel and passage use of a global route
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import colour, rectangle, text, write_png  # noqa: E402

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
CHANNELS = ("N0", "CB", "CH2", "S0")
HALO_UM = 10.0
EPSILON = 0.01


def read_table(path):
    core = None
    macros = {}
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core" and len(fields) == 5:
            core = tuple(float(value) for value in fields[1:])
        elif fields[0] == "macro" and len(fields) == 6:
            macros[fields[1]] = tuple(float(value) for value in fields[2:])
        elif fields[0] == "gcell" and len(fields) == 8:
            box = tuple(float(value) for value in fields[2:6])
            cells.setdefault(fields[1], []).append(box + (int(fields[6]), int(fields[7])))
        else:
            raise SystemExit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if core is None or not macros or any(layer not in cells for layer in HORIZONTAL + VERTICAL):
        raise SystemExit(f"{path}: core, macros or a layer's gcells missing")
    return core, macros, {layer: np.array(rows) for layer, rows in cells.items()}


# Macro rows from north to south: macros whose heights overlap share a row
def macro_rows(macros, count):
    rows = []
    for box in sorted(macros.values(), key=lambda box: -box[3]):
        for row in rows:
            if box[1] < row[3] and row[1] < box[3]:
                row[1] = min(row[1], box[1])
                row[3] = max(row[3], box[3])
                row[4].append(box)
                break
        else:
            rows.append([box[0], box[1], box[2], box[3], [box]])
    if len(rows) != count:
        raise SystemExit(f"{len(rows)} macro rows found, the plan has {count}")
    return [(row[1], row[3], row[4]) for row in rows]


def channel_spans(core, rows):
    return {
        "N0": (rows[0][1], core[3]),
        "CB": (rows[2][1], rows[1][0]),
        "CH2": (rows[4][1], rows[3][0]),
        "S0": (core[1], rows[-1][0]),
    }


def inside(cells, y0, y1):
    return cells[(cells[:, 1] >= y0 - EPSILON) & (cells[:, 3] <= y1 + EPSILON)]


# Use across a cut: the sum over a line of gcells of use against capacity
def cut_use(cells, axis):
    keys = np.unique(cells[:, axis])
    shares = []
    for key in keys:
        line = cells[cells[:, axis] == key]
        capacity = line[:, 4].sum()
        if capacity > 0:
            shares.append(line[:, 5].sum() / capacity)
    return max(shares) if shares else float("nan")


def measures(cells):
    live = cells[cells[:, 4] > 0]
    if len(live) == 0:
        return None
    return {
        "peak": float((live[:, 5] / live[:, 4]).max()),
        "mean": float(live[:, 5].sum() / live[:, 4].sum()),
        "over": int(np.maximum(cells[:, 5] - cells[:, 4], 0).sum()),
    }


def free_spans(low, high, boxes, halo):
    spans = [(low, high)]
    for box in boxes:
        cut = (box[0] - halo, box[2] + halo)
        spans = [piece for span in spans for piece in
                 ((span[0], min(span[1], cut[0])), (max(span[0], cut[1]), span[1])) if piece[1] - piece[0] > EPSILON]
    return spans


def draw(path, core, macros, cells, title):
    step = 7.2
    columns = int(np.ceil((core[2] - core[0]) / step)) + 2
    rows = int(np.ceil((core[3] - core[1]) / step)) + 2
    panels = []
    for group in (HORIZONTAL, VERTICAL):
        capacity = np.zeros((rows, columns))
        use = np.zeros((rows, columns))
        for layer in group:
            for x0, y0, x1, y1, cap, used in cells[layer]:
                column = int((0.5 * (x0 + x1) - core[0]) / step) + 1
                row = int((0.5 * (y0 + y1) - core[1]) / step) + 1
                if 0 <= column < columns and 0 <= row < rows:
                    capacity[row, column] += cap
                    use[row, column] += used
        share = np.where(capacity > 0, use / np.maximum(capacity, 1), np.where(use > 0, 2.0, 0.0))
        panels.append(share[::-1])

    pixel = 2
    margin = 30
    width = columns * pixel
    height = rows * pixel
    image = np.full((height + 2 * margin, 2 * width + 3 * margin, 3), 255, dtype=np.uint8)
    for index, (panel, label) in enumerate(zip(panels, ("Metal3 and Metal5", "Metal2 and Metal4"))):
        left = margin + index * (width + margin)
        image[margin:margin + height, left:left + width] = colour(np.kron(panel, np.ones((pixel, pixel))))
        for box in macros.values():
            x0 = left + int((box[0] - core[0]) / step * pixel) + pixel
            x1 = left + int((box[2] - core[0]) / step * pixel) + pixel
            y0 = margin + height - int((box[3] - core[1]) / step * pixel) - pixel
            y1 = margin + height - int((box[1] - core[1]) / step * pixel) - pixel
            rectangle(image, x0, y0, x1, y1, (0, 0, 0))
        text(image, left, 8, label)
    text(image, margin, height + margin + 8, title)
    write_png(path, image, "scripts/route_use.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--map", help="PNG of use against capacity, both directions")
    parser.add_argument("--title", default="")
    parser.add_argument("--rows", type=int, default=6, help="macro rows of the plan")
    args = parser.parse_args()

    core, macros, cells = read_table(args.table)
    rows = macro_rows(macros, args.rows)
    spans = channel_spans(core, rows)

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print("channel  height_um  layer   peak_gcell  peak_cut  mean   overflow")
    for channel in CHANNELS:
        y0, y1 = spans[channel]
        for layer in HORIZONTAL:
            part = inside(cells[layer], y0, y1)
            found = measures(part)
            if found is None:
                raise SystemExit(f"channel {channel} has no gcell with capacity on {layer}")
            print(f"{channel:8s} {y1 - y0:10.1f}  {layer}  {found['peak']:10.3f} {cut_use(part, 0):9.3f} "
                  f"{found['mean']:6.3f} {found['over']:8d}")

    y0, y1 = rows[1][0], rows[0][1]
    boxes = rows[0][2] + rows[1][2]
    between = free_spans(core[0], core[2], boxes, 0.0)
    outside = free_spans(core[0], core[2], boxes, HALO_UM)
    print(f"passage across R1 and R2 (y {y0:.1f} to {y1:.1f} um): "
          + " + ".join(f"{span[1] - span[0]:.1f}" for span in between) + " um between the macros, "
          + " + ".join(f"{span[1] - span[0]:.1f}" for span in outside) + " um outside their halos")
    for layer in VERTICAL:
        part = inside(cells[layer], y0, y1)
        part = part[np.array([any(span[0] - EPSILON <= cell[0] and cell[2] <= span[1] + EPSILON for span in between)
                              for cell in part], dtype=bool)]
        found = measures(part)
        if found is None:
            raise SystemExit(f"the passage has no gcell with capacity on {layer}")
        print(f"passage  {y1 - y0:10.1f}  {layer}  {found['peak']:10.3f} {cut_use(part, 1):9.3f} "
              f"{found['mean']:6.3f} {found['over']:8d}")

    total = sum(int(np.maximum(cells[layer][:, 5] - cells[layer][:, 4], 0).sum()) for layer in cells)
    print(f"overflow tracks, all layers: {total}")
    if args.map:
        draw(args.map, core, macros, cells, args.title)


if __name__ == "__main__":
    main()
