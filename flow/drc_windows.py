"""Count the distinct die windows that sign-off's DRC runs have drawn.

usage: $PYTHON_EXE flow/drc_windows.py DRC_FOLDER...

Each DRC_FOLDER is the drc folder of a sign-off run (build/signoff/NAME/drc), which holds one
windowN.gds per window the deck ran on. A window is named by its place on a grid of
ceil(die / 10 um) windows a side (13 x 19 = 247 on the partition, 30 x 28 = 840 on the top, the
counts that sign-off reports), taken from the centre of the vias V1 to V4 (layers 21, 25, 35 and
45), which are small and so lie within the window, or of the cell boundaries (layer 100/0) where a
window holds no via, and the die from its boundary (layer 235/0). Windows without vias (over the
notch or a black-box macro) may share a name, so the counts are at least the true ones. Prints the windows of each folder and
the distinct windows over all of them. Exits 1 when a folder has no window or two folders give
different grids.
"""

import glob
import math
import os
import sys

import klayout.db as db

if len(sys.argv) < 2:
    sys.exit(__doc__)
seen = set()
grid = None
for folder in sys.argv[1:]:
    files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not files:
        sys.exit(f'drc windows: FAIL, no window GDS in {folder}')
    places = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.bbox_per_layer(layout.layer(235, 0)).to_dtype(layout.dbu)
        cells = db.DBox()
        for via in (21, 25, 35, 45):
            cells += top.bbox_per_layer(layout.layer(via, 0)).to_dtype(layout.dbu)
        if cells.empty():
            cells = top.bbox_per_layer(layout.layer(100, 0)).to_dtype(layout.dbu)
        if die.empty() or cells.empty():
            sys.exit(f'drc windows: FAIL, {name} has no die boundary, no via and no cell boundary')
        size = (math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9))
        if grid not in (None, size):
            sys.exit(f'drc windows: FAIL, {name} gives a grid of {size}, others {grid}')
        grid = size
        centre = cells.center()
        places.add((int((centre.x - die.left) / (die.width() / size[0])),
                    int((centre.y - die.bottom) / (die.height() / size[1]))))
    seen |= places
    print(f'drc windows: {folder}: {len(files)} windows, at least {len(places)} distinct')
print(f'drc windows: at least {len(seen)} of {grid[0] * grid[1]} distinct windows over {len(sys.argv) - 1} runs')
