#!/usr/bin/env python3
# ============================================================================
# route_area.py
# Area around the wires of an ECO route
# ============================================================================
"""Print the box, in um with a margin, that holds every routed point of the
nets named eco_* in a DEF written by the ECO route, for a picture."""

import re
import sys


def main():
    path, margin = sys.argv[1], float(sys.argv[2])
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    points = []
    for entry in nets.split(";"):
        if re.match(r"\s*- eco_", entry):
            for line in entry.splitlines():
                if "ROUTED" in line or "NEW" in line:
                    line = re.sub(r"RECT \( [^)]* \)", "", line)
                    points += [(float(x), float(y)) for x, y in re.findall(r"\( (\d+) (\d+)", line)]
    if not points:
        sys.exit(f"route_area: no routed point in {path}")
    xs = [x / units for x, _ in points]
    ys = [y / units for _, y in points]
    print(f"{min(xs) - margin:.1f} {min(ys) - margin:.1f} {max(xs) + margin:.1f} {max(ys) + margin:.1f}")


if __name__ == "__main__":
    main()
