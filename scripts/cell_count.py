#!/usr/bin/env python3
"""Cell count and area of the synthesized netlist, from Yosys's stat -json."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_JSON REPORT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    # Yosys logs the Liberty reads ahead of the JSON
    stat = json.loads(text[text.index("{"):])
    top = stat["design"]
    cells = top["num_cells_by_type"]
    total = top["num_cells"]
    area = top["area"]
    flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    macros = {name: count for name, count in cells.items() if name.startswith("fake")}
    buffers = sum(count for name, count in cells.items() if name.startswith(("BUF", "HB", "TIE")))
    lines = [
        f"cells {total}",
        f"cells_without_buffers_and_ties {total - buffers}",
        f"flops {flops}",
        f"clock_gates {gates}",
    ]
    lines += [f"macro {name} {count}" for name, count in sorted(macros.items())]
    lines.append(f"area_um2 {area:.1f}")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
