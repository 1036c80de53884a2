#!/usr/bin/env python3
# ============================================================================
# check_eco_fill.py
# An ECO's fill and filler cells change only where its drawn change is
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/check_eco_fill.py START.gds ECO.gds
#            [--margin UM] [--fault far_fill|far_filler]
#
# The drawn change is what differs between the two layouts in the top cell:
# its own shapes on the routing layers (the wires and vias) and its standard
# cell instances other than filler cells. Fill (datatype 22 on the fill
# layers, in the fill script's cells) and filler cell instances may differ
# only within --margin of that change. The check prints the change's extent
# and each layer's differences, and fails on any difference outside the
# margin, or on two equal layouts. A fault (far_fill: a fill square added
# 200 um from any change; far_filler: a filler cell moved there) must make
# it fail.

import argparse
import sys

import klayout.db as db

TOP = "gfr_chip"

# Metal1 to Metal5, TopMetal1, TopMetal2 and the vias between them
ROUTING_LAYERS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]
# Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
FILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]
DRAWING, FILLER = 0, 22

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("eco")
parser.add_argument("--margin", type=float, default=10.0, help="um around the drawn change")
parser.add_argument("--fault", choices=["far_fill", "far_filler"])
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        print(f"FAIL: {path} has no cell {TOP}")
        sys.exit(1)
    return layout, top


def is_filler(name):
    return name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_")


def instances(layout, top, fillers):
    """Standard cell instances of the top cell, as (cell, transformation)."""
    out = set()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad"):
            continue
        if is_filler(name) == fillers:
            out.add((name, str(inst.trans)))
    return out


def instance_boxes(layout, top, keys):
    boxes = db.Region()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if (name, str(inst.trans)) in keys:
            boxes.insert(inst.bbox())
    return boxes


start_layout, start_top = load(arguments.start)
eco_layout, eco_top = load(arguments.eco)
dbu = eco_layout.dbu


def um(value):
    return int(round(value / dbu))


# The drawn change: routing shapes and logic cells that differ
change = db.Region()
for number in ROUTING_LAYERS:
    start_shapes = db.Region(start_top.shapes(start_layout.layer(number, DRAWING)))
    eco_shapes = db.Region(eco_top.shapes(eco_layout.layer(number, DRAWING)))
    difference = start_shapes ^ eco_shapes
    if not difference.is_empty():
        print(f"drawn layer {number}: {difference.count()} polygons differ")
    change += difference
start_cells = instances(start_layout, start_top, False)
eco_cells = instances(eco_layout, eco_top, False)
added = eco_cells - start_cells
removed = start_cells - eco_cells
print(f"logic cells: {len(added)} placed that the start lacks, {len(removed)} of the start gone")
change += instance_boxes(eco_layout, eco_top, added)
change += instance_boxes(start_layout, start_top, removed)
if change.is_empty():
    fail("the two layouts have the same drawn shapes and cells")
    sys.exit(1)
box = change.bbox()
print(f"drawn change: {change.count()} polygons within ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to "
      f"({box.right * dbu:.1f}, {box.top * dbu:.1f}) um")
allowed = change.merged().sized(um(arguments.margin))

# A planted fault 200 um to the right of the change, or to its left near the
# die's east edge
fault_x = box.right + um(200) if box.right + um(400) < eco_top.bbox().right else box.left - um(200)
fault_y = box.center().y
if arguments.fault == "far_fill":
    eco_top.shapes(eco_layout.layer(10, FILLER)).insert(db.Box(fault_x, fault_y, fault_x + um(2), fault_y + um(2)))

# Filler cells
start_fillers = instances(start_layout, start_top, True)
eco_fillers = instances(eco_layout, eco_top, True)
if arguments.fault == "far_filler":
    eco_fillers.add(("sg13g2_fill_1", f"r0 {fault_x},{fault_y}"))
filler_change = db.Region()
filler_change += instance_boxes(eco_layout, eco_top, eco_fillers - start_fillers)
filler_change += instance_boxes(start_layout, start_top, start_fillers - eco_fillers)
if arguments.fault == "far_filler":
    filler_change.insert(db.Box(fault_x, fault_y, fault_x + um(0.48), fault_y + um(3.78)))
outside = filler_change - allowed
print(f"filler cells: {len(eco_fillers - start_fillers)} placed that the start lacks, "
      f"{len(start_fillers - eco_fillers)} of the start gone")
if not outside.is_empty():
    far = outside.bbox()
    fail(f"filler cells differ {outside.count()} times farther than {arguments.margin} um from the drawn change, "
         f"within ({far.left * dbu:.1f}, {far.bottom * dbu:.1f}) to ({far.right * dbu:.1f}, {far.top * dbu:.1f}) um")

# Fill
for number in FILL_LAYERS:
    start_fill = db.Region(start_top.begin_shapes_rec(start_layout.layer(number, FILLER)))
    eco_fill = db.Region(eco_top.begin_shapes_rec(eco_layout.layer(number, FILLER)))
    difference = start_fill ^ eco_fill
    outside = difference - allowed
    print(f"fill layer {number}: {start_fill.count()} and {eco_fill.count()} shapes, "
          f"{difference.count()} polygons differ, {outside.count()} farther than {arguments.margin} um from the change")
    if not outside.is_empty():
        far = outside.bbox()
        fail(f"fill on layer {number} differs farther than {arguments.margin} um from the drawn change, "
             f"within ({far.left * dbu:.1f}, {far.bottom * dbu:.1f}) to ({far.right * dbu:.1f}, {far.top * dbu:.1f}) um")

if failures:
    sys.exit(1)
print("PASS: fill and filler cells differ only beside the drawn change")
