#!/usr/bin/env python3
# ============================================================================
# slack_correlation.py  Global-route setup slack against signed-off slack
# ============================================================================
# Usage: slack_correlation.py [--grt-odb 5_1_grt.odb] [--signoff sta.tsv]
#                             [--sdc constraints/func.sdc] [--layer-rc layer_rc.tcl]
#                             [--work DIR]
#
# The global-route side is timed here with the flow's layer RC and its
# global-route estimate, and with the sign-off mode's SDC read as sign-off
# reads it, so that only parasitics and the steps after global route differ. The 2,000 endpoints with the worst signed-off
# slack are compared.

import argparse
import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "sisteron_lbist", "base")
LIB_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
             ("SIMPLE", "211120.lib.gz")]

SESSION = """\
suppress_message STA 1212
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
if {{![grt::have_routes]}} {{ error "{odb} holds no global routes" }}
source {layer_rc}
source {root}/flow/scripts/backend_util.tcl
estimate_global_route_parasitics {work} {layer_rc}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {{name value}} {{SIGNOFF_MODE {mode} SIGNOFF_CORNER {corner} SIGNOFF_ROLE slow}} {{
  set ::$name $value
  set ::env($name) $value
}}
cd {root}
read_sdc {sdc}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open {out} w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {{
  puts $out [format "%s\\t%s\\t%.6f" [sta::get_full_name [$end pin]] [$end check_role] [expr {{[$end slack] * 1e9}}]]
}}
puts $out "end"
close $out
"""


def fail(text):
    print(f"ERROR {text}")
    print("FAIL slack_correlation")
    sys.exit(1)


def worst_by_pin(rows):
    slacks = {}
    for pin, slack in rows:
        slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


# ----------------------------------------------------------------------------
# Signed-off slack
# ----------------------------------------------------------------------------
# Rows of sign-off's facts: slack, side, role, at_port, slack_ns, end, start
def read_signoff(path):
    rows, ended = [], False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min") or not math.isfinite(float(fields[4])):
                raise ValueError
            if fields[1] == "max":
                rows.append((fields[5], float(fields[4])))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not ended:
        fail(f"{path} is incomplete: no closing 'end' row")
    if not rows:
        fail(f"{path} holds no setup slack")
    return worst_by_pin(rows)


# ----------------------------------------------------------------------------
# Global-route slack
# ----------------------------------------------------------------------------
def time_global_route(odb, sdc, layer_rc, mode, corner, work):
    libs = [f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{part}_{flavour}VT_{corner}_nldm_{end}"
            for flavour in ("L", "SL", "R") for part, end in LIB_PARTS]
    libs += [f"{FLOW_HOME}/platforms/asap7/lib/NLDM/{ram}.lib" for ram in ("fakeram_256x128", "fakeram_256x64")]
    for path in libs:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    out = os.path.join(work, "grt_slack.tsv")
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(work, "grt_slack.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(libs=" ".join(libs), odb=odb, layer_rc=layer_rc, mode=mode, corner=corner,
                                    root=ROOT, sdc=sdc, out=out, work=work))
    log = os.path.join(work, "grt_slack.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "4", script],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"global-route timing did not finish, see {log}")
    rows = []
    lines = open(out).read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{out} is incomplete")
    for line in lines[:-1]:
        fields = line.split("\t")
        try:
            rows.append((fields[0], float(fields[2])))
        except (IndexError, ValueError):
            fail(f"{out}: cannot parse '{line}'")
    return worst_by_pin(rows)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--grt-odb", default=os.path.join(RESULTS, "5_1_grt.odb"))
parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "sisteron_lbist", "timing", "func",
                                                      "SS", "sta.tsv"))
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
parser.add_argument("--layer-rc", default=os.path.join(ROOT, "build", "setup", "layer_rc.tcl"))
parser.add_argument("--mode", default="func")
parser.add_argument("--corner", default="SS")
parser.add_argument("--count", type=int, default=2000)
parser.add_argument("--limit-ps", type=float, default=30.0)
parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "slack_correlation"))
arguments = parser.parse_args()

for path in (arguments.grt_odb, arguments.signoff, arguments.sdc, arguments.layer_rc):
    if not os.path.isfile(path):
        fail(f"{path} not found")
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)

signed = read_signoff(arguments.signoff)
estimated = time_global_route(os.path.abspath(arguments.grt_odb), os.path.abspath(arguments.sdc),
                              os.path.abspath(arguments.layer_rc), arguments.mode, arguments.corner, work)

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
worst = sorted(signed, key=signed.get)[:arguments.count]
missing = [pin for pin in worst if pin not in estimated]
if missing:
    fail(f"{len(missing)} of {len(worst)} signed-off endpoints have no global-route slack, "
         f"for example {', '.join(missing[:3])}")
if len(worst) < arguments.count:
    print(f"note: the design has {len(worst)} setup endpoints, fewer than {arguments.count}; all are compared")

differences = sorted((estimated[pin] - signed[pin]) * 1000.0 for pin in worst)
magnitudes = sorted(abs(value) for value in differences)
p95 = magnitudes[math.ceil(0.95 * len(magnitudes)) - 1]
mean = sum(differences) / len(differences)
print(f"endpoints       {len(worst)} ({arguments.mode}, {arguments.corner}), signed-off slack "
      f"{signed[worst[0]]:.3f} to {signed[worst[-1]]:.3f} ns")
print(f"grt - signoff   mean {mean:+.1f} ps, min {differences[0]:+.1f} ps, max {differences[-1]:+.1f} ps")
print(f"FIGURE slack_correlation_p95_ps {p95:.1f}")
if p95 > arguments.limit_ps:
    print(f"FAIL slack_correlation 95th percentile {p95:.1f} ps over {arguments.limit_ps:g} ps")
    sys.exit(1)
print(f"PASS slack_correlation 95th percentile {p95:.1f} ps within {arguments.limit_ps:g} ps")
