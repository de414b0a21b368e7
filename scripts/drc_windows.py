"""Place the windows that drc runs of sign-off drew, from the window GDS files that each run cuts.

Usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER...   (each holding drc/window*.gds)

The die is split into 34 columns by 14 rows of windows. A window's GDS holds the die's outline and
the shapes near the window, with a halo; wires and straps that cross it keep their whole length.
Each window is placed at the median centre of the layers whose extent fits in one window and its
halo, and counted in the grid cell that holds that point. The union over the runs and a map of it
are printed (row 13 at the top, '#' for a window drawn at least once).
"""
import glob
import sys

import klayout.db as db

COLUMNS, ROWS = 34, 14


def windows(folder):
    found = set()
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}/drc")
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.dbbox()
        pitch_x, pitch_y = die.width() / COLUMNS, die.height() / ROWS
        xs, ys = [], []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty() or box.width() > pitch_x + 2 or box.height() > pitch_y + 2:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: {name} has no layer that fits one window")
        xs.sort()
        ys.sort()
        found.add((int(xs[len(xs) // 2] // pitch_x), int(ys[len(ys) // 2] // pitch_y)))
    return len(files), found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        count, found = windows(folder)
        union |= found
        print(f"{folder}: {count} window files, {len(found)} distinct windows, union {len(union)} of {COLUMNS * ROWS}")
    for row in range(ROWS - 1, -1, -1):
        print(f"{row:2d} " + "".join("#" if (column, row) in union else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
