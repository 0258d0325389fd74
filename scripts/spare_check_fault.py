import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("work")
parser.add_argument("--python-db", default="openroad -no_splash -python -exit")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--spare-min-pct", type=float, default=2.0)
parser.add_argument("--decap-max-gap-um", type=float, default=20.0)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def report(message):
    print(f"spare-check-fault: {message}", flush=True)


def cannot_run(message):
    report(f"cannot run, {message}")
    sys.exit(1)


spare_line = re.compile(r"layout-targets: (\d+) spare cells free .*, (\d+) taken into use, "
                        r"(\d+) um2 of (\d+) um2 standard-cell area, ([\d.]+) %")
checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_targets.py")


def layout_targets(database):
    command = shlex.split(arguments.python_db) + [
        checker, database, "--spare-prefix", arguments.spare_prefix,
        "--spare-min-pct", f"{arguments.spare_min_pct:g}", "--decap-max-gap-um", f"{arguments.decap_max_gap_um:g}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"layout-targets on {database}: {error}")
    lines = [line for line in run.stdout.splitlines() if line.startswith("layout-targets:")]
    found = [spare_line.match(line) for line in lines if spare_line.match(line)]
    if not found:
        cannot_run(f"layout-targets gave no spare line on {database} (exit {run.returncode})")
    free, used, spare_area, cell_area, _ = found[0].groups()
    return run.returncode, found[0].group(0), lines, int(free), int(used), float(spare_area), float(cell_area)


if not os.path.isfile(arguments.database):
    cannot_run(f"no database {arguments.database}")
os.makedirs(arguments.work, exist_ok=True)
copy = os.path.join(arguments.work, "spares_taken.odb")
shutil.copyfile(arguments.database, copy)

# the copy as it stands
_, line, lines, free_before, used_before, spare_area, cell_area = layout_targets(copy)
report(f"before: {line.removeprefix('layout-targets: ')}")
if any("FAIL spare area" in line for line in lines):
    cannot_run("the spare area already fails before the edit")
# 5 um2 under the target, since the report gives whole um2
target = arguments.spare_min_pct / 100 * cell_area - 5

db = odb.dbDatabase.create()
odb.read_db(db, copy)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


def pins(inst, direction):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getIoType() == direction
            and iterm.getMTerm().getSigType() == "SIGNAL"]


# spares as flow/spares.py leaves them, gathered by group
group_name = re.compile(rf"^({re.escape(arguments.spare_prefix)}\d+_\d+)_")
groups = {}
for inst in block.getInsts():
    match = group_name.match(inst.getName())
    if match is None or inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    if pins(inst, "INPUT") and pins(inst, "OUTPUT") and all(iterm.getNet() is None for iterm in pins(inst, "OUTPUT")):
        groups.setdefault(match.group(1), []).append(inst)
for members in groups.values():
    members.sort(key=lambda inst: (-area(inst), inst.getName()))

# the largest free cell of every group first, then the next, until the free area is under the target
taken = []
taken_area = 0.0
rank = 0
while spare_area - taken_area >= target:
    row = [members[rank] for _, members in sorted(groups.items()) if rank < len(members)]
    if not row:
        cannot_run(f"{len(taken)} free spares of {taken_area:.0f} um2 do not bring the area under the target")
    for inst in row:
        if spare_area - taken_area < target:
            break
        taken.append(inst)
        taken_area += area(inst)
    rank += 1

# a functional net that is driven and loaded outside the spares
source = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isDoNotTouch():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if (len(drivers) == 1 and len(net.getITerms()) > 1 and not drivers[0].getInst().getName().startswith(arguments.spare_prefix)
            and not drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie")):
        source = net
        break
if source is None:
    cannot_run("no functional net to take the spares' inputs from")
source_name = source.getName()

# A chain from the functional net: each cell's first input leaves its tie net for the net ahead,
# and each output but the last drives the next cell. Spares and tie nets are dont_touch, which
# the connection calls refuse.
for index, inst in enumerate(taken):
    inst.setDoNotTouch(False)
    pin = pins(inst, "INPUT")[0]
    if pin.getNet() is not None:
        pin.getNet().setDoNotTouch(False)
        pin.disconnect()
    pin.connect(source)
    if index < len(taken) - 1:
        source = odb.dbNet_create(block, f"spare_check_fault_{index}")
        pins(inst, "OUTPUT")[0].connect(source)
odb.write_db(db, copy)
report(f"{len(taken)} spares of {taken_area:.0f} um2 taken into use in {copy}, the chain starts on net {source_name}")
odb.dbDatabase.destroy(db)

# the edited copy must fail on its spare area
status, line, lines, free_after, used_after, _, _ = layout_targets(copy)
report(f"after: {line.removeprefix('layout-targets: ')}")
for line in lines:
    if "FAIL" in line:
        report(f"after: {line.removeprefix('layout-targets: ')}")
if used_after != used_before + len(taken) or free_after != free_before - len(taken):
    report(f"FAIL layout-targets counts {used_after} in use and {free_after} free, "
           f"{used_before + len(taken)} and {free_before - len(taken)} expected")
    sys.exit(1)
if status == 0 or not any("FAIL spare area" in line for line in lines):
    report(f"FAIL layout-targets did not fail on the spare area of the edited copy (exit {status})")
    sys.exit(1)
report("layout-targets fails on the spare area of the edited copy as it must")
report("pass")
