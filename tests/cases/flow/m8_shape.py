import sys

import klayout.db as db

# One M7 wire and one M8 box: the layer check must reject the M8 shape.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("m8_shape")
top.shapes(layout.layer(70, 0)).insert(db.DBox(0, 0, 4, 0.1))
top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 1, 4, 1.2))
layout.write(sys.argv[1])
