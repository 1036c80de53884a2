# ============================================================================
# seal_ring_fill.py
# Seal ring and active and metal fill of gfr_chip
# ============================================================================
#
# Usage: klayout -n sg13g2 -zz -r flow/scripts/seal_ring_fill.py \
#          -rd input=MERGED.gds -rd areas=AREAS -rd output=FINAL.gds [-rd fault=NAME]
#
# A fault (die: a die 2 um narrower than the stream's, seal_swap: the seal
# ring's length and width swapped, fill_space: a Metal2 fill strip 0.2 um from
# a tile) must make the run fail.
#
# Run with PDK=ihp-sg13g2 and KLAYOUT_PATH set to the kit's klayout folder, so
# that the kit's device library (and its seal ring) is loaded.

import resource
import sys
import time

import pya

start = time.time()
TOP = "gfr_chip"


def fail(message):
    print(f"seal_ring_fill.py: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"[{time.time() - start:6.1f} s {memory:6.0f} MB] {message}", flush=True)


# ----------------------------------------------------------------------------
# Layers (layer, datatype)
# ----------------------------------------------------------------------------

DRAWING, FILLER, NOFILL, SLIT = 0, 22, 23, 24

ACTIV, GATPOLY, CONT, NSD, PSD, SALBLOCK = 1, 5, 6, 7, 14, 28
TRANS, NWELL, NBULAY, PWELL, EDGESEAL = 26, 31, 32, 46, 39
NO_METAL_FILLER = (160, 0)
BLOCK_DATATYPE = 21
OUTLINE = (189, 4)
EDGESEAL_BOUNDARY = (39, 4)
SEAL_RING_BAND = 70.0    # outer band of the die for the seal ring, in um

METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# The first tile of every layer lies on a fixed lattice, so tiles of
# neighbouring free areas keep the pattern's own spacing. Smaller tiles then
# fill what the first leaves, kept clear of the tiles before by their spacing.
# Those of Metal1 to Metal5 are placed for each free polygon alone, because
# the gaps between routed wires are narrower than a lattice step. Sizes in um:
# shape width and height, pitch in x and y, and whether the pattern follows
# the die's lattice.
METAL_TILES = {
    "Metal1":    [(4.0, 4.0, 5.0, 5.0, True), (1.2, 1.2, 1.8, 1.8, False)],
    "Metal2":    [(4.4, 4.4, 5.0, 5.0, True), (2.0, 2.0, 2.6, 2.6, False), (1.2, 1.2, 1.8, 1.8, False)],
    "Metal3":    [(3.6, 3.6, 5.0, 5.0, True), (2.0, 2.0, 2.6, 2.6, False), (1.2, 1.2, 1.8, 1.8, False)],
    "Metal4":    [(3.6, 3.6, 5.0, 5.0, True), (2.0, 2.0, 2.6, 2.6, False), (1.2, 1.2, 1.8, 1.8, False)],
    "Metal5":    [(3.6, 3.6, 5.0, 5.0, True), (2.0, 2.0, 2.6, 2.6, False), (1.2, 1.2, 1.8, 1.8, False)],
    "TopMetal1": [(5.0, 10.0, 8.2, 13.2, True)],
    "TopMetal2": [(5.0, 10.0, 8.2, 13.2, True)],
}

# The active tile is a GatPoly square over a smaller Activ square, so one tile
# adds to both densities. The poly overlaps the Activ by 0.2 um on every side
# (GFil.j asks 0.18). Sizes in um: Activ side, GatPoly side, pitch.
FEOL_TILES = [(4.2, 4.6, 5.5), (1.6, 2.0, 2.9)]

# Layers the active tile keeps clear of, all by 1.6 um: the largest of the
# kit's clearances for Activ and GatPoly fill (AFil.i, 1.5 um to PWell:block)
# with a margin
FEOL_LAYERS = [(ACTIV, DRAWING), (GATPOLY, DRAWING), (CONT, DRAWING), (PSD, DRAWING),
               (NSD, BLOCK_DATATYPE), (SALBLOCK, DRAWING), (NWELL, DRAWING), (NBULAY, DRAWING),
               (TRANS, DRAWING), (PWELL, BLOCK_DATATYPE)]
FEOL_CLEARANCE = 1.6

# The Metal1 rails (0.44 um) leave 3.34 um of each 3.78 um row, which a
# square lattice meets only by chance. The second Metal1 tile therefore steps
# with the rows, centred between the rails. Width, height and pitch in x in
# um.
ROW_TILE = (2.0, 2.0, 3.0)

# Clearances in um of metal fill to drawn metal of its layer and to TRANS
# (MnFil.c, TMnFil.c, MnFil.d and TMnFil.d with a margin)
METAL_CLEARANCE = {"Metal": 0.5, "TopMetal": 3.2}
TRANS_CLEARANCE = {"Metal": 1.1, "TopMetal": 5.0}

# Distances in um
SEAL_CLEARANCE = 5.0     # fill to the inner edge of the seal ring
MACRO_CLEARANCE = 4.0    # fill to the LEF box of SRAMs, pads and the monitor
HALO_CLEARANCE = 1.0     # fill to the monitor's halo

# Fill of Metal1 to Metal5 may come closer to a macro than active fill. Its
# LEF box with 1.5 um leaves 0.88 um to the macro's outermost metal (MnFil.c
# asks 0.42). TopMetal fill keeps 4 um, because a bond pad's TopMetal reaches
# its box (TMnFil.c asks 3 um).
METAL_MACRO_CLEARANCE = {"Metal": 1.5, "TopMetal": MACRO_CLEARANCE}

# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

for name in ("input", "areas", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
fault = globals().get("fault", "")
if fault not in ("", "die", "seal_swap", "fill_space"):
    fail(f"unknown fault {fault}")

layout = pya.Layout()
layout.read(input)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    fail(f"expected the single top cell {TOP}, found {[cell.name for cell in tops]}")
top = tops[0]
note(f"read {input}")

floorplan = {"row": [], "block": [], "master": []}
vias_expected = None
with open(areas) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "vias":
            vias_expected = int(words[1])
            continue
        if words[0] == "master":
            floorplan["master"].append(words[1])
            continue
        if len(words) != 5:
            fail(f"{areas}: cannot read line: {line.strip()}")
        box = pya.DBox(*map(float, words[1:])).to_itype(dbu)
        if words[0] in floorplan:
            floorplan[words[0]].append(box)
        else:
            floorplan[words[0]] = box
for kind in ("die", "core", "monitor", "halo"):
    if kind not in floorplan:
        fail(f"{areas}: no {kind} box")
die = floorplan["die"]


def layer(number, datatype=DRAWING):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


if fault == "die":
    die = pya.Box(die.left, die.bottom, die.right - um(2.0), die.top)


# ----------------------------------------------------------------------------
# Stream checks
# ----------------------------------------------------------------------------

# The die outline comes from the DEF's DIEAREA
outline = pya.Region(top.shapes(layer(*OUTLINE)))
if outline.count() != 1 or outline.bbox() != die:
    fail(f"die outline {outline.bbox()} differs from the database's die {die}")

# A LEF the DEF reader misses loses its vias with only a warning
vias_streamed = sum(inst.size() for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
empty_vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.is_empty()]
if empty_vias:
    fail(f"{len(empty_vias)} empty via cells, for example {empty_vias[0]}")
if vias_expected is None or vias_streamed != vias_expected:
    fail(f"{vias_streamed} vias streamed, the database has {vias_expected}")
note(f"die {die.to_dtype(dbu)}, {vias_streamed} vias as in the database")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's SG13_dev library is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("u"))

# The cell grows by edgeBox on every side of its l (x) and w (y)
die_width = die.width() * dbu
die_height = die.height() * dbu
length, width = die_width - 2 * edge_box, die_height - 2 * edge_box
if fault == "seal_swap":
    length, width = width, length
seal_ring = layout.add_pcell_variant(library, declaration.id(), {"l": f"{length:.3f}u", "w": f"{width:.3f}u"})
placement = pya.Trans(die.left, die.bottom)
top.insert(pya.CellInstArray(seal_ring, placement))

boundary = pya.Region(top.begin_shapes_rec(layer(*EDGESEAL_BOUNDARY)))
if boundary.bbox() != die:
    fail(f"seal ring boundary {boundary.bbox()} differs from the die {die}")
seal_ring_inside = pya.Region(top.begin_shapes_rec(layer(EDGESEAL))).holes()
if seal_ring_inside.is_empty():
    fail("the seal ring has no inner edge")

# Every seal ring shape but its boundary lies in the outer band of the die
band = pya.Region(die) - pya.Region(die).sized(-um(SEAL_RING_BAND))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == EDGESEAL_BOUNDARY:
        continue
    shapes = pya.Region(layout.cell(seal_ring).begin_shapes_rec(index)).transformed(placement)
    if not (shapes - band).is_empty():
        fail(f"seal ring shapes on {info} reach past the outer {SEAL_RING_BAND:g} um of the die")
note(f"seal ring for {die_width:g} x {die_height:g} um, inside {seal_ring_inside.bbox().to_dtype(dbu)}")

# ----------------------------------------------------------------------------
# Fill exclusions
# ----------------------------------------------------------------------------

halo = floorplan["halo"]

# No-fill marks keep any later fill out of the halo as well
for number in [ACTIV, GATPOLY] + list(METALS.values()):
    top.shapes(layer(number, NOFILL)).insert(halo)

# Shapes inside the SRAMs, pads and monitor are not read. Their LEF boxes with
# a margin stand in for them, because their layouts reach up to 0.62 um past
# the box.
macros = pya.Region(floorplan["block"])
macro_cells = []
for name in floorplan["master"]:
    cell = layout.cell(name)
    if cell is None:
        fail(f"macro {name} is not in the stream")
    macro_cells.append(cell.cell_index())

free = seal_ring_inside.sized(-um(SEAL_CLEARANCE))
free -= macros.sized(um(MACRO_CLEARANCE))
free -= pya.Region(halo).sized(um(HALO_CLEARANCE))
free_metal = {}
for kind, clearance in METAL_MACRO_CLEARANCE.items():
    free_metal[kind] = seal_ring_inside.sized(-um(SEAL_CLEARANCE))
    free_metal[kind] -= macros.sized(um(clearance))
    free_metal[kind] -= pya.Region(halo).sized(um(HALO_CLEARANCE))
note(f"{macros.count()} macro boxes kept out, {len(macro_cells)} macro masters not read")

flat = {}


def drawn(number, datatype=DRAWING):
    """Flat shapes of a layer outside the macros."""
    if (number, datatype) not in flat:
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(macro_cells)
        flat[(number, datatype)] = pya.Region(shapes)
    return flat[(number, datatype)]


def fill(name, region, tiles):
    """Fills the region with the tiles in turn and returns the cell that holds them.

    Each tile is a list of (layer, datatype, box) with its pitch, margin and
    lattice origin. The second and later tiles fill what is left, clear of the
    ones before by the margin.
    """
    holder = layout.create_cell(f"gfr_fill_{name}")
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    for index, (shapes, pitch_x, pitch_y, margin, origin) in enumerate(tiles):
        tile = layout.create_cell(f"gfr_fill_{name}_{index}")
        for number, datatype, box in shapes:
            tile.shapes(layer(number, datatype)).insert(pya.DBox(*box).to_itype(dbu))
        footprint = tile.bbox()
        left = pya.Region()
        holder.fill_region(region, tile.cell_index(), footprint,
                           pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), origin,
                           left, pya.Vector(um(margin), um(margin)))
        region = left
    return holder


def clear_spacing(holder, number, space, lattice):
    """Removes tiles placed apart from the lattice that come closer than space.

    Tiles placed for each free polygon alone keep their spacing inside the
    polygon only, so two polygons that touch at a corner can bring tiles
    together. Returns the number of tiles removed.
    """
    removed = 0
    markers = pya.Region(holder.begin_shapes_rec(layer(number, FILLER))).space_check(um(space))
    for pair in markers.each():
        spot = pair.bbox().enlarged(1, 1)
        arrays = [inst for inst in holder.each_overlapping_inst(spot)
                  if inst.cell_index != lattice and inst.is_regular_array()]
        while arrays:
            arrays[0].explode()
            arrays = [inst for inst in holder.each_overlapping_inst(spot)
                      if inst.cell_index != lattice and inst.is_regular_array()]
        doomed = {}
        for inst in holder.each_overlapping_inst(spot):
            if inst.cell_index != lattice and inst.bbox().touches(spot):
                doomed[(inst.cell_index, str(inst.trans))] = inst
        for inst in doomed.values():
            inst.delete()
        removed += len(doomed)
    left = pya.Region(holder.begin_shapes_rec(layer(number, FILLER))).space_check(um(space))
    if not left.is_empty():
        fail(f"{left.count()} pairs of fill tiles on layer {number}/{FILLER} closer than {space:.2f} um, "
             f"for example at {left[0].bbox().to_dtype(dbu)}")
    return removed


def tile_count(holder):
    return sum(inst.size() for inst in holder.each_inst())


rows = sorted(floorplan["row"], key=lambda box: box.bottom)

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------

# Below Metal1, the boxes of the standard cells and vias stand in for their
# shapes, which is quicker than sizing a million contacts. The gaps of a
# placed database's rows are filled here, where the routed one will have
# filler cells.
cell_boxes = pya.Region()
for inst in top.each_inst():
    if inst.cell_index not in macro_cells and inst.cell_index != seal_ring:
        cell_boxes.insert(inst.bbox())
feol = free - cell_boxes.sized(um(FEOL_CLEARANCE))
for number, datatype in FEOL_LAYERS:
    feol -= pya.Region(top.shapes(layer(number, datatype))).sized(um(FEOL_CLEARANCE))
feol -= pya.Region(top.shapes(layer(ACTIV, NOFILL))) | pya.Region(top.shapes(layer(GATPOLY, NOFILL)))

tiles = []
for activ, poly, pitch in FEOL_TILES:
    overlap = (poly - activ) / 2
    tiles.append(([(ACTIV, FILLER, (overlap, overlap, overlap + activ, overlap + activ)),
                   (GATPOLY, FILLER, (0, 0, poly, poly))], pitch, pitch, pitch - poly, die.p1))
note(f"Activ and GatPoly: {tile_count(fill('feol', feol, tiles))} tiles")

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

for name, number in METALS.items():
    kind = "TopMetal" if name.startswith("Top") else "Metal"
    space = free_metal[kind] - drawn(number).sized(um(METAL_CLEARANCE[kind]))
    space -= drawn(number, NOFILL) | drawn(number, SLIT) | drawn(*NO_METAL_FILLER)
    space -= drawn(TRANS).sized(um(TRANS_CLEARANCE[kind]))
    tiles = [([(number, FILLER, (0, 0, width, height))], pitch_x, pitch_y,
              min(pitch_x - width, pitch_y - height), die.p1 if lattice else None)
             for width, height, pitch_x, pitch_y, lattice in METAL_TILES[name]]
    if name == "Metal1" and rows:
        width, height, pitch_x = ROW_TILE
        row = rows[0]
        row_height = row.height() * dbu
        origin = pya.Point(die.left, row.bottom + um((row_height - height) / 2))
        tiles.insert(1, ([(number, FILLER, (0, 0, width, height))], pitch_x, row_height,
                         min(pitch_x - width, row_height - height), origin))
    holder = fill(name.lower(), space, tiles)

    # A strip planted in the gap after a lattice tile, 0.2 um from it, which
    # the clean-up below cannot remove
    if fault == "fill_space" and name == "Metal2":
        first = next(inst for inst in holder.each_inst() if inst.cell.name.endswith("_0"))
        box = first.cell.bbox().transformed(first.trans)
        holder.shapes(layer(number, FILLER)).insert(
            pya.Box(box.right + um(0.2), box.bottom, box.right + um(0.4), box.top))

    spacing = min(tile[3] for tile in tiles)
    removed = clear_spacing(holder, number, spacing, layout.cell(f"gfr_fill_{name.lower()}_0").cell_index())
    note(f"{name}: {tile_count(holder)} tiles, {removed} removed that came closer than {spacing:g} um")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# No date records (each structure's and the library's dates are written as
# zero), so that a rebuild writes the same file to the byte
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
note(f"wrote {output}")
