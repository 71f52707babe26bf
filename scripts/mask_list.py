#!/usr/bin/env python3
# ============================================================================
# mask_list.py
# Changed mask layers between two GDS releases
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes by kit layer name
ECO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
WARN_LAYERS = {"Metal5", "Via4"}
TOP_LAYERS = {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}

KIT_LAYER_FILE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"mask_list.py: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise RuntimeError(f"no layer names in {path}")
    return names


def layer_class(name):
    base = name.split(".")[0] if name else ""
    if base in ECO_LAYERS:
        return "metal"
    if base in WARN_LAYERS:
        return "metal5"
    if base in TOP_LAYERS:
        return "top"
    return "base"


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def deep_region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def holds_texts(layout, index):
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


# Texts carry no area, so each is compared as a 2 dbu square that holds its
# string as a property. The Region XOR ignores properties, so the two NOT
# operations with a property constraint stand in for it.
def text_region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")


def compare_layer(before, after, key, store):
    before_index = layer_index(before[0], key)
    after_index = layer_index(after[0], key)

    xor = deep_region(*before, before_index, store) ^ deep_region(*after, after_index, store)
    xor.flatten()
    xor.merge()
    changed = xor.count()
    area = xor.area() * before[0].dbu * before[0].dbu

    if holds_texts(before[0], before_index) or holds_texts(after[0], after_index):
        before_texts = text_region(*before, before_index, store)
        after_texts = text_region(*after, after_index, store)
        same_text = db.Region.SamePropertiesConstraint
        texts = before_texts.not_(after_texts, same_text) + after_texts.not_(before_texts, same_text)
        texts.flatten()
        changed += texts.count()
    return changed, area


def verdict(layer_kind, changed):
    if changed == 0:
        return "same"
    if layer_kind in ("base", "top"):
        return "FORBIDDEN"
    return "differs"


def write_table(path, header, rows, notes, result):
    columns = ("layer", "name", "class", "shapes", "xor_um2", "verdict")
    table = [columns] + rows if rows else []
    widths = [max(len(str(row[i])) for row in table) for i in range(len(columns))] if rows else []
    lines = [header]
    for row in table:
        cells = [str(value).rjust(width) if i in (3, 4) else str(value).ljust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.extend(notes)
    lines.append(result)
    text = "\n".join(lines) + "\n"
    with open(path, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


def main():
    parser = Parser(description="Changed mask layers between two GDS releases")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-names", help="kit layer properties (.lyp)")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    header = f"# mask list: before {args.before}  after {args.after}"
    rows = []
    notes = []
    try:
        if args.layer_names:
            names_file = args.layer_names
        elif os.environ.get("PDK_ROOT"):
            names_file = os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_FILE)
        else:
            raise RuntimeError("PDK_ROOT is not set and --layer-names is not given")
        names = kit_layer_names(names_file)

        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path}: no such file")
        header = (f"# mask list: before {args.before} (sha256 {sha256(args.before)})"
                  f"  after {args.after} (sha256 {sha256(args.after)})")

        start = time.time()
        before = read_layout(args.before)
        after = read_layout(args.after)
        if before[1].name != after[1].name:
            raise RuntimeError(f"top cells differ: {before[1].name} and {after[1].name}")
        if abs(before[0].dbu - after[0].dbu) > 1e-12:
            raise RuntimeError(f"database units differ: {before[0].dbu} and {after[0].dbu}")

        keys = set()
        for layout, _ in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        if not keys:
            raise RuntimeError("neither layout holds a layer")

        store = db.DeepShapeStore()
        failures = {"base layers differ": [], "top metal differs": [], "not compared": []}
        for key in sorted(keys):
            number = f"{key[0]}/{key[1]}"
            name = names.get(key, "")
            label = name or number
            kind = layer_class(name)
            try:
                changed, area = compare_layer(before, after, key, store)
            except Exception as error:
                rows.append((number, name or "-", kind, "-", "-", "ERROR"))
                failures["not compared"].append(f"{label} ({error})")
                continue

            result = verdict(kind, changed)
            rows.append((number, name or "-", kind, changed, f"{area:.4f}", result))
            if not name:
                notes.append(f"WARNING: {number} is not in the kit layer map, checked as a base layer")
            if result == "FORBIDDEN":
                group = "top metal differs" if kind == "top" else "base layers differ"
                failures[group].append(f"{label} ({changed})")
            elif result == "differs" and kind == "metal5":
                notes.append(f"WARNING: {label} ({number}) differs in {changed} shape{'s' if changed > 1 else ''}")
        notes.append(f"# {len(rows)} layers compared in {time.time() - start:.1f} s")

        messages = [f"{group}: " + ", ".join(items) for group, items in failures.items() if items]
        result = "FAIL: " + "; ".join(messages) if messages else "PASS"
    except Exception as error:
        result = f"FAIL: {error}"

    write_table(args.out, header, rows, notes, result)
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
