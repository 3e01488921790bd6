"""drc_bad_layout.py  Writes a layout that must fail the DRC stand-in.

Usage: $PYTHON_EXE drc_bad_layout.py OUT.gds

Two Metal1 (8/0) rectangles 0.10 um apart, against the kit's 0.18 um
spacing rule (M1.b). Generated at run time; the GDS is never committed.
"""
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_bad")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 2000, 500))
top.shapes(metal1).insert(db.Box(0, 600, 2000, 1100))
layout.write(sys.argv[1])
