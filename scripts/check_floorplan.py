"""Floorplan, scan and layer targets on the placed design or a later one, run under openroad -python."""
import pathlib
import re
import sys
import time
import tomllib
import traceback

import odb

# Outline, keep-out and pins, from the specification's targets
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 12.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
PIN_EDGES = [
    (r"^fe_", "top"),
    (r"^lsu_", "right"),
    (r"^mdu_", "bottom"),
    (r"^(axi_|clk$|rst_n$|scan_)", "left"),
]
MACROS = {"fakeram7_64x28": 16, "fakeregfile_32x46": 4}
ORIENTATIONS = {"R0", "MY"}
SCAN_CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["axi_clk"]
SCAN_ENABLE = "scan_en"
END_GATE = "scan_out_gate_{}"
BUFFERS = ("BUF", "HB")
CLOCK_CELLS = ("BUF", "HB", "INV", "ICG")
SUPPLY = ("POWER", "GROUND")
LIMITS = pathlib.Path("signoff/wattrelos.limits.toml")
SETTINGS = pathlib.Path("flow/config.mk")

results = []


def check(name, passed, detail=""):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^([A-Z_]+)\s*:?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    if database is None or database.getChip() is None:
        raise SystemExit(f"FAIL input: {path} holds no design")
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_settings(settings, top_layer):
    check("setting KEEPOUT_SIZE", float(settings.get("KEEPOUT_SIZE", "nan")) == KEEPOUT_UM,
          settings.get("KEEPOUT_SIZE", "missing"))
    for key in ["SIGNAL_LAYERS", "CLOCK_LAYERS"]:
        layers = settings.get(key, "")
        found = re.match(r"^M(\d)-M(\d)$", layers)
        passed = bool(found) and 1 <= int(found.group(1)) <= int(found.group(2)) <= top_layer
        check(f"setting {key}", passed, f"{layers or 'missing'} against M1-M{top_layer}")


def check_outline(block, start_block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    check("outline aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1")

    start_core = start_block.getCoreArea()
    same = box(start_core) == box(core) and box(start_block.getDieArea()) == box(block.getDieArea())
    check("outline unchanged since the floorplan", same)

    core_area = width * height
    start_area = sum(cell_area(start_block, inst) for inst in start_block.getInsts()
                     if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"))
    start_utilization = start_area / core_area
    check("starting utilization", abs(start_utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * start_utilization:.2f}% of {core_area:.0f} um2")
    placed_area = sum(cell_area(block, inst) for inst in block.getInsts()
                      if inst.getMaster().getType() != "CORE_SPACER")
    print(f"NOTE placed utilization {100 * placed_area / core_area:.2f}% (cells, taps and macros, fill aside)")


def check_keepout(block):
    core = block.getCoreArea()
    size = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
    centre = ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
    keepout = (centre[0], centre[1], centre[0] + size, centre[1] + size)

    hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    check("keep-out placement blockage", keepout in hard,
          f"expected {[microns(block, v) for v in keepout]} um")

    layers = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layers.setdefault(shape.getTechLayer().getName(), []).append(box(shape))
    for layer in KEEPOUT_LAYERS:
        check(f"keep-out obstruction {layer}", keepout in layers.get(layer, []))

    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box(inst.getBBox()), keepout)]
    check("keep-out holds no cell", not inside, ", ".join(inside[:5]))

    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), keepout)]
    check("keep-out holds no row", not rows, ", ".join(rows[:5]))

    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box(shape), keepout):
                    wires.add(f"{net.getName()} on {layer.getName()}")
    check("keep-out holds no supply wire on M1 to M4", not wires, ", ".join(sorted(wires)))


