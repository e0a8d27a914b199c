# ==========================================================================
# gds_merge.py   Final DEF to GDS with cell and SRAM layouts
# ==========================================================================

# Run by KLayout with -rd for: def_file, gds_file, tech_file, lef_files and
# cell_gds (each a space-separated list), top.

import os
import sys

import pya

pin_datatype = 16
drawing_datatype = 20
metal_layers = [67, 68, 69, 70, 71, 72]


def paths(text):
    found = [os.path.abspath(path) for path in text.split() if path]
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} is missing")
    return found


# --------------------------------------------------------------------------
# DEF with the technology's layer map
# --------------------------------------------------------------------------

# The LEF files are given with full paths, since the technology file would
# look for them beside the DEF and quietly drop every via it cannot find.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = paths(lef_files)

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: {def_file} has no cell {top}")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Every cell that the DEF places takes its layout from the kit's GDS, in
# place of the abstract that the LEF gave it.
libraries = []
for path in paths(cell_gds):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

placed = set()
for instance in top_cell.each_inst():
    placed.add(instance.cell.name)

missing = []
for name in sorted(placed):
    target = layout.cell(name)
    if name.startswith(config.via_cellname_prefix):
        continue
    source = None
    for library in libraries:
        source = library.cell(name)
        if source is not None:
            break
    if source is None:
        missing.append(name)
        continue
    target.clear()
    target.copy_tree(source)

if missing:
    sys.exit("gds_merge: no layout for " + " ".join(missing))

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Block pins are drawn on the pin datatype only. They are copied to the
# drawing datatype, so that the wires of the level above meet metal.
for layer_number in metal_layers:
    pin_layer = layout.find_layer(layer_number, pin_datatype)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, drawing_datatype)
    top_cell.shapes(drawing_layer).insert(top_cell.shapes(pin_layer))

layout.cleanup()
layout.write(gds_file)
print(f"gds_merge: {len(placed)} cells with their layouts, written to {gds_file}")
