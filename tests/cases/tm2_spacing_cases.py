#!/usr/bin/env python3
# Writes the TM2.bR test layouts: tm2_spacing_bad.gds and tm2_spacing_edge.gds

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_CASE")
    layer = layout.layer(*TOPMETAL2)
    for x0, y0, x1, y1 in lines:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)

    # Failing: two 10 um lines 3 um apart for 100 um, and a 2 um line 4 um
    # from a 10 um line over 60 um
    write(os.path.join(folder, "tm2_spacing_bad.gds"), [
        (0, 0, 100, 10),
        (0, 13, 100, 23),
        (200, 0, 300, 10),
        (220, 14, 280, 16),
    ])

    # Passing, each at a limit of the rule:
    #   10 um lines exactly 5 um apart for 100 um
    #   10 um lines 3 um apart side by side for exactly 50 um
    #   5 um lines, not wider than 5 um, 3 um apart for 100 um
    write(os.path.join(folder, "tm2_spacing_edge.gds"), [
        (0, 0, 100, 10),
        (0, 15, 100, 25),
        (200, 0, 300, 10),
        (250, 13, 350, 23),
        (400, 0, 500, 5),
        (400, 8, 500, 13),
    ])


if __name__ == "__main__":
    main()
