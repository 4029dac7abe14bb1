#!/usr/bin/env python3
# ============================================================================
# equiv_standin.py  Register next-state equivalence of two netlists
# ============================================================================
# Usage: equiv_standin.py --eco NETLIST --synth NETLIST --list FILE --work DIR

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
LIB_VTS = ["LVT", "SLVT", "RVT"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
HELD_OFF = ("scan_en", "scan_mode")


class Failure(Exception):
    pass


# ============================================================================
# And-inverter graph shared by both netlists
# ============================================================================
class Graph:
    def __init__(self):
        self.nodes = [None]
        self.inputs = {}
        self.hashed = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(("input", key))
            self.inputs[key] = 2 * (len(self.nodes) - 1)
        return self.inputs[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b

        # One-level absorption, which drops the scan input once scan_en is 0
        for one, other in ((a, b), (b, a)):
            node = self.nodes[other >> 1]
            if node and node[0] == "and":
                if not other & 1 and one in node[1:]:
                    return other
                if not other & 1 and one ^ 1 in node[1:]:
                    return 0
                if other & 1 and one ^ 1 in node[1:]:
                    return one
        if (a, b) not in self.hashed:
            self.nodes.append(("and", a, b))
            self.hashed[(a, b)] = 2 * (len(self.nodes) - 1)
        return self.hashed[(a, b)]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, one, zero):
        return self.disj(self.conj(select, one), self.conj(select ^ 1, zero))

    def support(self, literals):
        seen, keys = set(), set()
        stack = [value >> 1 for value in literals]
        while stack:
            index = stack.pop()
            if index in seen or index == 0:
                continue
            seen.add(index)
            node = self.nodes[index]
            if node[0] == "input":
                keys.add(node[1])
            else:
                stack.extend((node[1] >> 1, node[2] >> 1))
        return keys

    def write(self, path, outputs, names):
        order = [0] * len(self.nodes)
        count = 0
        for index, node in enumerate(self.nodes):
            if node and node[0] == "input":
                count += 1
                order[index] = count
        inputs = count
        for index, node in enumerate(self.nodes):
            if node and node[0] == "and":
                count += 1
                order[index] = count

        def literal(value):
            return 2 * order[value >> 1] + (value & 1)

        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            handle.write(f"aig {count} {inputs} 0 {len(outputs)} {count - inputs}\n".encode())
            for value in outputs:
                handle.write(f"{literal(value)}\n".encode())
            body = bytearray()
            for index, node in enumerate(self.nodes):
                if node and node[0] == "and":
                    left = 2 * order[index]
                    first, second = sorted((literal(node[1]), literal(node[2])), reverse=True)
                    body += number(left - first) + number(first - second)
            handle.write(body)
            symbols = []
            position = 0
            for node in self.nodes:
                if node and node[0] == "input":
                    symbols.append(f"i{position} {'/'.join(map(str, node[1]))}")
                    position += 1
            for position, name in enumerate(names):
                symbols.append(f"o{position} {name}")
            handle.write(("\n".join(symbols) + "\n").encode())


# ============================================================================
# Netlist read through Yosys
# ============================================================================
def cut_view(netlist, json_path, log_path, top):
    libs = []
    for group in LIB_GROUPS:
        for vt in LIB_VTS:
            found = sorted(name for name in os.listdir(PLATFORM)
                           if name.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_")
                           and not name.endswith("FAKE.lib"))
            if not found:
                raise Failure(f"no {group} {vt} SS library in {PLATFORM}")
            libs.append(os.path.join(PLATFORM, found[0]))
    macros = [os.path.join(PLATFORM, f"{name}.lib") for name in MACROS]
    environment = dict(os.environ, EQUIV_LIBS=" ".join(libs), EQUIV_MACROS=" ".join(macros),
                       EQUIV_NETLIST=netlist, EQUIV_JSON=json_path, EQUIV_TOP=top)
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-c", os.path.join(HERE, "equiv_cut.tcl")],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys failed on {netlist} (see {log_path}): {result.stderr.strip()[-400:]}")


def instance_path(cell_name):
    body = cell_name[len("$flatten"):]
    body = body[:body.rfind(".$auto$liberty")]
    return [part.lstrip("\\") for part in body.split(".\\")]


def register_base(path):
    name = ".".join(path).replace("/", ".")
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def block_name(cell_name):
    if cell_name.startswith("$flatten"):
        return ".".join(part.lstrip("\\") for part in cell_name[len("$flatten"):].split(".\\")).replace("/", ".")
    return cell_name.replace("/", ".")


