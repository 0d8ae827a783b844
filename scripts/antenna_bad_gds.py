#!/usr/bin/env python3
import sys
import klayout.db as db

# A 0.13 um2 gate whose poly reaches a 40 x 40 um Metal1 plate (a ratio of
# about 12,000), with a 1 um2 diode that joins the net only on Metal2. The
# kit's deck counts the diode and passes it; the strict reading must not.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ANTENNA_BAD")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# GATE AND PLATE
box(1, 0.0, 0.0, 2.0, 1.0)        # Activ
box(5, 0.9, -0.5, 1.03, 2.0)      # GatPoly, gate 0.13 x 1.0 um
box(5, 0.7, 2.0, 1.3, 2.6)        # poly landing
box(6, 0.92, 2.22, 1.08, 2.38)    # Cont
box(8, 0.0, 2.0, 40.0, 42.0)      # Metal1 plate
box(19, 39.0, 41.0, 39.19, 41.19) # Via1 up from the plate

# DIODE JOINED ON METAL2
box(1, 60.0, 40.0, 61.0, 41.0)    # Activ, n+ diode
box(6, 60.42, 40.42, 60.58, 40.58)
box(8, 60.2, 40.2, 60.8, 41.2)    # Metal1 pad, apart from the plate
box(19, 60.4, 40.9, 60.59, 41.09)
box(10, 38.8, 40.8, 60.8, 41.3)   # Metal2 joins the two

layout.write(sys.argv[1])
