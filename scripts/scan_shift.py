#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : Scan shift simulation through every chain
# =============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_SUFFIX = "_ASAP7_75t_"
PATTERN_HEAD = "00110101"
PATTERN_BITS = 64

# Flip-flop outputs get this delay, so that a zero-delay clock tree cannot
# race the data along a chain. Clock gates and latches stay at zero delay.
FLOP_DELAY_NS = 0.1
HALF_PERIOD_NS = 5

failures = 0


def item(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}", flush=True)


def fail_now(name, detail):
    item(name, False, detail)
    print("scan_shift: stopped")
    sys.exit(1)


# =============================================================================
# Netlists
# =============================================================================

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        masters = [m.group(1) for m in INSTANCE.finditer(body) if m.group(1) not in KEYWORDS]
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            direction, _, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        modules[name] = {"file": str(path), "masters": masters, "ports": ports}
    return modules


def is_scan_flop(master):
    return master.startswith("SDFH") and KIT_SUFFIX in master


def own_flops(modules, name, file, memo):
    if name not in memo:
        count = 0
        for master in modules[name]["masters"]:
            if is_scan_flop(master):
                count += 1
            elif master in modules and modules[master]["file"] == file:
                count += own_flops(modules, master, file, memo)
        memo[name] = count
    return memo[name]


def is_other_register(master):
    return re.match(r"(DFF|DHL|DLL|SDFL)", master) is not None and KIT_SUFFIX in master


def all_cells(modules, name, wanted, memo):
    if name not in memo:
        memo[name] = sum(1 if wanted(master) else all_cells(modules, master, wanted, memo)
                         for master in modules[name]["masters"]
                         if wanted(master) or master in modules)
    return memo[name]


# =============================================================================
# Kit models
# =============================================================================

def read_kit(flow_home):
    folder = Path(flow_home) / KIT_MODELS
    files = sorted(glob.glob(str(folder / "asap7sc7p5t_*_RVT_TT_*.v"))) + [str(folder / "empty.v")]
    missing = [file for file in files if not os.path.isfile(file)]
    if len(files) < 3 or missing:
        fail_now("kit_models", f"ASAP7 cell models not found under {folder}")
    cells = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            base, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in (header or "").split(",") if port.strip()]
            cells[base] = {"ports": [(port, directions[port]) for port in order],
                           "flop": "altos_dff" in body}
    return files, cells


# The kit models carry the RVT names only. Each other threshold voltage gets
# a wrapper of the same function around the RVT model.
def write_wrappers(path, masters, cells):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        base, suffix = master.split(KIT_SUFFIX)
        if base not in cells:
            fail_now("kit_models", f"no kit model for {master}")
        cell = cells[base]
        if suffix == "R":
            if cell["flop"]:
                fail_now("kit_models", f"{master} is an RVT flip-flop, which gets no output delay")
            continue
        names = [port for port, _ in cell["ports"]]
        lines.append(f"module {master} ({', '.join(names)});")
        for port, direction in cell["ports"]:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in cell["ports"]:
            if cell["flop"] and direction == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #({FLOP_DELAY_NS}) {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base}{KIT_SUFFIX}R u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# =============================================================================
# Testbench
# =============================================================================

def parse_chains(specs):
    chains = []
    for spec in specs:
        match = re.fullmatch(r"(\d+)(?:-(\d+))?:(\w+)", spec)
        if not match:
            fail_now("arguments", f"chain spec {spec!r} is not BIT[-BIT]:CLOCK")
        first, last, clock = match.groups()
        for bit in range(int(first), int(last or first) + 1):
            chains.append((bit, clock))
    return chains


def make_pattern(rng):
    tail = "".join(rng.choice("01") for _ in range(PATTERN_BITS - len(PATTERN_HEAD)))
    return PATTERN_HEAD + tail


