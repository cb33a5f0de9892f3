#!/usr/bin/env python3
# Usage: topmetal2_close_line.py FINAL.gds BAD.gds
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal = db.Region(top.begin_shapes_rec(layout.find_layer(134, 0))).merged()

copy = db.Layout()
copy.dbu = layout.dbu
cell = copy.create_cell(top.name)
layer = copy.layer(134, 0)
cell.shapes(layer).insert(metal)

# A line 10 um wide and 200 um long, 3 um above a plain east-west strap and 100 um in from its end,
# which the spacing check must report.
gap, width, inset, length = (int(round(value / layout.dbu)) for value in (3.0, 10.0, 100.0, 200.0))
strap = next(box for box in (polygon.bbox() for polygon in metal.each())
             if box.width() > 10 * length and box.height() <= width)
cell.shapes(layer).insert(db.Box(strap.left + inset, strap.top + gap, strap.left + inset + length,
                                 strap.top + gap + width))
copy.write(target)
