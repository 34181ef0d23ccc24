"""Seal ring and metal, poly and active fill, drawn into the design's top cell."""
import argparse
import time

import klayout.db as db

# Fill patterns follow the kit's own fill scripts: box size, spacing between
# boxes, and the clearance to other shapes on the same layer. Metal layers
# take large boxes first and small ones in what is left. The poly pattern is
# denser than the kit's, which left the die at 12% against the 15% minimum.
METALS = [
    # name, layer, large box, small box, spacing
    ("Metal1", 8, 3.5, 1.0, 1.5),
    ("Metal2", 10, 3.5, 1.0, 1.5),
    ("Metal3", 30, 4.0, 1.0, 2.0),
    ("Metal4", 50, 4.0, 1.0, 2.0),
    ("Metal5", 67, 4.0, 1.0, 2.0),
]
METAL_CLEARANCE = 0.42
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
TOP_BOX = (5.0, 10.0)
TOP_SPACING = 3.05
TOP_CLEARANCE = 3.0
ACTIV = (1, 3.4, 3.4, 1.6)
GATPOLY = (5, 5.0, 1.4, 1.0, 1.0)
CELL_CLEARANCE = 1.1
FILL_DATATYPE = 22
TILE = 240.0


def region_of(layout, cell, layer, datatype, box=None, skip=()):
    """Shapes of one layer, leaving out the cells whose indices are in skip."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if box is None:
        shapes = cell.begin_shapes_rec(index)
    else:
        shapes = cell.begin_shapes_rec_overlapping(index, box)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def grid_boxes(tile, width, height, pitch_x, pitch_y, stagger_y=0.0):
    """Boxes of a global grid whose lower-left corner lies in the tile."""
    boxes = []
    column = int(tile.left // pitch_x)
    while column * pitch_x < tile.right:
        x = column * pitch_x
        shift = stagger_y * (column % 2)
        row = int((tile.bottom - shift) // pitch_y)
        while row * pitch_y + shift < tile.top:
            y = row * pitch_y + shift
            if x >= tile.left and y >= tile.bottom:
                boxes.append(db.DBox(x, y, x + width, y + height))
            row += 1
        column += 1
    return boxes


PATTERNS = {}


def place(area, blocked, boxes, dbu):
    candidates = db.Region()
    for box in boxes:
        candidates.insert(box.to_itype(dbu))
    return candidates.inside(area).not_overlapping(blocked)


def place_pattern(area, blocked, tile, width, height, pitch_x, pitch_y, dbu, stagger_y=0.0):
    """Grid fill of a tile. A pitch that divides the tile repeats the same
    boxes in every tile, so they are built once and moved."""
    repeats = all(abs(TILE / pitch - round(TILE / pitch)) < 1e-6 for pitch in (pitch_x, pitch_y))
    if not repeats:
        return place(area, blocked, grid_boxes(tile, width, height, pitch_x, pitch_y, stagger_y), dbu)
    key = (width, height, pitch_x, pitch_y, stagger_y)
    if key not in PATTERNS:
        origin = db.DBox(0, 0, TILE, TILE)
        PATTERNS[key] = place(db.Region(origin.to_itype(dbu)), db.Region(),
                              grid_boxes(origin, width, height, pitch_x, pitch_y, stagger_y), dbu)
    candidates = PATTERNS[key].moved(int(round(tile.left / dbu)), int(round(tile.bottom / dbu)))
    return candidates.inside(area).not_overlapping(blocked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    dbu = layout.dbu

    # seal ring, flattened into the top cell
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    for info in seal.layer_infos():
        source = seal.layer(info)
        target = layout.layer(info)
        shapes = db.Region(seal_top.begin_shapes_rec(source))
        top.shapes(target).insert(shapes)
    edge_seal = region_of(layout, top, 39, 0)
    inside = edge_seal.merged().holes()
    if inside.is_empty():
        raise SystemExit("seal ring has no inner area on EdgeSeal (39/0)")
    die = top.bbox()
    top.shapes(layout.layer(189, 0)).insert(die)

    # Cell outlines keep device fill off every cell. Macros and pads keep
    # metal fill off their area, and pads the top metal fill too.
    cell_boxes = db.Region()
    macro_boxes = db.Region()
    pad_boxes = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        cell_boxes.insert(box)
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            macro_boxes.insert(box)
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pad_boxes.insert(box)
    cell_keepout = cell_boxes.merged().sized(int(CELL_CLEARANCE / dbu))
    pad_keepout = pad_boxes.merged().sized(int(1.0 / dbu))
    hard_keepout = macro_boxes.merged().sized(int(1.0 / dbu)) + pad_keepout
    no_fill = region_of(layout, top, 160, 0)

    # Shapes inside pads and macros need not be read, since their whole area
    # is kept out. The top metals run over the macros, which have none.
    skip = sorted({instance.cell_index for instance in top.each_inst()
                   if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner",
                                                     "sg13g2_Filler", "bondpad"))})
    counts = {}
    frame = inside.bbox()
    x = (frame.left * dbu) // TILE * TILE
    while x < frame.right * dbu:
        y = (frame.bottom * dbu) // TILE * TILE
        while y < frame.top * dbu:
            tile = db.DBox(x, y, x + TILE, y + TILE)
            margin = tile.enlarged(20.0, 20.0).to_itype(dbu)
            area = inside & db.Region(tile.to_itype(dbu))
            fill_tile(layout, top, tile, margin, area, cell_keepout, hard_keepout, pad_keepout, no_fill, skip, counts)
            y += TILE
        x += TILE

    for name, count in counts.items():
        print(f"{name}: {count} fill shapes")
    layout.write(args.out)
    print(f"wrote {args.out} in {time.time() - start:.0f} s")


def fill_tile(layout, top, tile, margin, area, cell_keepout, hard_keepout, pad_keepout, no_fill, skip, counts):
    dbu = layout.dbu
    window = db.Region(margin)
    local_cells = cell_keepout & window
    local_hard = hard_keepout & window
    local_pads = pad_keepout & window
    local_no_fill = no_fill & window

    # Active and poly stay outside every cell, so only the top cell's own
    # shapes (the seal ring) need their clearance.
    layer, width, height, spacing = ACTIV
    activ = db.Region(top.shapes(layout.layer(layer, 0))) & window
    blocked = (local_cells + activ.sized(int(0.42 / dbu)) + local_no_fill).merged()
    pitch = width + spacing
    filled = place_pattern(area, blocked, tile, width, height, pitch, pitch, dbu, pitch / 2)
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(filled)
    counts["Activ"] = counts.get("Activ", 0) + filled.count()

    layer, width, height, pitch_x, pitch_y = GATPOLY
    poly = db.Region(top.shapes(layout.layer(layer, 0))) & window
    implant = db.Region(top.shapes(layout.layer(14, 0))) & window
    blocked = (local_cells + (poly + activ + implant).sized(int(1.1 / dbu)) + local_no_fill).merged()
    filled = place_pattern(area, blocked, tile, width, height, width + pitch_x, height + pitch_y, dbu)
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(filled)
    counts["GatPoly"] = counts.get("GatPoly", 0) + filled.count()

    # metals, large boxes first and small ones in the rest
    for name, layer, large, small, spacing in METALS:
        metal = region_of(layout, top, layer, 0, margin, skip) + region_of(layout, top, layer, 2, margin, skip)
        blocked = (local_hard + metal.sized(int(METAL_CLEARANCE / dbu)) + local_no_fill).merged()
        filled = place_pattern(area, blocked, tile, large, large, large + spacing, large + spacing, dbu)
        blocked = (blocked + filled.sized(int(spacing / dbu))).merged()
        filled += place_pattern(area, blocked, tile, small, small, small + spacing, small + spacing, dbu)
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(filled)
        counts[name] = counts.get(name, 0) + filled.count()

    width, height = TOP_BOX
    for name, layer in TOP_METALS:
        metal = region_of(layout, top, layer, 0, margin, skip) + region_of(layout, top, layer, 2, margin, skip)
        blocked = (metal.sized(int(TOP_CLEARANCE / dbu)) + local_no_fill + local_pads).merged()
        filled = place_pattern(area, blocked, tile, width, height, width + TOP_SPACING, height + TOP_SPACING, dbu)
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(filled)
        counts[name] = counts.get(name, 0) + filled.count()


if __name__ == "__main__":
    main()
