"""Adds a long wire on each input pin of a level's GDS, as a top would.

Usage: python gds_antenna_load.py IN.gds TOPCELL PINS OUT.gds [AREA]

PINS is what lane_input_pins.tcl writes. Each pin shape gets a wire on its
own layer, as wide as the pin, running outward from the die edge it lies
on, of AREA um2 (default 1000, five times the kit's ratio limit of 200 on
a gate of 1 um2). On the loaded GDS the strict antenna deck
(gds_antenna.sh) then flags every gate that such a pin reaches before a
diode or driver joins it, whatever route a top gives the net.
"""
import sys

import klayout.db as db

# GDS layer numbers of the kit's routing metals (drawing purpose)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def main():
    source, topcell, pins, target = sys.argv[1:5]
    area = float(sys.argv[5]) if len(sys.argv) > 5 else 1000.0
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(topcell)
    if cell is None:
        sys.exit(f"gds_antenna_load: no cell {topcell} in {source}")
    count = 0
    with open(pins) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"gds_antenna_load: unparsed line: {line.rstrip()}")
            name, metal, x1, y1, x2, y2, side = fields
            x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
            if metal not in METALS:
                sys.exit(f"gds_antenna_load: {name} on {metal}, which has no GDS layer here")
            layer = layout.layer(METALS[metal], 0)
            if side in ("south", "north"):
                length = area / (x2 - x1)
                box = db.DBox(x1, y1 - length, x2, y1 + 0.1) if side == "south" \
                    else db.DBox(x1, y2 - 0.1, x2, y2 + length)
            elif side in ("west", "east"):
                length = area / (y2 - y1)
                box = db.DBox(x1 - length, y1, x1 + 0.1, y2) if side == "west" \
                    else db.DBox(x2 - 0.1, y1, x2 + length, y2)
            else:
                sys.exit(f"gds_antenna_load: unknown side {side}")
            cell.shapes(layer).insert(box)
            count += 1
    if count == 0:
        sys.exit("gds_antenna_load: no pin to load")
    layout.write(target)
    print(f"gds_antenna_load: {count} pin wires of {area:.0f} um2 added")


if __name__ == "__main__":
    main()
