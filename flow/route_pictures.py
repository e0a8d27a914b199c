# ==========================================================================
# route_pictures.py   Routed layout and global-route congestion pictures
# ==========================================================================

# Run by KLayout with -rd for: tech_file, lef_files (space-separated),
# route_def, grt_def, congestion (the global router's report), picture_dir,
# outline, width and small_width (the README's picture).

import os
import re
import sys

import pya

metal_colors = {
    (68, 20): 0x3f7fff,
    (69, 20): 0xff3f3f,
    (70, 20): 0x3fbf3f,
    (71, 20): 0xffbf00,
}
outline_layer = (1001, 0)
macro_layer = (1002, 0)
congestion_layer = 1000
congestion_colors = {1: 0xffff00, 2: 0xff8000, 3: 0xff0000}


def paths(text):
    found = [os.path.abspath(path) for path in text.split() if path]
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"route_pictures: {path} is missing")
    return found


# The LEF files are given with full paths, since the technology file would
# look for them beside the DEF.
def read_def(path):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = paths(lef_files)
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def add_layer(view, layer, datatype, color, filled):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def save(view, layout, name, pixels):
    view.max_hier_levels = 1
    view.zoom_fit()
    box = layout.top_cell().bbox()
    path = os.path.join(picture_dir, name)
    view.save_image(path, int(pixels), int(int(pixels) * box.height() / box.width()))
    print(f"route_pictures: wrote {path}")


# The core outline and the macros are drawn as shapes of the top cell, so
# that no cell needs to be opened.
def mark_outline(layout):
    top = layout.top_cell()
    outline = layout.layer(*outline_layer)
    top.shapes(outline).insert(pya.Box(top.bbox()))
    macros = layout.layer(*macro_layer)
    for instance in top.each_inst():
        if instance.cell.name.startswith("sky130_sram"):
            top.shapes(macros).insert(instance.bbox())


def new_view(layout):
    mark_outline(layout)
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("inst-color", "#000000")
    view.clear_layers()
    add_layer(view, *outline_layer, 0x9f9f9f, False)
    add_layer(view, *macro_layer, 0x5f5f5f, True)
    return view


os.makedirs(picture_dir, exist_ok=True)

# --------------------------------------------------------------------------
# Routed layout
# --------------------------------------------------------------------------

# Signal metals only: the met5 straps would cover the whole core.
routed = read_def(route_def)
view = new_view(routed)
for (layer, datatype), color in metal_colors.items():
    add_layer(view, layer, datatype, color, True)
save(view, routed, f"gfc_{outline}_route.png", width)
save(view, routed, f"gfc_{outline}_route_small.png", small_width)

# --------------------------------------------------------------------------
# Global-route congestion
# --------------------------------------------------------------------------

# Each gcell edge that the report lists is drawn over the placed cells, in
# yellow for one track above the adjusted capacity, orange for two or three
# and red for more.
placed = read_def(grt_def)
top = placed.top_cell()
scale = 1.0 / placed.dbu
with open(congestion) as report:
    overflow = 0
    for line in report:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            box = pya.Box(*[round(float(value) * scale) for value in found.groups()])
            level = 1 if overflow <= 1 else 2 if overflow <= 3 else 3
            top.shapes(placed.layer(congestion_layer, level)).insert(box)

view = new_view(placed)
for level, color in congestion_colors.items():
    add_layer(view, congestion_layer, level, color, True)
save(view, placed, f"gfc_{outline}_congestion.png", width)
