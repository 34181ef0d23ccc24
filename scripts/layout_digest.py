#!/usr/bin/env python3
"""Cell count and digests of a layout's placement and wiring, from its DEF."""
import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--expect", help="a record written by this script, to compare with")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()


def section(name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"DIGEST FAIL: no {name} section in {args.def_file}")
    return int(match.group(1)), match.group(2)


count, components = section("COMPONENTS")
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if len(placed) != count:
    sys.exit(f"DIGEST FAIL: {len(placed)} placed of {count} components")
placement = hashlib.md5("\n".join(" ".join(row) for row in sorted(placed)).encode()).hexdigest()
net_count, nets = section("NETS")
_, special = section("SPECIALNETS")
wiring = hashlib.md5((nets + special).encode()).hexdigest()
record = f"components {count}\nplacement {placement}\nnets {net_count}\nwiring {wiring}\n"
print(record, end="")

if args.expect:
    with open(args.expect) as handle:
        expected = dict(line.split(None, 1) for line in handle.read().split("\n") if line and not line.startswith("#"))
    found = dict(line.split(None, 1) for line in record.split("\n") if line)
    differ = [key for key in found if expected.get(key, "").strip() != found[key].strip()]
    missing = [key for key in found if key not in expected]
    if missing:
        sys.exit(f"DIGEST FAIL: {args.expect} lacks {' '.join(missing)}")
    if differ:
        sys.exit(f"DIGEST FAIL: {' '.join(differ)} differ from {args.expect}")
    print(f"DIGEST PASS: equal to {args.expect}")
