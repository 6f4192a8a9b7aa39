import json
import os
import shutil
import subprocess
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_zone import MARKER_BOX, Zone, grow_zone, net_boxes, read_markers, zone_nets  # noqa: E402

# RULE CHECK OF THE ECO'S WIRES
# A marker that the start database did not have is new. A repair pass routes again, in a
# session of its own, the nets that lie wholly inside a zone round the new markers (their
# nets among them, where they lie in it), with every other net held as in the stage (see
# eco1_zone.py); a held net that a marker names gets a blockage over the marker's box while
# the pass runs, so that the router keeps its wires from that spot, which it cannot judge
# against a held net. A net that a new marker names again after a pass loses its wire in the
# next, and the check runs again after each pass. With the marker nets' wires taken
# away and every other signal net held, each pass left about four fifths of the markers
# before it (ECO run 4: 145, 62, 50), nearly all corner spacing against a held net.

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
script_dir = os.path.dirname(os.path.abspath(__file__))
stage_in = os.environ["ECO_CHECK_IN"]
stage_out = os.environ["ECO_CHECK_OUT"]
threads = os.environ.get("FLOW_THREADS", "4")
passes = int(os.environ.get("ECO_CHECK_PASSES", "8"))
# Passes after the first ECO_CHECK_PASSES route inside a zone twice as wide, and route every
# net that a marker names, clock nets and long nets too, with the nets wholly inside its extent
# (ECO run 11: a corner spacing between a long net and a clock leaf stood or moved through
# eight passes, both nets held but in the passes that took the long net's wire away)
wide_passes = int(os.environ.get("ECO_CHECK_WIDE_PASSES", "4"))
# The check's files are named after its stage: 2_eco for the stage's own wires (3_eco.odb),
# 7_eco for the ECO rounds' (7_drc.odb)
prefix = os.environ.get("ECO_CHECK_PREFIX", "2_eco")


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


# BOUNDED CHECK
# With ECO_CHECK_BOX_MARGIN (um) above 0, the router's check runs only over the box round every
# wire shape and cell that differs from the database of the start's markers (ECO_CHECK_REF),
# grown by the margin, and the report takes the start's markers outside it: nothing changed
# there, and a marker lies within a rule's reach (under 1 um) of the shapes that make it. Over
# a box, the check gives the whole check's markers inside it (2_eco.odb of ECO run 12: the
# same 145 markers in a box of 80 x 45 um) in 40 s and 11 GB, against about four minutes and
# 33 GB for the whole block. 0 checks the whole block every time.
box_margin = float(os.environ.get("ECO_CHECK_BOX_MARGIN", "0"))
# Markers within this distance of the box's edge are taken from the start's report
BOX_EDGE = 1.0


def marker_blocks(path):
    """The report's markers as (box, text) in their order, each text as the router wrote it"""
    blocks = []
    try:
        stream = open(path)
    except OSError:
        fail(f"the rule check wrote no report ({path})")
    with stream:
        for line in stream:
            if line.startswith("violation type:"):
                blocks.append([None, line])
            elif not blocks:
                fail(f"{path}: cannot read '{line.strip()}'")
            else:
                blocks[-1][1] += line
                match = MARKER_BOX.search(line)
                if match is not None:
                    blocks[-1][0] = tuple(float(value) for value in match.groups()[:4])
    for box, text in blocks:
        if box is None:
            fail(f"{path}: a marker without its box: '{text.splitlines()[0]}'")
    return blocks


