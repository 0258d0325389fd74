import math
import os
import sys

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/{os.environ['SPARE_INPUT']}.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"spares: no cell {name}")
    return found


def area(cell):
    return cell.getWidth() * cell.getHeight() / dbu / dbu


def inputs(cell):
    return [term for term in cell.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")
            and term.getIoType() == "INPUT"]


# group contents
gates = []
for entry in os.environ["SPARE_CELLS"].split():
    name, count = entry.split(":")
    gates += [master(name)] * int(count)
low_name, low_pin = os.environ["SPARE_TIE_LO"].split()
high_name = os.environ["SPARE_TIE_HI"].split()[0]
tie_low = master(low_name)
tie_high = master(high_name)
tie_loads = int(os.environ["SPARE_TIE_LOADS"])

# A flop's clock joins the net of SPARE_FLOP_CLOCK (an instance pin) or is tied low, which
# leaves an unclocked register for check_setup. Set it only ahead of the clock tree, or the
# flops hang unbuffered on the root net.
clock_net = None
if os.environ.get("SPARE_FLOP_CLOCK"):
    inst_name, pin_name = os.environ["SPARE_FLOP_CLOCK"].rsplit("/", 1)
    clock_inst = block.findInst(inst_name)
    if clock_inst is None or clock_inst.findITerm(pin_name) is None or clock_inst.findITerm(pin_name).getNet() is None:
        sys.exit(f"spares: no net on {os.environ['SPARE_FLOP_CLOCK']}")
    clock_net = clock_inst.findITerm(pin_name).getNet()
tied = [term for cell in gates for term in inputs(cell) if clock_net is None or term.getSigType() != "CLOCK"]
low_count = math.ceil(len(tied) / tie_loads)
group = gates + [tie_low] * low_count + [tie_high]

# groups needed for the target share of the cell area
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isCore())
target = float(os.environ["SPARE_AREA_PCT"]) / 100 * cell_area
gate_area = sum(area(cell) for cell in gates)
needed = math.ceil(target / gate_area)
if needed == 0:
    print("spares: none asked for")
    odb.write_db(db, f"{flow_dir}/{os.environ['SPARE_OUTPUT']}.odb")
    sys.exit(0)

# the group stands on three rows, each cell padded by a site on either side as in the legaliser
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
group_rows = [[], [], []]
for cell in sorted(group, key=lambda cell: -cell.getWidth()):
    min(group_rows, key=lambda line: sum(item.getWidth() + 2 * site_width for item in line)).append(cell)
group_width = max(sum(cell.getWidth() + 2 * site_width for cell in line) for line in group_rows)
group_height = len(group_rows) * row_height

