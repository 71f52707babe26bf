#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py
# Pin order table against the documented order
# ============================================================================

import argparse
import re
import sys

from check_result import Result

# Ports, direction and width (interface specification, section 1)
PORTS = [
    ("clk", "input", 1),
    ("rst_n", "input", 1),
    ("pclk", "input", 1),
    ("presetn", "input", 1),
    ("cap_data", "input", 544),
    ("cap_valid", "input", 1),
    ("cap_trigger", "input", 1),
    ("coef_data", "output", 32),
    ("coef_valid", "output", 1),
    ("coef_first", "output", 1),
    ("coef_last", "output", 1),
    ("coef_ready", "input", 1),
    ("paddr", "input", 16),
    ("psel", "input", 1),
    ("penable", "input", 1),
    ("pwrite", "input", 1),
    ("pwdata", "input", 32),
    ("prdata", "output", 32),
    ("pready", "output", 1),
    ("pslverr", "output", 1),
    ("test_mode", "input", 1),
    ("scan_en", "input", 1),
    ("scan_in", "input", 8),
    ("scan_out", "output", 8),
]

# Fields of a module's 64 capture bits, with the lowest bit of each
# (interface specification, section 2)
MODULE_FIELDS = [("drive I", 0), ("drive Q", 16), ("output I", 32), ("output Q", 48)]
MODULES = 8
FIELD_BITS = 16
COMBINED_LOW = 512

# Pin layers (specification, section 9.1, and integration notes, section 2)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
EDGE_LAYER = {"north": "Metal4", "west": "Metal3"}
WEST_PITCH = 2.1

# Supply taps per rail and edge (specification, section 10), and their
# centres in um (integration notes, section 6)
TAP_LAYER = "TopMetal2"
TAPS_PER_EDGE = {"west": 2, "east": 2, "south": 1, "north": 0}
TAP_CENTRES = {
    "VDD": [(5.00, 1428.36), (5.00, 974.76), (2295.64, 1428.36), (2295.64, 974.76), (1124.66, 3.23)],
    "VSS": [(5.00, 1443.36), (5.00, 989.76), (2295.64, 1443.36), (2295.64, 989.76), (1139.66, 5.00)],
}
TAP_TOLERANCE = 0.005

EDGES = ["north", "west", "south", "east"]
DIRECTIONS = {"input", "output", "inout"}


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(width)]


# ----------------------------------------------------------------------------
# Documented order
# ----------------------------------------------------------------------------
# North edge, west to east (specification, section 9.1): modules 0 to 7,
# each drive then output, I then Q, least significant bit first, at the bit
# positions of the interface specification, section 2; then the combined
# output with I in the low half, cap_valid, cap_trigger and the coefficient
# link in the order that section 9.1 lists.
def north_order():
    names = []
    for module in range(MODULES):
        for field, low in MODULE_FIELDS:
            names += ["cap_data[%d]" % (64 * module + low + bit) for bit in range(FIELD_BITS)]
    names += ["cap_data[%d]" % (COMBINED_LOW + bit) for bit in range(2 * FIELD_BITS)]
    names += ["cap_valid", "cap_trigger"]
    names += bits("coef_data", 32)
    names += ["coef_valid", "coef_first", "coef_last", "coef_ready"]
    return names


# West edge (specification, section 9.1, for the edge alone). The order
# north to south, in two groups at the heights of the lane and bridge
# channels, is that of the integration notes, section 2.
def west_groups():
    lane = ["clk", "rst_n", "test_mode", "scan_en"] + bits("scan_in", 8) + bits("scan_out", 8)
    bridge = ["pclk", "presetn", "psel", "penable", "pwrite"]
    bridge += bits("paddr", 16) + bits("pwdata", 32) + bits("prdata", 32) + ["pready", "pslverr"]
    return [("CB", lane), ("CH2", bridge)]


# ----------------------------------------------------------------------------
# Table reader
# ----------------------------------------------------------------------------
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")


