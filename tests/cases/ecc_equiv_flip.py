#!/usr/bin/env python3
# ============================================================================
# ecc_equiv_flip.py  ECO netlist with one XOR complemented
# ============================================================================
# Usage: ecc_equiv_flip.py NETLIST REGISTER OUT
# The XOR2 or XNOR2 cell nearest to the register's D pin is swapped for its
# complement, so the register's next state is inverted for every input.

import collections
import re
import sys

netlist, register, out = sys.argv[1:4]
text = open(netlist).read()
statement = re.compile(r"^[ \t]*([A-Za-z][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
swap = {"XOR2": "XNOR2", "XNOR2": "XOR2"}

# Drivers and the register
cells = {}
driver = {}
target = None
for match in statement.finditer(text):
    kind, name, body = match.groups()
    pins = dict(connection.findall(body))
    cells[name] = (kind, pins, match.start(1))
    if "Y" in pins:
        driver[pins["Y"]] = name
    if name.lstrip("\\").split("$")[0] == register and "D" in pins:
        target = name
if target is None:
    sys.exit(f"ecc_equiv_flip.py: no flip-flop {register} in {netlist}")

# Nearest XOR in the D cone
queue = collections.deque([cells[target][1]["D"]])
seen = set()
chosen = None
while queue and chosen is None:
    net = queue.popleft()
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    kind, pins, start = cells[name]
    base = kind.split("x")[0]
    if base in swap:
        chosen = name
        break
    queue.extend(value for pin, value in pins.items() if pin != "Y")
if chosen is None:
    sys.exit(f"ecc_equiv_flip.py: no XOR2 or XNOR2 in the cone of {register}")

kind, pins, start = cells[chosen]
flipped = swap[kind.split("x")[0]] + kind[kind.index("x"):]
with open(out, "w") as handle:
    handle.write(text[:start] + flipped + text[start + len(kind):])
print(f"{chosen} {kind} -> {flipped} in the cone of {register}")
