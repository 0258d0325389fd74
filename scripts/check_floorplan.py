import os
import re
import sys

import odb

placed_path = sys.argv[1]
floorplan_path = os.path.join(os.path.dirname(placed_path), "floorplan.odb")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check: setting {name} missing, run through make")
    return value


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


db, block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def area(inst):
    return um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())


def centre(box):
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def bounds(shape, margin=0):
    return shape.xMin() - margin, shape.yMin() - margin, shape.xMax() + margin, shape.yMax() + margin


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")}

# utilization at the floorplan
floorplan_db, floorplan = load(floorplan_path)
floorplan_core = floorplan.getCoreArea()
used = sum(area(inst) for inst in floorplan.getInsts() if inst.getMaster().isCore() or inst.getMaster().isBlock())
utilization = used / (um(floorplan_core.dx()) * um(floorplan_core.dy()))
target = float(setting("FLOORPLAN_UTILIZATION"))
print(f"utilization at the floorplan {100 * utilization:.1f} %, core {um(core.dx()):.1f} x {um(core.dy()):.1f} um, "
      f"die {um(block.getDieArea().dx()):.1f} um")
side = float(setting("FLOORPLAN_CORE_SIDE"))
if abs(um(floorplan_core.dx()) - side) > 1 or abs(um(floorplan_core.dy()) - side) > 1:
    fail(f"core {um(floorplan_core.dx()):.2f} x {um(floorplan_core.dy()):.2f} um is not the frozen {side:g} um outline")
if utilization < target - 0.02:
    fail(f"utilization at the floorplan {100 * utilization:.1f} % lies below the starting {100 * target:.0f} %")
placed_used = sum(area(inst) for inst in block.getInsts() if inst.getMaster().isCore() or inst.getMaster().isBlock())
print(f"utilization after placement {100 * placed_used / (um(core.dx()) * um(core.dy())):.1f} %")
die = block.getDieArea()
if die.dx() != die.dy():
    fail("die is not square")

# macros: orientation, inside the core clear of the north and south edge rows, halos kept
halo = float(setting("MACRO_HALO"))
edge_rows = float(setting("FLOORPLAN_EDGE_ROWS"))
if len(macros) != 8:
    fail(f"{len(macros)} macros, 8 expected")
keepouts = []
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"macro {name} in {inst.getOrient()}, only R0 and MX keep the supply pins upright")
    if not inst.isFixed():
        fail(f"macro {name} is not fixed")
    keepout = bounds(box, int(halo * dbu))
    keepouts.append((name, keepout))
    if not inside(bounds(box), bounds(core)):
        fail(f"macro {name} leaves the core")
    if um(box.yMin() - core.yMin()) < edge_rows + halo or um(core.yMax() - box.yMax()) < edge_rows + halo:
        fail(f"macro {name} or its halo lies in the north or south edge rows")
    found = inst.getHalo()
    if found is None or min(found.xMin(), found.yMin(), found.xMax(), found.yMax()) < halo * dbu:
        fail(f"macro {name} has no halo of {halo:g} um")
for first_name, first in keepouts:
    for second in macros:
        if second.getName() != first_name and overlaps(first, bounds(second.getBBox())):
            fail(f"macro {second.getName()} lies in the halo of {first_name}")

# channels between pin edges facing each other
for upper in macros:
    for lower in macros:
        a, b = upper.getBBox(), lower.getBBox()
        if a.yMin() >= b.yMax() and a.xMin() < b.xMax() and b.xMin() < a.xMax() \
                and upper.getOrient() == "R0" and lower.getOrient() == "MX" and um(a.yMin() - b.yMax()) < 100:
            fail(f"pin edges of {upper.getName()} and {lower.getName()} face across {um(a.yMin() - b.yMax()):.1f} um")

# keep-outs: no cell or row inside a halo
for inst in block.getInsts():
    if inst.getMaster().isCore():
        cell = bounds(inst.getBBox())
        for name, keepout in keepouts:
            if overlaps(cell, keepout):
                fail(f"cell {inst.getName()} inside the halo of {name}")
for row in block.getRows():
    for name, keepout in keepouts:
        if overlaps(bounds(row.getBBox()), keepout):
            fail(f"row {row.getName()} runs inside the halo of {name}")

# pad ring: sides, order and orientation, corners, fillers beside supply pads, bond pads
orients = {"north": "R180", "south": "R0", "west": "R270", "east": "R90"}
supplies = ("VDD", "VSS", "IOVDD", "IOVSS")
ring = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() in ("PAD", "PAD_SPACER")
               or inst.getMaster().getName().startswith("sg13g2_IOPad")), key=lambda inst: inst.getName())
