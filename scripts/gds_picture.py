"""Routed layout picture from the GDS: metal layers M1 to M9.

    $PYTHON_EXE scripts/gds_picture.py DESIGN.gds OUT.png [WIDTH]

Each drawn metal layer gets its own colour at part opacity, so that the layers
over the standard cells show through. The kit's SRAM macros have no layout, so
they show as the areas that only the grid's straps cross.
Fails if the GDS has no top cell or none of the metal layers.
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ASAP7 stream layers of the metals (the platform's layer map)
METALS = [
    ("M1", 19, "#9aa0a6"),
    ("M2", 20, "#4f81bd"),
    ("M3", 30, "#9bbb59"),
    ("M4", 40, "#f79646"),
    ("M5", 50, "#8064a2"),
    ("M6", 60, "#4bacc6"),
    ("M7", 70, "#c0504d"),
    ("M8", 80, "#d4a017"),
    ("M9", 90, "#7f7f7f"),
]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    sys.exit(f"{gds_path}: no top cell")
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
if not any((number, 0) in present for _, number, _ in METALS):
    sys.exit(f"{gds_path}: none of the metal layers M1 to M9")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
colours = {number: int(colour[1:], 16) for _, number, colour in METALS}
shown = 0
it = view.begin_layers()
while not it.at_end():
    node = it.current().dup()
    if node.source_layer in colours and node.source_datatype == 0:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1
        node.transparent = True
        node.visible = True
        shown += 1
    else:
        node.visible = False
    view.set_layer_properties(it, node)
    it.next()
if shown == 0:
    sys.exit(f"{gds_path}: no metal layer to show")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"{png_path}: {width} x {height} px, top cell {top.name}, "
      f"{box.width():.3f} x {box.height():.3f} um")
