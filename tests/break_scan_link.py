# Bad input for the scan check: the stitched database with the SI of the middle flop of one chain left open.
# openroad -python tests/break_scan_link.py DATABASE CHAINS CHAIN OUTPUT
import os
import re
import sys

import odb

database_path, chains_path, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]


def stop(message):
    print(f"error: {message}")
    sys.stdout.flush()
    os._exit(1)


flops = []
current = None
for line in open(chains_path).read().splitlines():
    header = re.fullmatch(r"chain (\d+) clock \w+ length \d+", line)
    if header:
        current = int(header.group(1))
    elif current == chain:
        flops.append(line)
if not flops:
    stop(f"no chain {chain} in {chains_path}")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
name = flops[len(flops) // 2]
flop = block.findInst(name)
if flop is None:
    flop = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
if flop is None:
    stop(f"no instance {name}")
flop.findITerm("SI").disconnect()

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: SI of {name}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {chain}, left open")
sys.stdout.flush()
os._exit(0)
