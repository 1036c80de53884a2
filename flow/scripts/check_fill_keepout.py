#!/usr/bin/env python3
# ============================================================================
# check_fill_keepout.py
# No fill in the monitor halo, SRAMs or pads
# ============================================================================
#
# Usage: $PYTHON_EXE flow/scripts/check_fill_keepout.py FINAL.gds --halo UM [--fault NAME]
#
# The halo is taken from the monitor instance in the layout, and the macros
# from their cell names, so that the check does not share the fill script's
# sources. A fault (halo: a fill square in the halo, macro: one over an SRAM,
# nofill: the halo's no-fill marks removed) must make the check fail.

import argparse
import re
import sys

import klayout.db as db

TOP = "gfr_chip"
MONITOR = "ts_monitor"
MACROS = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")

# Active, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
FILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]
FILLER, NOFILL = 22, 23

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--halo", type=float, required=True, help="monitor halo in um")
parser.add_argument("--fault", choices=["halo", "macro", "nofill"])
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


layout = db.Layout()
layout.read(arguments.gds)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    sys.exit(f"FAIL: expected the single top cell {TOP}, found {[cell.name for cell in tops]}")
top = tops[0]

# ----------------------------------------------------------------------------
# Keep-out areas
# ----------------------------------------------------------------------------

monitors = [inst for inst in top.each_inst() if inst.cell.name == MONITOR]
if len(monitors) != 1 or monitors[0].size() != 1:
    sys.exit(f"FAIL: expected one {MONITOR} instance, found {len(monitors)}")
halo = monitors[0].bbox().enlarged(int(round(arguments.halo / dbu)))

macros = db.Region()
macro_count = 0
sram = None
for inst in top.each_inst():
    if MACROS.match(inst.cell.name):
        macros.insert(inst.bbox())
        macro_count += inst.size()
        if inst.cell.name.startswith("RM_") and sram is None:
            sram = inst.bbox()
if sram is None:
    sys.exit("FAIL: no SRAM instance found")

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

square = db.Box(0, 0, 2000, 2000)
if arguments.fault == "halo":
    top.shapes(layout.layer(10, FILLER)).insert(square.moved(halo.center() - square.center()))
if arguments.fault == "macro":
    top.shapes(layout.layer(10, FILLER)).insert(square.moved(sram.center() - square.center()))
if arguments.fault == "nofill":
    top.shapes(layout.layer(67, NOFILL)).clear()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

print(f"halo {halo.to_dtype(dbu)}, {macro_count} SRAMs, pads and bond pads")
print(f"{'layer':>7}  {'fill shapes':>11}  {'in halo':>7}  {'on macros':>9}  {'halo no-fill':>12}")
for number in FILL_LAYERS:
    index = layout.find_layer(number, FILLER)
    fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    in_halo = fill.interacting(db.Region(halo))
    on_macros = fill.overlapping(macros)

    index = layout.find_layer(number, NOFILL)
    nofill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    covered = (db.Region(halo) - nofill).is_empty()

    print(f"{number:>5}/{FILLER}  {fill.count():>11}  {in_halo.count():>7}  {on_macros.count():>9}  "
          f"{'yes' if covered else 'no':>12}")
    if fill.is_empty():
        fail(f"no fill on layer {number}/{FILLER}")
    for shape in list(in_halo.each())[:3]:
        fail(f"fill {number}/{FILLER} at {shape.bbox().to_dtype(dbu)} touches the monitor halo")
    for shape in list(on_macros.each())[:3]:
        fail(f"fill {number}/{FILLER} at {shape.bbox().to_dtype(dbu)} overlaps an SRAM or pad")
    if not covered:
        fail(f"the halo is not covered by no-fill layer {number}/{NOFILL}")

if failures:
    print(f"FAIL: {len(failures)} fill keep-out errors in {arguments.gds}")
    sys.exit(1)
print(f"PASS: no fill in the monitor halo or on the SRAMs and pads of {arguments.gds}")
