import bisect
import os
import re

import odb

flow_dir = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/macros.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
register_pattern = re.compile(os.environ["MACRO_REGISTER_MASTERS"])
depth = float(os.environ["MACRO_REGISTER_DEPTH"])
reach = float(os.environ["MACRO_REGISTER_REACH"])
spacing = float(os.environ["MACRO_REGISTER_GAP"])
delay_master = db.findMaster(os.environ["MACRO_HOLD_CELL"])
delay_count = int(os.environ["MACRO_HOLD_CELLS"])

rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth() / dbu
gap = 2 * site_width

# row space already taken by fixed cells
taken = {row.getOrigin()[1]: [] for row in rows}
row_at = {row.getOrigin()[1]: row for row in rows}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    if box.yMin() in taken:
        taken[box.yMin()].append((box.xMin() / dbu, box.xMax() / dbu))
for spans in taken.values():
    spans.sort()


def free(row, x, width, gap=gap):
    box = row.getBBox()
    if x < box.xMin() / dbu + gap / 2 or x + width > box.xMax() / dbu - gap / 2:
        return False
    spans = taken[row.getOrigin()[1]]
    index = bisect.bisect_left(spans, (x, x))
    for start, end in spans[max(index - 1, 0):index + 1]:
        if not (x + width + gap <= start or end + gap <= x):
            return False
    return True


def nearest_free(row, target_x, width, reach, gap=gap):
    origin = row.getBBox().xMin() / dbu
    for step in range(int(reach / site_width)):
        for x in (target_x + step * site_width, target_x - step * site_width):
            x = origin + round((x - origin) / site_width) * site_width
            if free(row, x, width, gap):
                return x
    return None


def is_register(inst):
    return register_pattern.search(inst.getMaster().getName()) is not None


# The registers that drive an SRAM input or take its output stand in the rows at the macro's
# pin edge, each below its pins, fixed ahead of global placement. Placed by the placer, read
# registers stood up to 600 um from their macro (582 fF on B_DOUT on run route-n), and each
# lane's logic followed them to both sides of the macro rows.
# Each register at a pin keeps MACRO_REGISTER_GAP of its row free beside it for the delay cells
# that the SRAM inputs' hold needs (about 1 ns at the slow corner, two delay cells a pin). Packed
# tight, the 2,135 hold cells of run route-s found no room and the legaliser stopped (DPL-0036).
def place(inst, x, below, edge, limit, gap=gap):
    width = inst.getMaster().getWidth() / dbu
    best = None
    for row in rows:
        row_y = row.getOrigin()[1] / dbu
        row_top = row_y + row.getSite().getHeight() / dbu
        if (below and row_top > edge) or (not below and row_y < edge):
            continue
        distance = edge - row_top if below else row_y - edge
        if distance > limit or (best is not None and distance > best[0]):
            continue
        column = nearest_free(row, x - width / 2, width, reach if best is None else best[0] - distance, gap)
        if column is not None:
            cost = abs(column + width / 2 - x) + distance
            if best is None or cost < best[0]:
                best = (cost, row, column)
    if best is None:
        raise SystemExit(f"macro registers: no room for {inst.getName()} within {limit} um of its macro")
    cost, row, column = best
    bisect.insort(taken[row.getOrigin()[1]], (column, column + width))
    inst.setOrient(row.getOrient())
    inst.setLocation(int(round(column * dbu)), row.getOrigin()[1])
    inst.setPlacementStatus("FIRM")


# The macros sample their inputs late: hold is up to 0.43 ns at the fast corner and 1.05 ns at
# the slow one, against 0.15 to 0.38 ns from the registers' clock to their outputs. Each net from
# a pin register to the macro gets MACRO_HOLD_CELLS delay cells in a row beside its register, so
# that the macros are clocked with their registers and the placer counts the cells' room. Left
# to the hold repair after the tree, 2,109 such cells found no room there (run route-t).
def is_input(inst, macro):
    net = inst.findITerm("Q").getNet() if inst.findITerm("Q") else None
    return net is not None and any(iterm.getInst() == macro for iterm in net.getITerms())


