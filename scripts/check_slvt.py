# SLVT share of the standard cells in a database: openroad -python scripts/check_slvt.py DATABASE
import os
import sys

import odb

CAP_PERCENT = 25
PLAN_PERCENT = 15
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.stdout.flush()
    os._exit(1)


if len(sys.argv) != 2:
    fail("usage: openroad -python scripts/check_slvt.py DATABASE")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"no database {path}")

try:
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
except Exception as error:
    fail(f"{path} unreadable: {error}")

# Standard cells, macros and physical-only cells aside
cells = 0
slvt = 0
flavours = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
        continue
    flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "other"
    flavours[flavour] = flavours.get(flavour, 0) + 1
    cells += 1
    if name.endswith("_ASAP7_75t_SL"):
        slvt += 1

if cells == 0:
    fail(f"no standard cells in {path}")
unknown = {flavour: count for flavour, count in flavours.items() if flavour not in ("L", "SL", "R", "SRAM")}
if unknown:
    fail(f"cells of no known flavour in {path}: {unknown}")

share = 100.0 * slvt / cells
mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
plan = "over" if share > PLAN_PERCENT else "within"
figure = (f"{slvt} of {cells} standard cells SLVT, {share:.1f}% against the cap of {CAP_PERCENT}%, {plan} the plan's {PLAN_PERCENT}% "
          f"({mix}; taps, fill and decap aside) in {path}")
if share > CAP_PERCENT:
    print(f"FAIL slvt: {figure}")
    sys.stdout.flush()
    os._exit(1)
print(f"PASS slvt: {figure}")
sys.stdout.flush()
os._exit(0)
