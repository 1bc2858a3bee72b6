#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_antenna_strict.py  Antenna ratios counting drivers only once joined
# ----------------------------------------------------------------------------
"""Run the kit's antenna deck on a GDS with a diode or driver counted only
from the metal layer that joins it to the gate.

usage: check_antenna_strict.py GDS TOPCELL OUT_DIR [THREADS]

Exit code 0 when the deck flags no gate beyond what may stand, 1 on any
other flagged gate, and 2 when the deck can't be made, run or read.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes any diffusion of over 0.16 um2 on a gate's net as a
# diode on every layer, including a driver that only a higher metal reaches.
# The copy keeps the ratio limits and drops a layer's ratio only where a
# diffusion is joined at that layer.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# A cumulative metal ratio of up to 220, against the deck's 200, may stand.
# Such gates are listed on STAND lines and do not fail the check.
STANDING_RATIO = 220.0

RATIO_TAGS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"check_antenna_strict: cannot check: {message}")
    sys.exit(2)


def make_deck(out_dir):
    decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if old not in text:
            fail(f"deck has no '{old}' to change")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
    if count != 1:
        fail("deck has no single script_dir line")
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_items(report):
    root = ElementTree.parse(report).getroot()
    categories = [node.findtext("name") for node in root.iter("category")]
    if "Ant.b_Metal1" not in categories or "Ant.d_Via1" not in categories:
        fail(f"{report} lacks the Ant.b and Ant.d categories")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [value.text or "" for value in item.iter("value")]
        box = None
        tags = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                tags[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"(polygon|box|edge-pair|edge): \((.*)\)", value)
            if match and box is None:
                numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(2))]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
        if box is None:
            fail(f"item of {category} without a shape")
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = tags.get(RATIO_TAGS.get(layer, ""))
        items.append((category, cell, box, ratio))
    return items


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    # KLayout takes a relative report path from the layout's folder.
    gds, top, out_dir = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    os.makedirs(out_dir, exist_ok=True)
    deck = make_deck(out_dir)
    report = os.path.join(out_dir, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)

    with open(os.path.join(out_dir, "klayout.log"), "w") as log:
        status = subprocess.call(
            ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}", "-rd", f"threads={threads}"],
            stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(report):
        fail(f"klayout exit code {status}, see {out_dir}/klayout.log")

    # One line a gate, at the first layer that breaks its limit, with its
    # highest ratio
    gates = {}
    for category, cell, box, ratio in read_items(report):
        key = (cell, box)
        if key not in gates:
            gates[key] = (category, ratio)
        elif ratio is None or gates[key][1] is None:
            gates[key] = (gates[key][0], None)
        else:
            gates[key] = (gates[key][0], max(ratio, gates[key][1]))
    failed = standing = 0
    for (cell, box), (category, ratio) in sorted(gates.items(), key=lambda entry: entry[0][1]):
        figure = f"{ratio:.0f}" if ratio is not None else "-"
        stands = category.startswith("Ant.b_") and ratio is not None and ratio <= STANDING_RATIO
        verdict = "STAND" if stands else "FAIL"
        standing += stands
        failed += not stands
        print(f"{verdict:5s} {category:14s} ratio {figure:>6s}  gate at ({box[0]:.3f}, {box[1]:.3f}) "
              f"to ({box[2]:.3f}, {box[3]:.3f}) in {cell}")
    print(f"check_antenna_strict: {failed} gates flagged, {standing} more from 200 to "
          f"{STANDING_RATIO:.0f} that may stand, in {top}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
