# A gate of 0.13 um by 1 um on a 2 mm Metal1 wire with no diode: the bad input that the stricter
# antenna check must flag. Run with a Python that has the klayout module: bad_gate.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_antenna")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(
        db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))


box(1, 0, 0, 0, 2, 1)                # Activ
box(5, 0, 0.935, -0.3, 1.065, 1.3)   # GatPoly across it, a 0.13 um gate
box(5, 0, 0.8, 1.3, 1.2, 1.7)        # poly landing
box(6, 0, 0.92, 1.42, 1.08, 1.58)    # contact
box(8, 0, 0.8, 1.35, 1.2, 1.65)      # Metal1 over the contact
box(8, 0, 1.0, 1.35, 2001.0, 1.55)   # the long Metal1 wire
layout.write(out)  # noqa: F821, given by -rd
