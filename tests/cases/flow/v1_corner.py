import sys

import klayout.db as db

# A rail stack's V1 with 4 nm of M2 on its open side, and a pin via with
# exactly 5 nm caps on the next M2 track, 28.5 nm apart corner to corner.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("v1_corner")
m1, v1, m2 = (layout.layer(number, 0) for number in (19, 21, 20))
top.shapes(m1).insert(db.DBox(80.0, 18.621, 82.0, 18.639))
top.shapes(v1).insert(db.DBox(80.991, 18.621, 81.009, 18.639))
top.shapes(m2).insert(db.DBox(80.987, 18.621, 81.025, 18.639))
top.shapes(m1).insert(db.DBox(80.964, 18.387, 81.014, 18.603))
top.shapes(v1).insert(db.DBox(80.964, 18.576, 80.982, 18.594))
top.shapes(m2).insert(db.DBox(80.959, 18.576, 80.987, 18.594))
layout.write(sys.argv[1])
