"""Splits sign-off's static drop at a rail's worst pin by layer and via level.

Usage: ir_split.py NET.sp NET.current.csv NET.voltage.csv NET.tcl SUPPLY_V
power|ground REPORT. The currents are sign-off's, one for each resistor of
its network, and the resistances are those of the same network written by
write_pg_spice. The drop across a resistor is then its current times its
resistance, and the drop at a node is the least sum of those drops over the
paths from a source, which is exact: from any node of a supply mesh without
sources of its own, a path that only climbs in voltage reaches a source.
That path from the worst pin, and from the worst pin on the M1 rails,
is split by the layer or via level of each step.
"""

import collections
import csv
import heapq
import re
import statistics
import sys

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NODE = re.compile(r"^(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
RESISTOR = re.compile(r"^R\d+ (\S+) (\S+) R=(\S+)$")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')

# Agreement asked of the split with sign-off's pin voltages, in volts
TOLERANCE = 0.0002


def fail(message):
    sys.exit(f"ir_split.py: {message}")


def node_key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def parse_node(name):
    match = NODE.match(name)
    if not match:
        fail(f"unparsed node name {name}")
    return (match.group(1), int(match.group(2)), int(match.group(3))), name.startswith("ITerm")


def read_network(path):
    resistors = {}
    terminals = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*"):
                section = line
                continue
            if not line:
                continue
            if section != "* Resistive network":
                fail(f"{path}: line outside the resistive network: {line}")
            match = RESISTOR.match(line)
            if not match:
                fail(f"{path}: unparsed line {line}")
            (a, a_terminal), (b, b_terminal) = parse_node(match.group(1)), parse_node(match.group(2))
            if a_terminal or b_terminal:
                terminal, node = (a, b) if a_terminal else (b, a)
                terminals.setdefault(terminal, []).append(node)
                continue
            resistors[(a, b)] = float(match.group(3))
    # write_pg_spice stops after this header, so the network before it is whole
    if section != "* Sinks":
        fail(f"{path}: the network does not end at its sinks header")
    return resistors, terminals


def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_COLUMNS:
            fail(f"{path}: header is not {','.join(CURRENT_COLUMNS)}")
        for row in reader:
            if len(row) != len(CURRENT_COLUMNS):
                fail(f"{path}: unparsed line {','.join(row)}")
            rows.append((node_key(*row[0:3]), node_key(*row[3:6]), float(row[6])))
    if not rows:
        fail(f"{path}: no currents")
    return rows


def read_sources(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::sources "):
                boxes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in SOURCE.findall(line)]
                if boxes:
                    return boxes
    fail(f"{path}: no source boxes")


def shape(a, b):
    """Orientation and length of a step within a layer."""
    return ("x" if a[2] == b[2] else "y", abs(a[1] - b[1]) + abs(a[2] - b[2]))


def part(a, b):
    if a[0] == b[0]:
        return a[0]
    lower = min(int(a[0][1:]), int(b[0][1:]))
    return f"V{lower}"


def main():
    spice, currents_path, voltages_path, script, supply, kind, report = sys.argv[1:8]
    supply = float(supply)
    resistors, terminals = read_network(spice)
    rows = read_currents(currents_path)
    sources = read_sources(script)

    # A resistor that sign-off meshed otherwise takes the median of its
    # layer's resistors of the same direction and length
    typical = collections.defaultdict(list)
    for (a, b), ohms in resistors.items():
        if a[0] == b[0]:
            typical[(a[0],) + shape(a, b)].append(ohms)
    edges = collections.defaultdict(list)
    estimated = 0
    for a, b, amps in rows:
        ohms = resistors.get((a, b), resistors.get((b, a)))
        if ohms is None:
            values = typical.get((a[0],) + shape(a, b)) if a[0] == b[0] else None
            if not values:
                fail(f"no resistance for {a} to {b}")
            ohms = statistics.median(values)
            estimated += 1
        drop = amps * ohms
        edges[a].append((b, drop, amps))
        edges[b].append((a, drop, amps))

    # Drop at every node from the sources
    distance = {}
    parent = {}
    heap = []
    for node in edges:
        if any(node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for layer, x1, y1, x2, y2 in sources):
            distance[node] = 0.0
            heap.append((0.0, node))
    if not heap:
        fail("no node lies in a source box")
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > distance[node]:
            continue
        for other, step, _ in edges[node]:
            if drop + step < distance.get(other, float("inf")):
                distance[other] = drop + step
                parent[other] = node
                heapq.heappush(heap, (drop + step, other))

    # Sign-off's pin voltages against the split's
    worst = None
    worst_cell = None
    largest_error = 0.0
    pins = 0
    with open(voltages_path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_COLUMNS:
            fail(f"{voltages_path}: header is not {','.join(VOLTAGE_COLUMNS)}")
        for row in reader:
            if len(row) != len(VOLTAGE_COLUMNS):
                fail(f"{voltages_path}: unparsed line {','.join(row)}")
            voltage = float(row[5])
            signoff_drop = supply - voltage if kind == "power" else voltage
            # A macro's terminal is tied to each of its pin shapes' nodes
            key = node_key(row[2], row[3], row[4])
            nodes = [node for node in terminals.get(key, [key]) if node in distance]
            if not nodes:
                fail(f"pin {row[0]}/{row[1]} at {key} is not on the network")
            node = min(nodes, key=distance.get)
            pin = (row[0], nodes)
            largest_error = max(largest_error, abs(distance[node] - signoff_drop))
            pins += 1
            if worst is None or signoff_drop > worst[0]:
                worst = (signoff_drop,) + pin
            if node[0] == "M1" and (worst_cell is None or signoff_drop > worst_cell[0]):
                worst_cell = (signoff_drop,) + pin
    if worst is None or worst_cell is None:
        fail(f"{voltages_path}: no pin voltages, or none on M1")
    if largest_error > TOLERANCE:
        fail(f"split differs from sign-off's pin voltages by {largest_error * 1000:.3f} mV")

    layer_worst = collections.defaultdict(float)
    for key, drop in distance.items():
        layer_worst[key[0]] = max(layer_worst[key[0]], drop)
    layers = sorted(layer_worst, key=lambda name: int(name[1:]))
    order = []
    for layer in layers:
        order.append(layer)
        if layer != layers[-1]:
            order.append(f"V{layer[1:]}")

    with open(report, "w") as handle:
        handle.write(f"{pins} pins, largest difference from sign-off {largest_error * 1e6:.1f} uV, "
                     f"{estimated} of {len(rows)} resistances taken as their layer's median\n")
        handle.write(f"worst node drop by layer: " + ", ".join(f"{layer} {layer_worst[layer] * 1000:.2f} mV" for layer in layers) + "\n")
        for label, (pin_drop, instance, nodes) in (("worst pin", worst), ("worst rail pin", worst_cell)):
            write_split(handle, label, pin_drop, instance, nodes, distance, parent, edges, order)
    with open(report) as handle:
        sys.stdout.write(handle.read())


def path_split(node, distance, parent):
    """Drop and length of each part along one node's path from a source."""
    shares = collections.defaultdict(float)
    lengths = collections.defaultdict(int)
    while node in parent:
        previous = parent[node]
        name = part(node, previous)
        shares[name] += distance[node] - distance[previous]
        if node[0] == previous[0]:
            lengths[name] += shape(node, previous)[1]
        node = previous
    return shares, lengths, node


def write_split(handle, label, pin_drop, instance, nodes, distance, parent, edges, order):
    """Splits one pin's drop by layer and via level. A macro's terminal is
    tied to the nodes of all its pin shapes, which sit at one voltage, so
    the split is the mean of their paths weighted by the current that
    each node passes to the terminal."""
    weights = []
    for node in nodes:
        weights.append(sum(amps if distance[other] < distance[node] else -amps
                           for other, _, amps in edges[node] if distance[other] != distance[node]))
    total = sum(weight for weight in weights if weight > 0)
    if total <= 0:
        weights = [1.0] * len(nodes)
        total = float(len(nodes))
    shares = collections.defaultdict(float)
    lengths = collections.defaultdict(float)
    sources = collections.Counter()
    for node, weight in zip(nodes, weights):
        if weight <= 0:
            continue
        node_shares, node_lengths, source = path_split(node, distance, parent)
        for name, value in node_shares.items():
            shares[name] += value * weight / total
        for name, value in node_lengths.items():
            lengths[name] += value * weight / total
        sources[source[0]] += 1
    fed = sum(1 for weight in weights if weight > 0)
    handle.write(f"\n{label} {instance}, drop {pin_drop * 1000:.2f} mV, {fed} of {len(nodes)} pin nodes "
                 f"on {'/'.join(sorted(set(node[0] for node in nodes)))}, sources on {'/'.join(sorted(sources))}\n")
    handle.write(f"{'part':6} {'mV':>6} {'share':>6} {'um':>6}\n")
    for name in order:
        length = f"{lengths[name] / 1000:.2f}" if name.startswith("M") else "-"
        handle.write(f"{name:6} {shares[name] * 1000:6.2f} {shares[name] / pin_drop:6.1%} {length:>6}\n")


if __name__ == "__main__":
    main()
