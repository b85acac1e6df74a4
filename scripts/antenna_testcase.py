# ----------------------------------------------------------------------------
# antenna_testcase.py  Gate antennas for the strict antenna self-test
# ----------------------------------------------------------------------------
# Usage: antenna_testcase.py OUTPUT.gds bad|good
#
# Each structure is one transistor gate of 1 um2, so a cumulative antenna
# ratio equals the metal area in um2 on the gate's net.
#   tolerated  Metal1 and Metal2 only, ratio 210
#   late diode ratio 400 before a diode that only Metal3 reaches
#   protected  ratio 400 with a diode on Metal1
# The bad layout holds the first two, the good one the first and the last.

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

METAL1_PAD_AREA = 0.36
METAL2_WIDTH = 2.0


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate(cell, layout, x, y, ratio):
    """Gate of 1 um2 at (x, y), Metal1 pad and Metal2 to reach the ratio."""
    box(cell, layout, ACTIV, x - 0.5, y, x + 1.5, y + 2.0)
    box(cell, layout, GATPOLY, x + 0.25, y - 0.3, x + 0.75, y + 2.8)
    box(cell, layout, CONT, x + 0.42, y + 2.5, x + 0.58, y + 2.66)
    box(cell, layout, METAL1, x + 0.2, y + 2.3, x + 0.8, y + 2.9)
    box(cell, layout, VIA1, x + 0.405, y + 2.505, x + 0.595, y + 2.695)

    length = (ratio - METAL1_PAD_AREA) / METAL2_WIDTH
    box(cell, layout, METAL2, x + 0.2, y + 2.3, x + 0.2 + length, y + 2.3 + METAL2_WIDTH)
    return x + 0.2 + length


def diode(cell, layout, x, y):
    """N+ diffusion of 1 um2 with a Metal1 pad, its contact at (x, y)."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("bad", "good"):
        sys.exit("usage: antenna_testcase.py OUTPUT.gds bad|good")
    output, variant = sys.argv[1], sys.argv[2]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_selftest")

    # Tolerated gate
    gate(top, layout, 0.0, 0.0, 210.0)

    if variant == "bad":
        # Late diode, joined through Via2 and Metal3
        end = gate(top, layout, 0.0, 20.0, 400.0)
        via_x = end - 1.0
        box(top, layout, VIA2, via_x - 0.095, 23.205, via_x + 0.095, 23.395)
        box(top, layout, METAL3, via_x - 0.3, 22.8, via_x + 10.3, 23.8)
        far_x = via_x + 10.0
        box(top, layout, VIA2, far_x - 0.095, 23.205, far_x + 0.095, 23.395)
        box(top, layout, METAL2, far_x - 0.3, 23.0, far_x + 0.3, 30.3)
        box(top, layout, VIA1, far_x - 0.095, 29.905, far_x + 0.095, 30.095)
        diode(top, layout, far_x, 30.0)
    else:
        # Protected gate, diode on the Metal1 pad
        gate(top, layout, 0.0, 20.0, 400.0)
        box(top, layout, METAL1, 0.2, 22.3, 2.3, 22.9)
        diode(top, layout, 2.0, 22.6)

    layout.write(output)


if __name__ == "__main__":
    main()