GATES = {
    "$_BUF_":    lambda g, p: p["A"],
    "$_NOT_":    lambda g, p: p["A"] ^ 1,
    "$_AND_":    lambda g, p: g.conj(p["A"], p["B"]),
    "$_NAND_":   lambda g, p: g.conj(p["A"], p["B"]) ^ 1,
    "$_OR_":     lambda g, p: g.disj(p["A"], p["B"]),
    "$_NOR_":    lambda g, p: g.disj(p["A"], p["B"]) ^ 1,
    "$_XOR_":    lambda g, p: g.xor(p["A"], p["B"]),
    "$_XNOR_":   lambda g, p: g.xor(p["A"], p["B"]) ^ 1,
    "$_ANDNOT_": lambda g, p: g.conj(p["A"], p["B"] ^ 1),
    "$_ORNOT_":  lambda g, p: g.disj(p["A"], p["B"] ^ 1),
    "$_MUX_":    lambda g, p: g.mux(p["S"], p["B"], p["A"]),
    "$_NMUX_":   lambda g, p: g.mux(p["S"], p["B"], p["A"]) ^ 1,
    "$_AOI3_":   lambda g, p: g.disj(g.conj(p["A"], p["B"]), p["C"]) ^ 1,
    "$_OAI3_":   lambda g, p: g.conj(g.disj(p["A"], p["B"]), p["C"]) ^ 1,
    "$_AOI4_":   lambda g, p: g.disj(g.conj(p["A"], p["B"]), g.conj(p["C"], p["D"])) ^ 1,
    "$_OAI4_":   lambda g, p: g.conj(g.disj(p["A"], p["B"]), g.disj(p["C"], p["D"])) ^ 1,
}
FLOPS = re.compile(r"^\$_(DFF_[NP]|DFF_[NP][NP][01]|DFFSR_[NP][NP][NP])_$")


class Netlist:
    def __init__(self, side, json_path, top):
        self.side = side
        design = json.load(open(json_path))
        module = design["modules"][top]
        self.driver = {}
        self.registers = {}
        self.undefined = 0
        wires = {}
        for name, net in module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname")
            if hdlname and len(net["bits"]) == 1:
                wires[(tuple(hdlname.split(" ")), net["bits"][0])] = name
        self.names = {}
        for name, net in module["netnames"].items():
            if not net["hide_name"]:
                for bit in net["bits"]:
                    self.names.setdefault(bit, name)

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in GATES:
                self.drive(cell["connections"]["Y"][0], ("gate", kind, cell["connections"]))
            elif FLOPS.match(kind):
                path = instance_path(name)
                state = cell["connections"]["Q"][0]
                variables = [part for part in ("IQ", "IQN", "IQNN") if (tuple(path + [part]), state) in wires]
                # Yosys models the complement state of a Liberty ff group as a
                # second flip-flop that drives only the unused IQNN pin, so it
                # stays a free input of its own netlist.
                if not variables:
                    self.drive(state, ("hidden", side, name))
                    continue
                if len(variables) != 1:
                    raise Failure(f"{side}: cannot name the state of {name}")
                key = (register_base(path), variables[0])
                if key in self.registers:
                    raise Failure(f"{side}: two flip-flops hold {key[0]} {key[1]}")
                self.registers[key] = cell["connections"]["D"][0]
                self.drive(state, ("state",) + key)
            elif kind.startswith("$"):
                raise Failure(f"{side}: no model for cell type {kind} ({name})")
            else:
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for index, bit in enumerate(cell["connections"][port]):
                            self.drive(bit, ("cell", block_name(name), port, index))

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise Failure(f"{self.side}: net {self.names.get(bit, bit)} has two drivers")
        self.driver[bit] = source

    def literal(self, graph, bit, memo):
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if isinstance(current, str):
                if current in ("0", "1"):
                    memo[current] = int(current)
                else:
                    self.undefined += 1
                    memo[current] = graph.input(("undefined", self.side, str(self.undefined)))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = graph.input(("undriven", self.side, self.names.get(current, str(current))))
                stack.pop()
                continue
            if source[0] == "port":
                memo[current] = 0 if source[1] in HELD_OFF else graph.input(source)
                stack.pop()
                continue
            if source[0] in ("state", "cell", "hidden"):
                memo[current] = graph.input(source)
                stack.pop()
                continue
            pins = {pin: bits[0] for pin, bits in source[2].items() if pin != "Y"}
            missing = [value for value in pins.values() if value not in memo]
            if missing:
                if current in active:
                    raise Failure(f"{self.side}: combinational loop through {self.names.get(current, current)}")
                active.add(current)
                stack.extend(missing)
                continue
            memo[current] = GATES[source[1]](graph, {pin: memo[value] for pin, value in pins.items()})
            active.discard(current)
            stack.pop()
        return memo[bit]


