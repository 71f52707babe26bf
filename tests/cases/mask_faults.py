#!/usr/bin/env python3
# ============================================================================
# mask_faults.py
# Faulty copies of a routed GDS for the mask list
# ============================================================================
# metal3, metal5, topmetal1, activ: one 2 um square is added on that layer
# where the layer holds nothing. moved: one standard cell instance is moved
# east by one site. renamed: the top cell gets another name. copy: the
# layout is written back unchanged.

import sys

import klayout.db as db

LAYERS = {"metal3": (30, 0), "metal5": (67, 0), "topmetal1": (126, 0), "activ": (1, 0)}
SQUARE_UM = 2.0
SITE_UM = 0.48
MOVED_CELL = "sg13g2_nand2_1"


def empty_spot(layout, top, index):
    size = int(round(SQUARE_UM / layout.dbu))
    bounds = top.bbox()
    step = size * 5
    for y in range(bounds.bottom + step, bounds.top - step, step):
        for x in range(bounds.left + step, bounds.right - step, step):
            box = db.Box(x, y, x + size, y + size)
            probe = box.enlarged(size, size)
            if top.begin_shapes_rec_touching(index, probe).at_end():
                return box
    sys.exit("mask_faults: no empty spot found")


def add_square(layout, top, key):
    index = layout.layer(key[0], key[1])
    box = empty_spot(layout, top, index)
    top.shapes(index).insert(box)
    return f"square {box} on {key[0]}/{key[1]}"


def move_instance(layout, top):
    master = layout.cell(MOVED_CELL)
    if master is None:
        sys.exit(f"mask_faults: no {MOVED_CELL} in the layout")
    instances = sorted(top.each_inst(), key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    instances = [inst for inst in instances if inst.cell_index == master.cell_index()]
    instance = instances[len(instances) // 2]
    shift = db.Trans(int(round(SITE_UM / layout.dbu)), 0)
    before = instance.trans
    instance.transform(shift)
    return f"{MOVED_CELL} at {before} moved to {instance.trans}"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in list(LAYERS) + ["moved", "renamed", "copy"]:
        sys.exit("usage: mask_faults.py metal3|metal5|topmetal1|activ|moved|renamed|copy IN.gds OUT.gds")
    fault, source, target = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if fault == "copy":
        change = "no change"
    elif fault == "renamed":
        change = f"top cell {top.name} renamed to {top.name}_renamed"
        top.name = top.name + "_renamed"
    elif fault == "moved":
        change = move_instance(layout, top)
    else:
        change = add_square(layout, top, LAYERS[fault])

    layout.write(target)
    print(f"mask_faults: {change}, written to {target}")


if __name__ == "__main__":
    main()
