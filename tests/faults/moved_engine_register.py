# Deliberate test fault: one register of ramp engine 2 moved into the north half of the core
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()

register = next(inst for inst in block.getInsts() if inst.getName().startswith("g_ramp\\[2\\].u_ramp.count\\[0\\]"))
table = block.findInst("g_ramp\\[2\\].u_ramp.table_memory.u_macro")

# Above the middle of table 2, three quarters of the way up the core
box = table.getBBox()
x = (box.xMin() + box.xMax()) // 2
x -= (x - core.xMin()) % site_width
y = core.yMin() + 3 * (core.yMax() - core.yMin()) // 4
y -= (y - core.yMin()) % row_height
register.setLocation(x, y)

# The new spot must keep clear of every macro, so that only the engine rule can see the fault
scale = block.getDbUnitsPerMicron()
halo = 10 * scale
cell = register.getBBox()
for macro in block.getInsts():
    near = macro.getBBox()
    if macro.getMaster().isBlock() and cell.xMin() < near.xMax() + halo and near.xMin() - halo < cell.xMax() \
            and cell.yMin() < near.yMax() + halo and near.yMin() - halo < cell.yMax():
        sys.exit(f"moved_engine_register: the new spot is next to {macro.getName()}")
print(f"{register.getName()} moved to {x / scale:.2f}, {y / scale:.2f} um")

odb.write_def(block, target)
