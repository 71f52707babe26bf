#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# SRAM clock-pin energy from the joint pin states
# ============================================================================
"""Clock-pin energy of each SRAM macro over a window of a value dump.

The macros' Liberty conditions the energy of each clock pin on the state of
its enables at the edge (for example "A_MEN & A_WEN & !A_REN"). The power
analysis weighs such a condition with the product of each pin's share of time
at 1, which is wrong wherever the enables move together: a write cycle and a
read cycle of the march become four states, and a macro idle for half the
window and busy for the other half gets a quarter of its power. This script
reads the dump, finds each edge of each macro clock pin in the window, takes
the enables' values from before that edge, and sums the energy of the
condition that holds.

Input: a pin table (instance, master, pin, net) written by the power
analysis, the macros' Liberty files and the dump. Output: one row for each
macro clock pin, with its edges, energy and mean power over the window.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Returns {cell: {clock pin: [(condition, rise pJ, fall pJ)]}}, and the
    energy unit check. Only the groups of pins with clock : true are read."""
    text = open(path).read()
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]*)"', text)
    if not unit or "1e-12" not in unit.group(1):
        sys.exit(f"{path}: the internal power unit is not stated as 1e-12 J")
    cells = {}
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = group_body(text, cell_match.end() - 1)
        pins = {}
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin_match.end() - 1)
            if not re.search(r'\bclock\s*:\s*"?true"?', pin_body):
                continue
            groups = []
            for power_match in re.finditer(r'\binternal_power\s*\(\s*\)\s*\{', pin_body):
                power_body = group_body(pin_body, power_match.end() - 1)
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power_body)
                rise = re.search(r'rise_power\s*\(\s*"?\w*"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)', power_body)
                fall = re.search(r'fall_power\s*\(\s*"?\w*"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)', power_body)
                if not when or not rise or not fall:
                    sys.exit(f"{path}: {cell_match.group(1)}/{pin_match.group(1)}: unparsed internal power group")
                groups.append((when.group(1), float(rise.group(1)), float(fall.group(1))))
            if not groups:
                sys.exit(f"{path}: clock pin {cell_match.group(1)}/{pin_match.group(1)} has no internal power")
            pins[pin_match.group(1)] = groups
        cells[cell_match.group(1)] = pins
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    sys.exit("unbalanced braces in Liberty")


def condition_pins(condition):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))


def compile_condition(condition):
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if not re.fullmatch(r"[\w\s()]*", expression):
        sys.exit(f"unparsed condition: {condition}")
    return compile(expression.strip(), condition, "eval")


