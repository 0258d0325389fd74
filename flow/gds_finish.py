import os
import random
import re
import time

import klayout.db as kdb
import pya

start = time.time()
layout = kdb.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu
threads = int(os.environ.get("THREADS", "4"))


def um(value):
    return int(round(float(value) / dbu))


# kit layer numbers, drawn on datatype 0, fill on 22 and fill blockage on 23
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL = 22
NOFILL = 23
NO_METAL_FILL = (160, 0)

# die and rows from the DEF, which the GDS does not keep
rows = []
scale = 1.0
for line in open(in_def):
    if line.startswith("COMPONENTS"):
        break
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        scale = 1 / int(found.group(1)) / dbu
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if found:
        die = kdb.Box(*(int(int(value) * scale) for value in found.groups()))
    found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
    if found:
        x, y, count, step = (int(value) for value in found.groups())
        rows.append((int(x * scale), int(y * scale), int((x + count * step) * scale)))

# rows abut, so the smallest step between them is the row height
heights = sorted({y for x, y, end in rows})
row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
rows = kdb.Region([kdb.Box(x, y, end, y + row_height) for x, y, end in rows]).merged()

# seal ring from the kit's PCell, sized to the die and flattened into the top cell
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge = next(parameter.default for parameter in declaration.get_parameters() if parameter.name == "edgeBox")
edge = float(re.sub("[a-zA-Z]+", "", str(edge)))
width = die.width() * dbu - 2 * edge
height = die.height() * dbu - 2 * edge
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
seal = top.insert(kdb.CellInstArray(variant, kdb.Trans(die.left, die.bottom)))
seal.flatten()
layout.cleanup()
seal_inner = kdb.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
inside = seal_inner.sized(-um(os.environ["GDS_FILL_SEAL_SPACE"]))
print(f"gds_finish: seal ring {width:.1f} x {height:.1f} um inside a {edge:g} um edge, {time.time() - start:.0f} s")

# keep-outs: macros and the pad ring by outline, standard cells by outline. A cell with
# devices is a standard cell, the rest of the top cell's instances are vias.
block_pattern = re.compile(os.environ["GDS_FILL_BLOCKS"])
devices = [index for index in (layout.find_layer(number, 0) for number in (1, 5, 6, 14, 31)) if index is not None]
blocks = []
cells = kdb.Region()
standard_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if block_pattern.match(cell.name):
        blocks.append((instance.bbox(), cell.cell_index()))
    elif cell.cell_index() in standard_cells or any(not cell.bbox(index).empty() for index in devices):
        cells.insert(instance.bbox())
        standard_cells.add(cell.cell_index())
cells.merge()
margin = um(os.environ["GDS_FILL_MARGIN"])


# Blocks are kept out only on the layers that they draw, so that metal fill can pass over a
# macro or a pad corner that leaves a layer empty.
def blocked(number):
    index = layout.find_layer(number, 0)
    found = kdb.Region()
    users = set()
    for box, cell_index in blocks:
        if index is not None and not layout.cell(cell_index).bbox(index).empty():
            found.insert(box)
            users.add(cell_index)
    return found.merged().sized(margin), users


# Boxes of one size on a step, wherever one fits in the free region, through a scratch cell.
# What is left keeps one gap from them, for the next pass. fill_region hands back the
# polygons that took no box apart from the rest, so both are kept. Without an origin each
# free polygon gets its own, which reaches into narrow gaps, and the boxes are then moved
# down onto the 5 nm grid (at most 4 nm, inside the clearance).
def squares(free, box_width, box_height, gap, origin):
    scratch = layout.layer()
    probe = layout.create_cell("fill_probe")
    shape = kdb.Box(0, 0, box_width, box_height)
    probe.shapes(scratch).insert(shape)
    left = kdb.Region()
    untouched = kdb.Region()
    top.fill_region(free, probe.cell_index(), shape, kdb.Vector(box_width + gap, 0), kdb.Vector(0, box_height + gap),
                    origin, left, kdb.Vector(gap, gap), untouched, kdb.Box())
    grid = um(0.005)
    placed = []
    for polygon in kdb.Region(top.begin_shapes_rec(scratch)).each():
        box = polygon.bbox()
        placed.append(box.moved(-(box.left % grid), -(box.bottom % grid)))
    layout.delete_cell(probe.cell_index())
    layout.delete_layer(scratch)
    return placed, left + untouched


