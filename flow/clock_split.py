import fnmatch
import heapq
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
        inst, net = new_buffer(leaf_master, prefix, outside_macros(mean([p for p, _ in group])))
        inst.findITerm("A").connect(feed(source, centre(inst)))
        for _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        return 1
    leaves = []
    for group in groups:
        inst, net = new_buffer(leaf_master, prefix, outside_macros(mean([p for p, _ in group])))
        for _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        leaves.append(inst)
    zone, zone_net = new_buffer(zone_master, prefix, outside_macros(mean([centre(inst) for inst in leaves])))
    zone.findITerm("A").connect(feed(source, centre(zone)))
    for inst in leaves:
        inst.findITerm("A").connect(feed(zone_net, centre(inst)))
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
# insertion limit of 3.5. Such a feed gets a CTS_ROOT_BUFFER every CTS_EDGE_REPEAT um along its
# path outside the macros.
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


# Feed paths run over a grid of CTS_FEED_GRID um in which every point over a macro is closed,
# by the shortest way with few turns, so that a feed never crosses a macro row. The halos stay
# open, since they keep out cells but not wires: with them closed, the feed from the frame
# gate's root buffer at the north edge missed the 23 um gap between the lane 0 even state
# macro and its epoch store and ran round the epoch store's far end, seven repeaters long.
grid_step = float(os.environ["CTS_FEED_GRID"]) * dbu
grid_columns = int((core.xMax() - core.xMin()) // grid_step) + 1
grid_rows = int((core.yMax() - core.yMin()) // grid_step) + 1
closed = set()
for column in range(grid_columns):
    for row in range(grid_rows):
        x, y = core.xMin() + column * grid_step, core.yMin() + row * grid_step
        if any(wall.xMin() <= x <= wall.xMax() and wall.yMin() <= y <= wall.yMax() for wall in walls):
            closed.add((column, row))


def cell_of(p):
    column = min(max(int(round((p[0] - core.xMin()) / grid_step)), 0), grid_columns - 1)
    row = min(max(int(round((p[1] - core.yMin()) / grid_step)), 0), grid_rows - 1)
    return column, row


def path(start, target):
    first, last = cell_of(start), cell_of(target)
    turn = 5
    steps = ((1, 0), (-1, 0), (0, 1), (0, -1))
    queue = [(0, first, -1)]
    cost = {(first, -1): 0}
    before = {}
    found = None
    while queue:
        here_cost, here, way = heapq.heappop(queue)
        if here == last:
            found = (here, way)
            break
        if cost.get((here, way), None) != here_cost:
            continue
        for index, (dx, dy) in enumerate(steps):
            there = (here[0] + dx, here[1] + dy)
            if not (0 <= there[0] < grid_columns and 0 <= there[1] < grid_rows):
                continue
            if there in closed and there != last:
                continue
            there_cost = here_cost + 1 + (turn if way not in (-1, index) else 0)
            if there_cost < cost.get((there, index), there_cost + 1):
                cost[(there, index)] = there_cost
                before[(there, index)] = (here, way)
                heapq.heappush(queue, (there_cost, there, index))
    if found is None:
        raise SystemExit(f"clock split: no feed path from {start} to {target} outside the macros")
    cells = [found[0]]
    state = found
    while state in before:
        state = before[state]
        cells.append(state[0])
    cells.reverse()
    points = [start] + [(core.xMin() + c * grid_step, core.yMin() + r * grid_step) for c, r in cells[1:-1]] + [target]
    return points


def path_length(points):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))


def along_path(points, distance):
    for a, b in zip(points, points[1:]):
        piece = abs(b[0] - a[0]) + abs(b[1] - a[1])
        if distance <= piece and piece > 0:
            fraction = distance / piece
            return a[0] + (b[0] - a[0]) * fraction, a[1] + (b[1] - a[1]) * fraction
        distance -= piece
    return points[-1]


