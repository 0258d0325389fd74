import sys

import odb

source, target, master_name, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
master = db.findMaster(master_name)
if master is None:
    sys.exit(f"clock-stages-fault: cannot run, no cell {master_name}")


def clocked_register(inst):
    clock = inst.findITerm("CLK")
    return (clock is not None and inst.findITerm("Q") is not None and clock.getNet() is not None
            and clock.getNet().getSigType() == "CLOCK")


# the first register by name gets a chain of buffers in front of its clock pin
registers = sorted((inst for inst in block.getInsts() if clocked_register(inst)), key=lambda inst: inst.getName())
if not registers:
    sys.exit("clock-stages-fault: cannot run, no register on a clock net")
register = registers[0]
clock = register.findITerm("CLK")
net = clock.getNet()
clock.disconnect()
for index in range(count):
    buffer = odb.dbInst_create(block, master, f"clock_fault_{index}")
    buffer.setLocation(*register.getLocation())
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"clock_fault_{index}_net")
    net.setSigType("CLOCK")
    buffer.findITerm("X").connect(net)
clock.connect(net)
odb.write_db(db, target)
print(f"clock-stages-fault: delayed {register.getName().replace(chr(92), '')} behind {count} {master_name}")
