# openroad -python scripts/hold_loads.py DATABASE [PREFIX]
import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
prefix = sys.argv[2] if len(sys.argv) > 2 else "hold"


def is_buffer(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    return inst.getName().startswith(prefix) or master.getName().startswith(("BUF", "HB"))


# Loads past any chain of hold cells and buffers
def loads(inst, seen):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for load in net.getITerms():
            other = load.getInst()
            if load.isOutputSignal() or other.getName() in seen:
                continue
            seen.add(other.getName())
            if is_buffer(other):
                found += loads(other, seen)
            else:
                found.append(load)
        found += list(net.getBTerms())
    return found


def kind(load):
    if isinstance(load, odb.dbBTerm):
        return "port"
    master = load.getInst().getMaster()
    pin = load.getMTerm().getName()
    if master.isBlock():
        return f"{master.getName()} {pin.rstrip('0123456789[]_')}"
    if master.isSequential():
        return f"flop {pin}"
    return "logic"


# First hold cell of each chain
holds = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
firsts = []
for inst in holds:
    drivers = set()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            drivers |= {other.getInst().getName() for other in iterm.getNet().getITerms() if other.isOutputSignal()}
    if not any(name.startswith(prefix) for name in drivers):
        firsts.append(inst)

kinds = collections.Counter()
for inst in firsts:
    kinds[" and ".join(sorted({kind(load) for load in loads(inst, set())}))] += 1

print(f"{len(holds)} hold cells in {len(firsts)} chains, by the loads past each chain")
for name, count in kinds.most_common():
    print(f"{count:6d}  {name}")
