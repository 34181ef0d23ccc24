"""Seal ring and metal, poly and active fill, drawn into the design's top cell."""
import argparse
import multiprocessing
import time

import klayout.db as db

# Fill patterns follow the kit's own fill scripts: box size, spacing between
# boxes, and the clearance to other shapes on the same layer. The poly
# pattern is denser than the kit's, which left the die at 12% against the 15%
# minimum.
METALS = [
    # name, layer, large box, spacing, bands
    ("Metal1", 8, 3.5, 1.5, "columns"),
    ("Metal2", 10, 3.5, 1.5, "rows"),
    ("Metal3", 30, 4.0, 2.0, "columns"),
    ("Metal4", 50, 4.0, 2.0, "rows"),
    ("Metal5", 67, 4.0, 2.0, "columns"),
]
METAL_CLEARANCE = 0.42

# Metal layers take large boxes first. Between the routed wires of the logic
# a fixed grid of small boxes found almost no room, so the rest of the free
# area is cut into bands across the routing direction, and every stretch of
# a band that is free over its whole height becomes a box of 1 to 5 um, at
# the kit's minimum fill spacing (MFil.b, 0.42 um). Bands of 2 um go first,
# then 1 um.
BAND_HEIGHTS = (2.0, 1.0)
BAND_SPACING = 0.42
FILL_MIN = 1.0
FILL_MAX = 5.0
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
TOP_BOX = (5.0, 10.0)
TOP_SPACING = 3.05
TOP_CLEARANCE = 3.0
ACTIV = (1, 3.4, 3.4, 1.6)
# Poly fill boxes of 4.0 um sit on the active fill's grid, each centred on an
# active box, so that where both are drawn the poly covers the active box with
# 0.3 um all round (GFil.j wants 0.18 um of end cap). Poly boxes that only
# partly covered active boxes broke that rule 13,399 times on the first routed
# GDS. The boxes cover 64% of the free area; the global minimum is 15%.
GATPOLY = (5, 4.0, 0.3)
GRID = 0.005
CELL_CLEARANCE = 1.1
FILL_DATATYPE = 22
TILE = 240.0
WORKERS = 4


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


def grid_boxes(tile, width, height, pitch_x, pitch_y, stagger_y=0.0, offset=0.0):
    """Boxes of a global grid, moved by offset in x and y, whose lower-left
    corner lies in the tile."""
    boxes = []
    column = int((tile.left - offset) // pitch_x)
    while column * pitch_x + offset < tile.right:
        x = column * pitch_x + offset
        shift = stagger_y * (column % 2) + offset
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


def place_pattern(area, blocked, tile, width, height, pitch_x, pitch_y, dbu, stagger_y=0.0, offset=0.0):
    """Grid fill of a tile. A pitch that divides the tile repeats the same
    boxes in every tile, so they are built once and moved."""
    repeats = all(abs(TILE / pitch - round(TILE / pitch)) < 1e-6 for pitch in (pitch_x, pitch_y))
    if not repeats:
        return place(area, blocked, grid_boxes(tile, width, height, pitch_x, pitch_y, stagger_y, offset), dbu)
    key = (width, height, pitch_x, pitch_y, stagger_y, offset)
    if key not in PATTERNS:
        origin = db.DBox(0, 0, TILE, TILE)
        PATTERNS[key] = place(db.Region(origin.to_itype(dbu)), db.Region(),
                              grid_boxes(origin, width, height, pitch_x, pitch_y, stagger_y, offset), dbu)
    candidates = PATTERNS[key].moved(int(round(tile.left / dbu)), int(round(tile.bottom / dbu)))
    return candidates.inside(area).not_overlapping(blocked)


def band_fill(free, frame, height, dbu):
    """Boxes across horizontal bands of the given height, in two sets of
    alternate bands, so that widening a blocked piece to its band's full
    height never reaches the next band of the same set."""
    spacing = int(round(BAND_SPACING / dbu))
    minimum = int(round(FILL_MIN / dbu))
    maximum = int(round(FILL_MAX / dbu))
    pitch = height + spacing
    blocked = db.Region(frame) - free
    filled = db.Region()
    for parity in (0, 1):
        bands = db.Region()
        row = frame.bottom // pitch
        while row * pitch < frame.top:
            if row % 2 == parity:
                bands.insert(db.Box(frame.left, row * pitch, frame.right, row * pitch + height))
            row += 1
        bands &= db.Region(frame)
        widened = (blocked & bands).extents().sized(0, height, 2) & bands
        pieces = (bands - widened).with_bbox_width(minimum, None, False).with_bbox_height(minimum, None, False)
        filled += pieces.with_bbox_width(minimum, maximum + 1, False)

        # Long pieces are split evenly, each width a multiple of the
        # manufacturing grid: uneven widths put 12,088 Metal2 and 7,374
        # Metal3 fill shapes off the 5 nm grid on the first routed GDS.
        grid = int(round(GRID / dbu))
        for piece in pieces.with_bbox_width(maximum + 1, None, False).each():
            box = piece.bbox()
            count = -(-(box.width() + spacing) // (maximum + spacing))
            width = (box.width() - (count - 1) * spacing) // count // grid * grid
            for index in range(count):
                left = box.left + index * (width + spacing)
                filled.insert(db.Box(left, box.bottom, left + width, box.top))
    return filled


def place_bands(free, tile, direction, dbu):
    """Band fill of a tile, kept one fill spacing inside the tile's edges.
    Columns run the same code on the tile turned by 90 degrees."""
    frame = tile.to_itype(dbu).enlarged(-int(round(BAND_SPACING / dbu)), -int(round(BAND_SPACING / dbu)))
    turn = db.Trans(db.Trans.R90 if direction == "columns" else db.Trans.R0)
    filled = db.Region()
    for height in BAND_HEIGHTS:
        got = band_fill(free.transformed(turn), frame.transformed(turn), int(round(height / dbu)), dbu)
        got.transform(turn.inverted())
        filled += got
        free = free - got.sized(int(round(BAND_SPACING / dbu)))
    return filled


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
    # metal fill off their area, and pads the top metal fill too. Pads are
    # not read for their shapes, so the top metal keep-out around them is
    # the full 3 um clearance (TM1Fil.c), not the 1 um of the lower metals.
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
    hard_keepout = (macro_boxes + pad_boxes).merged().sized(int(1.0 / dbu))
    pad_keepout = pad_boxes.merged().sized(int(TOP_CLEARANCE / dbu))
    no_fill = region_of(layout, top, 160, 0)

    # Shapes inside pads and macros need not be read, since their whole area
    # is kept out. The top metals run over the macros, which have none.
    skip = sorted({instance.cell_index for instance in top.each_inst()
                   if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner",
                                                     "sg13g2_Filler", "bondpad"))})
    # Tiles run in forked workers, which share the layout read above and
    # hand back their fill as boxes.
    frame = inside.bbox()
    tiles = []
    x = (frame.left * dbu) // TILE * TILE
    while x < frame.right * dbu:
        y = (frame.bottom * dbu) // TILE * TILE
        while y < frame.top * dbu:
            tiles.append(db.DBox(x, y, x + TILE, y + TILE))
            y += TILE
        x += TILE
    SHARED.update(layout=layout, top=top, inside=inside, cell_keepout=cell_keepout, hard_keepout=hard_keepout,
                  pad_keepout=pad_keepout, no_fill=no_fill, skip=skip)
    counts = {}
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        for result in pool.imap(fill_tile, [(tile.left, tile.bottom) for tile in tiles]):
            for (name, layer), boxes in result.items():
                shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
                for box in boxes:
                    shapes.insert(db.Box(*box))
                counts[name] = counts.get(name, 0) + len(boxes)

    for name, count in counts.items():
        print(f"{name}: {count} fill shapes")
    layout.write(args.out)
    print(f"wrote {args.out} in {time.time() - start:.0f} s")


