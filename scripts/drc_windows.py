#!/usr/bin/env python3
# Windows of the die that sign-off's DRC runs checked
import collections
import glob
import os
import sys

import klayout.db as db

COLUMNS = 23
ROWS = 16


def window_of(path):
    """Grid place of one window's clip, by vote of its layers' extents."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    votes = collections.Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # Layers whose shapes the clip keeps whole span more than a window
        if box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
            continue
        center = box.center()
        votes[(int(center.x / pitch_x), int(center.y / pitch_y))] += 1
    if not votes:
        raise SystemExit(f"drc_windows: no layer of {path} fits one window")
    (place, count), = votes.most_common(1)
    if count < 3:
        raise SystemExit(f"drc_windows: {path} has only {count} layers at {place}")
    return place


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py DRC_FOLDER...")
    covered = set()
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"drc_windows: no window GDS in {folder}")
        places = sorted(window_of(path) for path in paths)
        if len(set(places)) != len(places):
            raise SystemExit(f"drc_windows: two windows of {folder} fall on one place")
        new = set(places) - covered
        covered |= set(places)
        print(f"{folder}: {len(places)} windows, {len(new)} new, "
              f"{len(covered)} of {COLUMNS * ROWS} drawn so far")
        print("  " + " ".join(f"{column},{row}" for column, row in places))
    missing = [(c, r) for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in covered]
    print(f"drc_windows: {len(covered)} of {COLUMNS * ROWS} windows drawn, {len(missing)} never")
    if missing:
        print("  never: " + " ".join(f"{column},{row}" for column, row in missing))


if __name__ == "__main__":
    main()
