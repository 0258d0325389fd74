"""Figures and pictures of the supply-stub ECO for its run record: the current that each north
and south feed point drives into the grid in the sign-off drop analyses before and after, the
static drop of each net, the layers on which the two GDS files differ, and the stubs over one
north and one south pad in both.

    $PYTHON_EXE scripts/pad_stub_record.py --before-run DIR --after-run DIR
        --before-gds GDS --after-gds GDS --out DIR

A run folder is a sign-off run's (build/signoff/NAME): ir/NET.tcl holds the feed boxes that
the analysis used, ir/NET.current.csv each segment's current and report.json the drop.
"""
import argparse
import csv
import json
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--before-run", required=True)
parser.add_argument("--after-run", required=True)
parser.add_argument("--before-gds", required=True)
parser.add_argument("--after-gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--peak-scale", type=float, default=1.25)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# current density limits of the technology LEF, mA per um of width
LIMITS = {"TopMetal1": 15.0, "TopMetal2": 16.0}
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"pad_stub_record: {message}")


def feed_boxes(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    if not os.path.isfile(path):
        fail(f"no {path}")
    found = re.search(r"^set ::so::sources \[list (.*)\]$", open(path).read(), re.M)
    if not found:
        fail(f"no feed boxes in {path}")
    boxes = [(layer, *(int(value) / 1000 for value in numbers))
             for layer, *numbers in re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1))]
    if not boxes:
        fail(f"no feed box read from {path}")
    return boxes


def inside(box, layer, x, y):
    return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def feed_currents(run, net, boxes):
    path = os.path.join(run, "ir", f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    currents = [0.0] * len(boxes)
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            first = (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            second = (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            for index, box in enumerate(boxes):
                if inside(box, *first) != inside(box, *second):
                    currents[index] += abs(float(row["Current"]))
    if not rows:
        fail(f"no segment in {path}")
    return currents


def drops(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
    items = json.load(open(path))["checks"]["ir"]["items"]
    result = {}
    for item in items:
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item["text"])
        if found and value:
            result[found.group(1)] = (float(value.group(1)), float(value.group(2)))
    if set(result) != set(NETS):
        fail(f"no drop of {', '.join(set(NETS) - set(result))} in {path}")
    return result


# feed points north and south of the core: the stubs over the pads
lines = ["feed point currents in the sign-off drop analyses (peak workload), and at "
         f"{arguments.peak_scale:g} times peak against the LEF's current density limit", ""]
header = f"{'run':7} {'net':4} {'layer':10} {'feed box (um)':38} {'width':>6} {'peak mA':>8} " \
         f"{'x' + format(arguments.peak_scale, 'g') + ' mA':>8} {'mA/um':>6} {'limit':>6}"
lines.append(header)
for label, run in (("before", arguments.before_run), ("after", arguments.after_run)):
    for net in NETS:
        boxes = feed_boxes(run, net)
        currents = feed_currents(run, net, boxes)
        for box, current in zip(boxes, currents):
            layer, x0, y0, x1, y1 = box
            if 400 < (y0 + y1) / 2 < 1700:
                continue
            width = x1 - x0
            scaled = current * 1000 * arguments.peak_scale
            lines.append(f"{label:7} {net:4} {layer:10} ({x0:7.2f}, {y0:7.2f}) to ({x1:7.2f}, {y1:7.2f}) "
                         f"{width:6.2f} {current * 1000:8.2f} {scaled:8.2f} {scaled / width:6.2f} {LIMITS[layer]:6.1f}")
lines += ["", "static drop (sign-off ir)"]
before = drops(arguments.before_run)
after = drops(arguments.after_run)
for net in NETS:
    lines.append(f"{net}: before {before[net][0]:.5f} % ({before[net][1]:.2f} mV), "
                 f"after {after[net][0]:.5f} % ({after[net][1]:.2f} mV)")
open(os.path.join(arguments.out, "pad_stub_currents.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

# every layer of both GDS files, drawn and fill: what differs, and where
before_layout = kdb.Layout()
before_layout.read(arguments.before_gds)
after_layout = kdb.Layout()
after_layout.read(arguments.after_gds)
layers = {}
for side, layout in enumerate((before_layout, after_layout)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
store = kdb.DeepShapeStore()
differences = ["layers of the two GDS files that differ (layer/datatype, polygons of the XOR, its area "
               "and bounding box in um)"]
for (number, datatype), (before_index, after_index) in sorted(layers.items()):
    regions = []
    for layout, index in ((before_layout, before_index), (after_layout, after_index)):
        regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None else kdb.Region())
    xor = regions[0] ^ regions[1]
    if not xor.is_empty():
        box = xor.bbox().to_dtype(before_layout.dbu)
        differences.append(f"{number}/{datatype}: {xor.count()} polygons, {xor.area() * before_layout.dbu ** 2:.2f} um2, "
                           f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
differences.append(f"{len(differences) - 1} of {len(layers)} layers differ")
open(os.path.join(arguments.out, "pad_stub_gds_diff.txt"), "w").write("\n".join(differences) + "\n")
print("\n".join(differences))

# pictures: TopMetal1, TopVia2 and TopMetal2 around the south VDD and VSS stubs and the north
# ones, before and after
WINDOWS = {"south": (330.0, 270.0, 520.0, 345.0), "north": (515.0, 1765.0, 705.0, 1840.0)}
LAYERS = [("126/0", 0x9ecae1, 0x1f77b4, 0, "TopMetal1"), ("134/0", 0xd62728, 0xd62728, 5, "TopMetal2"),
          ("133/0", 0x000000, 0x000000, 0, "TopVia2")]
for label, gds in (("before", arguments.before_gds), ("after", arguments.after_gds)):
    if not os.path.isfile(gds):
        fail(f"no {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.clear_layers()
    for source, fill, frame, pattern, name in LAYERS:
        properties = lay.LayerProperties()
        properties.source = source
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    for side, (x0, y0, x1, y1) in WINDOWS.items():
        view.zoom_box(kdb.DBox(x0, y0, x1, y1))
        path = os.path.join(arguments.out, f"pad_stub_{side}_{label}.png")
        view.save_image(path, 760, 300)
        print(f"pad_stub_record: {path}")
