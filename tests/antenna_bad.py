"""A GDS that must fail the strict antenna check (scripts/antenna_strict.sh): one transistor
gate, 0.13 um by 1 um of GatPoly over Activ, joined through a contact to a Metal1 plate of
100 um by 100 um, a ratio of about 77,000 against the kit's limit of 200.
Generated for the check's negative run; usage: python3 tests/antenna_bad.py OUT.gds"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
um = 1000
top.shapes(activ).insert(kdb.Box(0, 0, 1 * um, 1 * um))
top.shapes(gatpoly).insert(kdb.Box(435, -300, 565, 2 * um))
top.shapes(gatpoly).insert(kdb.Box(300, 1500, 700, 2 * um))
top.shapes(cont).insert(kdb.Box(410, 1660, 570, 1820))
top.shapes(metal1).insert(kdb.Box(300, 1550, 100 * um, 100 * um))
layout.write(sys.argv[1])
