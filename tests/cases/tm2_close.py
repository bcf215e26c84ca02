#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
metal = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# two 6 um lines 3 um apart over 100 um: the one violation
line(0, 0, 6, 100)
line(0, 9, 6, 100)

# narrow lines at the same space, and wide lines beside each other for only 40 um
line(0, 50, 4, 100)
line(0, 57, 4, 100)
line(0, 100, 6, 40)
line(0, 109, 6, 40)

layout.write(sys.argv[1])