# ----------------------------------------------------------------------------
# Value dump
# ----------------------------------------------------------------------------
def read_header(dump, scope):
    """Returns the time step in ps and {net name: id} of the scope's own scalars."""
    path = []
    ids = {}
    step_ps = None
    buffer = ""
    for line in dump:
        buffer += line
        if "$end" not in line and not line.strip().startswith("$enddefinitions"):
            continue
        words = buffer.split()
        buffer = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            step_ps = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and "/".join(path) == scope and words[2] == "1":
            ids[words[4].lstrip("\\")] = words[3]
        elif words[0] == "$enddefinitions":
            break
    if step_ps is None:
        sys.exit("the dump has no timescale")
    return step_ps, ids


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True, help="instance master pin net, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scope", required=True, help="scope of the design, such as tb/dut")
    parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("NAME", "FROM_NS", "TO_NS"),
                        help="a window of the dump; the table of window NAME goes to OUT_NAME.txt")
    parser.add_argument("--out", required=True, help="prefix of the tables")
    args = parser.parse_args()
    windows = {}
    for name, start, stop in args.window:
        if float(stop) <= float(start):
            sys.exit(f"window {name} is empty")
        windows[name] = (float(start), float(stop))

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))

    nets = defaultdict(dict)
    masters = {}
    for line in open(args.pins):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"{args.pins}: unparsed line: {line.rstrip()}")
        instance, master, pin, net = words
        nets[instance][pin] = net
        masters[instance] = master
    if not masters:
        sys.exit(f"{args.pins}: no macro")

    with open(args.dump) as dump:
        _, ids = read_header(dump, args.scope.replace(".", "/"))

    for master_pins in cells.values():
        for groups in master_pins.values():
            for condition, _, _ in groups:
                compile_condition(condition)

    # Each macro clock pin and the enables its conditions read
    sinks = []
    for instance, master in sorted(masters.items()):
        if master not in cells:
            sys.exit(f"no Liberty for {master}")
        for pin, groups in cells[master].items():
            enables = sorted({name for condition, _, _ in groups for name in condition_pins(condition)})
            codes = []
            for name in [pin] + enables:
                net = nets[instance].get(name)
                if net is None:
                    sys.exit(f"{instance}/{name} is not in the pin table")
                if net not in ids:
                    sys.exit(f"{instance}/{name}: net {net} is not in the dump")
                codes.append(ids[net])
            sinks.append((instance, master, pin, enables, codes[0], tuple(codes[1:])))

    # Clock ids shared by several pins are counted once for every enable set
    clocks = {}
    for _, _, _, _, clock, enables in sinks:
        clocks.setdefault((clock, enables), None)
    keyed = {}
    for index, (clock, enables) in enumerate(clocks):
        keyed[f"{clock}\0{index}"] = (clock, enables)
    by_clock = defaultdict(list)
    for key, (clock, enables) in keyed.items():
        by_clock[clock].append((key, enables))
    watched = set(by_clock) | {code for _, enables in clocks for code in enables}
    counts, high = count_states(args.dump, args.scope.replace(".", "/"), windows, by_clock, watched)

    status = 0
    for name, (start, stop) in windows.items():
        window_s = (stop - start) * 1e-9
        total_mw = 0.0
        shares_mw = 0.0
        with open(f"{args.out}_{name}.txt", "w") as out:
            out.write(f"# window {name} {start:.0f} {stop:.0f} ns\n")
            out.write("# instance pin rising falling unknown energy_pJ power_mW power_by_shares_mW\n")
            for instance, master, pin, enables, clock, enable_codes in sinks:
                key = next(key for key, codes in by_clock[clock] if codes == enable_codes)
                groups = [(condition, compile_condition(condition), rise, fall)
                          for condition, rise, fall in cells[master][pin]]
                rising = falling = unknown = 0
                energy = 0.0
                for (edge, state), number in counts[name][key].items():
                    if edge not in ("01", "10") or "x" in state or "z" in state:
                        unknown += number
                        continue
                    values = {pin_name: bit == "1" for pin_name, bit in zip(enables, state)}
                    held = [(rise, fall) for _, condition, rise, fall in groups if eval(condition, {}, values)]
                    if len(held) != 1:
                        sys.exit(f"{instance}/{pin}: {len(held)} conditions hold in state {values}")
                    rise, fall = held[0]
                    if edge == "01":
                        rising += number
                        energy += number * rise
                    else:
                        falling += number
                        energy += number * fall
                power_mw = energy * 1e-12 / window_s * 1e3

                # The same energy weighed as the power analysis does, by the
                # product of each enable's share of time at 1
                shares = {pin_name: high[name].get(code, 0.0) / (stop - start)
                          for pin_name, code in zip(enables, enable_codes)}
                by_shares = 0.0
                for condition, _, rise, fall in groups:
                    if "|" in condition or "(" in condition:
                        sys.exit(f"{instance}/{pin}: condition {condition} is not a product of pins")
                    weight = 1.0
                    for term in re.findall(r"!?\s*\w+", condition):
                        pin_name = term.lstrip("! ")
                        weight *= 1.0 - shares[pin_name] if term.startswith("!") else shares[pin_name]
                    by_shares += weight * (rising * rise + falling * fall)
                by_shares_mw = by_shares * 1e-12 / window_s * 1e3

                total_mw += power_mw
                shares_mw += by_shares_mw
                out.write(f"{instance} {pin} {rising} {falling} {unknown} {energy:.3f} {power_mw:.6f} "
                          f"{by_shares_mw:.6f}\n")
                if unknown:
                    print(f"{name}: {instance}/{pin}: {unknown} edges with an unknown clock or enable", file=sys.stderr)
                    status = 1
            out.write(f"# total_mW {total_mw:.6f}\n")
            out.write(f"# total_by_shares_mW {shares_mw:.6f}\n")
        print(f"{name}: {len(sinks)} macro clock pins, {total_mw:.3f} mW from {start:.0f} to {stop:.0f} ns "
              f"({shares_mw:.3f} mW by the product of shares)")
    sys.exit(status)


def count_states(dump_path, scope, windows, by_clock, watched):
    """For each window and each clock id, counts its edges by the state of
    its enables just before the edge."""
    counts = {name: defaultdict(lambda: defaultdict(int)) for name in windows}
    high = {name: defaultdict(float) for name in windows}
    since = {}
    with open(dump_path) as dump:
        step_ps, _ = read_header(dump, scope)
        bounds = {name: (start * 1000.0 / step_ps, stop * 1000.0 / step_ps) for name, (start, stop) in windows.items()}
        last = max(stop for _, stop in bounds.values())
        value = {}
        changes = []
        time = 0
        for line in dump:
            head = line[:1]
            if head == "#":
                if changes:
                    open_windows = [name for name, (start, stop) in bounds.items() if start <= time < stop]
                    if open_windows:
                        for code, new in changes:
                            if code not in by_clock:
                                continue
                            old = value.get(code, "x")
                            if old == new:
                                continue
                            for key, enables in by_clock[code]:
                                state = tuple(value.get(pin, "x") for pin in enables)
                                for name in open_windows:
                                    counts[name][key][(old + new, state)] += 1
                    for code, new in changes:
                        if value.get(code) == "1" and new != "1":
                            add_high(high, bounds, code, since[code], time, step_ps)
                        if new == "1" and value.get(code) != "1":
                            since[code] = time
                        value[code] = new
                    changes.clear()
                time = int(line[1:])
                if time >= last:
                    break
            elif head and head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watched:
                    changes.append((code, head.lower()))
        else:
            if time < last:
                sys.exit(f"{dump_path}: the dump ends before the last window does")
        for code, bit in value.items():
            if bit == "1":
                add_high(high, bounds, code, since[code], last, step_ps)
    return counts, high


def add_high(high, bounds, code, rise, fall, step_ps):
    """Adds the time in ns that a pin spent at 1 in each window."""
    for name, (start, stop) in bounds.items():
        overlap = min(fall, stop) - max(rise, start)
        if overlap > 0:
            high[name][code] += overlap * step_ps / 1000.0


if __name__ == "__main__":
    main()
