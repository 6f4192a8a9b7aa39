import os
import re
import shutil
import subprocess
import sys
import time

import odb

# RULE CHECK OF THE ECO'S WIRES
# The router does not judge corner spacing or end-of-line keep-outs between a wire that it
# routes and a held net: run 1 of this stage left 113 new markers (81 of them corner spacing)
# and the flow's repair passes, which route only the nets that a marker names, spent 64
# router iterations on each pass over the last one to eleven violations against held shapes.
# Here each new marker frees its own nets and every signal net with wire on M1 to M4 within a
# margin of it, so that the router can move the wires on both sides of the marker, and the
# router stops after a set number of iterations (eco1_repair.tcl).

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
script_dir = os.path.dirname(os.path.abspath(__file__))
start_db = os.environ["ECO_START"]
stage_in = os.environ["ECO_CHECK_IN"]
stage_out = os.environ["ECO_CHECK_OUT"]
margin_um = float(os.environ.get("ECO_NEIGHBOUR_UM", "1.0"))
threads = os.environ.get("FLOW_THREADS", "4")
passes = 4
low_layers = {"M1", "M2", "M3", "M4"}


def fail(message):
    print(f"eco check: {message}", file=sys.stderr)
    sys.exit(1)


def openroad(script, log, **settings):
    environment = dict(os.environ, **settings)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, script],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{script} failed, see {log}")


# A marker is its rule, its layer and its box, with the nets that it names.
MARKER_BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    if not os.path.exists(path):
        fail(f"the rule check wrote no report ({path})")
    markers = []
    rule = None
    nets = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
                nets = []
            elif line.startswith("srcs:"):
                nets = [source.split(":", 1)[1] for source in line.split()[1:] if source.startswith("net:")]
            elif line.startswith("bbox"):
                match = MARKER_BOX.search(line)
                if match is None or rule is None:
                    fail(f"{path}: cannot read '{line}'")
                box = tuple(float(value) for value in match.groups()[:4])
                markers.append((rule, match.group(5), box, tuple(nets)))
                rule = None
    return markers


def check(odb_path, report):
    openroad(os.path.join(script_dir, "drc_markers.tcl"), report + ".log", MARKER_DB=odb_path, MARKER_OUT=report)
    return read_markers(report)


def neighbours(odb_path, boxes, margin):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    areas = [(int((x1 - margin) * dbu), int((y1 - margin) * dbu), int((x2 + margin) * dbu), int((y2 + margin) * dbu))
             for x1, y1, x2, y2 in boxes]

    def near(x1, y1, x2, y2):
        return any(x1 <= ax2 and ax1 <= x2 and y1 <= ay2 and ay1 <= y2 for ax1, ay1, ax2, ay2 in areas)

    found = set()
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        reach = 10 * dbu
        if not pins or not near(min(b.xMin() for b in pins) - reach, min(b.yMin() for b in pins) - reach,
                                max(b.xMax() for b in pins) + reach, max(b.yMax() for b in pins) + reach):
            continue
        iterator.begin(wire)
        hit = False
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or shape.getTechLayer() is None or shape.getTechLayer().getName() not in low_layers:
                    continue
                if near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
        if hit:
            found.add(net.getName())
    odb.dbDatabase.destroy(database)
    return found


# The start database's own markers are the stock ones, and only markers that it lacks are new.
started = time.time()
start_markers = {marker[:3] for marker in check(start_db, os.path.join(report_dir, "2_eco_start.drc"))}
print(f"eco check: {len(start_markers)} markers on the start database")

current = stage_in
for number in range(1, passes + 2):
    markers = check(current, os.path.join(report_dir, f"2_eco_check{number}.drc"))
    new = [marker for marker in markers if marker[:3] not in start_markers]
    print(f"eco check {number}: {len(markers)} markers, {len(new)} new")
    for rule, layer, box, nets in new:
        print(f"  {rule} {layer} ({box[0]:.3f}, {box[1]:.3f}): {', '.join(nets)}")
    if not new or number > passes:
        break
    named = {name for marker in new for name in marker[3]}
    nearby = neighbours(current, [marker[2] for marker in new], margin_um)
    names = sorted(named | nearby)
    net_list = os.path.join(flow_dir, f"2_eco_repair{number}.nets")
    with open(net_list, "w") as stream:
        stream.write("\n".join(names) + "\n")
    repaired = os.path.join(flow_dir, f"2_eco_repair{number}.odb")
    log = os.path.join(report_dir, f"2_eco_repair{number}.log")
    openroad(os.path.join(script_dir, "eco1_repair.tcl"), log, REPAIR_IN=current, REPAIR_OUT=repaired,
             REPAIR_NETS=net_list)
    with open(log) as stream:
        violations = [line.strip() for line in stream if line.startswith("router violations")]
    print(f"eco repair {number}: {len(named)} named nets and {len(names) - len(named)} neighbours routed again "
          f"({violations[-1] if violations else 'no router line'})")
    if current != stage_in:
        os.remove(current)
    current = repaired
if new:
    fail(f"{len(new)} new markers remain after {passes} repair passes")
shutil.copyfile(current, stage_out)
if current != stage_in:
    os.remove(current)
print(f"eco check: no new marker, {(time.time() - started) / 60:.0f} min")
