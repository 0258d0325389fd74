import argparse
import os
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser(description="pad list of the chip from a database, held to the pad plan")
parser.add_argument("database")
parser.add_argument("--write", metavar="RST", help="write the pad list here")
parser.add_argument("--compare", metavar="RST", help="fail if this file differs from the pad list")
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"pad list: cannot run, no database {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


def overlaps(first, second):
    return first.xMin() <= second.xMax() and second.xMin() <= first.xMax() \
        and first.yMin() <= second.yMax() and second.yMin() <= first.yMax()


def number(value):
    return f"{value:,.1f}".removesuffix(".0")


# pad plan
probes = [f"probe[{bit}]" for bit in range(32)]
plan = {
    "north": ["VDD", "VSS", "IOVDD", "IOVSS", "probe[14]", "probe[15]", "core_clk", "rst_n", "ring_clk", "ring_in",
              "ring_load", "ring_out", "test_mode", "scan_en", "probe[30]", "probe[31]"],
    "east": ["VDD", "VSS", "IOVDD", "IOVSS", "out_clk", "out_fwd"] + [f"out_data[{bit}]" for bit in range(8)]
            + ["out_valid", "out_ready"],
    "south": ["VDD", "VSS"] + probes[16:30],
    "west": ["VDD", "VSS"] + probes[0:14],
}
supply_cells = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
output_cells = {"ring_out": "sg13g2_IOPadOut16mA", "out_fwd": "sg13g2_IOPadOut30mA", "out_valid": "sg13g2_IOPadOut30mA"}
output_cells.update({f"out_data[{bit}]": "sg13g2_IOPadOut30mA" for bit in range(8)})


def planned_cell(signal):
    return supply_cells.get(signal) or output_cells.get(signal) or "sg13g2_IOPadIn"


# ring cells by side, ordered from the side's start (west end of north and south, north end of west and east)
pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_Filler")]
corners = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]


def side_of(inst):
    box = inst.getBBox()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def along(inst, side):
    box = inst.getBBox()
    return box.xMin() if side in ("north", "south") else -box.yMax()


sides = {side: [] for side in plan}
for inst in pads + fillers:
    sides[side_of(inst)].append(inst)
for members in sides.values():
    members.sort(key=lambda inst: along(inst, side_of(inst)))

differences = []

# one row per pad
rows = {side: [] for side in plan}
for side, members in sides.items():
    place = 0
    for index, inst in enumerate(members):
        if inst not in pads:
            continue
        place += 1
        master = inst.getMaster().getName()
        bonds = [bond for bond in bond_pads if overlaps(bond.getBBox(), inst.getBBox())]
        if len(bonds) != 1:
            differences.append(f"{inst.getName()} has {len(bonds)} bond pads")
            continue
        box = bonds[0].getBBox()
        centre = (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)
        bond_net = bonds[0].findITerm("pad").getNet()
        if master in supply_cells.values():
            signal = next(name for name, cell in supply_cells.items() if cell == master)
            direction = "supply"
            domain = "core" if signal in ("VDD", "VSS") else "I/O"
            neighbours = members[max(index - 1, 0):index] + members[index + 1:index + 2]
            if len(neighbours) < 2 or any(neighbour not in fillers for neighbour in neighbours):
                differences.append(f"supply pad {signal} on the {side} side has no I/O filler on both sides")
        else:
            net = inst.findITerm("pad").getNet()
            terms = [] if net is None else net.getBTerms()
            if len(terms) != 1:
                differences.append(f"{inst.getName()} drives no chip port")
                continue
            signal = terms[0].getName()
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(terms[0].getIoType(), terms[0].getIoType().lower())
            domain = "I/O"
        if bond_net is None or bond_net.getName() != signal:
            differences.append(f"bond pad over {inst.getName()} is not on {signal}")
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if pin in ("iovdd", "iovss", "vdd", "vss"):
                found = iterm.getNet().getName() if iterm.getNet() is not None else "no net"
                if found != pin.upper():
                    differences.append(f"{inst.getName()}/{pin} is on {found}, not {pin.upper()}")
        rows[side].append({"place": place, "signal": signal, "direction": direction, "domain": domain,
                           "cell": master, "centre": centre})

# against the plan: sides, cells and directions
for side, expected in plan.items():
    found = [row["signal"] for row in rows[side]]
    if len(found) != len(expected):
        differences.append(f"{side} side has {len(found)} pads, the plan has {len(expected)}")
    for signal in sorted(set(expected) - set(found)):
        differences.append(f"{signal} is missing from the {side} side")
    for signal in sorted(set(found) - set(expected)):
        differences.append(f"{signal} is on the {side} side, the plan puts it elsewhere")
    for signal, count in Counter(found).items():
        if count > 1:
            differences.append(f"{signal} appears {count} times on the {side} side")
    for row in rows[side]:
        signal = row["signal"]
        if signal in expected and row["cell"] != planned_cell(signal):
            differences.append(f"{signal} is on {row['cell']}, the plan has {planned_cell(signal)}")
        if signal in output_cells and row["direction"] != "out" \
                or signal not in output_cells and signal not in supply_cells and row["direction"] != "in":
            differences.append(f"{signal} is {row['direction']}, against its pad cell")

