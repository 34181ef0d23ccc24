#!/usr/bin/env python3
"""Nets whose wiring the ECO changed, against the patch's own list."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.0's final DEF")
parser.add_argument("--eco", required=True, help="the patched final DEF")
parser.add_argument("--patched", required=True, help="the nets that the patch routed again")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"NET CHANGES FAIL: no NETS section in {path}")
    blocks = {}
    for block in re.split(r"\n(?=\s*- )", match.group(1)):
        words = block.split()
        if len(words) > 1:
            blocks[words[1].replace("\\", "")] = block.strip()
    return blocks


base = nets(args.base)
eco = nets(args.eco)
with open(args.patched) as handle:
    patched = {line.split()[0] for line in handle if line.strip()}
changed = sorted(name for name in eco if name in base and eco[name] != base[name])
added = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
others = [name for name in changed if name not in patched]
lines = [f"nets in release 1.0: {len(base)}, after the patch: {len(eco)}",
         f"added: {len(added)}, removed: {len(removed)}, wiring changed: {len(changed)}",
         f"changed or added and routed by the patch: {len([n for n in changed + added if n in patched])}",
         f"changed by the router's repair of nets beside them: {len(others)}"]
lines += [f"  {name}" for name in others]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
