#!/usr/bin/env python3
# ============================================================================
# edits.py
# Pin edits of PS-1 from a routed database
# ============================================================================
"""Write the edit table of PS-1 for one routed design.

PSTATUS bit 1 must read coef_stale OR clk_in_reset. The register's output is
followed through buffers to the one gate input whose fan-out reaches the D pin
of read_data[1] and no other register, and that input is moved to a new net
driven by an OR of the two, built from a spare NOR and inverter of the
nearest spare group with both free."""

import argparse
import re
import sys

STALE_REGISTER = "u_apb_registers.coef_stale$"
NOTICE_REGISTER = "u_domain_bridge.u_clk_notice_sync.stage2$"
READ_REGISTER = "u_apb_registers.read_data[1]$"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)|^RM_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def read_lef_outputs(path):
    """Output pins of every cell master in a LEF."""
    outputs = {}
    master = pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs[master] = set()
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    return outputs


def read_def(path):
    """Components with master and place, and nets with their pins."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[:1] == ["END"]:
            section = None
            words = words[2:]
        if words[:1] and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = (0, 0)
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                place = (int(words[index + 2]), int(words[index + 3]))
            components[name] = (words[2], place)
        elif section == "NETS":
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            nets[name] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed start design")
    parser.add_argument("--lef", required=True, help="cell LEF with pin directions")
    parser.add_argument("--release", required=True, help="release of the start design, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    components, nets = read_def(args.def_file)

    # Pin to net, and net drivers and loads
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def is_output(inst, pin):
        return inst == "PIN" or pin in outputs.get(components[inst][0], set())

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and not is_output(inst, pin)]

    def find_register(prefix):
        found = [name for name in components if name.startswith(prefix)]
        if len(found) != 1:
            sys.exit(f"edits: {len(found)} instances named {prefix}*")
        return found[0]

    def output_net(inst):
        master = components[inst][0]
        found = [pin_net[(inst, pin)] for pin in sorted(outputs.get(master, ())) if (inst, pin) in pin_net]
        if len(found) != 1:
            sys.exit(f"edits: {inst} drives {len(found)} nets")
        return found[0]

    # Loads of a register output through its buffers
    def logical_loads(net):
        found = []
        for inst, pin in loads(net):
            if BUFFER.match(components[inst][0]):
                found += logical_loads(output_net(inst))
            else:
                found.append((inst, pin, net))
        return found

    # Register pins that a gate input reaches
    def reach(inst, seen):
        ends = set()
        if SEQUENTIAL.match(components[inst][0]):
            return ends
        for load_inst, load_pin in loads(output_net(inst)):
            if SEQUENTIAL.match(components[load_inst][0]):
                ends.add((load_inst, load_pin))
            elif load_inst not in seen:
                seen.add(load_inst)
                ends |= reach(load_inst, seen)
        return ends

    stale = find_register(STALE_REGISTER)
    notice = find_register(NOTICE_REGISTER)
    read = find_register(READ_REGISTER)
    stale_net = output_net(stale)
    notice_net = output_net(notice)

    # The read path's input
    candidates = []
    for inst, pin, net in logical_loads(stale_net):
        if SEQUENTIAL.match(components[inst][0]):
            continue
        ends = reach(inst, {inst})
        if ends == {(read, "D")}:
            candidates.append((inst, pin, net))
    if len(candidates) != 1:
        sys.exit(f"edits: {len(candidates)} inputs of the coef_stale tree reach only {read}/D: {candidates}")
    sink, sink_pin, sink_net = candidates[0]

    # Nearest spare group with a free NOR and inverter
    def free(inst):
        master = components[inst][0]
        if any((inst, pin) in pin_net for pin in outputs.get(master, ())):
            return False
        return all(net.startswith("spare_g") for (name, pin), net in pin_net.items() if name == inst)

    groups = {}
    for name in components:
        match = re.match(r"^(spare_g\d+)_(nor|inv)(\d)$", name)
        if match and free(name):
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    sink_x, sink_y = components[sink][1]

    def distance(group):
        x, y = components[f"{group}_nor0" if f"{group}_nor0" in components else groups[group]["nor"][0]][1]
        return abs(x - sink_x) + abs(y - sink_y)

    usable = [group for group, cells in groups.items() if cells.get("nor") and cells.get("inv")]
    if not usable:
        sys.exit("edits: no spare group with a free NOR and inverter")
    group = min(usable, key=lambda name: (distance(name), name))
    nor = sorted(groups[group]["nor"])[0]
    inv = sorted(groups[group]["inv"])[0]

    def before(inst, pin):
        return pin_net.get((inst, pin), "-")

    # Table
    edits = [
        (nor, "A", before(nor, "A"), stale_net),
        (nor, "B", before(nor, "B"), notice_net),
        (nor, "Y", before(nor, "Y"), "eco_ps1_stale_n"),
        (inv, "A", before(inv, "A"), "eco_ps1_stale_n"),
        (inv, "Y", before(inv, "Y"), "eco_ps1_stale_read"),
        (sink, sink_pin, sink_net, "eco_ps1_stale_read"),
    ]
    with open(args.out, "w") as table:
        table.write("# " + "=" * 76 + "\n")
        table.write(f"# {args.out.split('/')[-1]}\n")
        table.write(f"# Pin edits of PS-1 on the {args.release} database\n")
        table.write("# " + "=" * 76 + "\n")
        table.write("# Generated by ps1/edits.py from the routed start design. One pin a line:\n")
        table.write("# instance, pin, its net before, its net after.\n")
        table.write(f"# PSTATUS bit 1 = coef_stale ({stale_net}) | clk_in_reset ({notice_net}),\n")
        table.write(f"# into {sink}/{sink_pin}, whose fan-out reaches only {read}/D.\n")
        table.write(f"# Spare group {group}, {distance(group) / 1000:.1f} um from {sink}.\n\n")
        for inst, pin, old, new in edits:
            table.write(f"{inst:<34} {pin:<8} {old:<28} {new}\n")
    print(f"edits: {sink}/{sink_pin} on {sink_net}, spares {nor} and {inv}, written to {args.out}")


if __name__ == "__main__":
    main()
