# Hand-off views of the block: python3 scripts/check_views.py VIEWS MODE,... PORT [CONSTANT_OUTPUT ...]
import os
import re
import sys

DESIGN = "wattrelos"
CORNERS = ("SS", "FF")
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
TOP_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER")
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
                "SYMMETRY", "SIZE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}

# Clock-to-output is compared at the load that constraints/boundary.sdc puts on
# every output. FF cells are about twice as fast as SS ones. On the placed
# design, a fast model written with the slow corner loaded as well came out at
# 90% to 97% of the slow one.
LOAD_FF = 10.0
MIXED_SHARE = 0.8

failures = []


def fail(message):
    failures.append(message)


def finish(summary):
    for message in failures:
        print(f"FAIL views: {message}")
    if not failures:
        print(f"PASS views: {summary}")
    sys.exit(1 if failures else 0)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("file", path)
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise ValueError(f"line {number}: a brace closes nothing")
            stack.pop()
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise ValueError(f"line {number} unparsed: {line[:80]}")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups left open at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def scale(text, units):
    match = re.fullmatch(r"\(?\s*([0-9.]+)\s*,?\s*([a-zA-Z]+)\s*\)?", text.strip().strip('"'))
    if not match or match.group(2) not in units:
        raise ValueError(f"unit {text} not known")
    return float(match.group(1)) * units[match.group(2)]


def at_load(table, load):
    loads = numbers(table.attributes.get("index_1", ""))
    values = numbers(table.attributes.get("values", ""))
    if len(loads) != len(values) or not loads:
        raise ValueError(f"{table.kind} table is not one row over load")
    if load <= loads[0]:
        return values[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])


def liberty_pins(library):
    """Pin name to (direction, timing groups) for the design's cell, and its supply pins."""
    cells = [cell for cell in library.find("cell") if cell.name == DESIGN]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {DESIGN}")
    supplies = {group.name: group.attributes.get("pg_type", "") for group in cells[0].find("pg_pin")}
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            direction = pin.attributes.get("direction", group.attributes.get("direction", ""))
            pins[pin.name] = (direction, pin.find("timing"))
    return pins, supplies


def clock_to_output(library, timings):
    """Slowest clocked arc of an output at LOAD_FF, in ps, or None."""
    time_ps = scale(library.attributes.get("time_unit", ""), {"ps": 1.0, "ns": 1000.0})
    load = LOAD_FF / scale(library.attributes.get("capacitive_load_unit", ""), {"fF": 1.0, "pF": 1000.0})
    worst = None
    for timing in timings:
        if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delay = at_load(table, load) * time_ps
                worst = delay if worst is None else max(worst, delay)
    return worst


