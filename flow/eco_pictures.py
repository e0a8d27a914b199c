# ==========================================================================
# eco_pictures.py   Spares and new wires of the metal-only change
# ==========================================================================

# Run by KLayout with -rd for: tech_file, lef_files (space-separated),
# def_file, cells (the stage's spare list), nets (its rerouted nets),
# picture_dir, outline and width.

import os
import re
import sys

import pya

outline_layer = (1001, 0)
macro_layer = (1002, 0)
cell_layer = (1003, 0)
spare_layer = (1004, 0)
used_layer = (1005, 0)
wire_layer = (1006, 0)


def paths(text):
    found = [os.path.abspath(path) for path in text.split() if path]
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"eco_pictures: {path} is missing")
    return found


def plain(name):
    return name.replace("\\", "")


def listed(path, skip):
    names = []
    with open(path) as stream:
        for line in stream:
            if line.startswith(skip):
                continue
            names.append(plain(line.rstrip("\n").split("\t")[0]))
    return names


used_cells = set(listed(cells, ("#", "instance\t")))
new_nets = set(listed(nets, ("#",)))
if not used_cells or not new_nets:
    sys.exit("eco_pictures: no spare cells or no nets listed")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = paths(lef_files)
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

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

shapes = {key: top.shapes(layout.layer(*key)) for key in
          (outline_layer, macro_layer, cell_layer, spare_layer, used_layer, wire_layer)}
shapes[outline_layer].insert(pya.Box(top.bbox()))


def property_value(prop_id, key):
    for name, value in layout.properties(prop_id):
        if name == key:
            return plain(str(value))
    return None


# Markers are drawn larger than the cells, so that they show on the die
marker = int(3.0 / layout.dbu)
found_cells = set()
focus = []
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    width_dbu, height_dbu = sizes[instance.cell.name]
    box = pya.Box(0, 0, width_dbu, height_dbu).transformed(instance.trans)
    name = property_value(instance.prop_id, 1)
    if instance.cell.name.startswith("sky130_sram"):
        shapes[macro_layer].insert(box)
    elif name in used_cells:
        shapes[used_layer].insert(box.enlarged(marker, marker))
        found_cells.add(name)
        focus.append(box)
    elif name and re.match(r"^spare_g\d+_", name):
        shapes[spare_layer].insert(box.enlarged(marker // 2, marker // 2))
    elif not instance.cell.name.startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap")):
        shapes[cell_layer].insert(box)
if found_cells != used_cells:
    sys.exit(f"eco_pictures: {sorted(used_cells - found_cells)} are not in {def_file}")

# Wires of the rerouted nets, from the routing layers' shapes
found_nets = set()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if not re.match(r"^(met[1-4]|via[1-3]?|li1|mcon)", info.name or ""):
        continue
    for shape in top.shapes(layer_index).each():
        net = property_value(shape.prop_id, 2) if shape.prop_id else None
        if net in new_nets:
            shapes[wire_layer].insert(shape.polygon if not shape.is_path() else shape.path.polygon())
            found_nets.add(net)
            focus.append(shape.bbox())
missing = new_nets - found_nets
if missing:
    sys.exit(f"eco_pictures: no wires of {sorted(missing)} in {def_file}")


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
add_layer(view, spare_layer, 0x3faf3f, True)
add_layer(view, wire_layer, 0xffff00, True)
add_layer(view, used_layer, 0xff2f2f, True)
os.makedirs(picture_dir, exist_ok=True)

# Whole die, then the neighbourhood of the change
pixels = int(width)
die = top.bbox()
view.zoom_box(pya.DBox(die) * layout.dbu)
path = os.path.join(picture_dir, f"gfc_{outline}_eco.png")
view.save_image(path, pixels, int(pixels * die.height() / die.width()))
print(f"eco_pictures: wrote {path}")

area = pya.Box()
for box in focus:
    area += box
area = area.enlarged(int(30.0 / layout.dbu), int(30.0 / layout.dbu))
view.zoom_box(pya.DBox(area) * layout.dbu)
path = os.path.join(picture_dir, f"gfc_{outline}_eco_zoom.png")
view.save_image(path, pixels, int(pixels * area.height() / area.width()))
print(f"eco_pictures: wrote {path} ({len(found_cells)} spare cells, {len(found_nets)} nets)")
