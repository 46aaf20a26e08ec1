"""Windows of a die that several draws of sign-off's drc check covered together.

Usage: drc_windows.py LEVEL COLUMNS ROWS WIDTH HEIGHT FOLDER...

Each FOLDER is the drc folder of one run (OUT/drc), which holds one GDS
clip for each window the deck ran on. A window is placed on the grid by the
median centre of its layers' extents.
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db


def windows(folder, step_x, step_y):
    found = set()
    clips = glob.glob(os.path.join(folder, "window*.gds"))
    if not clips:
        raise SystemExit(f"no window clips in {folder}")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty() or box.width() > 3 * step_x or box.height() > 3 * step_y:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if xs:
            found.add((math.floor(statistics.median(xs) / step_x), math.floor(statistics.median(ys) / step_y)))
    return found, len(clips)


def main():
    level, columns, rows, width, height = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5])
    union = set()
    for folder in sys.argv[6:]:
        found, clips = windows(folder, width / columns, height / rows)
        union |= found
        print(f"{level} {folder}: {clips} clips, {len(found)} windows placed, {len(union)} of {columns * rows} together")
    print(f"{level}: {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.0f}%)")


main()
