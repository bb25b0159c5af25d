# Bad input for the SLVT check: the database with 30% of its logic cells swapped to their SLVT twins.
# openroad -python tests/slvt_heavy.py SOURCE OUTPUT
import os
import sys

import odb

SHARE = 0.30

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

candidates = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L") and inst.getMaster().getType() == "CORE":
        candidates.append(inst)
candidates.sort(key=lambda inst: inst.getName())

wanted = int(SHARE * len(candidates)) + 1
swapped = 0
for inst in candidates:
    if swapped == wanted:
        break
    twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

if swapped < wanted:
    print(f"error: swapped {swapped} cells, wanted {wanted}")
    sys.stdout.flush()
    os._exit(1)
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: {swapped} of {len(candidates)} LVT logic cells swapped to SLVT")
sys.stdout.flush()
os._exit(0)
