#!/usr/bin/env python3
"""Isar-Demod mask comparison."""

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# A metal-only change may alter mcon and every layer above it. Every other
# layer, li1 and below, must keep its mask.
METAL_LAYERS = {68, 69, 70, 71, 72}
MCON = (67, 44)
WINDOW_MARGIN = 1000

started = time.time()


def report(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def layer_names(tech):
    """Names of layer/datatype pairs from the technology's layer map."""
    names = {}
    if not tech:
        return names
    with open(tech) as file:
        text = file.read()
    for name, layer, datatype in re.findall(r"([A-Za-z0-9_]+\.[A-Za-z0-9]+) : (\d+)/(\d+)", text):
        base, purpose = name.split(".", 1)
        key = (int(layer), int(datatype))
        if key not in names or purpose == "drawing":
            names[key] = base if purpose == "drawing" else name
    return names


def is_metal(key):
    return key[0] in METAL_LAYERS or key == MCON


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"error: {path} has {len(tops)} top cells")
    report(f"read {path}: {layout.cells()} cells, top {tops[0].name}")
    return layout, tops[0]


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def placement(inst):
    """An instance's placement without its cell index, which each layout numbers anew."""
    text = str(inst.cplx_trans)
    if inst.is_regular_array():
        text += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


def cell_signature(layout, cell, keys):
    """A cell's shapes and child instances, as one hash."""
    parts = []
    for index, key in sorted(keys.items(), key=lambda item: item[1]):
        shapes = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if shapes:
            parts.append(f"{key}:{'|'.join(shapes)}")
    parts.append("|".join(sorted(f"{layout.cell(inst.cell_index).name} {placement(inst)}" for inst in cell.each_inst())))
    return hash("\n".join(parts))


def top_instances(layout, top):
    """Placements and vias of the top cell, each as a multiset of (cell, placement)."""
    placements = Counter()
    vias = Counter()
    where = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        item = (name, placement(inst))
        where[item] = (inst.cell_index, inst.cplx_trans, inst.bbox())
        if name.startswith("VIA_"):
            vias[item] += 1
        else:
            placements[item] += 1
    return placements, vias, where


def top_shapes(top, keys):
    return {key: Counter(shape.to_s() for shape in top.shapes(index).each())
            for index, key in keys.items() if not top.shapes(index).is_empty()}


def shape_boxes(top, layout, key, texts):
    """Boxes of the top cell's shapes on a layer whose text is in texts."""
    index = layout.find_layer(*key)
    if index is None:
        return []
    return [shape.bbox() for shape in top.shapes(index).each() if shape.to_s() in texts]


def window_xor(base, base_top, revised, revised_top, key, windows):
    """Polygons in the XOR of one layer's merged masks within the windows.

    Labels carry no mask, so each one that only one layout has within a
    window counts as one polygon.
    """
    base_index = base.find_layer(*key)
    revised_index = revised.find_layer(*key)
    area = db.Region(windows).merged()
    differing = 0
    for polygon in area.each():
        window = polygon.bbox()
        clip = db.Region(window)
        shapes = []
        labels = []
        for layout, top, index in ((base, base_top, base_index), (revised, revised_top, revised_index)):
            if index is None:
                shapes.append(db.Region())
                labels.append(Counter())
                continue
            shapes.append(db.Region(top.begin_shapes_rec_touching(index, window)) & clip)
            labels.append(Counter(str(text) for text in db.Texts(top.begin_shapes_rec_touching(index, window)).each()
                                  if window.contains(text.position())))
        differing += (shapes[0] ^ shapes[1]).merged().count()
        differing += sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return differing


def move_one_cell(path, out):
    """Write a copy of a layout with one standard cell moved by one site."""
    layout, top = load(path)
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("sky130_fd_sc_hd__") and "fill" not in name and "tap" not in name:
            before = str(inst.trans)
            inst.transform(db.Trans(460, 0))
            report(f"moved {name} from {before} to {inst.trans}")
            break
    else:
        raise SystemExit(f"error: {path} has no standard cell to move")
    layout.write(out)
    report(f"wrote {out}")


