#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="compare two GDS files on every layer up to M1 and in cell placement")
parser.add_argument("--lyt", required=True, help="technology file whose DEF layer map names the GDS layers")
parser.add_argument("--report", help="file that receives every difference")
parser.add_argument("--shown", type=int, default=20, help="differences printed for each layer or cell")
parser.add_argument("reference")
parser.add_argument("changed")
arguments = parser.parse_args()


# GDS layers of the metals above M1 and of the vias from V1 up, from the layer map of the DEF reader
def upper_layers(lyt):
    tree = ElementTree.parse(lyt)
    upper = set()
    for node in tree.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
            match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
            if match and int(match.group(2)) >= (2 if match.group(1) == "M" else 1):
                upper.add((int(layer), int(datatype)))
    if not upper:
        sys.exit(f"no metal layers in the layer map of {lyt}")
    return upper


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def is_via(cell):
    return cell.name.startswith("VIA_")


def placements(layout, cell):
    found = collections.defaultdict(list)
    for inst in cell.each_inst():
        child = inst.cell
        if is_via(child):
            continue
        for trans in inst.cell_inst.each_cplx_trans():
            found[child.name].append(str(trans.to_itrans(layout.dbu)))
    return found


def texts(cell, layers):
    found = set()
    for info, index in layers.items():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.add((info, shape.text_string, str(shape.dtext.trans)))
    return found


started = time.time()
upper = upper_layers(arguments.lyt)
reference, reference_top = load(arguments.reference)
changed, changed_top = load(arguments.changed)
report = open(arguments.report, "w") if arguments.report else None
counts = collections.Counter()


def difference(kind, text, shown_key):
    counts[kind] += 1
    if report:
        report.write(f"{kind} {text}\n")
    counts[shown_key] += 1
    if counts[shown_key] <= arguments.shown:
        print(f"{kind} {text}")
    elif counts[shown_key] == arguments.shown + 1:
        print(f"{kind} ... more in the report")


if reference_top.name != changed_top.name:
    difference("top", f"{reference_top.name} against {changed_top.name}", "top")

# compared layers: every layer and datatype in either file that is not above M1
layers = {}
for layout in (reference, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in upper:
            layers[f"{info.layer}/{info.datatype}"] = (info.layer, info.datatype)
print(f"layers compared: {' '.join(sorted(layers, key=lambda name: layers[name]))}")


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.insert_layer(db.LayerInfo(layer, datatype)) if index is None else index


# placements of cells in every cell that holds cells, matched by cell name and transformation
placed = 0
for cell in reference.each_cell():
    if is_via(cell) or cell.child_instances() == 0:
        continue
    other = changed.cell(cell.name)
    before = placements(reference, cell)
    after = placements(changed, other) if other else {}
    for name in sorted(set(before) | set(after)):
        old = collections.Counter(before.get(name, []))
        new = collections.Counter(after.get(name, []))
        placed += sum(old.values())
        removed = sorted((old - new).elements())
        added = sorted((new - old).elements())
        for first, second in zip(removed, added):
            difference("moved", f"{cell.name}: {name} from {first} to {second}", "placement")
        for trans in removed[len(added):]:
            difference("removed", f"{cell.name}: {name} at {trans}", "placement")
        for trans in added[len(removed):]:
            difference("added", f"{cell.name}: {name} at {trans}", "placement")
for cell in changed.each_cell():
    if not is_via(cell) and cell.child_instances() and not reference.cell(cell.name):
        difference("added", f"cell {cell.name}, which holds cells, is new", "placement")
print(f"placements compared: {placed}")

# labels of every cell on the compared layers
reference_layers = {name: layer_index(reference, *pair) for name, pair in layers.items()}
changed_layers = {name: layer_index(changed, *pair) for name, pair in layers.items()}
for cell in reference.each_cell():
    other = changed.cell(cell.name)
    if other is None:
        continue
    before = texts(cell, reference_layers)
    after = texts(other, changed_layers)
    for info, string, trans in sorted(before ^ after):
        side = "removed" if (info, string, trans) in before else "added"
        difference("label", f"{cell.name}: {side} {string} on {info} at {trans}", "label")

# Each layer is compared in hierarchical mode, which works on each cell once, since a flat comparison of
# the tile took two and a half minutes. Only the differences are flattened for the report.
store = db.DeepShapeStore()
for name, pair in sorted(layers.items(), key=lambda item: item[1]):
    before = db.Region(reference_top.begin_shapes_rec(reference_layers[name]), store)
    after = db.Region(changed_top.begin_shapes_rec(changed_layers[name]), store)
    different = before ^ after
    different.flatten()
    polygons = 0
    for polygon in different.each():
        box = polygon.bbox().to_dtype(reference.dbu)
        difference("xor", f"{name} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um", name)
        polygons += 1
    print(f"layer {name}: {polygons} shapes differ")

# The layers above M1 are not judged. The wires and vias of the top cell that differ there are counted
# only to show that the change is present.
wires_changed = 0
for pair in sorted(upper):
    before = db.Region(reference_top.shapes(layer_index(reference, *pair)))
    after = db.Region(changed_top.shapes(layer_index(changed, *pair)))
    wires_changed += (before ^ after).count()
vias = [collections.Counter(str(inst.dcplx_trans) + " " + inst.cell.name for inst in top.each_inst() if is_via(inst.cell))
        for top in (reference_top, changed_top)]
vias_changed = sum(((vias[0] - vias[1]) + (vias[1] - vias[0])).values())
print(f"note: above M1, which is not judged, {wires_changed} wire shapes and {vias_changed} vias differ")

if report:
    report.close()
seconds = time.time() - started
found = counts["moved"] + counts["removed"] + counts["added"] + counts["label"] + counts["xor"] + counts["top"]
summary = (f"{counts['moved']} moved, {counts['removed']} removed, {counts['added']} added, "
           f"{counts['label']} labels, {counts['xor']} XOR shapes, {seconds:.0f} s")
print(f"{'FAIL' if found else 'PASS'} base layers through M1: {summary}")
sys.exit(1 if found else 0)
