#!/usr/bin/env python3
# writes sparse.gds: a 1 mm square cell with one Metal1 box and nothing else, far below every density minimum
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("sparse")
cell.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 1000000, 1000000))
cell.shapes(layout.layer(8, 0)).insert(db.Box(10000, 10000, 20000, 20000))
layout.write(sys.argv[1] if len(sys.argv) > 1 else "sparse.gds")
