"""Bad input for the floorplan check: register-block cells swapped into the slices' places around the keep-out.

Run with: openroad -python -no_init -no_splash -exit floorplan_regs_at_monitor.py PLACED.odb OUT.odb
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
blockage = next(blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
ring = 10 * block.getDbUnitsPerMicron()
outer = (blockage.xMin() - ring, blockage.yMin() - ring, blockage.xMax() + ring, blockage.yMax() + ring)


def near(inst):
    box = inst.getBBox()
    return box.xMin() < outer[2] and outer[0] < box.xMax() and box.yMin() < outer[3] and outer[1] < box.yMax()


# Cells of equal width change places, so that the copy stays legal and only the units around the keep-out differ
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slices = [inst for inst in cells if inst.getName().startswith("g_slice") and near(inst)]
registers = {}
for inst in cells:
    if inst.getName().startswith("u_regs.") and not near(inst):
        registers.setdefault(inst.getMaster().getWidth(), []).append(inst)
swapped = 0
for slice_cell in slices:
    partners = registers.get(slice_cell.getMaster().getWidth())
    if not partners:
        continue
    register_cell = partners.pop()
    slice_place = slice_cell.getLocation()
    slice_cell.setLocation(*register_cell.getLocation())
    register_cell.setLocation(*slice_place)
    swapped += 1
print(f"swapped {swapped} of {len(slices)} slice cells near the keep-out")
odb.write_db(database, sys.argv[2])