def check_pins(block):
    die = block.getDieArea()
    misplaced = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edges = [edge for pattern, edge in PIN_EDGES if re.match(pattern, name)]
        if len(edges) != 1:
            misplaced.append(f"{name} has no edge")
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        shape = pins[0].getBoxes()[0]
        found = {
            "top": shape.yMax() == die.yMax(),
            "bottom": shape.yMin() == die.yMin(),
            "left": shape.xMin() == die.xMin(),
            "right": shape.xMax() == die.xMax(),
        }
        if not found[edges[0]]:
            misplaced.append(f"{name} not on the {edges[0]} edge")
    check("every pin placed", not unplaced, ", ".join(unplaced[:5]))
    check("pins by edge", not misplaced, ", ".join(misplaced[:5]))


def off_track(block, inst, layer_name):
    """Names of the macro's signal pins whose centre misses the layer's tracks."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = set(grid.getGridY() if horizontal else grid.getGridX())
    missed = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        centre = (shape.yMin() + shape.yMax()) // 2 if horizontal else (shape.xMin() + shape.xMax()) // 2
        if centre not in tracks:
            missed.append(iterm.getMTerm().getName())
    return missed


def check_macros(block):
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) / 2
    centre_y = (core.yMin() + core.yMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check("macro count", counts == MACROS, str(counts))

    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    check("macro orientation R0 or MY", not wrong, ", ".join(wrong))

    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("macros fixed", not unfixed, ", ".join(unfixed[:5]))

    outside = [inst.getName() for inst in macros
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    check("macros inside the core", not outside, ", ".join(outside[:5]))

    crossing = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box(first.getBBox()), box(second.getBBox())):
                crossing.append(f"{first.getName()} and {second.getName()}")
    check("macros overlap nothing", not crossing, ", ".join(crossing[:3]))

    off_grid = []
    for inst in macros:
        missed = off_track(block, inst, "M4")
        if missed:
            off_grid.append(f"{inst.getName()} ({len(missed)} pins)")
    check("macro pins on the M4 tracks", not off_grid, ", ".join(off_grid[:5]))

    # Banks face the logic: the side banks the centre, the others the vertical
    # centre line. Pins are on the west edge at R0 and on the east edge at MY.
    facing = []
    for inst in macros:
        if inst.getMaster().getName() != "fakeram7_64x28":
            continue
        shape = inst.getBBox()
        middle_x = (shape.xMin() + shape.xMax()) / 2
        middle_y = (shape.yMin() + shape.yMax()) / 2
        side = abs(middle_x - centre_x) / core.dx() > abs(middle_y - centre_y) / core.dy()
        pins_east = inst.getOrient() == "MY"
        if middle_x == centre_x:
            continue
        if pins_east != (middle_x < centre_x):
            facing.append(f"{inst.getName()} ({'side' if side else 'north or south'})")
    check("slice-table banks face the logic", not facing, ", ".join(facing[:5]))


def check_layers(block, top_layer):
    tech = block.getDataBase().getTech()
    maximum = block.getMaxRoutingLayer()
    minimum = block.getMinRoutingLayer()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    passed = 1 <= minimum <= maximum <= top_layer
    named = f"{routing[minimum - 1]}-{routing[maximum - 1]}" if 1 <= minimum <= maximum <= len(routing) else "unset"
    check("signal routing layers", passed, f"{named} against M1-M{top_layer}")


def check_supply_layers(block, top_layer, supply_layer):
    tech = block.getDataBase().getTech()
    nets = [net for net in block.getNets() if net.getSigType() in SUPPLY]
    check("supply nets", bool(nets), ", ".join(net.getName() for net in nets))

    straps = {}
    for net in nets:
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    key = (net.getName(), shape.getTechLayer().getRoutingLevel())
                    straps[key] = straps.get(key, 0) + 1
    for level in range(top_layer + 1, supply_layer + 1):
        layer = tech.findRoutingLayer(level).getName()
        counts = [f"{net.getName()} {straps.get((net.getName(), level), 0)}" for net in nets]
        missing = [net.getName() for net in nets if (net.getName(), level) not in straps]
        check(f"supply straps on {layer}", nets and not missing, ", ".join(counts))

    # Pins from the top on the top supply layer. The grid also leaves pin
    # shapes where its straps meet the die edge, allowed on the supply layers.
    layer = tech.findRoutingLayer(supply_layer).getName()
    pins = {}
    for net in nets:
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    key = (net.getName(), shape.getTechLayer().getName())
                    pins[key] = pins.get(key, 0) + 1
    missing = [net.getName() for net in nets if (net.getName(), layer) not in pins]
    supply_layers = {tech.findRoutingLayer(level).getName() for level in range(top_layer + 1, supply_layer + 1)}
    wrong = [f"{name} on {other}" for name, other in pins if other not in supply_layers]
    check(f"supply pins on {layer}", nets and not missing and not wrong,
          ", ".join([f"{name} has none" for name in missing] + wrong) or
          ", ".join(f"{net.getName()} {pins[(net.getName(), layer)]}" for net in nets) + " shapes")
    lower = [f"{name} {count} on {other}" for (name, other), count in sorted(pins.items())
             if other != layer and other in supply_layers]
    if lower:
        print("NOTE supply pin shapes also on the lower supply layers: " + ", ".join(lower))


def check_wiring(block, top_layer):
    """Every wire and via of the signal and clock nets on or below the top layer."""
    tech = block.getDataBase().getTech()
    layer = tech.findRoutingLayer(top_layer).getName()
    nets = [net for net in block.getNets() if net.getSigType() not in SUPPLY]
    routed = [net for net in nets if net.getWire() is not None]
    special = [net for net in nets if net.getSWires()]
    if not routed and not special:
        print(f"NOTE no signal or clock net is routed: the check of their wiring against {layer} is skipped")
        return
    print(f"NOTE {len(routed)} of {len(nets)} signal and clock nets routed, {len(special)} with special wiring")

    # Layers enter a wire only at the start of a path and at a via, so only
    # those entries are read for their layer
    starts = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE}
    started = time.monotonic()
    decoder = odb.dbWireDecoder()
    above = []
    entries = 0
    for net in routed:
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            entries += 1
            if opcode in starts:
                reached = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                reached = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                reached = decoder.getVia().getTopLayer()
            else:
                reached = None
            if reached is not None and reached.getRoutingLevel() > top_layer:
                above.append(f"{net.getName()} on {reached.getName()}")
                break
            opcode = decoder.next()
    for net in special:
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    reached = via.getTopLayer()
                else:
                    reached = shape.getTechLayer()
                if reached.getRoutingLevel() > top_layer:
                    above.append(f"{net.getName()} on {reached.getName()}")
    print(f"NOTE read {entries} wire entries in {time.monotonic() - started:.1f} s")
    wired = len(routed) + len(special)
    check(f"signal and clock wiring on M1-{layer}", not above,
          ", ".join(above[:5]) + f" ({len(above)} of {wired} wired nets)" if above else f"{wired} wired nets")


def check_scan(block):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        names = {mterm.getName() for mterm in master.getMTerms()}
        if master.isBlock() or "CLK" not in names or "GCLK" in names:
            continue
        if {"SE", "SI"} <= names:
            flops.append(inst)
        else:
            plain.append(f"{inst.getName()} {master.getName()}")
    check("every flop is a scan flop", not plain and flops, f"{len(flops)} scan flops; " + ", ".join(plain[:5]))

    enables = [inst.getName() for inst in flops if not reaches_port(inst.findITerm("SE").getNet(), "scan_en")]
    check("every scan enable on scan_en", not enables, ", ".join(enables[:5]))

    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("NOTE scan chains are not stitched yet: every SI is open and every scan_out is tied low")
        return
    check_chains(block, flops)


def reaches_port(net, port):
    """True when the net is the port's, through any number of buffers and hold buffers."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1 or not drivers[0].getInst().getMaster().getName().startswith(BUFFERS):
            return False
        net = inputs[0].getNet()
    return False


