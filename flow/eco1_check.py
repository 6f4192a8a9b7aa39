import os
import re
import shutil
import subprocess
import sys
import time

import odb

# RULE CHECK OF THE ECO'S WIRES
# A marker that the start database did not have is new. Its nets lose their wires and are
# routed again in a session of their own, with only the clock nets held as in the stage and
# the router stopped after a set number of iterations, and the check runs again. With every
# signal net held as well, each pass left about four fifths of the markers before it (ECO run
# 4: 145, 62, 50), nearly all corner spacing against a held net, which the router does not
# judge.

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
script_dir = os.path.dirname(os.path.abspath(__file__))
start_db = os.environ["ECO_START"]
stage_in = os.environ["ECO_CHECK_IN"]
stage_out = os.environ["ECO_CHECK_OUT"]
threads = os.environ.get("FLOW_THREADS", "4")
passes = int(os.environ.get("ECO_CHECK_PASSES", "8"))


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


# REPAIR SESSION
def repair(odb_in, odb_out, names):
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
    routed = set()
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if not net.isSpecial() and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            routed.add(name)
    print(f"{len(routed)} nets routed again")
    tcl("set ::repair_names {}")
    for name in sorted(routed):
        tcl(f"lappend ::repair_names {{{name}}}")
    tcl("set ::repair_names [lsort $::repair_names]\n"
        "set held_nets {}\n"
        "foreach net [[ord::get_db_block] getNets] {\n"
        "  if {[$net getSigType] eq {CLOCK} && [lsearch -exact -sorted $::repair_names [$net getName]] < 0} {\n"
        "    lappend held_nets $net\n"
        "  }\n"
        "}")
    tcl("set held [hold_nets $held_nets]")
    tcl("clear_access_points")
    tcl("set_thread_count $::env(ROUTE_THREADS)")
    tcl(f"detailed_route -output_drc {odb_out}.route_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1")
    tcl('puts "router violations [detailed_route_num_drvs]"')
    tcl("release_nets $held")
    tcl('if {![design_is_routed]} { error "unrouted nets remain" }')
    design.writeDb(odb_out)


if "ECO_REPAIR_IN" in os.environ:
    with open(os.environ["ECO_REPAIR_NETS"]) as stream:
        repair(os.environ["ECO_REPAIR_IN"], os.environ["ECO_REPAIR_OUT"], stream.read().split())
    sys.exit(0)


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
    names = sorted({name for marker in new for name in marker[3]})
    net_list = os.path.join(flow_dir, f"2_eco_repair{number}.nets")
    with open(net_list, "w") as stream:
        stream.write("\n".join(names) + "\n")
    repaired = os.path.join(flow_dir, f"2_eco_repair{number}.odb")
    log = os.path.join(report_dir, f"2_eco_repair{number}.log")
    environment = dict(os.environ, ECO_REPAIR_IN=current, ECO_REPAIR_OUT=repaired, ECO_REPAIR_NETS=net_list)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-python", "-exit", "-threads", threads, os.path.abspath(__file__)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(repaired):
        fail(f"repair pass {number} failed, see {log}")
    with open(log) as stream:
        violations = [line.strip() for line in stream if line.startswith("router violations")]
    print(f"eco repair {number}: {len(names)} nets routed again ({violations[-1] if violations else 'no router line'})")
    if current != stage_in:
        os.remove(current)
    current = repaired
if new:
    fail(f"{len(new)} new markers remain after {passes} repair passes")
shutil.copyfile(current, stage_out)
if current != stage_in:
    os.remove(current)
print(f"eco check: no new marker, {(time.time() - started) / 60:.0f} min")
