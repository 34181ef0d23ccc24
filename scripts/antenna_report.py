"""Reads the strict antenna deck's report and lists each gate above the limit.

The strict deck is the kit's antenna deck with one change: a diode or a
driver's diffusion protects a gate only from the metal level that joins it to
the gate, and a ratio counts no diode otherwise. It marks every gate polygon
whose cumulative metal (Ant.b) or via (Ant.d) ratio reaches the kit's limit,
once per level from the first level that reaches it upward. This script
keeps one line per gate: the first level over the limit and the ratio there.
Any other category of the deck (poly, contact, diode size and wells) is a
fault as it stands.

A gate whose first ratio lies above --limit fails the check, as does any
marker that this script cannot read. A gate at or above the kit's limit but
not above --limit is listed as standing. With --def and --lef each gate is
named by the placed instance that holds it; a gate inside a macro is named
with the macro pin nearest to it, which is a hint, not a trace of the net.

usage: antenna_report.py --lyrdb REPORT --out TEXT [--limit 220]
       [--def FINAL_DEF --lef LEF ...] [--expect-probe]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LEVELS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_LEVELS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LEVEL_ORDER = list(METAL_LEVELS) + list(VIA_LEVELS)
# the probe's bare nets lie left of this x (um), the guarded ones right of it
PROBE_SPLIT_X = 1000.0
PROBE_INVERTER_X = 20.0
PROBE_SRAM_BOX = (100.0, 400.0, 802.83, 536.97)


def read_items(path):
    root = ET.parse(path).getroot()
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = [tuple(float(c) for c in point.split(","))
                           for point in re.search(r"\((.*)\)", text).group(1).split(";")]
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        items.append((category, polygon, values))
    return items


def read_lef_sizes(paths):
    sizes, pins, macro = {}, {}, None
    pin, layer_rects = None, []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    pins[macro].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_components(path, sizes):
    """Placed instances as (name, master, box, orient, origin)."""
    insts = []
    inside = False
    unit = 1000.0
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / unit, int(match.group(4)) / unit
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            insts.append((name, master, (x, y, x + width, y + height), match.group(5)))
    return insts


def pin_position(box, orient, size, local):
    """A LEF pin centre in die coordinates for the orientations in use."""
    x0, y0, x1, y1 = box
    width, height = size
    lx, ly = local
    table = {
        "N": (x0 + lx, y0 + ly), "S": (x1 - lx, y1 - ly),
        "FN": (x1 - lx, y0 + ly), "FS": (x0 + lx, y1 - ly),
    }
    return table.get(orient)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--kit-limit", type=float, default=200.0)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--expect-probe", action="store_true")
    args = parser.parse_args()

    gates = {}
    unread = []
    others = []
    for category, polygon, values in read_items(args.lyrdb):
        match = re.match(r"Ant\.[bd]_(\w+)$", category)
        if not match:
            others.append((category, polygon))
            continue
        level = match.group(1)
        key = METAL_LEVELS.get(level) or VIA_LEVELS.get(level)
        if polygon is None or key is None or key not in values:
            unread.append(category)
            continue
        gate = tuple(sorted(polygon))
        rank = LEVEL_ORDER.index(level)
        kind = "metal" if level in METAL_LEVELS else "via"
        entry = gates.setdefault(gate, {})
        if kind not in entry or rank < entry[kind][0]:
            entry[kind] = (rank, level, values[key], polygon)

    insts, sizes, pins = [], {}, {}
    if args.def_file:
        sizes, pins = read_lef_sizes(args.lef)
        insts = read_components(args.def_file, sizes)

    def owner(x, y):
        best = None
        for name, master, box, orient in insts:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                area = (box[2] - box[0]) * (box[3] - box[1])
                if best is None or area < best[0]:
                    best = (area, name, master, box, orient)
        if best is None:
            return "no placed instance"
        _, name, master, box, orient = best
        if master.startswith("RM_IHPSG13"):
            nearest = None
            for pin, local in pins.get(master, {}).items():
                position = pin_position(box, orient, sizes[master], local)
                if position is None:
                    continue
                distance = abs(position[0] - x) + abs(position[1] - y)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, pin)
            if nearest:
                return f"{name} ({master}), nearest pin {nearest[1]} at {nearest[0]:.1f} um"
        return f"{name} ({master})"

    failed, standing = [], []
    for gate, entry in gates.items():
        for kind, (rank, level, ratio, polygon) in entry.items():
            xs = [p[0] for p in polygon]
            ys = [p[1] for p in polygon]
            x, y = sum(xs) / len(xs), sum(ys) / len(ys)
            row = (ratio, level, kind, x, y)
            limit = args.limit if kind == "metal" else None
            if limit is not None and ratio <= limit:
                standing.append(row)
            else:
                failed.append(row)

    lines = [f"# strict antenna deck on {args.lyrdb}",
             f"# metal ratio limit {args.kit_limit:g} (kit), a gate fails above {args.limit:g}; "
             f"any via ratio marker and any other category fails"]
    for title, rows in (("FAIL", failed), ("STANDS", standing)):
        for ratio, level, kind, x, y in sorted(rows, reverse=True):
            where = owner(x, y) if insts else ""
            lines.append(f"{title} {kind} {level} ratio {ratio:.1f} gate at ({x:.2f}, {y:.2f}) {where}".rstrip())
    for category, polygon in others:
        lines.append(f"FAIL {category} {polygon}")
    for category in unread:
        lines.append(f"UNREAD {category}")
    fault_count = len(failed) + len(others) + len(unread)
    lines.append(f"gates over the kit limit {len(failed) + len(standing)}: {len(failed)} fail, "
                 f"{len(standing)} stand; other markers {len(others)}; unread markers {len(unread)}")

    status = 0 if fault_count == 0 else 1
    if args.expect_probe:
        inverter = [row for row in failed if row[3] < PROBE_INVERTER_X]
        x0, y0, x1, y1 = PROBE_SRAM_BOX
        sram = [row for row in failed if x0 <= row[3] <= x1 and y0 <= row[4] <= y1]
        bare = [row for row in failed if row[3] < PROBE_SPLIT_X]
        guarded = [row for row in failed + standing if row[3] >= PROBE_SPLIT_X]
        ok = inverter and sram and len(bare) == len(inverter) + len(sram) and not guarded \
            and not others and not unread
        lines.append(f"probe: {len(inverter)} faults on the bare inverter, {len(sram)} inside the bare SRAM, "
                     f"{len(bare) - len(inverter) - len(sram)} elsewhere on the bare side, "
                     f"{len(guarded)} on the guarded side")
        lines.append("ANTENNA PROBE PASS: the check fails both bare wires and passes both guarded ones" if ok
                     else "ANTENNA PROBE FAIL")
        status = 0 if ok else 1
    else:
        lines.append("ANTENNA PASS" if status == 0 else f"ANTENNA FAIL: {fault_count} faults")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
