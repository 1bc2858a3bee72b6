# ----------------------------------------------------------------------------
# gds.py  GDS stream with seal ring and metal and active fill
# ----------------------------------------------------------------------------

import os
import re
import sys
import time

import pya

design   = "amf_chip"
flow_dir = os.environ.get("FLOW_DIR", "build/flow")
in_def   = os.path.join(flow_dir, "final.def")
out_gds  = os.path.join(flow_dir, "final.gds")

pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams    = ["RM_IHPSG13_1P_512x32_c2_bm_bist",
            "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "RM_IHPSG13_1P_64x64_c2_bm_bist"]

started = time.time()


def log(message):
    print(f"[gds {time.time() - started:6.0f} s] {message}", flush=True)


# ============================================================================
# Stream from the DEF
# ============================================================================

# LEF paths are given in full here. Through the .lyt they would count from
# the DEF's folder, and a GDS streamed from elsewhere loses its vias.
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

# Abstracts are emptied and then filled from the cells' own GDS.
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

# Every master placed in the design must have found its layout. Some kit
# cells deeper down are empty by design.
errors = 0
for index in top.each_child_cell():
    cell = stream.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

# Layers that the map does not number (DEF blockages and the like) are
# dropped, since they have no meaning in the mask data.
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.layer < 0:
        log(f"dropping unmapped layer {info}")
        stream.delete_layer(index)

log(f"streamed {in_def}")

def um(value):
    return round(value / stream.dbu)


def layer(number, datatype=0):
    return stream.layer(number, datatype)


# ============================================================================
# Outline and keep-out
# ============================================================================

def_text = open(in_def).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
scale = 1.0 / (def_units * stream.dbu)
die_box = pya.Box(*(round(value * scale) for value in die))

# The keep-out is the largest hard placement blockage.
keepout_box = pya.Box()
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
    sys.exit("[ERROR] no keep-out blockage in the DEF")
keepout = pya.Region(keepout_box)
log(f"die {die_box}, keep-out {keepout_box}")

# ============================================================================
# Seal ring
# ============================================================================

# The kit's PCell counts its edge box inside the given size, and its w runs
# along y, so the sizes are checked against the die after the variant exists.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("[ERROR] SG13_dev library missing: run klayout -n sg13g2 with KLAYOUT_PATH at the kit")
declaration = library.layout().pcell_declaration("sealring")
edge_box = 0.0
for parameter in declaration.get_parameters():
    if parameter.name == "edgeBox":
        edge_box = float(re.sub("[a-zA-Z]+", "", str(parameter.default)))
width_um  = die_box.width() * stream.dbu - 2 * edge_box
height_um = die_box.height() * stream.dbu - 2 * edge_box
for w_um, l_um in ((height_um, width_um), (width_um, height_um)):
    variant = stream.add_pcell_variant(library, declaration.id(), {"w": f"{w_um}u", "l": f"{l_um}u"})
    if stream.cell(variant).bbox().width() == die_box.width():
        break
seal_index = stream.convert_cell_to_static(variant)
top.insert(pya.CellInstArray(seal_index, pya.Trans(die_box.p1 - stream.cell(seal_index).bbox().p1)))
log(f"seal ring {stream.cell(seal_index).bbox()}")

# ============================================================================
# Fill
# ============================================================================

# Fill goes inside the seal ring, outside the keep-out.
seal_inner = pya.Region(stream.cell(seal_index).begin_shapes_rec(layer(39, 0))).merged().holes()
seal_inner.transform(pya.Trans(die_box.p1 - stream.cell(seal_index).bbox().p1))
fill_area = seal_inner - keepout

# Cell outlines bar active fill: nothing may be drawn on a device layer over
# a cell. Pads and bond pads also bar metal fill.
cell_outlines = pya.Region()
pad_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell_index == seal_index:
        continue
    cell_outlines.insert(instance.bbox())
    if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler") \
            or name.startswith("bondpad"):
        pad_outlines.insert(instance.bbox())
cell_outlines = cell_outlines.sized(um(1.2))
pad_outlines.merge()

def fill_cell(name, number, width, height):
    cell = stream.create_cell(name)
    cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell.cell_index()


# Free area of one layer, worked out in tiles on four threads: the fill area
# less the blocked shapes grown by their spacing and the given outlines. An
# opening by half the smallest fill box drops slivers that no box fits. The
# processor clips each tile's output to the tile.
def free_area(blocking, spacing, outlines, opening):
    processor = pya.TilingProcessor()
    processor.dbu = stream.dbu
    processor.tile_size(200.0, 200.0)
    processor.tile_border(20.0, 20.0)
    processor.threads = 4
    processor.input("area", fill_area)
    processor.input("outlines", outlines)
    names = []
    for number, datatype in blocking:
        name = f"shapes_{number}_{datatype}"
        processor.input(name, stream, top.cell_index(), layer(number, datatype))
        names.append(name)
    processor.var("spacing", spacing)
    processor.var("opening", opening)
    result = pya.Region()
    processor.output("result", result)
    blocked = "".join(f" - {name}.sized(spacing)" for name in names)
    processor.queue(f"""
        var free = area{blocked} - outlines;
        free = free.sized(-opening).sized(opening);
        _output(result, free);
    """)
    processor.execute("fill area")
    return result.merged()


# fill_region places arrays, so boxes are counted through each array's size.
def fill_layer(name, cell_index, footprint, row_step, column_step, free):
    top.fill_region(free, cell_index, footprint, row_step, column_step, pya.Point(0, 0))
    boxes = sum(max(instance.na, 1) * max(instance.nb, 1) for instance in top.each_inst()
                if instance.cell_index == cell_index)
    log(f"{name}: {boxes} fill boxes")


# Metal1 to Metal5: 2 x 5 um boxes along each layer's routing direction,
# then 2 x 2 um boxes in the gaps that are left. Boxes keep 0.5 um from each
# other and 0.45 um from any wire (the kit asks 0.42 um). With 1.2 um between
# boxes, 1.0 um from wires and the long side across the routing, Metal2 came
# to less than its 35% global and 25% windowed minimum (run route-01). Boxes
# 0.5 um apart cover at most 73% of an empty area, below the 75% maximum.
metal_fills = [("Metal1", 8, 5.0, 2.0), ("Metal2", 10, 2.0, 5.0), ("Metal3", 30, 5.0, 2.0),
               ("Metal4", 50, 2.0, 5.0), ("Metal5", 67, 5.0, 2.0)]
for name, number, width, height in metal_fills:
    spacing = um(0.5)
    blocking = [(number, 0), (number, 2), (number, 23), (26, 0), (160, 0)]
    for suffix, box_width, box_height in (("", width, height), ("_2x2", 2.0, 2.0)):
        index = fill_cell(f"FILL_{name}{suffix}", number, box_width, box_height)
        footprint = pya.Box(-spacing // 2, -spacing // 2, um(box_width) + spacing // 2, um(box_height) + spacing // 2)
        # The footprint keeps half the spacing round each box, so blockers
        # are grown by the rest of the distance.
        free = free_area(blocking + [(number, 22)], um(0.2), pad_outlines,
                         min(footprint.width(), footprint.height()) // 2 - 1)
        fill_layer(f"{name}{suffix}", index, footprint, pya.Vector(footprint.width(), 0),
                   pya.Vector(0, footprint.height()), free)

# TopMetal1 and TopMetal2: 10 x 5 um boxes, 3 um apart, 4.9 um from any wire
top_fills = [("TopMetal1", 126, 10.0, 5.0), ("TopMetal2", 134, 5.0, 10.0)]
for name, number, width, height in top_fills:
    index = fill_cell(f"FILL_{name}", number, width, height)
    spacing = um(3.0)
    footprint = pya.Box(-spacing // 2, -spacing // 2, um(width) + spacing // 2, um(height) + spacing // 2)
    free = free_area([(number, 0), (number, 2), (number, 23)], um(4.9), pad_outlines,
                     min(footprint.width(), footprint.height()) // 2 - 1)
    fill_layer(name, index, footprint, pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()), free)

# Activ and GatPoly: the kit's pattern, 1.5 um from every cell outline and
# from the seal ring. Device shapes all lie inside cells, so the outlines
# stand in for them.
device_outlines = cell_outlines.sized(um(0.3)) + (pya.Region(die_box) - fill_area.sized(um(-1.5)))
device_free = free_area([], 0, device_outlines, um(1.5))

activ_index = fill_cell("FILL_Activ", 1, 3.4, 3.4)
fill_layer("Activ", activ_index, pya.Box(um(-0.8), 0, um(4.2), um(3.4)),
           pya.Vector(um(5.0), um(2.5)), pya.Vector(0, um(5.0)), device_free)

poly_index = fill_cell("FILL_GatPoly", 5, 5.0, 1.4)
fill_layer("GatPoly", poly_index, pya.Box(0, um(-1.0), um(5.0), um(2.4)),
           pya.Vector(um(10.0), 0), pya.Vector(um(5.0), um(2.5)), device_free)

# ============================================================================
# Output
# ============================================================================

save = pya.SaveLayoutOptions()
save.write_context_info = False
stream.write(out_gds, save)
log(f"wrote {out_gds}")

# The keep-out must hold nothing but the die and seal boundaries.
boundaries = {(189, 4), (39, 4)}
intruders = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if (info.layer, info.datatype) in boundaries:
        continue
    region = pya.Region(top.begin_shapes_rec_touching(index, keepout_box)) & keepout
    if not region.is_empty():
        print(f"[ERROR] {stream.get_info(index)} has {region.count()} shapes in the keep-out")
        intruders += 1

sys.exit(1 if errors or intruders else 0)
