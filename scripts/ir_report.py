#!/usr/bin/env python3
# ============================================================================
# ir_report.py
# Drop figures, worst points, hot spots and maps
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
MAP_STEP_UM = 5.0
HOT_STEP_UM = 20.0
POINT_SPACING_UM = 25.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_summary(path):
    summary = {"tap": [], "taps": {}, "solved_power_w": {}, "worst_drop_v": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "tap":
                summary["tap"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            elif key in ("taps", "solved_power_w", "worst_drop_v"):
                summary[key][fields[1]] = float(fields[2])
            elif key in ("virus_power_mw", "analysis_power_mw", "scaled_power_mw", "scale", "supply_v",
                         "annotated_pct"):
                summary[key] = float(fields[1])
            elif key in ("database", "clocks", "window", "workload", "window_name"):
                summary[key] = " ".join(fields[1:])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for rail in RAILS:
        if rail not in summary["worst_drop_v"]:
            raise ValueError(f"{path}: no drop of {rail}")
    return summary


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader)
        if header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise ValueError(f"{path}: no pins")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_outline(path):
    die = None
    macros = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "die":
                die = tuple(float(v) for v in fields[1:5])
            elif fields[0] == "macro":
                macros.append((tuple(float(v) for v in fields[1:5]), fields[5]))
    if die is None:
        raise ValueError(f"{path}: no die")
    return die, macros


def read_instances(path):
    power, xs, ys, names = [], [], [], []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            power.append(float(fields[0]))
            xs.append(float(fields[1]))
            ys.append(float(fields[2]))
            names.append(fields[3])
    return np.array(power), np.array(xs), np.array(ys), names


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: index + 1])
    return None


class Places:
    def __init__(self, instances, macros):
        _, xs, ys, names = instances
        units = [unit_of(name) for name in names]
        keep = [i for i, unit in enumerate(units) if unit]
        self.xs = xs[keep]
        self.ys = ys[keep]
        self.units = [units[i] for i in keep]
        self.macros = macros

    def unit(self, x, y, count=15):
        distance = np.hypot(self.xs - x, self.ys - y)
        nearest = np.argsort(distance)[:count]
        votes = {}
        for i in nearest:
            votes[self.units[i]] = votes.get(self.units[i], 0) + 1
        return max(votes, key=votes.get)

    def macro(self, x, y):
        best = None
        for (x0, y0, x1, y1), name in self.macros:
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            distance = float(np.hypot(dx, dy))
            if best is None or distance < best[0]:
                best = (distance, name.replace("\\", "").rsplit(".macro", 1)[0].split(".")[-1])
        return best


def worst_points(xs, ys, drops, count):
    chosen = []
    for i in np.argsort(-drops):
        if all(np.hypot(xs[i] - xs[j], ys[i] - ys[j]) >= POINT_SPACING_UM for j in chosen):
            chosen.append(i)
            if len(chosen) == count:
                break
    return chosen