# fill_region without an origin can set boxes of one pass closer than the step, and the
# passes can come closer than the gap at a polygon's corner, so every box that comes within
# the gap of one kept before it is dropped.
def separated(boxes, gap):
    bucket = um(10)
    kept = {}
    result = []
    for box in boxes:
        reach = box.enlarged(gap, gap)
        keys = [(x, y) for x in range(reach.left // bucket, reach.right // bucket + 1)
                for y in range(reach.bottom // bucket, reach.top // bucket + 1)]
        nearest = gap * gap
        for other in (other for key in keys for other in kept.get(key, [])):
            across = max(0, other.left - box.right, box.left - other.right)
            along = max(0, other.bottom - box.top, box.bottom - other.top)
            nearest = min(nearest, across * across + along * along)
        if nearest >= gap * gap:
            result.append(box)
            for key in keys:
                kept.setdefault(key, []).append(box)
    return result


# Density over the die and in the kit's 800 um windows on a 400 um step, with the extra
# windows that end on the die's top and right edges. Areas are summed in 10 um bins.
bin_size = um(10)
columns = (die.width() + bin_size - 1) // bin_size
bin_rows = (die.height() + bin_size - 1) // bin_size


class Bins(kdb.TileOutputReceiver):
    def __init__(self):
        self.area = [[0.0] * bin_rows for column in range(columns)]

    def put(self, column, row, tile, area, dbu, clip):
        self.area[column][row] = area


def binned(region):
    bins = Bins()
    processor = kdb.TilingProcessor()
    processor.input("shapes", region)
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(bin_size * dbu, bin_size * dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.frame = die.to_dtype(dbu)
    processor.output("area", bins)
    processor.queue("_output(area, shapes.area(_tile.bbox))")
    processor.execute("density bins")
    return bins.area


def add_boxes(bins, boxes):
    for box in boxes:
        for column in range((box.left - die.left) // bin_size, (box.right - 1 - die.left) // bin_size + 1):
            for row in range((box.bottom - die.bottom) // bin_size, (box.top - 1 - die.bottom) // bin_size + 1):
                cell_box = kdb.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                                   die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)
                bins[column][row] += (box & cell_box).area()


window = um(800) // bin_size
window_step = um(400) // bin_size


def starts(count):
    return sorted(set(list(range(0, max(count - window, 0) + 1, window_step)) + [max(count - window, 0)]))


def density(bins):
    total = sum(map(sum, bins)) / die.area()
    windows = []
    for column in starts(columns):
        for row in starts(bin_rows):
            part = [bins[x][y] for x in range(column, min(column + window, columns))
                    for y in range(row, min(row + window, bin_rows))]
            windows.append(sum(part) / (len(part) * bin_size * bin_size))
    return f"{100 * total:.1f} % (800 um windows {100 * min(windows):.1f} to {100 * max(windows):.1f} %)"


def drawn_region(number, datatypes, skipped=()):
    shapes = kdb.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            search = top.begin_shapes_rec(index)
            search.unselect_cells(list(skipped))
            shapes += kdb.Region(search)
    return shapes


# Activ and GatPoly fill lie apart from cells and rows. Each GatPoly square covers its Activ
# square with the kit's 0.18 um end cap, as in the kit's own fill pattern.
front_blocks = kdb.Region([box for box, cell_index in blocks]).merged().sized(margin)
front_free = inside - front_blocks - cells.sized(margin) - rows.sized(margin)
for name in ("Activ", "GatPoly"):
    front_free -= drawn_region(LAYERS[name], [NOFILL])
activ = []
poly = []
for entry in os.environ["GDS_FILL_FRONT"].split():
    poly_size, activ_size, pitch = (um(value) for value in entry.split(":"))
    placed, front_free = squares(front_free, poly_size, poly_size, pitch - poly_size, die.p1)
    poly += placed
    activ += [box.enlarged(-((poly_size - activ_size) // 2)) for box in placed]
for name, boxes, datatypes in (("Activ", activ, [0, 20, FILL]), ("GatPoly", poly, [0, FILL])):
    number = LAYERS[name]
    top.shapes(layout.layer(number, FILL)).insert(kdb.Region(boxes))
    bins = binned(drawn_region(number, datatypes))
    print(f"gds_finish: {name} fill {sum(box.area() for box in boxes) * dbu * dbu / 1e6:.3f} mm2, "
          f"density {density(bins)}, {time.time() - start:.0f} s")

# Metal fill candidates come from GDS_FILL_SHAPES in turn, each pass in what the one before
# left: the largest squares on one grid from the die's origin, the strips and small squares
# per free polygon, so that they reach between the wires. Every tile then keeps just enough
# of them, largest first and otherwise in a fixed random order, to bring its own metal to
# the layer's target.
clearance = um(os.environ["GDS_FILL_SPACE"])
gap = um(os.environ["GDS_FILL_GAP"])
tile = um(os.environ["GDS_FILL_TILE"]) // bin_size
shapes = [[um(value) for value in entry.split(":")] for entry in os.environ["GDS_FILL_SHAPES"].split()]
for entry in os.environ["GDS_FILL_METALS"].split():
    name, direction, target = entry.split(":")
    number = LAYERS[name]
    layer_blocks, users = blocked(number)
    if name == "Metal1":
        free = inside - layer_blocks - cells.sized(margin) - rows.sized(margin)
        users |= standard_cells
    else:
        free = inside - layer_blocks
    free -= drawn_region(number, [0, 2], users).sized(clearance)
    free -= drawn_region(number, [NOFILL]) + drawn_region(NO_METAL_FILL[0], [NO_METAL_FILL[1]])

    candidates = []
    for across, along in shapes:
        box_width, box_height = (across, along) if direction == "vertical" else (along, across)
        origin = die.p1 if not candidates else None
        placed, free = squares(free, box_width, box_height, gap, origin)
        candidates += placed
    candidates = separated(candidates, gap)

    # share of each tile
    bins = binned(drawn_region(number, [0]))
    groups = {}
    for box in candidates:
        center = box.center()
        key = ((center.x - die.left) // bin_size // tile, (center.y - die.bottom) // bin_size // tile)
        groups.setdefault(key, []).append(box)
    fill = []
    for (column, row), boxes in sorted(groups.items()):
        spans = (range(column * tile, min((column + 1) * tile, columns)), range(row * tile, min((row + 1) * tile, bin_rows)))
        present = sum(bins[x][y] for x in spans[0] for y in spans[1])
        needed = float(target) * len(spans[0]) * len(spans[1]) * bin_size * bin_size - present
        random.Random(column * 1000 + row).shuffle(boxes)
        for box in sorted(boxes, key=lambda box: -box.area()):
            if needed < box.area() / 2:
                continue
            fill.append(box)
            needed -= box.area()
    top.shapes(layout.layer(number, FILL)).insert(kdb.Region(fill))
    add_boxes(bins, fill)
    print(f"gds_finish: {name} fill {sum(box.area() for box in fill) * dbu * dbu / 1e6:.3f} mm2 in {len(fill)} shapes "
          f"of {len(candidates)} places, density {density(bins)}, {time.time() - start:.0f} s")

options = kdb.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
print(f"gds_finish: {out_file} in {time.time() - start:.0f} s")