def read_table(path):
    sections = {}
    section = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "section" and len(words) == 2:
                if words[1] in sections:
                    raise ValueError("line %d: section %s repeated" % (number, words[1]))
                section = words[1]
                sections[section] = []
                continue
            match = ROW.match(text)
            if section is None or not match or match.group(3) not in DIRECTIONS:
                raise ValueError("line %d unread: %s" % (number, text[:80]))
            index, name, direction, edge, layer, x, y = match.groups()
            sections[section].append({"index": int(index), "name": name, "direction": direction, "edge": edge,
                                      "layer": layer, "x": float(x), "y": float(y), "line": number})
    for wanted in ("signal", "supply"):
        if wanted not in sections:
            raise ValueError("%s has no section %s" % (path, wanted))
    return sections


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def along(row):
    return row["x"] if row["edge"] in ("north", "south") else -row["y"]


def by_edge(rows):
    edges = {}
    for row in rows:
        edges.setdefault(row["edge"], []).append(row)
    return edges


def check_indices(result, section, rows):
    broken = []
    for edge, on_edge in by_edge(rows).items():
        for position, row in enumerate(on_edge):
            if row["index"] != position or (position > 0 and along(row) <= along(on_edge[position - 1])):
                broken.append("%s (line %d)" % (row["name"], row["line"]))
    result.expect(not broken, "%s index" % section, "%d rows whose index or position breaks the order along their "
                  "edge %s" % (len(broken), broken[:5]))


def check_ports(result, rows):
    expected = {}
    for name, direction, width in PORTS:
        for bit in bits(name, width):
            expected[bit] = direction
    counts = {}
    for row in rows:
        counts[row["name"]] = counts.get(row["name"], 0) + 1
    missing = sorted(name for name in expected if name not in counts)
    repeated = sorted(name for name, count in counts.items() if count > 1)
    unknown = sorted(name for name in counts if name not in expected)
    result.expect(not missing and not repeated and not unknown, "ports",
                  "%d rows for %d port bits, missing %d %s, repeated %d %s, not a port %d %s"
                  % (len(rows), len(expected), len(missing), missing[:5], len(repeated), repeated[:5],
                     len(unknown), unknown[:5]))
    wrong = ["%s %s" % (row["name"], row["direction"]) for row in rows
             if row["name"] in expected and row["direction"] != expected[row["name"]]]
    result.expect(not wrong, "directions", "%d pins against the interface specification, section 1 %s"
                  % (len(wrong), wrong[:5]))


def check_sequence(result, edge, rows, expected):
    actual = [row["name"] for row in rows if row["edge"] == edge]
    placed = set(actual)
    off_edge = [name for name in expected if name not in placed]
    result.expect(not off_edge, "%s edge" % edge, "%d of %d pins not on the %s edge %s"
                  % (len(off_edge), len(expected), edge, off_edge[:5]))
    listed = set(expected)
    strangers = [name for name in actual if name not in listed]
    result.expect(not strangers, "%s strangers" % edge, "%d pins on the %s edge that belong elsewhere %s"
                  % (len(strangers), edge, strangers[:5]))
    wrong = ["index %d: %s where %s is expected" % (index, name, want)
             for index, (name, want) in enumerate(zip(actual, expected)) if name != want]
    if len(actual) != len(expected):
        wrong.append("%d pins where %d are expected" % (len(actual), len(expected)))
    result.expect(not wrong, "%s order" % edge, "%d places differ from the documented order%s"
                  % (len(wrong), "; " + "; ".join(wrong[:6]) if wrong else ""))


def check_layers(result, rows):
    outside = ["%s on %s" % (row["name"], row["layer"]) for row in rows if row["layer"] not in SIGNAL_LAYERS]
    result.expect(not outside, "signal layers", "%d pins outside %s to %s %s"
                  % (len(outside), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], outside[:5]))
    for edge, layer in EDGE_LAYER.items():
        wrong = ["%s on %s" % (row["name"], row["layer"]) for row in rows
                 if row["edge"] == edge and row["layer"] != layer]
        result.expect(not wrong, "%s layer" % edge, "%d pins not on %s %s" % (len(wrong), layer, wrong[:5]))


