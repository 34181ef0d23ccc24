"""Power by unit and register group, load cycles and a clock gating estimate"""

import argparse
import collections
import re
import sys

CLOCK_HZ = {"core_clk": 120.24e6, "xing_clk": 40.08e6, "ring_clk": 10.0e6}
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_xing_clk": "xing_clk", "u_pad_ring_clk": "ring_clk"}
TOLERANCE = 0.005

# units by instance name prefix, in table order
UNITS = [
    ("input", r"u_core\.g_input\["),
    ("rate monitor", r"u_core\.g_group\[\d+\]\.u_rate\."),
    ("lane queues", r"u_core\.g_group\[\d+\]\.u_queue\."),
    ("lane heads", r"u_core\.g_head\["),
    ("merge", r"u_core\.u_merge\."),
    ("packer", r"u_core\.u_packer\."),
    ("ring", r"u_core\.u_ring\."),
    ("BIST engine", r"u_core\.u_bist\."),
    ("reset and run control", r"u_core\.(u_core_reset_sync|u_xing_reset_sync|u_ring_reset_sync|core_run|xing_run)"),
]
CLOCK_UNITS = ["core_clk tree", "xing_clk tree", "ring_clk tree"]
MACROS = "macros"
PADS = "pads"
PHYSICAL = "fill, decap, ties and spares"
UNIT_ORDER = [name for name, _ in UNITS] + CLOCK_UNITS + [MACROS, PADS, PHYSICAL]
PHYSICAL_MASTERS = r"sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)$"
PAD_MASTERS = r"(sg13g2_IOPad\w*|sg13g2_Filler\d+|sg13g2_Corner|bondpad_70x70)$"


# Register groups: name, unit, pattern on the flop's register name, the
# instance key (one clock gate each), clock enable in the RTL, and whether
# that enable is one signal for the whole instance.
def lane(match):
    return match.group(1)


def vector_slice(width):
    def key(match):
        return f"{match.group(1)}/{int(match.group(3)) // width}"
    return key


