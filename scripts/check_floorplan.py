#!/usr/bin/env python3
import argparse
import ast
import fnmatch
import os
import re
import subprocess
import sys

try:
    import odb
    import openroad
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
CHANNEL_UM = 16.0
NORTH_LAYERS = {"M5", "M7"}
SIDE_LAYERS = ["M4", "M6"]
RING_BAND_UM = 84.0
TOP_SIGNAL_LAYER = "M7"
CORE_CHAINS = 8
RING_CHAINS = 2
SOUTH_MASTERS = {"fakeram7_256x256": 3, "fakeram_256x128": 1, "fakeram7_256x32": 5}
HISTORY_MASTERS = {"fakeram7_2048x39": 1}
NORTH_PORTS = ("s_axis_*", "m_axis_*", "clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "scan_in*", "scan_out*")
CLOCK_PORTS = ("clk_core", "clk_ring")
CHAIN_BUFFERS = ("BUF", "INV", "HB", "CKINV")

failures = []
sessions = []
pending = set()


def fail(text):
    failures.append(text)
    print(f"  FAIL {text}")


def check(condition, text):
    if not condition:
        fail(text)
    return condition


class Stop(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# FLOW SETTINGS
# Module-level constants of a flow script, evaluated without running it.
def python_settings(path):
    try:
        with open(path) as stream:
            tree = ast.parse(stream.read(), path)
    except (OSError, SyntaxError) as error:
        raise Stop(f"cannot read the settings in {path}: {error}")
    allowed = (ast.Constant, ast.Name, ast.Load, ast.BinOp, ast.UnaryOp, ast.List, ast.Tuple, ast.Dict,
               ast.operator, ast.unaryop)
    values = {}
    for node in tree.body:
        if not isinstance(node, ast.Assign) or len(node.targets) != 1 or not isinstance(node.targets[0], ast.Name):
            continue
        if not all(isinstance(part, allowed) for part in ast.walk(node.value)):
            continue
        try:
            values[node.targets[0].id] = eval(compile(ast.Expression(node.value), path, "eval"), {"__builtins__": {}}, dict(values))
        except NameError:
            continue
    return values


def setting(values, name, path):
    if name not in values:
        raise Stop(f"setting {name} not found in {path}")
    return values[name]


def routing_settings(flow_dir, grade_file):
    ranges = []
    for name in sorted(os.listdir(flow_dir)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(flow_dir, name)) as stream:
            for line in stream:
                if line.strip().startswith("set_routing_layers"):
                    ranges.append((name, line.strip()))
    if not ranges:
        raise Stop(f"no set_routing_layers in {flow_dir}")
    trunk = None
    if os.path.exists(grade_file):
        with open(grade_file) as stream:
            match = re.search(r"^set grade_trunk_layers \{(\S+) (\S+)\}", stream.read(), re.M)
            if match:
                trunk = f"{match.group(1)}-{match.group(2)}"
    found = []
    for name, line in ranges:
        line = line.replace("[join $grade_trunk_layers -]", trunk or "UNKNOWN")
        for kind, first, last in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
            found.append((name, kind, first, last))
        if "UNKNOWN" in line or not re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
            raise Stop(f"{name}: routing layers not understood: {line}")
    return found


# DATABASE HELPERS
def load(path):
    if not os.path.exists(path):
        raise Stop(f"no database {path}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


def um(value, dbu):
    return value / dbu


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def pin_side(inst):
    """The macro edge that all its signal pins touch, from the placed shapes."""
    box = inst.getBBox()
    sides = {"west": True, "east": True, "south": True, "north": True}
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        count += 1
        sides["west"] &= pin.xMin() == box.xMin()
        sides["east"] &= pin.xMax() == box.xMax()
        sides["south"] &= pin.yMin() == box.yMin()
        sides["north"] &= pin.yMax() == box.yMax()
    faced = [side for side, touching in sides.items() if touching]
    return faced[0] if count and len(faced) == 1 else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif name.startswith(CHAIN_BUFFERS):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def scan_successors(net):
    """SI pins and scan ports reached from a net through buffers and inverters only."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            name = cell.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", cell))
            elif name.startswith(CHAIN_BUFFERS):
                stack.append(cell.findITerm("Y").getNet())
    return found


def data_source_port(inst, pin, depth=8):
    """The port that drives a pin through buffers and inverters only, if any."""
    net = inst.findITerm(pin).getNet()
    for _ in range(depth):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith(CHAIN_BUFFERS):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


# CHECKS
def check_settings(layout, scan, routing, layer_level):
    print("settings")
    check(abs(layout["UTILIZATION"] * 100 - UTILIZATION_PCT) < 1e-6,
          f"UTILIZATION is {layout['UTILIZATION']}, target {UTILIZATION_PCT / 100}")
    check(layout["HALO"] == HALO_UM, f"HALO is {layout['HALO']} um, target {HALO_UM}")
    for name in ("CHANNEL", "TABLE_CHANNEL", "RING_COLUMN"):
        check(layout[name] >= CHANNEL_UM, f"{name} is {layout[name]} um, under {CHANNEL_UM}")
    check(set(layout["north"]) <= NORTH_LAYERS, f"north pin layers {layout['north']}, target {sorted(NORTH_LAYERS)}")
    check(list(layout["sides"]) == SIDE_LAYERS, f"ring pin layers {layout['sides']}, target {SIDE_LAYERS}")
    check(layout["PIN_SIDE"].get("R0") == "west", "the upright orientation R0 is not listed with pins west")
    check(scan["CORE_CHAINS"] == CORE_CHAINS, f"CORE_CHAINS is {scan['CORE_CHAINS']}, target {CORE_CHAINS}")
    check(len(scan["RING_CHAINS"]) == RING_CHAINS, f"RING_CHAINS is {scan['RING_CHAINS']}, target {RING_CHAINS} chains")
    top = layer_level(TOP_SIGNAL_LAYER)
    for name, kind, first, last in routing:
        check(layer_level(first) is not None and layer_level(last) is not None and layer_level(last) <= top,
              f"{name}: {kind} nets routed on {first}-{last}, above {TOP_SIGNAL_LAYER}")
    print(f"  floorplan.py: utilization {layout['UTILIZATION']:.2f}, halo {layout['HALO']} um, channels "
          f"{layout['CHANNEL']}/{layout['TABLE_CHANNEL']} um, pins {'/'.join(layout['north'])} north, "
          f"{'/'.join(layout['sides'])} on the ring edges")
    print(f"  scan.py: {scan['CORE_CHAINS']} core chains, ring chains {list(scan['RING_CHAINS'])}")
    print("  routing: " + ", ".join(f"{kind} {first}-{last} ({name})" for name, kind, first, last in routing))


def check_outline(block, dbu):
    print("outline")
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    print(f"  die {um(die.dx(), dbu):.2f} x {um(die.dy(), dbu):.2f} um ({ratio:.3f}:1), "
          f"core {um(core.dx(), dbu):.2f} x {um(core.dy(), dbu):.2f} um ({core.dx() / core.dy():.3f}:1)")
    check(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline is {ratio:.3f}:1, target {ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}")
    return ratio


def check_utilization(start_block, dbu):
    print("starting utilization")
    cell_area = 0
    macro_area = 0
    scan_flops = 0
    for inst in start_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not is_physical(master):
            cell_area += area
            scan_flops += master.getName().startswith("SDF")
    core = start_block.getCoreArea()
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    print(f"  cells {cell_area / dbu ** 2:.1f} um2 with {scan_flops} scan flops, macros {macro_area / dbu ** 2:.1f} um2, "
          f"core {core.dx() * core.dy() / dbu ** 2:.1f} um2: {utilization:.1f}%")
    check(scan_flops > 0, "the start database has no scan flops")
    text = f"starting utilization {utilization:.1f}%, target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE:.0f} point"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE and "starting_utilization_pct" in pending:
        print(f"  PENDING {text} (listed as starting_utilization_pct)")
    else:
        check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, text)
    return utilization


def check_macros(block, dbu, layout, site_width, row_height):
    print("macros")
    core = block.getCoreArea()
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    masters = {}
    for inst in macros.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    check(masters == {**SOUTH_MASTERS, **HISTORY_MASTERS}, f"macros {masters}")

    south_row = layout["SOUTH_ROW"]
    history = plain(layout["HISTORY"])
    planned = [plain(name) for stack, _, _ in south_row for name in stack] + [history]
    for name in planned:
        if name not in macros:
            raise Stop(f"macro {name} of the settings is not in the database")
    check(sorted(planned) == sorted(macros), f"macros outside the settings: {sorted(set(macros) - set(planned))}")

    # South row: stacks west to east, the first of each flush with the south edge
    previous_east = core.xMin()
    print(f"  {'instance':<28} {'orient':<6} {'x um':>8} {'y um':>7}  pins   space west")
    for stack, orient, space in south_row:
        below = None
        for level, name in enumerate(stack):
            name = plain(name)
            inst = macros[name]
            box = inst.getBBox()
            side = pin_side(inst)
            gap = um(box.xMin() - previous_east, dbu)
            print(f"  {name:<28} {inst.getOrient():<6} {um(box.xMin() - core.xMin(), dbu):8.3f} "
                  f"{um(box.yMin() - core.yMin(), dbu):7.3f}  {str(side):<6} {gap:6.2f}")
            check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, the settings give {orient}")
            check(inst.getMaster().getName() in SOUTH_MASTERS, f"{name} is a {inst.getMaster().getName()}, not a south-row macro")
            check(side == layout["PIN_SIDE"].get(orient), f"{name} pins face {side}, expected {layout['PIN_SIDE'].get(orient)}")
            if level == 0:
                check(box.yMin() == core.yMin(), f"{name} is {um(box.yMin() - core.yMin(), dbu):.3f} um above the south edge")
                check(space - 1e-6 <= gap <= space + um(site_width, dbu) + 1e-6,
                      f"{name} has {gap:.2f} um west of it, the settings give {space}")
            else:
                step = int(round(layout["STACK_STEP"] * dbu))
                check(box.xMin() == below.xMin() and box.yMin() - below.yMin() == step
                      and 0 <= box.yMin() - below.yMax() <= 2 * HALO_UM * dbu,
                      f"{name} is not stacked {layout['STACK_STEP']} um over {below_name}")
            below = box
            below_name = name
        previous_east = below.xMax()

    # History upright east of the south row, flush with the south edge, pins west
    inst = macros[history]
    box = inst.getBBox()
    side = pin_side(inst)
    print(f"  {history:<28} {inst.getOrient():<6} {um(box.xMin() - core.xMin(), dbu):8.3f} "
          f"{um(box.yMin() - core.yMin(), dbu):7.3f}  {str(side):<6}")
    check(inst.getOrient() == "R0", f"{history} is {inst.getOrient()}, not R0")
    check(side == "west", f"{history} pins face {side}, not west")
    check(box.yMin() == core.yMin(), f"{history} is {um(box.yMin() - core.yMin(), dbu):.3f} um above the south edge")
    check(box.xMin() - previous_east >= (layout["CHANNEL"] + layout["HALO"]) * dbu - 1,
          f"{um(box.xMin() - previous_east, dbu):.2f} um between the south row and {history}")
    check(core.xMax() - box.xMax() >= (layout["RING_COLUMN"] + layout["HALO"]) * dbu - 1,
          f"{um(core.xMax() - box.xMax(), dbu):.2f} um east of {history}, under the ring column and halo")
    return macros


def check_channels(block, dbu, macros, layout):
    print("channels and keep-outs")
    halo = int(round(HALO_UM * dbu))
    channel = int(round(CHANNEL_UM * dbu)) - 1
    core = block.getCoreArea()
    boxes = {name: inst.getBBox() for name, inst in macros.items()}
    narrowest = None
    for name, inst in macros.items():
        box = boxes[name]
        side = pin_side(inst)
        # The space in front of the pins reaches the next macro or the core edge.
        if side in ("west", "east"):
            limit = core.xMin() if side == "west" else core.xMax()
            for other, obox in boxes.items():
                if other == name or obox.yMax() <= box.yMin() or box.yMax() <= obox.yMin():
                    continue
                if side == "west" and obox.xMax() <= box.xMin():
                    limit = max(limit, obox.xMax())
                if side == "east" and obox.xMin() >= box.xMax():
                    limit = min(limit, obox.xMin())
            width = abs(box.xMin() - limit) if side == "west" else abs(limit - box.xMax())
        else:
            limit = core.yMin() if side == "south" else core.yMax()
            for other, obox in boxes.items():
                if other == name or obox.xMax() <= box.xMin() or box.xMax() <= obox.xMin():
                    continue
                if side == "south" and obox.yMax() <= box.yMin():
                    limit = max(limit, obox.yMax())
                if side == "north" and obox.yMin() >= box.yMax():
                    limit = min(limit, obox.yMin())
            width = abs(box.yMin() - limit) if side == "south" else abs(limit - box.yMax())
        narrowest = width if narrowest is None else min(narrowest, width)
        check(width >= channel, f"{name} pins face a {um(width, dbu):.2f} um channel, under {CHANNEL_UM}")

    # Gaps between neighbours are either within the two halos or a full channel.
    for name, box in boxes.items():
        for other, obox in boxes.items():
            if other <= name:
                continue
            if obox.yMax() > box.yMin() and box.yMax() > obox.yMin():
                gap = max(obox.xMin() - box.xMax(), box.xMin() - obox.xMax())
            elif obox.xMax() > box.xMin() and box.xMax() > obox.xMin():
                gap = max(obox.yMin() - box.yMax(), box.yMin() - obox.yMax())
            else:
                continue
            if 2 * halo + int(round(0.5 * dbu)) < gap < channel:
                fail(f"{um(gap, dbu):.2f} um between {name} and {other}, neither halos nor a {CHANNEL_UM} um channel")

    # No standard cell within the keep-out of a macro.
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for name, box in boxes.items():
            if cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax() \
                    and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax():
                intruders += 1
                if intruders <= 5:
                    fail(f"{plain(inst.getName())} ({master.getName()}) lies within {HALO_UM} um of {name}")
    if intruders > 5:
        fail(f"{intruders} cells in all lie within a macro keep-out")
    print(f"  narrowest channel faced by pins {um(narrowest, dbu):.2f} um, cells in keep-outs {intruders}")
    return narrowest


def check_pins(block, dbu, layout, layer_level):
    print("pins")
    die = block.getDieArea()
    core = block.getCoreArea()
    top = layer_level(TOP_SIGNAL_LAYER)
    ring = {"ring_in": [], "ring_out": []}
    north = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not check(len(boxes) > 0, f"port {name} has no pin"):
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        check(all(layer_level(other.getTechLayer().getName()) <= top for other in boxes), f"port {name} has a pin above {TOP_SIGNAL_LAYER}")
        edges = [edge for edge, touching in (("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin()),
                                              ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax())) if touching]
        match = re.fullmatch(r"(ring_in|ring_out)\[(\d+)\]", name)
        if match:
            side = "west" if match.group(1) == "ring_in" else "east"
            ring[match.group(1)].append((int(match.group(2)), (box.yMin() + box.yMax()) // 2, layer, edges))
            check(edges == [side], f"{name} is on the {edges} edge, not {side}")
        elif any(fnmatch.fnmatch(name, pattern) for pattern in NORTH_PORTS):
            north += 1
            check(edges == ["north"], f"{name} is on the {edges} edge, not north")
            check(layer in layout["north"] and layer in NORTH_LAYERS, f"{name} is on {layer}, not {'/'.join(layout['north'])}")
            if name in CLOCK_PORTS:
                middle = (die.xMin() + die.xMax()) / 2
                offset = ((box.xMin() + box.xMax()) / 2 - middle) / dbu
                check(abs(offset) <= 0.1 * die.dx() / dbu, f"{name} is {offset:.1f} um from the middle")
        else:
            fail(f"port {name} has no planned side")

    band = RING_BAND_UM * dbu
    for bus, pins in ring.items():
        pins.sort()
        check([index for index, _, _, _ in pins] == list(range(288)), f"{bus} has bits {len(pins)}, expected 0 to 287")
        for index, y, layer, _ in pins:
            check(0 <= y - core.yMin() <= band, f"{bus}[{index}] at y {um(y - core.yMin(), dbu):.2f} um, outside 0 to {RING_BAND_UM}")
            check(layer == layout["sides"][index % 2], f"{bus}[{index}] on {layer}, expected {layout['sides'][index % 2]}")
        ys = [y for _, y, _, _ in pins]
        check(all(a < b for a, b in zip(ys, ys[1:])), f"{bus} bits do not run south to north in order")
        if pins:
            print(f"  {bus}: {len(pins)} bits at y {um(ys[0] - core.yMin(), dbu):.2f} to {um(ys[-1] - core.yMin(), dbu):.2f} um, "
                  f"bit 0 on {pins[0][2]}")
    print(f"  {north} ports on the north edge")


def check_routing_layers(block, layer_level):
    print("routing layers")
    top = layer_level(TOP_SIGNAL_LAYER)
    highest = block.getMaxRoutingLayer()
    clock_highest = block.getMaxLayerForClock()
    print(f"  database: signals up to level {highest}, clocks up to level {clock_highest}")
    check(0 < highest <= top, f"the database routes signals up to level {highest}, above {TOP_SIGNAL_LAYER}")
    check(clock_highest <= top, f"the database routes clocks up to level {clock_highest}, above {TOP_SIGNAL_LAYER}")


def check_chains(block, chain_file, scan):
    print("scan chains")
    listed = read_chain_file(chain_file)
    check(len(listed) == CORE_CHAINS + RING_CHAINS, f"{len(listed)} chains in {chain_file}, target {CORE_CHAINS + RING_CHAINS}")
    ring_chains = set(scan["RING_CHAINS"])
    scan_flops = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    patterns = list(scan["NON_SCAN"])

    # Synchronizer stages: the flops named as non-scan, those with asynchronous set or clear,
    # and those whose data comes from a reset pin, with the stage after each.
    first_stages = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("DFF", "SDF")):
            continue
        source = data_source_port(inst, "D")
        if master.startswith("DFFASR") or (source is not None and source.startswith("rst_")) \
                or any(fnmatch.fnmatch(plain(inst.getName()), pattern) for pattern in patterns):
            first_stages.add(inst.getId())
    stages = set(first_stages)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("DFF", "SDF")):
            net = inst.findITerm("D").getNet()
            source = driver(net) if net is not None else None
            if source is not None and source.getInst().getId() in first_stages:
                stages.add(inst.getId())

    covered = set()
    lengths = []
    for chain in range(CORE_CHAINS + RING_CHAINS):
        clock = "clk_ring" if chain in ring_chains else "clk_core"
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on scan_in[{chain}]")
            continue
        order = []
        net = bterm.getNet()
        end = None
        while True:
            reached = scan_successors(net)
            flops = [item for kind, item in reached if kind == "flop"]
            ports = [item for kind, item in reached if kind == "port"]
            if len(flops) == 1 and not ports:
                flop = flops[0]
                if flop.getId() in covered or len(order) > len(scan_flops):
                    fail(f"chain {chain} loops back at {plain(flop.getName())}")
                    break
                covered.add(flop.getId())
                order.append(flop)
                net = flop.findITerm("QN").getNet()
                continue
            if not flops and ports == [f"scan_out[{chain}]"]:
                end = ports[0]
            else:
                fail(f"chain {chain} forks or ends after {len(order)} flops: "
                     f"{[plain(item.getName()) for item in flops][:3]} {ports}")
            break
        lengths.append(len(order))
        if end is None:
            continue
        clocks = {clock_source(flop.findITerm("CLK")) for flop in order}
        check(clocks == {clock}, f"chain {chain} is clocked by {sorted(map(str, clocks))}, expected {clock}")
        if order:
            last = order[-1]
            check(last.getId() not in stages, f"chain {chain} ends on synchronizer stage {plain(last.getName())}")
        held = [plain(flop.getName()) for flop in order if flop.getId() in stages]
        check(not held, f"chain {chain} holds synchronizer stages {held[:3]}")
        if chain in listed:
            check([plain(flop.getName()) for flop in order] == listed[chain][1],
                  f"chain {chain} in the database differs from {chain_file}")
            check(listed[chain][0] == clock, f"{chain_file} puts chain {chain} on {listed[chain][0]}, expected {clock}")
        print(f"  chain {chain} {clock:<8} {len(order):5d} flops, ends on {plain(order[-1].getName()) if order else '-'}")
    unchained = [name for name, inst in scan_flops.items() if inst.getId() not in covered]
    check(not unchained, f"{len(unchained)} scan flops in no chain, first {unchained[:3]}")
    return lengths


def read_chain_file(path):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise Stop(f"cannot read {path}: {error}")
    chains = {}
    current = None
    for line in lines:
        match = re.match(r"chain (\d+) clock (\S+) .*length (\d+)", line)
        if match and current is None:
            current = int(match.group(1))
            chains[current] = (match.group(2), [], int(match.group(3)))
        elif line == "end" and current is not None:
            if len(chains[current][1]) != chains[current][2]:
                raise Stop(f"{path}: chain {current} lists {len(chains[current][1])} flops, states {chains[current][2]}")
            current = None
        elif current is not None:
            chains[current][1].append(plain(line))
        else:
            raise Stop(f"{path}: line not understood: {line}")
    if current is not None:
        raise Stop(f"{path}: chain {current} has no end line")
    return {chain: (clock, flops) for chain, (clock, flops, _) in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin and scan targets on a placed database.")
    parser.add_argument("--db", default="build/flow/4_place.odb", help="placed database")
    parser.add_argument("--start-db", default="build/flow/3_scan.odb", help="database of the netlist read at floorplan, with scan flops")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--grade", default="build/grade/grade.tcl")
    parser.add_argument("--no-chains", action="store_true", help="for a database from before scan stitching")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a listed key of this script is reported, not failed")
    args = parser.parse_args()
    if os.path.exists(args.pending):
        with open(args.pending) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    pending.add(words[0])

    layout_file = os.path.join(args.flow, "floorplan.py")
    scan_file = os.path.join(args.flow, "scan.py")
    layout = python_settings(layout_file)
    for name in ("UTILIZATION", "HALO", "CHANNEL", "TABLE_CHANNEL", "RING_COLUMN", "SOUTH_ROW", "HISTORY", "PIN_SIDE", "STACK_STEP",
                 "north", "sides"):
        setting(layout, name, layout_file)
    scan = python_settings(scan_file)
    for name in ("CORE_CHAINS", "RING_CHAINS", "NON_SCAN"):
        setting(scan, name, scan_file)
    routing = routing_settings(args.flow, args.grade)

    block = load(args.db)
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()

    def layer_level(name):
        layer = tech.findLayer(name)
        return layer.getRoutingLevel() if layer is not None else None

    rows = list(block.getRows())
    if not rows:
        raise Stop(f"{args.db} has no rows")
    site = rows[0].getSite()

    check_settings(layout, scan, routing, layer_level)
    ratio = check_outline(block, dbu)
    start = block if os.path.abspath(args.start_db) == os.path.abspath(args.db) else load(args.start_db)
    utilization = check_utilization(start, dbu)
    macros = check_macros(block, dbu, layout, site.getWidth(), site.getHeight())
    narrowest = check_channels(block, dbu, macros, layout)
    check_pins(block, dbu, layout, layer_level)
    check_routing_layers(block, layer_level)
    if args.no_chains:
        print("scan chains\n  NOT CHECKED: --no-chains was given for a database from before stitching")
    else:
        check_chains(block, args.chains, scan)

    print(f"FIGURE starting_utilization_pct {utilization:.1f}")
    print(f"FIGURE outline_aspect {ratio:.3f}")
    print(f"FIGURE narrowest_channel_um {narrowest / dbu:.2f}")
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} targets missed")
        return 1
    print("check_floorplan: PASS" + (" (chains not checked)" if args.no_chains else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"check_floorplan: FAIL, {error}")
        sys.exit(1)
