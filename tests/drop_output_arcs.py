# Bad input for the views check: a timing model with every arc of one output port taken out.
# python3 tests/drop_output_arcs.py SOURCE PORT OUTPUT
import sys

source, port, output = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    lines = handle.readlines()

kept = []
pin_depth = None
timing_depth = None
depth = 0
dropped = 0
for line in lines:
    text = line.strip()
    opens = text.endswith("{")
    if opens and text.replace(" ", "").startswith(f'pin("{port}")'):
        pin_depth = depth
    elif opens and pin_depth is not None and depth == pin_depth + 1 and text.startswith("timing"):
        timing_depth = depth
        dropped += 1
    if timing_depth is None:
        kept.append(line)
    depth += line.count("{") - line.count("}")
    if timing_depth is not None and depth == timing_depth:
        timing_depth = None
    if pin_depth is not None and depth == pin_depth:
        pin_depth = None

if dropped == 0:
    sys.exit(f"{source} has no timing group under pin {port}")
with open(output, "w") as handle:
    handle.writelines(kept)
print(f"{dropped} timing groups of {port} taken out of {source} into {output}")
