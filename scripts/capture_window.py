#!/usr/bin/env python3
# ============================================================================
# capture_window.py
# Capture window of a run from its activity dump
# ============================================================================

import argparse
import fnmatch
import re
import statistics
import sys

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
PINS = ("A_CLK", "A_MEN", "A_WEN", "A_BIST_EN")


def fail(message):
    print(f"FAIL  {message}")
    print("capture_window: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Dump header
# ----------------------------------------------------------------------------
def read_header(dump, scope, patterns):
    step_ps = None
    path = []
    macros = {}
    buffer = ""
    for line in dump:
        buffer += line
        if "$end" not in line:
            continue
        words = buffer.split()
        buffer = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            step_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2].lstrip("\\"))
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and len(path) > len(scope) and path[:len(scope)] == scope:
            instance = ".".join(path[len(scope):])
            if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
                continue
            name = words[4].lstrip("\\")
            if name in PINS and words[2] == "1":
                macros.setdefault(instance, {})[name] = words[3]
            elif name == "A_ADDR":
                macros.setdefault(instance, {})["depth"] = 2 ** int(words[2])
        elif words[0] == "$enddefinitions":
            break
    if step_ps is None:
        fail("the dump has no timescale")
    return step_ps, macros


# ----------------------------------------------------------------------------
# Write edges
# ----------------------------------------------------------------------------
def write_edges(dump, macros):
    """Times of the rising clock edges at which each macro's functional port
    writes, judged by its enables before the edge."""
    by_clock = {}
    for name, pins in macros.items():
        by_clock.setdefault(pins["A_CLK"], []).append(name)
    watched = {code for pins in macros.values() for pin, code in pins.items() if pin in PINS}
    value = {}
    changes = []
    edges = {name: [] for name in macros}
    time = 0

    def settle():
        for code, new in changes:
            if code in by_clock and new == "1" and value.get(code) == "0":
                for name in by_clock[code]:
                    pins = macros[name]
                    if (value.get(pins["A_MEN"]) == "1" and value.get(pins["A_WEN"]) == "1"
                            and value.get(pins.get("A_BIST_EN"), "0") == "0"):
                        edges[name].append(time)
        for code, new in changes:
            value[code] = new
        changes.clear()

    for line in dump:
        head = line[:1]
        if head == "#":
            settle()
            time = int(line[1:])
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].rstrip("\n")
            if code in watched:
                changes.append((code, head.lower()))
    settle()
    return edges


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Capture window of a run from its activity dump")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--log", required=True, help="the run's own log, read for FIGURE capture_from_ns and _to_ns")
    parser.add_argument("--scope", required=True, help="scope of the design, such as dpd_adapt_tb/dut")
    parser.add_argument("--macros", nargs="+", required=True, help="instance patterns of the capture memories")
    parser.add_argument("--tolerance", type=int, default=2, help="clk cycles between the bench and the dump")
    args = parser.parse_args()

    scope = [part for part in re.split(r"[./]", args.scope) if part]
    try:
        with open(args.dump) as dump:
            step_ps, macros = read_header(dump, scope, args.macros)
            missing = sorted(f"{name}/{pin}" for name, pins in macros.items() for pin in ("A_CLK", "A_MEN", "A_WEN")
                             if pin not in pins)
            if not macros:
                fail(f"{args.dump}: no capture memory matches {' '.join(args.macros)} under {args.scope}")
            if missing:
                fail(f"{args.dump}: pins not in the dump: {' '.join(missing)}")
            edges = write_edges(dump, macros)
        log = open(args.log).read()
    except OSError as error:
        fail(str(error))

    idle = sorted(name for name, times in edges.items() if not times)
    if len(idle) == len(edges):
        fail(f"{args.dump}: no capture activity, none of the {len(edges)} capture memories is written")
    if idle:
        fail(f"{args.dump}: never written: {' '.join(idle)}")

    # One span of writes, every memory written at every edge of it
    reference = sorted(edges)[0]
    times = edges[reference]
    for name, own in edges.items():
        if own != times:
            fail(f"{name} is written at {len(own)} edges, {reference} at {len(times)}, not at the same edges")
    if len(times) < 2:
        fail(f"one write edge only, at {times[0] * step_ps / 1000:.3f} ns")
    period = statistics.median(b - a for a, b in zip(times, times[1:]))
    gaps = [(a, b) for a, b in zip(times, times[1:]) if b - a > 1.5 * period]
    if gaps:
        first_gap = gaps[0]
        fail(f"the writes pause {len(gaps)} times, first from {first_gap[0] * step_ps / 1000:.3f} to "
             f"{first_gap[1] * step_ps / 1000:.3f} ns")
    depths = {pins.get("depth") for pins in macros.values()}
    if len(depths) != 1 or None in depths:
        fail(f"the capture memories' depths are not one figure: {sorted(str(depth) for depth in depths)}")
    depth = depths.pop()
    if len(times) != depth:
        fail(f"{len(times)} write cycles, the capture memories hold {depth} words")

    # The window holds exactly the write edges: from the first edge to one
    # period after the last, in whole ns
    period_ns = period * step_ps / 1000
    first_ns = times[0] * step_ps / 1000
    last_ns = times[-1] * step_ps / 1000
    from_ns = int(first_ns)
    to_ns = int(last_ns + period_ns)
    print(f"capture memories {len(edges)}, {depth} words each, written at {len(times)} clk edges "
          f"of {period_ns:.3f} ns from {first_ns:.3f} to {last_ns:.3f} ns")
    print(f"dump window {from_ns} to {to_ns} ns")

    bench = dict(re.findall(r"^FIGURE capture_(from|to)_ns (\d+)", log, re.M))
    if bench:
        if set(bench) != {"from", "to"}:
            fail(f"{args.log}: the run prints only capture_{''.join(bench)}_ns")
        bench_from, bench_to = int(bench["from"]), int(bench["to"])
        for edge, printed, derived in (("from", bench_from, from_ns), ("to", bench_to, to_ns)):
            cycles = abs(printed - derived) / period_ns
            if cycles > args.tolerance:
                fail(f"capture_{edge}_ns: the run prints {printed}, the dump gives {derived}, "
                     f"{cycles:.1f} cycles apart (at most {args.tolerance})")
        print(f"bench window {bench_from} to {bench_to} ns, within {args.tolerance} cycles of the dump")
        from_ns, to_ns = bench_from, bench_to
    print(f"WINDOW capture_from_ns {from_ns}")
    print(f"WINDOW capture_to_ns {to_ns}")
    print("capture_window: PASS")


if __name__ == "__main__":
    main()
