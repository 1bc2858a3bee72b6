# ----------------------------------------------------------------------------
# eco_gds.py  ECO GDS with the base seal ring and fill
# ----------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

design   = "amf_chip"
flow_dir = os.environ.get("FLOW_DIR", "build/flow")
eco_dir  = os.environ.get("ECO_DIR", "build/eco")
base_gds = os.path.join(flow_dir, "final.gds")
in_def   = os.path.join(eco_dir, "final.def")
out_gds  = os.path.join(eco_dir, "final.gds")
report   = os.path.join(eco_dir, "eco_fill.rpt")

pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams    = ["RM_IHPSG13_1P_512x32_c2_bm_bist",
            "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "RM_IHPSG13_1P_64x64_c2_bm_bist"]

started = time.time()


def log(message):
    print(f"[eco_gds {time.time() - started:6.0f} s] {message}", flush=True)


def fail(message):
    print(f"[ERROR] eco_gds: {message}", flush=True)
    sys.exit(1)


# ============================================================================
# Stream from the DEF
# ============================================================================

# The same libraries, map and steps as the base stream, so that every cell
# and via comes out as it did there.
lef_files = [os.path.join(platform, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lef_files += [os.path.join(sram_dir, "lef", f"{sram}.lef") for sram in srams]
gds_files = [os.path.join(platform, "gds", name) for name in
             ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(sram_dir, "gds", f"{sram}.gds") for sram in srams]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(top_index))
layout = None

errors = 0
for index in top.each_child_cell():
    cell = stream.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.layer < 0:
        stream.delete_layer(index)

log(f"streamed {in_def}")


def um(value):
    return round(value / stream.dbu)


def layer(number, datatype=0):
    return stream.layer(number, datatype)


# ============================================================================
# Base seal ring and fill
# ============================================================================

base = pya.Layout()
base.read(base_gds)
base_top = base.cell(design)
if base_top is None or base.dbu != stream.dbu:
    fail(f"{base_gds} has no cell {design} at {stream.dbu} um")

# The seal ring and every fill array are taken over unchanged, so Activ and
# GatPoly fill stay exactly as in the base.
copied = {}
fill_instances = []
for instance in base_top.each_inst():
    name = instance.cell.name
    if not (name.startswith("sealring") or name.startswith("FILL_")):
        continue
    if name not in copied:
        target = stream.create_cell(name)
        target.copy_tree(instance.cell)
        copied[name] = target.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = copied[name]
    new = top.insert(array)
    if name.startswith("FILL_"):
        fill_instances.append((name, new))
if not any(name.startswith("sealring") for name in copied):
    fail(f"no seal ring in {base_gds}")
log(f"copied {len(fill_instances)} fill arrays and the seal ring from {base_gds}")

# ============================================================================
# Changed routing
# ============================================================================

# Routing is what the DEF puts in the top cell: its own shapes and its via
# cells. Cells, fill and the seal ring are left out of the comparison.
def routing(layout_, top_, number):
    index = layout_.find_layer(number, 0)
    if index is None:
        return pya.Region()
    iterator = top_.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells(design)
    iterator.select_cells("VIA*")
    return pya.Region(iterator).merged()


metals = [("Metal1", 8, 5.0, 2.0), ("Metal2", 10, 2.0, 5.0), ("Metal3", 30, 5.0, 2.0),
          ("Metal4", 50, 2.0, 5.0), ("Metal5", 67, 5.0, 2.0)]
changes = {}
for name, number, _, _ in metals:
    eco_wires = routing(stream, top, number)
    base_wires = routing(base, base_top, number)
    added = eco_wires - base_wires
    removed = base_wires - eco_wires
    changes[number] = (added, removed)
    log(f"{name}: {added.count()} added and {removed.count()} removed wire shapes")
base = None

# ============================================================================
# Fill near the changed wires
# ============================================================================

seal_index = next(index for name, index in copied.items() if name.startswith("sealring"))
seal_inner = pya.Region(stream.cell(seal_index).begin_shapes_rec(layer(39, 0))).merged().holes()
seal_inner.transform(next(inst.trans for inst in top.each_inst() if inst.cell_index == seal_index))

keepout_box = pya.Box()
def_text = open(in_def).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
scale = 1.0 / (def_units * stream.dbu)
blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", def_text, re.S)
for entry in blockages.group(1).split(";"):
    if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
        continue
    corners = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if corners:
        box = pya.Box(*(round(int(value) * scale) for value in corners.groups()))
        if box.area() > keepout_box.area():
            keepout_box = box
if keepout_box.empty():
    fail("no keep-out blockage in the DEF")
keepout = pya.Region(keepout_box)
fill_area = seal_inner - keepout

pad_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(instance.bbox())
pad_outlines.merge()

# Fill boxes keep 0.45 um from wires and 0.5 um from each other, as in the
# base stream.
wire_gap = um(0.45)
fill_gap = um(0.5)
local_reach = um(5.0)
lines = [f"{'layer':<8} {'wires added':>12} {'wires removed':>14} {'fill removed':>13} {'fill added':>11}"]

for name, number, width, height in metals:
    added, removed = changes[number]
    fill_names = (f"FILL_{name}", f"FILL_{name}_2x2")
    if added.is_empty() and removed.is_empty():
        lines.append(f"{name:<8} {0:12d} {0:14d} {0:13d} {0:11d}")
        continue

    # Boxes too close to a new wire are dropped. Arrays that they belong to
    # are split into single boxes first.
    zone = added.sized(wire_gap - 1)
    zone_box = zone.bbox()
    dropped = 0
    for fill_name, instance in list(fill_instances):
        if fill_name not in fill_names or not instance.bbox().overlaps(zone_box):
            continue
        cell_box = instance.cell.bbox()
        elements = list(instance.cell_inst.each_trans())
        boxes = pya.Region()
        boxes.merged_semantics = False
        for trans in elements:
            boxes.insert(cell_box.transformed(trans))
        hit = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in boxes.interacting(zone).each()}
        if not hit:
            continue
        cell_index = instance.cell_index
        instance.delete()
        for trans in elements:
            box = cell_box.transformed(trans)
            if (box.left, box.bottom) in hit:
                dropped += 1
            else:
                top.insert(pya.CellInstArray(cell_index, trans))

    # The area round the changed wires is filled again on the base grid.
    local = (added + removed).sized(local_reach) & fill_area
    search = local.bbox()
    blockers = pya.Region()
    for blocking in ((number, 0), (number, 2), (number, 23), (26, 0), (160, 0), (number, 22)):
        iterator = top.begin_shapes_rec_overlapping(layer(*blocking), search)
        blockers.insert(iterator)
    placed = 0
    for suffix, box_width, box_height in (("", width, height), ("_2x2", 2.0, 2.0)):
        cell_name = f"FILL_{name}{suffix}"
        cell = stream.cell(cell_name)
        if cell is None:
            fail(f"no fill cell {cell_name} in the base")
        footprint = pya.Box(-fill_gap // 2, -fill_gap // 2,
                            um(box_width) + fill_gap // 2, um(box_height) + fill_gap // 2)
        opening = min(footprint.width(), footprint.height()) // 2 - 1
        free = (local - blockers.sized(um(0.2)) - pad_outlines).sized(-opening).sized(opening)
        scratch = stream.create_cell("ECO_FILL_SCRATCH")
        scratch.fill_region(free, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                            pya.Vector(0, footprint.height()), pya.Point(0, 0))
        new_boxes = pya.Region()
        for instance in scratch.each_inst():
            top.insert(instance.cell_inst)
            for trans in instance.cell_inst.each_trans():
                new_boxes.insert(cell.bbox().transformed(trans))
        stream.delete_cell(scratch.cell_index())
        placed += new_boxes.count()
        blockers += new_boxes
    lines.append(f"{name:<8} {added.count():12d} {removed.count():14d} {dropped:13d} {placed:11d}")
    log(f"{name}: {dropped} fill boxes dropped, {placed} placed")

with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ============================================================================
# Output
# ============================================================================

save = pya.SaveLayoutOptions()
save.write_context_info = False
stream.write(out_gds, save)
log(f"wrote {out_gds}")

boundaries = {(189, 4), (39, 4)}
intruders = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if (info.layer, info.datatype) in boundaries:
        continue
    region = pya.Region(top.begin_shapes_rec_touching(index, keepout_box)) & keepout
    if not region.is_empty():
        print(f"[ERROR] {info} has {region.count()} shapes in the keep-out")
        intruders += 1

sys.exit(1 if errors or intruders else 0)
