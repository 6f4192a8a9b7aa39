import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_netlist import BUFFER, SEQUENTIAL, TIE, Netlist  # noqa: E402
from eco1_zone import Zone, grow_zone, read_markers, zone_nets  # noqa: E402

SCAN_CELL = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco1_"
LEAF_SHARE = 4  # new flops at most on one clock leaf


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


# The database escapes the brackets of flattened names.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# A command's Tcl error stops the stage: the session itself logs it and goes on.
def tcl(command):
    design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_failed").strip() != "0":
        fail(f"{command.splitlines()[0]}: " + design.evalTclString("set ::eco_message"))


flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
start_db = os.environ["ECO_START"]
synth_netlist = os.environ["ECO_SYNTH"]
register_file = os.environ["ECO_REGISTERS"]
chains_in = os.environ["ECO_CHAINS_IN"]
chains_out = os.environ["ECO_CHAINS_OUT"]
eco_out = os.environ["ECO_OUT"]
script_dir = os.path.dirname(os.path.abspath(__file__))

tech = openroad.Tech()
design = openroad.Design(tech)

# SESSION
# The flow's own procedures read the start database, with the routing stage's layer ranges
# and derating for the nets that this stage routes.
tcl(f"source {script_dir}/corners.tcl")
tcl(f"source {script_dir}/hold.tcl")
tcl("set ::clock_tree_built 1")
tcl(f"read_design {start_db}")
tcl("read_constraints")
tcl("set_wire_parasitics")
tcl("set_routing_layers -signal M2-M7 -clock [join $grade_trunk_layers -]")
tcl("set_global_routing_layer_adjustment M2 0.50")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl("set_global_routing_layer_adjustment M4-M7 0.20")
block = design.getBlock()
db = block.getDataBase()
tcl("remove_fillers")

directions = {}


def pin_direction(master, pin):
    key = (master, pin)
    if key not in directions:
        cell = db.findMaster(master)
        mterm = cell.findMTerm(pin) if cell is not None else None
        directions[key] = mterm.getIoType() if mterm is not None else "MISSING"
    return directions[key]


def find_inst(name):
    inst = block.findInst(escaped(name))
    return inst if inst is not None else block.findInst(name)


# Every net's pins and every cell's place and size before the edit
def snapshot():
    nets = {}
    for net in block.getNets():
        pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
        nets[net.getName()] = pins
    cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation())) for inst in block.getInsts()}
    return nets, cells


nets_before, cells_before = snapshot()
tcl("global_route -start_incremental")

# CHANGED REGISTERS
patched = Netlist(synth_netlist, pin_direction)
patterns = []
with open(register_file) as stream:
    for line in stream:
        line = line.strip()
        if line and not line.startswith("#"):
            patterns.append(re.compile(line))
registers = {cell for cell, (master, _) in patched.cells.items() if SEQUENTIAL.match(master)}
changed = sorted(cell for cell in registers if any(pattern.search(cell) for pattern in patterns))
for pattern in patterns:
    if not any(pattern.search(cell) for cell in changed):
        fail(f"no register of {synth_netlist} matches {pattern.pattern}")
new_registers = sorted(cell for cell in registers if find_inst(cell) is None)
unlisted = [cell for cell in new_registers if cell not in changed]
if unlisted:
    fail(f"{len(unlisted)} registers of the patched netlist are not in the database nor listed, first {unlisted[0]}")
print(f"eco: {len(changed)} changed registers, {len(new_registers)} of them new")

# The patched netlist's registers must all stand in the database, and the database's in it,
# so that every register other than the listed ones keeps its logic by name.
database_registers = {plain(inst.getName()) for inst in block.getInsts()
                      if SEQUENTIAL.match(inst.getMaster().getName())}
missing = sorted(database_registers - registers)
if missing:
    fail(f"{len(missing)} registers of the database are not in the patched netlist, first {missing[0]}")

