"""Writes the clips of the drc_windows.py fault case: run with the kit's Python from this folder."""

import os

import klayout.db as db

DIE_UM = (30.0, 20.0)
M2 = (20, 0)
BOUNDARY = (235, 0)


def clip(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cgra_tile")
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, *DIE_UM))
    wires = top.shapes(layout.layer(*M2))
    for box in boxes:
        wires.insert(db.DBox(*box))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


# Windows are 10 um square on this die. Good clips hold wires up to 0.6 um
# past the window's edges, as sign-off's clips do.
clip("good/window0.gds", [(9.4, 10.0, 10.2, 10.1), (19.9, 19.3, 20.6, 19.4), (12.0, 9.5, 12.1, 10.3)])
clip("good/window1.gds", [(-0.1, 0.0, 0.8, 0.1), (9.5, 9.9, 10.6, 10.0), (3.0, -0.2, 3.1, 0.4)])

# A lone wire on a window corner fits four windows, and an empty clip none
clip("bad/window0.gds", [(9.9, 9.9, 10.1, 10.1)])
clip("bad/window2.gds", [])
clip("bad/window1.gds", [(-0.1, 0.0, 0.8, 0.1), (9.5, 9.9, 10.6, 10.0), (3.0, -0.2, 3.1, 0.4)])
