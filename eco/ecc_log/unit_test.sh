#!/usr/bin/env bash
# ============================================================================
# unit_test.sh  ECC_LOG unit bench on the patched copy and bad copies
# ============================================================================
# Usage: eco/ecc_log/unit_test.sh COPY_DIR WORK_DIR
# The bench must pass on the patched lbist_ecc_log.sv and fail on each bad
# copy, which logs the highest slice, or lets a clear drop a word that
# arrives with it.

set -euo pipefail

copy=$1
work=$2

fail() {
    echo "ERROR $*"
    echo "FAIL ecc_log_unit"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
bench=$copy/tb/tb_ecc_log.sv
design=$copy/rtl/lbist_ecc_log.sv
[[ -f $bench ]] || fail "$bench not found"
[[ -f $design ]] || fail "$design not found"
rm -rf "$work" && mkdir -p "$work"

run() {
    local name=$1 source=$2
    iverilog -g2012 -o "$work/$name.vvp" "$bench" "$source" > "$work/$name.log" 2>&1 || return 2
    timeout 300 vvp -n "$work/$name.vvp" >> "$work/$name.log" 2>&1 || return 2
    grep -q "^ECC_LOG UNIT PASS" "$work/$name.log" && return 0
    grep -q "^ECC_LOG UNIT FAIL" "$work/$name.log" && return 1
    return 2
}

# ----------------------------------------------------------------------------
# Patched design
# ----------------------------------------------------------------------------
status=0
run patched "$design" || status=$?
grep "^ECC_LOG unit:" "$work/patched.log" | tail -1
[[ $status -eq 0 ]] || fail "patched lbist_ecc_log.sv: $(tail -2 "$work/patched.log" | head -1)"
echo "  PASS patched lbist_ecc_log.sv"

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
bad_cases=(
    "highest_slice|s/for (int s = NUM_SLICES - 1; s >= 0; s--) begin/for (int s = 0; s < NUM_SLICES; s++) begin/"
    "clear_drops_word|s/(|corrected) \&\& (!corrected_valid || clear)/(|corrected) \&\& !corrected_valid/"
)
for entry in "${bad_cases[@]}"; do
    name=${entry%%|*}
    edit=${entry#*|}
    sed "$edit" "$design" > "$work/$name.sv"
    cmp -s "$design" "$work/$name.sv" && fail "bad case $name changes nothing"
    status=0
    run "$name" "$work/$name.sv" || status=$?
    case $status in
        0) fail "bad case $name not caught" ;;
        1) echo "  caught $name: $(grep -m1 "^ECC_LOG unit: cycle" "$work/$name.log")" ;;
        *) fail "bad case $name did not run: $(tail -1 "$work/$name.log")" ;;
    esac
done
echo "PASS ecc_log_unit"
