#!/usr/bin/env python3
"""The functional ECO's nets over the layout: macros in grey, the nets that the ECO created in
red, the nets it changed in blue, the spare buffers it used in green.

    $PYTHON_EXE scripts/eco_picture.py DEF RECORD PNG [SIZE]

RECORD is the ECO's own report (reports/fifo_reset_eco.txt), which names the nets and spares.
"""
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

def_path, record_path, image_path = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 640

# nets and spares from the record
record = open(record_path).read()
created = set(re.findall(r"drives (eco_reset_\S+?):?$", record, re.M))
changed = set(re.findall(r"RESET_B from (\S+)", record)) | set(re.findall(r"joins (\S+) \(", record))
spares = set(re.findall(r"(?:trunk|leaf) (\S+) \(sg13g2_", record))
if not created or not changed or not spares:
    sys.exit(f"eco_picture: no nets or spares read from {record_path}")

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "inst"
source = kdb.Layout()
source.read(def_path, options)
top = source.top_cell()

picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("eco")
colours = {"macro": 0x808080, "changed": 0x1f77b4, "created": 0xd62728, "spare": 0x2ca02c, "die": 0x000000}
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(colours)}

box = top.bbox()
cell.shapes(layers["die"]).insert(kdb.Path([box.p1, kdb.Point(box.right, box.bottom), box.p2,
                                            kdb.Point(box.left, box.top), box.p1], int(2 / source.dbu)))

# macros and spares from the instance outlines, wires by net name
for instance in top.each_inst():
    name = instance.property("inst")
    child = instance.cell
    if name in spares:
        cell.shapes(layers["spare"]).insert(instance.bbox().enlarged(int(3 / source.dbu)))
    elif child.name.startswith("RM_IHPSG13"):
        cell.shapes(layers["macro"]).insert(instance.bbox())
found = {"created": 0, "changed": 0}
for layer_index in source.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is None:
            continue
        net = str(net).replace("\\", "")
        kind = "created" if net in created else "changed" if net in changed else None
        if kind is None or not shape.is_path() and not shape.is_box() and not shape.is_polygon():
            continue
        found[kind] += 1
        bbox = shape.bbox()
        # wires widened to show at the picture's scale
        cell.shapes(layers[kind]).insert(bbox.enlarged(int(1.5 / source.dbu)))
if not found["created"]:
    sys.exit("eco_picture: no wire of the created nets in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (name, colour) in enumerate(colours.items()):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name in ("created", "changed", "spare") else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, size, size)
print(f"eco_picture: {found['created']} shapes of {len(created)} created nets, {found['changed']} of {len(changed)} changed nets, {len(spares)} spares")
