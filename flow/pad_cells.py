import os
import sys

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/macros_cut.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))


def snap(value, origin, pitch):
    return origin + round((value - origin) / pitch) * pitch


def point(iterm):
    found, x, y = iterm.getAvgXY()
    return x / dbu, y / dbu


reset_scopes = [line.split()[1] + "." for line in open(f"{flow_dir}/synth_scopes.txt")
                if line.startswith("cdr_reset_sync ")]
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
taken = {row.getName(): [] for row in rows}


# two free sites between cells, as the detailed placer pads every cell by one on each side
def free(row, x, width):
    box = row.getBBox()
    gap = 2 * row.getSite().getWidth() / dbu
    if x < box.xMin() / dbu + gap / 2 or x + width > box.xMax() / dbu - gap / 2:
        return False
    return all(x + width + gap <= start or end + gap <= x for start, end in taken[row.getName()])


def nearest_free(row, target_x, width):
    site_width = row.getSite().getWidth() / dbu
    for step in range(400):
        for x in (target_x + step * site_width, target_x - step * site_width):
            x = snap(x, core_x0, site_width)
            if free(row, x, width):
                return x
    return None


# The rows behind the band macros along the north and south edges serve only the pads there.
# A west or east pad's cells placed behind a band would send their nets round the band's end.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
band_top = max(box.yMax() for box in macro_boxes) / dbu
band_bottom = min(box.yMin() for box in macro_boxes) / dbu


# the free site nearest to the target within 200 um up or down
def put(inst, target_x, target_y, inner=False):
    width = inst.getMaster().getWidth() / dbu
    best = None
    for row in rows:
        y = row.getOrigin()[1] / dbu
        if inner and (y > band_top or y < band_bottom):
            continue
        x = nearest_free(row, target_x, width) if abs(y - target_y) <= 200 else None
        if x is not None and (best is None or abs(x - target_x) + abs(y - target_y) < best[0]):
            best = (abs(x - target_x) + abs(y - target_y), row, x)
    if best is None:
        sys.exit(f"pad cells: no room for {inst.getName()} near ({target_x:.0f}, {target_y:.0f})")
    cost, row, x = best
    taken[row.getName()].append((x, x + width))
    inst.setOrient(row.getOrient())
    inst.setLocation(int(round(x * dbu)), row.getOrigin()[1])
    inst.setPlacementStatus("FIRM")


def target(pad, depth):
    px, py = point(pad.findITerm("p2c"))
    return min(max(px, core_x0 + depth), core_x1 - depth), min(max(py, core_y0 + depth), core_y1 - depth)


# synchronizer first and second stages, root clock gates and reset synchronizers
# are fixed in the edge rows next to their pads
placed = 0
for pad in block.getInsts():
    if pad.getMaster().getName() != "sg13g2_IOPadIn" or pad.findITerm("p2c").getNet() is None:
        continue
    x, y = target(pad, 4)
    inner = not core_x0 < point(pad.findITerm("p2c"))[0] < core_x1
    for iterm in pad.findITerm("p2c").getNet().getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if inst.isFixed():
            continue
        if pin == "D" and "dfrb" in master:
            put(inst, x, y, inner)
            second = [load.getInst() for load in inst.findITerm("Q").getNet().getITerms()
                      if load.isInputSignal() and load.getMTerm().getName() == "D"]
            if len(second) == 1:
                put(second[0], x, y, inner)
                placed += 1
            placed += 1
        elif pin == "CLK" and master == "sg13g2_slgcp_1":
            put(inst, x, y, inner)
            placed += 1
        elif any(inst.getName().replace("\\", "").startswith(scope) for scope in reset_scopes):
            put(inst, x, y, inner)
            placed += 1

print(f"pad cells: {placed} cells fixed next to their pads")
odb.write_db(db, f"{flow_dir}/macros.odb")
