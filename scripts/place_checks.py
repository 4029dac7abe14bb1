#!/usr/bin/env python3
# ============================================================================
# place_checks.py  Verdict on the log of place_checks.tcl
# ============================================================================
import re
import sys

# Asynchronous resets carry set_max_delay and no input delay, so check_setup
# names them; every other port without a delay is a failure.
ASYNC_INPUTS = {"rst_n", "ring_rst_n"}

log_path = sys.argv[1]
try:
    lines = open(log_path).read().splitlines()
except OSError as error:
    print(f"ERROR cannot read {log_path}: {error}")
    sys.exit(1)

# Section of the second SDC read
try:
    begin = next(i for i, line in enumerate(lines) if line.startswith("PLACE_CHECK begin"))
    end = next(i for i, line in enumerate(lines) if line.startswith("PLACE_CHECK end"))
except StopIteration:
    print("ERROR the log has no PLACE_CHECK section, so the check did not run")
    sys.exit(1)
section = lines[begin + 1:end]

faults = []
listing = None
for line in section:
    if re.search(r"STA-0(36\d|471|45\d)|not found|no valid objects", line):
        faults.append(f"constraint matches nothing: {line.strip()}")
    match = re.search(r"There (?:is|are) (\d+) (.+?)\.$", line)
    if match:
        listing = match.group(2)
        if "missing set_input_delay" not in listing:
            faults.append(f"check_setup: {line.strip()}")
        continue
    if listing and line.startswith("  "):
        name = line.strip()
        if "missing set_input_delay" in listing and name not in ASYNC_INPUTS:
            faults.append(f"input without delay: {name}")
        continue
    listing = None

# Macro and supply lines
summary = [line for line in lines[end:] if line.startswith("PLACE_CHECK")]
faults += [line[len("PLACE_CHECK FAIL "):] for line in summary if line.startswith("PLACE_CHECK FAIL")]
counted = [line for line in summary if line.startswith("PLACE_CHECK failures")]
if not counted:
    print("ERROR the log ends before the macro and supply checks")
    sys.exit(1)
macros = [line for line in summary if line.startswith("PLACE_CHECK macros")]
if not macros or int(macros[0].split()[-1]) != 6:
    faults.append(f"expected 6 macros, found {macros[0].split()[-1] if macros else 'none'}")

for fault in faults:
    print(f"  FAIL {fault}")
print(f"FIGURE place_check_faults {len(faults)}")
print("PASS" if not faults else "FAIL")
sys.exit(1 if faults else 0)
