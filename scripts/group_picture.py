#!/usr/bin/env python3
import re
import sys

# A placement picture with each logic group in its own colour over the macros.
#   openroad -python scripts/group_picture.py dump DB BOXES    cell boxes by group (a cell
#                                                              without a module name takes its
#                                                              neighbours' group)
#   openroad -python scripts/group_picture.py congestion DB RPT BOXES
#                                                              macros and the global router's
#                                                              congestion report instead
#   $PYTHON_EXE scripts/group_picture.py draw BOXES PNG SIZE   the picture (KLayout)
GROUPS = [
    ("macro", None, "#404040"),
    ("lane 0", r"^u_core\.u_lane0\.", "#1f77b4"),
    ("lane 1", r"^u_core\.u_lane1\.", "#2ca02c"),
    ("buffers lane 0", r"^u_core\.u_framer\.g_lane\\?\[0\\?\]", "#9ecae1"),
    ("buffers lane 1", r"^u_core\.u_framer\.g_lane\\?\[1\\?\]", "#a1d99b"),
    ("framer", r"^u_core\.u_framer\.", "#ff7f0e"),
    ("FIFO and serializer", r"^u_core\.(u_fifo|u_serializer)", "#d62728"),
    ("ring and control", r"^u_core\.", "#9467bd"),
    ("clock tree", r"^(clkbuf|clkload|clksplit|clkedge|clksram|delaybuf)", "#e377c2"),
    ("other", r"", "#c7c7c7"),
    ("overflow", None, "#ff0000"),
]


def group_of(name, is_macro):
    if is_macro:
        return "macro"
    for label, pattern, _ in GROUPS[1:]:
        if re.search(pattern, name):
            return label
    return "other"


if sys.argv[1] == "congestion":
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(sys.argv[4], "w") as out:
        die = block.getDieArea()
        out.write(f"die\t{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                out.write(f"macro\t{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(sys.argv[3]).read()):
            x0, y0, x1, y1 = (int(float(value) * dbu) for value in match.groups())
            out.write(f"overflow\t{x0} {y0} {x1} {y1}\n")
elif sys.argv[1] == "dump":
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    # cells without a module in their name join the group that most of their neighbours belong to
    named = {inst.getName(): group_of(inst.getName(), inst.getMaster().isBlock()) for inst in block.getInsts()}

    def neighbours(inst):
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                label = named[other.getInst().getName()]
                if other.getInst() != inst and label not in ("other", "macro", "clock tree"):
                    votes[label] = votes.get(label, 0) + 1
        return max(votes, key=votes.get) if votes else "other"

    with open(sys.argv[3], "w") as out:
        die = block.getDieArea()
        out.write(f"die\t{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isPad() or master.getName().startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
                continue
            if re.match(r"^(DECAP_|FILL_|PHY_|TAP_)", inst.getName()) or master.isFiller():
                continue
            box = inst.getBBox()
            label = named[inst.getName()]
            if label == "other":
                label = neighbours(inst)
            out.write(f"{label}\t{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
else:
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("groups")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(GROUPS)}
    outline = layout.layer(100, 0)
    for line in open(sys.argv[2]):
        label, coordinates = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (int(value) for value in coordinates.split())
        layer = outline if label == "die" else layers[label]
        if label == "die":
            top.shapes(layer).insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, y1),
                                               kdb.Point(x0, y1), kdb.Point(x0, y0)], 2000))
        else:
            top.shapes(layer).insert(kdb.Box(x0, y0, x1, y1))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, (label, _, colour) in enumerate(GROUPS):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@1"
        props.name = label
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = "100/0@1"
    props.fill_color = 0x000000
    props.frame_color = 0x000000
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 640
    view.save_image(sys.argv[3], size, size)
    print(" ".join(f"{label}={colour}" for label, _, colour in GROUPS))