def changed_region(reference_path, odb_path):
    """The box (um) round the wire shapes and cells that differ between the two databases"""
    def shapes(block):
        found = {}
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        for net in block.getNets():
            wire = net.getWire()
            if net.isSpecial() or wire is None:
                continue
            entries = set()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    layer = path_shape.layer.getName() if path_shape.layer is not None else ""
                    entries.add((layer, shape.isVia(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            found[net.getName()] = entries
        return found

    def cells(block):
        found = set()
        for inst in block.getInsts():
            box = inst.getBBox()
            found.add((inst.getMaster().getName(), inst.getOrient(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return found

    blocks = []
    for path in (reference_path, odb_path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        blocks.append(database.getChip().getBlock())
    dbu = blocks[0].getDbUnitsPerMicron()
    boxes = []
    before, after = (shapes(block) for block in blocks)
    for name in set(before) | set(after):
        for entry in before.get(name, set()) ^ after.get(name, set()):
            boxes.append(entry[2:])
    nets = len({name for name in set(before) | set(after) if before.get(name) != after.get(name)})
    before, after = (cells(block) for block in blocks)
    for entry in before ^ after:
        boxes.append(entry[2:])
    if not boxes:
        return None, 0, 0
    region = [min(box[0] for box in boxes) / dbu - box_margin, min(box[1] for box in boxes) / dbu - box_margin,
              max(box[2] for box in boxes) / dbu + box_margin, max(box[3] for box in boxes) / dbu + box_margin]
    return region, nets, len(before ^ after)


def check(odb_path, report):
    drc = os.path.join(script_dir, "drc_markers.tcl")
    if box_margin <= 0:
        openroad(drc, report + ".log", MARKER_DB=odb_path, MARKER_OUT=report)
        return read_markers(report)
    reference = os.environ.get("ECO_CHECK_REF")
    if not reference:
        fail("a bounded check needs ECO_CHECK_REF, the database of the start's markers")
    region, nets, cells = changed_region(reference, odb_path)
    if region is None:
        fail(f"{odb_path} does not differ from {reference}")
    print(f"  bounded check: {nets} nets and {cells} cells differ from the start, box "
          f"({region[0]:.1f}, {region[1]:.1f}) - ({region[2]:.1f}, {region[3]:.1f}) um")
    openroad(os.path.join(script_dir, "eco1_markers.tcl"), report + ".log", MARKER_DB=odb_path,
             MARKER_OUT=report + ".box", MARKER_BOX=" ".join(f"{value:.3f}" for value in region))
    inner = (region[0] + BOX_EDGE, region[1] + BOX_EDGE, region[2] - BOX_EDGE, region[3] - BOX_EDGE)

    def inside(box):
        return box[0] >= inner[0] and box[1] >= inner[1] and box[2] <= inner[2] and box[3] <= inner[3]
    blocks = [block for block in marker_blocks(report + ".box") if inside(block[0])]
    start_blocks = marker_blocks(os.environ["ECO_START_MARKERS"])
    blocks += [block for block in start_blocks if not inside(block[0])]
    # The whole check lists its markers rule by rule, in the same order of rules in every
    # report of ECO run 12 (corner spacing, metal spacing, end-of-line keep-out, end-of-line
    # spacing, minimum width, then shorts), and in the same order within a rule over a box;
    # the box alone lists the rules in another order, so its markers are put in the start's
    # order of rules, with rules that the start lacks after them in the order met.
    rules = []
    for box, text in start_blocks + blocks:
        rule = text.splitlines()[0]
        if rule not in rules:
            rules.append(rule)
    blocks.sort(key=lambda block: rules.index(block[1].splitlines()[0]))
    with open(report, "w") as stream:
        stream.write("".join(text for box, text in blocks))
    return read_markers(report)


# REPAIR SESSION
def repair(odb_in, odb_out, markers, destroyed, stock_nets, grow, wide):
    import openroad

    # The technology must outlive the design, or the session crashes.
    tech = openroad.Tech()
    design = openroad.Design(tech)

    # A command's Tcl error stops the stage: the session itself logs it and goes on.
    def tcl(command):
        design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_message]")
        if design.evalTclString("set ::eco_failed").strip() != "0":
            fail(f"{command.splitlines()[0]}: " + design.evalTclString("set ::eco_message"))

    tcl(f"source {script_dir}/hold.tcl")
    tcl(f"read_db {odb_in}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    zone = Zone(block)
    for rule, layer, box, nets in markers:
        zone.add(*(round(value * dbu) for value in box), grow)
    marker_nets = sorted({name for marker in markers for name in marker[3]})
    free = set()
    for name in marker_nets:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if net.isSpecial():
            continue
        if name in destroyed or wide:
            grow_zone(zone, net, 0)
        if all(zone.holds(*box) for box in net_boxes(net)):
            free.add(name)
    free.update(zone_nets(block, zone, stock_nets, set()))
    for name in sorted(free & destroyed):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    # Blockages over the markers that name a held net
    blockages = []
    for rule, layer, box, nets in markers:
        if all(name in free for name in nets):
            continue
        tech_layer = block.getDataBase().getTech().findLayer(layer)
        if tech_layer is None or tech_layer.getType() != "ROUTING":
            continue
        margin = round(0.01 * dbu)
        x1, y1, x2, y2 = (round(value * dbu) for value in box)
        blockages.append(odb.dbObstruction_create(block, tech_layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    print(f"{len(free)} nets routed again ({len(free & destroyed)} without their wires), "
          f"{len(blockages)} blockages over markers that name a held net")
    held_list = odb_out + ".held"
    with open(held_list, "w") as stream:
        for net in block.getNets():
            if not net.isSpecial() and net.getName() not in free:
                stream.write(net.getName() + "\n")
    tcl("set held_nets {}\n"
        f"set stream [open {held_list}]\n"
        "foreach name [split [read $stream] \"\\n\"] {\n"
        "  if {$name eq {}} { continue }\n"
        "  lappend held_nets [[ord::get_db_block] findNet $name]\n"
        "}\n"
        "close $stream")
    tcl("set held [hold_nets $held_nets]")
    tcl("clear_access_points")
    tcl("set_thread_count $::env(ROUTE_THREADS)")
    tcl(f"detailed_route -output_drc {odb_out}.route_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1")
    tcl('puts "router violations [detailed_route_num_drvs]"')
    tcl("release_nets $held")
    for blockage in blockages:
        odb.dbObstruction_destroy(blockage)
    os.remove(held_list)
    tcl('if {![design_is_routed]} { error "unrouted nets remain" }')
    design.writeDb(odb_out)


if "ECO_REPAIR_IN" in os.environ:
    with open(os.environ["ECO_REPAIR_MARKERS"]) as stream:
        task = json.load(stream)
    repair(os.environ["ECO_REPAIR_IN"], os.environ["ECO_REPAIR_OUT"],
           [(marker[0], marker[1], tuple(marker[2]), tuple(marker[3])) for marker in task["markers"]],
           set(task["destroyed"]), set(task["stock_nets"]),
           task.get("grow", int(os.environ.get("ECO_REPAIR_GCELLS", "4"))), task.get("wide", False))
    sys.exit(0)


# The start database's own markers are the stock ones, and only markers that it lacks are new.
started = time.time()
start_list = read_markers(os.environ["ECO_START_MARKERS"])
start_markers = {marker[:3] for marker in start_list}
stock_nets = sorted({name for marker in start_list for name in marker[3]})
# A marker that names one net and nothing else is a gap between two shapes of that net, mostly
# where a wire meets its pin: the routing stage leaves hundreds of them (run 10's final
# database holds 470 end-of-line keep-outs and 128 metal spacings so), and rerouting the net
# puts the same access via at the same pin again (ECO run 11: one net's gap stood through three
# passes, its wire taken away in two). A new marker of that kind, of a rule that the start's
# own such markers have, stands after the passes and is listed; any other stops the stage.
same_net_rules = {marker[0] for marker in start_list if len(marker[3]) == 1 and not marker[4]}


def same_net(marker):
    return len(marker[3]) == 1 and not marker[4] and marker[0] in same_net_rules


print(f"eco check: {len(start_markers)} markers on the start database")

current = stage_in
previous = set()
first = 1
# ECO_CHECK_RESUME=N goes on from pass N's repaired database and check N+1's report, as the
# stage would, to finish a check that an earlier version of this script stopped after pass N.
if os.environ.get("ECO_CHECK_RESUME"):
    first = int(os.environ["ECO_CHECK_RESUME"]) + 1
    current = os.path.join(flow_dir, f"{prefix}_repair{first - 1}.odb")
    earlier = read_markers(os.path.join(report_dir, f"{prefix}_check{first - 1}.drc"))
    previous = {name for marker in earlier if marker[:3] not in start_markers for name in marker[3]}
    print(f"eco check: resumed after repair pass {first - 1}")
base_grow = int(os.environ.get("ECO_REPAIR_GCELLS", "4"))
for number in range(first, passes + wide_passes + 2):
    report = os.path.join(report_dir, f"{prefix}_check{number}.drc")
    if number == first and first > 1:
        markers = read_markers(report)
    else:
        markers = check(current, report)
    new = [marker for marker in markers if marker[:3] not in start_markers]
    print(f"eco check {number}: {len(markers)} markers, {len(new)} new")
    for rule, layer, box, nets, others in new:
        print(f"  {rule} {layer} ({box[0]:.3f}, {box[1]:.3f}): {', '.join(nets)}")
    if not new or all(same_net(marker) for marker in new) and number > passes \
            or number > passes + wide_passes:
        break
    # A net that a new marker names after a pass that routed it again loses its wire
    destroyed = sorted({name for marker in new for name in marker[3] if name in previous})
    previous = {name for marker in new for name in marker[3]}
    task_file = os.path.join(flow_dir, f"{prefix}_repair{number}.json")
    with open(task_file, "w") as stream:
        json.dump({"markers": new, "destroyed": destroyed, "stock_nets": stock_nets,
                   "grow": base_grow if number <= passes else 2 * base_grow, "wide": number > passes},
                  stream, indent=0)
    repaired = os.path.join(flow_dir, f"{prefix}_repair{number}.odb")
    log = os.path.join(report_dir, f"{prefix}_repair{number}.log")
    environment = dict(os.environ, ECO_REPAIR_IN=current, ECO_REPAIR_OUT=repaired, ECO_REPAIR_MARKERS=task_file)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-python", "-exit", "-threads", threads, os.path.abspath(__file__)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(repaired):
        fail(f"repair pass {number} failed, see {log}")
    with open(log) as stream:
        lines = [line.strip() for line in stream]
    routed = [line for line in lines if "nets routed again" in line]
    violations = [line for line in lines if line.startswith("router violations")]
    print(f"eco repair {number}: {routed[-1] if routed else 'no count line'} "
          f"({violations[-1] if violations else 'no router line'})")
    if not routed or not violations:
        fail(f"repair pass {number} wrote no count or router line, see {log}")
    if current != stage_in:
        os.remove(current)
    current = repaired
left = [marker for marker in new if not same_net(marker)]
if left:
    fail(f"{len(left)} new markers that name two nets or a cell remain after {passes + wide_passes} repair passes")
for rule, layer, box, nets, others in new:
    print(f"eco check: stands, a gap within one net as in the start: {rule} {layer} ({box[0]:.3f}, {box[1]:.3f}) {nets[0]}")
shutil.copyfile(current, stage_out)
# The last check's report is the stage's markers, which a later check reads as its start
shutil.copyfile(report, os.path.join(report_dir, os.path.basename(stage_out).replace(".odb", ".drc")))
if current != stage_in:
    os.remove(current)
print(f"eco check: {'no new marker' if not new else f'{len(new)} new markers within one net'}, "
      f"{(time.time() - started) / 60:.0f} min")
