#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, build_models, declaration, icarus, instances, plain, ports, read_module

CLOCKS = ("clk_core", "clk_ring")
CHAIN_COUNT = 10
RING_CHAINS = (8, 9)
CHECKED_BITS = 96
HALF_PERIOD_NS = 5


def parse_chains(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain file {path}: {error}")
    header = re.compile(r"chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) out_inverted ([01])$")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if current is None:
            match = header.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line}")
            chain, clock, scan_in, scan_out, length, inverted = match.groups()
            chain = int(chain)
            if int(scan_in) != chain or int(scan_out) != chain:
                raise CheckError(f"{path}:{number}: chain {chain} uses scan_in[{scan_in}] and scan_out[{scan_out}]")
            if chain in chains:
                raise CheckError(f"{path}:{number}: chain {chain} listed twice")
            current = {"chain": chain, "clock": clock, "length": int(length), "inverted": int(inverted), "flops": []}
        elif line == "end":
            if len(current["flops"]) != current["length"]:
                raise CheckError(f"{path}: chain {current['chain']} states length {current['length']} "
                                 f"but lists {len(current['flops'])} flops")
            chains[current["chain"]] = current
            current = None
        else:
            current["flops"].append(plain(line))
    if current is not None:
        raise CheckError(f"{path}: chain {current['chain']} has no end line")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in chains.values():
        clock = "clk_ring" if chain["chain"] in RING_CHAINS else "clk_core"
        if chain["clock"] != clock:
            raise CheckError(f"{path}: chain {chain['chain']} is on {chain['clock']}, the ports put it on {clock}")
    return [chains[index] for index in range(CHAIN_COUNT)]


# STIMULUS
# One shift phase for each clock, with only that clock running, so a chain that the file puts on
# the wrong clock fails. Each chain gets its own random pattern. Its output is compared from the
# cycle in which the first pattern bit reaches it, inverted once for each SDFH stage.
def phase_data(chains, clock, seed):
    members = [chain for chain in chains if chain["clock"] == clock]
    cycles = max(chain["length"] for chain in members) + CHECKED_BITS
    generator = random.Random(seed)
    stimulus = [[0] * CHAIN_COUNT for _ in range(cycles)]
    expected = [[0] * CHAIN_COUNT for _ in range(cycles)]
    mask = [[0] * CHAIN_COUNT for _ in range(cycles)]
    for chain in members:
        index = chain["chain"]
        invert = (chain["length"] + chain["inverted"]) % 2
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        for cycle in range(cycles):
            stimulus[cycle][index] = bits[cycle]
            if chain["length"] <= cycle < chain["length"] + CHECKED_BITS:
                expected[cycle][index] = bits[cycle - chain["length"]] ^ invert
                mask[cycle][index] = 1
    return members, cycles, stimulus, expected, mask


def write_rows(path, rows):
    with open(path, "w") as stream:
        for row in rows:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")