for side, orient in orients.items():
    members = [inst for inst in ring if inst.getOrient() == orient and inst.getMaster().getName() != "sg13g2_Corner"]
    horizontal = side in ("north", "south")
    members.sort(key=lambda inst: inst.getBBox().xMin() if horizontal else -inst.getBBox().yMin())
    names = []
    for inst in members:
        if inst.getName() not in pads:
            continue
        if inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            names.append(inst.getName().split("_")[2].upper())
        else:
            names.append(inst.findITerm("pad").getNet().getBTerms()[0].getName())
    expected = setting(f"FLOORPLAN_PADS_{side.upper()}").split()
    if names != expected:
        fail(f"{side} pads are {' '.join(names)}, the pad table has {' '.join(expected)}")
    for index, inst in enumerate(members):
        if inst.getName() in pads and inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss",
                                                                     "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            neighbours = members[max(index - 1, 0):index] + members[index + 1:index + 2]
            if len(neighbours) < 2 or any(not neighbour.getMaster().getName().startswith("sg13g2_Filler")
                                          for neighbour in neighbours):
                fail(f"supply pad {inst.getName()} has no I/O filler on both sides")
corners = [inst for inst in ring if inst.getMaster().getName() == "sg13g2_Corner"]
if len(corners) != 4:
    fail(f"{len(corners)} pad ring corners, 4 expected")
if len(pads) != 64:
    fail(f"{len(pads)} pads, 64 expected")
bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
for name, inst in pads.items():
    if not any(overlaps(bounds(bond.getBBox()), bounds(inst.getBBox(), 1))
               for bond in bond_pads):
        fail(f"pad {name} has no bond pad")


# scan chains, traced through buffers
def loads(net, seen=None):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf") and iterm.getMTerm().getName() == "A" \
                and not re.search(setting("SCAN_OUT_TAP"), inst.getName()):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found += loads(output)
        else:
            found.append(iterm)
    return found


def pad_output(port):
    bterm = block.findBTerm(port)
    for iterm in bterm.getNet().getITerms():
        pin = iterm.getInst().findITerm("p2c")
        if pin is not None:
            return pin.getNet()
    return None


# clock port of a net, through gates, buffers and the functional input of a clock mux
clock_ports = {}


def net_clock(net):
    if net.getName() not in clock_ports:
        port = None
        source = net.getFirstOutput()
        if source is not None:
            cell = source.getInst()
            master = cell.getMaster().getName()
            pin = {"sg13g2_slgcp_1": "CLK"}.get(master, "A0" if master.startswith("sg13g2_mux2") else "A")
            if master.startswith("sg13g2_IOPad"):
                port = cell.findITerm("pad").getNet().getBTerms()[0].getName()
            elif cell.findITerm(pin) is not None and cell.findITerm(pin).getNet() is not None:
                port = net_clock(cell.findITerm(pin).getNet())
        clock_ports[net.getName()] = port
    return clock_ports[net.getName()]


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    return None if net is None else net_clock(net)


first_stages = [line.split()[1] + ".stage1" for line in open(os.path.join(os.path.dirname(placed_path),
                                                                          "synth_scopes.txt"))
                if line.startswith("cdr_sync2 ")]
scan_masters = {pair.split(":")[1] for pair in setting("SCAN_FLOPS").split()}
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}
chain_clocks = setting("SCAN_CHAIN_CLOCKS").split()
enable = pad_output(setting("SCAN_ENABLE"))
enabled = {iterm.getInst().getName() for iterm in loads(enable) if iterm.getMTerm().getName() == "SCE"}
for name in sorted(scan_flops - enabled)[:10]:
    fail(f"scan flop {name} has no scan enable from {setting('SCAN_ENABLE')}")
