#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Skew and insertion delay of a clock at each corner
# ============================================================================

import argparse
import re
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
            if len(fields) != 5 or fields[0] not in ("register", "macro", "read"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            kind, latency, x, y, pin = fields
            if latency == "none":
                raise ValueError(f"{path}:{number}: {pin} has no clock arrival")
            sinks.append((kind, float(latency), float(x), float(y), pin))
    if corner is None or database is None:
        raise ValueError(f"{path}: no corner line")
    return corner, database, clock, sinks


def figures(all_sinks):
    sinks = [s for s in all_sinks if s[0] != "read"]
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


def pin_pairs(sinks):
    """Each macro's BIST clock pin with the functional pin of its port, or with
    the macro's other functional pin where that port's own is on another clock"""
    pins = {}
    for kind, latency, _x, _y, pin in sinks:
        if kind != "macro" or "/" not in pin:
            continue
        instance, name = pin.rsplit("/", 1)
        pins.setdefault(instance, {})[name] = latency
    pairs = []
    for instance, named in sorted(pins.items()):
        for port in ("A", "B"):
            bist = f"{port}_BIST_CLK"
            if bist not in named:
                continue
            functional = f"{port}_CLK"
            if functional not in named:
                others = [name for name in ("A_CLK", "B_CLK") if name in named]
                if not others:
                    raise ValueError(f"{instance}: {bist} has no functional clock pin on this clock")
                functional = others[0]
            pairs.append((instance, functional, named[functional], bist, named[bist]))
    return pairs


def read_schedule(path):
    leads = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            leads[fields[0]] = float(fields[1])
    if not leads:
        raise ValueError(f"{path}: no scheduled lead")
    return leads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="latency tables, one a corner")
    parser.add_argument("--max-skew", type=float, help="ns")
    parser.add_argument("--max-insertion", type=float, help="ns")
    parser.add_argument("--figures-only", action="store_true",
                        help="report a clock that has no limits; only an unreadable table fails")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be present")
    parser.add_argument("--database", help="database that the tables must come from")
    parser.add_argument("--pair-limit", type=float,
                        help="ns between each macro's functional and BIST clock pins; without it they are reported")
    parser.add_argument("--lead", type=float, help="scheduled lead of every macro clock pin, ns, at the slow corner")
    parser.add_argument("--schedule", help="file of each macro's scheduled lead, ns, in place of one --lead")
    parser.add_argument("--lead-tolerance", type=float, default=0.15, help="ns either side of the scheduled lead")
    parser.add_argument("--min-lead", type=float, help="least lead, ns at the slow corner, of the macros that follow")
    parser.add_argument("--min-lead-pattern", default=r"u_capture_store[./]",
                        help="regular expression of the macro pins held to --min-lead")
    args = parser.parse_args()
    if not args.figures_only and (args.max_skew is None or args.max_insertion is None):
        parser.error("--max-skew and --max-insertion are required unless --figures-only")
    schedule = read_schedule(args.schedule) if args.schedule else None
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
              + ("" if args.figures_only or args.lead is None else f"   scheduled {-args.lead:+.3f}"))
        print(f"  latest sink   {result['latest'][1]:.3f} ns  {result['latest'][4]}")
        print(f"  earliest sink {result['first'][1]:.3f} ns  {result['first'][4]}")
        print("  macro clock pins against the register mean (ns):")
        for offset, pin in result["macro_offsets"]:
            print(f"    {offset:+8.3f}  {pin}")
        judge_lead = (args.lead is not None or schedule is not None) and corner == "slow"
        read_means = {s[4]: s[1] for s in sinks if s[0] == "read"}
        print("  macro clock pins ahead of their own read registers (ns):"
              + (f" lead, schedule, miss; tolerance {args.lead_tolerance:.3f}" if judge_lead else ""))
        for kind, latency, _x, _y, pin in sorted(s for s in sinks if s[0] == "macro"):
            if pin not in read_means:
                print(f"    {'none':>8}  {pin}")
                if judge_lead:
                    failures.append(f"{corner}: {pin} has no read registers in the table")
                continue
            lead = read_means[pin] - latency
            if not judge_lead:
                print(f"    {lead:+8.3f}  {pin}")
                continue
            instance = pin.rsplit("/", 1)[0]
            if schedule is not None and instance not in schedule:
                failures.append(f"{corner}: {instance} has no scheduled lead")
                continue
            scheduled = schedule[instance] if schedule is not None else args.lead
            verdict = "ok" if abs(lead - scheduled) <= args.lead_tolerance else "FAIL"
            held = args.min_lead is not None and re.search(args.min_lead_pattern, pin)
            if held and lead < args.min_lead:
                verdict = "FAIL"
            print(f"    {lead:+8.3f}  {scheduled:+7.3f}  {lead - scheduled:+7.3f} {verdict:<4}  {pin}"
                  + (f"  least {args.min_lead:.3f}" if held else ""))
            if verdict == "FAIL" and abs(lead - scheduled) > args.lead_tolerance:
                failures.append(f"{corner}: {pin} lead {lead:.3f} ns, scheduled {scheduled:.3f} ns")
            if held and lead < args.min_lead:
                failures.append(f"{corner}: {pin} lead {lead:.3f} ns, under the least lead {args.min_lead:.3f} ns")
        pair_limit = f"limit {args.pair_limit:.3f}" if args.pair_limit is not None else "no limit"
        print(f"  BIST clock pin after functional pin (ns), {pair_limit}:")
        worst_pair = 0.0
        for instance, functional, functional_latency, bist, bist_latency in pin_pairs(sinks):
            difference = bist_latency - functional_latency
            worst_pair = max(worst_pair, abs(difference))
            print(f"    {difference:+8.3f}  {instance} {bist} against {functional}")
            if args.pair_limit is not None and abs(difference) > args.pair_limit:
                failures.append(f"{corner}: {instance} {bist} {difference:+.3f} ns from {functional}, "
                                f"over {args.pair_limit:.3f} ns")
        print(f"  {'worst pin pair ns':<34} {worst_pair:>8.3f}   {pair_limit}")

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
