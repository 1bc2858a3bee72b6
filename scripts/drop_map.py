#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py  Static IR drop map of each supply rail
# ----------------------------------------------------------------------------

import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib

import numpy

# ============================================================================
# Inputs
# ============================================================================

parser = argparse.ArgumentParser(description="Writes NET_drop.png from a sign-off run's ir/NET.voltage.csv.")
parser.add_argument("run", help="sign-off output folder holding ir/NET.voltage.csv")
parser.add_argument("def_file", help="DEF of the analysed layout, for the die and the pads")
parser.add_argument("out", help="folder for the maps")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
parser.add_argument("--um-per-pixel", type=float, default=4.0)
arguments = parser.parse_args()

def_text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]

# Pad sizes come from the kit's pad LEF.
lef_pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "*.lef")
sizes = {}
for path in glob.glob(lef_pattern):
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))

# Pad ring cells (pads, fillers, corners) carry supply pins too, but they are
# left out of the map so that it shows the core alone.
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", def_text, re.S).group(1)
pads = []
ring_cells = set()
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        continue
    ring_cells.add(name)
    if not master.startswith("sg13g2_IOPad"):
        continue
    if master not in sizes:
        sys.exit(f"[ERROR] no LEF size for pad master {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    pads.append((name, master, x, y, x + width, y + height))
if not pads:
    sys.exit("[ERROR] no pads in the DEF")

# ============================================================================
# Drawing
# ============================================================================

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "w": "00000 00000 10001 10001 10101 10101 01010", "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000", "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110", "%": "11001 11010 00010 00100 01000 01011 10011",
}

# Colour scale from the least drop (dark blue) to the worst (yellow)
STOPS = numpy.array([(0.00, 48, 18, 59), (0.25, 40, 110, 200), (0.50, 30, 185, 150),
                     (0.75, 200, 210, 40), (1.00, 250, 240, 30)], dtype=float)


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    return numpy.stack([numpy.interp(fraction, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


def text(image, x, y, string, scale=2, ink=(0, 0, 0)):
    for character in string:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = ink
        x += 6 * scale


def frame(image, x0, y0, x1, y1, ink, thickness=1):
    image[y0:y0 + thickness, x0:x1] = ink
    image[y1 - thickness:y1, x0:x1] = ink
    image[y0:y1, x0:x0 + thickness] = ink
    image[y0:y1, x1 - thickness:x1] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


# ============================================================================
# One map per rail
# ============================================================================

os.makedirs(arguments.out, exist_ok=True)
scale = arguments.um_per_pixel
margin = 40
bar_width = 150
bin_pixels = 3
map_width = int((die[2] - die[0]) / scale) + 1
map_height = int((die[3] - die[1]) / scale) + 1

for net in arguments.nets:
    path = os.path.join(arguments.run, "ir", f"{net}.voltage.csv")
    if not os.path.exists(path):
        sys.exit(f"[ERROR] {path} is missing")
    x, y, volts = [], [], []
    with open(path) as source:
        for row in csv.DictReader(source):
            if row["Instance"] in ring_cells:
                continue
            x.append(float(row["X location"]))
            y.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"[ERROR] {path} holds no cell pins")
    x, y, volts = numpy.array(x), numpy.array(y), numpy.array(volts)

    # A power rail drops from the supply, a ground rail rises from zero.
    ground = numpy.median(volts) < arguments.supply / 2
    drop = 1e3 * (volts if ground else arguments.supply - volts)
    worst = float(drop.max())
    least = float(drop.min())
    span = max(worst - least, 1e-3)

    # Worst drop of each bin of bin_pixels squared; rows run from the die's
    # top edge down. Bins several rows tall, so that no empty line falls
    # between the rails of two cell rows.
    column = numpy.clip(((x - die[0]) / (scale * bin_pixels)).astype(int), 0, map_width // bin_pixels)
    row = numpy.clip(((die[3] - y) / (scale * bin_pixels)).astype(int), 0, map_height // bin_pixels)
    worst_bin = numpy.full((map_height // bin_pixels + 1, map_width // bin_pixels + 1), -1.0)
    numpy.maximum.at(worst_bin, (row, column), drop)
    worst_pixel = numpy.kron(worst_bin, numpy.ones((bin_pixels, bin_pixels)))[:map_height, :map_width]

    image = numpy.full((map_height + 2 * margin, map_width + 2 * margin + bar_width, 3), 255.0)
    drawn = colour((worst_pixel - least) / span)
    drawn[worst_pixel < 0] = (235, 235, 235)
    image[margin:margin + map_height, margin:margin + map_width] = drawn
    frame(image, margin, margin, margin + map_width, margin + map_height, (0, 0, 0), 2)

    # Pads: the rail's own supply pads are filled
    own_master = "sg13g2_IOPadVdd" if net == "VDD" else "sg13g2_IOPadVss"
    for name, master, llx, lly, urx, ury in pads:
        x0 = margin + int((llx - die[0]) / scale)
        x1 = margin + int((urx - die[0]) / scale)
        y0 = margin + int((die[3] - ury) / scale)
        y1 = margin + int((die[3] - lly) / scale)
        if master == own_master:
            image[y0:y1, x0:x1] = (200, 30, 30)
        frame(image, x0, y0, x1, y1, (90, 90, 90))

    # Scale and title
    bar_x = margin + map_width + 30
    bar_top = margin + 30
    bar_height = map_height - 60
    for step in range(bar_height):
        image[bar_top + step, bar_x:bar_x + 24] = colour(1.0 - step / (bar_height - 1))
    frame(image, bar_x, bar_top, bar_x + 24, bar_top + bar_height, (0, 0, 0))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        tick = bar_top + int((1.0 - fraction) * (bar_height - 1))
        image[tick, bar_x + 24:bar_x + 30] = (0, 0, 0)
        text(image, bar_x + 34, tick - 7, f"{least + fraction * span:.1f}")
    text(image, bar_x, bar_top - 24, "mV")
    percent = 100.0 * worst / (1e3 * arguments.supply)
    text(image, margin, 10, f"{net} worst {worst:.1f} mV {percent:.2f}%")

    write_png(os.path.join(arguments.out, f"{net}_drop.png"), image)
    print(f"{net}: worst {worst:.2f} mV ({percent:.2f}%) over {len(volts)} pins, map {net}_drop.png")
