# ----------------------------------------------------------------------------
# antenna_probe_gds.py  Gates on large plates, with and without diodes
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate_on_plate(cell, layout, x, diode, late_diode=False, plate_height=6.0):
    # Transistor: 0.13 um poly across 1 um of Activ, contacted off the Activ
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.935, -0.3, x + 1.065, 1.5)
    box(cell, layout, GATPOLY, x + 0.8, 1.5, x + 1.2, 1.9)
    box(cell, layout, CONT, x + 0.92, 1.62, x + 1.08, 1.78)

    # Plate: 60 um2 by default, a ratio of about 460 to the 0.13 um2 gate
    box(cell, layout, METAL1, x + 0.5, 1.5, x + 10.5, 1.5 + plate_height)

    if diode:
        box(cell, layout, ACTIV, x + 4.0, 4.0, x + 5.0, 5.0)
        box(cell, layout, CONT, x + 4.42, 4.42, x + 4.58, 4.58)

    # Diffusion that only Metal2 joins to the plate, as a driver reached over
    # a higher layer: the kit's deck takes it as a diode on Metal1 too.
    if late_diode:
        box(cell, layout, VIA1, x + 9.9, 4.4, x + 10.09, 4.59)
        box(cell, layout, METAL2, x + 9.7, 4.2, x + 16.3, 4.8)
        box(cell, layout, METAL1, x + 15.5, 4.0, x + 16.5, 5.0)
        box(cell, layout, VIA1, x + 15.9, 4.4, x + 16.09, 4.59)
        box(cell, layout, ACTIV, x + 15.5, 3.0, x + 16.5, 4.0)
        box(cell, layout, METAL1, x + 15.6, 3.2, x + 16.4, 4.0)
        box(cell, layout, CONT, x + 15.92, 3.42, x + 16.08, 3.58)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_probe_gds.py OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    gate_on_plate(top, layout, 0.0, diode=False)
    gate_on_plate(top, layout, 30.0, diode=True)
    gate_on_plate(top, layout, 60.0, diode=False, late_diode=True)

    # 27.3 um2, a ratio of 210, which may stand
    gate_on_plate(top, layout, 90.0, diode=False, plate_height=2.73)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
