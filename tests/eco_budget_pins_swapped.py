# Bad input for the ECO budget: the A database with the nets on the A and B
# pins of 6% of its cells swapped, over the budget's 5%.
# openroad -python tests/eco_budget_pins_swapped.py SOURCE OUTPUT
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
    first = inst.findITerm("A")
    second = inst.findITerm("B")
    if first is None or second is None or first.getNet() is None or second.getNet() is None:
        continue
    if first.getNet().getName() != second.getNet().getName():
        candidates.append(inst)
candidates.sort(key=lambda inst: inst.getName())

wanted = int(SHARE * cells) + 1
if len(candidates) < wanted:
    print(f"error: {len(candidates)} cells with pins A and B on two nets, wanted {wanted}")
    sys.stdout.flush()
    os._exit(1)
for inst in candidates[:wanted]:
    first = inst.findITerm("A")
    second = inst.findITerm("B")
    first_net = first.getNet()
    second_net = second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: pins A and B swapped on {wanted} of {cells} cells")
sys.stdout.flush()
os._exit(0)
