#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell groups of the routed block
# ============================================================================

import argparse
import re
import sys

from check_result import Result

# Cells of one group by role (design review, LR-5)
MIX = {
    "inv": ("sg13g2_inv_1", 2),
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "aoi": ("sg13g2_a21oi_1", 1),
    "oai": ("sg13g2_o21ai_1", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "flop": ("sg13g2_sdfrbpq_1", 2),
}
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
MAX_DISTANCE = 150.0

NAME = re.compile(r"^spare_g(\d{2,})_(inv|nand|nor|aoi|oai|mux|xor|buf|flop|tie)(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d{2,})_low(\d+)$")
NUMBER = r"-?\d+\.\d+"
TABLE_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d{2,})\s+(%s)\s+(%s)(?:\s+(\S+))?$" % (NUMBER, NUMBER))
SPARE_ROW = re.compile(r"^spare (\S+) (\S+) (%s) (%s) (%s) (%s) ([01])$" % ((NUMBER,) * 4))
PIN_ROW = re.compile(r"^pin (\S+) (\S+) (input|output|inout) (\S+)$")
NET_ROW = re.compile(r"^net (\S+)((?: \S+)+)$")
LOGIC_ROW = re.compile(r"^logic (\S+) (\S+) (%s) (%s) (%s) (%s)$" % ((NUMBER,) * 4))
CLOCK_ROW = re.compile(r"^clock (\S+)$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def lines(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield number, text


def read_table(path):
    rows = {}
    for number, text in lines(path):
        match = TABLE_ROW.match(text)
        if not match:
            raise ValueError("%s line %d unread: %s" % (path, number, text[:80]))
        name, cell, group, x, y, used = match.groups()
        if name in rows:
            raise ValueError("%s line %d: %s repeated" % (path, number, name))
        rows[name] = {"cell": cell, "group": group, "x": float(x), "y": float(y),
                      "used": None if used in (None, "-") else used}
    if not rows:
        raise ValueError("%s lists no spare" % path)
    return rows


def read_facts(path):
    facts = {"spare": {}, "pin": {}, "net": {}, "logic": {}, "clock": set()}
    for number, text in lines(path):
        match = SPARE_ROW.match(text)
        if match:
            name, cell, x, y, width, height, touch = match.groups()
            facts["spare"][name] = {"cell": cell, "x": float(x), "y": float(y),
                                    "area": float(width) * float(height), "dont_touch": touch == "1"}
            continue
        match = PIN_ROW.match(text)
        if match:
            inst, pin, direction, net = match.groups()
            facts["pin"][(inst, pin)] = (direction, None if net == "-" else net)
            continue
        match = NET_ROW.match(text)
        if match:
            facts["net"][match.group(1)] = match.group(2).split()
            continue
        match = LOGIC_ROW.match(text)
        if match:
            name, cell, x, y, width, height = match.groups()
            facts["logic"][name] = (float(x), float(y), float(width) * float(height))
            continue
        match = CLOCK_ROW.match(text)
        if match:
            facts["clock"].add(match.group(1))
            continue
        raise ValueError("%s line %d unread: %s" % (path, number, text[:80]))
    for kind in ("spare", "pin", "logic", "clock"):
        if not facts[kind]:
            raise ValueError("%s holds no %s lines" % (path, kind))
    return facts


def read_used(path):
    """Spare instances that a change's edit table names in its first column."""
    used = set()
    for number, text in lines(path):
        name = text.split()[0]
        if NAME.match(name):
            used.add(name)
    if not used:
        raise ValueError("%s names no spare" % path)
    return used


def read_chain_cells(path):
    cells = set()
    for number, text in lines(path):
        words = text.split()
        if words[0] == "chain" and len(words) == 5:
            continue
        if len(words) != 3:
            raise ValueError("%s line %d unread: %s" % (path, number, text[:80]))
        cells.add(words[1].replace("\\", ""))
    if not cells:
        raise ValueError("%s lists no chain cell" % path)
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def group_members(result, table, facts):
    groups = {}
    strangers = []
    for name, row in table.items():
        match = NAME.match(name)
        if not match or match.group(1) != row["group"]:
            strangers.append(name)
            continue
        groups.setdefault(match.group(1), []).append((name, match.group(2), row["cell"]))
    result.expect(not strangers, "names", "%d table rows outside the pattern spare_gNN_ROLEk of their group %s"
                  % (len(strangers), strangers[:5]))
    indices = sorted(int(group) for group in groups)
    gaps = sorted(set(range(len(indices))) - set(indices))
    result.expect(indices == list(range(len(indices))), "group indices",
                  "%d groups, numbered %s to %s, missing %s"
                  % (len(indices), indices[0] if indices else "-", indices[-1] if indices else "-", gaps[:10]))
    result.expect(set(table) == set(facts["spare"]), "table against facts",
                  "%d in the table only, %d in the facts only"
                  % (len(set(table) - set(facts["spare"])), len(set(facts["spare"]) - set(table))))
    return groups


def check_mix(result, groups, facts):
    wrong = []
    totals = {}
    for group, members in sorted(groups.items()):
        counts = {}
        inputs = 0
        for name, role, cell in members:
            counts[(role, cell)] = counts.get((role, cell), 0) + 1
            totals[cell] = totals.get(cell, 0) + 1
            if role != "tie":
                inputs += sum(1 for (inst, pin), (direction, net) in facts["pin"].items()
                              if inst == name and direction == "input")
        expected = {(role, cell): count for role, (cell, count) in MIX.items()}
        ties = counts.pop(("tie", TIE_CELL), 0)
        if counts != expected or ties < -(-inputs // TIE_FANOUT):
            wrong.append("g%s %s ties %d for %d inputs" % (group, sorted(counts.items()), ties, inputs))
    result.expect(not wrong, "group mix", "%d of %d groups off the mix %s"
                  % (len(wrong), len(groups), wrong[:2]))
    for cell, count in sorted(totals.items()):
        result.total("%-18s %6d" % (cell, count))
    result.total("%-18s %6d" % ("spare cells", sum(totals.values())))


def check_distance(result, groups, table, facts):
    centres = {}
    for group, members in groups.items():
        xs = [table[name]["x"] for name, role, cell in members]
        ys = [table[name]["y"] for name, role, cell in members]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
    worst = (-1.0, "-", "-")
    far = 0
    for name, (x, y, area) in facts["logic"].items():
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        worst = max(worst, (distance, name, group))
        far += distance > MAX_DISTANCE
    result.expect(worst[0] <= MAX_DISTANCE and far == 0, "distance",
                  "%d of %d logic cells beyond %.0f um of a group; worst %.1f um, %s to group %s"
                  % (far, len(facts["logic"]), MAX_DISTANCE, worst[0], worst[1], worst[2]))


def check_pins(result, facts, used):
    spares = facts["spare"]
    unknown = [name for name in spares if not NAME.match(name)]
    loose = []
    loaded = []
    bad_ties = []
    for (inst, pin), (direction, net) in sorted(facts["pin"].items()):
        match = NAME.match(inst)
        if inst not in spares or not match:
            unknown.append(inst)
            continue
        group, role = match.group(1), match.group(2)
        if inst in used:
            continue
        if role == "tie":
            tie_match = TIE_NET.match(net or "")
            if direction != "output" or not tie_match or tie_match.group(1) != group:
                bad_ties.append("%s/%s on %s" % (inst, pin, net))
            continue
        if direction == "output":
            if net is not None:
                loaded.append("%s/%s on %s" % (inst, pin, net))
            continue
        tie_match = TIE_NET.match(net or "")
        members = facts["net"].get(net, [])
        drivers = [member for member in members if member.endswith("/" + TIE_PIN)
                   and spares.get(member.split("/")[0], {}).get("cell") == TIE_CELL
                   and member.startswith("spare_g%s_tie" % group)]
        if not tie_match or tie_match.group(1) != group or len(drivers) != 1:
            loose.append("%s/%s on %s" % (inst, pin, net))
    result.expect(not unknown, "spare pins", "%d pins of unknown instances %s" % (len(unknown), unknown[:5]))
    result.expect(not loose, "inputs tied", "%d spare inputs not on a tie net of their group driven by its tie cell %s"
                  % (len(loose), loose[:5]))
    result.expect(not loaded, "outputs open", "%d spare outputs connected %s" % (len(loaded), loaded[:5]))
    result.expect(not bad_ties, "tie outputs", "%d tie cells not driving a tie net of their group %s"
                  % (len(bad_ties), bad_ties[:5]))

    heavy = []
    foreign = []
    for net, members in facts["net"].items():
        if not TIE_NET.match(net):
            continue
        group = TIE_NET.match(net).group(1)
        loads = [member for member in members if not member.endswith("/" + TIE_PIN)]
        if len(loads) > TIE_FANOUT:
            heavy.append("%s (%d)" % (net, len(loads)))
        if any(not member.startswith("spare_g%s_" % group) for member in members):
            foreign.append(net)
    result.expect(not heavy, "tie fanout", "%d tie nets over %d loads %s" % (len(heavy), TIE_FANOUT, heavy[:5]))
    result.expect(not foreign, "tie nets own", "%d tie nets reaching outside their group %s"
                  % (len(foreign), foreign[:5]))


def check_used(result, table, facts, used, listed):
    """Spares that a change uses: marked in the table as its edit table names
    them, and each wired off its group's tie nets."""
    marked = {name for name, row in table.items() if row["used"]}
    result.expect(marked == listed, "used marks", "%d marked, %d named by the change; marked only %s, named only %s"
                  % (len(marked), len(listed), sorted(marked - listed)[:5], sorted(listed - marked)[:5]))
    idle = []
    for name in sorted(used):
        group = NAME.match(name).group(1)
        pins = [(direction, net) for (inst, pin), (direction, net) in facts["pin"].items() if inst == name]
        wired = any(net is not None for direction, net in pins if direction == "output") or any(
            not (TIE_NET.match(net or "") and TIE_NET.match(net).group(1) == group)
            for direction, net in pins if direction == "input")
        if not wired:
            idle.append(name)
    result.expect(not idle, "used wired", "%d of %d used spares still tied and open %s"
                  % (len(idle), len(used), idle[:5]))
    result.total("%-18s %6d" % ("spares used", len(used)))


def check_isolation(result, facts, chain_cells, used):
    chained = sorted(name for name in facts["spare"] if name in chain_cells and name not in used)
    result.expect(not chained, "scan chains", "%d spares on a scan chain %s" % (len(chained), chained[:5]))
    clocked = sorted("%s/%s" % key for key, (direction, net) in facts["pin"].items()
                     if net in facts["clock"] and key[0] not in used)
    result.expect(not clocked, "clock nets", "%d spare pins on %d clock nets %s"
                  % (len(clocked), len(facts["clock"]), clocked[:5]))
    loose = sorted(name for name, spare in facts["spare"].items() if not spare["dont_touch"])
    result.expect(not loose, "dont_touch", "%d of %d spares without dont_touch %s"
                  % (len(loose), len(facts["spare"]), loose[:5]))


def report_area(result, facts, groups):
    spare_area = sum(spare["area"] for spare in facts["spare"].values())
    logic_area = sum(area for x, y, area in facts["logic"].values())
    result.total("%-18s %6d" % ("groups", len(groups)))
    result.total("%-18s %12.1f um2" % ("spare area", spare_area))
    result.total("%-18s %12.1f um2" % ("logic cell area", logic_area))
    result.total("%-18s %12.2f %%" % ("spare share", 100.0 * spare_area / logic_area))


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of the routed block")
    parser.add_argument("table", help="spare table of the views")
    parser.add_argument("facts", help="connection facts written beside the table")
    parser.add_argument("--chains", required=True, help="chain record of the stitching stage")
    parser.add_argument("--used", action="append", help="edit table of a change wired from spares, once a change")
    args = parser.parse_args()

    table = read_table(args.table)
    facts = read_facts(args.facts)
    chain_cells = read_chain_cells(args.chains)
    listed = set().union(*(read_used(path) for path in args.used)) if args.used else set()
    used = {name for name, row in table.items() if row["used"]} | listed

    result = Result()
    groups = group_members(result, table, facts)
    check_mix(result, groups, facts)
    check_distance(result, groups, table, facts)
    check_pins(result, facts, used)
    if args.used:
        check_used(result, table, facts, used, listed)
    else:
        result.expect(not used, "used marks", "%d spares marked used with no edit table given" % len(used))
    check_isolation(result, facts, chain_cells, used)
    report_area(result, facts, groups)

    for line in result.lines:
        print(line)
    print("check_spares: %s, %d failed" % ("FAIL" if result.failed else "PASS", result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  check could not run: %s" % error)
        sys.exit(2)
