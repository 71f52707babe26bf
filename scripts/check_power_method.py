#!/usr/bin/env python3
# ============================================================================
# check_power_method.py
# Power analysis held to cases with a known answer
# ============================================================================
"""Two checks of the power analysis of scripts/ir_map.tcl.

split: a window's power must equal the mean of its two halves' within the
tolerance, for the whole design and for the macros alone. A method that is
linear in the activity passes by construction; one that multiplies pin
shares does not.

idle: in each window, every macro outside the given patterns must take no
clock-pin energy from the dump, and draw less than a share of what a running
macro of the same window draws. What an idle macro draws beyond its leakage
is the energy of its toggling input pins, which is listed; a macro whose
inputs are quiet draws its leakage alone.
"""

import argparse
import fnmatch
import sys


def read_summary(folder):
    values = {}
    path = f"{folder}/ir_summary.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1:]
    return values


def read_macros(folder):
    path = f"{folder}/macro_power.txt"
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"FAIL  {path}: unparsed line: {line}")
        name, leakage, timer, shares, dump, power = words[0], *map(float, words[1:])
        macros[name] = {"leakage": leakage, "timer": timer, "shares": shares, "dump": dump, "power": power}
    if not macros:
        sys.exit(f"FAIL  {path}: no macro")
    return macros


def figure(summary, key, folder):
    if key not in summary:
        sys.exit(f"FAIL  {folder}: no {key} in the summary")
    return float(summary[key][0])


def split(args):
    whole, first, second = (read_summary(folder) for folder in (args.whole, args.first, args.second))
    failed = 0
    window = [float(value) for value in whole["window"][:2]]
    halves = [[float(value) for value in summary["window"][:2]] for summary in (first, second)]
    if halves[0][0] != window[0] or halves[1][1] != window[1] or abs(halves[0][1] - halves[1][0]) > 1:
        print(f"FAIL  the halves {halves} do not split the window {window}")
        return 1
    print(f"window {window[0]:.0f} to {window[1]:.0f} ns, halves meet at {halves[0][1]:.0f} ns")

    rows = [("design", args.figure,
             [figure(summary, args.figure, folder) for summary, folder in
              ((whole, args.whole), (first, args.first), (second, args.second))])]
    if args.figure == "virus_power_mw":
        column = "power"
    else:
        column = "timer"
    totals = [sum(macro[column] for macro in read_macros(folder).values())
              for folder in (args.whole, args.first, args.second)]
    rows.append(("macros", column, totals))
    for label, key, (full, one, two) in rows:
        mean = (one + two) / 2
        error = 100 * (full - mean) / full if full else float("inf")
        verdict = "PASS" if abs(error) <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {label} ({key}): window {full:.3f} mW, halves {one:.3f} and {two:.3f} mW, "
              f"mean {mean:.3f} mW, {error:+.2f}% (at most {args.tolerance:g}%)")
    return 1 if failed else 0


def idle(args):
    failed = 0
    for folder, patterns in args.window:
        running_patterns = patterns.split()
        macros = read_macros(folder)
        summary = read_summary(folder)
        running = {name: macro for name, macro in macros.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in running_patterns)}
        idle_macros = {name: macro for name, macro in macros.items() if name not in running}
        if not running:
            print(f"FAIL  {folder}: no macro matches {patterns}")
            failed += 1
            continue
        busy = sum(macro["power"] for macro in running.values()) / len(running)
        bound = args.share / 100 * busy
        print(f"{folder}: window {' '.join(summary.get('window', ['?']))}, {len(running)} running macros at "
              f"{busy:.3f} mW each on average, {len(idle_macros)} idle")
        for name, macro in sorted(idle_macros.items()):
            verdict = "PASS" if macro["dump"] == 0 and macro["power"] < bound else "FAIL"
            failed += verdict == "FAIL"
            print(f"  {verdict}  {name}: clock pins {macro['dump']:.4f} mW, leakage {macro['leakage']:.4f} mW, "
                  f"input pins and outputs {macro['power'] - macro['leakage']:.4f} mW, "
                  f"total {macro['power']:.4f} mW (must be below {bound:.4f} mW)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    split_parser = commands.add_parser("split")
    split_parser.add_argument("whole")
    split_parser.add_argument("first")
    split_parser.add_argument("second")
    split_parser.add_argument("--figure", default="virus_power_mw",
                              help="summary figure: virus_power_mw (corrected) or analysis_power_mw (the timer's)")
    split_parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    idle_parser = commands.add_parser("idle")
    idle_parser.add_argument("--window", nargs=2, action="append", required=True, metavar=("FOLDER", "RUNNING"))
    idle_parser.add_argument("--share", type=float, default=25.0,
                             help="percent of a running macro's power that an idle one stays below")
    args = parser.parse_args()
    status = split(args) if args.command == "split" else idle(args)
    print(f"check_power_method {args.command}: {'FAIL' if status else 'PASS'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