def write_testbench(path, top, ports, chains, patterns, clocks, held, scan_in, scan_out, limit):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam BITS   = {PATTERN_BITS};")
    lines.append(f"  localparam CHAINS = {len(chains)};")
    lines.append(f"  localparam LIMIT  = {limit};")
    lines.append("")
    lines.append("  integer group;")
    lines.append("  reg     phase = 1'b0;")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = (group == {clocks.index(name)}) ? phase : 1'b0;")
        elif name == scan_in:
            lines.append(f"  reg  {vector}{name} = '0;")
        else:
            lines.append(f"  reg  {vector}{name} = {held.get(name, 0)};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  reg [BITS-1:0] pattern [0:CHAINS-1];")
    lines.append("  reg [BITS-1:0] history [0:CHAINS-1];")
    lines.append("  integer        bit_of  [0:CHAINS-1];")
    lines.append("  integer        group_of[0:CHAINS-1];")
    lines.append("  reg            found   [0:CHAINS-1];")
    lines.append("  integer        chain, cycle, pending;")
    lines.append("")
    lines.append("  initial begin")
    for index, ((bit, clock), pattern) in enumerate(zip(chains, patterns)):
        lines.append(f"    bit_of[{index}] = {bit}; group_of[{index}] = {clocks.index(clock)}; "
                     f"pattern[{index}] = {PATTERN_BITS}'b{pattern};")
    lines.append(f"""
    if (!$value$plusargs("group=%d", group)) begin
      $display("SCAN error no +group");
      $finish;
    end
    pending = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found[chain] = 1'b0;
      history[chain] = {{BITS{{1'bx}}}};
      if (group_of[chain] == group)
        pending = pending + 1;
    end

    // The output seen before edge k is the input of edge k - length
    for (cycle = 0; cycle < LIMIT && pending > 0; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (group_of[chain] == group)
          {scan_in}[bit_of[chain]] = (cycle < BITS) ? pattern[chain][BITS - 1 - cycle] : 1'b0;
      #{HALF_PERIOD_NS - 1};
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (group_of[chain] == group && !found[chain]) begin
          history[chain] = {{history[chain][BITS-2:0], {scan_out}[bit_of[chain]]}};
          if (history[chain] === pattern[chain] || history[chain] === ~pattern[chain]) begin
            $display("SCAN chain %0d length %0d inverted %0d", bit_of[chain], cycle - (BITS - 1),
                     history[chain] !== pattern[chain]);
            found[chain] = 1'b1;
            pending = pending - 1;
          end
        end
      #1 phase = 1'b1;
      #{HALF_PERIOD_NS} phase = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (group_of[chain] == group && !found[chain])
        $display("SCAN chain %0d none", bit_of[chain]);
    $display("SCAN done group %0d cycles %0d", group, cycle);
    $finish;
  end

endmodule
""")
    Path(path).write_text("\n".join(lines))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; give each hardened level's netlist as well")
    parser.add_argument("--chains", nargs="+", required=True, help="BIT[-BIT]:CLOCK, e.g. 0-2:clk 3:ring_clk")
    parser.add_argument("--set", nargs="*", default=[], help="held inputs, e.g. scan_en=1 test_mode=1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-length", type=int, default=0,
                        help="longest chain searched; default: the most flops of any one level")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail_now("kit_models", "FLOW_HOME is not set")

    # Netlists and flop counts
    modules = {}
    for path in args.netlist:
        if not os.path.isfile(path):
            fail_now("netlist", f"{path} does not exist")
        for name, module in read_netlist(path).items():
            if name in modules:
                fail_now("netlist", f"module {name} is defined in {modules[name]['file']} and {path}")
            modules[name] = module
    if args.top not in modules:
        fail_now("netlist", f"top module {args.top} is in none of {args.netlist}")

    used = {name for module in modules.values() for name in module["masters"]}
    undefined = sorted(name for name in used if name not in modules and KIT_SUFFIX not in name)
    if undefined:
        fail_now("netlist", f"modules without a netlist: {' '.join(undefined[:5])}")

    scan_flops = all_cells(modules, args.top, is_scan_flop, {})
    other_registers = all_cells(modules, args.top, is_other_register, {})
    memo = {}
    level_flops = []
    for path in args.netlist:
        names = [name for name, module in modules.items() if module["file"] == path]
        children = {master for name in names for master in modules[name]["masters"]}
        level_flops += [own_flops(modules, name, path, memo) for name in names if name not in children]
    limit = (args.max_length or max(level_flops)) + PATTERN_BITS
    print(f"scan_shift: {args.top}, {scan_flops} scan flip-flops, chains searched up to {limit - PATTERN_BITS} flops")

    # Ports, chains and held inputs
    ports = modules[args.top]["ports"]
    chains = parse_chains(args.chains)
    clocks = list(dict.fromkeys(clock for _, clock in chains))
    held = {}
    for setting in args.set:
        name, _, value = setting.partition("=")
        held[name] = int(value or "1")
    for name in clocks + list(held) + [args.scan_in, args.scan_out]:
        if name not in ports:
            fail_now("ports", f"{args.top} has no port {name}")
    item("registers", other_registers == 0 and scan_flops > 0,
         f"{scan_flops} scan flip-flops, {other_registers} other flip-flops or latches")
    bits = sorted(bit for bit, _ in chains)
    width = ports[args.scan_in][1] or 1
    item("ports", bits == list(range(width)) and (ports[args.scan_out][1] or 1) == width,
         f"{args.scan_in} and {args.scan_out} are {width} bits wide, {len(chains)} chains given")

    # Cell wrappers, testbench and build
    kit_files, cells = read_kit(flow_home)
    write_wrappers(work / "cells.v", {name for name in used if KIT_SUFFIX in name}, cells)
    rng = random.Random(args.seed)
    patterns = [make_pattern(rng) for _ in chains]
    write_testbench(work / "scan_shift_tb.v", args.top, ports, chains, patterns, clocks, held,
                    args.scan_in, args.scan_out, limit)

    sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v")] + args.netlist + kit_files
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")] + sources,
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "sorry" not in line]
        fail_now("build", f"iverilog exit {build.returncode}: {' | '.join(errors[:3])}")

    # One run a clock, with the other clocks held low, so that a chain that
    # strays onto another clock loses its pattern
    results = {}
    for group, clock in enumerate(clocks):
        log = work / f"shift_{clock}.log"
        try:
            run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+group={group}"],
                                 capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail_now(f"shift_{clock}", f"no result within {args.timeout} s")
        log.write_text(run.stdout + run.stderr)
        done = re.search(r"^SCAN done group \d+ cycles (\d+)", run.stdout, re.M)
        if run.returncode != 0 or not done:
            fail_now(f"shift_{clock}", f"simulation ended without its last line, see {log}")
        for line in run.stdout.splitlines():
            if line.startswith("SCAN chain"):
                fields = line.split()
                results[int(fields[2])] = None if fields[3] == "none" else (int(fields[4]), int(fields[6]))
        print(f"scan_shift: {clock} shifted for {done.group(1)} cycles")

    # Judgement
    chained = 0
    for bit, clock in chains:
        name = f"chain_{bit}"
        if bit not in results:
            item(name, False, f"on {clock}: no result from the simulation")
        elif results[bit] is None:
            item(name, False, f"on {clock}: pattern not seen at {args.scan_out}[{bit}] within {limit - PATTERN_BITS} cycles")
        else:
            length, inverted = results[bit]
            chained += length
            item(name, length > 0 and inverted == length % 2,
                 f"on {clock}: {length} flops, output {'inverted' if inverted else 'true'}, "
                 f"{'inverted' if length % 2 else 'true'} expected from {length} inverting stages")
    lengths = [results[bit][0] for bit, _ in chains if results.get(bit)]
    item("chained_flops", chained == scan_flops, f"{chained} flops on the chains of {scan_flops} in the netlist")
    print(f"scan_shift: chain lengths {' '.join(str(length) for length in lengths)}")

    if failures:
        print(f"scan_shift: {failures} items failed")
        sys.exit(1)
    print("scan_shift: every chain shifts its pattern")


if __name__ == "__main__":
    main()
