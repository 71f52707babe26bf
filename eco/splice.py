#!/usr/bin/env python3
# ============================================================================
# splice.py
# Routed wires of the changed nets into the edited DEF
# ============================================================================
"""Replace the NETS entries of the listed nets in the edited DEF with those
of the ECO route, and keep every other line of the edited DEF as it is."""

import argparse
import sys


def net_entries(path, wanted):
    """Entries of the wanted nets, by name, from the NETS section of a DEF."""
    entries = {}
    current = None
    in_nets = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[:1] == ["-"]:
                current = words[1] if words[1] in wanted else None
                if current is not None:
                    entries[current] = []
            if current is not None:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries


def pin_count(lines):
    return "".join(lines).split("+")[0].count("(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    routed = net_entries(args.routed, wanted)
    edited = net_entries(args.edited, wanted)
    errors = []
    for name in sorted(wanted):
        if name not in routed or name not in edited:
            errors.append(f"{name} missing from {'the route' if name not in routed else 'the edited DEF'}")
            continue
        if pin_count(routed[name]) != pin_count(edited[name]):
            errors.append(f"{name} has {pin_count(routed[name])} pins in the route, {pin_count(edited[name])} edited")
        if pin_count(routed[name]) >= 2 and not any("ROUTED" in line for line in routed[name]):
            errors.append(f"{name} is left unrouted")
    if errors:
        sys.exit("splice: " + "; ".join(errors))

    # Copy the edited DEF, with each changed entry taken from the route
    replaced = 0
    current = None
    in_nets = False
    with open(args.edited) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets and words[:1] == ["-"] and words[1] in wanted:
                current = words[1]
                out.writelines(routed[current])
                replaced += 1
            if current is not None:
                if line.rstrip().endswith(";"):
                    current = None
                continue
            out.write(line)
    if replaced != len(wanted):
        sys.exit(f"splice: {replaced} entries replaced, {len(wanted)} listed")
    print(f"splice: {replaced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
