#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Shift simulation through every block scan chain
# ============================================================================
# Usage: scan_shift_sim.py NETLIST.v|DESIGN.odb [--chains scan_chains.txt]
#                          [--break-chain N]
#
# Length and inversion parity of each chain are traced in the netlist. The
# flow's chain report, when given, must list the same flops in the same order.
# --break-chain N ties SE of the middle flop of chain N low in a copy of the
# netlist, which must make the run fail.

import argparse
import collections
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WORK = os.path.join(ROOT, "build", "checks", "scan_shift")
CHAINS = 32
PATTERN = 128
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(text):
    print(f"ERROR {text}")
    print("FAIL scan_shift_sim")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Keeps what tracing needs: every instance's master and single-bit pin
# connections, and assign aliases. Bit selects of buses are spelt as in an
# escaped name, so that "a[3]" and "\a[3] " meet.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.alias = {}
        self.statements = {}
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            fail(f"{path}: a flat netlist has one module, found {len(modules)}")
        body = text.split(";", 1)[1]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
                continue
            if tokens[0] == "assign":
                self.read_assign(tokens, statement)
            elif len(tokens) > 3 and tokens[2] == "(":
                self.read_instance(tokens, statement)
            else:
                fail(f"{path}: cannot parse '{statement.strip()[:80]}'")
        if not self.masters:
            fail(f"{path}: no instance found")

    def read_assign(self, tokens, statement):
        match = re.fullmatch(r"\s*assign\s+(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+\s|[\w$]+(?:\[\d+\])?|1'b[01])\s*",
                             statement + " ")
        if not match:
            fail(f"cannot parse '{statement.strip()[:80]}'")
        self.union(bare(match.group(1)), bare(match.group(2)))

    def read_instance(self, tokens, statement):
        master, name = bare(tokens[0]), bare(tokens[1])
        self.masters[name] = master
        self.statements[name] = statement
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", statement):
            net = re.fullmatch(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bB][01]", expression.strip())
            if net:
                self.pins[name][pin] = bare(net.group(0))

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def index(self, outputs):
        self.scan_out = {self.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in outputs.get(self.masters[name], ()):
                    self.drivers[self.find(net)].append(name)
                else:
                    self.loads[self.find(net)].append((name, pin))


def cell_outputs():
    outputs = {}
    folder = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
    for file in sorted(os.listdir(folder)):
        if not (file.startswith("asap7sc7p5t_") or file == "empty.v"):
            continue
        text = open(os.path.join(folder, file)).read()
        for name, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, flags=re.S):
            pins = set(re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, flags=re.M))
            found = {pin.strip() for group in pins for pin in group.split(",")}
            for flavour in ("R", "L", "SL"):
                outputs[f"{name}_ASAP7_75t_{flavour}"] = found
    if not outputs:
        fail(f"no cell models in {folder}")
    outputs["fakeram_256x128"] = outputs["fakeram_256x64"] = {"rd_out"}
    return outputs


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def next_stage(netlist, net, parity, chain):
    found, frontier, seen = [], [(net, parity)], set()
    while frontier:
        net, parity = frontier.pop()
        net = netlist.find(net)
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.scan_out:
            found.append(("port", netlist.scan_out[net], parity))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.masters[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                frontier.append((netlist.pins[name].get("Y", ""), parity ^ bool(INVERTER.match(master))))
    if len(found) != 1:
        fail(f"chain {chain}: {len(found)} scan paths leave net {net} ({found[:4]})")
    return found[0]


def trace(netlist, chain):
    flops, parity, net = [], 0, f"scan_in[{chain}]"
    while True:
        kind, target, parity = next_stage(netlist, net, parity, chain)
        if kind == "port":
            if target != chain:
                fail(f"chain {chain}: ends on scan_out[{target}]")
            return flops, int(parity)
        if target in flops or len(flops) > 10000:
            fail(f"chain {chain}: loops at {target}")
        flops.append(target)
        pins = netlist.pins[target]
        if "QN" in pins:
            net, parity = pins["QN"], parity ^ 1
        elif "Q" in pins:
            net = pins["Q"]
        else:
            fail(f"chain {chain}: {target} drives nothing")


def read_report(path):
    chains = collections.defaultdict(list)
    lengths = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6 and words[1].isdigit() and words[3].isdigit():
            lengths[int(words[1])] = int(words[3])
        elif len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            chains[int(words[0])].append(bare(words[2]))
        else:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    for chain, length in lengths.items():
        if len(chains[chain]) != length:
            fail(f"{path}: chain {chain} lists {len(chains[chain])} flops for length {length}")
    return chains


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--chains", help="chain report written by the flow's stitching")
parser.add_argument("--break-chain", type=int)
arguments = parser.parse_args()

os.makedirs(WORK, exist_ok=True)
for tool in ("iverilog", "vvp"):
    if subprocess.run(["which", tool], capture_output=True).returncode != 0:
        fail(f"{tool} not found")
if not os.path.isfile(arguments.design):
    fail(f"{arguments.design} not found")

netlist_path = arguments.design
if netlist_path.endswith(".odb"):
    netlist_path = os.path.join(WORK, "netlist.v")
    script = os.path.join(WORK, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(arguments.design)}\nwrite_verilog {netlist_path}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        fail(f"openroad could not write a netlist from {arguments.design}")

netlist = Netlist(netlist_path)
outputs = cell_outputs()
unknown = sorted({master for master in netlist.masters.values() if master not in outputs})
if unknown:
    fail(f"cells without a model: {' '.join(unknown[:5])}")
netlist.index(outputs)

# ----------------------------------------------------------------------------
# Expected length and parity
# ----------------------------------------------------------------------------
for net, chain in netlist.scan_out.items():
    if len(netlist.drivers[net]) != 1:
        fail(f"scan_out[{chain}] has {len(netlist.drivers[net])} drivers: {' '.join(netlist.drivers[net][:3])}")
traced = {chain: trace(netlist, chain) for chain in range(CHAINS)}
if arguments.chains:
    if not os.path.isfile(arguments.chains):
        fail(f"{arguments.chains} not found")
    listed = read_report(arguments.chains)
    for chain in range(CHAINS):
        if listed.get(chain) != traced[chain][0]:
            fail(f"chain {chain}: {len(traced[chain][0])} flops traced, the report lists {len(listed.get(chain, []))} "
                 "or another order")
    print(f"chain report {arguments.chains} agrees with the netlist")

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
if arguments.break_chain is not None:
    flops = traced[arguments.break_chain][0]
    if not flops:
        fail(f"chain {arguments.break_chain} has no flop to break")
    victim = flops[len(flops) // 2]
    statement = netlist.statements[victim]
    broken = re.sub(r"\.SE\s*\((?:\\\S+\s|[^()])*?\)", ".SE(1'b0)", statement, count=1)
    text = open(netlist_path).read()
    if broken == statement or text.count(statement) != 1:
        fail(f"cannot tie SE of {victim}")
    netlist_path = os.path.join(WORK, "netlist_broken.v")
    open(netlist_path, "w").write(text.replace(statement, broken))
    print(f"copy with SE of {victim} (chain {arguments.break_chain}) tied low: {netlist_path}")

# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------
# Flop and latch outputs get 50 ps, so that a zero-delay clock tree cannot
# race data from one flop into the next within one edge.
models = os.path.join(WORK, "models.v")
folder = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
with open(models, "w") as handle:
    for flavour in ("R", "L", "SL"):
        for file in sorted(os.listdir(folder)):
            if file.startswith("asap7sc7p5t_") or file == "empty.v":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(os.path.join(folder, file)).read())
                if "_SEQ_" in file:
                    text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.05 (\2, ", text, flags=re.M)
                handle.write(text)
    for ram in ("fakeram_256x128", "fakeram_256x64"):
        text = open(os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", f"{ram}.v")).read()
        handle.write(re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S))

longest = max(len(flops) for flops, _ in traced.values())
cycles = longest + PATTERN
generator = random.Random(2024)
stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
with open(os.path.join(WORK, "stimulus.mem"), "w") as handle:
    for bits in stimulus:
        handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

bench = os.path.join(WORK, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""\
// Generated by scripts/scan_shift_sim.py
`timescale 1ns / 1ps
module scan_shift_tb;
  logic clk = 0, ring_clk = 0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  logic [31:0] stimulus [0:{cycles - 1}];
  sisteron_lbist dut (
    .clk(clk), .rst_n(1'b1), .chain_so(512'd0), .chain_si(), .chain_se(), .cg_en(),
    .hs_req_valid(1'b0), .hs_req_ready(), .hs_quiesce_valid(), .hs_quiesce_ready(1'b0),
    .hs_done_valid(), .hs_done_ready(1'b0), .hs_done_status(),
    .ring_clk(ring_clk), .ring_rst_n(1'b1), .ring_in_valid(1'b0), .ring_in_data(16'd0),
    .ring_out_valid(), .ring_out_data(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
  initial begin
    $readmemb("{WORK}/stimulus.mem", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1; ring_clk = 1;
      #5 clk = 0; ring_clk = 0;
      $display("OUT %0d %b", cycle + 1, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
""")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
binary = os.path.join(WORK, "scan_shift.vvp")
result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist_path, models],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail("iverilog: " + " ".join(line for line in result.stderr.splitlines() if "sorry" not in line)[:400])
try:
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("vvp ran past 30 minutes")
open(os.path.join(WORK, "sim.log"), "w").write(result.stdout + result.stderr)

samples = {}
for line in result.stdout.splitlines():
    words = line.split()
    if words and words[0] == "OUT":
        if len(words) != 3 or len(words[2]) != CHAINS:
            fail(f"cannot parse '{line}'")
        samples[int(words[1])] = words[2][::-1]
if "SHIFT END" not in result.stdout or len(samples) != cycles:
    fail(f"simulation ended after {len(samples)} of {cycles} cycles")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
def returns(chain, length, parity):
    return all(samples[step][chain] == str(stimulus[step - length][chain] ^ parity)
               for step in range(length, length + PATTERN))


flushed = 0
for chain in range(CHAINS):
    flops, parity = traced[chain]
    if returns(chain, len(flops), parity):
        flushed += 1
        print(f"chain {chain:2d}  {len(flops):4d} flops  {'inverting' if parity else 'true'}  flushed")
        continue
    seen = [f"{length} {'inverted' if other else 'true'}" for length in range(1, longest + 1)
            for other in (0, 1) if returns(chain, length, other)]
    print(f"chain {chain:2d}  {len(flops):4d} flops  {'inverting' if parity else 'true'}  FAILED, "
          f"returns the pattern after {', '.join(seen) if seen else 'no shift count'}")

print(f"FIGURE scan_chains_flushed {flushed}")
if flushed != CHAINS:
    print(f"FAIL scan_shift_sim {CHAINS - flushed} of {CHAINS} chains do not shift")
    sys.exit(1)
print(f"PASS scan_shift_sim all {CHAINS} chains shift through {cycles} cycles at 10 ns")
