#!/usr/bin/env python3
import argparse

import klayout.db as db

ACTIV = (1, 0)
TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser(description="A copy of a GDS that the mask check must refuse")
parser.add_argument("gds", help="layout to copy")
parser.add_argument("out", help="the copy, with one Activ box and one TopMetal2 strap in its top cell")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
middle = top.dbbox().center()

# A 2 um Activ box at the middle of the layout, and a 10 um by 100 um TopMetal2 strap beside it.
top.shapes(layout.layer(*ACTIV)).insert(db.DBox(middle.x - 1.0, middle.y - 1.0, middle.x + 1.0, middle.y + 1.0))
top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(middle.x + 20.0, middle.y - 50.0, middle.x + 30.0,
                                                    middle.y + 50.0))
layout.write(arguments.out)
print(f"{arguments.out}: {arguments.gds} with an Activ box and a TopMetal2 strap near ({middle.x:.1f}, {middle.y:.1f}) um")
