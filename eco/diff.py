#!/usr/bin/env python3
"""The logic that release 1.1 changes, and its patch mapped onto spare cells."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"ECO DIFF FAIL: {message}")


def load_files(path, root="."):
    with open(path) as handle:
        return [os.path.join(root, name) for name in json.load(handle)["files"]]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def modules_of(path):
    with open(path) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)


def run_yosys(script, log):
    with open(log.replace(".log", ".ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, log.replace(".log", ".ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys exited {result.returncode}, see {log}")
    with open(log) as handle:
        return handle.read()


def read_design(files, top):
    return f"read_slang --ignore-assertions --keep-hierarchy --top {top} {' '.join(files)}\n"


# source files
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="design.json of the released RTL")
parser.add_argument("--eco", required=True, help="design.json of the changed RTL")
parser.add_argument("--change", required=True, help="the change's description")
parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--spares", required=True, help="spare inventory of the released layout")
parser.add_argument("--liberty", required=True)
parser.add_argument("--points", help="the layout's pins that take the patch, to map the patch for them")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

def compare_versions():
    with open(args.change) as handle:
        change = json.load(handle)
    base_files = load_files(args.base)
    eco_files = load_files(args.eco)
    base_by_name = {os.path.basename(path): path for path in base_files}
    changed = [path for path in eco_files
               if os.path.basename(path) not in base_by_name
               or digest(path) != digest(base_by_name[os.path.basename(path)])]
    if not changed:
        fail("the changed RTL equals the released RTL")
    base_modules = {module for path in base_files for module in modules_of(path)}
    added_modules = [module for path in changed for module in modules_of(path) if module not in base_modules]
    changed_modules = [module for path in changed for module in modules_of(path) if module in base_modules]
    report = [f"changed files: {' '.join(changed)}",
              f"added modules: {' '.join(added_modules) or 'none'}",
              f"changed modules: {' '.join(changed_modules) or 'none'}"]

    # The change must be one added block inside one changed module.
    if len(changed_modules) != 1 or len(added_modules) != 1 or added_modules[0] != change["block"]:
        fail(f"expected the block {change['block']} added inside one changed module, "
             f"found added {added_modules} and changed {changed_modules}")
    parent = changed_modules[0]
    block = added_modules[0]

    # registers whose next state differs
    # Both versions of the changed module are compared register by register.
    # Then the added block is replaced by the wiring that it takes the place of,
    # and the two must be equal everywhere: the block is then the whole change.
    def compare(stand_in, tag):
        eco_reads = eco_files
        if stand_in:
            path = os.path.join(args.out, f"{block}_stand_in.sv")
            with open(path, "w") as handle:
                handle.write(stand_in)
            eco_reads = [name for name in eco_files if block not in modules_of(name)] + [path]
        script = read_design(base_files, parent) + "proc; flatten; async2sync; opt_clean\n" \
            + f"rename {parent} gold\ndesign -stash gold\n" \
            + read_design(eco_reads, parent) + "proc\n" \
            + f"write_json {args.out}/{tag}_parent.json\n" \
            + "flatten; async2sync; opt_clean\n" \
            + f"rename {parent} gate\ndesign -stash gate\n" \
            + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n" \
            + "equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple -seq 2\nequiv_induct\nequiv_status\n"
        log = run_yosys(script, os.path.join(args.out, f"{tag}.log"))
        match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        if not match:
            fail(f"no equiv_status summary in {tag}.log")
        unproven = re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold \[(\d+)\]", log)
        unproven += [(name, "0") for name in re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold$", log, re.M)]
        if len(unproven) != int(match.group(2)):
            fail(f"{tag}.log lists {len(unproven)} unproven signals, its summary {match.group(2)}")
        return int(match.group(1)), sorted(f"{name}[{bit}]" for name, bit in unproven)

    proven, differing = compare(None, "compare")
    if not differing:
        fail(f"{parent} of both versions is equal")
    report.append(f"{parent}: {proven} signals equal, {len(differing)} differ: {' '.join(differing)}")

    ports = change["replaces"]
    block_ports = {}
    with open(os.path.join(args.out, "compare_parent.json")) as handle:
        parent_json = json.load(handle)["modules"]
    block_module = [name for name in parent_json if name == block or name.startswith(block + "$")]
    if len(block_module) != 1:
        fail(f"{block} is elaborated as {block_module}")
    for name, port in parent_json[block_module[0]]["ports"].items():
        block_ports[name] = (port["direction"], len(port["bits"]))
    stand_in = f"module {block} (\n" + ",\n".join(
        f"    {direction} wire [{width - 1}:0] {name}" for name, (direction, width) in block_ports.items()) \
        + "\n);\n" + "".join(f"    assign {output} = {source};\n" for output, source in ports.items()) + "endmodule\n"
    proven_cut, left = compare(stand_in, "stand_in")
    if left:
        fail(f"with {block} taken out, {' '.join(left)} still differ, so the block is not the whole change")
    report.append(f"{parent} with {block} replaced by {', '.join(f'{o} = {s}' for o, s in ports.items())}: "
                  f"{proven_cut} signals equal, none differ")

    # the block's connections in the changed module
    module = parent_json[parent]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                width = len(net["bits"])
                names.setdefault(bit, f"{name}[{index + net.get('offset', 0)}]" if width > 1 else name)
    instances = [(name, cell) for name, cell in module["cells"].items() if cell["type"] == block_module[0]]
    if len(instances) != 1:
        fail(f"{parent} holds {len(instances)} instances of {block}")
    instance, cell = instances[0]
    connections = {}
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if not isinstance(bit, int) or bit not in names:
                fail(f"{instance}.{port}[{index}] has no named signal")
            connections[f"{port}[{index}]"] = names[bit]

    # Each output bit takes the place of its source bit in the registers that
    # differ. An output bit equal to its source changes nothing.
    differing_set = set(differing)
    cuts = []
    for output, source in ports.items():
        width = block_ports[output][1]
        for index in range(width):
            new_signal = connections[f"{output}[{index}]"]
            old_signal = connections[f"{source}[{index}]"]
            # registers fed by the output bit, through the parent's own logic
            loads = [bit for bit, name in names.items() if name == new_signal]
            frontier = set(loads)
            seen = set()
            registers = set()
            while frontier:
                bit = frontier.pop()
                seen.add(bit)
                for other in module["cells"].values():
                    connections_of = other["connections"]
                    directions = other["port_directions"]
                    places = [(port, index) for port, bits in connections_of.items()
                              if directions.get(port) == "input" for index, b in enumerate(bits) if b == bit]
                    if not places:
                        continue
                    # bitwise cells pass bit i to output bit i, others reach every output bit
                    if "dff" in other["type"]:
                        registers.update(names.get(connections_of["Q"][index]) for port, index in places if port == "D")
                        continue
                    bitwise = other["type"] in ("$mux", "$and", "$or", "$xor", "$xnor", "$not", "$pos")
                    outputs = [b for port, bits in connections_of.items() if directions.get(port) == "output"
                               for index, b in enumerate(bits)
                               if not bitwise or any(port_in != "S" and index == i for port_in, i in places)
                               or any(port_in == "S" for port_in, i in places)]
                    frontier.update(b for b in outputs if isinstance(b, int) and b not in seen)
            registers = sorted(name for name in registers if name in differing_set)
            if registers:
                cuts.append({"output": f"{output}[{index}]", "signal": new_signal, "replaces": old_signal,
                             "registers": registers})
    covered = {name for cut in cuts for name in cut["registers"]}
    if covered != differing_set:
        fail(f"the block's outputs reach {sorted(covered)}, but {differing} differ")
    inputs = {port: signal for port, signal in connections.items()
              if block_ports[port.split("[")[0]][0] == "input"}

    # the changed module's place in the chip, from the register names of the
    # synthesized netlist
    with open(args.synth) as handle:
        netlist = handle.read()
    paths = set()
    for name in differing:
        escaped = re.escape(name)
        found = set(re.findall(r"\\(\S+)\." + escaped + r"\$_", netlist))
        paths = found if not paths else paths & found
    if len(paths) != 1:
        fail(f"the registers {differing} lie under {sorted(paths) or 'no instance'} in {args.synth}")
    path = paths.pop()
    report.append(f"{parent} instance: {path}")
    for cut in cuts:
        report.append(f"{path}.{cut['signal']} replaces {path}.{cut['replaces']} at "
                      f"{' '.join(path + '.' + name for name in cut['registers'])}")

    with open(os.path.join(args.out, "eco.json"), "w") as handle:
        json.dump({"path": path, "block": block, "inputs": inputs, "cuts": cuts, "differing": differing},
                  handle, indent=1)
    with open(os.path.join(args.out, "diff.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("ECO DIFF PASS")


def map_patch():
    with open(os.path.join(args.out, "eco.json")) as handle:
        eco = json.load(handle)
    with open(args.points) as handle:
        loaded = json.load(handle)
    points = loaded["points"]
    inverted = loaded["inverted"]
    block = eco["block"]
    eco_files = load_files(args.eco)

    # The block is wrapped so that it takes each input in the polarity that
    # the layout's register stores, gives each output bit in the polarity
    # that its pin needs, and is mapped with the spare cells' masters alone.
    needed = sorted({point["signal"] for point in points})
    ports = {signal: ("n_" if signal.startswith("!") else "p_") + re.sub(r"\W", "_", signal.lstrip("!"))
             for signal in needed}
    inputs = sorted({name.split("[")[0] for name in eco["inputs"]})
    outputs = sorted({signal.lstrip("!").split("[")[0] for signal in needed})
    wrapper = os.path.join(args.out, "patch_wrapper.sv")
    with open(wrapper, "w") as handle:
        handle.write("module eco_patch (\n")
        handle.write(",\n".join([f"    input  wire [{sum(1 for n in eco['inputs'] if n.startswith(name + '['))-1}:0] {name}"
                                  for name in inputs] + [f"    output wire {port}" for port in ports.values()]))
        handle.write("\n);\n")
        for name in outputs:
            handle.write(f"    wire [{len(eco['inputs']) - 1}:0] {name};\n")
        for name in inputs:
            width = sum(1 for port in eco["inputs"] if port.startswith(name + "["))
            mask = "".join(str(inverted[f"{name}[{index}]"]) for index in reversed(range(width)))
            handle.write(f"    wire [{width - 1}:0] {name}_value = {name} ^ {width}'b{mask};\n")
        handle.write(f"    {block} u_block (" + ", ".join(
            [f".{name}({name}_value)" for name in inputs] + [f".{name}({name})" for name in outputs]) + ");\n")
        for signal, port in ports.items():
            handle.write(f"    assign {port} = {'~' if signal.startswith('!') else ''}{signal.lstrip('!')};\n")
        handle.write("endmodule\n")

    with open(args.spares) as handle:
        spares = json.load(handle)
    masters = sorted({cell["master"] for cell in spares["cells"]})
    with open(args.liberty) as handle:
        library = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)
    dont_use = " ".join(f"-dont_use {name}" for name in library if name not in masters)
    block_files = [name for name in eco_files if block in modules_of(name)]
    script = read_design(block_files + [wrapper], "eco_patch") + "synth -flatten -top eco_patch\n" \
        + f"abc -liberty {args.liberty} {dont_use}\nopt_clean -purge\nstat\n" \
        + f"write_json {args.out}/patch_netlist.json\nwrite_verilog -noattr {args.out}/patch.v\n"
    run_yosys(script, os.path.join(args.out, "patch.log"))
    with open(os.path.join(args.out, "patch_netlist.json")) as handle:
        patch = json.load(handle)["modules"]["eco_patch"]
    port_signals = {port: signal for signal, port in ports.items()}
    bit_names = {}
    for name, port in patch["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if not isinstance(bit, int):
                continue
            if port["direction"] == "input":
                bit_names.setdefault(bit, f"{name}[{index}]")
            else:
                if bit in bit_names:
                    fail(f"the patch ties {port_signals[name]} to {bit_names[bit]}, which needs no cell")
                bit_names[bit] = port_signals[name]
    cells = []
    for name, cell in sorted(patch["cells"].items()):
        if cell["type"] not in masters:
            fail(f"the patch maps to {cell['type']}, which no spare cell is")
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if not isinstance(bit, int):
                fail(f"{cell['type']} pin {pin} of the patch is tied to {bit}")
            pins[pin] = bit_names.get(bit, f"n{bit}")
        cells.append({"master": cell["type"], "pins": pins})
    driven = {signal for cell in cells for pin, signal in cell["pins"].items() if pin in ("Y", "X")}
    for signal in needed:
        if signal not in driven:
            fail(f"{signal} of the patch has no driving cell")
    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    summary = f"patch: {len(cells)} cells for {', '.join(needed)}: " + ", ".join(
        f"{count} {master}" for master, count in sorted(counts.items()))
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump({"cells": cells}, handle, indent=1)
    with open(os.path.join(args.out, "diff.txt"), "a") as handle:
        handle.write(summary + "\n")
    print(summary)
    print("ECO MAP PASS")


if args.points:
    map_patch()
else:
    compare_versions()
