#!/usr/bin/env python3
# ============================================================================
# cells_by_unit.py
# Cell count and area of a netlist by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def unit_of(instance):
    name = instance.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Cells by unit")
    parser.add_argument("netlist")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in os.listdir(os.path.join(kit, "sg13g2_sram", "lef"))]
    areas = lef_areas(lefs)

    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(args.netlist) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match:
                continue
            master, instance = match.groups()
            unit = unit_of(instance)
            if master.startswith("RM_"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            area[unit] += areas[master]
            if re.match(r"sg13g2_s?df", master):
                flops[unit] += 1

    units = sorted(set(cells) | set(macros), key=lambda unit: -area[unit])
    print("%-28s %8s %8s %12s %7s" % ("unit", "cells", "flops", "area_um2", "macros"))
    for unit in units:
        print("%-28s %8d %8d %12.0f %7d" % (unit, cells[unit], flops[unit], area[unit], macros[unit]))
    print("%-28s %8d %8d %12.0f %7d" % ("total", sum(cells.values()), sum(flops.values()),
                                         sum(area.values()), sum(macros.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
