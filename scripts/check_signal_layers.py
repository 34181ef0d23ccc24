#!/usr/bin/env python3
"""Signal and clock wiring of a routed DEF stays on the allowed layers."""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main(path):
    in_nets = False
    counts = {}
    net = None
    bad = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                counts[layer] = counts.get(layer, 0) + 1
                if layer not in ALLOWED:
                    bad.append((net, layer))
    if not counts:
        print(f"FAIL no routed signal wiring found in {path}")
        return 1
    for layer in sorted(counts):
        print(f"{layer} {counts[layer]} segments")
    if bad:
        for net_name, layer in bad[:10]:
            print(f"FAIL net {net_name} is routed on {layer}")
        print(f"FAIL {len(bad)} signal segments above Metal5")
        return 1
    print("PASS signal wiring on Metal1 to Metal5 only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
