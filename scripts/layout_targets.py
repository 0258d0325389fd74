import argparse
import bisect
import math
import os
import re
import statistics
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--spare-min-pct", type=float, default=2.0)
parser.add_argument("--spare-group-um", type=float, default=20.0)
parser.add_argument("--decap-max-gap-um", type=float, default=20.0)
arguments = parser.parse_args()

failures = []


def report(message):
    print(f"layout-targets: {message}")


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


if not os.path.isfile(arguments.database):
    report(f"cannot run, no database {arguments.database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    report(f"cannot run, {arguments.database} holds no block")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


def area(inst):
    return um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())


# cell classes
decap_name = re.compile(r"sg13g2_decap_")
fill_name = re.compile(r"sg13g2_fill_|sg13g2_Filler")
# the tie cells that hold a spare's inputs are no spares themselves
tie_name = re.compile(r"sg13g2_tie")
other_name = re.compile(r"tap|antenna|diode|sg13g2_IOPad|sg13g2_Corner|bondpad", re.IGNORECASE)
placed = [inst for inst in block.getInsts() if inst.isPlaced()]
spares = []
decaps = []
logic = []
macros = []
diodes = []
for inst in placed:
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros.append(inst)
    elif decap_name.match(name):
        decaps.append(inst)
    elif fill_name.match(name) or master.getType() == "CORE_SPACER":
        continue
    elif master.isCore() and (master.getType() == "CORE_ANTENNACELL" or re.search("antenna|diode", name, re.IGNORECASE)):
        diodes.append(inst)
    elif not master.isCore() or master.getType() in ("CORE_ANTENNACELL", "CORE_WELLTAP") or other_name.search(name):
        continue
    else:
        logic.append(inst)
        if inst.getName().startswith(arguments.spare_prefix) and not tie_name.match(name):
            spares.append(inst)
if not logic:
    report(f"cannot run, {arguments.database} holds no placed standard cell")
    sys.exit(1)


def tied(net):
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return (bool(drivers) and not net.getBTerms()
            and all(tie_name.match(iterm.getInst().getMaster().getName()) for iterm in drivers))


def unloaded(iterm):
    net = iterm.getNet()
    return net is None or (len(net.getITerms()) == 1 and not net.getBTerms())


# A spare is free while every input is tied off and no output has a load. Clock pins are left
# out, since flow/spares.py can put the spare flop's clock on the clock tree (SPARE_FLOP_CLOCK).
def still_spare(inst):
    for iterm in inst.getITerms():
        term = iterm.getMTerm()
        if term.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if term.getIoType() == "INPUT":
            if not tied(iterm.getNet()):
                return False
        elif not unloaded(iterm):
            return False
    return True


used = [inst for inst in spares if not still_spare(inst)]
spares = [inst for inst in spares if still_spare(inst)]

# free spare area against the standard-cell area, spares included
cell_area = sum(area(inst) for inst in logic)
spare_area = sum(area(inst) for inst in spares)
spare_pct = 100 * spare_area / cell_area
report(f"{len(spares)} spare cells free ({arguments.spare_prefix}*, ties aside), {len(used)} taken into use, "
       f"{spare_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area, {spare_pct:.2f} %")
if spare_pct < arguments.spare_min_pct:
    fail(f"spare area {spare_pct:.2f} % is under {arguments.spare_min_pct:g} %")

# keep-outs: macros with their halos, and placement blockages
keepouts = []
for inst in macros:
    box = inst.getBBox()
    halo = inst.getHalo()
    grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
    keepouts.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# rows
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
if not rows:
    report(f"cannot run, {arguments.database} has no rows")
    sys.exit(1)
row_height = rows[0].getBBox().dy()
row_bottoms = sorted({row.getBBox().yMin() for row in rows})
row_spans = {}
for row in rows:
    row_spans.setdefault(row.getBBox().yMin(), []).append((row.getBBox().xMin(), row.getBBox().xMax()))


def rows_under(bottom, top):
    first = bisect.bisect_right(row_bottoms, bottom - row_height)
    last = bisect.bisect_left(row_bottoms, top)
    return row_bottoms[first:last]


def free(x, y):
    if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in keepouts):
        return False
    return any(left <= x <= right for row in rows_under(y, y + 1) for left, right in row_spans[row])


# Spare groups are formed from the free cells alone, so a group whose cells are all in use
# drops out of the grid.
reach = arguments.spare_group_um * dbu
groups = []
for inst in sorted(spares, key=lambda inst: inst.getBBox().xMin()):
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    near = [group for group in groups if any(abs(x - gx) <= reach and abs(y - gy) <= reach for gx, gy in group)]
    merged = [(x, y)]
    for group in near:
        groups.remove(group)
        merged.extend(group)
    groups.append(merged)
