#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of standard cells in a netlist
# ============================================================================
# Usage: slvt_share.py NETLIST.v|DESIGN.odb [--limit 28]
#
# Filler, decap and tap cells are left out of both counts, because they carry
# no logic and the flow places them by area. Tie cells, clock buffers and
# repair buffers count.

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
MACRO = re.compile(r"^fakeram\w*$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
ODB_DUMP = """\
read_db $::env(SLVT_SHARE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  puts "INST [[$inst getMaster] getName]"
}
puts "END"
"""


def fail(text):
    print(f"ERROR {text}")
    print("FAIL slvt_share")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Masters of every instance
# ----------------------------------------------------------------------------
def masters_from_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    cells = {}
    for module, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        cells[module] = collections.Counter()
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                                         "tri", "parameter", "localparam"):
                continue
            match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", statement)
            if not match:
                fail(f"{path}: cannot parse statement '{' '.join(words)[:80]}'")
            cells[module][match.group(1)] += 1
    if not cells:
        fail(f"{path}: no module found")

    # Cells of kept submodules count once for every instance
    def flat(module, depth=0):
        if depth > 50:
            fail(f"{path}: module {module} instantiates itself")
        total = collections.Counter()
        for master, count in cells[module].items():
            if master in cells:
                for leaf, number in flat(master, depth + 1).items():
                    total[leaf] += number * count
            else:
                total[master] += count
        return total

    used = {master for counts in cells.values() for master in counts}
    tops = [module for module in cells if module not in used]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
    return list(flat(tops[0]).elements())


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP)
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script.name],
                                env=dict(os.environ, SLVT_SHARE_ODB=path), capture_output=True, text=True)
    except FileNotFoundError:
        fail("openroad not found")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        fail(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
    return [line.split()[1] for line in lines if line.startswith("INST ")]


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--limit", type=float, default=28.0)
arguments = parser.parse_args()

if not os.path.isfile(arguments.design):
    fail(f"{arguments.design} not found")
if arguments.design.endswith(".odb"):
    masters = masters_from_odb(arguments.design)
else:
    masters = masters_from_netlist(arguments.design)

flavours = collections.Counter()
left_out = collections.Counter()
for master in masters:
    if MACRO.match(master):
        left_out["macro"] += 1
    elif PHYSICAL.match(master):
        left_out[re.match(r"[A-Z]+", master).group(0).lower()] += 1
    elif KIT_CELL.match(master):
        flavours[KIT_CELL.match(master).group(1)] += 1
    else:
        fail(f"instance of unknown cell {master}")

total = sum(flavours.values())
if total == 0:
    fail(f"{arguments.design}: no standard cell found")
share = 100.0 * flavours["SL"] / total

print(f"cells    {total:8d}  (L {flavours['L']}, SL {flavours['SL']}, R {flavours['R']}, SRAM {flavours['SRAM']})")
print(f"left out {sum(left_out.values()):8d}  ({', '.join(f'{kind} {count}' for kind, count in sorted(left_out.items())) or 'none'})")
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > arguments.limit:
    print(f"FAIL slvt_share {share:.2f}% over {arguments.limit:g}%")
    sys.exit(1)
print(f"PASS slvt_share {share:.2f}% within {arguments.limit:g}%")
