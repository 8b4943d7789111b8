#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Scan-shift simulation through every chain of a placed level
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SHIFT_PERIOD_PS = 10000
TAIL_CYCLES = 200
BROKEN_CHAINS = {"tile": (1, 2), "top": (1, 2, 9, 10)}

# The top registers every tile chain at both ports, in plain flops that
# take part in the chain as its first and last bits.
SCAN_END = re.compile(r"\\?(scan_head|scan_tail)\[(\d+)\]")
END_BITS = 2


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise CheckError("%s exited with %d, see %s" % (command[0], result.returncode, log))


# ============================================================================
# Chain lengths from the flow's reports
# ============================================================================

def tile_lengths(path):
    lengths = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+) flops", line.strip())
        if not match or len(set(match.group(1, 2, 3))) != 1:
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
        lengths[int(match.group(1))] = int(match.group(4))
    if sorted(lengths) != [0, 1, 2, 3]:
        raise CheckError("%s does not list chains 0 to 3" % path)
    return lengths


def top_lengths(path):
    lengths = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+) (\d+)", line.strip())
        if not match:
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(32, 40)):
        raise CheckError("%s does not list chains 32 to 39" % path)
    return lengths


# ============================================================================
# Netlist written by OpenROAD
# ============================================================================

TOKEN = r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+"


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = []           # (direction, name, width)
        self.instances = []       # dict(master, name, pins, span)
        self.aliases = {}
        self.parse()

    def parse(self):
        header = re.search(r"^module (\S+) \((.*?)\);", self.text, re.S | re.M)
        if not header:
            raise CheckError("netlist has no module header")
        self.module = header.group(1)
        for match in re.finditer(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", self.text, re.M):
            width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
            self.ports.append((match.group(1), match.group(4), width))

        body = self.text[header.end():]
        offset = header.end()
        for match in re.finditer(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) \((.*?)\);\n", body, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", match.group(3), re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [item.strip() for item in re.findall(TOKEN, value[1:-1])]
                else:
                    bits = [value] if value else []
                pins[pin.group(1)] = bits
            self.instances.append({
                "master": match.group(1),
                "name": match.group(2).strip(),
                "pins": pins,
                "span": (offset + match.start(), offset + match.end()),
            })
        for match in re.finditer(r"^ assign (\S+|\\\S+ ) = (\S+|\\\S+ );", body, re.M):
            self.aliases[match.group(1).strip()] = match.group(2).strip()
        if not self.instances:
            raise CheckError("netlist has no instances")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ============================================================================
# Structural trace of each chain
# ============================================================================

DRIVER_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "scan_out"}