# ============================================================================
# Proof
# ============================================================================
def read_list(path):
    names = []
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if fields:
            names.append(fields[-1].replace("/", "."))
    if not names:
        raise Failure(f"{path} names no register")
    return names


def collapse(miter, work, stem, cone, seconds):
    result = os.path.join(work, f"{stem}.aig")
    if os.path.exists(result):
        os.remove(result)
    select = f"cone -O {cone}\n" if cone is not None else ""
    script = os.path.join(work, f"{stem}.abc")
    with open(script, "w") as handle:
        handle.write(f"read {miter}\n{select}strash\ncollapse\nstrash\nwrite_aiger -s {result}\n")
    with open(os.path.join(work, f"{stem}.log"), "w") as log:
        try:
            subprocess.run(["yosys-abc", "-f", script], stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    if not os.path.exists(result):
        return None
    with open(result, "rb") as handle:
        header = handle.readline().split()
        return [int(handle.readline()) for _ in range(int(header[4]))]


# The global BDD of a miter output is canonical: constant 0 proves the pair
# equal and any other function is a difference. SAT sweeping is not used
# because it cannot match XOR trees that were decomposed differently.
def prove(miter, count, work, seconds):
    literals = collapse(miter, work, "collapse", None, seconds)
    if literals is not None and len(literals) == count:
        return ["proved" if value == 0 else "failed" for value in literals]

    # One output at a time where the whole miter overflows
    deadline = time.time() + seconds

    def single(index):
        if time.time() > deadline:
            return "undecided"
        value = collapse(miter, work, f"collapse_{index}", index, 60)
        return "undecided" if value is None or len(value) != 1 else ("proved" if value[0] == 0 else "failed")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        verdicts = list(pool.map(single, range(count)))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="sisteron_lbist")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    listed = read_list(arguments.list)

    # Flat views, one Yosys run per netlist
    sides = {"eco": arguments.eco, "synth": arguments.synth}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(cut_view, path, os.path.join(arguments.work, f"{side}.json"),
                            os.path.join(arguments.work, f"{side}_yosys.log"), arguments.top)
                for side, path in sides.items()]
        for job in jobs:
            job.result()
    netlists = {side: Netlist(side, os.path.join(arguments.work, f"{side}.json"), arguments.top) for side in sides}

    # Miter outputs, one per state bit of a listed register
    graph = Graph()
    memos = {side: {} for side in sides}
    outputs, names, missing = [], [], []
    pairs = {}
    for register in listed:
        keys = {side: {key for key in netlist.registers if key[0] == register} for side, netlist in netlists.items()}
        if not keys["eco"] or not keys["synth"] or keys["eco"] != keys["synth"]:
            missing.append(register)
            continue
        for key in sorted(keys["eco"]):
            pair = [netlists[side].literal(graph, netlists[side].registers[key], memos[side]) for side in sides]
            pairs.setdefault(register, []).append(pair)
            outputs.append(graph.xor(*pair))
            names.append(f"{register}/{key[1]}")
    miter = os.path.join(arguments.work, "miter.aig")
    graph.write(miter, outputs, names)
    print(f"miter: {len(outputs)} outputs, {len(graph.inputs)} cut points, "
          f"{len(graph.nodes) - 1 - len(graph.inputs)} and nodes")

    # Verdict per register
    verdicts = prove(miter, len(outputs), arguments.work, arguments.seconds) if outputs else []
    outcome = {register: "missing" for register in missing}
    for name, verdict in zip(names, verdicts):
        register = name.rsplit("/", 1)[0]
        if outcome.get(register, "proved") == "proved" or verdict == "failed":
            outcome[register] = verdict
    classes = ["proved", "failed", "undecided", "missing"]
    for register in listed:
        if outcome[register] != "proved":
            print(f"{outcome[register].upper():10s} {register}")
        if outcome[register] in ("failed", "undecided"):
            eco = graph.support([pair[0] for pair in pairs[register]])
            synth = graph.support([pair[1] for pair in pairs[register]])
            for side, keys in (("eco", eco - synth), ("synth", synth - eco)):
                if keys:
                    print(f"           {side} alone reads {len(keys)} cut points: "
                          + ", ".join("/".join(map(str, key)) for key in sorted(keys)[:4]))
    for verdict in classes:
        print(f"{verdict.upper():10s} {sum(1 for register in listed if outcome[register] == verdict)} of {len(listed)}")
    print(f"time {time.time() - start:.0f} s")
    return all(outcome[register] == "proved" for register in listed)


if __name__ == "__main__":
    try:
        passed = main()
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)
