"""Windows of a die that several draws of sign-off's drc check covered together.

Usage: drc_windows.py [--all] [--list FILE] LEVEL FOLDER...

Each FOLDER is the drc folder of one run (OUT/drc), with one GDS clip for
each window the deck ran on (window*.gds, or gzipped as window*.gds.gz). On the routing layers (M2 and V1 up) a clip
holds only shapes that touch its window grown by a halo, which measures
about 0.6 um, so a window can only be one whose grown box every such shape
touches. The cells' own layers are left out, because a clip keeps shapes of
cells that lie well outside its window. A clip is placed where exactly
one window of the grid passes that test with a halo of up to HALO_UM, and
the script fails on a clip that no window or several windows explain. With
--all it also fails unless every window of the die was drawn.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)
ROUTING = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
WINDOW_UM = 10.0
HALO_UM = 1.0


class PlacementError(Exception):
    pass


def grid(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


def candidates(lowest_high, highest_low, origin, step, count):
    # Window k spans origin + [k, k + 1] * step, and each shape must reach into it grown by the halo
    first = math.ceil((highest_low - HALO_UM - origin) / step - 1 - 1e-9)
    last = math.floor((lowest_high + HALO_UM - origin) / step + 1e-9)
    return [k for k in range(max(first, 0), min(last, count - 1) + 1)]


def place(clip):
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.bbox_per_layer(boundary).empty():
        raise PlacementError(f"{clip}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = top.dbbox_per_layer(boundary)
    columns, rows, step_x, step_y = grid(die)

    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    shapes = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in ROUTING or info.datatype != 0:
            continue
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            lowest_right = min(lowest_right, box.right)
            lowest_top = min(lowest_top, box.top)
            highest_left = max(highest_left, box.left)
            highest_bottom = max(highest_bottom, box.bottom)
            shapes += 1
    if not shapes:
        raise PlacementError(f"{clip}: no shapes on the routing layers")

    xs = candidates(lowest_right, highest_left, die.left, step_x, columns)
    ys = candidates(lowest_top, highest_bottom, die.bottom, step_y, rows)
    if len(xs) != 1 or len(ys) != 1:
        raise PlacementError(f"{clip}: {shapes} shapes fit columns {xs} and rows {ys}, not one window")
    return (xs[0], ys[0]), (columns, rows, die)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--all", action="store_true", help="fail unless every window was drawn")
    parser.add_argument("--list", help="write the windows drawn, one 'column row' a line")
    parser.add_argument("level")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    union = set()
    shape = None
    failed = False
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds"))
                       + glob.glob(os.path.join(folder, "window*.gds.gz")))
        if not clips:
            print(f"FAIL {args.level} {folder}: no window clips")
            failed = True
            continue
        found = set()
        for clip in clips:
            try:
                window, die_grid = place(clip)
            except PlacementError as error:
                print(f"FAIL {args.level} {error}")
                failed = True
                continue
            if shape is None:
                shape = die_grid
            elif die_grid[:2] != shape[:2]:
                print(f"FAIL {args.level} {clip}: grid {die_grid[:2]} differs from {shape[:2]}")
                failed = True
            if window in found:
                print(f"FAIL {args.level} {clip}: window {window} drawn twice in one run")
                failed = True
            found.add(window)
        union |= found
        print(f"{args.level} {folder}: {len(clips)} clips, {len(found)} windows placed, {len(union)} together")

    if shape is None:
        print(f"FAIL {args.level}: no clip placed")
        return 1
    columns, rows, die = shape
    total = columns * rows
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in union)
    print(f"{args.level}: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows, "
          f"{len(union)} of {total} drawn ({100.0 * len(union) / total:.1f}%)")
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(f"{c} {r}\n" for c, r in sorted(union))
    if missing:
        print(f"{args.level}: not drawn: " + " ".join(f"({c},{r})" for c, r in missing[:40])
              + (" ..." if len(missing) > 40 else ""))
    if args.all and missing:
        print(f"FAIL {args.level}: {len(missing)} windows never drawn")
        failed = True
    if not failed:
        print(f"PASS {args.level}: every clip placed on one window" + (", every window drawn" if args.all else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
