import os
import sys

import odb

USAGE = "openroad -python -no_splash -exit scripts/wire_changes.py BEFORE.odb AFTER.odb [CHANGED_NETS.txt]"


# Every entry of a net's wire, opcode and data, in order
def wire_entries(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def signal_wires(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL input: {path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL input: {path} is not a database")
    wires = {}
    for net in database.getChip().getBlock().getNets():
        if net.isSpecial() or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        wires[net.getName()] = wire_entries(net)
    return wires


arguments = sys.argv[1:]
if len(arguments) not in (2, 3):
    raise SystemExit(f"usage: {USAGE}")

before = signal_wires(arguments[0])
after = signal_wires(arguments[1])

# Nets by what happened to their wire
same = []
changed = []
removed = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
for name in sorted(set(before) & set(after)):
    if before[name] == after[name]:
        same.append(name)
    else:
        changed.append(name)
unwired = [name for name in after if after[name] is None]

print(f"{len(same)} signal nets of two pins or more with the same wire, {len(changed)} changed, "
      f"{len(added)} added, {len(removed)} removed, {len(unwired)} without a wire after")

if len(arguments) == 3:
    with open(arguments[2], "w") as output:
        for name in changed + added:
            output.write(name + "\n")
