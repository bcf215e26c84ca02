#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cgra_array")
outline = layout.layer(189, 4)

# an array outline with the column left out, and a stray second top cell
top.shapes(outline).insert(db.DBox(0, 0, 2980, 1998))
stray = layout.create_cell("cgra_column_old")
stray.shapes(outline).insert(db.DBox(0, 0, 720, 1580))

layout.write(sys.argv[1])
