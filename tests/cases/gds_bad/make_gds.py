#!/usr/bin/env python3
"""Write bad.gds: one M7 wire with a V7 cut and an M8 wire above it."""

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gds_bad")
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 544, 10000))
top.shapes(layout.layer(75, 0)).insert(db.Box(200, 4800, 344, 4944))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 4600, 10000, 5144))
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "bad.gds"))