def check_chains(block, flops):
    """Each scan_in[i] reaches scan_out[i] through a chain of SI pins, through
    buffers, hold buffers and inverters, and then through its end gate, and
    every scan flop lies in exactly one chain."""
    owner = {}
    problems = []
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = start.getNet()
        length = 0
        while True:
            sinks, ports = follow(net)
            if end.getName() in ports:
                problems.append(f"chain {chain} reaches {end.getName()} without its end gate")
                break
            gates = [iterm for iterm in sinks if iterm.getInst().getName() == END_GATE.format(chain)]
            if gates:
                problems.extend(end_gate(chain, gates[0], end.getName()))
                break
            scan_inputs = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in owner:
                problems.append(f"{inst.getName()} in chains {owner[inst.getName()]} and {chain}")
                break
            owner[inst.getName()] = chain
            length += 1
            clock = clock_port(inst.findITerm("CLK").getNet())
            if clock != CHAIN_CLOCKS[chain]:
                problems.append(f"{inst.getName()} in chain {chain} runs on {clock}")
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        print(f"NOTE chain {chain}: {length} flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in owner]
    check("scan chains", not problems and not missing,
          ", ".join(problems[:3] + [f"{len(missing)} flops in no chain"] if missing else problems[:3]))


def end_gate(chain, iterm, port):
    """Problems of the AND gate that ends a chain: its other input must come
    from scan_en, so that scan_out stays low in function mode."""
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if not master.startswith("AND2"):
        return [f"chain {chain} ends on {inst.getName()} ({master}), not an AND2 gate"]
    problems = []
    other = "B" if iterm.getMTerm().getName() == "A" else "A"
    net = inst.findITerm(other).getNet()
    if not reaches_port(net, SCAN_ENABLE):
        drivers = [f"{driver.getInst().getName()} ({driver.getInst().getMaster().getName()})"
                   for driver in (net.getITerms() if net is not None else []) if driver.isOutputSignal()]
        source = f"{net.getName()}, driven by {', '.join(drivers) or 'nothing'}" if net is not None else "no net"
        problems.append(f"chain {chain} end gate {inst.getName()} takes {other} from {source}, not {SCAN_ENABLE}")
    outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
    if not outputs or port not in follow(outputs[0])[1]:
        problems.append(f"chain {chain} end gate {inst.getName()} does not reach {port}")
    return problems


def clock_port(net):
    """The port that clocks a net, back through buffers, hold buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not master.startswith(CLOCK_CELLS):
            return None
        source = inst.findITerm("CLK" if master.startswith("ICG") else "A")
        net = source.getNet() if source is not None else None
    return None


def follow(net):
    """Sink pins and ports of a net, seen through buffers, hold buffers and inverters."""
    sinks = []
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                pending.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
            else:
                sinks.append(iterm)
    return sinks, ports


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py DATABASE FLOORPLAN.odb")
    placed_path = pathlib.Path(sys.argv[1])
    start_path = pathlib.Path(sys.argv[2])
    for path in [placed_path, start_path, LIMITS, SETTINGS]:
        if not path.is_file():
            print(f"FAIL input: {path} is missing")
            print("0 passed, 1 failed")
            sys.exit(1)

    settings = read_settings(SETTINGS)
    _, block = load(placed_path)
    _, start_block = load(start_path)

    try:
        with LIMITS.open("rb") as handle:
            limits = tomllib.load(handle)
        top_layer = int(limits["routing"]["top_layer"].lstrip("M"))
        supply_layer = int(limits["routing"]["top_supply_layer"].lstrip("M"))

        check_settings(settings, top_layer)
        check_outline(block, start_block)
        check_keepout(block)
        check_pins(block)
        check_macros(block)
        check_layers(block, top_layer)
        check_supply_layers(block, top_layer, supply_layer)
        check_wiring(block, top_layer)
        check_scan(block)
    except Exception as error:
        traceback.print_exc()
        check("the check ran to its end", False, f"{type(error).__name__}: {error}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
