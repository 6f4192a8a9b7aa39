import fnmatch
import os
import re
import sys

import odb
import openroad

CORE_CHAINS = 8
RING_CHAINS = (8, 9)
SCAN_CELL = "SDFHx1_ASAP7_75t_{vt}"
NON_SCAN = ("*reset_sync*",)


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


# The database escapes the slashes and brackets of flattened names.
def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_center(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# SWAP
# Every plain DFFHQN flop becomes an SDFH flop of its own Vt. Both store the inverse of D
# on QN, so D, CLK and QN keep their nets. Synchronizer flops stay non-scan.
def swap_flops(db, block, scan_enable):
    swapped = []
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        if not master.startswith("DFFHQN"):
            continue
        if any(fnmatch.fnmatch(plain(inst.getName()), pattern) for pattern in NON_SCAN):
            continue
        vt = master.rsplit("_", 1)[1]
        scan_master = db.findMaster(SCAN_CELL.format(vt=vt))
        if scan_master is None:
            fail(f"no master {SCAN_CELL.format(vt=vt)}")

        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        group = inst.getGroup()
        dont_touch = inst.isDoNotTouch()
        odb.dbInst_destroy(inst)

        scan_flop = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        if group is not None:
            group.addInst(scan_flop)
        scan_flop.setDoNotTouch(dont_touch)
        swapped.append(scan_flop)
    return swapped


# RING COLUMNS
# Each entry register is placed beside its ring_in pin in a column along the west edge and
# each exit register beside its ring_out pin along the east edge, so that the ring crosses
# the block between the columns. They stay fixed: the placer would otherwise put both stages
# anywhere on the straight path between the pins, and placement regions upset its
# timing-driven rounds.
RING_STAGES = (("*u_ring[./]entry_q*", "ring_in", "west"), ("*u_ring[./]exit_q*", "ring_out", "east"))
COLUMN_INSET = 4.0  # um from the core edge, clear of the end caps


def bit_of(name):
    return int(re.search(r"\[(\d+)\]", plain(name).split("$")[0]).group(1))


def ring_columns(block, flops):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth()
    taken = {}
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "FIRM" and not inst.getMaster().isBlock():
            box = inst.getBBox()
            taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

    for pattern, port, edge in RING_STAGES:
        members = [flop for flop in flops if fnmatch.fnmatch(plain(flop.getName()), pattern)]
        if not members:
            fail(f"no flops match {pattern}")
        inset = int(COLUMN_INSET * dbu)
        x_target = core.xMin() + inset if edge == "west" else core.xMax() - inset
        column = [row for row in rows if row.getBBox().xMin() <= x_target <= row.getBBox().xMax()]
        step = site_width if edge == "west" else -site_width
        for flop in sorted(members, key=lambda flop: bit_of(flop.getName())):
            pin_y = port_center(block, f"{port}[{bit_of(flop.getName())}]")[1]
            row = min(column, key=lambda row: abs(row.getBBox().yMin() + row.getBBox().dy() // 2 - pin_y))
            box = row.getBBox()
            width = flop.getMaster().getWidth()
            x = box.xMin() + (x_target - box.xMin()) // site_width * site_width
            if edge == "east":
                x -= width
            while any(x < right and left < x + width for left, right in taken.get(box.yMin(), [])):
                x += step
            if x < box.xMin() or x + width > box.xMax():
                fail(f"no room for {plain(flop.getName())} in row {row.getName()}")
            taken.setdefault(box.yMin(), []).append((x, x + width))
            flop.setOrient(row.getOrient())
            flop.setLocation(x, box.yMin())
            flop.setPlacementStatus("FIRM")
        print(f"scan: {len(members)} {port} registers fixed along the {edge} edge")


# CLOCK OF A FLOP
# Followed back through clock gates, buffers and inverters to a clock port.
def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_input = cell.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


# CHAIN ORDER
# A chain runs down the half of its strip nearer its scan input and back up the other half,
# so both ends lie at the north edge where the scan ports are. Rows of the walk alternate
# direction to keep each hop short.
def walk(flops, downward, row_pitch):
    rows = {}
    for flop in flops:
        x, y = center(flop)
        rows.setdefault(y // row_pitch, []).append((x, flop))
    order = []
    for index, row in enumerate(sorted(rows, reverse=downward)):
        cells = sorted(rows[row], key=lambda item: item[0], reverse=bool(index % 2))
        order += [flop for _, flop in cells]
    return order


def u_order(flops, entry_x, row_pitch):
    # A column one or two cells wide goes down on every other flop and back up on the rest.
    xs = [center(flop)[0] for flop in flops]
    if max(xs) - min(xs) < 4 * row_pitch:
        by_y = sorted(flops, key=lambda flop: -center(flop)[1])
        return by_y[0::2] + by_y[1::2][::-1]
    by_x = sorted(flops, key=lambda flop: center(flop)[0])
    half = len(by_x) // 2
    west, east = by_x[:half], by_x[half:]
    middle = center(by_x[half])[0] if by_x else 0
    first, second = (west, east) if entry_x <= middle else (east, west)
    return walk(first, True, row_pitch) + walk(second, False, row_pitch)


# STITCH
# The first flop's SI takes scan_in, each further SI takes the QN of the flop before it,
# and scan_out is driven from the last QN through a buffer in place of the RTL's tie.
def stitch(db, block, chain, flops):
    previous = port_net(block, f"scan_in[{chain}]")
    for flop in flops:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_net_{chain}_{flops.index(flop)}")
            flop.findITerm("QN").connect(previous)

    out_net = port_net(block, f"scan_out[{chain}]")
    inverted = False
    source = driver(out_net)
    if source is not None:
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith(("BUF", "INV")):
            cell.findITerm("A").connect(previous)
            inverted = name.startswith("INV")
            return inverted
        source.disconnect()
    buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("Y").connect(out_net)
    x, y = center(flops[-1])
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return inverted


def remove_dead_ties(block):
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
            continue
        net = inst.findITerm("L" if inst.findITerm("L") else "H").getNet()
        if net is None or (len(list(net.getITerms())) == 1 and not list(net.getBTerms())):
            odb.dbInst_destroy(inst)
            if net is not None:
                odb.dbNet_destroy(net)


def main():
    source_db, target_db, chain_file = sys.argv[1:4]
    density = float(os.environ.get("PLACE_DENSITY", "0.55"))
    threads = int(os.environ.get("FLOW_THREADS", "4"))

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source_db)
    design.evalTclString(f"set_thread_count {threads}")
    db = openroad.get_db()
    block = design.getBlock()

    scan_enable = port_net(block, "scan_en")
    swapped = swap_flops(db, block, scan_enable)
    leftover = [inst.getName() for inst in block.getInsts()
                if inst.getMaster().getName().startswith("DFF")
                and not any(fnmatch.fnmatch(plain(inst.getName()), pattern) for pattern in NON_SCAN)]
    if leftover:
        fail(f"{len(leftover)} flops are left without scan, first {leftover[0]}")
    print(f"scan: {len(swapped)} flops swapped to SDFH")

    ring_columns(block, swapped)

    # A rough placement is enough to order the chains; the placement stage starts afresh.
    design.evalTclString(f"global_placement -density {density}")

    domains = {}
    for flop in swapped:
        port = clock_port(flop)
        if port not in ("clk_core", "clk_ring"):
            fail(f"{flop.getName()} is clocked from {port}")
        domains.setdefault(port, []).append(flop)
    core = domains.get("clk_core", [])
    ring = domains.get("clk_ring", [])
    row_pitch = list(block.getRows())[0].getSite().getHeight()

    chains = {}
    strips = sorted(core, key=lambda flop: center(flop)[0])
    entries = sorted(range(CORE_CHAINS), key=lambda chain: port_center(block, f"scan_in[{chain}]")[0])
    for position, chain in enumerate(entries):
        begin = position * len(strips) // CORE_CHAINS
        end = (position + 1) * len(strips) // CORE_CHAINS
        chains[chain] = ("clk_core", strips[begin:end])

    # Chain 8 takes the ring's west column and chain 9 its east one: the entry and the exit
    # registers when they are placed that way round, else the ring flops halved by x.
    entry = [flop for flop in ring if fnmatch.fnmatch(plain(flop.getName()), "*u_ring[./]entry_q*")]
    exit_ = [flop for flop in ring if fnmatch.fnmatch(plain(flop.getName()), "*u_ring[./]exit_q*")]
    mean_x = lambda flops: sum(center(flop)[0] for flop in flops) / max(len(flops), 1)
    if entry and exit_ and len(entry) + len(exit_) == len(ring) and mean_x(entry) < mean_x(exit_):
        west, east = entry, exit_
        split = "entry and exit registers"
    else:
        by_x = sorted(ring, key=lambda flop: center(flop)[0])
        west, east = by_x[:len(by_x) // 2], by_x[len(by_x) // 2:]
        split = "ring flops halved by x"
    chains[RING_CHAINS[0]] = ("clk_ring", west)
    chains[RING_CHAINS[1]] = ("clk_ring", east)
    print(f"scan: ring chains from {split}, mean x {mean_x(west) / 1000:.1f} and {mean_x(east) / 1000:.1f} um")

    lines = []
    for chain in sorted(chains):
        clock, flops = chains[chain]
        if not flops:
            fail(f"chain {chain} is empty")
        order = u_order(flops, port_center(block, f"scan_in[{chain}]")[0], row_pitch)
        inverted = stitch(db, block, chain, order)
        hops = [port_center(block, f"scan_in[{chain}]")] + [center(flop) for flop in order] \
            + [port_center(block, f"scan_out[{chain}]")]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(hops, hops[1:])) / 1000
        lines.append(f"chain {chain} clock {clock} in scan_in[{chain}] out scan_out[{chain}] "
                     f"length {len(order)} out_inverted {int(inverted)}")
        lines += [plain(flop.getName()) for flop in order]
        lines.append("end")
        print(f"scan: chain {chain} on {clock}, {len(order)} flops, about {wire:.0f} um of wire")
    remove_dead_ties(block)

    with open(chain_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    design.writeDb(target_db)


main()
