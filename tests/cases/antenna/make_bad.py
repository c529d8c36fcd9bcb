import os
import sys

import klayout.db as db

# SG13G2 layer map (sg13g2.lyp)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
RECOG_DIODE = (99, 31)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def transistor(cell, layout):
    # NMOS of 0.2 x 1.0 um with its poly contacted on field oxide
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.4, -0.3, 0.6, 1.3)
    box(cell, layout, GATPOLY, 0.25, 1.2, 0.75, 1.7)
    box(cell, layout, CONT, 0.42, 1.37, 0.58, 1.53)
    box(cell, layout, METAL1, 0.3, 1.25, 0.7, 1.65)


def gate_via(cell, layout):
    box(cell, layout, VIA1, 0.405, 1.355, 0.595, 1.545)


def make(name, directory):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    transistor(cell, layout)

    # Gate to 400 um of Metal2 (ratio about 800)
    if name == "antenna_bad":
        gate_via(cell, layout)
        box(cell, layout, METAL2, 0.3, 1.25, 400.3, 1.65)

    # Gate on 300 um of Metal1, diode joined only on Metal2
    if name == "antenna_late_diode":
        box(cell, layout, METAL1, -300.0, 1.25, 0.7, 1.65)
        gate_via(cell, layout)
        box(cell, layout, ACTIV, 3.0, 0.0, 4.0, 1.0)
        box(cell, layout, RECOG_DIODE, 2.9, -0.1, 4.1, 1.1)
        box(cell, layout, CONT, 3.42, 0.42, 3.58, 0.58)
        box(cell, layout, METAL1, 3.3, 0.3, 3.7, 0.7)
        box(cell, layout, VIA1, 3.405, 0.405, 3.595, 0.595)
        box(cell, layout, METAL2, 0.3, 0.3, 3.7, 1.65)

    path = os.path.join(directory, name + ".gds")
    layout.write(path)
    print(f"wrote {path}")


directory = sys.argv[1] if len(sys.argv) > 1 else "build/antenna/selftest"
os.makedirs(directory, exist_ok=True)
for name in ("antenna_bad", "antenna_clean", "antenna_late_diode"):
    make(name, directory)
