"""Metal, poly and active density of the filled GDS, globally and per window."""
import argparse
import json
import os
import re
import sys

import klayout.db as db

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
TECH_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

# The table below is what we expect the deck to derive. The deck is read
# at run time and any difference stops the report, so that a changed deck
# never gives figures that its own run would not.
MATERIALS = [
    # name, deck layer, added layers, removed layers
    ("Activ", "activ", [(1, 0), (1, 22), (1, 20)], []),
    ("GatPoly", "poly", [(5, 0), (5, 22)], []),
    ("Metal1", "metal1", [(8, 0), (8, 22)], [(8, 24)]),
    ("Metal2", "metal2", [(10, 0), (10, 22)], [(10, 24)]),
    ("Metal3", "metal3", [(30, 0), (30, 22)], [(30, 24)]),
    ("Metal4", "metal4", [(50, 0), (50, 22)], [(50, 24)]),
    ("Metal5", "metal5", [(67, 0), (67, 22)], [(67, 24)]),
    ("TopMetal1", "topmetal1", [(126, 0), (126, 22)], [(126, 24)]),
    ("TopMetal2", "topmetal2", [(134, 0), (134, 22)], [(134, 24)]),
]
BOUNDARIES = [("prBoundary", (189, 0)), ("EdgeSeal boundary", (39, 4))]
TILE = 100.0
THREADS = 8