def testbench(port_list, phases, work_dir):
    signals = []
    connections = []
    for name, (direction, msb, lsb) in port_list.items():
        signals.append(declaration(name, msb, lsb, "wire" if direction == "output" else "reg"))
        connections.append(f"    .{name}({name})")
    inputs = [name for name, (direction, _, _) in port_list.items() if direction == "input"]

    body = []
    for clock, cycles in phases:
        body.append(f"""
    $readmemb("{work_dir}/{clock}_in.mem", stimulus_{clock});
    $readmemb("{work_dir}/{clock}_expected.mem", expected_{clock});
    $readmemb("{work_dir}/{clock}_mask.mem", mask_{clock});
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)
        if (mask_{clock}[cycle][chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected_{clock}[cycle][chain]) begin
            if (errors[chain] == 0)
              $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, expected_{clock}[cycle][chain], scan_out[chain]);
            errors[chain] = errors[chain] + 1;
          end
        end
      scan_in = stimulus_{clock}[cycle];
      #{HALF_PERIOD_NS} {clock} = 1;
      #{HALF_PERIOD_NS} {clock} = 0;
    end""")
    memories = "\n".join(
        f"  reg [{CHAIN_COUNT - 1}:0] stimulus_{clock} [0:{cycles - 1}];\n"
        f"  reg [{CHAIN_COUNT - 1}:0] expected_{clock} [0:{cycles - 1}];\n"
        f"  reg [{CHAIN_COUNT - 1}:0] mask_{clock} [0:{cycles - 1}];" for clock, cycles in phases)
    ties = "\n".join(f"    {name} = 0;" for name in inputs)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(signals)}
{memories}
  integer cycle;
  integer chain;
  integer errors [0:{CHAIN_COUNT - 1}];
  integer checked [0:{CHAIN_COUNT - 1}];

  cangas_cm dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
{ties}
    rst_core_n = 1;
    rst_ring_n = 1;
    scan_en = 1;
    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #{HALF_PERIOD_NS};
{"".join(body)}
    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)
      $display("CHAIN %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", default="build/flow/final/cangas_cm.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--top", default="cangas_cm")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work_dir = os.path.abspath(args.work)
    os.makedirs(work_dir, exist_ok=True)

    chains = parse_chains(args.chains)
    module = read_module(args.netlist, args.top)
    port_list = ports(module)
    for name, width in (("scan_en", None), ("scan_in", CHAIN_COUNT - 1), ("scan_out", CHAIN_COUNT - 1),
                        ("clk_core", None), ("clk_ring", None), ("rst_core_n", None), ("rst_ring_n", None)):
        if name not in port_list or port_list[name][1] != width:
            raise CheckError(f"{args.netlist}: port {name} missing or of the wrong width")

    # The chain file must describe this netlist: every listed flop exists and is a scan flop.
    cells = instances(module)
    cell_of = {name: cell for cell, name in cells}
    for chain in chains:
        for flop in chain["flops"]:
            cell = cell_of.get(flop)
            if cell is None:
                raise CheckError(f"chain {chain['chain']}: {flop} is not in {args.netlist}")
            if not cell.startswith("SDFH"):
                raise CheckError(f"chain {chain['chain']}: {flop} is a {cell}, not a scan flop")
    listed = sum(chain["length"] for chain in chains)
    scan_flops = sum(1 for cell, _ in cells if cell.startswith(("SDFH", "SDFL")))
    if listed != scan_flops:
        raise CheckError(f"the chains hold {listed} flops but the netlist has {scan_flops} scan flops")

    phases = []
    for seed, clock in enumerate(CLOCKS):
        members, cycles, stimulus, expected, mask = phase_data(chains, clock, seed + 1)
        write_rows(os.path.join(work_dir, f"{clock}_in.mem"), stimulus)
        write_rows(os.path.join(work_dir, f"{clock}_expected.mem"), expected)
        write_rows(os.path.join(work_dir, f"{clock}_mask.mem"), mask)
        phases.append((clock, cycles))
    bench = os.path.join(work_dir, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write(testbench(port_list, phases, work_dir))

    models = build_models({cell for cell, _ in cells}, work_dir, args.models, print)
    output = icarus([bench, args.netlist] + models, "scan_shift_tb", work_dir, args.timeout)

    if "SHIFT DONE" not in output:
        raise CheckError(f"the simulation did not finish, see {work_dir}/sim.log")
    results = {int(chain): (int(checked), int(errors))
               for chain, checked, errors in re.findall(r"^CHAIN (\d+) checked (\d+) errors (\d+)$", output, re.M)}
    if sorted(results) != list(range(CHAIN_COUNT)):
        raise CheckError(f"the simulation reported chains {sorted(results)}")
    for line in re.findall(r"^MISMATCH .*$", output, re.M):
        print(line)

    passed = 0
    for chain in chains:
        checked, errors = results[chain["chain"]]
        state = "pass" if errors == 0 and checked == CHECKED_BITS else "FAIL"
        passed += state == "pass"
        print(f"chain {chain['chain']} {chain['clock']:<8} {chain['length']:5d} flops  "
              f"{checked} bits checked, {errors} wrong  {state}")
    print(f"FIGURE scan_chains_passed {passed}")
    if passed != CHAIN_COUNT:
        print(f"check_scan_shift: FAIL, {CHAIN_COUNT - passed} of {CHAIN_COUNT} chains do not shift")
        return 1
    print(f"check_scan_shift: PASS, {CHAIN_COUNT} chains, {listed} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_scan_shift: FAIL, {error}")
        sys.exit(1)