# NEW REGISTERS
# Each new register is a scan flop from the start, as the scan stage makes every other one.
scan_master = db.findMaster(SCAN_CELL)
new_flops = []
for name in new_registers:
    master, pins = patched.cells[name]
    if not master.startswith("DFFHQN"):
        fail(f"new register {name} is a {master}, which the scan stage does not swap")
    flop = odb.dbInst_create(block, scan_master, escaped(name))
    net = odb.dbNet_create(block, PREFIX + f"q{len(new_flops)}")
    flop.findITerm("QN").connect(net)
    new_flops.append(flop)

# CONES
# The changed registers' cones are copied from the patched netlist. Synthesis buffers are left
# out (repair buffers what needs it), and a tie gets a cell of its own beside each load.
cone = patched.cone([(cell, "D") for cell in changed])
cone = sorted(cell for cell in cone if not BUFFER.match(patched.cells[cell][0]))
net_map = {}
created_cells = []
created_ties = []


def source_net(net):
    while net in patched.driver:
        cell, pin = patched.driver[net]
        if not BUFFER.match(patched.cells[cell][0]):
            break
        net = patched.cells[cell][1]["A"]
    return net


def database_net(net, load_name):
    net = source_net(net)
    if net in net_map:
        return net_map[net]
    if net in patched.inputs:
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port net {net}")
        # A port meets no logic but a buffer (signoff's port_buffers): where every load of the
        # port's net is a buffer, as the frozen flow leaves them, new loads join the first
        # buffer's output (ECO run 11 hung two new cells on m_axis_tready itself, beside its
        # hold buffer).
        port_net = bterm.getNet()
        loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
        if loads and all(BUFFER.match(iterm.getInst().getMaster().getName()) for iterm in loads):
            first = sorted(loads, key=lambda iterm: iterm.getInst().getName())[0].getInst()
            outputs = [iterm.getNet() for iterm in first.getITerms() if iterm.isOutputSignal()]
            if not outputs or outputs[0] is None:
                fail(f"port buffer {first.getName()} of {net} drives no net")
            net_map[net] = outputs[0]
        else:
            net_map[net] = port_net
        return net_map[net]
    if net not in patched.driver:
        fail(f"net {net} of the patched netlist has no driver")
    cell, pin = patched.driver[net]
    master = patched.cells[cell][0]
    if TIE.match(master):
        tie = odb.dbInst_create(block, db.findMaster(master), f"{PREFIX}tie_{len(created_ties)}")
        tie_net = odb.dbNet_create(block, f"{PREFIX}tie_net_{len(created_ties)}")
        tie.findITerm(pin).connect(tie_net)
        created_ties.append((tie, load_name))
        return tie_net
    if patched.boundary(master):
        inst = find_inst(cell)
        if inst is None:
            fail(f"boundary cell {cell} is not in the database")
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None:
            iterm.connect(odb.dbNet_create(block, f"{PREFIX}boundary_{len(net_map)}"))
        net_map[net] = iterm.getNet()
        return net_map[net]
    net_map[net] = odb.dbNet_create(block, f"{PREFIX}n{len(net_map)}")
    return net_map[net]


for cell in cone:
    master, pins = patched.cells[cell]
    inst = odb.dbInst_create(block, db.findMaster(master), PREFIX + cell.strip("_$").replace("$", "_"))
    if inst is None:
        fail(f"cannot create {cell} ({master})")
    created_cells.append(inst)
    for pin, net in pins.items():
        if net is None:
            continue
        if pin_direction(master, pin) == "OUTPUT":
            if net not in net_map:
                net_map[net] = odb.dbNet_create(block, f"{PREFIX}n{len(net_map)}")
            inst.findITerm(pin).connect(net_map[net])
for inst, cell in zip(created_cells, cone):
    master, pins = patched.cells[cell]
    for pin, net in pins.items():
        if net is not None and pin_direction(master, pin) == "INPUT":
            inst.findITerm(pin).connect(database_net(net, inst.getName()))

# ENDPOINTS
# The changed registers take their D from the copied cones; the old nets lose a load.
old_nets = []
for name in changed:
    inst = find_inst(name)
    d = inst.findITerm("D")
    if d.getNet() is not None:
        old_nets.append(d.getNet())
        d.disconnect()
    d.connect(database_net(patched.cells[name][1]["D"], inst.getName()))

