#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh  Icarus run for unknown outputs around reset
# ============================================================================
# Usage: scripts/four_state_reset.sh [NETLIST.v]
# Without a netlist the RTL named in design.json ($DESIGN_JSON) is simulated.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design_json=${DESIGN_JSON:-$root/design.json}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
netlist=${1:-}

fail() {
    echo "ERROR $*"
    echo "FAIL four_state_reset"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || fail "$netlist not found"
    view=netlist
    sources=("$(realpath "$netlist")")
else
    [[ -f $design_json ]] || fail "$design_json not found"
    view=rtl
    mapfile -t sources < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]: print(name)' "$design_json")
    [[ ${#sources[@]} -gt 0 ]] || fail "no RTL files read from $design_json"
    for index in "${!sources[@]}"; do
        sources[index]=$root/${sources[index]}
        [[ -f ${sources[index]} ]] || fail "${sources[index]} not found"
    done
fi

work=$root/build/checks/four_state_reset/$view
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell and SRAM models, run-time copies
# ----------------------------------------------------------------------------
# The kit's cell models exist for RVT only, so each is copied once more under
# the LVT and SLVT names, with 50 ps on flop and latch outputs so that a
# zero-delay clock tree cannot race data. The kit's fakeram model ORs a write
# into the old row, so the copy writes the row instead. Its specify block is
# dropped, since Icarus cannot parse the edge path in it.
cells=$flow_home/platforms/asap7/verilog/stdcell
models=$work/models.v
: > "$models"
for flavour in R L SL; do
    for part in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$cells"/asap7sc7p5t_${part}_RVT_TT_*.v 2>/dev/null) || fail "no $part cell models in $cells"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$file" >> "$models"
    done
    [[ -f $cells/empty.v ]] || fail "$cells/empty.v not found"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$cells/empty.v" >> "$models"
done

for ram in fakeram_256x128 fakeram_256x64; do
    kit_model=$flow_home/platforms/asap7/verilog/$ram.v
    [[ -f $kit_model ]] || fail "$kit_model not found"
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$work/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v" || fail "write of $kit_model not recognised"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$work/sim.vvp" -s four_state_reset_tb "$root/scripts/four_state_reset_tb.sv" \
    "${sources[@]}" "$models" "$work"/fakeram_*.v > "$work/compile.log" 2>&1 ||
    { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; fail "iverilog could not build the $view bench"; }

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "vvp stopped"; }
grep "^FOUR_STATE ERROR " "$work/sim.log" || true

samples=$(sed -n 's/^FOUR_STATE SAMPLES \([0-9]\+\)$/\1/p' "$work/sim.log")
errors=$(sed -n 's/^FOUR_STATE ERRORS \([0-9]\+\)$/\1/p' "$work/sim.log")
[[ -n $samples && -n $errors ]] || fail "no summary in $work/sim.log"
[[ $samples -gt 0 ]] || fail "no output sampled"

echo "$view: $samples samples of the control outputs"
echo "FIGURE four_state_reset_errors_$view $errors"
[[ $errors -eq 0 ]] || { echo "FAIL four_state_reset $view"; exit 1; }
echo "PASS four_state_reset $view"
