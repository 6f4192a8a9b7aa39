import re
import sys

# ROUTING ZONE OF THE ECO
# The router routes every regular net of the block again in its first pass, however few nets
# an edit touched (ECO runs 5 to 8 took as long as the routing stage's first pass), and it
# judges neither corner spacing nor end-of-line keep-outs between a wire that it routes and a
# held net's shapes (ECO run 1: 77 of 81 corner-spacing markers between a routed and a held
# net). The stage therefore routes the changed nets together with the nets that lie wholly
# inside a zone round them, so that the router can move those neighbours and judges every
# rule between them, and holds every other net. A net lies in the zone when each of its
# global-route guides does. The zone is counted in bins of one global-route cell.

MARKER_BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


# A marker of the router's rule check is its rule, its layer and its box (um), with the nets
# that it names and its other sources (cells, pins).
def read_markers(path):
    markers = []
    rule = None
    nets = []
    others = []
    try:
        stream = open(path)
    except OSError:
        fail(f"the rule check wrote no report ({path})")
    with stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
                nets = []
                others = []
            elif line.startswith("srcs:"):
                nets = [source.split(":", 1)[1] for source in line.split()[1:] if source.startswith("net:")]
                others = [source for source in line.split()[1:] if not source.startswith("net:")]
            elif line.startswith("bbox"):
                match = MARKER_BOX.search(line)
                if match is None or rule is None:
                    fail(f"{path}: cannot read '{line}'")
                box = tuple(float(value) for value in match.groups()[:4])
                markers.append((rule, match.group(5), box, tuple(nets), tuple(others)))
                rule = None
    return markers


class Zone:
    def __init__(self, block):
        grid = block.getGCellGrid()
        xs = grid.getGridX() if grid is not None else []
        self.step = xs[1] - xs[0] if len(xs) > 1 else int(0.57 * block.getDbUnitsPerMicron())
        self.bins = set()

    def span(self, x1, y1, x2, y2, grow=0):
        step = self.step
        return (int(x1 // step) - grow, int(y1 // step) - grow, int(x2 // step) + grow, int(y2 // step) + grow)

    def add(self, x1, y1, x2, y2, grow):
        bx1, by1, bx2, by2 = self.span(x1, y1, x2, y2, grow)
        for bx in range(bx1, bx2 + 1):
            for by in range(by1, by2 + 1):
                self.bins.add((bx, by))

    def holds(self, x1, y1, x2, y2):
        bx1, by1, bx2, by2 = self.span(x1, y1, x2, y2)
        return all((bx, by) in self.bins for bx in range(bx1, bx2 + 1) for by in range(by1, by2 + 1))


# A net's extent: its global-route guides, or where it has none, its pins' boxes.
def net_boxes(net):
    boxes = [guide.getBox() for guide in net.getGuides()]
    if not boxes:
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        boxes += [bterm_box for bterm in net.getBTerms() for bterm_box in [bterm.getBBox()]]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def grow_zone(zone, net, grow):
    boxes = net_boxes(net)
    if not boxes:
        fail(f"net {net.getName()} has neither guides nor pins")
    for box in boxes:
        zone.add(*box, grow)


# The nets that the router routes with the given ones: regular, not a clock net, named by no
# marker of the start database (those stand where the start had them), wholly in the zone.
def zone_nets(block, zone, stock_nets, kept_out):
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getWire() is None:
            continue
        name = net.getName()
        if name in stock_nets or name in kept_out:
            continue
        boxes = net_boxes(net)
        if boxes and all(zone.holds(*box) for box in boxes):
            found.append(name)
    return found
