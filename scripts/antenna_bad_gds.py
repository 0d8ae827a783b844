#!/usr/bin/env python3
import sys
import klayout.db as db

# A 0.13 um2 gate whose poly reaches only a 100 x 100 um Metal1 plate
ly = db.Layout()
ly.dbu = 0.001
top = ly.create_cell("ANTENNA_BAD")
def box(layer, x1, y1, x2, y2):
    top.shapes(ly.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
box(1, 0.0, 0.0, 2.0, 1.0)        # Activ
box(5, 0.9, -0.5, 1.03, 2.0)      # GatPoly across it: gate 0.13 x 1.0 um
box(5, 0.7, 2.0, 1.3, 2.6)        # poly landing pad on field
box(6, 0.92, 2.22, 1.08, 2.38)    # Cont
box(8, 0.0, 2.0, 100.0, 102.0)    # Metal1 plate
ly.write(sys.argv[1])
