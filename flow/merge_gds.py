# ============================================================================
# merge_gds.py
# GDS of the routed block from its DEF and cell layouts
# ============================================================================
#
# Run by KLayout: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=OUT

import os
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# Metal layers and their drawing and pin datatypes in the kit's layer map
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING = 0
PIN = 2


def view(kind, name):
    """The platform's view of a cell where it has one, else the kit's."""
    platform_file = os.path.join(PLATFORM, kind, f"{name}.{kind}")
    if os.path.exists(platform_file):
        return platform_file
    return os.path.join(KIT, "sg13g2_sram", kind, f"{name}.{kind}")


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def_file = globals().get("def_file")
out_file = globals().get("gds_file")
if not def_file or not out_file:
    fail("give -rd def_file=DEF -rd gds_file=OUT")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The technology's own reader settings, with every path made absolute, since
# the technology file counts its paths from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(PLATFORM, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
] + [view("lef", name) for name in MACROS]
config.macro_layout_files = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
] + [view("gds", name) for name in MACROS]
config.macro_resolution_mode = 2
options.lefdef_config = config

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gave no top cell")

# Every placed cell must have come from a layout, not from its LEF outline
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[:5]}")

# The block's pins are drawn on the pin datatype only, so each is copied to
# the drawing datatype, where the wires of the level above meet it.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    pins = pya.Region(top.shapes(pin_layer))
    missing = pins - pya.Region(top.shapes(drawing_layer))
    top.shapes(drawing_layer).insert(missing)
    copied += missing.count()

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
via_cells = set()
for cell in layout.each_cell():
    for number in (19, 29, 49, 66, 125, 133):
        index = layout.find_layer(number, DRAWING)
        if index is not None and not cell.shapes(index).is_empty():
            via_cells.add(cell.cell_index())
vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
if vias == 0:
    fail("the merged layout has no vias, so the DEF was read without its technology")

layout.write(out_file)
print(f"merge_gds: {out_file}, top {top.name}, {layout.cells()} cells, {vias} via instances, {copied} pin shapes copied to drawing")
