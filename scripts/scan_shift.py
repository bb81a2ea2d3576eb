#!/usr/bin/env python3
"""Trace every scan chain of a level's netlist and write a shift testbench with its patterns."""

import argparse
import json
import os
import random
import re
import sys

from netlist import NetlistError, read_netlists

SCAN_FLOP = re.compile(r"^SDF(H|L)x\d+_ASAP7")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
CLOCKS = ("clk", "ring_clk")
HELD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
PERIOD_NS = 10


class ChainError(Exception):
    pass


class Level:
    """Loads of every net of one module, for walking a chain from scan_in to scan_out."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias.setdefault(source, []).append(target)
        self.loads = {}
        self.outputs = {}
        for master, name, connections in module.instances:
            for pin, bits in connections.items():
                if master in modules:
                    sub_bits = modules[master].port_bits(pin)
                    for bit, sub_bit in zip(bits, sub_bits):
                        self.loads.setdefault(bit, []).append((master, name, sub_bit))
                else:
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((master, name, pin))
                    if pin in ("Y", "QN", "Q"):
                        for bit in bits:
                            self.outputs[(name, pin)] = bit
        self.sub_outputs = {}
        for master, name, connections in module.instances:
            if master in modules:
                for pin, bits in connections.items():
                    for bit, sub_bit in zip(bits, modules[master].port_bits(pin)):
                        self.sub_outputs[(name, sub_bit)] = bit
        self.scan_outputs = {}
        for bit in module.port_bits("scan_out") if any(p[0] == "scan_out" for p in module.ports) else []:
            self.scan_outputs[bit] = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0

    def next_stop(self, net):
        """The one scan input or output that a net reaches through repeaters, with the inversions on the way."""
        stops = []
        frontier = [(net, 0)]
        for _ in range(64):
            onward = []
            for current, inverted in frontier:
                for target in [current] + self.alias.get(current, []):
                    if target in self.scan_outputs:
                        stops.append((("port", target), inverted))
                    for master, name, pin in self.loads.get(target, []):
                        if SCAN_FLOP.match(master) and pin == "SI":
                            stops.append((("flop", (master, name)), inverted))
                        elif master in self.modules and pin.startswith("scan_in"):
                            stops.append((("block", (master, name, pin)), inverted))
                        elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                            following = self.outputs.get((name, "Y"))
                            if following is not None:
                                onward.append((following, inverted ^ (1 if INVERTER.match(master) else 0)))
            frontier = onward
            if not frontier:
                break
        if len(stops) != 1:
            raise ChainError("net %s reaches %d scan inputs or outputs" % (net, len(stops)))
        return stops[0]


def trace(module_name, modules, cache):
    """Chains of a module: for each scan_in bit, its flops as (name, parity of the stored bit) and its end."""
    if module_name in cache:
        return cache[module_name]
    module = modules[module_name]
    level = Level(module, modules)
    chains = {}
    for bit in module.port_bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        net = bit
        parity = 0
        flops = []
        seen = set()
        while True:
            (kind, stop), inverted = level.next_stop(net)
            parity ^= inverted
            if kind == "port":
                chains[index] = {"flops": flops, "out": level.scan_outputs[stop], "out_parity": parity}
                break
            if kind == "flop":
                master, name = stop
                if name in seen:
                    raise ChainError("chain %d loops at %s" % (index, name))
                if master.startswith("SDFL"):
                    raise ChainError("chain %d has a falling-edge flop %s, which the shift model does not time" % (index, name))
                seen.add(name)
                flops.append((name, parity))
                # the flop stores SI and drives its complement on QN
                parity ^= 1
                net = level.outputs.get((name, "QN"))
                if net is None:
                    raise ChainError("scan flop %s drives nothing" % name)
            else:
                master, name, pin = stop
                inner = trace(master, modules, cache)
                inner_index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                segment = inner[inner_index]
                for flop, flop_parity in segment["flops"]:
                    flops.append(("%s/%s" % (name, flop), parity ^ flop_parity))
                parity ^= segment["out_parity"]
                out_pin = "scan_out[%d]" % segment["out"] if modules[master].widths.get("scan_out") else "scan_out"
                net = level.sub_outputs.get((name, out_pin))
                if net is None:
                    raise ChainError("%s/%s drives nothing" % (name, out_pin))
    cache[module_name] = chains
    return chains


def scan_flops(module_name, modules):
    count = 0
    for master, _, _ in modules[module_name].instances:
        if master in modules:
            count += scan_flops(master, modules)
        elif SCAN_FLOP.match(master):
            count += 1
    return count


def patterns(chains, watched, seed):
    """Input, expected output and check mask for every cycle, one string of bits a chain."""
    generator = random.Random(seed)
    longest = max(len(chain["flops"]) for chain in chains.values())
    phase = longest + 8
    cycles = 4 * phase
    streams = {}
    notes = []
    for index, chain in chains.items():
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        # At the end of loads A and B, the watched flops hold 0 and then 1.
        for position, (name, parity) in enumerate(chain["flops"]):
            if name in watched:
                for load, value in ((1, 0), (2, 1)):
                    end = load * phase - 1
                    bits[end - position] = value ^ parity
                    notes.append((name, index, position, load, value, parity))
        streams[index] = bits
    expected = {}
    for index, chain in chains.items():
        length = len(chain["flops"])
        out = []
        for cycle in range(cycles):
            source = cycle - length + 1
            out.append(None if source < 0 or length == 0 else streams[index][source] ^ chain["out_parity"])
        expected[chain["out"]] = out
    return cycles, phase, streams, expected, notes


def escaped(name):
    """A hierarchical reference to a flop, its own name escaped."""
    parts = name.split("/")
    return ".".join(parts[:-1] + ["\\" + parts[-1] + " "])


def write_bench(path, top, module, chains, cycles, phase, checks, held_high, pattern_file):
    inputs = [(name, msb, lsb) for name, direction, msb, lsb in module.ports if direction == "input"]
    outputs = [(name, msb, lsb) for name, direction, msb, lsb in module.ports if direction == "output"]
    width = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, msb, lsb in inputs + outputs:
        vector = "[%d:%d] " % (msb, lsb) if msb is not None else ""
        kind = "reg" if (name, msb, lsb) in inputs else "wire"
        lines.append("  %s %s%s;" % (kind, vector, name))
    lines.append("  reg [%d:0] pattern [0:%d];" % (3 * width - 1, cycles - 1))
    lines.append("  integer cycle, misses, chain;")
    lines.append("  reg [%d:0] stimulus, expect_bits, mask;" % (width - 1))
    connections = ", ".join(".%s(%s)" % (name, name) for name, _, _ in inputs + outputs)
    lines.append("  %s dut (%s);" % (top, connections))
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("%s", pattern);' % pattern_file)
    for name, msb, lsb in inputs:
        if name in CLOCKS:
            lines.append("    %s = 1'b0;" % name)
        elif name == "scan_in":
            lines.append("    scan_in = '0;")
        else:
            lines.append("    %s = %s;" % (name, "'1" if HELD.get(name) else "'0"))
    lines.append("    misses = 0;")
    lines.append("    #(%d);" % PERIOD_NS)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      {stimulus, expect_bits, mask} = pattern[cycle];")
    lines.append("      scan_in = stimulus;")
    lines.append("      #(%g);" % (PERIOD_NS / 2))
    for name in CLOCKS:
        if any(n == name for n, _, _ in inputs):
            lines.append("      %s = 1'b1;" % name)
    lines.append("      #(%g);" % (PERIOD_NS / 2))
    for name in CLOCKS:
        if any(n == name for n, _, _ in inputs):
            lines.append("      %s = 1'b0;" % name)
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1)" % width)
    lines.append("        if (mask[chain] && scan_out[chain] !== expect_bits[chain]) begin")
    lines.append("          if (misses < 20)")
    lines.append('            $display("SCAN MISS chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expect_bits[chain]);')
    lines.append("          misses = misses + 1;")
    lines.append("        end")
    for signal in held_high:
        lines.append("      if (dut.%s !== 1'b1) begin" % signal)
        lines.append('        $display("SCAN MISS %s low in cycle %%0d", cycle);' % signal)
        lines.append("        misses = misses + 1;")
        lines.append("      end")
    for name, index, position, load, value, parity in checks:
        lines.append("      if (cycle == %d && dut.%s.QN !== 1'b%d) begin" % (load * phase - 1, escaped(name), 1 - value))
        lines.append('        $display("SCAN MISS %s does not hold %d after load %d");' % (name.replace("\\", ""), value, load))
        lines.append("        misses = misses + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append('    $display("SCAN cycles %%0d, loads of %%0d, misses %%0d", %d, %d, misses);' % (cycles, phase))
    lines.append("    if (misses != 0)")
    lines.append('      $fatal(1, "SCAN FAIL");')
    lines.append('    $display("SCAN PASS");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--watch", action="append", default=[],
                        help="flop (INSTANCE or BLOCK/INSTANCE, * allowed) whose loads are set to 0 and then 1")
    parser.add_argument("--held-high", action="append", default=[],
                        help="pin inside the level (INSTANCE.PIN) that must stay high while the chains shift")
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise ChainError("no module %s" % args.top)
        chains = trace(args.top, modules, {})
        flops = scan_flops(args.top, modules)
    except (NetlistError, ChainError, OSError) as error:
        print("scan_shift: %s: %s" % (args.top, error))
        return 1

    os.makedirs(args.out, exist_ok=True)
    chained = sum(len(chain["flops"]) for chain in chains.values())
    lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
    print("scan_shift: %s: %d chains, lengths %s" % (args.top, len(chains), " ".join(map(str, lengths))))
    print("scan_shift: %s: %d of %d scan flops chained" % (args.top, chained, flops))
    problems = []
    if len(chains) != args.chains or min(lengths) == 0:
        problems.append("%d chains with flops, the level has %d" % (sum(1 for n in lengths if n), args.chains))
    if chained != flops:
        problems.append("%d scan flops on no chain" % (flops - chained))
    if sorted(chain["out"] for chain in chains.values()) != sorted(chains):
        problems.append("chains do not end on their own scan_out bits")

    watched = set()
    for pattern in args.watch:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = {name for chain in chains.values() for name, _ in chain["flops"] if regex.match(name)}
        if not found:
            problems.append("no chained flop matches %s" % pattern)
        watched |= found

    cycles, phase, streams, expected, notes = patterns(chains, watched, args.seed)
    for name, index, position, load, value, parity in notes:
        if load == 1:
            print("scan_shift: %s: %s at chain %d position %d, loaded with 0 then 1" % (args.top, name, index, position))
    width = max(chains) + 1
    pattern_file = os.path.join(os.path.abspath(args.out), "patterns.mem")
    with open(pattern_file, "w") as mem:
        for cycle in range(cycles):
            stimulus = ["0"] * width
            expect_bits = ["0"] * width
            mask = ["0"] * width
            for index in chains:
                stimulus[width - 1 - index] = str(streams[index][cycle])
            for out, bits in expected.items():
                if bits[cycle] is not None:
                    expect_bits[width - 1 - out] = str(bits[cycle])
                    mask[width - 1 - out] = "1"
            mem.write("".join(stimulus + expect_bits + mask) + "\n")
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, modules[args.top], chains, cycles, phase, notes,
                args.held_high, pattern_file)
    with open(os.path.join(args.out, "chains.json"), "w") as record:
        json.dump({str(index): {"length": len(chain["flops"]), "out": chain["out"],
                                "first": chain["flops"][0][0] if chain["flops"] else None,
                                "last": chain["flops"][-1][0] if chain["flops"] else None}
                   for index, chain in chains.items()}, record, indent=1)
    for problem in problems:
        print("scan_shift: %s: MISS %s" % (args.top, problem))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
