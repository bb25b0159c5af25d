"""Power split of a sign-off run, and the share of the macros' clock pins.

Usage: power_split.py [--label NAME ...] [--macro-mw TOML] SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Reads each sign-off folder's report.json and power/instances.tsv and prints an
RST table: total, macros by kind (count, sum and mean per bank), clock tree,
sequential, combinational, leakage and the static drop on each rail. With two
folders the columns are "before" and "after" (or the --label names) with a
change column.

A second table splits each macro kind's power by where sign-off puts it: the
Liberty internal power of the clock pins (the energy an edge in power/macro*.lib
times the edge rate that activity/activity.tcl gives the pin), the rest of the
internal power, switching, leakage, and the figure that sign-off adds for each
macro from the configuration's power.macro_mw, which is not in instances.tsv.
That added figure is found as macro_power_mw less the macro rows; --macro-mw
names the TOML file that holds [power.macro_mw] to share it out by kind, and
whatever it leaves over is printed as not attributed.

The activity also counts the cycles in which each bank is accessed (the share
of time its enable pin is high), so the table estimates what gating each clock
pin by its access would save: the clock-pin edges beyond two in each accessed
cycle, at the Liberty energy.

Stops with a message and status 1 on a missing file, a missing figure, an
unparsable line, or figures that do not add up to sign-off's.
"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "ir_drop_pct", "ir_drop_mv", "period_clk_ns", "workload_ns"]
KINDS = {"fakeram7_64x28": "slice-table banks", "fakeregfile_32x46": "commit-buffer banks"}
# The enable whose cycles are the accesses that a clock pin serves
ACCESS_PIN = {("fakeram7_64x28", "clk"): "ce_in",
              ("fakeregfile_32x46", "rclk"): "ren_in",
              ("fakeregfile_32x46", "wclk"): "wen_in"}
# Sums of rows must match sign-off's figures to this, in mW
TOLERANCE_MW = 0.001
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
IR_TEXT = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+)")


def fail(message):
    sys.exit(f"power_split.py: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


# Liberty: just enough of a reader for the macros' pins and units

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def lib_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return LIB_TOKEN.findall(text)


def lib_group(tokens, at, path):
    """Parses a group body from after its '{'; returns ([(name, args, value or body)], next index)."""
    items = []
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return items, at + 1
        if name == ";":
            at += 1
            continue
        at += 1
        if at < len(tokens) and tokens[at] == ":":
            value = []
            at += 1
            while at < len(tokens) and tokens[at] != ";" and tokens[at] != "}":
                value.append(tokens[at].strip('"'))
                at += 1
            items.append((name, None, " ".join(value)))
        elif at < len(tokens) and tokens[at] == "(":
            args = []
            at += 1
            while at < len(tokens) and tokens[at] != ")":
                if tokens[at] != ",":
                    args.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                body, at = lib_group(tokens, at + 1, path)
                items.append((name, args, body))
            else:
                items.append((name, args, None))
        else:
            fail(f"{path}: unparsable Liberty near {' '.join(tokens[at - 1:at + 5])}")
    fail(f"{path}: Liberty group not closed")


def read_liberty(path):
    """{cell: {clock pin: mean energy an edge, in J}} of one Liberty file."""
    tokens = lib_tokens(need_file(path))
    if len(tokens) < 4 or tokens[0] != "library" or tokens[tokens.index(")") + 1] != "{":
        fail(f"{path}: no library group")
    library, _ = lib_group(tokens, tokens.index(")") + 2, path)
    units = {name: (args, value) for name, args, value in library if not isinstance(value, list)}
    try:
        volts = units["voltage_unit"][1]
        cap_args = units["capacitive_load_unit"][0]
    except KeyError as missing:
        fail(f"{path}: no {missing.args[0]}")
    scale = {"V": 1.0, "mV": 1e-3}
    match = re.fullmatch(r"([\d.]+)(m?V)", volts)
    if not match:
        fail(f"{path}: voltage_unit {volts} not understood")
    volt = float(match[1]) * scale[match[2]]
    farads = {"pf": 1e-12, "ff": 1e-15}
    if not cap_args or len(cap_args) != 2 or cap_args[1].lower() not in farads:
        fail(f"{path}: capacitive_load_unit {cap_args} not understood")
    # Internal power tables are energies in capacitance times voltage squared
    energy_unit = float(cap_args[0]) * farads[cap_args[1].lower()] * volt * volt
    cells = {}
    for name, args, body in library:
        if name != "cell" or not isinstance(body, list):
            continue
        clocks = {}
        for pin_kind, pin_args, pin_body in body:
            if pin_kind != "pin" or not isinstance(pin_body, list):
                continue
            attributes = {n: v for n, a, v in pin_body if not isinstance(v, list)}
            if attributes.get("clock") != "true":
                continue
            edges = []
            for group, _, group_body in pin_body:
                if group != "internal_power" or not isinstance(group_body, list):
                    continue
                for table, _, table_body in group_body:
                    if table not in ("rise_power", "fall_power") or not isinstance(table_body, list):
                        continue
                    values = [float(v) for n, a, _ in table_body if n == "values" for arg in a for v in arg.split(",")]
                    if not values:
                        fail(f"{path}: {args[0]} pin {pin_args[0]} {table} has no values")
                    if max(values) - min(values) > 1e-9 * max(abs(v) for v in values):
                        fail(f"{path}: {args[0]} pin {pin_args[0]} {table} depends on the slew, which this script does not know")
                    edges.append(values[0] * energy_unit)
            if len(edges) != 2:
                fail(f"{path}: {args[0]} clock pin {pin_args[0]} has not one rise_power and one fall_power table")
            clocks[pin_args[0]] = sum(edges) / 2
        cells[args[0]] = clocks
    if not cells:
        fail(f"{path}: no cell")
    return cells


# Sign-off folder

def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    # The figures hold the worst rail only; each rail's drop is an item of the ir check
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if str(item.get("name", "")).startswith("drop/"):
            match = IR_TEXT.match(item.get("text", ""))
            if not match:
                fail(f"{path}: ir item {item['name']} unparsable: {item.get('text')!r}")
            rails[item["name"][5:]] = (float(match[1]), float(match[2]), match[3])
    if not rails:
        fail(f"{path}: no drop/NET item in checks.ir")
    if abs(max(pct for pct, _, _ in rails.values()) - figures["ir_drop_pct"]) > 0.001:
        fail(f"{path}: the worst rail's drop differs from the figure ir_drop_pct")
    return figures, rails


def read_instances(folder, macro_cells):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    sums = [0.0, 0.0, 0.0, 0.0]
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} columns, not 6: {line.strip()[:120]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsable figures: {line.strip()[:120]!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: figure not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: total_w is not the sum of the three parts")
            for index, value in enumerate(values):
                sums[index] += value
            if fields[1] in macro_cells:
                macros[fields[0]] = (fields[1], values)
            count += 1
    if not count:
        fail(f"{path}: no instance")
    if not macros:
        fail(f"{path}: none of the cells of power/macro*.lib")
    return [value * 1e3 for value in sums], macros


def read_activity(folder, macros):
    """{pin of a macro: (transitions a second, share of time high)}."""
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: unparsable activity: {line.strip()[:120]!r}")
            name = match[1].replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in macros:
                try:
                    found[name] = (float(match[2]), float(match[3]))
                except ValueError:
                    fail(f"{path} line {number}: unparsable activity: {line.strip()[:120]!r}")
    return found


def read_macro_mw(path):
    try:
        config = tomllib.load(open(need_file(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    table = config.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not all(isinstance(v, (int, float)) for v in table.values()):
        fail(f"{path}: no [power.macro_mw] table of numbers")
    return table


def analyse(folder, macro_mw):
    folder = os.path.normpath(folder)
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    figures, rails = read_report(folder)
    power = os.path.join(folder, "power")
    libs = sorted(name for name in os.listdir(power) if re.fullmatch(r"macro\d+\.lib", name)) if os.path.isdir(power) else []
    if not libs:
        fail(f"no power/macro*.lib in {folder}")
    energies = {}
    for name in libs:
        energies |= read_liberty(os.path.join(power, name))
    sums, macros = read_instances(folder, energies)
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(sums[index] - figures[key]) > TOLERANCE_MW:
            fail(f"{folder}: instances.tsv sums to {sums[index]:.4f} mW of {key}, report.json says {figures[key]:.4f}")
    macro_rows = sum(values[3] for _, values in macros.values()) * 1e3
    added = figures["macro_power_mw"] - macro_rows
    if abs(figures["power_mw"] - sums[3] - added) > TOLERANCE_MW:
        fail(f"{folder}: power_mw less the instances ({figures['power_mw'] - sums[3]:.4f} mW) is not what macro_power_mw "
             f"adds to the macro rows ({added:.4f} mW)")
    parts = sum(figures[key] for key in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                         "macro_power_mw", "pad_power_mw"])
    if abs(parts - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{folder}: clock, sequential, combinational, macro and pad power add to {parts:.4f} mW, not power_mw")
    activity = read_activity(folder, macros)
    period = figures["period_clk_ns"]
    cycles = figures["workload_ns"] / period
    kinds = {}
    for instance, (cell, values) in sorted(macros.items()):
        kind = kinds.setdefault(cell, {"count": 0, "total": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                       "clock": 0.0, "edges": [], "access": {}, "saving": 0.0, "gated": True})
        kind["count"] += 1
        kind["total"] += values[3] * 1e3
        kind["internal"] += values[0] * 1e3
        kind["switching"] += values[1] * 1e3
        kind["leakage"] += values[2] * 1e3
        for pin, energy in energies[cell].items():
            if f"{instance}.{pin}" not in activity:
                fail(f"{folder}: no activity for the clock pin {instance}.{pin}")
            density = activity[f"{instance}.{pin}"][0]
            kind["clock"] += energy * density * 1e3
            kind["edges"].append(density)
            enable = ACCESS_PIN.get((cell, pin))
            if enable is None or f"{instance}.{enable}" not in activity:
                kind["gated"] = False
                continue
            duty = activity[f"{instance}.{enable}"][1]
            kind["access"].setdefault(pin, []).append(duty)
            # Gated, the pin would see two edges in each cycle of an access
            kind["saving"] += energy * max(0.0, density - 2 * duty / (period * 1e-9)) * 1e3
        kind["energy"] = energies[cell]
    attributed = {}
    if macro_mw is not None:
        for cell, kind in kinds.items():
            attributed[cell] = macro_mw.get(cell, 0.0) * kind["count"]
    return {"folder": folder, "figures": figures, "rails": rails, "kinds": kinds, "added": added,
            "attributed": attributed, "cycles": cycles, "macro_rows": macro_rows}


# Printing

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=3):
    if value is None:
        return "--"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def rows_of(results, entries):
    rows = []
    for label, getter, digits in entries:
        values = [getter(result) for result in results]
        row = [label] + [number(value, digits) for value in values]
        if len(results) == 2:
            if all(isinstance(value, (int, float)) for value in values):
                change = values[1] - values[0]
                row.append(("+" if change > 0 else "") + number(change, digits))
            else:
                row.append("--")
        rows.append(row)
    return rows


def kind_label(cell):
    return f"{cell} {KINDS[cell]}" if cell in KINDS else cell


def main():
    parser = argparse.ArgumentParser(description="Power split of sign-off folders.")
    parser.add_argument("folders", nargs="+", metavar="SIGNOFF_FOLDER")
    parser.add_argument("--label", action="append", default=[], help="column name, one for each folder")
    parser.add_argument("--macro-mw", metavar="TOML", help="file with the [power.macro_mw] that sign-off used")
    args = parser.parse_args()
    if args.label and len(args.label) != len(args.folders):
        fail("give one --label for each folder, or none")
    macro_mw = read_macro_mw(args.macro_mw) if args.macro_mw else None
    results = [analyse(folder, macro_mw) for folder in args.folders]
    labels = args.label or (["before", "after"] if len(results) == 2 else [os.path.basename(r["folder"]) for r in results])
    header = ["Figure"] + labels + (["Change"] if len(results) == 2 else [])
    cells = sorted({cell for result in results for cell in result["kinds"]})
    rails = sorted({rail for result in results for rail in result["rails"]})

    for label, result in zip(labels, results):
        print(f"{label}: {result['folder']}")
    print()

    entries = [("Total (mW)", lambda r: r["figures"]["power_mw"], 3),
               ("  internal (mW)", lambda r: r["figures"]["internal_power_mw"], 3),
               ("  switching (mW)", lambda r: r["figures"]["switching_power_mw"], 3),
               ("  leakage (mW)", lambda r: r["figures"]["leakage_power_mw"], 3),
               ("  power.macro_mw, in none of the three (mW)", lambda r: r["added"], 3),
               ("Macros (mW)", lambda r: r["figures"]["macro_power_mw"], 3)]
    for cell in cells:
        get = lambda r, c=cell: r["kinds"].get(c)
        entries += [(f"  {kind_label(cell)}, count", lambda r, g=get: g(r)["count"] if g(r) else None, 0),
                    (f"  {kind_label(cell)}, instances.tsv (mW)", lambda r, g=get: g(r)["total"] if g(r) else None, 3),
                    (f"  {kind_label(cell)}, instances.tsv, mean a bank (mW)",
                     lambda r, g=get: g(r)["total"] / g(r)["count"] if g(r) else None, 3)]
    entries += [("  power.macro_mw, added to the banks (mW)", lambda r: r["added"], 3),
                ("Clock tree (mW)", lambda r: r["figures"]["clock_power_mw"], 3),
                ("Sequential (mW)", lambda r: r["figures"]["sequential_power_mw"], 3),
                ("Combinational (mW)", lambda r: r["figures"]["combinational_power_mw"], 3),
                ("Pads (mW)", lambda r: r["figures"]["pad_power_mw"], 3)]
    for rail in rails:
        entries += [(f"Static drop {rail} (mV)", lambda r, n=rail: r["rails"][n][1] if n in r["rails"] else None, 1),
                    (f"Static drop {rail} (%)", lambda r, n=rail: r["rails"][n][0] if n in r["rails"] else None, 3)]
    print(table(header, rows_of(results, entries)))
    print()

    entries = []
    for cell in cells:
        get = lambda r, c=cell: r["kinds"].get(c)
        name = kind_label(cell)
        pins = ", ".join(sorted(next(r["kinds"][cell]["energy"] for r in results if cell in r["kinds"])))
        entries += [
            (f"{name}: clock pins {pins}, energy an edge (pJ)",
             lambda r, g=get: sum(g(r)["energy"].values()) / len(g(r)["energy"]) * 1e12 if g(r) else None, 3),
            ("  clock-pin edges a ns, mean a pin", lambda r, g=get: sum(g(r)["edges"]) / len(g(r)["edges"]) * 1e-9 if g(r) else None, 4),
            ("  clock pins (mW)", lambda r, g=get: g(r)["clock"] if g(r) else None, 3),
            ("  other internal (mW)", lambda r, g=get: g(r)["internal"] - g(r)["clock"] if g(r) else None, 3),
            ("  switching (mW)", lambda r, g=get: g(r)["switching"] if g(r) else None, 3),
            ("  leakage (mW)", lambda r, g=get: g(r)["leakage"] if g(r) else None, 3)]
        if macro_mw is not None:
            entries.append((f"  power.macro_mw, {macro_mw.get(cell, 0)} a bank (mW)",
                            lambda r, c=cell: r["attributed"].get(c), 3))
            entries.append(("  sum (mW)", lambda r, c=cell: r["kinds"][c]["total"] + r["attributed"][c] if c in r["kinds"] else None, 3))
            entries.append(("  clock-pin share of the kind (%)", lambda r, c=cell: 100 * r["kinds"][c]["clock"] /
                            (r["kinds"][c]["total"] + r["attributed"][c]) if c in r["kinds"] else None, 1))
        for pin in sorted(next(r["kinds"][cell]["energy"] for r in results if cell in r["kinds"])):
            enable = ACCESS_PIN.get((cell, pin))
            if not enable:
                continue
            entries += [
                (f"  cycles with {enable} set, mean a bank",
                 lambda r, g=get, p=pin: sum(g(r)["access"][p]) / len(g(r)["access"][p]) * r["cycles"] if g(r) and p in g(r)["access"] else None, 1),
                (f"  banks with {enable} set, mean a cycle",
                 lambda r, g=get, p=pin: sum(g(r)["access"][p]) if g(r) and p in g(r)["access"] else None, 3)]
        entries.append(("  gating each clock pin by its access saves (mW)",
                        lambda r, g=get: g(r)["saving"] if g(r) and g(r)["gated"] else None, 3))
    all_clock = lambda r: sum(k["clock"] for k in r["kinds"].values())
    all_saving = lambda r: sum(k["saving"] for k in r["kinds"].values()) if all(k["gated"] for k in r["kinds"].values()) else None
    entries += [("Workload cycles", lambda r: r["cycles"], 1),
                ("Macro clock pins (mW)", all_clock, 3),
                ("  share of macro power (%)", lambda r: 100 * all_clock(r) / r["figures"]["macro_power_mw"], 1),
                ("  share of total power (%)", lambda r: 100 * all_clock(r) / r["figures"]["power_mw"], 1),
                ("Macro power not attributed (mW)",
                 lambda r: r["added"] - sum(r["attributed"].values()) if macro_mw is not None else r["added"], 3),
                ("Gating saving, all macros (mW)", all_saving, 3),
                ("  share of total power (%)", lambda r: 100 * all_saving(r) / r["figures"]["power_mw"] if all_saving(r) is not None else None, 1)]
    print(table(header, rows_of(results, entries)))
    if macro_mw is None:
        print()
        print("Without --macro-mw the power.macro_mw figure is not shared out by kind and counts as not attributed.")


if __name__ == "__main__":
    main()
