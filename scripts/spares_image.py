#!/usr/bin/env python3
# ============================================================================
# spares_image.py
# Picture of the spare clusters over the core
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/spares_image.py PLACES.txt SPARES.csv OUTPUT.png

import sys

import klayout.db as db
import klayout.lay as lay

CONTROL_PREFIXES = ("u_core.u_cfg_regs.", "u_core.u_sensor_if.", "u_core.u_framer.",
                    "u_core.u_window_control.", "u_core.u_gap_pattern.")

places, spares, picture = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gfr_chip")

# Outline, macros and pads, standard cells, control registers, spares
LAYERS = [
    ("core",     (1, 0), 0x000000, 0x000000, 0),
    ("macros",   (2, 0), 0x666666, 0xdddddd, 0),
    ("cells",    (3, 0), 0xb4c7dc, 0xb4c7dc, 0),
    ("control",  (4, 0), 0x1f4e9c, 0x1f4e9c, 0),
    ("spares",   (5, 0), 0xcc0000, 0xcc0000, 0),
]
index = {name: layout.layer(*number) for name, number, _, _, _ in LAYERS}


def box(x0, y0, x1, y1, grow=0.0):
    return db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow)


with open(places) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "core":
            x0, y0, x1, y1 = map(float, fields[1:5])
            for edge in (box(x0, y0, x1, y0 + 2), box(x0, y1 - 2, x1, y1), box(x0, y0, x0 + 2, y1), box(x1 - 2, y0, x1, y1)):
                top.shapes(index["core"]).insert(edge)
        elif fields[0] == "macro":
            top.shapes(index["macros"]).insert(box(*map(float, fields[2:6])))
        elif fields[0] == "cell":
            top.shapes(index["cells"]).insert(box(*map(float, fields[3:7])))
        elif fields[0] == "register":
            name = fields[1]
            layer = "control" if name.startswith(CONTROL_PREFIXES) else "cells"
            top.shapes(index[layer]).insert(box(*map(float, fields[3:7]), grow=1.5 if layer == "control" else 0))

count = 0
with open(spares) as handle:
    for line in handle:
        if line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.strip().split(",")
        x, y = float(fields[3]), float(fields[4])
        top.shapes(index["spares"]).insert(box(x, y, x + 4.0, y + 3.78, grow=6.0))
        count += 1
if count == 0:
    sys.exit(f"FAIL spares_image: no spare in {spares}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.show_layout(layout, False)
for name, number, frame, fill, pattern in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number[0]}/{number[1]}@1"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 760)
print(f"spares_image: {count} spares drawn into {picture}")
