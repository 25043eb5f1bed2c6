"""Which of the ECO's new cells lie inside the windows that sign-off's drc ran its deck on.

    $PYTHON_EXE scripts/eco_drc_windows.py build/flow/6_final.def build/eco/flow/6_final.def \
        build/signoff/uls_rank_eco1/drc [more drc folders of --seed runs]

The new cells are the components of the ECO's DEF that release 1.1's lacks,
fill aside.

Sign-off's drc on ASAP7 runs the deck on a sample of the die's 10 um windows and
leaves window*.gds, each the layout clipped around one window, in its drc folder.
A window is taken here as the bounding box of its shapes on layer 45/0 (M5 of
the platform's layer map), whose wires are cut at the window's edge. A cell
counts as checked when its placement origin lies in such a box. This is a record
of where the sample fell, not a check: it prints, and it exits 1 only when it
cannot read its inputs.
"""
import glob
import re
import sys

import klayout.db as db

CELL = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(def_path):
    """Name to (master, x, y) in um of every placed component but fill."""
    cells = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = CELL.match(line)
                if match and not FILL.match(match.group(2)):
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units)
    return cells


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(folder + "/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        shapes = db.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(45, 0)))
        if not shapes.is_empty():
            boxes.append((path, shapes.bbox().to_dtype(layout.dbu)))
    return boxes


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 1
    start = components(argv[1])
    eco = components(argv[2])
    if not start or not eco:
        print(f"no component read from {argv[1] if not start else argv[2]}")
        return 1
    cells = [(name, x, y) for name, (_, x, y) in sorted(eco.items()) if name not in start]
    if not cells:
        print(f"no component of {argv[2]} is new against {argv[1]}")
        return 1
    covered = set()
    for folder in argv[3:]:
        boxes = windows(folder)
        if not boxes:
            print(f"no window GDS in {folder}")
            return 1
        hits = {name for name, x, y in cells
                for _, box in boxes if box.left <= x <= box.right and box.bottom <= y <= box.top}
        covered |= hits
        print(f"{folder}: {len(boxes)} windows, {len(hits)} of {len(cells)} new cells inside")
    print(f"all folders: {len(covered)} of {len(cells)} new cells inside a checked window")
    for name, x, y in cells:
        print(f"  {'in ' if name in covered else 'out'}  {name}  ({x:.3f}, {y:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