def add_delays(register, macro):
    net = register.findITerm("Q").getNet()
    pins = [iterm for iterm in net.getITerms() if iterm.getInst() == macro]
    row_y = register.getLocation()[1]
    nearby = sorted(rows, key=lambda row: abs(row.getOrigin()[1] - row_y))[:7]
    x = register.getBBox().xMax() / dbu
    source = net
    for index in range(delay_count):
        cell = odb.dbInst_create(block, delay_master, f"{register.getName()}_hold{index}")
        cell.findITerm("A").connect(source)
        source = odb.dbNet_create(block, f"{net.getName()}_hold{index}")
        cell.findITerm("X").connect(source)
        width = delay_master.getWidth() / dbu
        best = None
        for row in nearby:
            column = nearest_free(row, x, width, reach)
            if column is not None:
                cost = abs(column - x) + abs(row.getOrigin()[1] - row_y) / dbu
                if best is None or cost < best[0]:
                    best = (cost, row, column)
        if best is None:
            raise SystemExit(f"macro registers: no room for the hold cells of {register.getName()}")
        cost, row, column = best
        bisect.insort(taken[row.getOrigin()[1]], (column, column + width))
        cell.setOrient(row.getOrient())
        cell.setLocation(int(round(column * dbu)), row.getOrigin()[1])
        cell.setPlacementStatus("FIRM")
        x = column + width
    for pin in pins:
        pin.disconnect()
        pin.connect(source)
    return delay_count


delays = 0
placed = 0
for macro in block.getInsts():
    if not macro.getMaster().isBlock():
        continue
    scope = macro.getName()[:macro.getName().rfind(".") + 1]
    box = macro.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    targets = {}
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        for other in net.getITerms():
            inst = other.getInst()
            if inst == macro or not is_register(inst) or not inst.getName().startswith(scope):
                continue
            if iterm.isInputSignal() and not other.isOutputSignal():
                continue
            if iterm.isOutputSignal() and other.getMTerm().getName() != "D":
                continue
            targets.setdefault(inst.getName(), (inst, []))[1].append((x / dbu, y / dbu))
    votes = 0
    for name, (inst, points) in sorted(targets.items(), key=lambda item: sum(p[0] for p in item[1][1]) / len(item[1][1])):
        x = sum(p[0] for p in points) / len(points)
        below = sum(p[1] for p in points) / len(points) < middle / dbu
        votes += 1 if below else -1
        place(inst, x, below, box.yMin() / dbu if below else box.yMax() / dbu, depth, spacing)
        placed += 1
        if is_input(inst, macro):
            delays += add_delays(inst, macro)

    # The wrapper's other registers (the memory-test collar, the port B read side) stand in the
    # rows behind them, each below the registers that it talks to. Left to the placer, the two
    # FIFO collars went to the lane channels across the macro rows.
    below = votes > 0
    edge = box.yMin() / dbu if below else box.yMax() / dbu
    rest = [inst for inst in block.getInsts() if inst.getName().startswith(scope) and is_register(inst)
            and inst.getName() not in targets]
    for inst in sorted(rest, key=lambda inst: inst.getName()):
        xs = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 20:
                continue
            for other in net.getITerms():
                if other.getInst().getName() in targets:
                    xs.append((other.getInst().getBBox().xMin() + other.getInst().getBBox().xMax()) / 2 / dbu)
        x = sum(xs) / len(xs) if xs else (box.xMin() + box.xMax()) / 2 / dbu
        place(inst, x, below, edge, 2 * depth)
        placed += 1
    print(f"macro registers: {len(targets)} registers at the pins of {macro.getName()}, {len(rest)} behind them")

print(f"macro registers: {placed} registers of the SRAM wrappers fixed at their macros, {delays} hold cells")
odb.write_db(db, f"{flow_dir}/macros.odb")
