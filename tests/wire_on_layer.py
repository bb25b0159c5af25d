# Test input for the layer check of check_floorplan.py: the database with the wiring of one signal
# net, the first routed one by name or else the first one, replaced by two segments on one layer
# between two of its pins. The wire is not meant to be legal, only to lie on that layer.
# openroad -python tests/wire_on_layer.py DATABASE LAYER OUTPUT
import os
import sys

import odb

source, layer_name, output = sys.argv[1], sys.argv[2], sys.argv[3]


def stop(message):
    print(f"error: {message}")
    sys.stdout.flush()
    os._exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
layer = database.getTech().findLayer(layer_name)
if layer is None or layer.getType() != "ROUTING":
    stop(f"{layer_name} is no routing layer")

nets = sorted((net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and len(net.getITerms()) >= 2), key=lambda net: net.getName())
routed = [net for net in nets if net.getWire() is not None]
if not nets:
    stop(f"no signal net with two pins in {source}")
net = (routed or nets)[0]

# Pin centres, joined by one horizontal and one vertical segment
first, second = [iterm.getAvgXY()[1:] for iterm in net.getITerms()[:2]]
if first == second:
    second = [first[0] + block.getDbUnitsPerMicron(), first[1]]
points = [first, [second[0], first[1]], second]
points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]

if net.getWire() is not None:
    odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
for x, y in points:
    encoder.addPoint(x, y)
encoder.end()

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)
print(f"{output}: wiring of {net.getName()} replaced by {len(points) - 1} segments on {layer_name}")
sys.stdout.flush()
os._exit(0)
