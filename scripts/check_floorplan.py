#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed design
# ============================================================================

import argparse
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHAIN_COUNT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
TAP_LAYER = "TopMetal2"
TAPS_PER_EDGE = {"west": 2, "east": 2, "south": 1, "north": 0}
MACRO_MASTERS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCAN_OUT_GATE = re.compile(r"^sg13g2_and2_")
SPARE_FLOP = re.compile(r"^spare_g\d{2,}_flop\d+$")
FIRST_STAGE = re.compile(r"(^|[./])stage1($|[$_.\[])")

# Macro plan: leaf name, master, orientation (DEF N is R0, FS is MX)
MACRO_PLAN = [
    ("cap_module0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("cap_module4", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("cap_module1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("cap_module5", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("cap_combined", "RM_IHPSG13_1P_256x32_c2_bm_bist", "N"),
    ("cap_module2", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("cap_module6", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("cap_module3", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("cap_module7", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("equation_module0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("equation_module1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("equation_combiner", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("coefficients", "RM_IHPSG13_2P_256x32_c2_bm_bist", "N"),
]


def north_order():
    names = ["cap_data[%d]" % bit for bit in range(544)]
    names += ["cap_valid", "cap_trigger"]
    names += ["coef_data[%d]" % bit for bit in range(32)]
    names += ["coef_valid", "coef_first", "coef_last", "coef_ready"]
    return names


def west_order():
    names = ["clk", "rst_n", "test_mode", "scan_en"]
    names += ["scan_in[%d]" % bit for bit in range(8)]
    names += ["scan_out[%d]" % bit for bit in range(8)]
    names += ["pclk", "presetn", "psel", "penable", "pwrite"]
    names += ["paddr[%d]" % bit for bit in range(16)]
    names += ["pwdata[%d]" % bit for bit in range(32)]
    names += ["prdata[%d]" % bit for bit in range(32)]
    names += ["pready", "pslverr"]
    return names


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def statements(path, section):
    """Yield the statements of one DEF section, each as one string."""
    inside = False
    pending = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            pending.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(pending)
                pending = []
    if not inside:
        raise ValueError("%s has no %s section" % (path, section))


def read_header(path):
    units = None
    die = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    return units, die


def read_components(path):
    components = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise ValueError("unread component line: %s" % statement[:80])
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        components[plain(name)] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    return components


def read_pins(path):
    pins = {}
    for statement in statements(path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise ValueError("unread pin line: %s" % statement[:80])
        name = plain(match.group(1))
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *box in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          port):
                shapes.append((layer, place_box(tuple(int(value) for value in box), px, py, orient)))
        pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "shapes": []})
        pins[name]["shapes"].extend(shapes)
    return pins


def place_box(box, px, py, orient):
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    turn = turns[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [corner[0] + px for corner in corners]
    ys = [corner[1] + py for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_nets(path):
    """Map each (instance, pin) to its net, and each net to its pins."""
    pin_net = {}
    net_pins = {}
    for statement in statements(path, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise ValueError("unread net line: %s" % statement[:80])
        net = plain(match.group(1))
        head = statement.split(" + ")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pin_net[(plain(inst), plain(pin))] = net
            net_pins.setdefault(net, []).append((plain(inst), plain(pin)))
    return pin_net, net_pins


def read_special_layers(path):
    layers = {}
    for statement in statements(path, "SPECIALNETS"):
        net = re.match(r"- (\S+)", statement).group(1)
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (.*?)(?= NEW | ;|$)", statement):
            # A via placement has width 0 and names a via after the point, and
            # the metal that fills a via stack's landings to the minimum area
            # is no strap
            if width == "0" or "SHAPE DRCFILL" in rest:
                continue
            layers.setdefault(net, set()).add(layer)
    return layers


def read_blockages(path):
    blockages = []
    try:
        for statement in statements(path, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append({"soft": "SOFT" in statement, "box": tuple(int(value) for value in box)})
    except ValueError:
        pass
    return blockages


def read_rows(path):
    boxes = []
    sizes = {}
    with open(path) as text:
        for line in text:
            if not line.startswith("ROW "):
                continue
            words = line.split()
            site, x, y = words[2], int(words[3]), int(words[4])
            match = re.search(r"DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            boxes.append((site, x, y, count_x, count_y, step_x, step_y))
    return boxes


def read_settings(path):
    settings = {}
    with open(path) as text:
        content = text.read()
    for line in content.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    plans = re.findall(r"^set macro_plan \{\n(.*?)^\}", content, re.M | re.S)
    if plans:
        words = plans[-1].split()
        if len(words) % 5:
            raise ValueError("macro_plan in %s is not in fives" % path)
        orients = {"R0": "N", "MX": "FS"}
        settings["macro_plan"] = [(words[i], words[i + 1], orients[words[i + 4]]) for i in range(0, len(words), 5)]
    return settings


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "length": int(words[2]), "scan_in": words[3],
                               "scan_out": words[4], "cells": []})
            elif words[0] == "lockup":
                chains[-1]["cells"].append(("lockup", plain(words[1]), words[2]))
            elif words[0].isdigit():
                chains[-1]["cells"].append(("flop", plain(words[1]), words[2]))
            else:
                raise ValueError("unread chain line: %s" % line.strip())
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        if condition:
            self.passes.append("%s: %s" % (name, detail))
        else:
            self.failures.append("%s: %s" % (name, detail))


def find_macro(components, leaf, master):
    stem, index = re.match(r"^(.*?)(\d*)$", leaf).groups()
    part = re.escape(stem)
    if index:
        part += r"(_?%s|\\?\[%s\\?\])" % (index, index)
    pattern = re.compile(r"(^|[./])%s([./][^./]+)?$" % part)
    return [name for name, component in components.items()
            if component["master"] == master and pattern.search(name)]


def check_utilization(result, scan_def, sizes, cell_area_floor, settings):
    units, _ = read_header(scan_def)
    components = read_components(scan_def)
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        width, height = sizes[component["master"]]
        if component["master"] in MACRO_MASTERS:
            macro_area += width * height
        else:
            cell_area += width * height
    cell_area = max(cell_area, cell_area_floor)
    rows = read_rows(scan_def)
    xs0 = min(row[1] for row in rows)
    ys0 = min(row[2] for row in rows)
    xs1 = max(row[1] + row[3] * row[5] for row in rows)
    ys1 = max(row[2] + (row[4] - 1) * row[6] for row in rows)
    site_height = sizes.get("CoreSite", (0.48, 3.78))[1]
    core_area = (xs1 - xs0) / units * ((ys1 - ys0) / units + site_height)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(settings.get("target_utilization", TARGET_UTILIZATION / 100.0))
    result.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                  "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f"
                  % (utilization, cell_area, macro_area, core_area, target, UTILIZATION_TOLERANCE))

    # A frozen core must be the one placed, on the site and row grid
    frozen = settings.get("frozen_core", "").split()
    if len(frozen) == 2:
        width = (xs1 - xs0) / units
        height = (ys1 - ys0) / units + site_height
        site_width = sizes.get("CoreSite", (0.48, 3.78))[0]
        aligned = all(abs(value / pitch - round(value / pitch)) < 1e-6
                      for value, pitch in ((width, site_width), (height, site_height)))
        result.expect(abs(width - float(frozen[0])) < 0.005 and abs(height - float(frozen[1])) < 0.005 and aligned,
                      "frozen core", "rows span %.2f x %.2f um, frozen %s x %s um, %s the site and row grid"
                      % (width, height, frozen[0], frozen[1], "on" if aligned else "off"))


def check_outline(result, die, units, settings):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    bounds = settings.get("aspect_range", "").split()
    if len(bounds) == 2:
        low, high = float(bounds[0]), float(bounds[1])
        result.expect(low <= aspect <= high, "aspect ratio",
                      "die %.2f x %.2f um (%.0f um2), aspect ratio %.3f, range %.1f to %.1f"
                      % (width, height, width * height, aspect, low, high))
    else:
        result.expect(True, "aspect ratio", "die %.2f x %.2f um (%.0f um2), aspect ratio %.3f, no range set"
                      % (width, height, width * height, aspect))


def check_macros(result, components, units, settings, sizes):
    halo = float(settings.get("macro_halo", "0")) * units
    for leaf, master, orient in settings.get("macro_plan", MACRO_PLAN):
        found = find_macro(components, leaf, master)
        if len(found) != 1:
            result.expect(False, "macro " + leaf, "%d instances of %s match" % (len(found), master))
            continue
        component = components[found[0]]
        placed = component["place"]
        result.expect(placed is not None and placed[2] == orient, "macro " + leaf,
                      "%s orientation %s, planned %s" % (found[0], placed[2] if placed else "unplaced", orient))
        present = component["halo"] is not None and min(component["halo"]) >= halo
        result.expect(present, "halo " + leaf, "halo %s, at least %d planned" % (component["halo"], halo))


def check_keepouts(result, components, units, sizes, blockages):
    hard = [entry for entry in blockages if not entry["soft"]]
    soft = [entry for entry in blockages if entry["soft"]]
    macros = [component for component in components.values() if component["master"] in MACRO_MASTERS]
    result.expect(len(hard) >= len(macros) + 4, "keep-outs",
                  "%d hard placement blockages for %d macros, the strap gaps and the spine" % (len(hard), len(macros)))
    result.expect(len(soft) >= 1, "channel mouths", "%d soft placement blockages" % len(soft))

    zones = []
    for component in macros:
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        zones.append((x - left, y - bottom, x + width * units + right, y + height * units + top))
    intruders = []
    for name, component in components.items():
        if component["master"] in MACRO_MASTERS or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        box = (x, y, x + width * units, y + height * units)
        for zone in zones:
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruders.append(name)
                break
    result.expect(not intruders, "halo clear", "%d cells inside macro halos %s" % (len(intruders), intruders[:5]))


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if y1 >= die[3]:
        edges.append("north")
    if y0 <= die[1]:
        edges.append("south")
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    return edges


def check_pins(result, pins, die):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    expected = {"north": north_order(), "west": west_order()}
    listed = set(expected["north"]) | set(expected["west"])
    result.expect(set(signal) == listed, "ports", "%d signal ports, %d listed; missing %s, unlisted %s"
                  % (len(signal), len(listed), sorted(listed - set(signal))[:5], sorted(set(signal) - listed)[:5]))

    for edge, names in expected.items():
        wrong = []
        positions = []
        for name in names:
            if name not in signal or len(signal[name]["shapes"]) != 1:
                wrong.append(name)
                continue
            layer, box = signal[name]["shapes"][0]
            if edge_of(box, die) != [edge] or layer not in SIGNAL_LAYERS:
                wrong.append("%s (%s on %s)" % (name, "/".join(edge_of(box, die)) or "inside", layer))
                continue
            positions.append((name, (box[0] + box[2]) / 2 if edge == "north" else -(box[1] + box[3]) / 2))
        result.expect(not wrong, "%s edge" % edge, "%d of %d ports off the edge or layer: %s"
                      % (len(wrong), len(names), wrong[:5]))
        disorder = [positions[index + 1][0] for index in range(len(positions) - 1)
                    if positions[index + 1][1] <= positions[index][1]]
        result.expect(not disorder, "%s order" % edge, "%d ports out of order: %s" % (len(disorder), disorder[:5]))


def check_taps(result, pins, die):
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, {"shapes": []})["shapes"]
        counts = {edge: 0 for edge in TAPS_PER_EDGE}
        layers = set()
        for layer, box in shapes:
            layers.add(layer)
            for edge in edge_of(box, die):
                counts[edge] += 1
        result.expect(counts == TAPS_PER_EDGE and layers == {TAP_LAYER}, "taps " + net,
                      "%s on %s, planned %s on %s" % (counts, sorted(layers), TAPS_PER_EDGE, TAP_LAYER))


def check_layers(result, settings, special_layers):
    span = settings.get("signal_layers", "")
    match = re.match(r"^(\w+)-(\w+)$", span)
    inside = bool(match) and match.group(1) in SIGNAL_LAYERS and match.group(2) in SIGNAL_LAYERS
    result.expect(inside, "signal layers", "flow settings route signals on %s, allowed %s..%s"
                  % (span or "nothing", SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    for net in ("VDD", "VSS"):
        layers = special_layers.get(net, set())
        result.expect(layers == GRID_LAYERS, "grid " + net, "wires on %s, planned %s"
                      % (sorted(layers), sorted(GRID_LAYERS)))


def check_chains(result, chains, components, nets):
    result.expect(len(chains) == CHAIN_COUNT, "chains", "%d chains, %d planned" % (len(chains), CHAIN_COUNT))
    if not chains:
        return
    lengths = [len([cell for cell in chain["cells"] if cell[0] == "flop"]) for chain in chains]
    result.expect(max(lengths) - min(lengths) <= 1, "chain balance", "lengths %s" % lengths)
    result.expect(all(length == chain["length"] for length, chain in zip(lengths, chains)), "chain record",
                  "lengths agree with the chain headers")

    # Spare flops stay off the chains, held in reset by their ties
    scan_flops = {name for name, component in components.items()
                  if SCAN_FLOP.match(component["master"]) and not SPARE_FLOP.match(name)}
    chained = [cell[1] for chain in chains for cell in chain["cells"] if cell[0] == "flop"]
    result.expect(len(chained) == len(set(chained)) and set(chained) == scan_flops, "chain cover",
                  "%d flops in chains, %d scan flops placed, %d repeated"
                  % (len(set(chained)), len(scan_flops), len(chained) - len(set(chained))))

    ends = [chain["cells"][-1][1] for chain in chains if chain["cells"]]
    bad_ends = [name for name in ends if FIRST_STAGE.search(name)]
    result.expect(not bad_ends, "chain ends", "%d chains end on a synchronizer first stage %s"
                  % (len(bad_ends), bad_ends))

    sections = []
    for chain in chains:
        clocks = [cell[2] for cell in chain["cells"] if cell[0] == "flop"]
        changes = sum(1 for index in range(len(clocks) - 1) if clocks[index] != clocks[index + 1])
        latches = [cell for cell in chain["cells"] if cell[0] == "lockup"]
        if "pclk" in clocks:
            sections.append((chain["index"], changes, len(latches)))
        elif latches:
            sections.append((chain["index"], -1, len(latches)))
    result.expect(len(sections) == 1 and sections[0][1] <= 1 and sections[0][2] == sections[0][1],
                  "pclk section", "chains with pclk flops or latches (chain, clock changes, latches): %s" % sections)

    # Each cell's scan input is the net of the one before it, through the
    # buffers that repair may have put between them and the test_mode gate
    # at the scan output
    pin_net, net_pins = nets

    def source(net):
        inverted = False
        for depth in range(32):
            drivers = [(inst, pin) for inst, pin in net_pins.get(net, [])
                       if inst in components and ((pin == "X" and BUFFER.match(components[inst]["master"]))
                                                  or (pin == "X" and SCAN_OUT_GATE.match(components[inst]["master"])
                                                      and inst.startswith("scan_out_gate"))
                                                  or (pin == "Y" and INVERTER.match(components[inst]["master"])))]
            if not drivers:
                return (net, inverted)
            inst, pin = drivers[0]
            inverted ^= pin == "Y"
            net = pin_net.get((inst, "A"))
        return (net, inverted)

    broken = []
    for chain in chains:
        previous = pin_net.get(("PIN", chain["scan_in"]))
        for kind, name, clock in chain["cells"]:
            scan_pin = "D" if kind == "lockup" else "SCD"
            net = pin_net.get((name, scan_pin))
            if previous is None or net is None or source(net) != source(previous):
                broken.append("%s/%s" % (name, scan_pin))
            previous = pin_net.get((name, "Q"))
        port_net = pin_net.get(("PIN", chain["scan_out"]))
        if port_net is None or previous is None or source(port_net) != source(previous):
            broken.append(chain["scan_out"])
    result.expect(not broken, "chain links", "%d scan inputs or outputs not on the previous cell's output %s"
                  % (len(broken), broken[:5]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("--def", dest="def_file", required=True, help="placed and stitched DEF")
    parser.add_argument("--scan-def", required=True, help="DEF of the scan netlist before repair")
    parser.add_argument("--chains", required=True, help="chain record of the stitching stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--cell-area", type=float, default=0.0, help="planned cell area for a stand-in netlist")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in sorted(MACRO_MASTERS)]
    sizes = read_lef_sizes(lefs)

    result = Result()
    settings = read_settings(args.settings)
    units, die = read_header(args.def_file)
    components = read_components(args.def_file)
    pins = read_pins(args.def_file)

    check_utilization(result, args.scan_def, sizes, args.cell_area, settings)
    check_outline(result, die, units, settings)
    check_macros(result, components, units, settings, sizes)
    check_keepouts(result, components, units, sizes, read_blockages(args.def_file))
    check_pins(result, pins, die)
    check_taps(result, pins, die)
    check_layers(result, settings, read_special_layers(args.def_file))
    check_chains(result, read_chains(args.chains), components, read_nets(args.def_file))

    for line in result.passes:
        print("pass  " + line)
    for line in result.failures:
        print("FAIL  " + line)
    print("check_floorplan: %d passed, %d failed" % (len(result.passes), len(result.failures)))
    return 1 if result.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print("FAIL  check could not run: %s" % error)
        sys.exit(2)