# against the plan: order
places = {side: {row["signal"]: row["place"] for row in rows[side]} for side in plan}
west = [places["west"].get(signal) for signal in probes[0:14]]
if None not in west and west != sorted(west):
    differences.append("probe[0] to probe[13] are not in order from the north end of the west side")
north = places["north"]
others = [north[signal] for signal in plan["north"][6:14] if signal in north]
if any(north.get(signal, 0) > min(others, default=99) for signal in ("probe[14]", "probe[15]")):
    differences.append("probe[15:14] are not at the west end of the north side")
if any(north.get(signal, 99) < max(others, default=0) for signal in ("probe[30]", "probe[31]")):
    differences.append("probe[31:30] are not at the east end of the north side")
if sorted(north.get(signal, 0) for signal in ("core_clk", "rst_n")) != [8, 9]:
    differences.append("core_clk and rst_n are not in the two centre places of the north side")
if len(corners) != 4:
    differences.append(f"{len(corners)} corner cells, 4 expected")

# the floorplan's own table, read from the settings when make gives them
for side in plan:
    listed = os.environ.get(f"FLOORPLAN_PADS_{side.upper()}")
    found = [row["signal"] for row in rows[side]]
    if listed is not None and listed.split() != found:
        differences.append(f"{side} pads run {' '.join(found)}, the floorplan's table has {listed}")

if differences:
    for difference in differences:
        print(f"pad list: {difference}")
    sys.exit(f"pad list: FAIL, {len(differences)} differences from the pad plan in {args.database}")


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


# the document
lines = [
    "========",
    "Pad list",
    "========",
    "",
    "This file is generated by ``scripts/pad_list.py`` from the final database",
    "(``make pad-list``) and must not be edited by hand. ``make check-pads``",
    "fails when the database leaves the pad plan or differs from this file.",
    "",
    f"The die is {number(um(die.dx()))} um square with {len(pads)} pads, sixteen a side. Places",
    "are counted from the west end of the north and south sides and from the",
    "north end of the west and east sides. The bond pad centre is given in um",
    "from the lower left corner of the die. Every pad cell takes ``IOVDD`` and",
    "``IOVSS`` for its pad side and ``VDD`` and ``VSS`` for its core side from",
    "the pad ring, so the signal pads switch at the I/O supply.",
    "",
]
for side in ("north", "east", "south", "west"):
    body = [[row["place"], f"``{row['signal']}``", row["direction"], row["domain"], f"``{row['cell']}``",
             f"{row['centre'][0]:g}", f"{row['centre'][1]:g}"] for row in rows[side]]
    lines += [side.capitalize(), "=" * len(side), ""]
    lines += table(["Place", "Signal", "Dir", "Domain", "Pad cell", "Bond x (um)", "Bond y (um)"], body)

names = {(True, True): "north-west", (True, False): "south-west", (False, True): "north-east",
         (False, False): "south-east"}
centre_x, centre_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
placed_corners = sorted(names[(inst.getBBox().xMin() < centre_x, inst.getBBox().yMin() > centre_y)] for inst in corners)
corner_cells = " ".join(sorted({f"``{inst.getMaster().getName()}``" for inst in corners}))
lines += ["Corners and fillers", "===================", "",
          f"Each corner ({', '.join(placed_corners)}) holds a {corner_cells} cell.",
          "I/O fillers close the gaps between the pads and stand on both sides of",
          "every supply pad.", ""]
order = ("north", "east", "south", "west")
filler_masters = sorted({inst.getMaster() for inst in fillers}, key=lambda master: -master.getWidth())
counts = Counter((side_of(inst), inst.getMaster().getName()) for inst in fillers)
body = [[f"``{master.getName()}``", f"{um(master.getWidth()):g}"]
        + [counts[(side, master.getName())] for side in order] for master in filler_masters]
body.append(["total width (um)", ""] + [f"{sum(um(inst.getMaster().getWidth()) for inst in fillers if side_of(inst) == side):g}"
                                        for side in order])
lines += table(["Filler cell", "Width (um)"] + [side.capitalize() for side in order], body)
text = "\n".join(lines) + "\n"

if args.write:
    with open(args.write, "w") as output:
        output.write(text)
    print(f"pad list: {len(pads)} pads written to {args.write}")
if args.compare:
    old = open(args.compare).read() if os.path.isfile(args.compare) else ""
    if old != text:
        sys.exit(f"pad list: FAIL, {args.compare} differs from the pad list of {args.database}; run make pad-list")
print(f"pad list: pass, {len(pads)} pads as planned")
