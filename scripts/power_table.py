#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE_PCT = 0.1

# rows in print order: key, section, label, units (lane rows sum both lanes, buffer rows all 32 pins)
ROWS = [
    ("capture", "lanes", "capture", 2),
    ("edge", "lanes", "edge extractor", 2),
    ("hist", "lanes", "histogram pipeline", 2),
    ("hist_ports", "lanes", "histogram memory ports", 2),
    ("hist_bist", "lanes", "histogram memory BIST", 2),
    ("picker", "lanes", "phase picker", 2),
    ("selector", "lanes", "selector", 2),
    ("lane_other", "lanes", "lane, other", 2),
    ("eb_bits", "elastic buffers", "buffer bits", 32),
    ("eb_pointer", "elastic buffers", "write pointer", 32),
    ("eb_fill", "elastic buffers", "fill", 32),
    ("eb_head", "elastic buffers", "head", 32),
    ("eb_stamp", "elastic buffers", "timestamps", 32),
    ("eb_flags", "elastic buffers", "loss and overflow flags", 32),
    ("eb_other", "elastic buffers", "buffer, other", 32),
    ("framer_write", "framer", "lane write stage", 2),
    ("framer_take", "framer", "grant and take", 1),
    ("framer_fetch", "framer", "fetch stage", 1),
    ("framer_record", "framer", "record stage", 1),
    ("framer_other", "framer", "framer, other", 1),
    ("fifo_write", "FIFO", "write side", 1),
    ("fifo_read", "FIFO", "read side", 1),
    ("fifo_ports", "FIFO", "memory ports", 2),
    ("fifo_bist", "FIFO", "memory BIST", 2),
    ("serializer", "control and output", "serializer", 1),
    ("ring", "control and output", "register ring", 1),
    ("bist_seq", "control and output", "memory test sequencer", 1),
    ("arm", "control and output", "arming controller", 1),
    ("gate_control", "control and output", "gate enables, clock select, output gate control", 1),
    ("probe_sync", "control and output", "probe synchronizers", 32),
    ("resets", "control and output", "resets and other synchronizers", 1),
    ("scan_enable", "control and output", "scan enable nets", 1),
    ("registers_other", "control and output", "other registers", 1),
    ("clock:core", "clock tree", "core_clk ungated", 1),
    ("clock:lane", "clock tree", "lane branch", 1),
    ("clock:frame", "clock tree", "frame branch", 1),
    ("clock:frame_leaf", "clock tree", "frame branch below leaf gates", 1),
    ("clock:fifo", "clock tree", "FIFO port B clock", 1),
    ("clock:out", "clock tree", "out_clk ungated", 1),
    ("clock:serial", "clock tree", "serial branch", 1),
    ("clock:ring", "clock tree", "ring_clk", 1),
    ("clock:other", "clock tree", "other clock cells", 1),
    ("hold", "other cells", "hold buffers (dlygate)", 1),
    ("repair_data", "other cells", "repair buffers, data nets", 1),
    ("repair_reset", "other cells", "repair buffers, reset nets", 1),
    ("repair_scan", "other cells", "repair buffers, scan enable nets", 1),
    ("tie", "other cells", "tie cells", 1),
    ("spare", "other cells", "spare cells", 1),
    ("physical", "other cells", "decap, fill and antenna cells", 1),
    ("unplaced", "other cells", "not placed", 1),
    ("pads", "pads and macros", "pads", 1),
    ("macros", "pads and macros", "macros", 1),
]
ROW_ORDER = {row[0]: index for index, row in enumerate(ROWS)}

