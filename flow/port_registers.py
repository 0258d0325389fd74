"""Registers that take an input port stand in a block beside the port's pad, fixed ahead of
global placement.

The serializer's byte registers (rest) take out_ready through the advance enable. Placed by the
placer, they stood beside the prefetch registers at the FIFO macros on the west side, and
out_ready crossed the die from its pad on the east side to them: setup missed by 0.590 ns at
the slow corner on run route-al, with a chain of seven root buffers on the serial tree to give
the paths time, which took the output clock's insertion delay to 4.05 ns against 3.5. The
prefetch register (next_record) that loads them joins them: left to the placer, it stood between
the FIFO and the block, and the serial tree's split leaves to it arrived 0.42 ns after the
block's (3.59 ns on the tree stage of run route-am).
Each register of PORT_REGISTERS (patterns on the names without their escapes) goes in a grid
of PORT_REGISTER_COLUMNS columns beside the pad PORT_REGISTER_PAD: columns PORT_REGISTER_PITCH
apart, a register row on every other cell row, so that the enable's buffers and the data
multiplexers find room between them. The block keeps PORT_REGISTER_EDGE um from the core's
edge, out of the edge rows that the pad cells and their clock branches hold. Bit i of a
shift register goes to column i modulo the column count, so that each register lies below
the one it shifts from.
"""
import fnmatch
import os
import re

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/macros.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

patterns = os.environ["PORT_REGISTERS"].split()
pad = block.findInst(os.environ["PORT_REGISTER_PAD"])
columns = int(os.environ["PORT_REGISTER_COLUMNS"])
pitch = float(os.environ["PORT_REGISTER_PITCH"])
edge = float(os.environ["PORT_REGISTER_EDGE"])
if pad is None:
    raise SystemExit(f"port registers: no pad {os.environ['PORT_REGISTER_PAD']}")

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site = rows[0].getSite().getWidth() / dbu
row_height = rows[0].getSite().getHeight() / dbu


def plain(name):
    return name.replace("\\", "")


def order(inst):
    # bus registers in index order, after the plain ones of their name
    name = plain(inst.getName())
    found = re.match(r"(.*)\[(\d+)\](.*)", name)
    return (found.group(1), int(found.group(2)), found.group(3)) if found else (name, -1, "")


registers = sorted((inst for inst in block.getInsts()
                    if any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for pattern in patterns)),
                   key=order)
if not registers:
    raise SystemExit(f"port registers: nothing matches {' '.join(patterns)}")
for inst in registers:
    if inst.isFixed():
        raise SystemExit(f"port registers: {inst.getName()} stands fixed already")

# slots: the shift registers by bit, each bus on its own rows, the rest in the rows after them
groups = {}
for inst in registers:
    groups.setdefault(order(inst)[0], []).append(inst)
slots = []
line = 0
for stem in sorted(groups, key=lambda stem: (-len(groups[stem]), stem)):
    members = groups[stem]
    if len(members) >= columns:
        for index, inst in enumerate(members):
            slots.append((inst, index % columns, line + index // columns))
        line += (len(members) + columns - 1) // columns
singles = [inst for stem in groups if len(groups[stem]) < columns for inst in groups[stem]]
for index, inst in enumerate(sorted(singles, key=order)):
    slots.append((inst, index % columns, line + index // columns))
lines = max(slot[2] for slot in slots) + 1

# the block: its east side (for a pad on the east) at PORT_REGISTER_EDGE from the core's edge,
# centred on the pad along the edge
box = pad.getBBox()
pad_x = (box.xMin() + box.xMax()) / 2 / dbu
pad_y = (box.yMin() + box.yMax()) / 2 / dbu
width = max(inst.getMaster().getWidth() for inst in registers) / dbu
block_width = (columns - 1) * pitch + width
block_height = (2 * lines - 1) * row_height
if pad_x > core_x1:
    x0, y0 = core_x1 - edge - block_width, pad_y - block_height / 2
elif pad_x < core_x0:
    x0, y0 = core_x0 + edge, pad_y - block_height / 2
elif pad_y > core_y1:
    x0, y0 = pad_x - block_width / 2, core_y1 - edge - block_height
else:
    x0, y0 = pad_x - block_width / 2, core_y0 + edge
x0 = core_x0 + round((x0 - core_x0) / site) * site
first_row = min(range(len(rows)), key=lambda index: abs(rows[index].getOrigin()[1] / dbu - y0))

# nothing fixed may stand in the block already
block_box = (x0 - site, rows[first_row].getOrigin()[1] / dbu,
             x0 + block_width + site, rows[first_row].getOrigin()[1] / dbu + (2 * lines) * row_height)
for inst in block.getInsts():
    if not inst.isFixed() or not inst.isPlaced():
        continue
    other = inst.getBBox()
    if (other.xMin() / dbu < block_box[2] and block_box[0] < other.xMax() / dbu and
            other.yMin() / dbu < block_box[3] and block_box[1] < other.yMax() / dbu):
        raise SystemExit(f"port registers: {inst.getName()} stands fixed in the block at "
                         f"({block_box[0]:.1f}, {block_box[1]:.1f}) to ({block_box[2]:.1f}, {block_box[3]:.1f})")

for inst, column, line in slots:
    row = rows[first_row + 2 * line]
    x = core_x0 + round((x0 + column * pitch - core_x0) / site) * site
    inst.setOrient(row.getOrient())
    inst.setLocation(int(round(x * dbu)), row.getOrigin()[1])
    inst.setPlacementStatus("FIRM")
print(f"port registers: {len(registers)} registers fixed beside {pad.getName()} in {columns} columns and "
      f"{lines} rows, ({block_box[0]:.1f}, {block_box[1]:.1f}) to ({block_box[2]:.1f}, {block_box[3]:.1f}) um")
odb.write_db(db, f"{flow_dir}/macros.odb")
