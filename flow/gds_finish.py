import os
import re
import time

import klayout.db as kdb
import pya

start = time.time()
layout = kdb.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(float(value) / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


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
print(f"gds_finish: seal ring {width:.1f} x {height:.1f} um inside a {edge:g} um edge, {time.time() - start:.0f} s")

# keep-outs: macros and the pad ring whole, standard cells by outline. A cell with devices is
# a standard cell, the rest of the top cell's instances are vias.
block_pattern = re.compile(os.environ["GDS_FILL_BLOCKS"])
devices = [index for index in (layout.find_layer(number, 0) for number in (1, 5, 6, 14, 31)) if index is not None]
blocks = kdb.Region()
cells = kdb.Region()
block_cells = set()
standard_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if block_pattern.match(cell.name):
        blocks.insert(instance.bbox())
        block_cells.add(cell.cell_index())
    elif cell.cell_index() in standard_cells or any(not cell.bbox(index).empty() for index in devices):
        cells.insert(instance.bbox())
        standard_cells.add(cell.cell_index())
blocks.merge()
cells.merge()
margin = um(os.environ["GDS_FILL_MARGIN"])
area = seal_inner.sized(-um(os.environ["GDS_FILL_SEAL_SPACE"])) - blocks.sized(margin)


# squares of one size on a pitch, wherever one fits in the free region, through a scratch
# cell. The part left over keeps one gap from the squares, for a finer pass. The grid starts
# at the die origin: a grid of its own in each free polygon would leave squares off the 5 nm
# grid and closer than the gap across narrow keep-outs.
def squares(free, size, pitch):
    scratch = layout.layer()
    probe = layout.create_cell("fill_probe")
    probe.shapes(scratch).insert(kdb.Box(0, 0, size, size))
    left = kdb.Region()
    top.fill_region(free, probe.cell_index(), kdb.Box(0, 0, size, size), kdb.Vector(pitch, 0), kdb.Vector(0, pitch),
                    die.p1, left, kdb.Vector(pitch - size, pitch - size), None, kdb.Box())
    placed = kdb.Region()
    placed.insert(top.begin_shapes_rec(scratch))
    layout.delete_cell(probe.cell_index())
    layout.delete_layer(scratch)
    return placed, left


# Activ and GatPoly fill lie apart from cells and rows. Each GatPoly square covers its Activ
# square with the kit's 0.18 um end cap, as in the kit's own fill pattern.
front_free = area - cells.sized(margin) - rows.sized(margin)
for name in ("Activ", "GatPoly"):
    front_free -= kdb.Region(top.begin_shapes_rec(layout.layer(LAYERS[name], NOFILL)))
activ = kdb.Region()
poly = kdb.Region()
for entry in os.environ["GDS_FILL_FRONT"].split():
    poly_size, activ_size, pitch = (um(value) for value in entry.split(":"))
    placed, front_free = squares(front_free, poly_size, pitch)
    poly += placed
    activ += placed.sized(-(poly_size - activ_size) // 2)
top.shapes(layout.layer(LAYERS["Activ"], FILL)).insert(activ)
top.shapes(layout.layer(LAYERS["GatPoly"], FILL)).insert(poly)
print(f"gds_finish: Activ fill {mm2(activ):.3f} mm2, GatPoly fill {mm2(poly):.3f} mm2, "
      f"{time.time() - start:.0f} s")


# drawn metal outside the cells that are kept out whole
def drawn(number, skipped):
    shapes = kdb.Region()
    for datatype in (0, 2):
        search = top.begin_shapes_rec(layout.layer(number, datatype))
        search.unselect_cells(list(skipped))
        shapes.insert(search)
    return shapes


# Metal1 fill stays off the rows, where the cells and their rails leave no room. The upper
# layers get a square pitch that brings each to GDS_FILL_DENSITY over the die, no denser.
die_area = die.area() * dbu * dbu / 1e6
store = kdb.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))
target = float(os.environ["GDS_FILL_DENSITY"])
clearance = um(os.environ["GDS_FILL_SPACE"])
grid = um(0.01)
for entry in os.environ["GDS_FILL_METALS"].split():
    name, size, densest = entry.split(":")
    number = LAYERS[name]
    if name == "Metal1":
        free = area - cells.sized(margin) - rows.sized(margin) - drawn(number, block_cells | standard_cells).sized(clearance)
    else:
        free = area - drawn(number, block_cells).sized(clearance)
    free -= kdb.Region(top.begin_shapes_rec(layout.layer(number, NOFILL)))
    free -= kdb.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
    present = mm2(kdb.Region(top.begin_shapes_rec(layout.layer(number, 0)), store))
    needed = max(target * die_area - present, 0.0)
    # the pitch from the share of the free area that the fill needs, corrected once for the
    # squares that do not fit
    size = um(size)
    density = min(float(densest), needed / max(mm2(free), 1e-9))
    fill = kdb.Region()
    for attempt in range(2):
        if density > 0:
            pitch = max(round(size / density ** 0.5 / grid) * grid, size + 2 * clearance)
            fill = squares(free, size, pitch)[0]
            density = min(float(densest), density * needed / max(mm2(fill), 1e-9))
    top.shapes(layout.layer(number, FILL)).insert(fill)
    print(f"gds_finish: {name} {100 * present / die_area:.1f} % drawn, fill {mm2(fill):.3f} mm2 "
          f"({100 * mm2(fill) / die_area:.1f} %), {time.time() - start:.0f} s")

options = kdb.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
print(f"gds_finish: {out_file} in {time.time() - start:.0f} s")
