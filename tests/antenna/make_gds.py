"""Write the antenna check's test layouts (run by tests/antenna/run.sh).

Each layout holds one NMOS gate of 0.13 x 1.0 um whose poly is joined by a
contact, Metal1 to Metal4 and their vias to a Metal4 plate, and, in some of
them, an n+ diode of 1.0 x 1.0 um joined to the same net:
  bare:    plate of 0.2 x 160 um (ratio 246 on Metal4), no diode: must fail;
  low:     the same with the diode joined on Metal1: must pass;
  high:    the same with the diode joined only through Metal5: must fail,
           since a diode counts only from the metal that joins it;
  margin:  plate of 0.2 x 130 um (ratio 205), no diode: stands under the
           220 that the check allows.
Usage: klayout -b -r tests/antenna/make_gds.py -rd out=OUTDIR
"""
import os

import pya as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """Contact and vias from poly or diffusion at (x, y) up to metal `top`."""
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    vias = ["Via1", "Via2", "Via3", "Via4"]
    for index, metal in enumerate(metals[:top]):
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if index + 1 < top:
            box(cell, layout, vias[index], x - 0.1, y - 0.1, x + 0.1, y + 0.1)


def write(path, plate_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")
    # Gate: Activ 1.0 tall, poly 0.13 wide across it, poly pad on field
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.435, -0.3, 0.565, 1.8)
    box(cell, layout, "GatPoly", 0.3, 1.4, 0.7, 1.8)
    stack(cell, layout, 0.5, 1.6, 4)
    # Metal4 plate, 0.2 wide, from the gate's stack upwards
    box(cell, layout, "Metal4", 0.4, 1.6, 0.6, 1.6 + plate_length)
    if diode:
        # n+ diffusion of 1 x 1 um, 5 um to the right
        box(cell, layout, "Activ", 5.0, 0.0, 6.0, 1.0)
        if diode == "low":
            stack(cell, layout, 5.5, 0.5, 1)
            box(cell, layout, "Metal1", 0.3, 0.3, 5.7, 0.7)
            box(cell, layout, "Metal1", 0.3, 0.3, 0.7, 1.8)
        else:
            # Diode up to Metal5, gate up to Metal5, joined on Metal5 only
            stack(cell, layout, 5.5, 0.5, 5)
            box(cell, layout, "Via4", 0.4, 100.0, 0.6, 100.2)
            box(cell, layout, "Metal5", 0.3, 99.9, 5.7, 100.3)
            box(cell, layout, "Metal4", 5.4, 0.3, 5.6, 100.3)
            box(cell, layout, "Via4", 5.4, 100.0, 5.6, 100.2)
    layout.write(path)


def main():
    out = globals().get("out")
    if not out:
        raise SystemExit("make_gds: give the output folder with -rd out=OUTDIR")
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bare.gds"), 160.0, None)
    write(os.path.join(out, "low.gds"), 160.0, "low")
    write(os.path.join(out, "high.gds"), 160.0, "high")
    write(os.path.join(out, "margin.gds"), 130.0, None)


main()
