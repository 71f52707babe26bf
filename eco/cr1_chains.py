#!/usr/bin/env python3
# ============================================================================
# cr1_chains.py
# Scan chain record of the ECO from the 1.1 record
# ============================================================================
"""Apply the chain changes of a change request to the chain record of the
database it starts from, and stop when the chains fall out of balance."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) (\S+) (\S+)$")
ENTRY = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)$")
LOCKUP = re.compile(r"^lockup\s+(\S+)\s+(\S+)$")


def read_record(path):
    comments, chains, order = [], {}, []
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if text.startswith("#"):
            comments.append(text)
            continue
        if not text.strip():
            continue
        header, entry, lockup = HEADER.match(text), ENTRY.match(text), LOCKUP.match(text)
        if header:
            current = int(header.group(1))
            chains[current] = {"ports": header.group(3, 4), "cells": []}
            order.append(current)
        elif entry and current is not None:
            chains[current]["cells"].append((entry.group(2), entry.group(3)))
        elif lockup and current is not None:
            chains[current]["cells"].append(("lockup", lockup.group(1), lockup.group(2)))
        else:
            sys.exit(f"cr1_chains: {path}:{number}: unparsed line: {text}")
    return comments, chains, order


def position(chain, name, number):
    for index, cell in enumerate(chain["cells"]):
        if cell[0] != "lockup" and cell[0] == name:
            return index
    sys.exit(f"cr1_chains: line {number}: {name} is not on the chain")


def clock_of(chain, index):
    return chain["cells"][index][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("changes")
    parser.add_argument("out")
    args = parser.parse_args()

    comments, chains, order = read_record(args.record)
    for number, line in enumerate(open(args.changes), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "insert" and len(words) == 4:
            chain = chains[int(words[1])]
            index = position(chain, words[2], number)
            chain["cells"].insert(index + 1, (words[3], clock_of(chain, index)))
        elif words[0] == "move" and len(words) == 5:
            source, target = chains[int(words[1])], chains[int(words[2])]
            cell = source["cells"].pop(position(source, words[4], number))
            index = position(target, words[3], number)
            if clock_of(target, index) != cell[1]:
                sys.exit(f"cr1_chains: line {number}: {words[4]} would join a {clock_of(target, index)} section")
            target["cells"].insert(index + 1, cell)
        else:
            sys.exit(f"cr1_chains: {args.changes}:{number}: unparsed line: {line.strip()}")

    lengths = {name: sum(cell[0] != "lockup" for cell in chain["cells"]) for name, chain in chains.items()}
    if max(lengths.values()) - min(lengths.values()) > 1:
        sys.exit(f"cr1_chains: chains out of balance: {lengths}")

    with open(args.out, "w") as out:
        out.write(f"# Scan chains of dpd_adapt after CR-1, written by eco/cr1_chains.py from {args.record}\n")
        out.writelines(line + "\n" for line in comments[1:])
        for name in order:
            chain = chains[name]
            out.write(f"chain {name} {lengths[name]} {chain['ports'][0]} {chain['ports'][1]}\n")
            index = 0
            for cell in chain["cells"]:
                if cell[0] == "lockup":
                    out.write(f"lockup  {cell[1]}  {cell[2]}\n")
                    continue
                out.write(f"{index:6d}  {cell[0]}  {cell[1]}\n")
                index += 1
    print(f"cr1_chains: chain lengths {sorted(set(lengths.values()))}, written to {args.out}")


if __name__ == "__main__":
    main()
