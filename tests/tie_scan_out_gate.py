# Bad input for the scan check of check_floorplan.py: the stitched database with the end gate of one
# chain taking its second input from a tie-high cell instead of scan_en, which lets the chain drive
# scan_out in function mode.
# openroad -python tests/tie_scan_out_gate.py DATABASE CHAIN OUTPUT
import os
import sys

import odb

TIE_HIGH = "TIEHIx1_ASAP7_75t_L"

source, chain, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]


def stop(message):
    print(f"error: {message}")
    sys.stdout.flush()
    os._exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
gate = block.findInst(f"scan_out_gate_{chain}")
if gate is None:
    stop(f"no scan_out_gate_{chain} in {source}")
enable = gate.findITerm("B")
if enable is None or enable.getNet() is None:
    stop(f"scan_out_gate_{chain} has no net on B")

# Tie cell beside the gate
tie = odb.dbInst_create(block, database.findMaster(TIE_HIGH), f"scan_out_tie_{chain}")
tie.setLocation(*gate.getLocation())
tie.setPlacementStatus("PLACED")
net = odb.dbNet_create(block, f"scan_out_tie_{chain}")
tie.findITerm("H").connect(net)

old = enable.getNet().getName()
enable.disconnect()
enable.connect(net)

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: B of scan_out_gate_{chain} moved from {old} to {TIE_HIGH} {tie.getName()}")
sys.stdout.flush()
os._exit(0)