# SWEEP
# Cells whose outputs no longer reach a load are removed, back to the boundary.
removed = []
work = list(old_nets)
while work:
    net = work.pop()
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or list(net.getBTerms()):
        continue
    source = driver_of(net)
    if source is None:
        odb.dbNet_destroy(net)
        continue
    inst = source.getInst()
    master = inst.getMaster().getName()
    if SEQUENTIAL.match(master) or inst.getMaster().isBlock():
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(other.getName() != net.getName() for other in outputs):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    removed.append((inst.getName(), master))
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    work += inputs
print(f"eco: {len(created_cells)} cone cells and {len(created_ties)} ties added, {len(new_flops)} flops added, "
      f"{len(removed)} cells removed")

# PORT BUFFERS
# A port whose net fed only buffers still does: signoff's port_buffers failed on ECO run 11.
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getIoType() != "INPUT":
        continue
    masters = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
    if any(BUFFER.match(master) for master in masters) and not all(BUFFER.match(master) for master in masters):
        fail(f"port {bterm.getName()} meets logic beside its buffer")

# PLACES
# A new cell starts at the mean of the cells that it connects to (a driver for its inputs
# from the database, the loads for its outputs), and the cone's own cells settle over a few
# rounds. Legalization then moves only new cells.
new_insts = created_cells + [tie for tie, _ in created_ties] + new_flops
new_names = {inst.getName() for inst in new_insts}
position = {}
fixed_points = {}
for inst in new_insts:
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.isInputSignal():
            source = driver_of(net)
            if source is not None and source.getInst().getName() not in new_names:
                points.append(center(source.getInst()))
            elif source is None and list(net.getBTerms()):
                box = list(net.getBTerms())[0].getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        else:
            for load in net.getITerms():
                if load.isInputSignal() and load.getInst().getName() not in new_names:
                    points.append(center(load.getInst()))
    fixed_points[inst.getName()] = points
