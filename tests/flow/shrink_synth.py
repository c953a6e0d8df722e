# Bad input for the floorplan check's listed misses (runs/flow_checks.rst, "Listed misses"):
# usage: openroad -python -exit tests/flow/shrink_synth.py IN.odb OUT.odb AREA_UM2
# Writes a copy of the synthesised database with sg13g2_nand2_1 cells removed until
# AREA_UM2 is gone, so that the starting utilisation falls to the 53% target.
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
target = float(sys.argv[3]) * unit * unit
removed = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if removed >= target:
        break
    if master.getName().startswith("sg13g2_nand2_1"):
        removed += master.getWidth() * master.getHeight()
        odb.dbInst_destroy(inst)
print(f"removed {removed / unit / unit:.0f} um2")
odb.write_db(db, sys.argv[2])
