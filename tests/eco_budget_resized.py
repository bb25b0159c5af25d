# Bad input for the ECO budget: the A database with 6% of its cells resized
# (LVT logic cells swapped to their SLVT twins), over the budget's 5%.
# openroad -python tests/eco_budget_resized.py SOURCE OUTPUT
import os
import sys

import odb

SHARE = 0.06

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

cells = 0
candidates = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("TAPCELL", "FILLER")):
        continue
    cells += 1
    if master.getName().endswith("_ASAP7_75t_L") and master.getType() == "CORE" and not master.isSequential():
        candidates.append(inst)
candidates.sort(key=lambda inst: inst.getName())

wanted = int(SHARE * cells) + 1
resized = 0
for inst in candidates:
    if resized == wanted:
        break
    twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        resized += 1

if resized < wanted:
    print(f"error: resized {resized} cells, wanted {wanted}")
    sys.stdout.flush()
    os._exit(1)
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: {resized} of {cells} cells resized to SLVT")
sys.stdout.flush()
os._exit(0)
