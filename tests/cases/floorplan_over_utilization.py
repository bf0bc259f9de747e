"""Bad input for the floorplan check: cells added until utilization stands two points above 53%, or above
the placed figure where that is higher.

Each added cell is an unconnected copy of a placed cell's master, placed on that cell, so that only the cell
area changes. Run with: openroad -python -no_init -no_splash -exit floorplan_over_utilization.py PLACED.odb OUT.odb
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


used = sum(area(inst.getMaster()) for inst in block.getInsts()
           if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE", "CORE_WELLTAP"))
wanted = (max(0.53, used / core_area) + 0.02) * core_area - used
# Logic cells only, since a copied flop would miss the scan enable
models = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
          and inst.getName().startswith("u_page_store.")
          and not inst.getMaster().getName().startswith(("SDF", "DFF", "ICG", "DLL"))]
added = 0.0
count = 0
while added < wanted:
    model = models[count % len(models)]
    copy = odb.dbInst_create(block, model.getMaster(), f"over_utilization_{count}")
    copy.setLocation(*model.getLocation())
    copy.setOrient(model.getOrient())
    copy.setPlacementStatus("PLACED")
    added += area(model.getMaster())
    count += 1
print(f"added {count} cells of {added:.1f} um2")
odb.write_db(database, sys.argv[2])
