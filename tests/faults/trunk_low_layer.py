# deliberate test bug: every clock net above the leaf level has its M6 and M7 wire moved two
# layers down. Vias are left out, so only the layer figures of this database mean anything.
import sys

import odb
import openroad

SINKS = ("DFF", "SDF", "DHL", "DLL")
LOWER = {"M6": "M4", "M7": "M5"}

path = sys.argv[1]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(path)
block = design.getBlock()
layers = design.getTech().getDB().getTech()

moved = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    loads = [iterm.getInst().getMaster() for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or any(master.isBlock() or master.getName().startswith(SINKS) for master in loads):
        continue
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    wire_path = odb.dbWirePath()
    while paths.getNextPath(wire_path):
        previous = wire_path.point
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                name = LOWER.get(shape.layer.getName(), shape.layer.getName())
                segments.append((name, previous.getX(), previous.getY(), shape.point.getX(), shape.point.getY()))
            previous = shape.point
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for name, x1, y1, x2, y2 in segments:
        encoder.newPath(layers.findLayer(name), "ROUTED")
        encoder.addPoint(x1, y1)
        encoder.addPoint(x2, y2)
    encoder.end()
    moved += 1
if moved == 0:
    sys.exit(f"{path}: no routed clock net above the leaf level")
design.writeDb(path)
print(f"{path}: wire of {moved} trunk nets moved off M6 and M7")
