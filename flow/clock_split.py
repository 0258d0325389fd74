import fnmatch
import os
import re

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/cts_tree.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
max_fanout = int(os.environ["CTS_CLUSTER_SIZE"])
max_span = float(os.environ["CTS_SPLIT_SPAN"]) * dbu
max_reach = float(os.environ["CTS_SPLIT_REACH"]) * dbu
leaf_master = db.findMaster(os.environ["CTS_SPLIT_BUFFER"])
zone_master = db.findMaster(os.environ["CTS_ROOT_BUFFER"])
tree_masters = set(os.environ["CTS_BUFFERS"].split()) | {os.environ["CTS_ROOT_BUFFER"]}

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
walls = [inst.getBBox() for inst in macros]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


# Two points are apart when a macro lies between them and both fall within its width: the
# macro blocks Metal1 to Metal4 there, so a wire between them goes round the macro's end.
def apart(first, second):
    for wall in walls:
        if wall.xMin() <= first[0] <= wall.xMax() and wall.xMin() <= second[0] <= wall.xMax():
            low, high = sorted((first[1], second[1]))
            if low <= wall.yMin() and high >= wall.yMax():
                return True
    return False


count = {"buffers": 0}


def new_buffer(master, prefix, location):
    name = f"{prefix}_{count['buffers']}"
    count["buffers"] += 1
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(int(location[0]), int(location[1]))
    inst.setPlacementStatus("PLACED")
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    inst.findITerm("X").connect(net)
    return inst, net


def is_leaf_sink(inst):
    return inst.getMaster().getName() not in tree_masters and not inst.getMaster().isBlock()


