#!/usr/bin/env python3
import re
import sys

# A picture of the clock trees: each tree's cells in its clock's colour with a line from each
# to its driver, the registers that they clock in a lighter shade, and the macros.
#   openroad -python scripts/clock_picture.py dump DB SHAPES
#   $PYTHON_EXE scripts/clock_picture.py draw SHAPES PNG SIZE
CLOCKS = [
    ("core_clk", "#d62728", "#f4b6b6"),
    ("out_clk", "#1f77b4", "#b3d1ea"),
    ("ring_clk", "#2ca02c", "#b8e0b8"),
]
GATES = "#000000"
MACROS = "#808080"

if sys.argv[1] == "dump":
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    def onward(iterm):
        # the output that carries the clock on through a buffer, inverter, gate or multiplexer
        master = iterm.getInst().getMaster().getName()
        if re.match(r"sg13g2_s?df|sg13g2_dl", master) or iterm.getInst().getMaster().isBlock():
            return None
        if iterm.getMTerm().getName() not in ("A", "A0", "A1", "CLK"):
            return None
        for other in iterm.getInst().getITerms():
            if other.isOutputSignal() and other.getNet() is not None:
                return other
        return None

    with open(sys.argv[3], "w") as out:
        die = block.getDieArea()
        out.write(f"die\t-\t{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                out.write(f"macro\t-\t{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for clock, _, _ in CLOCKS:
            pad = block.findInst(f"u_pad_{clock}")
            start = [iterm for iterm in pad.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            seen = set()
            while start:
                driver = start.pop()
                net = driver.getNet()
                if net.getName() in seen:
                    continue
                seen.add(net.getName())
                x0, y0 = centre(driver.getInst())
                for sink in net.getITerms():
                    if sink.isOutputSignal():
                        continue
                    inst = sink.getInst()
                    box = inst.getBBox()
                    following = onward(sink)
                    if following is None:
                        master = inst.getMaster()
                        if not (master.isBlock() or master.isPad() or master.getName().startswith(("sg13g2_IOPad", "bondpad"))):
                            out.write(f"register\t{clock}\t{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                        continue
                    kind = "gate" if "slgcp" in inst.getMaster().getName() else "tree"
                    x1, y1 = centre(inst)
                    out.write(f"{kind}\t{clock}\t{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                    out.write(f"wire\t{clock}\t{x0} {y0} {x1} {y1}\n")
                    start.append(following)
else:
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clocks")
    styles = [("die", "-", "#000000"), ("macro", "-", MACROS)]
    for clock, strong, light in CLOCKS:
        styles += [("register", clock, light), ("wire", clock, strong), ("tree", clock, strong), ("gate", clock, GATES)]
    layers = {(kind, clock): layout.layer(index + 1, 0) for index, (kind, clock, _) in enumerate(styles)}
    for line in open(sys.argv[2]):
        kind, clock, coordinates = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (int(value) for value in coordinates.split())
        shapes = top.shapes(layers[(kind, clock)])
        if kind == "die":
            shapes.insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, y1),
                                    kdb.Point(x0, y1), kdb.Point(x0, y0)], 2000))
        elif kind == "wire":
            shapes.insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y1)], 1500))
        elif kind in ("tree", "gate"):
            # clock cells are a few microns wide, so draw each as a 6 um square to keep it visible
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            shapes.insert(kdb.Box(cx - 3000, cy - 3000, cx + 3000, cy + 3000))
        else:
            shapes.insert(kdb.Box(x0, y0, x1, y1))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, (kind, clock, colour) in enumerate(styles):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@1"
        props.name = f"{kind} {clock}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 640
    view.save_image(sys.argv[3], size, size)
    print(" ".join(f"{clock}: {strong} tree, {light} registers" for clock, strong, light in CLOCKS) + f", gates {GATES}")