# keep-outs: macros with their halos, cells already placed and placement blockages
site_pad = rows[0].getSite().getWidth()
keepouts = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        halo = inst.getHalo()
        margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
        keepouts.append((box.xMin() - margins[0], box.yMin() - margins[1],
                         box.xMax() + margins[2], box.yMax() + margins[3]))
    elif inst.getMaster().isCore() and inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED", "COVER"):
        # the registers at the SRAM pins and the pad cells stand FIRM already; with a site of
        # padding, as the legaliser keeps it (a moved group abutted two lane BIST registers and
        # broke the padding check on run route-aj)
        keepouts.append((box.xMin() - site_pad, box.yMin(), box.xMax() + site_pad, box.yMax()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def row_covers(y, x0, x1):
    return any(row.getOrigin()[1] == y and row.getBBox().xMin() <= x0 and x1 <= row.getBBox().xMax()
               for row in rows)


# a group's box, from a grid point, snapped to the sites and rows
def group_box(x, y):
    row_origin = rows[0].getOrigin()[1]
    site_origin = rows[0].getOrigin()[0]
    y0 = row_origin + round((y - group_height / 2 - row_origin) / row_height) * row_height
    x0 = site_origin + round((x - group_width / 2 - site_origin) / site_width) * site_width
    return x0, y0, x0 + group_width, y0 + group_height


def usable(box):
    x0, y0, x1, y1 = box
    if any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keepouts):
        return False
    return all(row_covers(y0 + index * row_height, x0, x1) for index in range(len(group_rows)))


core = block.getCoreArea()


def grid(pitch):
    columns = int(core.dx() // pitch)
    lines = int(core.dy() // pitch)
    x_start = core.xMin() + (core.dx() - (columns - 1) * pitch) / 2
    y_start = core.yMin() + (core.dy() - (lines - 1) * pitch) / 2
    return [(column, line, group_box(x_start + column * pitch, y_start + line * pitch))
            for column in range(columns) for line in range(lines)]


# A grid point whose group would cover a keep-out moves to the nearest free place within a
# quarter of the pitch, so that every grid point over free core keeps a group within one step.
# Without the move, four grid points in the lane channels of run route-af had none (the
# rows beside the SRAM pin registers).
def shifted(pitch, points):
    placed = []
    step = 5 * dbu
    reach = pitch // 4
    offsets = sorted(((dx, dy) for dx in range(-reach, reach + 1, step) for dy in range(-reach, reach + 1, row_height)),
                     key=lambda offset: abs(offset[0]) + abs(offset[1]))
    for column, line, box in points:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        for dx, dy in offsets:
            candidate = group_box(x + dx, y + dy)
            if usable(candidate) and not any(candidate[0] < other[2] and other[0] < candidate[2]
                                             and candidate[1] < other[3] and other[1] < candidate[3]
                                             for _, _, other in placed):
                placed.append((column, line, candidate))
                break
    return placed


# the widest pitch, in whole rows, whose free grid points hold the groups needed
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in rows)
pitch = int(math.sqrt(row_area / needed) // row_height) * row_height
points = shifted(pitch, grid(pitch))
while len(points) < needed and pitch > row_height:
    pitch -= row_height
    points = shifted(pitch, grid(pitch))
if len(points) < needed:
    sys.exit(f"spares: room for {len(points)} of {needed} groups")

# Ahead of global placement the groups stay FIRM where they stand, and the placer spreads the
# logic around them. Later they are PLACED and the legaliser makes room.
status = os.environ.get("SPARE_STATUS", "PLACED")

# cells, tie nets and connections
spares = []
tie_nets = []
for column, line, (x0, y0, x1, y1) in points:
    prefix = f"spare_{column}_{line}"
    members = []
    low_nets = []
    for index, content in enumerate(group_rows):
        row = next(row for row in rows if row.getOrigin()[1] == y0 + index * row_height)
        x = x0
        for cell in content:
            inst = odb.dbInst_create(block, cell, f"{prefix}_{len(members)}_{cell.getName().removeprefix('sg13g2_')}")
            inst.setOrient(row.getOrient())
            inst.setLocation(x + site_width, row.getOrigin()[1])
            inst.setPlacementStatus(status)
            x += cell.getWidth() + 2 * site_width
            members.append(inst)
            if cell is tie_low:
                net = odb.dbNet_create(block, f"{prefix}_low{len(low_nets)}")
                inst.findITerm(low_pin).connect(net)
                low_nets.append(net)

    # every gate input on a tie-low net, at most SPARE_TIE_LOADS to a tie cell. The flop's reset
    # is tied low too, so it holds a known state.
    pins = [inst.findITerm(term.getName()) for inst in members for term in inputs(inst.getMaster())
            if clock_net is None or term.getSigType() != "CLOCK"]
    for index, pin in enumerate(pins):
        pin.connect(low_nets[index // tie_loads])
    if clock_net is not None:
        for inst in members:
            for term in inputs(inst.getMaster()):
                if term.getSigType() == "CLOCK":
                    inst.findITerm(term.getName()).connect(clock_net)

    spares += members
    tie_nets += low_nets

# supplies first, as global connection skips dont_touch cells. The flop stays free, since the
# tree builder stops on a dont_touch register (ODB-0370).
block.globalConnect(False, False)
for inst in spares:
    if not any(term.getSigType() == "CLOCK" for term in inst.getMaster().getMTerms()):
        inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)

spare_area = len(points) * gate_area
tie_area = len(points) * (area(tie_low) * low_count + area(tie_high))
print(f"spares: {len(points)} groups of {len(gates)} gates and {low_count + 1} tie cells, {len(spares)} cells, "
      f"grid pitch {pitch / dbu:.2f} um")
print(f"spares: gates {spare_area:.0f} um2, {100 * spare_area / (cell_area + spare_area + tie_area):.2f} % of "
      f"{cell_area + spare_area + tie_area:.0f} um2, ties {tie_area:.0f} um2")
odb.write_db(db, f"{flow_dir}/{os.environ['SPARE_OUTPUT']}.odb")