# register groups by hierarchical name, first match wins
REGISTER_RULES = [(re.compile(pattern), key) for pattern, key in [
    (r"^u_core\.u_lane\d\.u_capture\.", "capture"),
    (r"^u_core\.u_lane\d\.u_edge\.", "edge"),
    (r"^u_core\.u_lane\d\.u_hist\.u_\w+\.(u_bist\.|bist_)", "hist_bist"),
    (r"^u_core\.u_lane\d\.u_hist\.u_\w+\.", "hist_ports"),
    (r"^u_core\.u_lane\d\.u_hist\.", "hist"),
    (r"^u_core\.u_lane\d\.u_picker\.", "picker"),
    (r"^u_core\.u_lane\d\.u_selector\.", "selector"),
    (r"^u_core\.u_lane\d\.", "lane_other"),
    (r"\.u_ebuf\.buffer\[", "eb_bits"),
    (r"\.u_ebuf\.write_pointer", "eb_pointer"),
    (r"\.u_ebuf\.fill", "eb_fill"),
    (r"\.u_ebuf\.head", "eb_head"),
    (r"\.u_ebuf\.stamp", "eb_stamp"),
    (r"\.u_ebuf\.(loss|overflow)", "eb_flags"),
    (r"\.u_ebuf\.", "eb_other"),
    (r"^u_core\.u_framer\.g_lane\[\d+\]\.", "framer_write"),
    (r"^u_core\.u_framer\.(take_|priority_mask|room)", "framer_take"),
    (r"^u_core\.u_framer\.fetch_", "framer_fetch"),
    (r"^u_core\.u_framer\.record", "framer_record"),
    (r"^u_core\.u_framer\.", "framer_other"),
    (r"^u_core\.u_fifo_(hi|lo)\.(u_bist\.|bist_)", "fifo_bist"),
    (r"^u_core\.u_fifo_(hi|lo)\.", "fifo_ports"),
    (r"^u_core\.u_fifo_wr\.", "fifo_write"),
    (r"^u_core\.u_fifo_rd\.", "fifo_read"),
    (r"^u_core\.u_serializer\.", "serializer"),
    (r"^u_core\.u_ring\.", "ring"),
    (r"^u_core\.u_bist_seq\.", "bist_seq"),
    (r"^u_core\.u_arm_ctrl\.", "arm"),
    (r"^u_core\.g_probe\[\d+\]\.u_probe_sync\.", "probe_sync"),
    (r"^u_core\.(u_reset_sync_\w+|u_fifo_reset|u_armed_sync)\.", "resets"),
    (r"^u_core\.[\w\[\]]+_reg$", "gate_control"),
]]

# clock roots and the cells that start a branch below them
CLOCK_PADS = {"u_pad_core_clk": "clock:core", "u_pad_out_clk": "clock:out", "u_pad_ring_clk": "clock:ring"}
BRANCH_CELLS = [(re.compile(pattern), key) for pattern, key in [
    (r"^u_core\.u_gate_lane\.", "clock:lane"),
    (r"^u_core\.u_gate_frame\.", "clock:frame"),
    (r"^u_core\.u_gate_serial\.", "clock:serial"),
    (r"^u_core\.u_fifo_clock_mux\.", "clock:fifo"),
]]
LEAF_BRANCH = {"clock:frame": "clock:frame_leaf"}

OUTPUT_PADS = [(re.compile(pattern), key) for pattern, key in [
    (r"^u_pad_out_(data|valid)", "serializer"),
    (r"^u_pad_ring_out", "ring"),
]]

REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl]|sdl)")
GATE_CELL = re.compile(r"^sg13g2_\w*lgcp")
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
TIE_CELL = re.compile(r"^sg13g2_tie")
PHYSICAL_CELL = re.compile(r"^sg13g2_(decap|fill|antenna)")
PAD_RING_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")
# buffers that placement, tree repair, routing repair and the ECOs insert
REPAIR_NAME = re.compile(r"^(place|fanout|rebuffer|max_cap|max_length|load_slew|wire|split|hold|route_drive_|"
                         r"eco_\w+_drive_|clone)\d")
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_ENABLE_PINS = {"SCE"}
CLOCK_PIN = re.compile(r"^(CLK|GCLK|\w+_CLK)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def fail(message):
    print(f"power table: FAIL, {message}")
    sys.exit(1)


def read_lef(paths):
    pins = {}
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and master not in classes:
                classes[master] = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                # a pin without DIRECTION (the bond pad's) is taken as INOUT
                pin = re.sub(r"\[\d+\]$", "", words[1])
                pins[master].setdefault(pin, "INOUT")
            elif words[0] == "DIRECTION" and pin is not None:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = None
                pin = None
    return pins, classes


def net_name(tokens, index, context):
    token = tokens[index]
    if token.startswith("\\"):
        return token, index + 1
    if re.match(r"\d+'", token):
        return None, index + 1
    if not re.match(r"[A-Za-z_]", token):
        fail(f"unexpected '{token}' in a connection of {context}")
    if index + 3 < len(tokens) and tokens[index + 1] == "[":
        if not tokens[index + 2].isdigit() or tokens[index + 3] != "]":
            fail(f"unparsed bit select after {token} in {context}")
        return f"{token}[{tokens[index + 2]}]", index + 4
    return token, index + 1


def parse_instance(tokens):
    cell = tokens[0]
    name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
    context = f"instance {name}"
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        fail(f"unparsed statement: {' '.join(tokens[:6])}")
    connections = []
    index = 3
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "." or tokens[index + 2] != "(":
            fail(f"unparsed pin at '{' '.join(tokens[index:index + 4])}' in {context}")
        pin = tokens[index + 1]
        index += 3
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                net, index = net_name(tokens, index, context)
                connections.append((pin, net))
                if tokens[index] == ",":
                    index += 1
            index += 1
        elif tokens[index] != ")":
            net, index = net_name(tokens, index, context)
            connections.append((pin, net))
        if tokens[index] != ")":
            fail(f"unparsed connection of pin {pin} in {context}")
        index += 1
        if index < end and tokens[index] == ",":
            index += 1
    return cell, name, connections


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    rest = TOKEN.sub(" ", text).strip()
    if rest:
        fail(f"unparsed text in {path}: {rest[:60]}")
    instances = {}
    modules = 0
    statement = []
    for token in tokens:
        if token not in (";", "endmodule"):
            statement.append(token)
            continue
        if statement:
            head = statement[0]
            if head == "module":
                modules += 1
            elif head not in ("input", "output", "inout", "wire", "supply0", "supply1"):
                cell, name, connections = parse_instance(statement)
                instances[name] = (cell, connections)
        statement = []
    if statement:
        fail(f"{path} ends inside a statement")
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist has one")
    return instances


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing instance power {path}")
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the instance power header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                values = [float(value) for value in row[2:6]]
            except ValueError:
                fail(f"{path} line {number} unparsed")
            if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: the parts do not add up to total_w")
            power[row[0]] = (row[1], values)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_figures(folder, report):
    if report is None:
        for name in ("report.json", "figures.json"):
            if os.path.isfile(os.path.join(folder, name)):
                report = os.path.join(folder, name)
                break
        else:
            fail(f"no report.json or figures.json in {folder}")
    if not os.path.isfile(report):
        fail(f"missing {report}")
    data = json.load(open(report))
    figures = data.get("figures", data)
    values = {}
    for key in ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report} gives no {key}")
        values[key] = float(figures[key])
    return report, values


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"missing activity {path}")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path, errors="replace"):
        match = pattern.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            if name.endswith(".CLK") or name.endswith(".Q"):
                rates[name] = float(match.group(2))
    if not rates:
        fail(f"{path} sets no register pin activity")
    return rates


def layout(header, lines):
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(line, widths))).rstrip()

    return [rule, text(header), rule] + [text(line) for line in lines] + [rule]


def register_row(name):
    for pattern, key in REGISTER_RULES:
        if pattern.search(name):
            return key
    return "registers_other"


