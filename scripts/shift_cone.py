#!/usr/bin/env python3
"""Cut a netlist down to the cells that scan shift can see.

With scan_en high a flip-flop loads SI, and a clock gate is held open by SE, so
only the cones of SI, SE and CLK and of the scan outputs decide what comes out
of a chain. Every other cell is left out, and each flip-flop's D and each clock
gate's ENA are driven X: a flop that loads D in place of SI then shows X at
scan_out, where the full netlist would show some functional value. A flop
whose SE were tied high would still shift, so every SE must come from scan_en
through buffers.
"""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]", re.DOTALL)
CONSTANT = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
DECLARATIONS = {"input", "output", "wire", "inout"}
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]Q|DFFASR)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SHIFT_PINS = {"flop": ["SI", "SE", "CLK"], "clock_gate": ["CLK", "SE"]}
CUT_PINS = {"flop": ["D"], "clock_gate": ["ENA"]}


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def pin_directions(model_files):
    directions = {}
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            pins = directions.setdefault(module.group(1), {})
            for direction, names in re.findall(r"\b(input|output)\b([^;]*?)(?=[;)]|\binput\b|\boutput\b)", module.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = direction
    return directions


class Netlist:
    def __init__(self, path):
        tokens = tokens_of(pathlib.Path(path).read_text())
        if tokens[:1] != ["module"] or "endmodule" not in tokens:
            raise ValueError(f"{path}: no module")
        end = tokens.index("endmodule")
        body = list(statements(tokens[:end]))
        self.header = body[0]
        self.declarations = []
        self.assigns = []
        self.instances = []
        self.widths = {}
        for statement in body[1:]:
            if statement[0] in DECLARATIONS:
                self.declarations.append(statement)
                self.declare(statement)
            elif statement[0] == "assign":
                self.assigns.append(statement)
            else:
                self.instances.append(self.instance(statement))

    def declare(self, statement):
        position = 1
        low, high = 0, 0
        if statement[position] == "[":
            high, low = int(statement[position + 1]), int(statement[position + 3])
            position += 5
        for name in statement[position:]:
            if name != ",":
                self.widths[name] = (min(low, high), max(low, high), statement[1] == "[")

    def instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise ValueError(f"unparsed statement: {' '.join(statement[:8])}")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise ValueError(f"unparsed connection in {name}: {' '.join(statement[position:position + 6])}")
            pin = statement[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            pins[pin] = (position + 3, end - 1)
            position = end
        return {"master": master, "name": name, "tokens": statement, "pins": pins}

    def bits(self, expression):
        bits = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
            elif CONSTANT.fullmatch(token):
                bits.append(None)
                position += 1
            elif position + 1 < len(expression) and expression[position + 1] == "[":
                if expression[position + 3] == ":":
                    high, low = int(expression[position + 2]), int(expression[position + 4])
                    step = 1 if high >= low else -1
                    bits.extend(f"{token}[{index}]" for index in range(high, low - step, -step))
                    position += 6
                else:
                    bits.append(f"{token}[{expression[position + 2]}]")
                    position += 4
            elif self.widths.get(token, (0, 0, False))[2]:
                low, high, _ = self.widths[token]
                bits.extend(f"{token}[{index}]" for index in range(high, low - 1, -1))
                position += 1
            else:
                bits.append(token)
                position += 1
        return bits


def kind_of(master):
    if FLOP.match(master):
        return "flop"
    if CLOCK_GATE.match(master):
        return "clock_gate"
    if LATCH.match(master):
        return "latch"
    return "logic"


def scan_enable_source(bit, drivers):
    inversions = 0
    for _ in range(64):
        if bit is None:
            return "a constant", inversions
        driver = drivers.get(bit)
        if driver is None:
            return bit, inversions
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance = driver[1]
        master = instance["master"]
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        elif not master.startswith(("BUF", "HB")):
            return f"{master} {instance['name']}", inversions
        start, end = instance["pins"]["A"]
        bit = instance["tokens"][start:end][0] if end > start else None
    return "a chain of over 64 cells", inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        sys.exit(f"error: {arguments.netlist}: {error}")
    directions = pin_directions(arguments.models)

    # Drivers of every bit
    drivers = {}
    for instance in netlist.instances:
        pins = directions.get(instance["master"])
        if pins is None:
            sys.exit(f"error: no model of {instance['master']} ({instance['name']})")
        for pin, (start, end) in instance["pins"].items():
            if pin not in pins:
                sys.exit(f"error: {instance['master']} has no pin {pin} ({instance['name']})")
            if pins[pin] == "output":
                for bit in netlist.bits(instance["tokens"][start:end]):
                    drivers[bit] = ("instance", instance)
    for statement in netlist.assigns:
        equals = statement.index("=")
        for target, source in zip(netlist.bits(statement[1:equals]), netlist.bits(statement[equals + 1:])):
            drivers[target] = ("assign", source)

    # Every SE from scan_en, through buffers or pairs of inverters
    errors = []
    for instance in netlist.instances:
        if kind_of(instance["master"]) not in ("flop", "clock_gate"):
            continue
        bits = []
        if "SE" in instance["pins"]:
            start, end = instance["pins"]["SE"]
            bits = netlist.bits(instance["tokens"][start:end])
        source, inversions = scan_enable_source(bits[0], drivers) if len(bits) == 1 else ("no connection", 0)
        if source != "scan_en" or inversions % 2:
            errors.append(f"SE of {instance['name']} comes from {source}{' inverted' if inversions % 2 else ''}, not scan_en")
    if errors:
        for error in errors[:10]:
            print(f"error: {error}")
        sys.exit(f"error: {len(errors)} scan enables not on scan_en")

    # Cones of the shift pins and the scan outputs
    kept = set()
    pending = []

    def follow(instance, pin_names):
        for pin in pin_names:
            if pin in instance["pins"]:
                start, end = instance["pins"][pin]
                pending.extend(netlist.bits(instance["tokens"][start:end]))

    for instance in netlist.instances:
        kind = kind_of(instance["master"])
        if kind == "flop":
            kept.add(instance["name"])
            follow(instance, SHIFT_PINS["flop"])
    pending.extend(netlist.bits(["scan_out"]))

    seen = set()
    while pending:
        bit = pending.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "assign":
            pending.append(driver[1])
            continue
        instance = driver[1]
        if instance["name"] in kept:
            continue
        kept.add(instance["name"])
        kind = kind_of(instance["master"])
        if kind == "clock_gate":
            follow(instance, SHIFT_PINS["clock_gate"])
        else:
            pins = directions[instance["master"]]
            follow(instance, [pin for pin in instance["pins"] if pins[pin] == "input"])

    # Netlist of the kept cells, with D and ENA driven X
    lines = [" ".join(netlist.header) + " ;"]
    lines += [" ".join(statement) + " ;" for statement in netlist.declarations]
    kinds = {}
    for instance in netlist.instances:
        if instance["name"] not in kept:
            continue
        kind = kind_of(instance["master"])
        kinds[kind] = kinds.get(kind, 0) + 1
        tokens = list(instance["tokens"])
        for pin in sorted(CUT_PINS.get(kind, []), key=lambda pin: -instance["pins"].get(pin, (0, 0))[0]):
            if pin in instance["pins"]:
                start, end = instance["pins"][pin]
                tokens[start:end] = ["1'bx"]
        lines.append(" ".join(tokens) + " ;")
    lines += [" ".join(statement) + " ;" for statement in netlist.assigns]
    lines.append("endmodule")

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("// Generated by scripts/shift_cone.py: the cells that scan shift can see\n" + "\n".join(lines) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{output}: {len(kept)} of {len(netlist.instances)} cells kept ({summary})")


if __name__ == "__main__":
    main()
