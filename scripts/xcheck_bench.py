#!/usr/bin/env python3
"""Write a four-state testbench that resets a level's netlist from X and checks its control outputs."""

import argparse
import re
import sys

from netlist import NetlistError, read_netlists

# Fields that travel with a valid; inputs of these kinds are driven unknown.
PAYLOAD = re.compile(r"_(ctrl|data|tag|warp|dst|src\d|src_en|reuse|mask|opcode|unit|group|opd_[abc])$")
NOT_CONTROL = re.compile(r"^scan_out$")
CORE_PERIOD_NS = 0.714
RING_PERIOD_NS = 10.0
RESET_CYCLES = 80
CHECK_FROM = 70
CHECK_CYCLES = 64
# Inputs held high after reset: the quadrant's enable from CTRL and the resets.
HIGH = {"op_enable", "rst_n", "ring_rst_n"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's own netlist, which names its ports")
    parser.add_argument("--out", required=True, help="testbench to write")
    args = parser.parse_args()

    try:
        module = read_netlists([args.netlist]).get(args.top)
        if module is None:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
    except (NetlistError, OSError) as error:
        print("xcheck_bench: %s" % error)
        return 1

    inputs = [(n, m, l) for n, d, m, l in module.ports if d == "input"]
    outputs = [(n, m, l) for n, d, m, l in module.ports if d == "output"]
    control = [name for name, _, _ in outputs if not PAYLOAD.search(name) and not NOT_CONTROL.match(name)]
    names = {name for name, _, _ in inputs}
    if "clk" not in names or "rst_n" not in names or not control:
        print("xcheck_bench: %s has no clk, no rst_n or no control output" % args.top)
        return 1

    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, msb, lsb in inputs:
        lines.append("  reg %s%s;" % ("[%d:%d] " % (msb, lsb) if msb is not None else "", name))
    for name, msb, lsb in outputs:
        lines.append("  wire %s%s;" % ("[%d:%d] " % (msb, lsb) if msb is not None else "", name))
    lines.append("  integer cycle;")
    lines.append("  integer unknown;")
    lines.append("  integer at_start;")
    lines.append("  %s dut (%s);" % (args.top, ", ".join(".%s(%s)" % (n, n) for n, _, _ in inputs + outputs)))
    lines.append("")
    lines.append("  initial clk = 1'b0;")
    lines.append("  always #%.4f clk = ~clk;" % (CORE_PERIOD_NS / 2))
    if "ring_clk" in names:
        lines.append("  initial ring_clk = 1'b0;")
        lines.append("  always #%.4f ring_clk = ~ring_clk;" % (RING_PERIOD_NS / 2))
    lines.append("")
    lines.append("  task check(input integer at);")
    lines.append("    begin")
    for name in control:
        lines.append("      if ($isunknown(%s)) begin" % name)
        lines.append('        if (at >= 0) $display("XCHECK unknown %s = %%b in cycle %%0d", %s, at);' % (name, name))
        lines.append("        unknown = unknown + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    unknown = 0;")
    for name, msb, lsb in inputs:
        if name in ("clk", "ring_clk"):
            continue
        if name in ("rst_n", "ring_rst_n"):
            value = "1'b0"
        elif PAYLOAD.search(name) or name == "scan_in":
            value = "'x"
        else:
            value = "'0"
        lines.append("    %s = %s;" % (name, value))
    lines.append("    #0.1;")
    lines.append("    check(-1);")
    lines.append("    at_start = unknown;")
    lines.append("    unknown = 0;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % (RESET_CYCLES + CHECK_CYCLES))
    lines.append("      @(negedge clk);")
    lines.append("      if (cycle == %d) begin" % RESET_CYCLES)
    for name in sorted(HIGH & names):
        lines.append("        %s = 1'b1;" % name)
    lines.append("      end")
    lines.append("      if (cycle >= %d)" % CHECK_FROM)
    lines.append("        check(cycle);")
    lines.append("    end")
    lines.append('    $display("XCHECK %d control outputs, %%0d unknown before the first edge, %%0d unknown in %d cycles from the end of reset", at_start, unknown);'
                 % (len(control), RESET_CYCLES + CHECK_CYCLES - CHECK_FROM))
    lines.append("    if (unknown != 0)")
    lines.append('      $error("XCHECK FAIL");')
    lines.append("    else")
    lines.append('      $display("XCHECK PASS");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(args.out, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print("xcheck_bench: %s: %d control outputs: %s" % (args.top, len(control), " ".join(control)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