def main():
    parser = argparse.ArgumentParser(description="power by unit and register group from a power run's instance table")
    parser.add_argument("folder", help="sign-off output folder, or the folder of make power-estimate")
    parser.add_argument("--report", help="figures (default: FOLDER/report.json or FOLDER/figures.json)")
    parser.add_argument("--instances",
                        help="instance power (default: FOLDER/power/instances.tsv or FOLDER/instances.tsv)")
    parser.add_argument("--netlist", help="flat netlist (default: FOLDER/layout/final.v or FOLDER/netlist.v)")
    parser.add_argument("--activity",
                        help="sign-off's pin activity (default: FOLDER/activity/activity.tcl with report.json)")
    parser.add_argument("--lef", nargs="*", help="LEF files for pin directions (default: $LEF_FILES)")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--detail", nargs="*", default=[], help="rows whose registers are listed by name")
    parser.add_argument("--out", help="table in reStructuredText")
    parser.add_argument("--assignments", help="row of every instance, tab separated")
    args = parser.parse_args()

    folder = args.folder

    def default(given, *names):
        if given:
            return given
        for name in names:
            if os.path.isfile(os.path.join(folder, name)):
                return os.path.join(folder, name)
        return os.path.join(folder, names[0])

    report, figures = read_figures(folder, args.report)
    instances_path = default(args.instances, "power/instances.tsv", "instances.tsv")
    netlist_path = default(args.netlist, "layout/final.v", "netlist.v")
    lef_files = args.lef if args.lef else os.environ.get("LEF_FILES", "").split()
    if not lef_files:
        fail("no LEF files given (--lef or $LEF_FILES)")
    pins, classes = read_lef(lef_files)
    power = read_instances(instances_path)
    activity_path = args.activity
    if activity_path is None and os.path.basename(report) == "report.json":
        activity_path = os.path.join(folder, "activity", "activity.tcl")
    rates = read_activity(activity_path) if activity_path else None
    netlist = read_netlist(netlist_path)
    print(f"power table: {report}, {len(power)} instances with power, {len(netlist)} in the netlist")

    # both inputs must describe one design
    for name, (cell, _) in netlist.items():
        if name not in power:
            fail(f"netlist instance {name} has no power row")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
    for name, (cell, _) in power.items():
        if name not in netlist and not (PHYSICAL_CELL.match(cell) or PAD_RING_CELL.match(cell)):
            fail(f"{name} ({cell}) has power but is not in the netlist")

    # nets, with drivers and loads
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (cell, connections) in netlist.items():
        if cell not in pins:
            fail(f"no LEF macro for {cell} ({name})")
        for pin, net in connections:
            if net is None:
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = pins[cell].get(base) or pins[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} in the LEF ({name})")
            if direction == "OUTPUT":
                drivers[net].append((name, pin))
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)

    def is_register(name):
        return REGISTER_CELL.match(netlist[name][0]) is not None

    def is_macro(name):
        return classes.get(netlist[name][0], "").startswith("BLOCK")

    def is_pad(name):
        return PAD_RING_CELL.match(netlist[name][0]) is not None

    row_of = {}
    method = {}

    # clock tree from the clock pads down to the clock pins of registers and macros
    clocked = collections.Counter()
    clock_on_data = 0
    for pad, branch in CLOCK_PADS.items():
        if pad not in netlist:
            fail(f"no clock pad {pad} in the netlist")
        queue = [(net, branch) for net in outputs[pad]]
        seen_nets = set()
        while queue:
            net, branch = queue.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for name, pin in loads[net]:
                if is_register(name):
                    if CLOCK_PIN.match(pin):
                        clocked[branch] += 1
                    else:
                        clock_on_data += 1
                    continue
                if is_macro(name) or is_pad(name) or PHYSICAL_CELL.match(netlist[name][0]) or name in row_of:
                    continue
                cell_branch = branch
                for pattern, key in BRANCH_CELLS:
                    if pattern.search(name):
                        cell_branch = key
                        break
                else:
                    if GATE_CELL.match(netlist[name][0]):
                        cell_branch = LEAF_BRANCH.get(branch, "clock:other")
                row_of[name] = cell_branch
                method[name] = "clock"
                queue.extend((out, cell_branch) for out in outputs[name])
    clock_cells = len(row_of)
    leaf_cells = {}
    for name in row_of:
        votes = collections.Counter()
        for net in outputs[name]:
            votes.update(load for load, pin in loads[net] if is_register(load) and CLOCK_PIN.match(pin))
        if votes:
            leaf_cells[name] = list(votes)

    # cells classed by name or kind
    for name, (cell, _) in power.items():
        if name in row_of:
            continue
        if name not in netlist:
            row_of[name] = "pads" if PAD_RING_CELL.match(cell) else "physical"
        elif is_macro(name):
            row_of[name] = "macros"
        elif is_pad(name):
            row_of[name] = "pads"
        elif name.startswith(args.spare_prefix):
            row_of[name] = "spare"
        elif is_register(name):
            row_of[name] = register_row(name)
        elif PHYSICAL_CELL.match(cell):
            row_of[name] = "physical"
        else:
            continue
        method[name] = "name"

    # The other cells go to the group that holds most of the register inputs at the first
    # level of registers in their fan-out. Reset and scan enable pins count as groups of their own.
    def endpoint_row(name, pin):
        if is_register(name):
            if pin in RESET_PINS:
                return "resets"
            if pin in SCAN_ENABLE_PINS:
                return "scan_enable"
            if CLOCK_PIN.match(pin):
                return "gate_control"
            return row_of[name]
        if is_macro(name):
            parent = name.rsplit(".", 1)[0]
            return register_row(f"{parent}.{'bist_' if 'BIST' in pin else 'macro_'}{pin}")
        if is_pad(name):
            for pattern, key in OUTPUT_PADS:
                if pattern.search(name):
                    return key
            return None
        if method.get(name) == "clock":
            return "gate_control"
        return None

    endpoint_ids = {}
    endpoint_rows = []
    net_endpoints = collections.defaultdict(set)
    for net, sinks in loads.items():
        for name, pin in sinks:
            key = endpoint_row(name, pin)
            if key is None:
                continue
            identity = (name, pin if key in ("resets", "scan_enable", "gate_control") else "")
            if identity not in endpoint_ids:
                endpoint_ids[identity] = len(endpoint_rows)
                endpoint_rows.append(key)
            net_endpoints[net].add(endpoint_ids[identity])

    candidates = {name for name in netlist if name not in row_of}
    reached = {}
    level = {}
    for name in candidates:
        found = set()
        for net in outputs[name]:
            found |= net_endpoints.get(net, set())
        if found:
            reached[name] = found
    level.update(reached)
    while level:
        upper = {}
        for name, found in level.items():
            for net in inputs[name]:
                for driver, _ in drivers.get(net, []):
                    if driver in candidates and driver not in reached:
                        upper.setdefault(driver, set()).update(found)
        reached.update(upper)
        level = upper

    def majority(found):
        votes = collections.Counter(endpoint_rows[identity] for identity in found)
        return min(votes, key=lambda key: (-votes[key], ROW_ORDER[key]))

    for name, found in reached.items():
        row_of[name] = majority(found)
        method[name] = "fan-out"

    # cells whose fan-out reaches no register take the group of the nearest registers that drive them
    source_rows = {}
    for name in candidates - set(reached):
        level = {name}
        seen = set(level)
        votes = collections.Counter()
        while level and not votes:
            upper = set()
            for cell in level:
                for net in inputs[cell]:
                    for driver, _ in drivers.get(net, []):
                        if is_register(driver):
                            votes[row_of[driver]] += 1
                        elif driver in candidates and driver not in seen:
                            upper.add(driver)
            seen |= upper
            level = upper
        if votes:
            source_rows[name] = votes
    for name, votes in source_rows.items():
        row_of[name] = min(votes, key=lambda key: (-votes[key], ROW_ORDER[key]))
        method[name] = "fan-in"
    for name in candidates - set(reached) - set(source_rows):
        row_of[name] = "unplaced"
        method[name] = "none"

    # buffers of the repair steps, hold cells and tie cells have rows of their own
    served = dict(row_of)
    for name in candidates:
        cell = netlist[name][0]
        group = row_of[name]
        if HOLD_CELL.match(cell):
            row_of[name] = "hold"
        elif TIE_CELL.match(cell):
            row_of[name] = "tie"
        elif REPAIR_NAME.match(name) and re.match(r"^sg13g2_(buf|inv)_", cell):
            row_of[name] = {"resets": "repair_reset", "scan_enable": "repair_scan"}.get(group, "repair_data")

    # sums
    sums = {key: [0.0, 0.0, 0.0, 0.0] for key, *_ in ROWS}
    cells = collections.Counter()
    registers = collections.Counter()
    for name, (cell, values) in power.items():
        key = row_of[name]
        for index in range(4):
            sums[key][index] += values[index] * 1e3
        cells[key] += 1
        if name in netlist and is_register(name):
            registers[key] += 1
    for branch, count in clocked.items():
        registers[branch] += count

    # data toggles per clock edge of each row's registers
    toggles = collections.Counter()
    edges = collections.Counter()
    if rates is not None:
        for name in netlist:
            if is_register(name):
                if f"{name}.CLK" not in rates or f"{name}.Q" not in rates:
                    fail(f"no activity for {name}")
                toggles[row_of[name]] += rates[f"{name}.Q"]
                edges[row_of[name]] += rates[f"{name}.CLK"] / 2.0

    total = sum(values[3] for values in sums.values())
    standard = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    clock_total = sum(sums[key][3] for key, *_ in ROWS if key.startswith("clock:"))

    # leaf clock cells by the group of the registers that they drive
    leaf_sums = collections.Counter()
    leaf_counts = collections.Counter()
    leaf_registers = collections.Counter()
    for name, clocked_registers in leaf_cells.items():
        votes = collections.Counter(row_of[register] for register in clocked_registers)
        key = min(votes, key=lambda key: (-votes[key], ROW_ORDER[key]))
        leaf_sums[key] += power[name][1][3] * 1e3
        leaf_counts[key] += 1
        leaf_registers[key] += len(clocked_registers)

    # table
    header = ["group", "units", "cells", "registers", "internal mW", "switching mW", "leakage mW", "total mW",
              "mW per unit", "share %", "Q toggles %"]
    lines = []
    section = None
    for key, part, label, units in ROWS:
        if cells[key] == 0:
            continue
        if part != section:
            lines.append([part] + [""] * (len(header) - 1))
            section = part
        internal, switching, leakage, row_total = [0.0 if abs(value) < 5e-5 else value for value in sums[key]]
        share = "" if key in ("pads", "macros") else f"{100.0 * row_total / standard:.2f}"
        toggle = f"{100.0 * toggles[key] / edges[key]:.2f}" if edges[key] > 0 else ""
        per_unit = f"{row_total / units:.4f}" if units > 1 else ""
        lines.append([f"  {label}", str(units), str(cells[key]), str(registers[key]), f"{internal:.3f}",
                      f"{switching:.3f}", f"{leakage:.4f}", f"{row_total:.3f}", per_unit, share, toggle])
    parts = [sum(values[index] for values in sums.values()) for index in range(3)]
    register_count = sum(count for key, count in registers.items() if not key.startswith("clock:"))
    lines.append(["total", "", str(sum(cells.values())), str(register_count), f"{parts[0]:.3f}", f"{parts[1]:.3f}",
                  f"{parts[2]:.4f}", f"{total:.3f}", "", "", ""])
    table = layout(header, lines)
    placed = collections.Counter(method[name] for name in candidates)
    deviation = 100.0 * (total - figures["power_mw"]) / figures["power_mw"]
    summary = [
        f"power_mw {figures['power_mw']:.3f}, rows {total:.3f}, difference {deviation:+.4f}%",
        f"standard cells {standard:.3f} mW (power_mw less macro_power_mw {figures['macro_power_mw']:.3f} "
        f"and pad_power_mw {figures['pad_power_mw']:.3f})",
        f"clock_power_mw {figures['clock_power_mw']:.3f}, sequential_power_mw {figures['sequential_power_mw']:.3f}, "
        f"combinational_power_mw {figures['combinational_power_mw']:.3f}",
        f"clock tree rows {clock_total:.3f} mW, {100.0 * clock_total / standard:.1f}% of standard cells, "
        f"{clock_cells} cells",
        f"pads row {sums['pads'][3]:.3f} mW, macros row {sums['macros'][3]:.3f} mW",
        "Q toggles: " + (f"output transitions per rising clock edge at the registers, from {activity_path}"
                         if rates is not None else "no activity read"),
        f"cells placed by fan-out {placed['fan-out']}, by fan-in {placed['fan-in']}, not placed {placed['none']}; "
        f"clock on a register's data pin {clock_on_data}",
    ]
    leaf_header = ["registers driven", "leaf clock cells", "registers", "total mW", "share %"]
    leaf_lines = [[label, str(leaf_counts[key]), str(leaf_registers[key]), f"{leaf_sums[key]:.3f}",
                   f"{100.0 * leaf_sums[key] / standard:.2f}"] for key, _, label, _ in ROWS if leaf_counts[key]]
    leaf_lines.append(["total", str(sum(leaf_counts.values())), str(sum(leaf_registers.values())),
                       f"{sum(leaf_sums.values()):.3f}", f"{100.0 * sum(leaf_sums.values()) / standard:.2f}"])
    table += [""] + layout(leaf_header, leaf_lines)
    labels = {key: label for key, _, label, _ in ROWS}
    for key in args.detail:
        if key not in labels:
            fail(f"no row {key}")
        names = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in netlist:
            if row_of[name] == key and is_register(name):
                bus = re.sub(r"\[\d+\]", "[]", re.sub(r"_reg$", "", name))
                bus = re.sub(r"^u_core\.u_lane\d\.", "u_core.u_laneN.", bus)
                entry = names[bus]
                entry[0] += 1
                entry[1] += power[name][1][3] * 1e3
                if rates is not None:
                    entry[2] += rates[f"{name}.Q"]
                    entry[3] += rates[f"{name}.CLK"] / 2.0
        ordered = sorted(names.items(), key=lambda item: -item[1][1])
        detail = [[bus, str(count), f"{milliwatts:.3f}", f"{100.0 * toggled / clocked:.2f}" if clocked else ""]
                  for bus, (count, milliwatts, toggled, clocked) in ordered]
        detail.append([labels[key], str(sum(entry[0] for entry in names.values())),
                       f"{sum(entry[1] for entry in names.values()):.3f}", ""])
        table += [""] + layout(["registers", "count", "registers mW", "Q toggles %"], detail)
    print("\n".join(table))
    for line in summary:
        print(f"power table: {line}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(table) + "\n\n" + "\n".join(summary) + "\n")
    if args.assignments:
        with open(args.assignments, "w") as handle:
            handle.write("instance\tcell\trow\tmethod\tserves\ttotal_w\n")
            for name, (cell, values) in sorted(power.items()):
                handle.write(f"{name}\t{cell}\t{row_of[name]}\t{method.get(name, 'name')}\t"
                             f"{served.get(name, row_of[name])}\t{values[3]}\n")

    # the rows must add up to the power run's own total, and the pad and macro rows to its groups
    checks = [("power_mw", total, figures["power_mw"]), ("pad_power_mw", sums["pads"][3], figures["pad_power_mw"]),
              ("macro_power_mw", sums["macros"][3], figures["macro_power_mw"])]
    failed = False
    for label, value, expected in checks:
        if abs(value - expected) > TOLERANCE_PCT / 100.0 * abs(expected):
            print(f"power table: FAIL, rows give {value:.3f} mW against {label} {expected:.3f}, "
                  f"beyond {TOLERANCE_PCT}%")
            failed = True
    if failed:
        return 1
    print(f"power table: PASS, rows add up to power_mw within {TOLERANCE_PCT}% ({deviation:+.4f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