SHARED = {}


def boxes_of(region):
    boxes = []
    for polygon in region.each():
        if not polygon.is_box():
            raise RuntimeError(f"fill shape is not a box: {polygon}")
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


def fill_tile(corner):
    layout = SHARED["layout"]
    top = SHARED["top"]
    skip = SHARED["skip"]
    dbu = layout.dbu
    tile = db.DBox(corner[0], corner[1], corner[0] + TILE, corner[1] + TILE)
    margin = tile.enlarged(20.0, 20.0).to_itype(dbu)
    window = db.Region(margin)
    area = SHARED["inside"] & db.Region(tile.to_itype(dbu))
    local_cells = SHARED["cell_keepout"] & window
    local_hard = SHARED["hard_keepout"] & window
    local_pads = SHARED["pad_keepout"] & window
    local_no_fill = SHARED["no_fill"] & window
    result = {}

    # Active and poly stay outside every cell, so only the top cell's own
    # shapes (the seal ring) need their clearance.
    layer, width, height, spacing = ACTIV
    activ = db.Region(top.shapes(layout.layer(layer, 0))) & window
    blocked = (local_cells + activ.sized(int(0.42 / dbu)) + local_no_fill).merged()
    pitch = width + spacing
    filled = place_pattern(area, blocked, tile, width, height, pitch, pitch, dbu, pitch / 2)
    result[("Activ", layer)] = boxes_of(filled)

    poly_layer, poly_size, cover = GATPOLY
    poly = db.Region(top.shapes(layout.layer(poly_layer, 0))) & window
    implant = db.Region(top.shapes(layout.layer(14, 0))) & window
    blocked = (local_cells + (poly + activ + implant).sized(int(1.1 / dbu)) + local_no_fill).merged()
    filled = place_pattern(area, blocked, tile, poly_size, poly_size, pitch, pitch, dbu, pitch / 2, -cover)
    layer = poly_layer
    result[("GatPoly", layer)] = boxes_of(filled)

    # metals, large boxes first and bands in the rest
    for name, layer, large, spacing, bands in METALS:
        metal = region_of(layout, top, layer, 0, margin, skip) + region_of(layout, top, layer, 2, margin, skip)
        blocked = (local_hard + metal.sized(int(METAL_CLEARANCE / dbu)) + local_no_fill).merged()
        filled = place_pattern(area, blocked, tile, large, large, large + spacing, large + spacing, dbu)

        # Bands keep the grid's spacing to the large boxes, so that they
        # leave the open areas as the grid made them. The 2 um gutters of the
        # upper layers would otherwise take 1.16 um strips, and Metal3 came
        # to 59.6% against its 60% global maximum.
        free = area - blocked - filled.sized(int(spacing / dbu))
        filled += place_bands(free, tile, bands, dbu)
        result[(name, layer)] = boxes_of(filled)

    width, height = TOP_BOX
    for name, layer in TOP_METALS:
        metal = region_of(layout, top, layer, 0, margin, skip) + region_of(layout, top, layer, 2, margin, skip)
        blocked = (metal.sized(int(TOP_CLEARANCE / dbu)) + local_no_fill + local_pads).merged()
        filled = place_pattern(area, blocked, tile, width, height, width + TOP_SPACING, height + TOP_SPACING, dbu)
        result[(name, layer)] = boxes_of(filled)
    return result


if __name__ == "__main__":
    main()
