#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

try:
    import odb
    import openroad
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

CLOCK_PORTS = ("clk_core", "clk_ring")
TRUNK_LAYERS = ("M6", "M7")
LIMIT_PCT = 95.0
REPEATERS = ("BUF", "INV", "CKINV", "HB")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")


class Stop(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# TREE
# Every clock net is reached from its port through repeaters and clock gates. A net that feeds a
# flop or macro clock pin is a leaf net; every other one is trunk.
def clock_nets(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise Stop(f"no net on port {port}")
    nets = []
    seen = set()
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = 0
        loads = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            loads += 1
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or name.startswith(SEQUENTIAL):
                sinks += 1
            elif name.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                output = inst.findITerm("GCLK").getNet()
                if output is not None:
                    queue.append(output)
            elif name.startswith(REPEATERS):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
            else:
                raise Stop(f"clock net {plain(net.getName())} reaches {plain(inst.getName())} ({name}), "
                           "which is neither a repeater, a clock gate nor a sink")
        nets.append((net, sinks, loads))
    return nets


# WIRE LENGTH BY LAYER
# Each path segment runs from the previous point to the shape's point on one layer; vias add none.
def layer_lengths(net):
    wire = net.getWire()
    if wire is None:
        return None
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        previous = path.point
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                name = shape.layer.getName()
                length = abs(shape.point.getX() - previous.getX()) + abs(shape.point.getY() - previous.getY())
                lengths[name] = lengths.get(name, 0) + length
            previous = shape.point
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Share of clock trunk wire on the trunk layers, on a routed database.")
    parser.add_argument("db", nargs="?", default="build/flow/6_route.odb")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()
    if not os.path.exists(args.db):
        raise Stop(f"no database {args.db}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    if not block.designIsRouted(False):
        print("note: the database reports unrouted nets")

    lines = [f"{'net':<48} {'clock':<9} {'wire um':>9} {'M6+M7 um':>9} {'share':>7}  by layer"]
    total = 0
    trunk = 0
    trunk_nets = 0
    leaf_nets = 0
    for port in CLOCK_PORTS:
        for net, sinks, loads in clock_nets(block, port):
            if sinks:
                leaf_nets += 1
                continue
            if not loads:
                print(f"note: clock net {plain(net.getName())} drives nothing and is left out")
                continue
            trunk_nets += 1
            lengths = layer_lengths(net)
            if lengths is None:
                raise Stop(f"trunk net {plain(net.getName())} has no routed wire")
            length = sum(lengths.values())
            on_trunk = sum(lengths.get(layer, 0) for layer in TRUNK_LAYERS)
            total += length
            trunk += on_trunk
            layers = " ".join(f"{layer}:{value / dbu:.1f}" for layer, value in sorted(lengths.items()) if value >= dbu / 20)
            lines.append(f"{plain(net.getName()):<48} {port:<9} {length / dbu:9.1f} {on_trunk / dbu:9.1f} "
                         f"{100.0 * on_trunk / length if length else 0.0:6.1f}%  {layers}")
    if trunk_nets == 0 or total == 0:
        raise Stop("no trunk nets with wire found")
    share = 100.0 * trunk / total
    lines.append(f"{'all trunk nets':<48} {'':<9} {total / dbu:9.1f} {trunk / dbu:9.1f} {share:6.1f}%")
    lines.append(f"{trunk_nets} trunk nets and {leaf_nets} leaf nets on {', '.join(CLOCK_PORTS)}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    print(f"FIGURE clock_trunk_m6_m7_pct {share:.1f}")
    if share < LIMIT_PCT:
        print(f"check_trunk_layers: FAIL, {share:.1f}% of trunk wire on {'/'.join(TRUNK_LAYERS)}, under {LIMIT_PCT:.0f}%")
        return 1
    print(f"check_trunk_layers: PASS, {share:.1f}% of {total / dbu:.0f} um of trunk wire on {'/'.join(TRUNK_LAYERS)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"check_trunk_layers: FAIL, {error}")
        sys.exit(1)
