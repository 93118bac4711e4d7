"""Two small layouts for the GDS antenna check's own test ($PYTHON_EXE, klayout module).

Usage: $PYTHON_EXE scripts/antenna_case.py OUT_DIR

Both hold one transistor gate of 0.2 um2 whose poly is joined by a via stack to a Metal5 wire of
50 um2, a ratio of 250 on Metal5 against the limit of 200. In fail.gds nothing else joins the net. In
pass.gds a diffusion of 1 um2 is joined to the gate's Metal1, so no layer above counts.
"""
import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
    "Via4": (66, 0), "Metal5": (67, 0),
}


def write_case(path, with_diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

    # Transistor: gate 0.2 x 1.0 um over the active area, poly pad on the field
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.9, -0.3, 1.1, 2.0)
    box("GatPoly", 0.7, 2.0, 1.3, 2.6)
    box("Cont", 0.92, 2.22, 1.08, 2.38)

    # Via stack from the poly contact to Metal5
    box("Metal1", 0.6, 2.0, 1.4, 2.6)
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4"), ("Via4", "Metal5")):
        box(via, 0.905, 2.205, 1.095, 2.395)
        box(metal, 0.6, 2.0, 1.4, 2.6)

    # Metal5 wire of 0.5 x 100 um
    box("Metal5", 0.75, 2.0, 100.75, 2.5)

    # Diode: a separate active area joined to the gate's Metal1
    if with_diode:
        box("Activ", 3.0, 2.0, 4.0, 3.0)
        box("Cont", 3.42, 2.42, 3.58, 2.58)
        box("Metal1", 1.4, 2.2, 3.8, 2.8)

    layout.write(path)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write_case(os.path.join(out_dir, "fail.gds"), False)
    write_case(os.path.join(out_dir, "pass.gds"), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