GROUPS = [
    ("input sampling", r"u_core\.g_input\[(\d+)\]\.u_input\.(pin_sample|shift_high|shift_low)\[", lane,
     "none (shifts every xing_clk cycle)", False),
    ("input alignment", r"u_core\.g_input\[(\d+)\]\.u_input\.(bit_count|locked|run_length|bad_run|period_count)", lane,
     "word_end (bit_count: !slip)", False),
    ("input held word", r"u_core\.g_input\[(\d+)\]\.u_input\.held_", lane, "word_event", True),
    ("input word event", r"u_core\.g_input\[(\d+)\]\.u_input\.event_(status|channel|tag|period)", lane,
     "toggle_change", True),
    ("input error counters", r"u_core\.g_input\[(\d+)\]\.u_input\.(parity|tag)_errors", lane, "event_valid", True),
    ("input event valid and synchronizer", r"u_core\.g_input\[(\d+)\]\.u_input\.(event_valid|toggle_last|u_sync_toggle)",
     lane, "none", False),
    ("rate wait channel and tag", r"u_core\.g_group\[(\d+)\]\.u_rate\.wait_(channel)\[(\d+)\]", vector_slice(6),
     "in_valid[lane] && !(grant[lane] && !wait_valid[lane])", True),
    ("rate wait channel and tag", r"u_core\.g_group\[(\d+)\]\.u_rate\.wait_(tag)\[(\d+)\]", vector_slice(7),
     "in_valid[lane] && !(grant[lane] && !wait_valid[lane])", True),
    ("rate wait channel and tag", r"u_core\.g_group\[(\d+)\]\.u_rate\.wait_(period)\[(\d+)\]", vector_slice(4),
     "in_valid[lane] && !(grant[lane] && !wait_valid[lane])", True),
    ("rate wait channel and tag", r"u_core\.g_group\[(\d+)\]\.u_rate\.wait_(hit)\[(\d+)\]", vector_slice(1),
     "in_valid[lane] && !(grant[lane] && !wait_valid[lane])", True),
    ("rate pipeline", r"u_core\.g_group\[(\d+)\]\.u_rate\.(stage1_|stage2_|out_)", lane, "none", False),
    ("rate write and history", r"u_core\.g_group\[(\d+)\]\.u_rate\.(write_|history1_|history2_)", lane, "none", False),
    ("rate read capture", r"u_core\.g_group\[(\d+)\]\.u_rate\.u_sram\.read_data", lane, "none", False),
    ("rate BIST fan-out", r"u_core\.g_group\[(\d+)\]\.u_rate\.u_sram\.u_bist\.", lane, "none", False),
    ("rate counters and sweep", r"u_core\.g_group\[(\d+)\]\.u_rate\.", lane,
     "several (masked_hits, clear_drops, crossing_count, walk_address)", False),
    ("queue write pointers", r"u_core\.g_group\[(\d+)\]\.u_queue\.(write_pointer)\[(\d+)\]", vector_slice(8),
     "enqueue && in_lane == lane", True),
    ("queue read pointers", r"u_core\.g_group\[(\d+)\]\.u_queue\.(read_pointer)\[(\d+)\]", vector_slice(8),
     "refill_issue && refill_lane == lane", True),
    ("queue read capture", r"u_core\.g_group\[(\d+)\]\.u_queue\.u_sram\.read_data", lane, "none", False),
    ("queue BIST fan-out", r"u_core\.g_group\[(\d+)\]\.u_queue\.u_sram\.u_bist\.", lane, "none", False),
    ("queue drop counter", r"u_core\.g_group\[(\d+)\]\.u_queue\.queue_drops", lane, "drop", True),
    ("queue pipeline and horizon", r"u_core\.g_group\[(\d+)\]\.u_queue\.", lane, "none", False),
    ("head entries", r"u_core\.g_head\[(\d+)\]\.u_head\.(entry_data)\[(\d+)\]", vector_slice(13),
     "take_new[entry] (pop || push_valid && !entry_valid[entry])", True),
    ("head watchdog", r"u_core\.g_head\[(\d+)\]\.u_head\.watchdog_count", lane, "wd_event || watchdog_count != 0", True),
    ("head event horizon", r"u_core\.g_head\[(\d+)\]\.u_head\.(latest_period|event_seen)", lane,
     "event_valid (event_seen: also dying)", True),
    ("head refill horizon", r"u_core\.g_head\[(\d+)\]\.u_head\.(popped_period|popped_seen)", lane,
     "pop || dying", True),
    ("head valid, free and live", r"u_core\.g_head\[(\d+)\]\.u_head\.", lane, "none", False),
    ("merge state", r"u_core\.u_(merge)\.", lane, "none", False),
    ("packer active addresses", r"u_core\.u_(packer)\.(active)_address\[(\d+)\]", vector_slice(10),
     "group_end || active_write[slot]", True),
    ("packer waiting addresses", r"u_core\.u_(packer)\.(waiting)_address\[(\d+)\]", vector_slice(10),
     "waiting_write[slot]", True),
    ("packer slot word", r"u_core\.u_packer\.(slot1_word)", lane, "frame_phase == 1", True),
    ("packer frame launch", r"u_core\.u_(packer)\.(launch_|clock_rise|clock_fall)", lane,
     "none (previous_* feedback, frame_phase)", False),
    ("packer counters and control", r"u_core\.u_(packer)\.", lane, "several", False),
    ("ring chain", r"u_core\.u_ring\.(chain)\[", lane, "none (shifts or loads every ring_clk cycle)", False),
    ("ring shadow", r"u_core\.u_(ring)\.(shadow|config_toggle)", lane, "ring_load", True),
    ("ring snapshot", r"u_core\.u_ring\.(snapshot)(\[|_acknowledge)", lane,
     "snapshot_request_synced != snapshot_acknowledge", True),
    ("ring core copies", r"u_core\.u_(ring)\.(watchdog_reload|group_offset|rate_window|rate_threshold)", lane,
     "core_take", True),
    ("ring crossing copy", r"u_core\.u_ring\.(align_drop)", lane, "xing_take", True),
    ("ring synchronizers and toggles", r"u_core\.u_(ring)\.", lane, "none", False),
    ("BIST sequencer", r"u_core\.u_(bist)\.(?!u_sync_mode)", lane, "sequencer_enable (gated by u_clock_gate)", True),
    ("BIST mode synchronizer", r"u_core\.u_(bist)\.u_sync_mode", lane, "none", False),
    ("reset and run control", r"u_core\.(u_core_reset_sync|u_xing_reset_sync|u_ring_reset_sync|core_run|xing_run)",
     lane, "none", False),
]
GROUP_ORDER = list(dict.fromkeys(group[0] for group in GROUPS))


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def register_name(name):
    return re.sub(r"\$_.*$", "", name.replace("\\", ""))