def hot_spots(xs, ys, drops, die, threshold, instances, scale):
    columns = int(np.ceil((die[2] - die[0]) / HOT_STEP_UM))
    rows = int(np.ceil((die[3] - die[1]) / HOT_STEP_UM))
    worst = np.full((rows, columns), -np.inf)
    column = np.clip(((xs - die[0]) / HOT_STEP_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / HOT_STEP_UM).astype(int), 0, rows - 1)
    np.maximum.at(worst, (row, column), drops)

    # Squares without a pin (over macros) take their neighbours' drop, so a
    # region that a macro crosses stays one hot spot
    grid = fill_gaps(np.where(np.isfinite(worst), worst, np.nan))
    hot = grid >= threshold
    seen = np.zeros_like(hot)
    spots = []
    power, px, py, _ = instances
    for r0, c0 in zip(*np.nonzero(hot)):
        if seen[r0, c0]:
            continue
        stack = [(r0, c0)]
        seen[r0, c0] = True
        cells = []
        while stack:
            r, c = stack.pop()
            cells.append((r, c))
            for dr, dc in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                rn, cn = r + dr, c + dc
                if 0 <= rn < rows and 0 <= cn < columns and hot[rn, cn] and not seen[rn, cn]:
                    seen[rn, cn] = True
                    stack.append((rn, cn))
        rs = [cell[0] for cell in cells]
        cs = [cell[1] for cell in cells]
        box = (die[0] + min(cs) * HOT_STEP_UM, die[1] + min(rs) * HOT_STEP_UM,
               die[0] + (max(cs) + 1) * HOT_STEP_UM, die[1] + (max(rs) + 1) * HOT_STEP_UM)
        inside = (xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3])
        worst = np.argmax(np.where(inside, drops, -1.0))
        loaded = (px >= box[0]) & (px < box[2]) & (py >= box[1]) & (py < box[3])
        spots.append({
            "box": box,
            "worst": drops[worst],
            "x": xs[worst],
            "y": ys[worst],
            "area": len(cells) * HOT_STEP_UM ** 2,
            "power": scale * power[loaded].sum(),
        })
    return sorted(spots, key=lambda spot: -spot["worst"])


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    ":": "00 0C 0C 00 0C 0C 00", "-": "00 00 00 1F 00 00 00", "+": "00 04 04 1F 04 04 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "%": "18 19 02 04 08 13 03",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", "m": "00 00 1A 15 15 11 11",
    "x": "00 00 11 0A 04 0A 11",
}

COLOURS = np.array([
    (0.00, 30, 60, 160),
    (0.25, 40, 150, 220),
    (0.50, 90, 200, 90),
    (0.75, 250, 210, 40),
    (1.00, 220, 40, 30),
], dtype=float)


def colour(values):
    share = np.clip(values, 0.0, 1.0)
    rgb = np.stack([np.interp(share, COLOURS[:, 0], COLOURS[:, k]) for k in (1, 2, 3)], axis=-1)
    rgb[values > 1.0] = (255, 0, 255)
    return rgb.astype(np.uint8)


def text(image, x, y, string, size=2, ink=(0, 0, 0)):
    for character in string:
        rows = FONT.get(character, FONT.get(character.upper(), FONT[" "])).split()
        for r, bits in enumerate(rows):
            value = int(bits, 16)
            for c in range(5):
                if value & (0x10 >> c):
                    image[y + r * size: y + (r + 1) * size, x + c * size: x + (c + 1) * size] = ink
        x += 6 * size


def rectangle(image, x0, y0, x1, y1, ink, width=1):
    image[y0:y0 + width, x0:x1 + 1] = ink
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0:x0 + width] = ink
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = ink


def fill_gaps(grid):
    filled = ~np.isnan(grid)
    values = np.where(filled, grid, 0.0)
    while not filled.all():
        total = np.zeros_like(values)
        count = np.zeros_like(values)
        for shift, axis in ((1, 0), (-1, 0), (1, 1), (-1, 1)):
            total += np.roll(np.where(filled, values, 0.0), shift, axis)
            count += np.roll(filled, shift, axis)
        grow = ~filled & (count > 0)
        if not grow.any():
            break
        values[grow] = total[grow] / count[grow]
        filled |= grow
    return values


