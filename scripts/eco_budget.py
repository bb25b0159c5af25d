# ECO budget of the B stepping: openroad -python scripts/eco_budget.py A_DATABASE B_DATABASE
import os
import sys

import odb

TOUCH_CAP_PERCENT = 5
SLVT_CAP_PERCENT = 25
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def finish(verdict, message, status):
    print(f"{verdict} eco budget: {message}")
    sys.stdout.flush()
    os._exit(status)


def cells(path):
    if not os.path.isfile(path):
        finish("FAIL", f"no database {path}", 1)
    try:
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        finish("FAIL", f"{path} unreadable: {error}", 1)
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            continue
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                pins.append((iterm.getMTerm().getName(), net.getName()))
        found[inst.getName()] = (name, inst.getLocation(), inst.getOrient(), master.isBlock(), sorted(pins))
    if not found:
        finish("FAIL", f"no cells in {path}", 1)
    return found


def swapped(old, new):
    return old != new and sorted(net for _, net in old) == sorted(net for _, net in new)


if len(sys.argv) != 3:
    finish("FAIL", "usage: openroad -python scripts/eco_budget.py A_DATABASE B_DATABASE", 1)
a_path, b_path = sys.argv[1], sys.argv[2]
before = cells(a_path)
after = cells(b_path)

added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
resized = [name for name in after if name in before and after[name][0] != before[name][0]]
moved = [name for name in after if name in before and after[name][1:3] != before[name][1:3]]
pins_swapped = [name for name in after if name in before and swapped(before[name][4], after[name][4])]
touched = set(added) | set(removed) | set(resized) | set(moved) | set(pins_swapped)
touched_percent = 100.0 * len(touched) / len(before)

standard = [master for master, _, _, block, _ in after.values() if not block]
slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
slvt_percent = 100.0 * slvt / len(standard)

figures = (f"{len(touched)} of {len(before)} A instances touched, {touched_percent:.2f}% against {TOUCH_CAP_PERCENT}% "
           f"({len(added)} added, {len(resized)} resized, {len(moved)} moved, {len(pins_swapped)} with pins swapped, "
           f"{len(removed)} removed); "
           f"SLVT {slvt} of {len(standard)} standard cells, {slvt_percent:.1f}% against {SLVT_CAP_PERCENT}% "
           f"(fill and taps aside) in {b_path}")
if removed or touched_percent > TOUCH_CAP_PERCENT or slvt_percent > SLVT_CAP_PERCENT:
    finish("FAIL", figures, 1)
finish("PASS", figures, 0)
