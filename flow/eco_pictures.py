# ==========================================================================
# eco_pictures.py   Cells of the ECO on the routed layout
# ==========================================================================

# Run by KLayout with -rd for: tech_file, lef_files (space-separated),
# def_file, cells (the ECO's cell list), links (its scan links),
# picture_dir, outline and width.

import os
import re
import sys

import pya

outline_layer = (1001, 0)
macro_layer = (1002, 0)
cell_layer = (1003, 0)
new_layer = (1004, 0)
repair_layer = (1005, 0)
link_layer = (1006, 0)


def paths(text):
    found = [os.path.abspath(path) for path in text.split() if path]
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"eco_pictures: {path} is missing")
    return found


def plain(name):
    return name.replace("\\", "")


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = paths(lef_files)
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# New cells by name, split into the change and the repair buffers
new_cells = {}
with open(cells) as stream:
    for line in stream:
        if line.startswith(("#", "instance\t")):
            continue
        fields = line.rstrip("\n").split("\t")
        kind = "new" if re.match(r"^(eco_alarm_|u_regfile\.|u_monitor\.)", plain(fields[0])) else "repair"
        new_cells[plain(fields[0])] = kind
link_cells = set(plain(name) for name in re.findall(r"\{(\d+) \{([^}]*)\}", open(links).read()) for name in [name[1]])
if not new_cells or not link_cells:
    sys.exit("eco_pictures: no new cells or no scan links")

# The cells' LEF views give no shapes on these layers, so each instance is
# drawn from its master's size.
sizes = {}
for path in paths(lef_files):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (int(round(float(words[1]) / layout.dbu)), int(round(float(words[3]) / layout.dbu)))
            macro = None


def cell_box(instance):
    width_dbu, height_dbu = sizes[instance.cell.name]
    box = pya.Box(0, 0, width_dbu, height_dbu)
    return box.transformed(instance.trans)


shapes = {key: top.shapes(layout.layer(*key)) for key in
          (outline_layer, macro_layer, cell_layer, new_layer, repair_layer, link_layer)}
shapes[outline_layer].insert(pya.Box(top.bbox()))

# Markers are drawn larger than the cells, so that they show on the die
marker = int(3.0 / layout.dbu)
found = {"new": 0, "repair": 0, "link": 0}
new_boxes = []
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    box = cell_box(instance)
    name = None
    for key, value in layout.properties(instance.prop_id):
        if key == 1:
            name = plain(str(value))
    if instance.cell.name.startswith("sky130_sram"):
        shapes[macro_layer].insert(box)
    elif name in new_cells:
        kind = new_cells[name]
        shapes[new_layer if kind == "new" else repair_layer].insert(box.enlarged(marker, marker))
        found[kind] += 1
        new_boxes.append(box)
    elif name in link_cells:
        shapes[link_layer].insert(box.enlarged(2 * marker, 2 * marker))
        found["link"] += 1
    elif not instance.cell.name.startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap")):
        shapes[cell_layer].insert(box)
expected = {kind: list(new_cells.values()).count(kind) for kind in ("new", "repair")}
expected["link"] = len(link_cells)
if found != expected:
    sys.exit(f"eco_pictures: found {found} of {expected} cells in {def_file}")


def add_layer(view, key, color, filled):
    node = pya.LayerPropertiesNode()
    node.source = f"{key[0]}/{key[1]}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier_levels = 1
view.clear_layers()
add_layer(view, outline_layer, 0x9f9f9f, False)
add_layer(view, macro_layer, 0x4f4f4f, True)
add_layer(view, cell_layer, 0x2f3f5f, True)
add_layer(view, link_layer, 0xffff00, True)
add_layer(view, repair_layer, 0xff9f00, True)
add_layer(view, new_layer, 0xff2f2f, True)
os.makedirs(picture_dir, exist_ok=True)

# Whole die, then the register file's neighbourhood
pixels = int(width)
die = top.bbox()
view.zoom_box(pya.DBox(die) * layout.dbu)
path = os.path.join(picture_dir, f"gfc_{outline}_eco.png")
view.save_image(path, pixels, int(pixels * die.height() / die.width()))
print(f"eco_pictures: wrote {path}")

left = min(box.left for box in new_boxes)
bottom = min(box.bottom for box in new_boxes)
right = max(box.right for box in new_boxes)
top_edge = max(box.top for box in new_boxes)
margin = int(60.0 / layout.dbu)
area = pya.Box(left - margin, bottom - margin, right + margin, top_edge + margin)
view.zoom_box(pya.DBox(area) * layout.dbu)
path = os.path.join(picture_dir, f"gfc_{outline}_eco_zoom.png")
view.save_image(path, pixels, int(pixels * area.height() / area.width()))
print(f"eco_pictures: wrote {path} ({found['new']} new cells, {found['repair']} repair buffers, "
      f"{found['link']} scan links)")