class Tracer:
    """Follows scan_in[c] through buffers, HB delay cells, inverters, SI pins, tile ports and chain ends."""

    def __init__(self, netlist, tile_lengths_by_chain, tile_chains):
        self.netlist = netlist
        self.tile = tile_lengths_by_chain
        self.tile_chains = tile_chains
        self.loads = {}
        for inst in netlist.instances:
            for pin, bits in inst["pins"].items():
                for index, bit in enumerate(reversed(bits)):
                    self.loads.setdefault(netlist.resolve(bit), []).append((inst, pin, index))
        self.ports = {}
        for direction, name, width in netlist.ports:
            if direction != "output":
                continue
            for bit in range(width):
                port = "%s[%d]" % (name, bit) if width > 1 else name
                self.ports[netlist.resolve(port)] = port

    def port_drivers(self, port):
        """Every driver of an output port bit, as the netlist text names it."""
        drivers = []
        if port in self.netlist.aliases:
            drivers.append("assign")
        for inst in self.netlist.instances:
            for pin, bits in inst["pins"].items():
                if pin in DRIVER_PINS and port in bits:
                    drivers.append("%s/%s" % (inst["name"], pin))
        return drivers

    def output_net(self, inst, pin, index=0):
        bits = inst["pins"].get(pin, [])
        if not bits:
            return None
        return self.netlist.resolve(list(reversed(bits))[index])

    def next_hops(self, net, depth=0):
        hops = []
        if net in self.ports and self.ports[net].startswith("scan_out"):
            hops.append(("port", self.ports[net], net, 0, 0))
        for inst, pin, index in self.loads.get(net, []):
            master = inst["master"]
            end = SCAN_END.match(inst["name"])
            if master.startswith("SDFH") and pin == "SI":
                hops.append(("flop", inst["name"], self.output_net(inst, "QN"), 1, 0))
            elif master.startswith("DFFHQN") and pin == "D" and end:
                hops.append((end.group(1), inst["name"], self.output_net(inst, "QN"), 1, 0))
            elif master == "tess_tile" and pin == "scan_in":
                hops.append(("tile", "%s/%d" % (inst["name"], index),
                             self.output_net(inst, "scan_out", index), self.tile[index], 0))
            elif depth < 16 and master.startswith(("BUF", "INV", "HB")) and pin == "A":
                inverter = 1 if master.startswith("INV") else 0
                for kind, name, after, length, inverters in self.next_hops(self.output_net(inst, "Y"), depth + 1):
                    hops.append((kind, name, after, length, inverters + inverter))
        return hops

    def trace(self, chain, limit):
        net = self.netlist.resolve("scan_in[%d]" % chain)
        end = "scan_out[%d]" % chain
        length = inverters = 0
        path = []
        want = ["scan_head", "tile", "scan_tail"] if chain in self.tile_chains else []
        for _ in range(limit + 2):
            hops = self.next_hops(net)
            if len(hops) > 1:
                hops = [hop for hop in hops if hop[0] != "port" or hop[1] == end]
            if len(hops) != 1 or (hops[0][0] == "port" and hops[0][1] != end):
                names = ", ".join(hop[1] for hop in hops) or "nothing"
                return None, "after %d flops the chain reaches %s" % (length, names), path
            kind, name, net, hop_length, hop_inverters = hops[0]
            length += hop_length
            inverters += hop_inverters
            if kind == "port":
                passed = [hop for hop in path if hop[0] != "flop"]
                if [hop[0] for hop in passed] != want:
                    names = ", ".join(hop[1].strip() for hop in passed) or "no head, tile or tail"
                    return None, "the chain passes %s" % names, path
                return (length, inverters), None, path
            if kind in ("scan_head", "scan_tail") and int(SCAN_END.match(name).group(2)) != chain:
                return None, "chain %d passes %s, of another bit" % (chain, name.strip()), path
            if kind == "tile":
                place = re.search(r"g_tile\[(\d+)\]\.u_tile/(\d+)$", name)
                if not place or 4 * int(place.group(1)) + int(place.group(2)) != chain:
                    return None, "chain %d passes %s" % (chain, name.strip()), path
            path.append((kind, name))
            if net is None:
                return None, "%s has no scan output net" % name, path
        return None, "no end within %d flops" % limit, path


# ============================================================================
# Simulation sources
# ============================================================================

def cell_models(build):
    # Flop outputs get 10 ps, so a flop behind a clock gate, whose clock
    # arrives some delta cycles late, still takes the old value of its
    # neighbour in zero-delay simulation.
    files = []
    for name in CELL_FILES:
        source = os.path.join(CELLS, name)
        if not os.path.isfile(source):
            raise CheckError("no platform cell models at %s" % source)
        text = open(source).read()
        if "SEQ" in name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            if count == 0:
                raise CheckError("no flop output found in %s" % source)
        target = os.path.join(build, "cells_" + name)
        with open(target, "w") as out:
            out.write("// Generated by scan_sim.py from the platform's %s\n" % name)
            out.write(text)
        files.append(target)
    return files


