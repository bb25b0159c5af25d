#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage, from the logs of /usr/bin/time -v."""
import pathlib
import re
import sys

STAGES = ["1_synth", "2_floorplan", "3_pdn", "4_global_place", "4_place", "5_cts", "6_scan",
          "7_groute", "8_route", "8_extract", "8_eco", "9_final", "9_gds"]


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_report.py BUILD")
    build = pathlib.Path(sys.argv[1])
    lines = [f"{'stage':<15} {'minutes':>8} {'peak GB':>8}"]
    missing = []
    for stage in STAGES:
        path = build / "logs" / f"{stage}.time"
        if not path.is_file():
            missing.append(stage)
            continue
        text = path.read_text()
        elapsed = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
        memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        if not elapsed or not memory:
            sys.exit(f"{path}: no wall time or peak memory")
        minutes = seconds(elapsed.group(1)) / 60
        gigabytes = int(memory.group(1)) / 1024 / 1024
        lines.append(f"{stage:<15} {minutes:>8.1f} {gigabytes:>8.2f}")
    if missing:
        lines.append("not run: " + " ".join(missing))
    report = build / "reports" / "stages.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
