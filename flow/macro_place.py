import math
import os
import re
import sys

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/scan.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

halo = float(os.environ["MACRO_HALO"])
edge_rows = float(os.environ["FLOORPLAN_EDGE_ROWS"])
lane_channel = float(os.environ["MACRO_LANE_CHANNEL"])

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
row = block.getRows()[0]
site_width = row.getSite().getWidth() / dbu
row_height = row.getSite().getHeight() / dbu


# on the site grid, moved towards the core's centre so that no margin shrinks at the edges
def snap(value, length, origin, pitch, centre):
    steps = (value - origin) / pitch
    return origin + (math.ceil(steps - 1e-6) if value + length / 2 < centre else math.floor(steps + 1e-6)) * pitch


def size(inst):
    return inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu


# macros by master and hierarchy: lane from the path, bank from the wrapper's name
macros = {}
fifo = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("RM_IHPSG13"):
        continue
    if "_2P_" in master:
        fifo.append(inst)
        continue
    lane = re.search(os.environ["MACRO_LANE_PATTERN"], inst.getName())
    if lane is None:
        sys.exit(f"macros: no lane in {inst.getName()}")
    if "256x48" in master:
        kind = "H"
    elif re.search(os.environ["MACRO_EVEN_PATTERN"], inst.getName()):
        kind = "E"
    else:
        kind = "O"
    key = f"{kind}{lane.group(1)}"
    if key in macros:
        sys.exit(f"macros: {key} twice, {macros[key].getName()} and {inst.getName()}")
    macros[key] = inst
for index, inst in enumerate(sorted(fifo, key=lambda inst: inst.getName())):
    macros[f"F{index}"] = inst
if sorted(macros) != ["E0", "E1", "F0", "F1", "H0", "H1", "O0", "O1"]:
    sys.exit(f"macros: found {' '.join(sorted(macros))}")

west = core_x0 + edge_rows + halo
top = core_y1 - edge_rows - halo
bottom = core_y0 + edge_rows + halo
middle = (core_y0 + core_y1) / 2


def width(key):
    return size(macros[key])[0]


def height(key):
    return size(macros[key])[1]


# Each lane's three macros face one channel: the even bank and the epoch store share the
# band along the north rows (lane 0) or the south rows (lane 1), the even bank flush with the
# west core edge and their halos touching, so that no row is left between them, and the odd
# bank faces them across the lane channel. A lane's histogram logic then sits in one region,
# never on both sides of a macro, where no vertical layer passes. Each FIFO macro stands back
# to back with an odd bank, and the pair faces across the middle of the core, where the
# buffers, the framer and the serializer are open to the east. R0 has the pins on the lower
# edge, MX on the upper one.
places = {
    "E0": ("R0", core_x0, top - height("E0")),
    "H0": ("R0", core_x0 + width("E0") + 2 * halo, top - height("H0")),
    "E1": ("MX", core_x0, bottom),
    "H1": ("MX", core_x0 + width("E1") + 2 * halo, bottom),
}
places["O0"] = ("MX", west, places["E0"][2] - lane_channel - height("O0"))
places["O1"] = ("R0", west, bottom + height("E1") + lane_channel)
places["F0"] = ("R0", west, places["O0"][2] - 2 * halo - height("F0"))
places["F1"] = ("MX", west, places["O1"][2] + height("O1") + 2 * halo)

boxes = {}
for key, (orient, x, y) in places.items():
    inst = macros[key]
    x = snap(x, size(inst)[0], core_x0, site_width, (core_x0 + core_x1) / 2)
    y = snap(y, size(inst)[1], core_y0, row_height, middle)
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, *[int(halo * dbu)] * 4)
    macro_width, macro_height = size(inst)
    boxes[key] = (x, y, x + macro_width, y + macro_height)
    print(f"macros: {key} {inst.getName()} {orient} at ({x:.2f}, {y:.2f})")

# legality: inside the core clear of the north and south edge rows, a halo apart, pin edges
# facing across 100 um at least
for key, (x0, y0, x1, y1) in boxes.items():
    if x0 < core_x0 - 1e-3 or y0 < bottom - 1e-3 or y1 > top + 1e-3 or x1 > core_x1 + 1e-3:
        sys.exit(f"macros: {key} leaves the core or enters the edge rows, the rows must be rearranged")
for first in boxes:
    for second in boxes:
        a, b = boxes[first], boxes[second]
        if first < second and a[0] < b[2] + halo and b[0] < a[2] + halo and a[1] < b[3] + halo and b[1] < a[3] + halo:
            sys.exit(f"macros: {first} and {second} closer than a halo, the rows must be rearranged")
        upper, lower = (first, second) if a[1] > b[1] else (second, first)
        if first < second and a[0] < b[2] and b[0] < a[2] and places[upper][0] == "R0" and places[lower][0] == "MX" \
                and boxes[upper][1] - boxes[lower][3] < 100:
            sys.exit(f"macros: the pin edges of {upper} and {lower} face across less than 100 um")
# the edge rows behind the band macros keep their pad cells but take no other logic, whose
# wires would have to cross the band
for key in ("E0", "H0", "E1", "H1"):
    x0, y0, x1, y1 = boxes[key]
    y0, y1 = (y1 + halo, core_y1) if key.endswith("0") else (core_y0, y0 - halo)
    x0, x1 = max(x0 - halo, core_x0), min(x1 + halo, core_x1)
    blockage = odb.dbBlockage_create(block, *(int(round(value * dbu)) for value in (x0, y0, x1, y1)))
    blockage.setSoft()
    print(f"macros: soft blockage behind {key} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")

# The rows between a macro and the core's west or east edge, where that gap is narrower than
# MACRO_PASSAGE_LIMIT, take no logic either. West of the odd banks and the FIFO macros they are
# 20 um wide beside the halo, the only way from a lane channel to the FIFO channel on that side;
# on run route-bf the placer put gates of lane 1's write stage there, their nets overflowed the
# passage and went round by the east column (0.37 pF on a nand2_2), and setup after the global
# route's repair missed by 4.695 ns on them.
passage_limit = float(os.environ["MACRO_PASSAGE_LIMIT"])
for key, (x0, y0, x1, y1) in sorted(boxes.items()):
    for lo, hi in ((core_x0, x0 - halo), (x1 + halo, core_x1)):
        if 1e-3 < hi - lo and (hi - lo) + halo < passage_limit:
            by0, by1 = max(y0 - halo, core_y0), min(y1 + halo, core_y1)
            blockage = odb.dbBlockage_create(block, *(int(round(value * dbu)) for value in (lo, by0, hi, by1)))
            blockage.setSoft()
            print(f"macros: soft blockage in the passage beside {key} from ({lo:.2f}, {by0:.2f}) to ({hi:.2f}, {by1:.2f})")

odb.write_db(db, f"{flow_dir}/macros_placed.odb")
