#!/usr/bin/env python3
"""The worst setup paths at the slow corner and hold paths at the fast corner of each mode, from sign-off's timing reports."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="the timing folder of a sign-off run")
parser.add_argument("--count", type=int, default=3)
args = parser.parse_args()

lines = []
for mode in ("func", "bist", "shift"):
    for check, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
        path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
        if not os.path.exists(path):
            sys.exit(f"WORST PATHS FAIL: no {path}")
        with open(path) as handle:
            text = handle.read()
        paths = []
        for block in re.split(r"(?=^Startpoint: )", text, flags=re.M):
            start = re.search(r"^Startpoint: (\S+)", block, re.M)
            end = re.search(r"^Endpoint: (\S+)", block, re.M)
            group = re.search(r"^Path Group: (\S+)", block, re.M)
            slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
            if start and end and slack:
                paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else "-"))
        if not paths:
            sys.exit(f"WORST PATHS FAIL: no path read in {path}")
        lines.append(f"{mode} {check} at {corner}:")
        for slack, start, end, group in sorted(paths)[:args.count]:
            lines.append(f"  {slack:+.3f}  {start} -> {end}  ({group})")
print("\n".join(lines))
