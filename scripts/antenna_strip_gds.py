"""Writes a copy of a GDS with every diode cell taken out of the top cell.

The strict antenna check runs on the copy to show the faults that the
diodes remove. The metal that joined each diode stays.

usage: antenna_strip_gds.py --in GDS --top TOP --out GDS [--cell sg13g2_antennanp]
"""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_antennanp")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    diode = layout.cell(args.cell)
    if top is None or diode is None:
        raise SystemExit(f"no cell {args.top} or {args.cell} in {args.source}")
    doomed = [inst for inst in top.each_inst() if inst.cell_index == diode.cell_index()]
    for inst in doomed:
        inst.delete()
    layout.write(args.out)
    print(f"{len(doomed)} instances of {args.cell} taken out of {args.top}: {args.out}")
    if not doomed:
        raise SystemExit("no diode taken out")


if __name__ == "__main__":
    main()
