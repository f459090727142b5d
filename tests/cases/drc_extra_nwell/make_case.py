"""A GDS with one NWell strip 0.30 um wide, under the kit's minimum NWell width of 0.62 um (NW.a)"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("nwell_narrow")
cell.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 300, 5000))
layout.write(sys.argv[1])