all_points = [point for points in fixed_points.values() for point in points]
middle = (sum(x for x, _ in all_points) / len(all_points), sum(y for _, y in all_points) / len(all_points))
for inst in new_insts:
    points = fixed_points[inst.getName()]
    position[inst.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
        if points else middle
neighbours = {inst.getName(): set() for inst in new_insts}
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for other in net.getITerms():
            name = other.getInst().getName()
            if name in new_names and name != inst.getName():
                neighbours[inst.getName()].add(name)
for _ in range(20):
    moved = {}
    for name, points in fixed_points.items():
        pulls = points + [position[other] for other in neighbours[name]]
        if pulls:
            moved[name] = (sum(x for x, _ in pulls) / len(pulls), sum(y for _, y in pulls) / len(pulls))
    position.update(moved)

# CLOCK LEAVES
# Each new flop joins the clock leaf of the nearest flop on the same clock, at most four new
# flops to a leaf, so that no leaf's load moves far.
chains = []
with open(chains_in) as stream:
    current = None
    for line in stream:
        line = line.strip()
        if line.startswith("chain "):
            fields = line.split()
            current = {"header": fields, "clock": fields[3], "flops": []}
            chains.append(current)
        elif line == "end":
            current = None
        elif line:
            current["flops"].append(line)


def clock_root(netlist, cell):
    net = netlist.cells[cell][1]["CLK"]
    while net in netlist.driver:
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if not BUFFER.match(master) and not master.startswith("INV"):
            return cell
        net = netlist.cells[cell][1]["A"]
    return net


core_flops = [name for chain in chains if chain["clock"] == "clk_core" for name in chain["flops"]]
flop_places = {}
for name in core_flops:
    inst = find_inst(name)
    if inst is None:
        fail(f"chain flop {name} is not in the database")
    flop_places[name] = center(inst)
leaf_use = {}
leaves = []
for flop in new_flops:
    name = plain(flop.getName())
    root = clock_root(patched, name)
    x, y = position[flop.getName()]
    nearest = sorted(flop_places, key=lambda other: math.hypot(flop_places[other][0] - x, flop_places[other][1] - y))
    for other in nearest[:400]:
        if clock_root(patched, other) != root:
            continue
        leaf = find_inst(other).findITerm("CLK").getNet()
        if leaf_use.get(leaf.getName(), 0) < LEAF_SHARE:
            break
    else:
        fail(f"no clock leaf on {root} near {name}")
    leaf_use[leaf.getName()] = leaf_use.get(leaf.getName(), 0) + 1
    flop.findITerm("CLK").connect(leaf)
    leaves.append((name, leaf.getName(), other))
    position[flop.getName()] = ((x + flop_places[other][0]) / 2, (y + flop_places[other][1]) / 2)

for inst in new_insts:
    x, y = position[inst.getName()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")

# SCAN
# The new flops join the clk_core chain whose flop lies nearest to their middle, ahead of that
# flop, in a walk from the flop nearest to the chain's previous stage. The scan enable is the
# branch that feeds the flop behind them.
middle_x = sum(position[flop.getName()][0] for flop in new_flops) / max(len(new_flops), 1)
middle_y = sum(position[flop.getName()][1] for flop in new_flops) / max(len(new_flops), 1)
behind = min(core_flops, key=lambda other: math.hypot(flop_places[other][0] - middle_x,
                                                        flop_places[other][1] - middle_y))
behind_inst = find_inst(behind)
chain = next(chain for chain in chains if behind in chain["flops"])
scan_input = behind_inst.findITerm("SI").getNet()
scan_enable = behind_inst.findITerm("SE").getNet()
previous_source = driver_of(scan_input)
start = center(previous_source.getInst()) if previous_source is not None else (middle_x, middle_y)
order = []
left = list(new_flops)
here = start
while left:
    step = min(left, key=lambda flop: math.hypot(position[flop.getName()][0] - here[0],
                                                  position[flop.getName()][1] - here[1]))
    left.remove(step)
    order.append(step)
    here = position[step.getName()]
previous = scan_input
for flop in order:
    flop.findITerm("SI").connect(previous)
    flop.findITerm("SE").connect(scan_enable)
    previous = flop.findITerm("QN").getNet()
if order:
    behind_inst.findITerm("SI").disconnect()
    behind_inst.findITerm("SI").connect(previous)
index = chain["flops"].index(behind)
chain["flops"][index:index] = [plain(flop.getName()) for flop in order]
chain["header"][chain["header"].index("length") + 1] = str(len(chain["flops"]))
with open(chains_out, "w") as stream:
    for entry in chains:
        stream.write(" ".join(entry["header"]) + "\n")
        stream.write("\n".join(entry["flops"]) + "\nend\n")
print(f"eco: {len(order)} flops stitched into chain {chain['header'][1]} ahead of {behind}")

# BUFFERING
# The cones come without the synthesis buffers, as the frozen flow's floorplan removes them and
# its placement buffers the nets again (repair_design), and a new gate then drove up to 33
# loads at 332 ps of slew (ECO run 9's first round). repair_design buffers here the nets that
# new cells drive, with every other net untouchable while it runs, so that the new buffers are
# placed and routed with the change; its only drivers are then new cells, and an unchanged
# cell is at most a load that a buffer takes over (with unchanged cells untouchable as well,
# it stopped at RSZ-3006 on such a net). Like the routing stage, it aims 20% under the slew
# limit and uses no SLVT.
touchable = set()
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isOutputSignal() and not net.isSpecial() \
                and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            touchable.add(net.getName())
untouchable = [net for net in block.getNets() if net.getName() not in touchable and not net.isDoNotTouch()]
for item in untouchable:
    item.setDoNotTouch(True)
names_before = {inst.getName() for inst in block.getInsts()}
tcl("bar_cells")
tcl("set_dont_use *_ASAP7_75t_SL")
tcl("estimate_parasitics -placement")
tcl("repair_design -slew_margin 20")
for item in untouchable:
    item.setDoNotTouch(False)
buffers = [inst for inst in block.getInsts() if inst.getName() not in names_before]
for inst in buffers:
    new_insts.append(inst)
    new_names.add(inst.getName())
    position[inst.getName()] = center(inst)
print(f"eco: repair_design added {len(buffers)} buffers on the new cells' nets")

# LEGALIZATION
# Unchanged cells are locked, so that only the new cells move.
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = [name for name, (master, location) in cells_before.items()
         if block.findInst(name) is not None and tuple(block.findInst(name).getLocation()) != location]
if moved:
    fail(f"{len(moved)} unchanged cells moved in legalization, first {moved[0]}")
displacement = [math.hypot(center(inst)[0] - position[inst.getName()][0], center(inst)[1] - position[inst.getName()][1])
                / block.getDbUnitsPerMicron() for inst in new_insts]
print(f"eco: legalization moved the new cells {sum(displacement) / len(displacement):.1f} um on average, "
      f"{max(displacement):.1f} um at most")

# NETS ROUTED AGAIN
# A net whose pins changed loses its wire, as does every net of a new cell.
nets_after, _ = snapshot()
rerouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if nets_before.get(name) != nets_after[name]:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        rerouted.append(name)
gone = [name for name in nets_before if block.findNet(name) is None]

# A wire that crosses a new cell's pins or blockages lies where the cell now stands: the new
# scan flops have their D, SI and SE pins on M2, and held wires over them stood as shorts in
# ECO run 9's rule check. Such nets lose their wires too. A shape counts within the layer's
# minimum spacing of the cell's shape.
cell_shapes = {}
for inst in new_insts:
    transform = inst.getTransform()
    boxes = list(inst.getMaster().getObstructions())
    boxes += [box for mterm in inst.getMaster().getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() not in ("ROUTING", "CUT"):
            continue
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for point in corners:
            transform.apply(point)
        cell_shapes.setdefault(layer.getName(), []).append(
            (min(p.x() for p in corners), min(p.y() for p in corners), max(p.x() for p in corners), max(p.y() for p in corners)))
spacing = {name: db.getTech().findLayer(name).getSpacing() for name in cell_shapes}
shape_bins = {}
step = round(0.57 * block.getDbUnitsPerMicron())
for layer, rects in cell_shapes.items():
    for rect in rects:
        grown = (rect[0] - spacing[layer], rect[1] - spacing[layer], rect[2] + spacing[layer], rect[3] + spacing[layer])
        for bx in range(grown[0] // step, grown[2] // step + 1):
            for by in range(grown[1] // step, grown[3] // step + 1):
                shape_bins.setdefault((layer, bx, by), []).append(grown)


def crosses_cells(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()] if via is not None else []
                for via_box in (via.getBoxes() if via is not None else []):
                    if via_box.getTechLayer() is not None:
                        layers.append(via_box.getTechLayer().getName())
            else:
                layers = [path_shape.layer.getName()]
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for layer in set(layers):
                for bx in range(box[0] // step, box[2] // step + 1):
                    for by in range(box[1] // step, box[3] // step + 1):
                        for rect in shape_bins.get((layer, bx, by), ()):
                            if box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]:
                                return True
    return False


over_cells = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in rerouted or net.getWire() is None:
        continue
    if crosses_cells(net.getWire()):
        odb.dbWire_destroy(net.getWire())
        rerouted.append(net.getName())
        over_cells.append(net.getName())
print(f"eco: {len(over_cells)} nets whose wires crossed a new cell's pins or blockages routed again")

# Nets that the router found a pin of without access point lose their wires too, so that it
# routes them again (DRT-1231 on an untouched scan-enable net in ECO runs 5 to 7).
for name in os.environ.get("ECO_FREE_NETS", "").split():
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} to route again")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if name not in rerouted:
        rerouted.append(name)

print(f"eco: {len(rerouted)} nets routed again, {len(gone)} nets removed")
tcl(f"global_route -end_incremental -congestion_report_file {report_dir}/2_eco_congestion.rpt")

# HELD NETS
# ECO_HOLD is zone (the changed nets and the nets wholly inside a zone round them are routed,
# every other net held, see eco1_zone.py), clock (only the clock nets held) or none. With every
# other net held, the router left 21 violations (13 shorts) in the changed nets' dense region
# and the rule check 112 markers between routed and held nets (ECO run 1); with only the clock
# nets held, or none, it routed every net of the block again and stopped at a pin without
# access point far from the change (DRT-1231, ECO runs 5 to 8). A net named by a marker of the
# start database is held in the zone mode, so that the router leaves the start's own markers
# where they stand, and so is every clock net that the edit did not change. ECO_HOLD_NETS
# names further nets to hold.
hold_mode = os.environ["ECO_HOLD"]
zone_grow = int(os.environ.get("ECO_ZONE_GCELLS", "4"))
kept_out = set(os.environ.get("ECO_HOLD_NETS", "").split())
free = set(rerouted)
neighbours = []
if hold_mode == "zone":
    stock_nets = {name for marker in read_markers(os.environ["ECO_START_MARKERS"]) for name in marker[3]}
    zone = Zone(block)
    for name in rerouted:
        grow_zone(zone, block.findNet(name), zone_grow)
    neighbours = [name for name in zone_nets(block, zone, stock_nets, kept_out) if name not in free]
    free.update(neighbours)
    print(f"eco: zone of {len(zone.bins)} routing cells ({zone_grow} round the changed nets' guides), "
          f"{len(neighbours)} nets in it routed with the changed ones, "
          f"{len(stock_nets)} nets of the start's markers held")
elif hold_mode not in ("clock", "none"):
    fail(f"ECO_HOLD {hold_mode}: zone, clock or none")
held_list = os.path.join(flow_dir, "2_eco_held.nets")
with open(held_list, "w") as stream:
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in free:
            continue
        if hold_mode == "zone" or name in kept_out or (hold_mode == "clock" and net.getSigType() == "CLOCK"):
            stream.write(name + "\n")
tcl("set held_nets {}\n"
    f"set stream [open {held_list}]\n"
    "foreach name [split [read $stream] \"\\n\"] {\n"
    "  if {$name eq {}} { continue }\n"
    "  set net [[ord::get_db_block] findNet $name]\n"
    "  if {$net eq {NULL}} { error \"no net $name to hold\" }\n"
    "  lappend held_nets $net\n"
    "}\n"
    "close $stream\n"
    "set ::eco_held [hold_nets $held_nets]")
# The routing stage's access points stand when no net is held: cleared, the router found none
# for a scan-enable pin far from the change (DRT-1231, runs 5 and 6).
if hold_mode != "none":
    tcl("clear_access_points")
tcl("set_thread_count $::env(ROUTE_THREADS)")
tcl(f"detailed_route -output_drc {report_dir}/2_eco_route_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1")
tcl("set_thread_count $::env(FLOW_THREADS)")
tcl('puts "router violations [detailed_route_num_drvs]"')
tcl("release_nets $::eco_held")

# FILL
tcl("filler_placement $fill_cells")
tcl("global_connect")
tcl("check_placement -verbose")
tcl('if {![design_is_routed]} { error "unrouted nets remain" }')
design.writeDb(eco_out)

# CHANGE LIST
with open(os.path.join(report_dir, "2_eco_changes.txt"), "w") as stream:
    stream.write(f"changed registers {len(changed)}\n")
    stream.writelines(f"  register {name}{' (new)' if name in new_registers else ''}\n" for name in changed)
    stream.write(f"cells added {len(new_insts)}\n")
    stream.writelines(f"  added {inst.getName()} {inst.getMaster().getName()}\n" for inst in new_insts)
    stream.write(f"cells removed {len(removed)}\n")
    stream.writelines(f"  removed {name} {master}\n" for name, master in removed)
    stream.write(f"clock leaves {len(leaves)}\n")
    stream.writelines(f"  leaf {name} {leaf} beside {other}\n" for name, leaf, other in leaves)
    stream.write(f"scan chain {chain['header'][1]} ahead of {behind}, length {len(chain['flops'])}\n")
    stream.write(f"nets routed again {len(rerouted)}\n")
    stream.writelines(f"  routed {name}\n" for name in rerouted)
    stream.write(f"zone nets routed again {len(neighbours)}\n")
    stream.writelines(f"  zone {name}\n" for name in sorted(neighbours))
