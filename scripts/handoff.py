# ----------------------------------------------------------------------------
# handoff.py  Seal ring, fill and outline of a handed-off GDS
# ----------------------------------------------------------------------------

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

if len(sys.argv) != 3:
    sys.exit("usage: handoff.py GDS DEF")
gds_path, def_path = sys.argv[1:]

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
check(tops == [design], f"top cell {design} (found {', '.join(tops) or 'none'})")
if tops != [design]:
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

sys.exit(1 if errors else 0)
