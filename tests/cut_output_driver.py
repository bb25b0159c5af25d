#!/usr/bin/env python3
"""Bad input for the four-state check: a netlist in which one output port is cut from its driver and driven X."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port", help="output bit, for example lsu_commit[1]")
parser.add_argument("output")
arguments = parser.parse_args()

text = pathlib.Path(arguments.netlist).read_text()
driver = re.compile(r"\.(Y|QN|Q|H|L)\(" + re.escape(arguments.port) + r"\)")
found = driver.findall(text)
if len(found) != 1:
    sys.exit(f"error: {len(found)} cell outputs drive {arguments.port} in {arguments.netlist}, expected one")

cut_net = "cut_" + re.sub(r"\W", "_", arguments.port)
text = driver.sub(lambda match: f".{match.group(1)}({cut_net})", text)
top_end = text.index("endmodule")
text = text[:top_end] + f"  assign {arguments.port} = 1'bx;\n" + text[top_end:]

output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"{output}: {arguments.port} cut from its {found[0]} driver and driven X")
