"""Feed points for the sign-off's drop analysis ([power] sources in signoff/niihau_cdr.toml).

Run: openroad -python -exit scripts/power_sources.py DATABASE

Across east and west, the core ring joins the pads in TopMetal2 stubs that land on the pad
ring's own supply bus (flow/pdn.tcl). Current enters at the supply pads and reaches those stubs
through the bus, which is inside the pad cells and not a wire of the net, so an east or west
supply pad is fed at the middle of the two stubs nearest it, one on each side. The north and
south supply pads have stubs of their own onto their pins, and each such stub is fed at the
middle of its part over the pad. The IO supply nets have no wire outside the pad cells: their
feed point is the middle of one of their pads' TopMetal2 pin shapes on the core side. The
script prints the TOML lines.
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

pad_masters = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
               "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
lines = []
for net_name, master in pad_masters.items():
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    pads = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if not pads:
        sys.exit(f"power_sources: no pad {master}")
    points = []
    stubs = [box for wire in net.getSWires() for box in wire.getWires()
             if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"
             and (box.xMin() >= core.xMax() or box.xMax() <= core.xMin())]
    wires = [box for wire in net.getSWires() for box in wire.getWires() if not box.isVia()]
    for pad in pads:
        box = pad.getBBox()
        east = box.xMin() >= core.xMax()
        west = box.xMax() <= core.xMin()
        if not (east or west):
            # north and south: the stubs that reach into the pad
            for wire in wires:
                if wire.xMin() >= box.xMin() and wire.xMax() <= box.xMax() \
                        and wire.yMax() > box.yMin() and wire.yMin() < box.yMax():
                    y_low = max(wire.yMin(), box.yMin())
                    y_high = min(wire.yMax(), box.yMax())
                    points.append((wire.getTechLayer().getName(), (wire.xMin() + wire.xMax()) / 2 / dbu,
                                   (y_low + y_high) / 2 / dbu))
            continue
        centre = (box.yMin() + box.yMax()) / 2
        side = [stub for stub in stubs if (stub.xMin() >= core.xMax()) == east]
        below = [stub for stub in side if (stub.yMin() + stub.yMax()) / 2 < centre]
        above = [stub for stub in side if (stub.yMin() + stub.yMax()) / 2 > centre]
        for group, key in ((below, lambda s: -(s.yMin() + s.yMax())), (above, lambda s: s.yMin() + s.yMax())):
            if group:
                stub = min(group, key=key)
                points.append(("TopMetal2", (stub.xMin() + stub.xMax()) / 2 / dbu, (stub.yMin() + stub.yMax()) / 2 / dbu))
    if not stubs:
        # no wire outside the pads: the core-side TopMetal2 pin shape of the first pad
        pad = pads[0]
        for iterm in pad.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "TopMetal2":
                        middle = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                        pad.getTransform().apply(middle)
                        points.append(("TopMetal2", middle.getX() / dbu, middle.getY() / dbu))
                        break
                if points:
                    break
            if points:
                break
    if not points:
        sys.exit(f"power_sources: no feed point for {net_name}")
    text = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points)
    lines.append(f"sources.{net_name} = [{text}]")
print("\n".join(lines))