def fail(message):
    print(f"DENSITY REPORT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


class Deck:
    """Facts read from the kit's density deck and its rule values."""

    def __init__(self, pdk_root):
        path = os.path.join(pdk_root, DECK)
        rules_path = os.path.join(pdk_root, RULES)
        for needed in (path, rules_path):
            if not os.path.isfile(needed):
                fail(f"kit file {needed} not found")
        with open(path) as handle:
            self.text = handle.read()
        self.path = path

        # The deck lays the process values over the defaults when the
        # process file exists, so we do the same.
        with open(rules_path) as handle:
            self.rules = json.load(handle)["drc_rules"]
        tech_path = os.path.join(pdk_root, TECH_RULES)
        if os.path.isfile(tech_path):
            with open(tech_path) as handle:
                self.rules.update(json.load(handle).get("drc_rules", {}))

        self.sources = {
            name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", self.text, re.M)
        }

    def find(self, pattern, what):
        match = re.search(pattern, self.text, re.M)
        if match is None:
            fail(f"{what} not found in {self.path}")
        return match

    def rule(self, variable):
        if re.fullmatch(r"[\d.]+", variable):
            return None
        key = self.find(rf"^\s*{variable} = drc_rules\['(\w+)'\]", f"rule value {variable}").group(1)
        if key not in self.rules:
            fail(f"rule {key} missing from the kit's rule values")
        return key, float(self.rules[key])

    def derivation(self, variable):
        pattern = rf"^{variable} = (\w+)((?:\.join\(\w+\))*)((?:\.not\(\w+\))*)\s*$"
        match = self.find(pattern, f"derivation of {variable}")
        added = [match.group(1)] + re.findall(r"\.join\((\w+)\)", match.group(2))
        removed = re.findall(r"\.not\((\w+)\)", match.group(3))
        for name in added + removed:
            if name not in self.sources:
                fail(f"layer {name} of {variable} has no get_polygons line in {self.path}")
        return [self.sources[name] for name in added], [self.sources[name] for name in removed]

    def boundaries(self):
        choices = re.findall(r"^\s*chip_for_density = (\w+)", self.text, re.M)
        return [self.sources.get(name, name) for name in choices]

    def global_limits(self):
        limits = {}
        for name, area, arguments in re.findall(
                r"^log_layer_density\(logger,\s*'(\w+)',\s*(\w+),\s*\w+((?:,\s*\w+)*)\)", self.text, re.M):
            material = self.find(rf"^{area} = (\w+)\.area", f"area {area}").group(1)
            bounds = [value.strip() for value in arguments.split(",")[1:]]
            bounds += ["nil"] * (2 - len(bounds))
            limits[material] = [None if value == "nil" else self.rule(value) for value in bounds]
        return limits

    def window_rules(self, materials):
        """Windowed checks per deck layer: size, step and the min and max limits."""
        windows = {}
        call = r"(\w+)\.with_density_backup\(\s*([\w.]+)\.\.([\w.]+),\s*(\w+),\s*(\w+),"
        for receiver, low, high, size_name, step_name in re.findall(call, self.text):
            if receiver in materials:
                targets = [receiver]
            else:
                group = self.find(rf"(\w+)\.each\w* do \|{receiver}\b", f"loop over {receiver}").group(1)
                members = self.find(rf"^\s*{group} = \[([\w,\s]+)\]", f"list {group}").group(1)
                targets = [member.strip() for member in members.split(",")]

            size_value = self.find(rf"^\s*{size_name} = tile_size\((\w+)\)", f"tile size {size_name}").group(1)
            size_rule = self.find(rf"^\s*{size_value} = (\w+)\.um", f"window size {size_value}").group(1)
            size = self.rule(size_rule)[1]
            step_value = self.find(rf"^\s*{step_name} = tile_step\((\w+)\)", f"tile step {step_name}").group(1)
            factor, base = self.find(rf"^\s*{step_value} = ([\d.]+) \* (\w+)", f"window step {step_value}").groups()
            if base != size_value:
                fail(f"window step {step_value} is not a fraction of {size_value} in {self.path}")
            step = float(factor) * size

            if low in ("0", "0.0"):
                bound, limit = 0, self.rule(high)
            elif high in ("1", "1.0"):
                bound, limit = 1, self.rule(low)
            else:
                fail(f"density range {low}..{high} of {receiver} not understood")

            for target in targets:
                entry = windows.setdefault(target, {"size": size, "step": step, "limits": [None, None]})
                if (entry["size"], entry["step"]) != (size, step):
                    fail(f"{target} has windows of two sizes in {self.path}")
                entry["limits"][bound] = limit
        return windows


def window_fields(chip, size, step):
    """Window grids in database units as the deck places them: one from the
    chip's lower-left corner, then backup grids at the top and right edges.
    Each grid is its first window's corner and its column and row counts."""
    left, bottom, width, height = chip.left, chip.bottom, chip.width(), chip.height()
    columns = max(1 + (width - size) // step, 1)
    rows = max(1 + (height - size) // step, 1)

    # Windows of a chip smaller than one window are centred on a step cell.
    start_x = left if width >= size else left - (size - step) // 2
    start_y = bottom if height >= size else bottom - (size - step) // 2
    last_x = start_x + max(width - size, 0)
    last_y = start_y + max(height - size, 0)

    fields = [(start_x, start_y, columns, rows)]
    need_top = height > size + (rows - 1) * step
    need_right = width > size + (columns - 1) * step
    if need_top:
        fields.append((start_x, last_y, max(2, columns), 1))
    if need_right:
        fields.append((last_x, start_y, 1, max(2, rows)))
    if (need_top and width > size) or (need_right and height > size):
        fields.append((last_x, last_y, 1, 2))
    return fields


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(column, row)] = value


def tile_areas(layout, top, added, removed, chip, cell, origin=None, count=None):
    """Material area per tile, or with a chip region that is not one box,
    the material and the chip area inside the chip."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(cell * layout.dbu, cell * layout.dbu)
    if origin is not None:
        processor.tile_origin(origin[0] * layout.dbu, origin[1] * layout.dbu)
        processor.tiles(*count)

    names = {"added": [], "removed": []}
    for kind, layers in (("added", added), ("removed", removed)):
        for layer in layers:
            index = layout.find_layer(*layer)
            if index is not None:
                names[kind].append(f"{kind}{len(names[kind])}")
                processor.input(names[kind][-1], top.begin_shapes_rec(index))
    material = "(" + " + ".join(names["added"]) + ")"
    if names["removed"]:
        material += " - (" + " + ".join(names["removed"]) + ")"

    areas = TileAreas()
    processor.output("areas", areas)
    if chip is None or chip.is_box():
        processor.queue(f"_output(areas, ({material}).area(_tile.bbox), false)")
    else:
        processor.input("chip", chip)
        processor.queue(f"var inside = ({material}) & chip; "
                        f"_output(areas, [inside.area(_tile.bbox), chip.area(_tile.bbox)], false)")
    processor.execute("density")
    return areas.values


def window_densities(layout, top, added, removed, chip, size, step):
    """Density of every window inside the chip, by window box. Windows are
    summed from small cells, so a window must be a whole number of steps."""
    if size % step:
        fail(f"window of {size * layout.dbu:g} um is not a whole number of {step * layout.dbu:g} um steps")

    # Small cells merge faster than whole steps.
    split = max(1, round(step * layout.dbu / TILE))
    while step % split:
        split -= 1
    cell = step // split
    per_window = size // cell

    outline = chip.bbox()
    figures = {}
    base_count = 0
    for field, (x, y, columns, rows) in enumerate(window_fields(outline, size, step)):
        count = ((columns - 1) * split + per_window, (rows - 1) * split + per_window)
        cells = tile_areas(layout, top, added, removed, chip, cell, (x, y), count)
        for row in range(rows):
            for column in range(columns):
                box = db.Box(x + column * step, y + row * step, x + column * step + size, y + row * step + size)

                # Only windows wholly inside the chip are kept, as in the deck.
                if box in figures or not (outline.contains(box.p1) and outline.contains(box.p2)):
                    continue
                parts = [cells[(column * split + across, row * split + up)]
                         for across in range(per_window) for up in range(per_window)]
                if chip.is_box():
                    figures[box] = sum(parts) / box.area()
                else:
                    figures[box] = sum(part[0] for part in parts) / sum(part[1] for part in parts)
                base_count += field == 0
    return figures, base_count


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="baryte_chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck = Deck(pdk_root)

    # derivations against the deck
    for name, variable, added, removed in MATERIALS:
        found = deck.derivation(variable)
        if (sorted(found[0]), sorted(found[1])) != (sorted(added), sorted(removed)):
            fail(f"the deck derives {name} from {', '.join(map(layer_text, found[0]))}"
                 f" less {', '.join(map(layer_text, found[1])) or 'nothing'}, which this report does not expect")
    choices = deck.boundaries()
    if choices != [layer for _, layer in BOUNDARIES] + ["CHIP"]:
        fail(f"the deck chooses the chip area from {choices}, which this report does not expect")
    variables = [variable for _, variable, _, _ in MATERIALS]
    global_limits = deck.global_limits()
    window_rules = deck.window_rules(variables)
    for name, variable, _, _ in MATERIALS:
        if variable not in global_limits:
            fail(f"the deck reports no global density for {name}")

    # layout
    if not os.path.isfile(args.gds):
        fail(f"GDS {args.gds} not found")
    layers = {layer for _, _, added, removed in MATERIALS for layer in added + removed}
    layers |= {layer for _, layer in BOUNDARIES}
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, layer in enumerate(sorted(layers)):
        options.layer_map.map(db.LayerInfo(*layer), number)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"top cell {args.top} not found in {args.gds} (top cells: {tops})")
    top = layout.cell(args.top)
    dbu = layout.dbu

    # chip area, in the deck's order of choice
    chip = None
    for label, layer in BOUNDARIES:
        shapes = region(layout, top, layer)
        if not shapes.is_empty():
            chip, source = shapes.merged(), f"{label} {layer_text(layer)}"
            break
    # The extent counts every layer, so the whole layout is read for it.
    if chip is None:
        whole = db.Layout()
        whole.read(args.gds)
        chip, source = db.Region(whole.cell(args.top).bbox()), "layout extent"
    chip_area = chip.area()
    if chip_area == 0:
        fail(f"chip area from the {source} is zero")
    chip_box = chip.bbox()

    # densities
    rows = []
    empty = []
    window_sets = {}
    for name, variable, added, removed in MATERIALS:
        indices = [layout.find_layer(*layer) for layer in added]
        if all(index is None or top.bbox_per_layer(index).empty() for index in indices):
            empty.append(f"{name} ({', '.join(map(layer_text, added))})")
            continue
        global_area = sum(tile_areas(layout, top, added, removed, None, round(TILE / dbu)).values())
        row = {"name": name, "global": global_area / chip_area, "limits": global_limits[variable],
               "layers": " + ".join(map(layer_text, added)) + "".join(f" - {layer_text(layer)}" for layer in removed)}

        rule = window_rules.get(variable)
        if rule is not None:
            size, step = round(rule["size"] / dbu), round(rule["step"] / dbu)
            figures, base_count = window_densities(layout, top, added, removed, chip, size, step)
            if not figures:
                fail(f"no {rule['size']:g} um window fits inside the chip")
            window_sets[(size, step)] = (len(figures), base_count)
            row["window"] = rule
            row["lowest"] = min(figures.items(), key=lambda figure: figure[1])
            row["highest"] = max(figures.items(), key=lambda figure: figure[1])
        rows.append(row)
    if empty:
        fail(f"no shapes at all on {'; '.join(empty)}, so their density cannot be reported")

    # table
    def percent(limit):
        return "-" if limit is None else f"{100 * limit[1]:.2f}"

    def corner(box):
        return f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"

    outline = chip_box.to_dtype(dbu)
    lines = [
        f"Density of {args.top} in {os.path.abspath(args.gds)}",
        f"Chip area from the {source}: ({outline.left:.3f}, {outline.bottom:.3f}) to "
        f"({outline.right:.3f}, {outline.top:.3f}) um, {chip_area * dbu * dbu:.1f} um2",
        f"Derivations, windows and limits from {deck.path} and its rule values",
    ]
    for (size, step), (total, base_count) in sorted(window_sets.items()):
        lines.append(f"Windows of {size * dbu:g} x {size * dbu:g} um at a {step * dbu:g} um step: {base_count} "
                     f"on the grid from the chip's lower-left corner and {total - base_count} backup windows "
                     f"at the top and right edges")
    lines.append("")

    header = ["Layer", "Global %", "Global min %", "Global max %", "Window um", "Lowest %", "At um",
              "Highest %", "At um", "Window min %", "Window max %"]
    table = [header]
    for row in rows:
        cells = [row["name"], f"{100 * row['global']:.2f}", percent(row["limits"][0]), percent(row["limits"][1])]
        if "window" in row:
            window = row["window"]
            cells += [f"{window['size']:g}/{window['step']:g}",
                      f"{100 * row['lowest'][1]:.2f}", corner(row["lowest"][0]),
                      f"{100 * row['highest'][1]:.2f}", corner(row["highest"][0]),
                      percent(window["limits"][0]), percent(window["limits"][1])]
        else:
            cells.append("no window rule in the deck, global density only")
        table.append(cells)
    full = [cells for cells in table if len(cells) == len(header)]
    widths = [max(len(cells[column]) for cells in full) for column in range(len(header))]
    widths[0] = max(len(cells[0]) for cells in table)

    # Corners and the note of a layer without windows are left aligned.
    for cells in table:
        lines.append("  ".join(cell.ljust(width) if index in (0, 4, 6, 8) else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    lines.append("")
    lines.append("Window um gives the window size and step, and each window is named by its lower-left corner.")
    lines.append("")
    lines.append("Layers as the deck derives them:")
    for row in rows:
        lines.append(f"  {row['name']:<10} {row['layers']}")

    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