def block_model(name, terms, lengths):
    """Pass-through model of a macro's scan chains, or an empty shell."""
    buses = {}
    for term, direction in terms:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", term)
        base, bit = (match.group(1), int(match.group(2))) if match else (term, None)
        entry = buses.setdefault(base, [direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    lines = ["// Generated by scan_sim.py: scan model of %s" % name, "`timescale 1ns / 10ps"]
    lines.append("module %s (%s);" % (name, ", ".join(sorted(buses))))
    for base, (direction, high) in sorted(buses.items()):
        width = "" if high < 0 else "[%d:0] " % high
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        lines.append("  %s %s%s;" % (kind, width, base))
    for chain, length in sorted(lengths.items()):
        lines.append("  reg [%d:0] chain_%d;" % (length - 1, chain))
        lines.append("  always @(posedge clk)")
        lines.append("    if (scan_en === 1'b1)")
        if length > 1:
            lines.append("      chain_%d <= {~chain_%d[%d:0], ~scan_in[%d]};" % (chain, chain, length - 2, chain))
        else:
            lines.append("      chain_%d <= ~scan_in[%d];" % (chain, chain))
        lines.append("    else")
        lines.append("      chain_%d <= {%d{1'bx}};" % (chain, length))
        lines.append("  assign #0.01 scan_out[%d] = chain_%d[%d];" % (chain, chain, length - 1))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(netlist, chains, cycles):
    lines = ["// Generated by scan_sim.py: shift testbench of %s" % netlist.module,
             "`timescale 1ns / 10ps",
             "module scan_tb;",
             "  reg clk = 1'b0;",
             "  reg [%d:0] scan_in = {%d{1'bx}};" % (chains - 1, chains),
             "  wire [%d:0] scan_out;" % (chains - 1),
             "  reg [%d:0] pattern [0:%d];" % (chains - 1, cycles - 1),
             "  integer cycle;",
             "  integer trace;",
             "  always #%g clk = ~clk;" % (SHIFT_PERIOD_PS / 2000.0)]
    connections = []
    for direction, name, width in netlist.ports:
        if name in ("clk", "pclk"):
            connections.append(".%s(clk)" % name)
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name in ("rst_n", "presetn"):
            connections.append(".%s(1'b1)" % name)
        elif direction == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    lines.append("  %s dut (%s);" % (netlist.module, ",\n    ".join(connections)))
    lines += ["  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    trace = $fopen(\"scan_out.txt\", \"w\");",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      @(negedge clk);",
              "      $fdisplay(trace, \"%b\", scan_out);",
              "      scan_in = pattern[cycle];",
              "    end",
              "    $fdisplay(trace, \"END\");",
              "    $fclose(trace);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


# ============================================================================
# Broken copy
# ============================================================================

# At the top the database itself is broken and kept as broken.odb, so that
# the floorplan check can read the same copy. The tail of chain 1 samples
# chain 2, the heads of chains 9 and 10 trade inputs, and the tail of chain
# 5 lies 100 um east of its place for the check's scan_ends item.
BREAK_ENDS = r"""
set block [ord::get_db_block]
proc scan_end {block kind bit} {
  foreach inst [$block getInsts] {
    if {[string first "$kind\[$bit\]" [string map {\\ {}} [$inst getName]]] == 0} { return $inst }
  }
  error "no $kind\[$bit\] flop"
}
proc input_net {block kind bit} {
  return [[[scan_end $block $kind $bit] findITerm D] getNet]
}
proc reconnect {block kind bit net} {
  set pin [[scan_end $block $kind $bit] findITerm D]
  $pin disconnect
  $pin connect $net
  puts "broken copy: $kind\[$bit\] D on [$net getName]"
}

reconnect $block scan_tail 1 [input_net $block scan_tail 2]
set head_9  [input_net $block scan_head 9]
set head_10 [input_net $block scan_head 10]
reconnect $block scan_head 9 $head_10
reconnect $block scan_head 10 $head_9

set moved [scan_end $block scan_tail 5]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
puts "broken copy: [$moved getName] moved 100 um east"
write_db BROKEN
"""

def swap_scan_inputs(netlist, first, second):
    """Exchanges the SI nets of two flops in the netlist text."""
    text = netlist.text
    spans = sorted([first, second], key=lambda inst: inst["span"][0], reverse=True)
    nets = {first["name"]: first["pins"]["SI"][0], second["name"]: second["pins"]["SI"][0]}
    other = {first["name"]: nets[second["name"]], second["name"]: nets[first["name"]]}
    for inst in spans:
        start, end = inst["span"]
        block = text[start:end]
        net = other[inst["name"]]
        # An escaped name ends at white space
        pin = ".SI(%s%s)" % (net, " " if net.startswith("\\") else "")
        changed, count = re.subn(r"\.SI\((\\\S+ |[^()]*)\)", lambda match: pin, block, count=1)
        if count != 1:
            raise CheckError("no SI pin on %s" % inst["name"])
        text = text[:start] + changed + text[end:]
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--bad", action="store_true",
                        help="break two chains of the tile, or four chains and a tail's place at the top, in a copy")
    parser.add_argument("--rename-dangling", action="store_true",
                        help="rename nets that carry a port's name but not its pin before writing")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3000)
    args = parser.parse_args()

    results = {}
    try:
        results = check(args)
    except CheckError as error:
        print("FAIL %s" % error)
    if args.bad:
        broken = set(BROKEN_CHAINS[args.level])
        caught = (bool(results) and all(not results[chain] for chain in broken)
                  and all(results[chain] for chain in results if chain not in broken))
        names = [str(chain) for chain in sorted(broken)]
        names = ", ".join(names[:-1]) + " and " + names[-1]
        target = "scan-bad" if args.level == "tile" else "scan-ends-bad"
        print("%s: %s" % (target, "chains %s fail and every other chain passes, as they must" % names
                                  if caught else "the broken copy is not caught as it must be"))
        print("%d passed, %d failed" % (1 if caught else 0, 0 if caught else 1))
        return 0 if caught else 1
    passed = sum(1 for good in results.values() if good)
    failed = len(results) - passed if results else 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


def check(args):
    build = os.path.abspath(args.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    start = time.time()

    # Expected lengths
    for path in [args.tile_report] + ([args.top_report] if args.level == "top" else []):
        if not path or not os.path.isfile(path):
            raise CheckError("no chain report at %s" % path)
    tile = tile_lengths(args.tile_report)
    tile_chains = set()
    if args.level == "tile":
        expected = dict(tile)
    else:
        tile_chains = {4 * t + c for t in range(8) for c in range(4)}
        expected = {chain: tile[chain % 4] + END_BITS for chain in tile_chains}
        expected.update(top_lengths(args.top_report))

    # Netlist, from a copy of the database that another run cannot replace
    if not os.path.isfile(args.db):
        raise CheckError("no database at %s" % args.db)
    database = os.path.join(build, "placed.odb")
    shutil.copyfile(args.db, database)
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write("read_db %s\n" % database)
        if args.rename_dangling:
            out.write("set block [ord::get_db_block]\n"
                      "foreach bterm [$block getBTerms] {\n"
                      "  set net [$block findNet [$bterm getName]]\n"
                      "  if {$net eq \"NULL\" || [llength [$net getBTerms]] > 0} continue\n"
                      "  $net rename \"[$bterm getName]_dangling\"\n"
                      "  puts \"renamed dangling net [$bterm getName]\"\n"
                      "}\n")
        if args.bad and args.level == "top":
            out.write(BREAK_ENDS.replace("BROKEN", os.path.join(build, "broken.odb")))
        out.write("write_verilog %s/netlist.v\n" % build)
        out.write("set terms [open %s/blocks.txt w]\n" % build)
        out.write("foreach lib [[ord::get_db] getLibs] {\n"
                  "  foreach master [$lib getMasters] {\n"
                  "    if {![$master isBlock]} continue\n"
                  "    foreach term [$master getMTerms] {\n"
                  "      if {[$term getSigType] in {POWER GROUND}} continue\n"
                  "      puts $terms \"[$master getName] [$term getName] [$term getIoType]\"\n"
                  "    }\n"
                  "  }\n"
                  "}\n"
                  "close $terms\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
        os.path.join(build, "openroad.log"), 600)
    if args.rename_dangling:
        renamed = open(os.path.join(build, "openroad.log")).read().count("renamed dangling net")
        print("renamed %d nets that carry a port's name without its pin" % renamed)
    netlist = Netlist(open(os.path.join(build, "netlist.v")).read())
    chains = max(expected) + 1
    scan_width = [width for _, name, width in netlist.ports if name == "scan_in"]
    if scan_width != [chains]:
        raise CheckError("netlist has scan_in of width %s, the reports list %d chains" % (scan_width, chains))

    # Structural trace
    tracer = Tracer(netlist, tile, tile_chains)
    traced = {}
    for chain in range(chains):
        found, problem, path = tracer.trace(chain, max(expected.values()) * 2)
        traced[chain] = (found, problem, path)

    if args.bad and args.level == "tile":
        victims = []
        for chain in BROKEN_CHAINS["tile"]:
            flops = [name for kind, name in traced[chain][2] if kind == "flop"]
            if not flops:
                raise CheckError("chain %d has no traced flop to break" % chain)
            victims.append(flops[len(flops) // 2])
        by_name = {inst["name"]: inst for inst in netlist.instances}
        text = swap_scan_inputs(netlist, by_name[victims[0]], by_name[victims[1]])
        print("broken copy: scan inputs of %s and %s swapped" % tuple(victims))
        netlist = Netlist(text)
        tracer = Tracer(netlist, tile, tile_chains)
        for chain in range(chains):
            traced[chain] = tracer.trace(chain, max(expected.values()) * 2)

    # Simulation sources
    text = re.sub(r"^ (\w+_ASAP7_75t_)(?:L|SL) ", r" \1R ", netlist.text, flags=re.M)
    with open(os.path.join(build, "netlist_rvt.v"), "w") as out:
        out.write("`timescale 1ns / 10ps\n")
        out.write(text)
    sources = [os.path.join(build, "netlist_rvt.v")] + cell_models(build)

    terms = {}
    for line in open(os.path.join(build, "blocks.txt")):
        master, term, direction = line.split()
        terms.setdefault(master, []).append((term, direction))
    for master, master_terms in sorted(terms.items()):
        path = os.path.join(build, "model_%s.v" % master)
        with open(path, "w") as out:
            out.write(block_model(master, master_terms, tile if master == "tess_tile" else {}))
        sources.append(path)
    if args.level == "top" and "tess_tile" not in terms:
        raise CheckError("the top database has no tess_tile master")

    cycles = max(expected.values()) + TAIL_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(os.path.join(build, "pattern.mem"), "w") as out:
        out.write("// Generated by scan_sim.py: one scan_in word a shift cycle\n")
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    with open(os.path.join(build, "scan_tb.v"), "w") as out:
        out.write(testbench(netlist, chains, cycles))

    # Simulation
    run(["iverilog", "-g2005", "-s", "scan_tb", "-o", os.path.join(build, "sim.vvp"),
         os.path.join(build, "scan_tb.v")] + sources, os.path.join(build, "iverilog.log"), 900)
    simulated = time.time()
    log = os.path.join(build, "sim.log")
    with open(log, "w") as out:
        try:
            result = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=build, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation timed out after %d s" % args.timeout)
    if result.returncode != 0:
        raise CheckError("simulation exited with %d, see %s" % (result.returncode, log))
    lines = open(os.path.join(build, "scan_out.txt")).read().split()
    if not lines or lines[-1] != "END" or len(lines) != cycles + 1:
        raise CheckError("simulation trace ended early, see %s" % log)
    outputs = [[line[chains - 1 - chain] for line in lines[:-1]] for chain in range(chains)]
    finished = time.time()

    # Checks
    results = {}
    for chain in range(chains):
        length = expected[chain]
        found, problem, _ = traced[chain]
        inverters = found[1] if found else 0
        invert = (length + inverters) % 2
        observed = outputs[chain]
        want = [str(patterns[chain][t - length] ^ invert) for t in range(length, cycles)]
        early = [value for value in observed[:length] if value not in "xX"]
        # A chain that shifts right but cannot be traced, or traces to another
        # length, fails, because its polarity was then taken on trust.
        good = observed[length:] == want and not early and bool(found) and found[0] == length
        structure = ("traced %d flops, %d inverters" % (found[0], inverters) if found
                     else "trace: %s" % problem)
        drivers = tracer.port_drivers("scan_out[%d]" % chain)
        if len(drivers) != 1:
            structure += ", scan_out[%d] driven by %s" % (chain, " and ".join(drivers) or "nothing")
        if good:
            print("PASS chain %2d  length %4d  %s  %s" % (chain, length,
                  "inverted" if invert else "true    ", structure))
        else:
            print("FAIL chain %2d  length %4d  %s  %s" % (chain, length, describe(observed, patterns, chain, length), structure))
        results[chain] = good

    print("%s: %d chains, %d shift cycles, netlist and build %.0f s, simulation %.0f s"
          % (args.level, chains, cycles, simulated - start, finished - simulated))
    return results


def describe(observed, patterns, chain, length):
    """Names the input, delay and polarity that the output does follow."""
    known = [t for t, value in enumerate(observed) if value in "01"]
    if not known:
        return "output never known"
    unknown = sum(1 for value in observed[length:] if value not in "01")
    early = sum(1 for value in observed[:length] if value in "01")
    notes = []
    if unknown:
        notes.append("unknown in %d of %d cycles after the length" % (unknown, len(observed) - length))
    if early:
        notes.append("known in %d cycles before it" % early)
    sources = [chain] + [other for other in range(len(patterns)) if other != chain]
    for delay in range(len(observed) - 16):
        window = [t for t in known if t >= delay]
        if len(window) < 16:
            break
        for source in sources:
            pattern = patterns[source]
            for invert in (0, 1):
                if all(observed[t] == str(pattern[t - delay] ^ invert) for t in window):
                    notes.append("known bits follow scan_in[%d] after %d cycles%s"
                                 % (source, delay, ", inverted" if invert else ""))
                    return ", ".join(notes)
    notes.append("known bits follow no input")
    return ", ".join(notes)


if __name__ == "__main__":
    sys.exit(main())
