# ----------------------------------------------------------------------------
# xor_frontend.py  Front-end layer XOR of two GDS files
# ----------------------------------------------------------------------------

import os
import re
import sys
import time

import klayout.db as pya

if len(sys.argv) not in (3, 4):
    sys.exit("usage: xor_frontend.py BASE.gds ECO.gds [REPORT]")
base_path = sys.argv[1]
eco_path  = sys.argv[2]
report    = sys.argv[3] if len(sys.argv) == 4 else None

threads   = 4
tile_um   = 250.0
started   = time.time()


def fail(message):
    print(f"[ERROR] xor_frontend: {message}", flush=True)
    sys.exit(2)


# ============================================================================
# Layer map
# ============================================================================

# Layers made at or above Metal1. Every other layer that the kit's layer
# properties name, in every datatype (drawing, pin, filler and the rest), is
# a front-end layer and must be identical.
back_end = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "dfpad",
    "NoMetFiller", "ThinFilmRes", "IND", "AntVia1", "AntMetal1", "AntMetal2", "Polimide",
    "AlCuStop", "Redist", "IntBondVia", "IntBondMet", "DevBondVia", "DevBondMet",
    "BackMetal1", "BackPassiv", "MEMPAD", "MEMVia",
}

try:
    layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    properties = open(layer_file).read()
except (KeyError, OSError) as error:
    fail(f"kit layer properties not readable: {error}")

names = {}
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", properties):
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
    if not match:
        fail(f"layer {name} has an unreadable source '{source}'")
    names[(int(match.group(1)), int(match.group(2)))] = name
for required in ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD"):
    if not any(name.split(".")[0] == required for name in names.values()):
        fail(f"layer {required} missing from {layer_file}")

# ============================================================================
# Layouts
# ============================================================================

def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(base_path)
eco, eco_top = read(eco_path)
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} and {eco_top.name}")
if base.dbu != eco.dbu:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")
print(f"[xor {time.time() - started:5.0f} s] read {base_path} and {eco_path}", flush=True)

# The kit's SRAM views carry a layer that the map does not name (235/4).
# Such layers cannot be placed in the stack, so they are compared as well.
front_end = {key for key, name in names.items() if name.split(".")[0] not in back_end}
for layout in (base, eco):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in names:
            names[key] = f"unnamed {info.layer}/{info.datatype}"
            front_end.add(key)
front_end = sorted(front_end)

# ============================================================================
# XOR in tiles
# ============================================================================

processor = pya.TilingProcessor()
processor.dbu = base.dbu
processor.tile_size(tile_um, tile_um)
processor.threads = threads

present = []
for number, datatype in front_end:
    base_index = base.find_layer(number, datatype)
    eco_index = eco.find_layer(number, datatype)
    if base_index is None and eco_index is None:
        continue
    # A layer that only one file has is compared against an empty one.
    if base_index is None:
        base_index = base.layer(number, datatype)
    if eco_index is None:
        eco_index = eco.layer(number, datatype)
    tag = f"{number}_{datatype}"
    processor.input(f"base_{tag}", base, base_top.cell_index(), base_index)
    processor.input(f"eco_{tag}", eco, eco_top.cell_index(), eco_index)
    region = pya.Region()
    processor.output(f"xor_{tag}", region)
    present.append((number, datatype, tag, region))

if not present:
    fail("no front-end layer in either file")

script = "".join(f"_output(xor_{tag}, base_{tag} ^ eco_{tag});\n" for _, _, tag, _ in present)
processor.queue(script)
processor.execute("front-end XOR")
print(f"[xor {time.time() - started:5.0f} s] XOR of {len(present)} layers", flush=True)

# ============================================================================
# Report
# ============================================================================

lines = [f"{'layer':<22} {'gds':>7} {'differences':>12} {'area um2':>12}"]
differing = 0
for number, datatype, tag, region in present:
    merged = region.merged()
    count = merged.count()
    area = merged.area() * base.dbu * base.dbu
    if count:
        differing += 1
    lines.append(f"{names[(number, datatype)]:<22} {number:>3}/{datatype:<3} {count:12d} {area:12.3f}")
absent = [names[key] for key in front_end if key not in {(n, d) for n, d, _, _ in present}]
lines.append("")
lines.append(f"{len(present)} front-end layers compared, {len(absent)} of the map absent from both files")
verdict = f"FAIL: {differing} front-end layers differ" if differing else "PASS: front-end layers identical"
lines.append(verdict)

text = "\n".join(lines)
print(text)
if report:
    with open(report, "w") as output:
        output.write(f"base {base_path}\neco  {eco_path}\n\n{text}\n")

sys.exit(1 if differing else 0)
