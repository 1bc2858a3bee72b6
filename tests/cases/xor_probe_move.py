# ----------------------------------------------------------------------------
# xor_probe_move.py  Probe GDS with one standard cell moved
# ----------------------------------------------------------------------------

import sys

import klayout.db as pya

if len(sys.argv) != 3:
    sys.exit("usage: xor_probe_move.py IN.gds OUT.gds")

layout = pya.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# The lowest-left logic cell moves one placement site (0.48 um) east.
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad",
                                                          "sg13g2_Corner", "sg13g2_Filler")):
        continue
    if instance.is_regular_array():
        continue
    candidates.append((instance.trans.disp.y, instance.trans.disp.x, instance))
if not candidates:
    sys.exit("[ERROR] xor_probe_move: no standard cell instance")
y, x, instance = min(candidates, key=lambda entry: (entry[0], entry[1]))
shift = round(0.48 / layout.dbu)
instance.transform(pya.Trans(shift, 0))
print(f"moved {instance.cell.name} from ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by 0.48 um in x")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(sys.argv[2], save)
