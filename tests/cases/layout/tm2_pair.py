import sys

import klayout.db as db

# Four pairs of TopMetal2 lines 100 um long. Only the first breaks TM2.bR: 6 um lines 4 um apart. The second
# keeps 5 um, the third runs side by side for 40 um only, and the fourth is 4 um wide.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pair")
metal = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


line(0, 0, 6, 100)
line(0, 10, 6, 100)
line(0, 100, 6, 100)
line(0, 111, 6, 100)
line(0, 200, 6, 100)
line(60, 210, 6, 100)
line(0, 300, 4, 100)
line(0, 306.5, 4, 100)
layout.write(sys.argv[1])
