"""Writes a small GDS on which the strict antenna check must fail.

Usage: python gds_antenna_probe.py OUT.gds

Three NMOS gates (GatPoly 0.13 um over Activ 1 um, 0.13 um2), each with a
Metal1 wire of 0.3 x 400 um (120 um2, a ratio of about 920 against the
kit's 200) on its poly contact:
  A: no diode on the net;
  B: an n+ diffusion of 1 um2 contacted on the same Metal1 wire;
  C: the same diffusion, joined only through a Metal2 strap and two Via1.
The strict deck flags A and C on Metal1 (C is protected only from Metal2
up) and leaves B; the kit's own deck flags only A.
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate(layout, cell, layers, x, diode):
    # Transistor: Activ 0.6 x 1.0, GatPoly 0.13 wide across it, poly pad above
    box(cell, layers[ACTIV], x, 0.0, x + 0.6, 1.0)
    box(cell, layers[GATPOLY], x + 0.235, -0.2, x + 0.365, 1.6)
    box(cell, layers[GATPOLY], x + 0.1, 1.6, x + 0.5, 2.0)
    box(cell, layers[CONT], x + 0.22, 1.72, x + 0.38, 1.88)
    box(cell, layers[METAL1], x + 0.15, 1.65, x + 0.45, 402.0)
    if diode is None:
        return
    # Diode: n+ Activ 1 x 1 with one contact, 5 um to the east
    dx = x + 5.0
    box(cell, layers[ACTIV], dx, 10.0, dx + 1.0, 11.0)
    box(cell, layers[CONT], dx + 0.42, 10.42, dx + 0.58, 10.58)
    box(cell, layers[METAL1], dx + 0.35, 10.35, dx + 0.65, 10.65)
    if diode == "metal1":
        box(cell, layers[METAL1], x + 0.15, 10.35, dx + 0.65, 10.65)
    else:
        # Metal2 strap between two Via1, one on the gate's wire
        box(cell, layers[VIA1], x + 0.205, 10.405, x + 0.395, 10.595)
        box(cell, layers[VIA1], dx + 0.405, 10.405, dx + 0.595, 10.595)
        box(cell, layers[METAL2], x + 0.1, 10.3, dx + 0.7, 10.7)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_probe")
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}
    gate(layout, cell, layers, 0.0, None)
    gate(layout, cell, layers, 20.0, "metal1")
    gate(layout, cell, layers, 40.0, "metal2")
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
