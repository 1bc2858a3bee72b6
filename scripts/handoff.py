# ----------------------------------------------------------------------------
# handoff.py  Outline, seal ring, fill and keep-out of the GDS
# ----------------------------------------------------------------------------

import csv
import math
import os
import re
import sys

import klayout.db as db

design = "amf_chip"

# GDS layer numbers of the kit, fill on datatype 22
fill_layers = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
fill_datatype = 22

# The die and seal ring boundaries cover the keep-out by their nature.
boundaries = {(189, 4), (39, 4)}
margin_um = 10.0

if len(sys.argv) != 5:
    sys.exit("usage: handoff.py GDS DEF KEEPOUT_CSV OUT_CSV")
gds_path, def_path, keepout_path, out_path = sys.argv[1:]

errors = []


def check(passed, message):
    print(f"handoff: {'ok   ' if passed else 'ERROR'} {message}")
    if not passed:
        errors.append(message)


# ============================================================================
# Die from the DEF
# ============================================================================

# UNITS and DIEAREA stand in the DEF's header, ahead of the components.
units = None
die = None
with open(def_path) as def_file:
    for line in def_file:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        if line.startswith("COMPONENTS"):
            break
if units is None or die is None:
    sys.exit(f"handoff: ERROR no UNITS or DIEAREA in {def_path}")

# ============================================================================
# GDS
# ============================================================================

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], f"one top cell, {design} (found {', '.join(tops) or 'none'})")
if design not in tops:
    sys.exit(1)
top = layout.cell(design)

scale = 1.0 / (units * layout.dbu)
die_box = db.Box(*(round(value * scale) for value in die))
check(top.bbox() == die_box, f"outline {top.bbox()} equals the DEF's die {die_box}")

seal_rings = [layout.cell(index).name for index in top.each_child_cell()
              if layout.cell(index).name.startswith("sealring")]
check(len(seal_rings) == 1, f"one seal ring cell placed in {design} (found {len(seal_rings)})")

for name, number in fill_layers.items():
    index = layout.find_layer(number, fill_datatype)
    present = index is not None and not top.begin_shapes_rec(index).at_end()
    check(present, f"{name} fill on {number}/{fill_datatype}")

# ============================================================================
# Keep-out
# ============================================================================

with open(keepout_path) as keepout_file:
    rows = [row for row in csv.DictReader(keepout_file) if row["kind"] == "placement"]
if len(rows) != 1:
    sys.exit(f"handoff: ERROR {keepout_path} holds {len(rows)} placement boxes")
keepout = db.Box(*(round(float(rows[0][key]) / layout.dbu) for key in ("llx_um", "lly_um", "urx_um", "ury_um")))

layer_names = {}
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", open(lyp).read()):
    layer_names[source] = name

# Shapes are taken by their bounding boxes, which is exact for the boxes that
# make up nearly all of a routed layout and errs short for other polygons.
band = keepout.enlarged(round(margin_um / layout.dbu), round(margin_um / layout.dbu))
results = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    inside = 0
    nearest = None
    shapes = top.begin_shapes_rec_touching(index, band)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if (box & keepout).area() > 0:
            inside += 1
        else:
            dx = max(keepout.left - box.right, box.left - keepout.right, 0)
            dy = max(keepout.bottom - box.top, box.bottom - keepout.top, 0)
            distance = math.hypot(dx, dy) * layout.dbu
            nearest = distance if nearest is None else min(nearest, distance)
        shapes.next()
    if (info.layer, info.datatype) in boundaries:
        continue
    if inside or nearest is not None:
        source = f"{info.layer}/{info.datatype}"
        results.append((info.layer, info.datatype, layer_names.get(source, ""), source, inside, nearest))
        if inside:
            check(False, f"{source} has {inside} shapes in the keep-out")

with open(out_path, "w") as out_file:
    out_file.write("layer,gds,shapes_inside,nearest_um\n")
    for number, datatype, name, source, inside, nearest in sorted(results):
        out_file.write(f"{name},{source},{inside},{'' if nearest is None else f'{nearest:.3f}'}\n")
check(not any(row[4] for row in results), f"keep-out empty, nearest shapes within {margin_um:.0f} um in {out_path}")

sys.exit(1 if errors else 0)
