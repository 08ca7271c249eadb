"""Copy of the routed tile's GDS for the top's merge, with the library cells emptied."""

import re
import sys

import klayout.db as db

LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# The merge adds a cell's shapes to the library's cell of the same name, so
# library cells carried in the tile's GDS would come twice into the top.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
emptied = 0
for cell in layout.each_cell():
    if LIBRARY_CELL.search(cell.name):
        cell.clear()
        emptied += 1
if not emptied:
    sys.exit("%s: no library cell found" % source)
layout.write(target)
print("%s: %d library cells emptied" % (target, emptied))
