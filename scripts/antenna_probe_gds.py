"""Writes a small GDS that tests the strict antenna check on known nets.

An inverter and an SRAM input (A_ADDR[5] of RM_IHPSG13_2P_256x32_c2_bm_bist)
each carry a 300 um Metal2 wire, twice. Left of x = 1000 um the wires join
only the gates, the inverter's at a ratio of about 370 on Metal2 and the
SRAM's inside the macro, and the check must report both. Right of it each
wire also joins a diode cell through Via1, so the Metal2 ratio is zero and
the check must pass them. The probe cell and its wires are drawn here; the
cells are read from the kit's GDS at run time.

usage: antenna_probe_gds.py --cells KIT_STDCELL_GDS --sram KIT_SRAM_GDS --out probe.gds
"""
import argparse

import klayout.db as db

WIRE_LENGTH = 300.0
WIRE_WIDTH = 0.3
# Metal1, Via1 and Metal2 drawing layers of the kit's layer map
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
# input pin centres of the inverter and the diode, from the kit's LEF
INV_PIN = (0.47, 1.685)
DIODE_PIN = (0.68, 2.38)
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_PIN_X = 355.395
SRAM_PIN_WIDTH = 0.26
# lower left corners of the bare and the guarded SRAM
SRAM_BARE = (100.0, 400.0)
SRAM_GUARDED = (1100.0, 400.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.cells)
    layout.read(args.sram)
    dbu = layout.dbu
    top = layout.create_cell("antenna_probe")
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def place(name, x, y):
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"no cell {name} in {args.cells} or {args.sram}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))

    def via_stack(x, y):
        box(v1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(m1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
        box(m2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)

    # bare: inverter and its wire alone
    place("sg13g2_inv_1", 0.0, 0.0)
    x, y = INV_PIN
    via_stack(x, y)
    box(m2, x - WIRE_WIDTH / 2, y, x + WIRE_WIDTH / 2, y + WIRE_LENGTH)

    # bare SRAM input: the wire runs down from the pin on the bottom edge
    place(SRAM, *SRAM_BARE)
    x, y = SRAM_BARE[0] + SRAM_PIN_X, SRAM_BARE[1]
    box(m2, x - SRAM_PIN_WIDTH / 2, y - WIRE_LENGTH, x + SRAM_PIN_WIDTH / 2, y + SRAM_PIN_WIDTH)

    # guarded SRAM input, with a diode 20 um below the pin joined on Metal2
    place(SRAM, *SRAM_GUARDED)
    x, y = SRAM_GUARDED[0] + SRAM_PIN_X, SRAM_GUARDED[1]
    box(m2, x - SRAM_PIN_WIDTH / 2, y - WIRE_LENGTH, x + SRAM_PIN_WIDTH / 2, y + SRAM_PIN_WIDTH)
    place("sg13g2_antennanp", x + 5.0, y - 24.0)
    dx, dy = x + 5.0 + DIODE_PIN[0], y - 24.0 + DIODE_PIN[1]
    via_stack(dx, dy)
    box(m2, x - SRAM_PIN_WIDTH / 2, dy - WIRE_WIDTH / 2, dx + WIRE_WIDTH / 2, dy + WIRE_WIDTH / 2)

    # guarded inverter, with a diode cell beside it joined on Metal2
    gx = 1040.0
    place("sg13g2_inv_1", gx, 0.0)
    place("sg13g2_antennanp", gx + 5.0, 0.0)
    x, y = gx + INV_PIN[0], INV_PIN[1]
    dx, dy = gx + 5.0 + DIODE_PIN[0], DIODE_PIN[1]
    via_stack(x, y)
    via_stack(dx, dy)
    box(m2, x - WIRE_WIDTH / 2, y, x + WIRE_WIDTH / 2, y + WIRE_LENGTH)
    box(m2, x - WIRE_WIDTH / 2, dy - WIRE_WIDTH / 2, dx + WIRE_WIDTH / 2, dy + WIRE_WIDTH / 2)
    box(m2, dx - WIRE_WIDTH / 2, y, dx + WIRE_WIDTH / 2, dy + WIRE_WIDTH / 2)

    layout.write(args.out)
    print(f"antenna probe: {args.out}, top cell antenna_probe, dbu {dbu}")


if __name__ == "__main__":
    main()
