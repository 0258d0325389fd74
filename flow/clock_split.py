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
# with the trees grown per region, the edge rows are sinks of their region's tree (CTS_EDGE_ROWS 0)
for inst in (block.getInsts() if os.environ["CTS_EDGE_ROWS"] == "1" else []):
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
# A path keeps CTS_FEED_MARGIN um off every macro, since the global router's cells over a
# macro's edge have no room left: feeds along the rows' edges overflowed there on run route-ax.
grid_step = float(os.environ["CTS_FEED_GRID"]) * dbu
feed_margin = float(os.environ["CTS_FEED_MARGIN"]) * dbu
grid_columns = int((core.xMax() - core.xMin()) // grid_step) + 1
grid_rows = int((core.yMax() - core.yMin()) // grid_step) + 1
closed = set()
for column in range(grid_columns):
    for row in range(grid_rows):
        x, y = core.xMin() + column * grid_step, core.yMin() + row * grid_step
        if any(wall.xMin() - feed_margin <= x <= wall.xMax() + feed_margin
               and wall.yMin() - feed_margin <= y <= wall.yMax() + feed_margin for wall in walls):
            closed.add((column, row))


def cell_of(p):
    column = min(max(int(round((p[0] - core.xMin()) / grid_step)), 0), grid_columns - 1)
    row = min(max(int(round((p[1] - core.yMin()) / grid_step)), 0), grid_rows - 1)
    return column, row


# the nearest open grid point to a point that lies over a macro or its margin
def open_cell_of(p):
    here = cell_of(p)
    if here not in closed:
        return here
    for ring in range(1, max(grid_columns, grid_rows)):
        found = [(here[0] + dx, here[1] + dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                 if max(abs(dx), abs(dy)) == ring and (here[0] + dx, here[1] + dy) not in closed
                 and 0 <= here[0] + dx < grid_columns and 0 <= here[1] + dy < grid_rows]
        if found:
            return min(found, key=lambda cell: (abs(cell[0] - here[0]) + abs(cell[1] - here[1]), cell))
    raise SystemExit(f"clock split: no open grid point near {p}")


def path(start, target):
    first, last = open_cell_of(start), open_cell_of(target)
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
    points = [start] + [(core.xMin() + c * grid_step, core.yMin() + r * grid_step) for c, r in cells] + [target]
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


# The point of a path nearest the given distance along it that no macro's halo covers, so that
# a repeater stays on its path: moved off the path to the nearest free point instead, repeaters
# in the slits of the double macro rows went to the next channel and their wires ran to and fro
# between the two.
def free_along_path(points, distance, length):
    step = 5 * dbu
    for offset in range(0, int(length) + step, step):
        for along in (distance + offset, distance - offset):
            if 0 < along < length:
                p = along_path(points, along)
                if not in_macro(p):
                    return p
    return outside_macros(along_path(points, distance))


def feed(source, target):
    drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return source
    points = path(centre(drivers[0].getInst()), target)
    length = path_length(points)
    stages = int(length // repeat_step)
    net = source
    for index in range(1, stages + 1):
        inst, out = new_buffer(zone_master, "clkrepeat", free_along_path(points, index * length / (stages + 1), length))
        inst.findITerm("A").connect(net)
        net = out
        repeaters["count"] += 1
    return net


# The regions between and beside the macro rows, as flow/cts.tcl draws them: the box that holds
# a point, or the nearest box
regions = []
for item in os.environ["CTS_REGIONS"].split():
    name, x0, y0, x1, y1 = item.split(":")
    regions.append((name, *(round(float(value) * dbu) for value in (x0, y0, x1, y1))))


def region(p):
    def distance(box):
        _, x0, y0, x1, y1 = box
        return max(x0 - p[0], 0, p[0] - x1) + max(y0 - p[1], 0, p[1] - y1)
    return min(regions, key=lambda box: (distance(box), box[0]))[0]


def clamp(p, name):
    _, x0, y0, x1, y1 = [box for box in regions if box[0] == name][0]
    return min(max(p[0], x0), x1), min(max(p[1], y0), y1)


# Each clock net's region buffers (flow/cts.tcl) hang on a hub buffer in the hub region
# (CTS_HUB_REGION, the east column, which every other region meets), at the point of it nearest
# the buffers' middle, and each is fed from the hub along its own path, with repeaters. The
# builder's buffers between the net and its region buffers are left without loads and go below.
hub_region = os.environ["CTS_HUB_REGION"]
region_sources = {}
for line in open(f"{flow_dir}/cts_regions.txt"):
    name, source_name, _, _ = line.split()
    region_sources.setdefault(source_name, []).append(block.findInst(name))
hubs = {}
groups = []
for source_name, buffers in sorted(region_sources.items()):
    source = block.findNet(source_name)
    if source is None or any(buffer is None for buffer in buffers):
        raise SystemExit(f"clock split: region buffers of {source_name} missing")
    buffers.sort(key=lambda inst: (centre(inst), inst.getName()))
    hub, hub_net = new_buffer(zone_master, "clkhub", outside_macros(clamp(mean([centre(inst) for inst in buffers]), hub_region)))
    hub.findITerm("A").connect(feed(source, centre(hub)))
    hubs[source_name] = hub_net
    for buffer in buffers:
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(feed(hub_net, centre(buffer)))
        groups.append((buffer.getName(), source_name, "region"))
    # The net's other loads but pads and root gates (the FIFO's clock multiplexer) get a feed
    # of their own from the net's driver. Left on the net, the multiplexer 700 um from the
    # out_clk pad loaded the pad with 0.26 pF, and the forwarded clock, which leaves through a
    # pad on the same net, came late; behind the hub and the serial tree's late chain
    # (flow/cts_repair.tcl), the FIFO's read side came at 4.433 ns, over the 3.5 ns limit.
    # A placement repair buffer left on the net without loads (wire17049 on run route-ba, 660 um
    # from the out_clk pad) goes.
    for iterm in sorted(source.getITerms(), key=iterm_name):
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName() in tree_masters and not inst.getName().startswith("clk") \
                and (inst.findITerm("X").getNet() is None
                     or not [load for load in inst.findITerm("X").getNet().getITerms() if load.isInputSignal()]):
            output = inst.findITerm("X").getNet()
            print(f"clock split: {inst.getName()} on {source_name} drove nothing and goes")
            odb.dbInst_destroy(inst)
            if output is not None:
                odb.dbNet_destroy(output)
    for iterm in sorted(source.getITerms(), key=iterm_name):
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName().startswith("clk") or inst.getMaster().isPad() \
                or any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in os.environ["CTS_ROOT_GATES"].split()):
            continue
        iterm.disconnect()
        iterm.connect(feed(source, point(iterm)))
        print(f"clock split: {iterm_name(iterm)} fed from {source_name} along a path")
print(f"clock split: {sum(len(buffers) for buffers in region_sources.values())} region buffers of "
      f"{len(region_sources)} clock nets fed from hubs, {repeaters['count']} repeaters")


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


# A tree below each leaf gate: the gate and a root buffer amid its registers, branch buffers,
# and leaf buffers over at most max_fanout registers each. Registers in more than one region get
# a tree in each region under a buffer of their own, and the gate stands amid those buffers in the
# region that holds most of its registers. The gates then hang on a branch of their own from the
# hub of the net that fed them: a trunk buffer in the hub region, fed through repeaters, and a
# branch buffer over at most max_fanout gates of one region. Every wire above the leaves follows
# a path that keeps off the macros.
gate_master = db.findMaster(os.environ["CTS_GATE_BUFFER"])
gate_lines = [line.split() for line in open(f"{flow_dir}/cts_leaf_gates.txt")]
gate_sources = {}


def by_region(items, where):
    groups = {}
    for item in items:
        groups.setdefault(region(where(item)), []).append(item)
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
    parts = by_region(sinks, point)
    main = max(parts, key=len)
    tops = []
    for members in parts:
        # leaves no wider than the split's reach, so that the split below leaves them as they are
        leaves = []
        for group in halves(members, point, iterm_name, max_reach):
            inst, net = new_buffer(leaf_master, "clkgated", outside_macros(mean([point(iterm) for iterm in group])))
            for iterm in group:
                iterm.disconnect()
                iterm.connect(net)
            leaves.append(inst)
        leaves = narrow(leaves, "clkgated")
        if len(parts) > 1:
            inst, net = new_buffer(gate_master, "clkgated", outside_macros(mean([centre(leaf) for leaf in leaves])))
            for leaf in leaves:
                leaf.findITerm("A").connect(feed(net, centre(leaf)))
            leaves = [inst]
        tops.append(leaves)
    # the gate amid its regions' top buffers, inside the region that holds most of its registers
    middle = outside_macros(clamp(mean([centre(inst) for leaves in tops for inst in leaves]), region(mean([point(iterm) for iterm in main]))))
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
    for members in by_region(gates, centre):
        for group in halves(members, centre, inst_name, max_reach):
            inst, net = new_buffer(gate_master, "clkgatetrunk", outside_macros(mean([centre(gate) for gate in group])))
            for gate in group:
                gate.findITerm("CLK").connect(net)
            branches.append(inst)
    branches = narrow(branches, "clkgatetrunk")
    trunk, trunk_net = new_buffer(gate_master, "clkgatetrunk",
                                  outside_macros(clamp(mean([centre(member) for member in branches]), hub_region)))
    for member in branches:
        member.findITerm("A").connect(feed(trunk_net, centre(member)))
    # from the hub of the gates' clock net where it has one
    trunk.findITerm("A").connect(feed(hubs.get(source_name, source), centre(trunk)))
    groups.append((trunk.getName(), source_name, "gates"))
    print(f"clock split: {len(gates)} leaf gates on {source_name}, {len(branches)} branch buffers under one trunk buffer")
gated = sum(1 for inst in block.getInsts() if inst.getName().startswith("clkgated_"))
print(f"clock split: {len(gate_lines)} leaf gates, {gated} buffers in the trees below them")

hub_nets = {net.getName() for net in hubs.values()}
hub_sources = {net.getName(): source_name for source_name, net in hubs.items()}


def hub_above(net):
    for level in range(64):
        if net.getName() in hub_nets:
            return net
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


edge_buffers = 0
edge_hubs = {}
for (where, clock_root), sinks in sorted(rows_groups.items()):
    sinks.sort(key=iterm_name)
    parents = {}
    for iterm in sinks:
        driver = [other for other in iterm.getNet().getITerms() if other.isOutputSignal()][0].getInst()
        parent = driver.findITerm("A").getNet()
        parents[parent.getName()] = parents.get(parent.getName(), 0) + 1
    source = block.findNet(max(sorted(parents), key=parents.get))
    # fed from the hub of their clock net where it has one, ahead of the balancing chains
    # (flow/clock_balance.tcl), since the edge rows hold the port registers, whose input hold
    # and output setup want their clock early
    hub = hub_above(source)
    for level in range(0 if hub is not None else edge_levels):
        drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in tree_masters:
            break
        above = drivers[0].getInst().findITerm("A").getNet()
        if above is None or input_count(above) >= max_fanout:
            break
        source = above
    if hub is not None:
        # one buffer beside the hub for all the edge rows of its net, so that the hub keeps
        # within the fanout limit
        if hub.getName() not in edge_hubs:
            hub_driver = [iterm for iterm in hub.getITerms() if iterm.isOutputSignal()][0].getInst()
            inst, net = new_buffer(zone_master, "clkedgehub", centre(hub_driver))
            inst.findITerm("A").connect(hub)
            edge_hubs[hub.getName()] = net
        source = edge_hubs[hub.getName()]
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
        if hub is not None:
            # balanced with the rest of its clock net's registers (flow/clock_balance.tcl)
            groups.append((zone.getName(), hub_sources[hub.getName()], "edge"))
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

# the groups that flow/clock_balance.tcl balances: region buffers and gate trunks still in use
# (a region whose registers all went to the edge rows' branches has lost its buffer)
with open(f"{flow_dir}/cts_groups.txt", "w") as groups_file:
    for name, source_name, kind in groups:
        if block.findInst(name) is not None:
            groups_file.write(f"{name} {source_name} {kind}\n")
odb.write_db(db, f"{flow_dir}/cts_split.odb")