def feed(source, target):
    drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return source
    points = path(centre(drivers[0].getInst()), target)
    length = path_length(points)
    stages = int(length // repeat_step)
    net = source
    for index in range(1, stages + 1):
        inst, out = new_buffer(zone_master, "clkrepeat", outside_macros(along_path(points, index * length / (stages + 1))))
        inst.findITerm("A").connect(net)
        net = out
        repeaters["count"] += 1
    return net


# The bands between the macro rows, as flow/cts.tcl draws them
rows = []
for low, high in sorted((wall.yMin(), wall.yMax()) for wall in walls):
    if rows and low - rows[-1][1] < float(os.environ["CTS_BAND_GAP"]) * dbu:
        rows[-1][1] = max(rows[-1][1], high)
    else:
        rows.append([low, high])
band_edges = [(low + high) // 2 for low, high in rows]


def band(p):
    return sum(1 for edge in band_edges if p[1] >= edge)


# Each clock net's band buffers (flow/cts.tcl) hang on a hub buffer amid them, and each is fed
# from the hub along its own path round the macro rows, with repeaters. The builder's buffers
# between the net and its band buffers are left without loads and go below.
band_sources = {}
for line in open(f"{flow_dir}/cts_bands.txt"):
    name, source_name, _, _ = line.split()
    band_sources.setdefault(source_name, []).append(block.findInst(name))
for source_name, buffers in sorted(band_sources.items()):
    source = block.findNet(source_name)
    if source is None or any(buffer is None for buffer in buffers):
        raise SystemExit(f"clock split: band buffers of {source_name} missing")
    buffers.sort(key=lambda inst: (centre(inst), inst.getName()))
    hub, hub_net = new_buffer(zone_master, "clkhub", outside_macros(mean([centre(inst) for inst in buffers])))
    hub.findITerm("A").connect(feed(source, centre(hub)))
    for buffer in buffers:
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(feed(hub_net, centre(buffer)))
print(f"clock split: {sum(len(buffers) for buffers in band_sources.values())} band buffers of "
      f"{len(band_sources)} clock nets fed from hubs, {repeaters['count']} repeaters, band edges at "
      f"{', '.join(f'{edge / dbu:.0f}' for edge in band_edges)} um")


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
# branch buffers, and leaf buffers over at most max_fanout registers each. Registers in more
# than one band get a tree in each band under a band buffer, and the gate stands in the band
# that holds most of them. The gates then hang on a branch of their own from the net that fed
# them: a trunk buffer amid the branch buffers, fed through repeaters, and a branch buffer over
# at most max_fanout gates of one band. A wire that leaves its band is fed round the rows.
gate_master = db.findMaster(os.environ["CTS_GATE_BUFFER"])
gate_lines = [line.split() for line in open(f"{flow_dir}/cts_leaf_gates.txt")]
gate_sources = {}


def by_band(items, where):
    groups = {}
    for item in items:
        groups.setdefault(band(where(item)), []).append(item)
    return [groups[key] for key in sorted(groups)]


def narrow(leaves, prefix):
    while len(leaves) > max_fanout:
        branches = []
        for group in halves(leaves, centre, inst_name):
            inst, net = new_buffer(gate_master, prefix, outside_macros(mean([centre(leaf) for leaf in group])))
            for leaf in group:
                leaf.findITerm("A").connect(feed(net, centre(leaf)))
            branches.append(inst)
        leaves = branches
    return leaves


for gate_name, source_name in gate_lines:
    gate = block.findInst(gate_name)
    output = gate.findITerm("GCLK").getNet()
    sinks = sorted((iterm for iterm in output.getITerms() if iterm.isInputSignal()), key=iterm_name)
    if not sinks:
        raise SystemExit(f"clock split: leaf gate {gate_name} drives no register")
    bands = by_band(sinks, point)
    main = max(bands, key=len)
    tops = []
    for members in bands:
        # leaves no wider than the split's reach, so that the split below leaves them as they are
        leaves = []
        for group in halves(members, point, iterm_name, max_reach):
            inst, net = new_buffer(leaf_master, "clkgated", mean([point(iterm) for iterm in group]))
            for iterm in group:
                iterm.disconnect()
                iterm.connect(net)
            leaves.append(inst)
        leaves = narrow(leaves, "clkgated")
        if len(bands) > 1:
            inst, net = new_buffer(gate_master, "clkgated", outside_macros(mean([centre(leaf) for leaf in leaves])))
            for leaf in leaves:
                leaf.findITerm("A").connect(feed(net, centre(leaf)))
            leaves = [inst]
        tops.append(leaves)
    middle = outside_macros(mean([point(iterm) for iterm in main]))
    gate.setLocation(int(middle[0]), int(middle[1]))
    root, root_net = new_buffer(gate_master, "clkgated", middle)
    root.findITerm("A").connect(output)
    for leaves in tops:
        for inst in leaves:
            inst.findITerm("A").connect(feed(root_net, centre(inst)))
    gate_sources.setdefault(source_name, []).append(gate)

for source_name, gates in sorted(gate_sources.items()):
    source = block.findNet(source_name)
    if source is None:
        raise SystemExit(f"clock split: no net {source_name} to feed the leaf gates")
    branches = []
    for members in by_band(gates, centre):
        for group in halves(members, centre, inst_name, max_reach):
            inst, net = new_buffer(gate_master, "clkgatetrunk", outside_macros(mean([centre(gate) for gate in group])))
            for gate in group:
                gate.findITerm("CLK").connect(net)
            branches.append(inst)
    branches = narrow(branches, "clkgatetrunk")
    trunk, trunk_net = new_buffer(gate_master, "clkgatetrunk", outside_macros(mean([centre(member) for member in branches])))
    for member in branches:
        member.findITerm("A").connect(feed(trunk_net, centre(member)))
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

# Tree buffers left without loads go, and then the buffers that fed only them. The builder's
# dummy loads (clkload) count as none.
def real_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not iterm.getInst().getName().startswith("clkload")]


def remove_idle():
    removed = 0
    while True:
        idle = [inst for inst in sorted(block.getInsts(), key=inst_name)
                if inst.getMaster().getName() in tree_masters and not inst.isDoNotTouch()
                and inst.findITerm("A").getNet() is not None and inst.findITerm("A").getNet().getSigType() == "CLOCK"
                and (inst.findITerm("X").getNet() is None or not real_loads(inst.findITerm("X").getNet()))]
        if not idle:
            return removed
        for inst in idle:
            net = inst.findITerm("X").getNet()
            odb.dbInst_destroy(inst)
            if net is not None:
                for iterm in sorted(net.getITerms(), key=iterm_name):
                    if iterm.isInputSignal():
                        odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(net)
        removed += len(idle)


removed = remove_idle()
print(f"clock split: {removed} tree buffers without loads removed")

# Tree buffers across a macro row from their driver, at any level, are fed round the row's end
# with repeaters.
refed = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() != "CLOCK":
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
        continue
    origin = centre(drivers[0].getInst())
    loads = sorted((iterm for iterm in net.getITerms() if iterm.isInputSignal()
                    and iterm.getInst().getMaster().getName() in tree_masters), key=iterm_name)
    for iterm in loads:
        if apart(origin, centre(iterm.getInst())):
            iterm.disconnect()
            iterm.connect(feed(net, centre(iterm.getInst())))
            refed += 1
print(f"clock split: {refed} tree buffers across a macro row from their driver fed round it")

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
print(f"clock split: {remove_idle()} tree buffers left without loads by the split removed")

odb.write_db(db, f"{flow_dir}/cts_split.odb")
