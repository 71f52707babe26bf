#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Skew and insertion delay of a clock at each corner
# ============================================================================

import argparse
import sys


def read_table(path):
    corner = None
    database = None
    clock = "clk"
    sinks = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                words = line.split()
                if "corner" in words:
                    corner = words[words.index("corner") + 1]
                if "database" in words:
                    database = words[words.index("database") + 1]
                if "clock" in words:
                    clock = words[words.index("clock") + 1]
                continue
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or fields[0] not in ("register", "macro"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            kind, latency, x, y, pin = fields
            if latency == "none":
                raise ValueError(f"{path}:{number}: {pin} has no clock arrival")
            sinks.append((kind, float(latency), float(x), float(y), pin))
    if corner is None or database is None:
        raise ValueError(f"{path}: no corner line")
    return corner, database, clock, sinks


def figures(sinks):
    registers = [s[1] for s in sinks if s[0] == "register"]
    macros = [s for s in sinks if s[0] == "macro"]
    if not registers:
        raise ValueError("no register clock pins")
    if not macros:
        raise ValueError("no macro clock pins")
    latencies = [s[1] for s in sinks]
    register_mean = sum(registers) / len(registers)
    macro_mean = sum(s[1] for s in macros) / len(macros)
    return {
        "registers": len(registers),
        "macro_pins": len(macros),
        "insertion": max(latencies),
        "earliest": min(latencies),
        "skew": max(latencies) - min(latencies),
        "register_mean": register_mean,
        "register_skew": max(registers) - min(registers),
        "macro_offset": macro_mean - register_mean,
        "macro_offsets": sorted((s[1] - register_mean, s[4]) for s in macros),
        "latest": max(sinks, key=lambda s: s[1]),
        "first": min(sinks, key=lambda s: s[1]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="latency tables, one a corner")
    parser.add_argument("--max-skew", type=float, help="ns")
    parser.add_argument("--max-insertion", type=float, help="ns")
    parser.add_argument("--figures-only", action="store_true",
                        help="report a clock that has no limits; only an unreadable table fails")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be present")
    parser.add_argument("--database", help="database that the tables must come from")
    args = parser.parse_args()
    if not args.figures_only and (args.max_skew is None or args.max_insertion is None):
        parser.error("--max-skew and --max-insertion are required unless --figures-only")
    skew_limit = f"limit {args.max_skew:.3f}" if not args.figures_only else "no limit"
    insertion_limit = f"limit {args.max_insertion:.3f}" if not args.figures_only else "no limit"

    failures = []
    seen = set()
    for path in args.tables:
        try:
            corner, database, clock, sinks = read_table(path)
            if args.database and database != args.database:
                raise ValueError(f"{path} was measured on {database}, not {args.database}")
            result = figures(sinks)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures.append(str(error))
            continue
        seen.add(corner)

        print(f"Clock {clock}, corner {corner} ({path}, {database})")
        print(f"  {'register clock pins':<34} {result['registers']:>8}")
        print(f"  {'macro clock pins':<34} {result['macro_pins']:>8}")
        print(f"  {'insertion delay ns':<34} {result['insertion']:>8.3f}   {insertion_limit}")
        print(f"  {'earliest sink ns':<34} {result['earliest']:>8.3f}")
        print(f"  {'skew ns':<34} {result['skew']:>8.3f}   {skew_limit}")
        print(f"  {'skew among registers ns':<34} {result['register_skew']:>8.3f}")
        print(f"  {'register mean latency ns':<34} {result['register_mean']:>8.3f}")
        print(f"  {'macro offset from mean ns':<34} {result['macro_offset']:>+8.3f}"
              + ("" if args.figures_only else "   planned about -0.3"))
        print(f"  latest sink   {result['latest'][1]:.3f} ns  {result['latest'][4]}")
        print(f"  earliest sink {result['first'][1]:.3f} ns  {result['first'][4]}")
        print("  macro clock pins against the register mean (ns):")
        for offset, pin in result["macro_offsets"]:
            print(f"    {offset:+8.3f}  {pin}")

        if args.figures_only:
            continue
        if result["skew"] > args.max_skew:
            failures.append(f"{corner}: skew {result['skew']:.3f} ns over {args.max_skew:.3f} ns")
        if result["insertion"] > args.max_insertion:
            failures.append(f"{corner}: insertion delay {result['insertion']:.3f} ns over {args.max_insertion:.3f} ns")

    for corner in args.corners.split(","):
        if corner not in seen:
            failures.append(f"no table for corner {corner}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("CLOCK TREE FAIL")
        return 1
    print("CLOCK TREE FIGURES" if args.figures_only else "CLOCK TREE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
