#!/usr/bin/env python3
# ============================================================================
# check_topmetal2_space.py
# TopMetal2 space beside wide lines (rule TM2.bR)
# ============================================================================
#
# Usage: python3 flow/scripts/check_topmetal2_space.py FINAL.gds [--fault wide_space]
#
# TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um over
# a parallel run of more than 50.0 um. Sign-off runs the kit's deck without
# its recommended rules, and the deck's own TM2.bR reports nothing in this
# KLayout, since it measures the wide lines against a layer that holds them
# too. This check takes the drawn TopMetal2 of the whole layout, pads and
# macros included, finds every space under 5.0 um with more than 50.0 um of
# projection, and fails on each one that has a wide line on one side. The
# fault wide_space adds two 10 um lines 4 um apart over 100 um, which must
# fail.

import argparse
import sys

import klayout.db as db

TOP = "gfr_chip"
TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--fault", choices=["wide_space"])
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    sys.exit(f"FAIL: expected the single top cell {TOP}, found {[cell.name for cell in tops]}")
top = tops[0]


def to_dbu(microns):
    return int(round(microns / dbu))


layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    sys.exit(f"FAIL: no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.gds}")

# Planted fault, outside the die
if arguments.fault == "wide_space":
    top.shapes(layer).insert(db.DBox(-1000.0, 0.0, -900.0, 10.0))
    top.shapes(layer).insert(db.DBox(-1000.0, 14.0, -900.0, 24.0))

# ----------------------------------------------------------------------------
# Wide lines and close spaces
# ----------------------------------------------------------------------------

metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    sys.exit("FAIL: the layout has no drawn TopMetal2")

# Parts wider than 5.0 um survive shrinking by half that width
half = to_dbu(WIDTH / 2)
wide = metal.sized(-half).sized(half) & metal
if wide.is_empty():
    sys.exit("FAIL: no TopMetal2 line is wider than 5.0 um, so the core ring is missing")
print(f"TopMetal2: {metal.count()} shapes, {wide.count()} of them with parts wider than {WIDTH} um")

pairs = metal.space_check(to_dbu(SPACE), False, db.Metrics.Projection, None, to_dbu(RUN) + 1, None)

# A side lies on a wide line where it runs inside the wide parts, grown by
# one database unit
wide_edge_area = wide.sized(1)
markers = []
for pair in pairs.each():
    sides = db.Edges([pair.first, pair.second])
    if sides.inside_part(wide_edge_area).is_empty():
        continue
    box = pair.bbox()
    markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu))

print(f"spaces under {SPACE} um over more than {RUN} um: {pairs.count()}, "
      f"beside a line wider than {WIDTH} um: {len(markers)}")
for x, y, distance in sorted(markers):
    print(f"  TM2.bR at ({x:.2f}, {y:.2f}): {distance:.2f} um")
if markers:
    sys.exit(f"FAIL: {len(markers)} markers of TM2.bR in {arguments.gds}")
print(f"PASS: every TopMetal2 line wider than {WIDTH} um keeps {SPACE} um over runs of more than {RUN} um")
