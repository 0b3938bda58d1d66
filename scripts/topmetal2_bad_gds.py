#!/usr/bin/env python3
import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser(description="GDS that the TopMetal2 check must refuse")
parser.add_argument("gds")
parser.add_argument("--onto", metavar="LAYOUT", help="a copy of this GDS with a TopMetal2 strap in its top cell")
arguments = parser.parse_args()

layout = db.Layout()
if arguments.onto:
    # One strap, 10 um by 100 um, across the middle of the layout.
    layout.read(arguments.onto)
    top = layout.top_cell()
    middle = top.dbbox().center()
    top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(middle.x - 5.0, middle.y - 50.0, middle.x + 5.0,
                                                       middle.y + 50.0))
else:
    # Two TopMetal2 lines 3 um apart over a 100 um run, one of them 6 um wide, which breaks TM2.bR.
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_bad")
    metal = layout.layer(*TOPMETAL2)
    top.shapes(metal).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
    top.shapes(metal).insert(db.DBox(0.0, 9.0, 100.0, 11.0))
layout.write(arguments.gds)
