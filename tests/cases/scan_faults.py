#!/usr/bin/env python3
# ============================================================================
# scan_faults.py
# Faulty copies of a stitched netlist and its chain list
# ============================================================================
# swap:  the scan inputs of chain 2 position 100 and chain 5 position 300 are
#        exchanged in a copy of the netlist
# short: the last flop of chain 3 is dropped from a copy of the chain list
# order: positions 10 and 11 of chain 0 are exchanged in a copy of the list

import re
import sys
from pathlib import Path

SWAPPED = ((2, 100), (5, 300))
SHORTENED = 3
REORDERED = (0, 10)


def chain_members(chains_text):
    members = {}
    chain = None
    for line in chains_text.splitlines():
        fields = line.split()
        if line.startswith("chain "):
            chain = int(fields[1])
            members[chain] = []
        elif chain is not None and fields and fields[0].isdigit():
            members[chain].append(fields[1])
    return members


def scan_input(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"scan_faults: {name} not found in the netlist")
    end = text.index(");", start)
    match = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\)", text[start:end])
    if not match:
        sys.exit(f"scan_faults: {name} has no scan input")
    return start + match.start(1), start + match.end(1), match.group(1)


def swap(netlist, chains, target):
    text = Path(netlist).read_text()
    members = chain_members(Path(chains).read_text())
    (first_chain, first_position), (second_chain, second_position) = SWAPPED
    first = scan_input(text, members[first_chain][first_position])
    second = scan_input(text, members[second_chain][second_position])
    low, high = sorted((first, second))
    text = text[:low[0]] + high[2] + text[low[1]:high[0]] + low[2] + text[high[1]:]
    Path(target).write_text(text)


def short(chains, target):
    lines = Path(chains).read_text().splitlines()
    header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {SHORTENED} "))
    last = header
    while last + 1 < len(lines) and not lines[last + 1].startswith("chain "):
        last += 1
    fields = lines[header].split()
    fields[2] = str(int(fields[2]) - 1)
    lines[header] = " ".join(fields)
    del lines[last]
    Path(target).write_text("\n".join(lines) + "\n")


def order(chains, target):
    lines = Path(chains).read_text().splitlines()
    chain, position = REORDERED
    header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    first, second = header + 1 + position, header + 2 + position
    first_fields, second_fields = lines[first].split(), lines[second].split()
    if first_fields[0] != str(position) or second_fields[0] != str(position + 1):
        sys.exit(f"scan_faults: chain {chain} has no flops at positions {position} and {position + 1}")
    lines[first] = f"{position:>6}  {second_fields[1]}  {second_fields[2]}"
    lines[second] = f"{position + 1:>6}  {first_fields[1]}  {first_fields[2]}"
    Path(target).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "swap":
        swap(*sys.argv[2:5])
    elif len(sys.argv) == 4 and sys.argv[1] == "short":
        short(*sys.argv[2:4])
    elif len(sys.argv) == 4 and sys.argv[1] == "order":
        order(*sys.argv[2:4])
    else:
        sys.exit("usage: scan_faults.py swap NETLIST CHAINS TARGET | short CHAINS TARGET | order CHAINS TARGET")
