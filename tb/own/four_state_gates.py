#!/usr/bin/env python3
"""Four-state checks of every baryte_clock_gate, from an Icarus compile of baryte_chip"""
import re
import sys

SCOPE = re.compile(r'^(S_0x[0-9a-f]+) \.scope (\w+), "([^"]*)" "([^"]*)"[^;]*?(?:, (S_0x[0-9a-f]+))?;$')


def gate_paths(vvp):
    scopes = {}
    for line in open(vvp):
        match = SCOPE.match(line.rstrip("\n"))
        if match:
            handle, kind, name, type_name, parent = match.groups()
            scopes[handle] = (kind, name, type_name, parent)

    paths = []
    for handle, (kind, name, type_name, parent) in scopes.items():
        if kind != "module" or type_name != "baryte_clock_gate":
            continue
        names = []
        while handle in scopes and scopes[handle][3] is not None:
            names.append(scopes[handle][1])
            handle = scopes[handle][3]
        if handle not in scopes or scopes[handle][2] != "baryte_chip":
            sys.exit(f"four_state_gates: gate {'.'.join(reversed(names))} is not below baryte_chip")
        paths.append(".".join(reversed(names)))
    return sorted(paths)


def main():
    vvp, include = sys.argv[1:3]
    paths = gate_paths(vvp)
    if not paths:
        sys.exit(f"four_state_gates: no baryte_clock_gate in {vvp}")

    lines = [
        f"// Gated clocks of baryte_chip, written by tb/own/four_state_gates.py from {vvp}",
        f"localparam int GATED_CLOCKS = {len(paths)};",
        "",
        "task automatic check_gated_clocks;",
        "    begin",
    ]
    for path in paths:
        lines.append(f"        if ($isunknown(dut.{path}.gated_clk)) begin")
        lines.append(f"            fail($sformatf(\"gated clock of {path} %b\", dut.{path}.gated_clk));")
        lines.append("        end")
    lines += ["    end", "endtask", ""]
    with open(include, "w") as out:
        out.write("\n".join(lines))
    print(f"four_state_gates: {len(paths)} clock gates")


if __name__ == "__main__":
    main()
