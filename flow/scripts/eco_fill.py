# ============================================================================
# eco_fill.py
# An ECO's layout with the start's fill kept away from the change
# ============================================================================
#
# Run with the kit's klayout (as seal_ring_fill.py):
#   klayout -n sg13g2 -zz -r flow/scripts/eco_fill.py -rd start=START.gds
#       -rd filled=FILLED.gds -rd output=ECO.gds [-rd margin=10]
#
# FILLED.gds is the ECO's layout streamed, sealed and filled by the
# release's own scripts (flow/gds.mk), whose fill follows the free area of
# each layer as a whole, so that a change in one place moves tiles far from
# it. This script keeps the start's fill tiles wherever the drawn layout is
# unchanged, and takes the new fill only around the change:
#
# - The drawn change is what differs between START.gds and FILLED.gds in the
#   top cell: its own shapes on each routing layer, and its standard cell
#   instances other than filler cells. A fill holder's window is the change
#   on its own layer (for the FEOL and Metal1 fill, the cells' change too)
#   grown by the margin (10 um, over every fill clearance of
#   seal_ring_fill.py); a holder whose layers did not change keeps the
#   start's tiles as they are.
# - In each fill holder cell (gfr_fill_*), a start tile instance that does not
#   touch the window is kept, and a new one is kept only inside the window
#   shrunk by the widest fill spacing (3.2 um), so that old and new tiles keep
#   their spacing where they meet. Arrays are split into single instances
#   where they cross the window.
#
# The result is written to OUTPUT with a count of the tiles kept and taken
# for each holder. Density and spacing are judged by sign-off's DRC, and the
# extent of the change by scripts/check_eco_fill.py.

import sys

import pya

TOP = "gfr_chip"
ROUTING_LAYERS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]
DRAWING = 0
FILL_SPACE = 3.2


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


start_path = globals().get("start")
filled_path = globals().get("filled")
output_path = globals().get("output")
margin = float(globals().get("margin", "10"))
if not start_path or not filled_path or not output_path:
    fail("start, filled and output are required (-rd)")

start_layout = pya.Layout()
start_layout.read(start_path)
layout = pya.Layout()
layout.read(filled_path)
start_top = start_layout.cell(TOP)
top = layout.cell(TOP)
if start_top is None or top is None:
    fail(f"no cell {TOP}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def is_filler(name):
    return name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_")


def logic_cells(source, cell):
    out = {}
    for inst in cell.each_inst():
        name = source.cell(inst.cell_index).name
        if name.startswith("sg13g2_") and not name.startswith("sg13g2_IOPad") and not is_filler(name):
            out[(name, str(inst.trans))] = inst.bbox()
    return out


# The drawn change on each routing layer, and of the cells
changes = {}
for number in ROUTING_LAYERS:
    changes[number] = pya.Region(start_top.shapes(start_layout.layer(number, DRAWING))) ^ \
        pya.Region(top.shapes(layout.layer(number, DRAWING)))
cells_changed = pya.Region()
start_cells = logic_cells(start_layout, start_top)
eco_cells = logic_cells(layout, top)
for key in set(start_cells) ^ set(eco_cells):
    cells_changed.insert(start_cells.get(key) or eco_cells.get(key))
if cells_changed.is_empty() and all(region.is_empty() for region in changes.values()):
    fail("the layouts have the same drawn shapes and cells")

# A holder's tiles keep clear of its own layer's drawn shapes; the FEOL
# and Metal1 tiles of the cells' too
HOLDER_CHANGE = {"feol": [], "metal1": [8], "metal2": [10], "metal3": [30], "metal4": [50],
                 "metal5": [67], "topmetal1": [126], "topmetal2": [134]}
CELL_LAYERS = {"feol", "metal1"}


def window_of(kind):
    region = pya.Region()
    for number in HOLDER_CHANGE[kind]:
        region += changes[number]
    if kind in CELL_LAYERS:
        region += cells_changed
    return region.merged().sized(um(margin))


def single_instances(source, holder):
    """Each tile of a holder as (tile cell name, transformation, box)."""
    for inst in holder.each_inst():
        name = source.cell(inst.cell_index).name
        array = inst.cell_inst
        for trans in array.each_trans():
            tile_box = source.cell(inst.cell_index).bbox().transformed(trans)
            yield name, trans, tile_box


for holder in [cell for cell in layout.each_cell() if cell.name.startswith("gfr_fill_")
               and not cell.name[len("gfr_fill_"):].split("_")[-1].isdigit()]:
    kind = holder.name[len("gfr_fill_"):]
    if kind not in HOLDER_CHANGE:
        fail(f"fill holder {holder.name} has no layer here")
    start_holder = start_layout.cell(holder.name)
    if start_holder is None:
        fail(f"the start has no fill holder {holder.name}")
    window = window_of(kind)
    inner = window.sized(-um(FILL_SPACE))
    box = window.bbox()
    taken = []
    kept = []
    if not window.is_empty():
        for name, trans, tile_box in single_instances(layout, holder):
            if tile_box.overlaps(box) and not pya.Region(tile_box).inside(inner).is_empty():
                taken.append((name, trans))
    for name, trans, tile_box in single_instances(start_layout, start_holder):
        if window.is_empty() or not tile_box.enlarged(1, 1).overlaps(box) or \
                window.interacting(pya.Region(tile_box)).is_empty():
            kept.append((name, trans))
    holder.clear_insts()
    for name, trans in kept + taken:
        tile = layout.cell(name)
        if tile is None:
            fail(f"no tile cell {name} in the ECO's layout")
        holder.insert(pya.CellInstArray(tile.cell_index(), trans))
    extent = "no change on its layers" if window.is_empty() else \
        f"window ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f}) um"
    print(f"{holder.name}: {extent}; {len(kept)} tiles of the start kept, {len(taken)} new tiles taken")

# No date records, as in seal_ring_fill.py, so that the file repeats
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_path, options)
print(f"wrote {output_path}")
