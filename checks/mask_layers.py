#!/usr/bin/env python3
# ==========================================================================
# mask_layers.py    GDS layers that differ between two releases
# ==========================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter


def fail(message):
    print(f"mask_layers: {message}", file=sys.stderr)
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"the klayout Python module is missing ({error}), run the script with $PYTHON_EXE")

parser = argparse.ArgumentParser()
parser.add_argument("old_gds")
parser.add_argument("new_gds")
parser.add_argument("output", help="file that receives the table")
parser.add_argument("--layer-properties", action="append", metavar="LYP",
                    help="KLayout layer properties that name the layers (default: the platform's)")
parser.add_argument("--top", help="top cell, when a file holds more than one")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# A stale table must never stand in for this run's result.
try:
    os.remove(arguments.output)
except FileNotFoundError:
    pass
except OSError as error:
    fail(f"cannot remove the old table {arguments.output}: {error.strerror}")

# --------------------------------------------------------------------------
# Layer names
# --------------------------------------------------------------------------

# An entry gives its layer in <source> ("68/20@1", or "text.drawing 83/44@1")
# and its name in <name> ("met1.drawing - 68/20"), or only in the source.
def read_names(paths):
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the layer properties {path}: {error}")
        for entry in root.iter("properties"):
            source = (entry.findtext("source") or "").strip()
            match = re.search(r"(\d+)/(\d+)(@\d+)?$", source)
            if not match:
                continue
            name = re.sub(r"\s*-\s*\d+/\d+$", "", (entry.findtext("name") or "").strip())
            name = name or source[:match.start()].strip()
            if name:
                names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        fail(f"no layer names in {', '.join(paths)}")
    return names


if arguments.layer_properties:
    property_files = arguments.layer_properties
elif os.environ.get("FLOW_HOME"):
    property_files = [os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp")]
else:
    fail("FLOW_HOME is not set, so the kit's layer properties are unknown (give --layer-properties)")
names = read_names(property_files)

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

# The stream must end with ENDLIB (00 04 04 00), before zero padding only.
# KLayout stops reading at ENDLIB, so bytes appended after it would pass.
def check_stream(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        size = os.path.getsize(path)
        with open(path, "rb") as stream:
            stream.seek(max(0, size - 65536))
            tail = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if size == 0:
        fail(f"{path} is empty")
    if not tail.rstrip(b"\0").endswith(b"\x00\x04\x04"):
        fail(f"{path} does not end with an ENDLIB record, so it is truncated or not a GDS file")


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot parse {path}: {error}")

    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail(f"{path} places cells that it does not define: {', '.join(sorted(ghosts)[:5])}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{path} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), "
                 f"give --top")
        top = tops[0]
    if not layout.layer_indexes() or top.bbox().empty():
        fail(f"{path} holds no shapes under {top.name}")
    return layout, top


check_stream(arguments.old_gds)
check_stream(arguments.new_gds)

start = time.time()
old_layout, old_top = read_gds(arguments.old_gds)
new_layout, new_top = read_gds(arguments.new_gds)
if old_top.name != new_top.name:
    fail(f"the top cells differ: {old_top.name} in {arguments.old_gds}, {new_top.name} in {arguments.new_gds}")
if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
    fail(f"the database units differ: {old_layout.dbu} um against {new_layout.dbu} um")
dbu = old_layout.dbu
read_time = time.time() - start

# --------------------------------------------------------------------------
# Flat comparison by layer
# --------------------------------------------------------------------------

# Polygons are compared by a hierarchical XOR on merged geometry, so a
# shape split differently or moved into another cell is no difference.
# Labels are compared flat as (text, x, y), counted with repeats.
store = db.DeepShapeStore()
store.threads = arguments.threads


def polygons(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def labels(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


layers = {(info.layer, info.datatype) for layout in (old_layout, new_layout)
          for info in (layout.get_info(index) for index in layout.layer_indexes())}
if not layers:
    fail("neither file has a layer")

rows = []
for number, datatype in sorted(layers):
    info = db.LayerInfo(number, datatype)
    difference = polygons(old_layout, old_top, info) ^ polygons(new_layout, new_top, info)
    old_labels = labels(old_layout, old_top, info)
    new_labels = labels(new_layout, new_top, info)
    label_count = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
    rows.append({
        "number": number,
        "datatype": datatype,
        "name": names.get((number, datatype)),
        "polygons": difference.count(),
        "area": difference.area() * dbu * dbu,
        "labels": label_count,
    })
    rows[-1]["differs"] = rows[-1]["polygons"] > 0 or label_count > 0
compare_time = time.time() - start - read_time

unnamed = [f"{row['number']}/{row['datatype']}" for row in rows if row["differs"] and not row["name"]]
if unnamed:
    fail(f"differing layers without a name in {', '.join(property_files)}: {', '.join(unnamed)}")

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

lines = [
    f"Layers of {arguments.new_gds}",
    f"against   {arguments.old_gds}",
    f"top cell {old_top.name}, polygons and area of the XOR, labels moved or renamed",
    "",
    f"{'layer':<12} {'purpose':<12} {'GDS':>7} {'polygons':>9} {'area um2':>12} {'labels':>8}  result",
    f"{'-' * 12} {'-' * 12} {'-' * 7} {'-' * 9} {'-' * 12} {'-' * 8}  {'-' * 7}",
]
for row in rows:
    layer, _, purpose = (row["name"] or "-").partition(".")
    lines.append(f"{layer:<12} {purpose or '-':<12} {row['number']:>4}/{row['datatype']:<2} "
                 f"{row['polygons']:>9} {row['area']:>12.3f} {row['labels']:>8}  "
                 f"{'differs' if row['differs'] else 'same'}")
lines.append("")

differing = [row for row in rows if row["differs"]]
if differing:
    listed = ", ".join(f"{re.sub(r'[.]drawing$', '', row['name'])} ({row['number']}/{row['datatype']})"
                       for row in differing)
    lines.append(f"Differing layers: {listed}")
else:
    lines.append(f"Differing layers: none of the {len(rows)} layers")

text = "\n".join(lines) + "\n"
try:
    with open(arguments.output, "w") as stream:
        stream.write(text)
except OSError as error:
    fail(f"cannot write {arguments.output}: {error.strerror}")
sys.stdout.write(text)
print(f"mask_layers: {len(rows)} layers compared, reading took {read_time:.0f} s "
      f"and the comparison {compare_time:.0f} s", file=sys.stderr)
