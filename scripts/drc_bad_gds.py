#!/usr/bin/env python3
import sys
import klayout.db as db

# An NWell strip 0.30 um wide, under the kit's minimum of 0.62 um (NW.a)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("DRC_BAD")
top.shapes(layout.layer(31, 0)).insert(db.DBox(0.0, 0.0, 0.30, 5.0))
layout.write(sys.argv[1])
