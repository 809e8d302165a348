#!/usr/bin/env python3
"""Count the distinct rule-deck windows of several sign-off drc runs of one level.

Usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_DIR...

The drc check of sign-off clips the windows that it draws into RUN_DIR/drc/window*.gds
and reports only how many it drew. Each window is placed here by the centre of the
bounding box of its shapes that are smaller than two windows (so that rails and straps
that cross it do not move the centre), on the die's grid of COLUMNS by ROWS windows of
a WIDTH by HEIGHT um die. One window always lands in one place, while two windows can
share one, so the union is a lower bound of the distinct windows checked. A window
with no small shape is counted as unplaced, and the script then fails.
Needs the klayout Python module (the PYTHON_EXE of the machine has it).
"""
import collections
import glob
import os
import sys

import klayout.db as db


def window_places(run, width, height, columns, rows):
    places = []
    for path in sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds'))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            shape_box = region.bbox().to_dtype(layout.dbu)
            if shape_box.width() < 2 * width / columns and shape_box.height() < 2 * height / rows:
                box = shape_box if box is None else box + shape_box
        if box is None:
            places.append(None)
            continue
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        places.append((min(columns - 1, int(centre_x / (width / columns))),
                       min(rows - 1, int(centre_y / (height / rows)))))
    return places


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    runs = sys.argv[5:]
    seen = collections.Counter()
    unplaced = 0
    for run in runs:
        places = window_places(run, width, height, columns, rows)
        if not places:
            sys.exit(f'drc_windows: no window GDS in {run}/drc')
        unplaced += places.count(None)
        distinct = {place for place in places if place}
        seen.update(distinct)
        print(f'{run}: {len(places)} windows, {len(distinct)} places, {places.count(None)} unplaced')
    total = columns * rows
    print(f'union: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%) in {len(runs)} draws')
    print('places by number of draws: ' + ', '.join(
        f'{draws}: {count}' for draws, count in sorted(collections.Counter(seen.values()).items())))
    if unplaced:
        sys.exit(f'drc_windows: {unplaced} windows could not be placed')


if __name__ == '__main__':
    main()