def check_west_pitch(result, rows):
    west = {row["name"]: row for row in rows if row["edge"] == "west"}
    for channel, names in west_groups():
        present = [west[name] for name in names if name in west]
        steps = ["%s %.3f" % (present[index + 1]["name"], present[index]["y"] - present[index + 1]["y"])
                 for index in range(len(present) - 1)
                 if abs(present[index]["y"] - present[index + 1]["y"] - WEST_PITCH) > 0.0005]
        result.expect(not steps and len(present) == len(names), "west pitch %s" % channel,
                      "%d of %d pins, %d steps other than %.1f um %s"
                      % (len(present), len(names), len(steps), WEST_PITCH, steps[:5]))


def read_tap_centres(path):
    centres = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in TAP_CENTRES:
            raise ValueError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        centres.setdefault(words[0], []).append((float(words[1]), float(words[2])))
    if sorted(centres) != sorted(TAP_CENTRES):
        raise ValueError("%s lists taps of %s, not of %s" % (path, sorted(centres), sorted(TAP_CENTRES)))
    return centres


def check_taps(result, rows, tap_centres):
    for net, centres in tap_centres.items():
        taps = [row for row in rows if row["name"] == net]
        counts = {edge: sum(1 for row in taps if row["edge"] == edge) for edge in TAPS_PER_EDGE}
        layers = sorted({row["layer"] for row in taps})
        result.expect(len(taps) == sum(TAPS_PER_EDGE.values()) and counts == TAPS_PER_EDGE
                      and layers == [TAP_LAYER], "taps %s" % net, "%d taps %s on %s, planned %s on %s"
                      % (len(taps), counts, layers, TAPS_PER_EDGE, TAP_LAYER))
        unmatched = ["%.3f, %.3f" % (row["x"], row["y"]) for row in taps
                     if not any(abs(row["x"] - x) <= TAP_TOLERANCE and abs(row["y"] - y) <= TAP_TOLERANCE
                                for x, y in centres)]
        result.expect(not unmatched and len(taps) == len(centres), "tap centres %s" % net,
                      "%d of %d taps away from the listed centres %s" % (len(unmatched), len(taps), unmatched))
    others = sorted({row["name"] for row in rows if row["name"] not in tap_centres})
    result.expect(not others, "supply nets", "taps of other nets %s" % others)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order check")
    parser.add_argument("table", help="pin order table of the routed block")
    parser.add_argument("--tap-centres", help="tap centres of another outline, a net and x and y in um a line")
    args = parser.parse_args()
    tap_centres = read_tap_centres(args.tap_centres) if args.tap_centres else TAP_CENTRES

    sections = read_table(args.table)
    signal = sections["signal"]
    supply = sections["supply"]
    result = Result()

    check_indices(result, "signal", signal)
    check_indices(result, "supply", supply)
    check_ports(result, signal)
    check_sequence(result, "north", signal, north_order())
    check_sequence(result, "west", signal, [name for channel, names in west_groups() for name in names])
    other = ["%s on %s" % (row["name"], row["edge"]) for row in signal if row["edge"] not in ("north", "west")]
    result.expect(not other, "other edges", "%d signal pins off the north and west edges %s" % (len(other), other[:5]))
    check_layers(result, signal)
    check_west_pitch(result, signal)
    check_taps(result, supply, tap_centres)

    result.note("Not fixed by the documents, so not checked: the spacing and x positions of the north pins, and "
                "the heights of the two west groups.")
    result.note("The specification places modules 0 to 3 over the west macro column, modules 4 to 7 over the east "
                "one and the rest over the east logic column. The table holds no macro positions, so this is not "
                "checked here.")
    result.note("The specification fixes only the edge of the west pins. Their order is that of the integration "
                "notes, section 2.")

    for line in result.lines:
        print(line)
    return result.finish("check_pin_order", args.table)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print("FAIL  check could not run: %s" % error)
        print("check_pin_order: FAIL, the table could not be read")
        sys.exit(2)