stitched = set()
for index, clock in enumerate(chain_clocks):
    net = pad_output(f"{setting('SCAN_IN_PORT')}[{index}]")
    chain = []
    end = None
    while net is not None and len(chain) <= len(scan_flops):
        following = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
        taps = [iterm for iterm in loads(net) if re.search(setting("SCAN_OUT_TAP") + r"\d+\.", iterm.getInst().getName())]
        if len(following) + len(taps) != 1:
            fail(f"chain {index} forks or stops after {len(chain)} flops")
            break
        if taps:
            end = taps[0].getInst().getName()
            break
        inst = following[0].getInst()
        chain.append(inst)
        net = inst.findITerm("Q").getNet()
    stitched.update(inst.getName() for inst in chain)
    expected_tap = f"{setting('SCAN_OUT_TAP')}{index}."
    if end is None or expected_tap not in end:
        fail(f"chain {index} does not end at its scan-out tap {expected_tap}")
    if chain and any(plain(chain[-1].getName()).startswith(prefix) for prefix in first_stages):
        fail(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
    clocks = {clock_port(inst) for inst in chain}
    if clocks != {clock}:
        fail(f"chain {index} is clocked from {' '.join(sorted(str(c) for c in clocks))}, not {clock} alone")
    print(f"chain {index}: {len(chain)} flops on {clock}, scan-in {setting('SCAN_IN_PORT')}[{index}], "
          f"scan-out {end}")
for name in sorted(scan_flops - stitched)[:10]:
    fail(f"scan flop {name} is in no chain")
for inst in block.getInsts():
    if inst.getName() in scan_flops and any(plain(inst.getName()).startswith(prefix) for prefix in first_stages):
        fail(f"synchronizer first stage {inst.getName()} is a scan flop")

# routing layers
top = setting("PLACE_ROUTING_LAYERS").split("-")[-1]
if top != "Metal5":
    fail(f"signal routing reaches {top}, the limit is Metal5")
tech = db.getTech()
limit = tech.findLayer("Metal5").getRoutingLevel()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getShapes():
            if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > limit:
                fail(f"net {net.getName()} routed above Metal5")
                break

# synchronizer first stages and root clock gates next to their pads
distance_limit = float(setting("CHECK_PAD_DISTANCE"))
measured = 0
for name, pad in sorted(pads.items()):
    pin = pad.findITerm("p2c")
    if pin is None or pin.getNet() is None:
        continue
    found, px, py = pin.getAvgXY()
    port = pad.findITerm("pad").getNet().getBTerms()[0].getName()
    for iterm in loads(pin.getNet()):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin_name = iterm.getMTerm().getName()
        if (port.startswith(setting("SCAN_IN_PORT") + "[") and pin_name == "D" and "dfrb" in master) \
                or (master == "sg13g2_slgcp_1" and pin_name == "CLK"):
            x, y = centre(inst.getBBox())
            distance = abs(x - um(px)) + abs(y - um(py))
            measured += 1
            if distance > distance_limit:
                fail(f"{inst.getName()} lies {distance:.0f} um from pad {name}, the limit is {distance_limit:g} um")
print(f"pad distance: {measured} synchronizer first stages and root clock gates measured")
if measured < 32 + 3:
    fail(f"only {measured} synchronizer first stages and root clock gates found at the pads")

# supplies: every pin on a net, every macro reached by the Metal5 grid
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} unconnected")
vias = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no {net_name} net")
        continue
    boxes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            via = (sbox.getTechVia() or sbox.getBlockVia()) if sbox.isVia() else None
            if via is not None and via.getName().lower().startswith("via4"):
                boxes.append(bounds(sbox))
    vias[net_name] = boxes
for inst in macros:
    box = inst.getBBox()
    for net_name, boxes in vias.items():
        if not any(overlaps(bounds(box), via) for via in boxes):
            fail(f"macro {inst.getName()} has no {net_name} via from Metal4 to Metal5")

# Signal nets with pins on both sides of a macro, each pin within the macro's width, must go
# round its end on Metal1 to Metal4: counted where that detour exceeds CHECK_DETOUR_UM beyond
# the net's own box. The plan routes the north and south pads' nets through the gaps in the
# band macros, so nets with a pin behind a band are counted apart; of the others at most
# CHECK_CROSSING_NETS may cross.
detour_limit = float(setting("CHECK_DETOUR_UM")) * dbu
macro_boxes = [inst.getBBox() for inst in macros]
band_top = max(box.yMax() for box in macro_boxes)
band_bottom = min(box.yMin() for box in macro_boxes)
crossing = []
through_gaps = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    worst = 0
    for box in macro_boxes:
        inside = [p for p in points if box.xMin() <= p[0] <= box.xMax()]
        above = [p for p in inside if p[1] >= box.yMax()]
        below = [p for p in inside if p[1] <= box.yMin()]
        if not above or not below:
            continue
        xs = [p[0] for p in points]
        east = box.xMax() - max(xs) if box.xMax() < core.xMax() - 10 * dbu else float("inf")
        west = min(xs) - box.xMin() if box.xMin() > core.xMin() + 10 * dbu else float("inf")
        worst = max(worst, 2 * min(east, west))
    if worst > detour_limit:
        if any(p[1] > band_top or p[1] < band_bottom for p in points):
            through_gaps += 1
        else:
            crossing.append((worst, net.getName()))
crossing.sort(reverse=True)
allowed = int(setting("CHECK_CROSSING_NETS"))
print(f"macro crossings: {through_gaps} nets of the band-edge rows through the band gaps; "
      f"{len(crossing)} other signal nets go round a macro's end, {allowed} allowed")
for worst, name in crossing[:10]:
    print(f"  {name}: {um(worst):.0f} um of detour")
if len(crossing) > allowed:
    fail(f"{len(crossing)} signal nets have pins on both sides of a macro, {allowed} allowed")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