def compare(base_path, revised_path, tech, table_path):
    names = layer_names(tech)
    base, base_top = load(base_path)
    revised, revised_top = load(revised_path)
    base_keys = layer_keys(base)
    revised_keys = layer_keys(revised)
    failures = []
    if base_top.name != revised_top.name:
        failures.append(f"top cells {base_top.name} and {revised_top.name}")

    # Compare the cells below the top
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    revised_cells = {cell.name: cell for cell in revised.each_cell()
                     if cell.cell_index() != revised_top.cell_index()}
    shared = sorted(set(base_cells) & set(revised_cells))
    changed_cells = [name for name in shared
                     if cell_signature(base, base_cells[name], base_keys)
                     != cell_signature(revised, revised_cells[name], revised_keys)]
    only_base = sorted(set(base_cells) - set(revised_cells))
    only_revised = sorted(set(revised_cells) - set(base_cells))
    report(f"cells below the top: {len(shared)} in both, {len(changed_cells)} of them changed, "
           f"{len(only_base)} only in the base, {len(only_revised)} only in the revision")
    for name in changed_cells[:10]:
        print(f"  changed cell {name}")
    for name in only_base[:10]:
        print(f"  cell only in the base: {name}")
    for name in only_revised[:10]:
        print(f"  cell only in the revision: {name}")
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells changed")
    if [name for name in only_base + only_revised if not name.startswith("VIA_")]:
        failures.append("cells other than vias are only in one layout")

    # Compare the placements and vias of the top cell
    base_placements, base_vias, base_where = top_instances(base, base_top)
    revised_placements, revised_vias, revised_where = top_instances(revised, revised_top)
    moved_from = base_placements - revised_placements
    moved_to = revised_placements - base_placements
    report(f"placements: {sum(base_placements.values())} in the base, {sum(revised_placements.values())} "
           f"in the revision, {sum(moved_from.values())} only in the base, {sum(moved_to.values())} "
           f"only in the revision")
    for name, where in list(moved_from)[:5]:
        print(f"  only in the base: {name} at {where}")
    for name, where in list(moved_to)[:5]:
        print(f"  only in the revision: {name} at {where}")
    if moved_from or moved_to:
        failures.append("placements differ")
    vias_gone = base_vias - revised_vias
    vias_new = revised_vias - base_vias
    report(f"vias: {sum(base_vias.values())} in the base, {sum(revised_vias.values())} in the revision, "
           f"{sum(vias_gone.values())} only in the base, {sum(vias_new.values())} only in the revision")

    # Count the shapes of each layer that only one layout holds
    # Shapes of the top cell count one by one, and a via only in one
    # layout counts with each of its shapes.
    base_shapes = top_shapes(base_top, base_keys)
    revised_shapes = top_shapes(revised_top, revised_keys)
    counts = {}
    windows = {}
    for key in set(base_shapes) | set(revised_shapes):
        gone = base_shapes.get(key, Counter()) - revised_shapes.get(key, Counter())
        new = revised_shapes.get(key, Counter()) - base_shapes.get(key, Counter())
        if gone or new:
            counts[key] = [sum(gone.values()), sum(new.values())]
            windows[key] = shape_boxes(base_top, base, key, gone) + shape_boxes(revised_top, revised, key, new)
    for side, layout, keys, items, where in ((0, base, base_keys, vias_gone, base_where),
                                              (1, revised, revised_keys, vias_new, revised_where)):
        for item, number in items.items():
            cell_index, trans, box = where[item]
            for index, key in keys.items():
                shapes = layout.cell(cell_index).shapes(index)
                if shapes.is_empty():
                    continue
                counts.setdefault(key, [0, 0])[side] += number * shapes.size()
                windows.setdefault(key, []).append(box)
    for side, layout, keys, items, where in ((0, base, base_keys, moved_from, base_where),
                                              (1, revised, revised_keys, moved_to, revised_where)):
        for item, number in items.items():
            cell = layout.cell(where[item][0])
            for index, key in keys.items():
                shapes = 0
                found = cell.begin_shapes_rec(index)
                while not found.at_end():
                    shapes += 1
                    found.next()
                if shapes:
                    counts.setdefault(key, [0, 0])[side] += number * shapes
    report(f"{len(counts)} layers hold shapes that only one layout has")

    # Judge li1 and the layers below by their masks
    # A via on a cell's pin adds an li1 enclosure inside the pin, which
    # leaves the li1 mask as it was, so these layers are judged by the XOR
    # of their merged shapes about each difference and each moved cell.
    placed_boxes = [base_where[item][2] for item in moved_from] + [revised_where[item][2] for item in moved_to]
    judged = set(counts)
    if placed_boxes:
        judged |= {key for key in set(base_keys.values()) | set(revised_keys.values()) if not is_metal(key)}
    verdicts = {}
    for key in sorted(judged):
        if is_metal(key):
            verdicts[key] = "changed"
            continue
        boxes = [box.enlarged(WINDOW_MARGIN, WINDOW_MARGIN) for box in windows.get(key, []) + placed_boxes]
        differing = window_xor(base, base_top, revised, revised_top, key, boxes)
        if differing:
            verdicts[key] = f"CHANGED, {differing} XOR polygons"
            failures.append(f"mask {names.get(key, '%d/%d' % key)} changed")
            counts.setdefault(key, [0, 0])
        elif key in counts:
            verdicts[key] = "same mask"
    report(f"judged {len([key for key in judged if not is_metal(key)])} layers of li1 and below by XOR")

    # Write the table
    lines = [f"{'layer':<18} {'gds':>7} {'only in base':>13} {'only in revision':>17}  mask"]
    for key in sorted(counts):
        name = names.get(key, "unnamed")
        lines.append(f"{name:<18} {key[0]:>3}/{key[1]:<3} {counts[key][0]:>13} {counts[key][1]:>17}  {verdicts[key]}")
    if not counts:
        lines.append("no layer differs")
    lines.append("")
    lines.append(f"placements only in the base {sum(moved_from.values())}, only in the revision "
                 f"{sum(moved_to.values())}; cells changed {len(changed_cells)}")
    if failures:
        lines.append("FAIL: " + "; ".join(failures))
    else:
        lines.append("PASS: every layer up to li1 and every placement as in the base")
    text = "\n".join(lines)
    print(text)
    if table_path:
        with open(table_path, "w") as file:
            file.write(f"{base_path} against {revised_path}\n\n{text}\n")
        report(f"wrote {table_path}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files of one design")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--revised", help="GDS of the revision")
    parser.add_argument("--tech", help="KLayout technology file with the layer map, for layer names")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--move-one-cell", metavar="GDS",
                        help="write a copy of the base with one standard cell moved by a site, and stop")
    args = parser.parse_args()
    if args.move_one_cell:
        move_one_cell(args.base, args.move_one_cell)
        return 0
    if not args.revised:
        parser.error("--revised is needed")
    return 0 if compare(args.base, args.revised, args.tech, args.out) else 1


if __name__ == "__main__":
    sys.exit(main())
