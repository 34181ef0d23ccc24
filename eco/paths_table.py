#!/usr/bin/env python3
"""Before-and-after slack of the paths through the patch's rerouted nets."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

columns = [(layout, corner) for layout in ("base", "eco") for corner in ("slow", "fast")]
slacks = {}
untimed = {}
for layout, corner in columns:
    path = os.path.join(args.reports, f"paths_{layout}_{corner}.txt")
    if not os.path.exists(path):
        sys.exit(f"PATHS FAIL: no {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "path" and len(words) == 6:
            _, delay, net, start, end, slack = words
            key = (delay, end)
            cell = slacks.setdefault(key, {})
            cell[(layout, corner)] = min(float(slack), cell.get((layout, corner), float("inf")))
        elif words[0] == "none" and len(words) == 3:
            untimed.setdefault((words[1], words[2]), set()).add((layout, corner))
        elif words[0] == "absent" and len(words) == 2:
            continue
        else:
            sys.exit(f"PATHS FAIL: unread line in {path}: {line}")

# one row for each endpoint, with its worst path through the patch's nets
rows = [f"{'check':5} {'endpoint':48} " + " ".join(f"{l + ' ' + c:>10}" for l, c in columns)]
for delay, label in (("max", "setup"), ("min", "hold")):
    for (kind, end), cell in sorted(slacks.items(), key=lambda item: (min(item[1].values()), item[0][1])):
        if kind != delay:
            continue
        values = " ".join(f"{cell[column]:10.3f}" if column in cell else f"{'-':>10}" for column in columns)
        rows.append(f"{label:5} {end[-48:]:48} {values}")
for delay, label in (("max", "setup"), ("min", "hold")):
    nets = sorted(net for (kind, net) in untimed if kind == delay)
    if nets:
        rows.append(f"{label}: no timed path through {len(nets)} nets: {' '.join(nets)}")
worst = min(value for cell in slacks.values() for value in cell.values()) if slacks else None
rows.append(f"worst slack of these paths: {worst:.3f} ns" if worst is not None else "no timed path")
with open(args.out, "w") as handle:
    handle.write("\n".join(rows) + "\n")