centres = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]
report(f"{len(centres)} spare groups")


def pitch(axis):
    across = 1 - axis
    steps = []
    for centre in centres:
        ahead = [other[axis] - centre[axis] for other in centres
                 if other[axis] > centre[axis] and abs(other[across] - centre[across]) < (other[axis] - centre[axis]) / 2]
        if ahead:
            steps.append(min(ahead))
    if not steps:
        return None
    typical = statistics.median(steps)
    return statistics.mean(step for step in steps if abs(step - typical) < typical / 4)


def origin(axis, step):
    angles = [2 * math.pi * (centre[axis] % step) / step for centre in centres]
    mean = math.atan2(sum(math.sin(a) for a in angles), sum(math.cos(a) for a in angles))
    return (mean % (2 * math.pi)) * step / (2 * math.pi)


# lattice: pitch from the nearest neighbours, origin from the mean offset
pitch_x = pitch(0) if len(centres) >= 4 else None
pitch_y = pitch(1) if len(centres) >= 4 else None
if pitch_x is None or pitch_y is None:
    fail(f"{len(centres)} spare groups form no grid")
else:
    origin_x = origin(0, pitch_x)
    origin_y = origin(1, pitch_y)
    report(f"spare grid pitch {um(pitch_x):.1f} um in x, {um(pitch_y):.1f} um in y")
    offsets = [max(abs((x - origin_x + pitch_x / 2) % pitch_x - pitch_x / 2),
                   abs((y - origin_y + pitch_y / 2) % pitch_y - pitch_y / 2)) for x, y in centres]
    report(f"largest offset of a spare group from its grid point {um(max(offsets)):.1f} um")

    # every grid point over free core needs a spare group within one step
    first_x = core.xMin() + (origin_x - core.xMin()) % pitch_x
    first_y = core.yMin() + (origin_y - core.yMin()) % pitch_y
    points = 0
    missing = []
    x = first_x
    while x <= core.xMax():
        y = first_y
        while y <= core.yMax():
            if free(x, y):
                points += 1
                if not any(abs(cx - x) <= pitch_x and abs(cy - y) <= pitch_y for cx, cy in centres):
                    missing.append((um(x), um(y)))
            y += pitch_y
        x += pitch_x
    report(f"{points} grid points over the free core, {len(missing)} without a spare group within one step")
    if missing:
        shown = ", ".join(f"({x:.0f}, {y:.0f})" for x, y in missing[:5])
        fail(f"{len(missing)} grid points have no spare group within one step, first at {shown} um")

# decap
decap_area = sum(area(inst) for inst in decaps)
report(f"{len(decaps)} decap cells, {decap_area:.0f} um2")
if not decaps:
    fail("no decap cells (sg13g2_decap_*)")

# Free row space: function cells, antenna diodes and decap count as taken. Fill cells hold no
# capacitance, so a long stretch of fill alone fails as well. (The diodes beside the SRAM pins
# fill whole row stretches under the macros' pin edges, where no decap can go; on run route-n
# the check read 20 such stretches as free.)
taken = {}
for inst in logic + decaps + macros + diodes:
    box = inst.getBBox()
    for bottom in rows_under(box.yMin(), box.yMax()):
        taken.setdefault(bottom, []).append((box.xMin(), box.xMax()))
for left, bottom, right, top in keepouts:
    for row_bottom in rows_under(bottom, top):
        taken.setdefault(row_bottom, []).append((left, right))

limit = arguments.decap_max_gap_um * dbu
gaps = []
for row in rows:
    box = row.getBBox()
    spans = sorted((max(left, box.xMin()), min(right, box.xMax())) for left, right in taken.get(box.yMin(), [])
                   if right > box.xMin() and left < box.xMax())
    edge = box.xMin()
    for left, right in spans + [(box.xMax(), box.xMax())]:
        if left - edge > limit:
            gaps.append((left - edge, row.getName(), edge))
        edge = max(edge, right)
gaps.sort(reverse=True)
report(f"{len(gaps)} row stretches longer than {arguments.decap_max_gap_um:g} um hold neither logic nor decap")
if gaps:
    length, row_name, start = gaps[0]
    fail(f"{len(gaps)} row stretches without decap over {arguments.decap_max_gap_um:g} um, "
         f"longest {um(length):.1f} um in {row_name} from x {um(start):.1f} um")

if failures:
    report(f"FAIL, {len(failures)} targets missed")
    sys.exit(1)
report("pass")