def read_instances(path):
    table = {}
    try:
        with open(path) as stream:
            header = stream.readline().split()
            if header[:2] != ["id", "name"]:
                fail(f"{path}: unexpected header")
            for line in stream:
                fields = line.split()
                if len(fields) != 7:
                    fail(f"{path}: unparsed line {line.strip()}")
                table[int(fields[0])] = (fields[1].replace("\\", ""), fields[2], *map(float, fields[3:]))
    except OSError as error:
        fail(str(error))
    if not table:
        fail(f"{path}: no instances")
    return table


def read_connections(path):
    nets = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            fields = line.split()
            terms = []
            for term in fields[1:]:
                term = term.strip("{}")
                owner, pin, direction = term.rsplit(":", 2)
                terms.append((owner, pin, direction))
            nets[fields[0]] = terms
    return nets


def read_design(path):
    totals = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        stream.readline()
        for line in stream:
            fields = line.split()
            totals[fields[0]] = tuple(map(float, fields[1:5]))
    return totals


# clock trees by domain, from each clock pad through every cell that is
# neither a register nor a macro
def trace_clocks(instances, nets):
    by_name = {record[0]: ident for ident, record in instances.items()}
    outputs = collections.defaultdict(list)
    for net, terms in nets.items():
        for owner, pin, direction in terms:
            if owner != "port" and direction == "OUTPUT":
                outputs[int(owner)].append(net)
    tree = {}
    flop_domain = {}
    for pad, domain in CLOCK_PADS.items():
        if pad not in by_name:
            fail(f"no clock pad {pad}")
        frontier = list(outputs[by_name[pad]])
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin, direction in nets[net]:
                if owner == "port" or direction != "INPUT":
                    continue
                ident = int(owner)
                master = instances[ident][1]
                if is_flop(master):
                    if pin == "CLK":
                        flop_domain[ident] = domain
                    continue
                if master.startswith("RM_") or re.match(PAD_MASTERS, master) or re.match(PHYSICAL_MASTERS, master):
                    continue
                if ident in tree and tree[ident] != domain:
                    fail(f"{instances[ident][0]} is in the {tree[ident]} and {domain} trees")
                tree[ident] = domain
                frontier.extend(outputs[ident])
    return tree, flop_domain, outputs


def is_flop(master):
    return re.match(r"sg13g2_s?dfrbpq?_\d+$", master) is not None


def name_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(instances, nets, tree, outputs):
    unit = {}
    vote_unit = {}
    for ident, record in instances.items():
        name, master = record[0], record[1]
        if re.match(PHYSICAL_MASTERS, master) or name.startswith("spare"):
            unit[ident] = PHYSICAL
        elif re.match(PAD_MASTERS, master):
            unit[ident] = PADS
        elif master.startswith("RM_"):
            unit[ident] = MACROS
            vote_unit[ident] = name_unit(name)
        elif ident in tree:
            unit[ident] = f"{tree[ident]} tree"
        elif name_unit(name):
            unit[ident] = name_unit(name)
            vote_unit[ident] = unit[ident]

    # Unnamed logic and buffers belong to the unit named by their output net,
    # else to the unit that reads their output, else to the one that drives
    # their inputs.
    sinks = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for net, terms in nets.items():
        net_drivers = [int(owner) for owner, pin, direction in terms if owner != "port" and direction == "OUTPUT"]
        net_sinks = [int(owner) for owner, pin, direction in terms if owner != "port" and direction == "INPUT"]
        for driver in net_drivers:
            sinks[driver].update(net_sinks)
            for sink in net_sinks:
                drivers[sink].add(driver)
    open_cells = [ident for ident in instances if ident not in unit]
    for ident in open_cells:
        named = [name_unit(net.replace("\\", "")) for net in outputs[ident]]
        named = [name for name in named if name]
        if named:
            vote_unit[ident] = named[0]
    for neighbours in (sinks, drivers):
        changed = True
        while changed:
            changed = False
            for ident in open_cells:
                if ident in vote_unit:
                    continue
                votes = collections.Counter(vote_unit[other] for other in neighbours[ident]
                                            if vote_unit.get(other))
                if votes:
                    best = max(votes.items(), key=lambda item: (item[1], -UNIT_ORDER.index(item[0])))
                    vote_unit[ident] = best[0]
                    changed = True
    for ident in open_cells:
        if ident not in vote_unit:
            fail(f"instance {instances[ident][0]} ({instances[ident][1]}) matches no unit")
        unit[ident] = vote_unit[ident]
    return unit