def read_lef(path):
    """Macro size, pins as name to (direction, use, layers), obstructions as layer to rectangles."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] not in LEF_KEYWORDS:
                raise ValueError(f"line {number} not understood: {line.strip()[:80]}")
            if words[0] == "MACRO" and words[1] != DESIGN:
                raise ValueError(f"macro {words[1]}, not {DESIGN}")
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "layers": set()}
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    pins[pin]["layers"].add(layer)
                elif in_obstructions:
                    obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and in_obstructions and not pin:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions and not pin:
                in_obstructions = False
    if size is None:
        raise ValueError(f"no macro {DESIGN} with a size")
    return size, pins, obstructions


if len(sys.argv) < 4:
    fail("usage: python3 scripts/check_views.py VIEWS MODE,... PORT [CONSTANT_OUTPUT ...]")
    finish("")
folder, modes, port, constants = sys.argv[1], sys.argv[2].split(","), sys.argv[3], set(sys.argv[4:])

# Every view present and not empty
paths = {
    "lef": f"{folder}/{DESIGN}.lef",
    "SS": f"{folder}/{DESIGN}_SS.lib",
    "FF": f"{folder}/{DESIGN}_FF.lib",
    "netlist": f"{folder}/{DESIGN}.v",
    "spef": f"{folder}/{DESIGN}.spef",
}
for mode in modes:
    paths[f"sdc {mode}"] = f"{folder}/{DESIGN}_{mode}.sdc"
sizes = {}
for kind, path in paths.items():
    if not os.path.isfile(path):
        fail(f"no {kind} view {path}")
    elif os.path.getsize(path) == 0:
        fail(f"{kind} view {path} is empty")
    else:
        sizes[kind] = os.path.getsize(path)
if failures:
    finish("")

# Abstract: signal layers blocked whole, the top's layers open, supply pins on the top layer
try:
    size, lef_pins, obstructions = read_lef(paths["lef"])
except (OSError, ValueError, IndexError) as error:
    fail(f"{paths['lef']} unreadable: {error}")
    finish("")
whole = (0.0, 0.0, size[0], size[1])
for layer in SIGNAL_LAYERS:
    if whole not in obstructions.get(layer, []):
        fail(f"{paths['lef']} leaves {layer} open to the top")
for layer in TOP_LAYERS:
    if whole in obstructions.get(layer, []):
        fail(f"{paths['lef']} blocks {layer} whole, where the top routes")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if supply not in lef_pins or lef_pins[supply]["use"] != use or SUPPLY_PIN_LAYER not in lef_pins[supply]["layers"]:
        fail(f"{paths['lef']} has no {use.lower()} pin {supply} on {SUPPLY_PIN_LAYER}")
signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
outputs = sorted(name for name, pin in signal_pins.items() if pin["direction"] == "OUTPUT")
if not outputs:
    fail(f"{paths['lef']} lists no output pin")
unknown = sorted(constants - set(outputs))
if unknown:
    fail(f"{len(unknown)} outputs named constant are not outputs of the LEF, first {unknown[0]}")

# Timing models: the LEF's pins, an arc on every output, and the two corners apart.
# Outputs held constant in function mode have no arc, and only those.
arcs = {}
delays = {}
for corner in CORNERS:
    path = paths[corner]
    try:
        library = read_liberty(path)
        pins, supplies = liberty_pins(library)
        if library.name != f"{DESIGN}_{corner}":
            fail(f"{path} holds library {library.name}, not {DESIGN}_{corner}")
        if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
            fail(f"{path} has supply pins {supplies or 'none'}, not VDD and VSS as primary power and ground")
        missing = sorted(set(signal_pins) - set(pins))
        extra = sorted(set(pins) - set(signal_pins))
        if missing:
            fail(f"{path} lacks {len(missing)} pins of the LEF, first {missing[0]}")
        if extra:
            fail(f"{path} has {len(extra)} pins the LEF lacks, first {extra[0]}")
        bare = [name for name in outputs if name in pins and not pins[name][1] and name not in constants]
        if bare:
            fail(f"{path}: {len(bare)} of {len(outputs)} output ports have no timing arc, first {bare[0]}")
        timed = sorted(name for name in constants if name in pins and pins[name][1])
        if timed:
            fail(f"{path}: {len(timed)} outputs named constant have timing arcs, first {timed[0]}")
        arcs[corner] = sum(len(timings) for direction, timings in pins.values())
        delays[corner] = {name: clock_to_output(library, pins[name][1]) for name in outputs if name in pins}
    except (OSError, ValueError) as error:
        fail(f"{path} unreadable: {error}")
if failures:
    finish("")

clocked = [name for name in outputs if delays["SS"][name] is not None and delays["FF"][name] is not None]
if port not in clocked:
    fail(f"port {port} has no clock-to-output arc in both models")
    finish("")
slow, fast = delays["SS"][port], delays["FF"][port]
if fast >= MIXED_SHARE * slow:
    fail(f"{port} clock-to-output at FF is {100 * fast / slow:.0f}% of that at SS, {fast:.1f} and {slow:.1f} ps "
         f"at {LOAD_FF:g} fF: corners mixed")
mixed = [name for name in clocked if delays["FF"][name] >= MIXED_SHARE * delays["SS"][name]]
if mixed:
    fail(f"{len(mixed)} of {len(clocked)} clocked outputs at FF are at {100 * MIXED_SHARE:.0f}% or more of SS, "
         f"first {mixed[0]}")
share = max(delays["FF"][name] / delays["SS"][name] for name in clocked)

# Netlist, parasitics and constraints
with open(paths["netlist"]) as handle:
    netlist = handle.read()
if not re.search(rf"^module {DESIGN}\b", netlist, flags=re.M):
    fail(f"{paths['netlist']} has no module {DESIGN}")
physical = re.findall(rf"^\s*({'|'.join(PHYSICAL_PREFIXES)})\w*\s", netlist, flags=re.M)
if physical:
    fail(f"{paths['netlist']} holds {len(physical)} tap or fill cells")
with open(paths["spef"]) as handle:
    header = handle.read(4096)
if not re.search(rf'^\*DESIGN "?{DESIGN}"?\s*$', header, flags=re.M):
    fail(f"{paths['spef']} has no *DESIGN {DESIGN} in its header")
for mode in modes:
    path = paths[f"sdc {mode}"]
    with open(path) as handle:
        constraints = handle.read()
    for clock in ("clk", "axi_clk"):
        if not re.search(rf"^create_clock -name {clock} ", constraints, flags=re.M):
            fail(f"{path} creates no clock {clock}")

finish(f"{len(sizes)} views in {folder}, {len(signal_pins)} signal pins of which {len(outputs)} outputs "
       f"({len(constants)} constant), {arcs['SS']} arcs at SS and {arcs['FF']} at FF, "
       f"FF clock-to-output at most {100 * share:.0f}% of SS over {len(clocked)} clocked outputs, "
       f"{port} {slow:.1f} ps at SS and {fast:.1f} ps at FF into {LOAD_FF:g} fF")