def write_png(path, image, software="scripts/ir_report.py"):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Software\0" + software.encode()))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw_map(path, rail, xs, ys, drops, die, macros, taps, points, limit, title):
    columns = int(np.ceil((die[2] - die[0]) / MAP_STEP_UM))
    rows = int(np.ceil((die[3] - die[1]) / MAP_STEP_UM))
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((xs - die[0]) / MAP_STEP_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / MAP_STEP_UM).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drops)
    grid[np.isfinite(worst)] = worst[np.isfinite(worst)]
    grid = fill_gaps(grid)[::-1]

    pixel = 2
    margin = 40
    bar = 90
    map_image = colour(np.kron(grid / limit, np.ones((pixel, pixel))))
    height, width, _ = map_image.shape
    image = np.full((height + 2 * margin, width + margin + bar, 3), 255, dtype=np.uint8)
    image[margin:margin + height, margin:margin + width] = map_image

    def place(x, y):
        px = margin + int((x - die[0]) / MAP_STEP_UM * pixel)
        py = margin + height - 1 - int((y - die[1]) / MAP_STEP_UM * pixel)
        return min(max(px, margin), margin + width - 1), min(max(py, margin), margin + height - 1)

    for (x0, y0, x1, y1), _ in macros:
        left, top = place(x0, y1)
        right, bottom = place(x1, y0)
        rectangle(image, left, top, right, bottom, (0, 0, 0), 2)
    rectangle(image, margin, margin, margin + width - 1, margin + height - 1, (0, 0, 0), 2)
    for tap_rail, x, y, size in taps:
        if tap_rail == rail:
            px, py = place(x, y)
            image[max(py - 6, 0):py + 7, max(px - 6, 0):px + 7] = (255, 255, 255)
            rectangle(image, max(px - 6, 0), max(py - 6, 0), px + 6, py + 6, (0, 0, 0), 1)
    for number, (x, y) in enumerate(points, 1):
        px, py = place(x, y)
        rectangle(image, px - 4, py - 4, px + 4, py + 4, (255, 255, 255), 2)
        text(image, min(px + 7, margin + width - 24), max(py - 7, margin), str(number), 1, (255, 255, 255))

    text(image, margin, 12, title)
    bar_left = margin + width + 20
    for y in range(height):
        share = 1.0 - y / (height - 1)
        image[margin + y, bar_left:bar_left + 20] = colour(np.array([share]))[0]
    rectangle(image, bar_left, margin, bar_left + 19, margin + height - 1, (0, 0, 0), 1)
    for tick in range(5):
        value = limit * tick / 4
        y = margin + height - 1 - int(tick / 4 * (height - 1))
        text(image, bar_left + 24, max(y - 7, 0), f"{value:g}", 2)
    text(image, bar_left - 4, margin + height + 12, "mV", 2)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="output folder of the drop analysis")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--hot-mv", type=float, required=True, help="drop that makes a hot spot")
    parser.add_argument("--points", type=int, default=10)
    parser.add_argument("--figures", type=Path, help="folder for ir_vdd.png and ir_vss.png")
    args = parser.parse_args()

    try:
        summary = read_summary(args.folder / "ir_summary.txt")
        die, macros = read_outline(args.folder / "outline.txt")
        instances = read_instances(args.folder / "instance_power.txt")
        rails = {rail: read_voltages(args.folder / f"{rail.lower()}_voltage.csv") for rail in RAILS}
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("IR FAIL")
        return 1

    places = Places(instances, macros)
    supply = summary["supply_v"]
    scale = summary["scale"]
    lines = []
    lines.append(f"{'database':<30} {summary['database']}")
    lines.append(f"{'clocks':<30} {summary['clocks']}")
    workload = summary.get("workload", "virus")
    window_name = summary.get("window_name", workload)
    lines.append(f"{window_name + ' window':<30} {summary['window']}")
    lines.append(f"{'pins with activity %':<30} {summary['annotated_pct']:.1f}")
    lines.append(f"{workload + ' power mW':<30} {summary['virus_power_mw']:.2f}")
    if "analysis_power_mw" in summary:
        lines.append(f"{'timer alone mW':<30} {summary['analysis_power_mw']:.2f}   (macro clock pins by shares)")
    lines.append(f"{'scaled power mW':<30} {summary['scaled_power_mw']:.2f}   ({scale:g} x {workload})")
    failures = []
    spots_by_rail = {}
    for rail in RAILS:
        names, xs, ys, volts = rails[rail]
        drops = 1000 * ((supply - volts) if rail == "VDD" else volts)
        solved = 1000 * summary["worst_drop_v"][rail]
        worst = max(solved, drops.max())
        taps = summary["taps"].get(rail, 0)
        lines.append("")
        lines.append(f"Rail {rail}")
        lines.append(f"  {'taps':<28} {taps:>8.0f}")
        lines.append(f"  {'power solved mW':<28} {1000 * summary['solved_power_w'][rail]:>8.2f}   (printed to three figures)")
        on_grid = set(names)
        off_grid = [i for i, name in enumerate(instances[3]) if name not in on_grid and instances[0][i] > 0.0]
        grid_power = sum(power for power, name in zip(instances[0], instances[3]) if name in on_grid)
        lines.append(f"  {'power on the rail pins mW':<28} {1000 * scale * grid_power:>8.2f}   "
                     f"({len(on_grid)} of {len(instances[3])} instances)")
        if off_grid:
            largest = max(off_grid, key=lambda i: instances[0][i])
            failures.append(f"{rail}: {len(off_grid)} instances with power are off the grid, "
                            f"{1000 * scale * sum(instances[0][i] for i in off_grid):.3f} mW, "
                            f"largest {instances[3][largest]}")
        lines.append(f"  {'worst drop mV':<28} {worst:>8.2f}   limit {args.limit_mv:g}")
        lines.append(f"  {'worst drop % of supply':<28} {100 * worst / 1000 / supply:>8.3f}   limit "
                     f"{100 * args.limit_mv / 1000 / supply:g}")
        lines.append(f"  {'worst drop at a pin mV':<28} {drops.max():>8.2f}")
        lines.append(f"  {'mean drop at the pins mV':<28} {drops.mean():>8.2f}")
        lines.append(f"  Worst points, {POINT_SPACING_UM:g} um apart at least:")
        lines.append(f"    {'#':>2} {'drop mV':>8} {'x um':>8} {'y um':>8}  {'unit':<28} {'macro (um away)':<28} instance")
        chosen = worst_points(xs, ys, drops, args.points)
        points = []
        for number, i in enumerate(chosen, 1):
            distance, macro = places.macro(xs[i], ys[i])
            unit = unit_of(names[i]) or places.unit(xs[i], ys[i])
            lines.append(f"    {number:>2} {drops[i]:>8.2f} {xs[i]:>8.1f} {ys[i]:>8.1f}  {unit:<28} "
                         f"{macro + f' ({distance:.0f})':<28} {names[i].replace(chr(92), '')}")
            points.append((xs[i], ys[i]))
        spots = hot_spots(xs, ys, drops, die, args.hot_mv, instances, scale)
        spots_by_rail[rail] = spots
        if worst > args.limit_mv:
            failures.append(f"{rail}: worst drop {worst:.2f} mV over {args.limit_mv:g} mV")
        if taps < 1:
            failures.append(f"{rail}: no taps")
        if args.figures:
            args.figures.mkdir(parents=True, exist_ok=True)
            title = f"{rail} DROP AT {scale:g} x {workload.upper()} POWER, WORST {worst:.1f} mV, {taps:.0f} TAPS"
            draw_map(args.figures / f"ir_{rail.lower()}.png", rail, xs, ys, drops, die, macros,
                     summary["tap"], points, args.limit_mv, title)

    lines.append("")
    lines.append(f"Hot spots: {HOT_STEP_UM:g} um squares with a drop of {args.hot_mv:g} mV or more, joined by edges")
    lines.append(f"  {'rail':<5} {'#':>2} {'worst mV':>9} {'x um':>8} {'y um':>8} {'box um':<28} {'area um2':>9} "
                 f"{'power mW':>9}  {'unit':<28} macro (um away)")
    count = 0
    for rail in RAILS:
        for number, spot in enumerate(spots_by_rail[rail], 1):
            box = "{:.0f},{:.0f}-{:.0f},{:.0f}".format(*spot["box"])
            distance, macro = places.macro(spot["x"], spot["y"])
            lines.append(f"  {rail:<5} {number:>2} {spot['worst']:>9.2f} {spot['x']:>8.1f} {spot['y']:>8.1f} {box:<28} "
                         f"{spot['area']:>9.0f} {1000 * spot['power']:>9.3f}  "
                         f"{places.unit(spot['x'], spot['y']):<28} {macro} ({distance:.0f})")
            count += 1
    if count == 0:
        lines.append("  none")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("IR FAIL" if failures else "IR PASS")
    report = "\n".join(lines) + "\n"
    (args.folder / "ir_report.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