# load cycles from the activity file
def count_loads(vcd_path, scope, flop_groups, flop_domain):
    scope_path = scope.split("/")
    clock_codes = {}
    q_codes = collections.defaultdict(list)
    stack = []
    try:
        stream = open(vcd_path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                if stack == scope_path and name in CLOCK_HZ:
                    clock_codes[code] = name
                elif len(stack) == len(scope_path) + 1 and stack[:-1] == scope_path and name == "Q":
                    match = re.match(r"flop_(\d+)$", stack[-1])
                    if match and int(match.group(1)) in flop_groups:
                        q_codes[code].append(int(match.group(1)))
            elif line.startswith("$enddefinitions"):
                break
        if set(clock_codes.values()) != set(CLOCK_HZ):
            fail(f"{vcd_path}: clocks {sorted(clock_codes.values())} under {scope}")
        if len({ident for idents in q_codes.values() for ident in idents}) != len(flop_groups):
            fail(f"{vcd_path}: {len(q_codes)} flop outputs found under {scope}, {len(flop_groups)} expected")

        edges = dict.fromkeys(CLOCK_HZ, 0)
        value = {}
        loads = collections.defaultdict(set)
        unknown = set()
        time = None
        start = None
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if head in "01xz":
                new, code = head, line[1:].strip()
            elif head == "b":
                continue
            else:
                continue
            old = value.get(code)
            value[code] = new
            if new not in "01" and code in q_codes:
                unknown.update(q_codes[code])
            if old is None or old == new:
                continue
            if code in clock_codes:
                if old == "0" and new == "1":
                    edges[clock_codes[code]] += 1
                continue
            # A change to or from X is a load too, since Q moves only at an edge.
            for ident in q_codes.get(code, ()):
                domain = flop_domain[ident]
                if edges[domain]:
                    loads[flop_groups[ident]].add(edges[domain])
    if time is None:
        fail(f"{vcd_path}: no value changes")
    return loads, edges, start, time, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--load", nargs=3, action="append", metavar=("NAME", "VCD", "SCOPE"), required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    out = arguments.dir
    loads = [load[0] for load in arguments.load]

    tables = {load: read_instances(f"{out}/{load}.instances.txt") for load in loads}
    clock_pins = {load: read_instances(f"{out}/{load}.clock_pins.txt") for load in loads}
    totals = read_design(f"{out}/design.txt")
    nets = read_connections(f"{out}/connections.txt")
    instances = tables[loads[0]]
    check_netlist(arguments.netlist, instances)
    tree, flop_domain, outputs = trace_clocks(instances, nets)
    unit = assign_units(instances, nets, tree, outputs)
    report = []

    # units
    failures = []
    report.append("Power by unit (mW)\n")
    for load in loads:
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        counts = collections.Counter()
        for ident, record in tables[load].items():
            for column in range(4):
                sums[unit[ident]][column] += record[2 + column]
            counts[unit[ident]] += 1
        rows = [[name, str(counts[name])] + [milliwatts(value) for value in sums[name]] for name in UNIT_ORDER]
        total = [sum(sums[name][column] for name in UNIT_ORDER) for column in range(4)]
        design = totals[load]
        rows.append(["sum of units", str(sum(counts.values()))] + [milliwatts(value) for value in total])
        rows.append(["report_power total", ""] + [milliwatts(value) for value in design])
        miss = abs(total[3] - design[3]) / design[3]
        rows.append(["difference", ""] + [f"{100 * (total[column] - design[column]) / design[3]:+.3f}%"
                                          for column in range(4)])
        if miss > TOLERANCE:
            failures.append(f"{load}: units sum to {1e3 * total[3]:.3f} mW, report_power {1e3 * design[3]:.3f} mW")
        report.append(f"Load {load}\n")
        report.append(rst_table(["unit", "instances", "internal", "switching", "leakage", "total"], rows))

    # register groups
    flop_groups = {}
    group_info = {}
    for ident, record in instances.items():
        if not is_flop(record[1]):
            continue
        name = register_name(record[0])
        for group, pattern, key, enable, single in GROUPS:
            match = re.match(pattern, name)
            if match:
                flop_groups[ident] = (group, key(match))
                group_info[group] = (enable, single)
                break
        else:
            fail(f"flop {name} is in no register group")
        if ident not in flop_domain:
            fail(f"flop {name} has no clock from a clock pad")

    activity = {}
    for load, vcd, scope in arguments.load:
        activity[load] = count_loads(vcd, scope, flop_groups, flop_domain)
        edges, start, end = activity[load][1], activity[load][2], activity[load][3]
        print(f"{load}: {vcd} scope {scope}, {start} to {end} (file time units), clock edges "
              + ", ".join(f"{clock} {count}" for clock, count in edges.items()))

    # feedback muxes: a mux2 that drives a flop's D and reads its Q
    pin_net = {}
    for net, terms in nets.items():
        for owner, pin, direction in terms:
            if owner != "port":
                pin_net[(int(owner), pin)] = net
    net_driver = {}
    for net, terms in nets.items():
        for owner, pin, direction in terms:
            if owner != "port" and direction == "OUTPUT":
                net_driver[net] = int(owner)
    feedback = {}
    for ident in flop_groups:
        driver = net_driver.get(pin_net.get((ident, "D")))
        if driver is not None and instances[driver][1].startswith("sg13g2_mux2"):
            q_net = pin_net.get((ident, "Q"))
            if q_net in (pin_net.get((driver, "A0")), pin_net.get((driver, "A1"))):
                feedback[ident] = driver

    # share of the leaf clock net's switching, by pin
    leaf_share = {}
    for load in loads:
        for ident in flop_groups:
            net = pin_net[(ident, "CLK")]
            driver = net_driver[net]
            pins = sum(1 for owner, pin, direction in nets[net] if owner != "port" and direction == "INPUT")
            leaf_share[(load, ident)] = tables[load][driver][3] / pins

    gate = gate_cost(instances, tables, loads, arguments.liberty)

    members = collections.defaultdict(lambda: collections.defaultdict(list))
    for ident, (group, instance_key) in flop_groups.items():
        members[group][instance_key].append(ident)

    rows = []
    savings = {load: {} for load in loads}
    for group in GROUP_ORDER:
        enable, single = group_info[group]
        flops = [ident for idents in members[group].values() for ident in idents]
        domain = flop_domain[flops[0]]
        if any(flop_domain[ident] != domain for ident in flops):
            domain = "mixed"
        row = [group, str(len(flops)), str(len(members[group])), domain, enable]
        for load in loads:
            loaded, edges = activity[load][0], activity[load][1]
            cycles = edges[domain] if domain in edges else 0
            shares = [len(loaded.get((group, key), ())) / cycles for key in members[group]] if cycles else []
            share = sum(shares) / len(shares) if shares else float("nan")
            clock = sum(clock_pins[load][ident][2] for ident in flops)
            internal = sum(tables[load][ident][2] for ident in flops)
            unknown = sum(1 for ident in flops if ident in activity[load][4])
            row += [f"{100 * share:.1f}" if shares else "n/a", str(unknown), f"{1e3 * clock:.3f}",
                    f"{1e3 * internal:.3f}"]
            if single and domain in CLOCK_HZ and cycles and group != "BIST sequencer":
                total_saving = 0.0
                parts = collections.Counter()
                for key, idents in members[group].items():
                    key_share = len(loaded.get((group, key), ())) / cycles
                    clock_part = sum(clock_pins[load][ident][2] for ident in idents)
                    leaf_part = sum(leaf_share[(load, ident)] for ident in idents)
                    mux_part = sum(tables[load][feedback[ident]][5] for ident in idents if ident in feedback)
                    cost = gate[load](key_share, domain)
                    parts["clock"] += clock_part * (1 - key_share)
                    parts["leaf"] += leaf_part * (1 - key_share)
                    parts["mux"] += mux_part
                    parts["gate"] += cost
                    parts["muxes"] += sum(1 for ident in idents if ident in feedback)
                    total_saving += (clock_part + leaf_part) * (1 - key_share) + mux_part - cost
                savings[load][group] = (total_saving, parts, len(members[group]))
        rows.append(row)
    header = ["group", "flops", "copies", "clock", "enable"]
    for load in loads:
        header += [f"{load} load %", "X flops", "clock pin", "internal"]
    report.append("Register groups (mW)\n")
    report.append(rst_table(header, rows))

    rows = []
    for group in GROUP_ORDER:
        if group not in savings[loads[0]]:
            continue
        row = [group, str(savings[loads[0]][group][2]), str(int(savings[loads[0]][group][1]["muxes"]))]
        for load in loads:
            if group not in savings[load]:
                row += ["n/a"] * 5
                continue
            total_saving, parts, _ = savings[load][group]
            row += [f"{1e3 * parts['clock']:.3f}", f"{1e3 * parts['leaf']:.3f}", f"{1e3 * parts['mux']:.3f}",
                    f"{1e3 * parts['gate']:.3f}", f"{1e3 * total_saving:.3f}"]
        rows.append(row)
    header = ["group", "gates", "feedback muxes"]
    for load in loads:
        header += [f"{load} clock pins", "leaf net", "mux power", "gate cost", "saving"]
    report.append("Gating estimate (mW)\n")
    report.append(rst_table(header, rows))
    for load in loads:
        ranked = sorted(savings[load].items(), key=lambda item: -item[1][0])
        report.append(f"{load}: largest savings " + ", ".join(f"{group} {1e3 * value[0]:.3f} mW"
                                                            for group, value in ranked[:3]) + "\n")
        gained = sum(value[0] for group, value in ranked if value[0] > 0)
        report.append(f"{load}: positive savings sum to {1e3 * gained:.3f} mW of {1e3 * totals[load][3]:.3f} mW\n")
        losing = [group for group, value in ranked if value[0] <= 0]
        report.append(f"{load}: no saving " + (", ".join(losing) if losing else "none") + "\n")

    text = "\n".join(report)
    with open(f"{out}/power_groups.txt", "w") as stream:
        stream.write(text)
    print(text)
    if failures:
        fail("; ".join(failures))
    print(f"POWER BREAKDOWN PASS: units within {100 * TOLERANCE:.1f}% of report_power on {', '.join(loads)}")


# The cost of a gate is taken from the design's own sg13g2_slgcp_1 (the
# BIST sequencer's gate), closed on one load and open on the other, scaled to
# the load share and the clock rate, plus the charge of its clock pin.
def gate_cost(instances, tables, loads, liberty):
    cells = [ident for ident, record in instances.items() if record[1] == "sg13g2_slgcp_1"]
    if len(cells) != 1:
        fail(f"{len(cells)} sg13g2_slgcp_1 cells, one expected")
    internal = sorted(tables[load][cells[0]][2] for load in loads)
    closed, opened = internal[0], internal[-1]
    leakage = tables[loads[0]][cells[0]][4]
    clock_pin_pf = liberty_pin_capacitance(liberty, "sg13g2_slgcp_1", "CLK")

    def cost(share, domain):
        ratio = CLOCK_HZ[domain] / CLOCK_HZ["core_clk"]
        pin = clock_pin_pf * 1e-12 * 1.2 ** 2 * CLOCK_HZ[domain]
        return (closed + share * (opened - closed)) * ratio + leakage + pin

    print(f"gate sg13g2_slgcp_1 at core_clk: internal {1e6 * closed:.3f} uW closed, {1e6 * opened:.3f} uW open, "
          f"leakage {1e9 * leakage:.3f} nW, clock pin {1e3 * clock_pin_pf:.2f} fF")
    return {load: cost for load in loads}


# The activity files name flops by database id, so the simulation netlist
# must hold exactly the flops of the database read here.
def check_netlist(path, instances):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    simulated = {int(ident) for ident in re.findall(r"\bflop_(\d+)\b", text)}
    flops = {ident for ident, record in instances.items() if is_flop(record[1])}
    if simulated != flops:
        fail(f"{path}: {len(simulated)} flops, the database {len(flops)}, {len(simulated ^ flops)} differ")


def liberty_pin_capacitance(path, cell, pin):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path}: no cell {cell}")
    match = re.compile(r"pin \(" + pin + r"\) \{.*?\bcapacitance : ([0-9.eE+-]+);", re.S).search(text, start)
    if not match:
        fail(f"{path}: no capacitance of {cell}/{pin}")
    return float(match.group(1))


def milliwatts(value):
    text = f"{1e3 * value:.3f}"
    return "0.000" if text == "-0.000" else text


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
