#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, build_models, declaration, icarus, instances, ports, read_module

CORE_CONTROLS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser")
RING_CONTROLS = ("ring_out",)
CORE_HALF_PS = 625
RING_HALF_PS = 500
RESET_CYCLES = 4
SETTLE_CYCLES = 2


def testbench(port_list, cycles):
    signals = []
    connections = []
    for name, (direction, msb, lsb) in port_list.items():
        signals.append(declaration(name, msb, lsb, "wire" if direction == "output" else "reg"))
        connections.append(f"    .{name}({name})")
    unknown = [name for name in port_list if name not in
               ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "scan_in", "s_axis_tdata",
                "s_axis_tkeep", "s_axis_tlast", "s_axis_tvalid", "m_axis_tready", "ring_in")
               and port_list[name][0] == "input"]
    if unknown:
        raise CheckError("inputs without a stimulus: " + ", ".join(unknown))

    def checks(names, counter):
        lines = []
        for name in names:
            lines.append(f"""      if (^{name} === 1'bx) begin
        if (unknown_{name} == 0)
          $display("UNKNOWN %s cycle %0d value %b", "{name}", {counter}, {name});
        unknown_{name} = unknown_{name} + 1;
      end""")
        return "\n".join(lines)

    counters = "\n".join(f"  integer unknown_{name} = 0;" for name in CORE_CONTROLS + RING_CONTROLS)
    reports = "\n".join(f'    $display("CONTROL {name} unknown %0d", unknown_{name});' for name in CORE_CONTROLS + RING_CONTROLS)
    return f"""`timescale 1ps/1ps
module xprop_tb;
{chr(10).join(signals)}
{counters}
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer core_checked = 0;
  integer ring_checked = 0;
  integer beat = 0;
  integer seed = 7;

  cangas_cm dut (
{("," + chr(10)).join(connections)}
  );

  // CLOCKS
  initial begin
    clk_core = 0;
    forever #{CORE_HALF_PS} clk_core = ~clk_core;
  end
  initial begin
    clk_ring = 0;
    forever #{RING_HALF_PS} clk_ring = ~clk_ring;
  end

  // RESETS
  // Both are low from the start for their minimum length and rise between edges.
  initial begin
    rst_core_n = 0;
    rst_ring_n = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axis_tready = 1;
    ring_in = 0;
    #({RESET_CYCLES} * 2 * {RING_HALF_PS} + {RING_HALF_PS} / 2) rst_ring_n = 1;
  end
  initial begin
    #({RESET_CYCLES} * 2 * {CORE_HALF_PS} + {CORE_HALF_PS} / 2) rst_core_n = 1;
  end

  // TRAFFIC
  // Data packets of eight beats with a header, and output back-pressure now and then.
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready)
      beat <= beat == 8 ? 0 : beat + 1;
  end
  always @(negedge clk_core) begin
    s_axis_tvalid <= rst_core_n;
    s_axis_tdata <= beat == 0 ? 64'hD1 : {{$random(seed), $random(seed)}};
    s_axis_tkeep <= 8'hFF;
    s_axis_tlast <= beat == 8;
    m_axis_tready <= ($random(seed) & 3) != 0;
  end
  always @(negedge clk_ring) begin
    ring_in <= {{9{{$random(seed)}}}};
  end

  // CHECKS
  // Sampled in the middle of each cycle from the second edge after release.
  always @(negedge clk_core) begin
    if (rst_core_n)
      core_cycle = core_cycle + 1;
    if (core_cycle > {SETTLE_CYCLES}) begin
      core_checked = core_checked + 1;
{checks(CORE_CONTROLS, "core_cycle")}
    end
  end
  always @(negedge clk_ring) begin
    if (rst_ring_n)
      ring_cycle = ring_cycle + 1;
    if (ring_cycle > {SETTLE_CYCLES}) begin
      ring_checked = ring_checked + 1;
{checks(RING_CONTROLS, "ring_cycle")}
    end
  end

  initial begin
    wait (core_cycle == {cycles});
    $display("CHECKED core %0d ring %0d", core_checked, ring_checked);
{reports}
    $display("XPROP DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Four-state run of a netlist from an all-X start.")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--top", default="cangas_cm")
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work_dir = os.path.abspath(args.work)
    os.makedirs(work_dir, exist_ok=True)

    module = read_module(args.netlist, args.top)
    port_list = ports(module)
    for name in CORE_CONTROLS + RING_CONTROLS + ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n"):
        if name not in port_list:
            raise CheckError(f"{args.netlist}: no port {name}")
    bench = os.path.join(work_dir, "xprop_tb.v")
    with open(bench, "w") as stream:
        stream.write(testbench(port_list, args.cycles))

    cells = {cell for cell, _ in instances(module)}
    models = build_models(cells, work_dir, args.models, print)
    output = icarus([bench, args.netlist] + models, "xprop_tb", work_dir, args.timeout)

    if "XPROP DONE" not in output:
        raise CheckError(f"the simulation did not finish, see {work_dir}/sim.log")
    checked = re.search(r"^CHECKED core (\d+) ring (\d+)$", output, re.M)
    counts = dict(re.findall(r"^CONTROL (\w+) unknown (\d+)$", output, re.M))
    if not checked or sorted(counts) != sorted(CORE_CONTROLS + RING_CONTROLS):
        raise CheckError(f"the simulation report is incomplete, see {work_dir}/sim.log")
    core_checked, ring_checked = int(checked.group(1)), int(checked.group(2))
    if core_checked < args.cycles - SETTLE_CYCLES - 1 or ring_checked == 0:
        raise CheckError(f"only {core_checked} core and {ring_checked} ring cycles were checked")

    for line in re.findall(r"^UNKNOWN .*$", output, re.M):
        print(line)
    bad = [name for name, count in counts.items() if int(count) > 0]
    for name in CORE_CONTROLS + RING_CONTROLS:
        print(f"{name:<14} unknown in {counts[name]} of {core_checked if name in CORE_CONTROLS else ring_checked} cycles")
    print(f"FIGURE xprop_unknown_controls {len(bad)}")
    if bad:
        print(f"check_xprop: FAIL, unknown after reset: {', '.join(bad)}")
        return 1
    print(f"check_xprop: PASS, {core_checked} clk_core and {ring_checked} clk_ring cycles without an unknown control output")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_xprop: FAIL, {error}")
        sys.exit(1)
