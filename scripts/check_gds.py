"""Read-back of the GDS view in KLayout: one top cell of the die's size"""
import sys

import klayout.db as db


def main(path, top, side):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"VIEW FAIL gds: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        print(f"VIEW FAIL gds: top cells {', '.join(tops) or 'none'}")
        return 1
    box = layout.top_cell().bbox()
    edge = round(side / layout.dbu)
    if (box.left, box.bottom, box.right, box.top) != (0, 0, edge, edge):
        print(f"VIEW FAIL gds: {top} spans {box.to_dtype(layout.dbu)}, not a {side} um square from the origin")
        return 1
    print(f"VIEW PASS gds: top cell {top}, {side} x {side} um, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], float(sys.argv[3])))
