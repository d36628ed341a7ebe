"""Layouts for the self-test of scripts/spacing_check.drc.

    $PYTHON_EXE scripts/spacing_case.py OUT_DIR

writes OUT_DIR/bad.gds, OUT_DIR/good.gds and OUT_DIR/bare.gds. In bad.gds
each checked layer has one gap under its minimum spacing between two line
ends, whose facing edges are short, so that the flow's DRC deck, which
reads only long edges there, passes them; M1 has one more such gap between
two instances of a cell, and M3 a corner-to-corner gap. good.gds holds the
same shapes with every gap at the minimum or over it. bare.gds has no M1,
which the check must refuse as a layout not read with the kit's layer map.
Generated here at test time; no layout is committed.
"""

import os
import sys

import klayout.db as db

# kit layer map: M1 19, M2 20, M3 30, M8 80, M9 90
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
# minimum spacing in nm, and the width of the lines whose ends face
MINIMUM = {"M1": 18, "M2": 18, "M3": 18, "M8": 40, "M9": 40}
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M8": 48, "M9": 48}


def box(x1, y1, x2, y2):
    """A box in nm at the layout's 1 nm grid."""
    return db.Box(x1, y1, x2, y2)


def build(path, short_by, with_m1=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_case")
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    x = 0
    for name in LAYERS:
        if name == "M1" and not with_m1:
            x += 2000
            continue
        width = WIDTH[name]
        gap = MINIMUM[name] - short_by
        # two vertical lines, end to end: the facing edges are the lines'
        # ends, `width` long
        top.shapes(index[name]).insert(box(x, 0, x + width, 400))
        top.shapes(index[name]).insert(box(x, 400 + gap, x + width, 800 + gap))
        x += 2000
    if with_m1:
        # one more gap on M1, between two instances of a leaf cell
        leaf = layout.create_cell("spacing_leaf")
        leaf.shapes(index["M1"]).insert(box(0, 0, 18, 200))
        gap = MINIMUM["M1"] - short_by
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(x, 0))))
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(x, 200 + gap))))
        x += 2000
    # corner to corner on M3: two squares touching diagonally across a gap
    gap = MINIMUM["M3"] - short_by
    top.shapes(index["M3"]).insert(box(x, 0, x + 100, 100))
    top.shapes(index["M3"]).insert(box(x + 100 + gap, 100 + gap, x + 200 + gap, 200 + gap))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    # 6 nm short of the minimum: 12 nm gaps on M1 to M3, 34 nm on M8 and M9
    build(os.path.join(out, "bad.gds"), 6)
    build(os.path.join(out, "good.gds"), 0)
    build(os.path.join(out, "bare.gds"), 0, with_m1=False)


if __name__ == "__main__":
    main()
