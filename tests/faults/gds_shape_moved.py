# deliberate test bug: one shape of the top cell on layer 30/0 moves 0.2 um to the east.
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(db.LayerInfo(30, 0))
if index is None or top.shapes(index).is_empty():
    sys.exit("no shape on 30/0 in the top cell of " + source)

shape = next(iter(top.shapes(index).each()))
before = str(shape)
shape.transform(db.Trans(db.Vector(round(0.2 / layout.dbu), 0)))
layout.write(target)
print(f"moved {before} to {shape} in {top.name}")