def input_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def mean(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def iterm_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def inst_name(inst):
    return inst.getName()


# chunks of at most max_fanout sinks along the longer side of their spread, each within max_span
def chunks(sinks):
    points = [point(iterm) for iterm in sinks]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(zip(points, sinks), key=lambda pair: (pair[0][axis], pair[0][1 - axis], iterm_name(pair[1])))
    groups, group = [], []
    for p, iterm in ordered:
        if group and (len(group) == max_fanout or abs(p[axis] - group[0][0][axis]) > max_span):
            groups.append(group)
            group = []
        group.append((p, iterm))
    groups.append(group)
    return groups


# a source net for a new branch: the parent of the leaf driver where it has room, the leaf net itself otherwise
def source_net(driver, leaf_net):
    parent = driver.findITerm("A").getNet() if driver.findITerm("A") else None
    if parent is not None and input_count(parent) < max_fanout:
        return parent
    return leaf_net


def branch(sinks, driver, leaf_net, prefix):
    groups = chunks(sinks)
    source = source_net(driver, leaf_net)
    if len(groups) == 1:
        group = groups[0]
        inst, net = new_buffer(leaf_master, prefix, mean([p for p, _ in group]))
        inst.findITerm("A").connect(source)
        for _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        return 1
    leaves = []
    for group in groups:
        inst, net = new_buffer(leaf_master, prefix, mean([p for p, _ in group]))
        for _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        leaves.append(inst)
    zone, zone_net = new_buffer(zone_master, prefix, mean([centre(inst) for inst in leaves]))
    zone.findITerm("A").connect(source)
    for inst in leaves:
        inst.findITerm("A").connect(zone_net)
    return len(leaves) + 1


# SRAM clock pins back on the leaf of their own registers that lies nearest and has room
joined = 0
added = 0
pins = {}
nets = {}
for line in open(f"{flow_dir}/cts_macro_clocks.txt"):
    kind, macro, pin, name = line.split()
    if kind == "pin":
        nets[(macro, pin)] = name
        pins.setdefault((macro, name), {"pins": [], "registers": set()})["pins"].append(pin)
    else:
        pins[(macro, nets[(macro, pin)])]["registers"].add(name)
for (macro_name, _), entry in pins.items():
    macro = block.findInst(macro_name)
    iterms = [macro.findITerm(pin) for pin in entry["pins"]]
    target = mean([point(iterm) for iterm in iterms])
    leaves = {}
    for name in sorted(entry["registers"]):
        register = block.findInst(name)
        if register is not None and register.findITerm("CLK").getNet() is not None:
            leaf = register.findITerm("CLK").getNet()
            leaves[leaf.getName()] = leaf
    if not leaves:
        raise SystemExit(f"clock split: no register leaf for {macro_name} {' '.join(entry['pins'])}")

    def distance(net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        x, y = centre(drivers[0].getInst()) if drivers else target
        return abs(x - target[0]) + abs(y - target[1])

    ranked = sorted(leaves.values(), key=lambda net: (distance(net), net.getName()))
    roomy = [net for net in ranked if input_count(net) + len(iterms) <= max_fanout]
    if roomy:
        for iterm in iterms:
            iterm.connect(roomy[0])
    else:
        nearest = ranked[0]
        driver = [iterm for iterm in nearest.getITerms() if iterm.isOutputSignal()][0].getInst()
        inst, net = new_buffer(leaf_master, "clksram", target)
        inst.findITerm("A").connect(source_net(driver, nearest))
        for iterm in iterms:
            iterm.connect(net)
        added += 1
    joined += len(iterms)
print(f"clock split: {joined} SRAM clock pins joined to their registers' leaves, {added} buffers added for them")

# The registers fixed in the edge rows beside their pads (synchronizers, reset synchronizers, root
# gates) get a branch for each side and clock: a strong buffer amid them, fed from the net that
# feeds most of their present leaves, and leaves of at most the span along the row below it.
# On run route-n their leaves came from inside the core, round the macro rows.
core = block.getCoreArea()
edge_depth = float(os.environ["FLOORPLAN_EDGE_ROWS"]) * dbu
edge_levels = int(os.environ["CTS_EDGE_LEVELS_UP"])
edge_zone_span = float(os.environ["CTS_EDGE_ZONE_SPAN"]) * dbu


def side(p):
    distances = {"west": p[0] - core.xMin(), "east": core.xMax() - p[0],
                 "south": p[1] - core.yMin(), "north": core.yMax() - p[1]}
    name = min(distances, key=distances.get)
    return name if distances[name] <= edge_depth else None


def root(net):
    seen = 0
    while seen < 64:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
            return net.getName()
        above = drivers[0].getInst().findITerm("A").getNet()
        if above is None:
            return net.getName()
        net = above
        seen += 1
    return net.getName()


register_pattern = re.compile(os.environ["MACRO_REGISTER_MASTERS"])
scopes = tuple(inst.getName()[:inst.getName().rfind(".") + 1] for inst in macros)
rows_groups = {}
for inst in block.getInsts():
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None or inst.getPlacementStatus() != "FIRM" \
            or not register_pattern.search(inst.getMaster().getName()) or inst.getName().startswith(scopes):
        continue
    where = side(point(clock))
    if where is None:
        continue
    leaf = clock.getNet()
    drivers = [iterm for iterm in leaf.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
        continue
    rows_groups.setdefault((where, root(leaf)), []).append(clock)
# A row buffer fed from inside the core over one wire: on run route-am (the tree stage) seven
# such wires ran 600 to 1,584 um, the longest from a buf_8 that drove four of them (0.52 pF),
# and the probe synchronizers' clock arrived 1.07 ns after that buffer, at 3.68 ns against the
# insertion limit of 3.5. Such a feed gets a CTS_ROOT_BUFFER every CTS_EDGE_REPEAT um along the
# L-shaped path whose corner lies outside the macros, each repeater moved out of any macro's
# halo that it falls into (the legalisation after places it).
repeat_step = float(os.environ["CTS_EDGE_REPEAT"]) * dbu
halo = float(os.environ["MACRO_HALO"]) * dbu
repeaters = {"count": 0}


def in_macro(p):
    return any(wall.xMin() - halo < p[0] < wall.xMax() + halo and wall.yMin() - halo < p[1] < wall.yMax() + halo
               for wall in walls)


def outside_macros(p):
    # the nearest point on a 5 um grid round p that no macro's halo covers
    if not in_macro(p):
        return p
    step = 5 * dbu
    for ring in range(1, 200):
        found = [(p[0] + dx * step, p[1] + dy * step) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                 if max(abs(dx), abs(dy)) == ring and not in_macro((p[0] + dx * step, p[1] + dy * step))]
        if found:
            return min(found, key=lambda q: abs(q[0] - p[0]) + abs(q[1] - p[1]))
    return p


def inside_count(points):
    return sum(1 for p in points if outside_macros(p) != p)


def feed(source, target):
    drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return source
    start = centre(drivers[0].getInst())
    length = abs(target[0] - start[0]) + abs(target[1] - start[1])
    stages = int(length // repeat_step)
    if stages < 1:
        return source
    best = None
    for corner in ((target[0], start[1]), (start[0], target[1])):
        points = []
        for index in range(1, stages + 1):
            along = index * length / (stages + 1)
            first = abs(corner[0] - start[0]) + abs(corner[1] - start[1])
            if along <= first:
                fraction = along / first
                points.append((start[0] + (corner[0] - start[0]) * fraction, start[1] + (corner[1] - start[1]) * fraction))
            else:
                rest = length - first
                fraction = (along - first) / rest
                points.append((corner[0] + (target[0] - corner[0]) * fraction, corner[1] + (target[1] - corner[1]) * fraction))
        if best is None or inside_count(points) < inside_count(best):
            best = points
    net = source
    for p in best:
        inst, out = new_buffer(zone_master, "clkrepeat", outside_macros(p))
        inst.findITerm("A").connect(net)
        net = out
        repeaters["count"] += 1
    return net


# Groups of at most max_fanout points, each at most span wide, by halving along the longer side
# of their spread, each half sorted by place and then by name, so that the same placement gives
# the same groups.
def halves(items, where, name, span=None):
    xs = [where(item)[0] for item in items]
    ys = [where(item)[1] for item in items]
    wide = span is not None and max(max(xs) - min(xs), max(ys) - min(ys)) > span
    if len(items) <= max_fanout and not wide:
        return [items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: (where(item)[axis], where(item)[1 - axis], name(item)))
    middle = len(ordered) // 2
    return halves(ordered[:middle], where, name, span) + halves(ordered[middle:], where, name, span)


# A tree below each leaf gate: the gate and a root buffer at the middle of its registers,
# branch buffers, and leaf buffers over at most max_fanout registers each. The gates then hang
# on a branch of their own from the net that fed them: a trunk buffer amid the branch buffers,
# fed through repeaters, and a branch buffer over at most max_fanout gates.
gate_master = db.findMaster(os.environ["CTS_GATE_BUFFER"])
gate_lines = [line.split() for line in open(f"{flow_dir}/cts_leaf_gates.txt")]
gate_sources = {}
for gate_name, source_name in gate_lines:
    gate = block.findInst(gate_name)
    output = gate.findITerm("GCLK").getNet()
    sinks = sorted((iterm for iterm in output.getITerms() if iterm.isInputSignal()), key=iterm_name)
    if not sinks:
        raise SystemExit(f"clock split: leaf gate {gate_name} drives no register")
    # leaves no wider than the split's reach, so that the split below leaves them as they are
    leaves = []
    for group in halves(sinks, point, iterm_name, max_reach):
        inst, net = new_buffer(leaf_master, "clkgated", mean([point(iterm) for iterm in group]))
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        leaves.append(inst)
    while len(leaves) > max_fanout:
        branches = []
        for group in halves(leaves, centre, inst_name):
            inst, net = new_buffer(gate_master, "clkgated", mean([centre(leaf) for leaf in group]))
            for leaf in group:
                leaf.findITerm("A").connect(net)
            branches.append(inst)
        leaves = branches
    middle = mean([point(iterm) for iterm in sinks])
    gate.setLocation(int(middle[0]), int(middle[1]))
    root, root_net = new_buffer(gate_master, "clkgated", middle)
    root.findITerm("A").connect(output)
    for inst in leaves:
        inst.findITerm("A").connect(root_net)
    gate_sources.setdefault(source_name, []).append(gate)

for source_name, gates in sorted(gate_sources.items()):
    source = block.findNet(source_name)
    if source is None:
        raise SystemExit(f"clock split: no net {source_name} to feed the leaf gates")
    branches = []
    for group in halves(gates, centre, inst_name):
        inst, net = new_buffer(gate_master, "clkgatetrunk", mean([centre(gate) for gate in group]))
        for gate in group:
            gate.findITerm("CLK").connect(net)
        branches.append(inst)
    while len(branches) > max_fanout:
        upper = []
        for group in halves(branches, centre, inst_name):
            inst, net = new_buffer(gate_master, "clkgatetrunk", mean([centre(member) for member in group]))
            for member in group:
                member.findITerm("A").connect(net)
            upper.append(inst)
        branches = upper
    trunk, trunk_net = new_buffer(gate_master, "clkgatetrunk", mean([centre(member) for member in branches]))
    for member in branches:
        member.findITerm("A").connect(trunk_net)
    trunk.findITerm("A").connect(feed(source, centre(trunk)))
    print(f"clock split: {len(gates)} leaf gates on {source_name}, {len(branches)} branch buffers under one trunk buffer")
gated = sum(1 for inst in block.getInsts() if inst.getName().startswith("clkgated_"))
print(f"clock split: {len(gate_lines)} leaf gates, {gated} buffers in the trees below them")

edge_buffers = 0
for (where, clock_root), sinks in sorted(rows_groups.items()):
    sinks.sort(key=iterm_name)
    parents = {}
    for iterm in sinks:
        driver = [other for other in iterm.getNet().getITerms() if other.isOutputSignal()][0].getInst()
        parent = driver.findITerm("A").getNet()
        parents[parent.getName()] = parents.get(parent.getName(), 0) + 1
    source = block.findNet(max(sorted(parents), key=parents.get))
    # fed from higher up the tree, so that the longer wire along the row costs no latency
    for level in range(edge_levels):
        drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
            break
        above = drivers[0].getInst().findITerm("A").getNet()
        if above is None or input_count(above) >= max_fanout:
            break
        source = above
    leaves = []
    for group in chunks(sinks):
        inst, net = new_buffer(leaf_master, "clkedge", mean([p for p, _ in group]))
        for _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        leaves.append(inst)
    axis = 0 if where in ("north", "south") else 1
    leaves.sort(key=lambda inst: (centre(inst)[axis], inst.getName()))
    zones, zone_leaves = [], []
    for inst in leaves:
        if zone_leaves and (len(zone_leaves) == max_fanout
                            or centre(inst)[axis] - centre(zone_leaves[0])[axis] > edge_zone_span):
            zones.append(zone_leaves)
            zone_leaves = []
        zone_leaves.append(inst)
    zones.append(zone_leaves)
    for zone_leaves in zones:
        zone, zone_net = new_buffer(zone_master, "clkedge", mean([centre(inst) for inst in zone_leaves]))
        zone.findITerm("A").connect(feed(source, centre(zone)))
        for inst in zone_leaves:
            inst.findITerm("A").connect(zone_net)
    edge_buffers += len(leaves) + len(zones)
    print(f"clock split: {len(sinks)} edge-row registers on the {where} side ({clock_root}), {len(leaves)} leaves, {len(zones)} row buffers")
print(f"clock split: {edge_buffers} buffers for the edge rows, {repeaters['count']} repeaters on their feeds")

# Registers that launch the latest paths of the chip get a leaf of their own, fed CTS_EARLY_LEVELS
# above their former leaf, so that they are clocked with the tree's earlier registers. On run
# route-au the framer's take_pin registers sat on a leaf 0.2 ns after most of the frame branch
# and their paths to fetch_buffer missed setup by 0.249 ns; their own inputs had 0.75 ns.
early_levels = int(os.environ["CTS_EARLY_LEVELS"])
early = sorted((inst for inst in block.getInsts()
                if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in os.environ["CTS_EARLY_REGISTERS"].split())),
               key=inst_name)
early_groups = {}
for inst in early:
    clock = inst.findITerm("CLK")
    drivers = [iterm for iterm in clock.getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
        raise SystemExit(f"clock split: {inst.getName()} is not on a buffered leaf")
    source = drivers[0].getInst().findITerm("A").getNet()
    for level in range(early_levels - 1):
        above = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
        if len(above) != 1 or above[0].getInst().getMaster().getName() not in tree_masters:
            break
        source = above[0].getInst().findITerm("A").getNet()
    early_groups.setdefault(source.getName(), []).append(clock)
for source_name, clocks in sorted(early_groups.items()):
    source = block.findNet(source_name)
    for group in halves(clocks, point, iterm_name):
        if input_count(source) >= max_fanout:
            raise SystemExit(f"clock split: no room on {source_name} for a leaf of early registers")
        inst, net = new_buffer(leaf_master, "clkearly", mean([point(iterm) for iterm in group]))
        inst.findITerm("A").connect(source)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
print(f"clock split: {len(early)} registers on leaves of their own, fed from "
      f"{', '.join(sorted(early_groups))}")

# leaf drivers left without loads go
for inst in list(block.getInsts()):
    if inst.getMaster().getName() in tree_masters and inst.findITerm("X") is not None:
        net = inst.findITerm("X").getNet()
        if net is not None and input_count(net) == 0:
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(net)

# Leaf nets whose registers lie across a macro from their driver, or far from it, get a branch
# of their own there. On run route-n such leaves reached the probe capture flops at the pad
# ring round the macro rows, over 3 mm of wire, with 1.27 ns of slew at the typical corner.
split_nets = 0
split_buffers = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() != "CLOCK":
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
        continue
    driver = drivers[0].getInst()
    origin = centre(driver)
    sinks = sorted((iterm for iterm in net.getITerms() if iterm.isInputSignal()
                    and iterm.getInst().getMaster().getName() not in tree_masters), key=iterm_name)
    far = [iterm for iterm in sinks if apart(origin, point(iterm))
           or abs(point(iterm)[0] - origin[0]) + abs(point(iterm)[1] - origin[1]) > max_reach]
    if not far:
        continue
    split_nets += 1
    while far:
        seed = point(far[0])
        group = [iterm for iterm in far if not apart(seed, point(iterm))]
        far = [iterm for iterm in far if iterm not in group]
        split_buffers += branch(group, driver, net, "clksplit")
print(f"clock split: {split_nets} leaf nets reached across a macro or far, {split_buffers} buffers added there")

odb.write_db(db, f"{flow_dir}/cts_split.odb")
