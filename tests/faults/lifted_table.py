# Deliberate test fault: ramp table 3 lifted two routing tiles off the south core edge
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
lift = round(14.28 * scale)
halo = round(10 * scale)

table = block.findInst("g_ramp\\[3\\].u_ramp.table_memory.u_macro")
box = table.getBBox()
left, right, top = box.xMin() - halo, box.xMax() + halo, box.yMax()


def lift_up(inst):
    # A fixed instance can't be moved until it is released
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + lift)
    inst.setPlacementStatus(status)


# The cells in front of its pins go up with it, so that no keep-out is broken
moved = 0
for inst in block.getInsts():
    cell = inst.getBBox()
    if inst.getMaster().isBlock() or cell.xMax() <= left or right <= cell.xMin():
        continue
    if top <= cell.yMin() < top + lift + halo:
        lift_up(inst)
        moved += 1
lift_up(table)
print(f"{table.getName()} lifted {lift / scale} um, {moved} cells with it")

odb.write_def(block, target)
