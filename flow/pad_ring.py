import os
import sys

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/floorplan_core.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"pad ring: no master {name}")
    return found


supplies = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}
pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")}


# pad of a port by its net, supply pads by name and side
def find_pad(name, side):
    if name in supplies:
        inst = pads.get(f"u_pad_{name.lower()}_{side[0]}")
    else:
        bterm = block.findBTerm(name)
        inst = None
        if bterm is not None:
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getName() in pads and iterm.getMTerm().getName() == "pad":
                    inst = iterm.getInst()
    if inst is None:
        sys.exit(f"pad ring: no pad for {name} on the {side} side")
    return inst


die = block.getDieArea()
die_size = die.xMax() / dbu
offset = float(os.environ["FLOORPLAN_SEAL"]) + float(os.environ["FLOORPLAN_BONDPAD"])
depth = float(os.environ["FLOORPLAN_PAD_DEPTH"])
bond = float(os.environ["FLOORPLAN_BONDPAD"])
corner = master("sg13g2_Corner")
bondpad = master("bondpad_70x70")
fillers = sorted((master(name) for name in os.environ["FLOORPLAN_IO_FILLERS"].split()),
                 key=lambda filler: -filler.getWidth())

# sides: orientation, and how a distance along the side and the pad's width give its lower-left corner
inner = offset + depth
sides = {
    "north": ("R180", lambda along, width: (along, die_size - inner)),
    "south": ("R0", lambda along, width: (along, offset)),
    "west": ("R270", lambda along, width: (offset, along)),
    "east": ("R90", lambda along, width: (die_size - inner, along)),
}
bond_offset = {
    "north": lambda x, y: (x + 5, y + depth),
    "south": lambda x, y: (x + 5, y - bond),
    "west": lambda x, y: (x - bond, y + 5),
    "east": lambda x, y: (x + depth, y + 5),
}


def place(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


def pad_pin_box(inst, layer):
    for mpin in inst.getMaster().findMTerm("pad").getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() == layer:
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    inst.getTransform().apply(corner)
                xs = sorted(corner.getX() for corner in corners)
                ys = sorted(corner.getY() for corner in corners)
                return xs[0], ys[0], xs[1], ys[1]
    sys.exit(f"pad ring: {inst.getName()} has no pad pin on {layer.getName()}")


# corners
for name, orient, x, y in (("sw", "R0", offset, offset), ("se", "R90", die_size - inner, offset),
                           ("ne", "R180", die_size - inner, die_size - inner), ("nw", "R270", offset, die_size - inner)):
    place(odb.dbInst_create(block, corner, f"u_io_corner_{name}"), orient, x, y)

# pads evenly along each side, gaps filled
placed = set()
supply_pads = set()
for side, (orient, location) in sides.items():
    names = os.environ[f"FLOORPLAN_PADS_{side.upper()}"].split()
    if side in ("west", "east"):
        names.reverse()
    insts = [find_pad(name, side) for name in names]
    start = offset + depth
    length = die_size - 2 * start
    widths = [inst.getMaster().getWidth() / dbu for inst in insts]
    spare = int(length - sum(widths))
    gaps = [spare // (len(insts) + 1) + (1 if k < spare % (len(insts) + 1) else 0) for k in range(len(insts) + 1)]
    along = start
    fill_count = 0
    for k, gap in enumerate(gaps):
        remaining = gap
        for filler in fillers:
            width = filler.getWidth() / dbu
            while remaining >= width:
                inst = odb.dbInst_create(block, filler, f"u_io_fill_{side}_{fill_count}")
                place(inst, orient, *location(along, width))
                along += width
                remaining -= width
                fill_count += 1
        if k < len(insts):
            inst = insts[k]
            if inst.getName() in placed:
                sys.exit(f"pad ring: {inst.getName()} listed twice")
            placed.add(inst.getName())
            if inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss",
                                              "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
                supply_pads.add(inst.getName())
                if gaps[k] < 1 or gaps[k + 1] < 1:
                    sys.exit(f"pad ring: no filler beside {inst.getName()}")
            place(inst, orient, *location(along, widths[k]))
            along += widths[k]
    print(f"pad ring: {side} {len(insts)} pads, gaps {min(gaps)} to {max(gaps)} um, {fill_count} fillers")

missing = sorted(set(pads) - placed)
if missing:
    sys.exit(f"pad ring: pads missing from the table: {' '.join(missing)}")

# supply nets
nets = {}
for name, kind in supplies.items():
    net = block.findNet(name) or odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    nets[name] = net

# Bond pads over every pad, and the chip's pins on the pad cells' pad pin. The pins take its
# Metal5 shape, since signal nets stop at Metal5, and the bond pad joins the net by abutment.
layer = db.getTech().findLayer("Metal5")
for name, inst in sorted(pads.items()):
    side = next(side for side, (orient, location) in sides.items() if orient == inst.getOrient())
    box = inst.getBBox()
    x, y = bond_offset[side](box.xMin() / dbu, box.yMin() / dbu)
    if not name.startswith("u_pad_"):
        sys.exit(f"pad ring: pad {name} is not named u_pad_*")
    bond_inst = odb.dbInst_create(block, bondpad, name.replace("u_pad_", "u_bond_", 1))
    place(bond_inst, "R0", x, y)
    if name in supply_pads:
        net = nets[name.split("_")[2].upper()]
    else:
        net = inst.findITerm("pad").getNet()
    bond_inst.findITerm("pad").connect(net)
    for bterm in net.getBTerms():
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *pad_pin_box(inst, layer))
        pin.setPlacementStatus("FIRM")

odb.write_db(db, f"{flow_dir}/floorplan.odb")
