#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unit testbench of the quantizer and the packer
# ============================================================================
#
# The bench runs in the four-state simulator and in Verilator. SIMULATOR is
# the simulator's command template with the fields {files}, {top}, {seed}
# and {args}, taken from the tool settings when it is not in the
# environment.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/quant
out=${OUT:-$root/build/rtl_quant/unit}
seed=${SEED:-1}
mkdir -p "$out"

if [ -z "${SIMULATOR:-}" ]; then
    SIMULATOR=$(printf 'print-simulator:\n\t@echo '"'"'$(SIMULATOR)'"'"'\n' \
        | make -s -C "$root" -f tools/tools.mk -f - print-simulator 2>/dev/null)
fi

passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# The corrupt set differs from the good one in one expected field bit.
vectors=$out/vectors.hex
corrupt=$out/corrupt.hex
if python3 "$here/quant_vectors.py" --out "$vectors" --seed "$seed" > "$out/vectors.log" 2>&1 &&
   python3 "$here/quant_vectors.py" --out "$corrupt" --seed "$seed" --corrupt >> "$out/vectors.log" 2>&1; then
    pass "stimulus"
else
    fail "stimulus (see $out/vectors.log)"
fi

printf '%s\n' "$root/rtl/coef_quantizer.sv" "$root/rtl/report_packer.sv" "$here/quant_tb.sv" > "$out/quant_tb.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when it exits 0 and its last BENCH line is BENCH PASS.
judge() {
    local name=$1 log=$2 status=$3 expect=$4
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
            pass "$name"
        else
            fail "$name (see $log)"
        fi
    else
        if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
            pass "$name fails as it should"
        else
            fail "$name was expected to fail (see $log)"
        fi
    fi
}

four_state() {
    local tag=$1 expect=$2
    shift 2
    local log=$out/quant_tb.$tag.4state.log
    local command
    if [ -z "$SIMULATOR" ]; then
        fail "$tag four-state: no SIMULATOR in the environment or the tool settings"
        return
    fi
    command=${SIMULATOR//\{files\}/$out/quant_tb.f}
    command=${command//\{top\}/quant_tb}
    command=${command//\{seed\}/$seed}
    command=${command//\{args\}/$*}
    (cd "$root" && eval "$command") > "$log" 2>&1
    judge "$tag four-state" "$log" $? "$expect"
}

two_state() {
    local tag=$1 expect=$2
    shift 2
    local log=$out/quant_tb.$tag.verilator.log
    if [ ! -x "$out/obj/Vquant_tb" ]; then
        fail "$tag Verilator: no build (see $out/build.log)"
        return
    fi
    (cd "$root" && "$out/obj/Vquant_tb" "$@") > "$log" 2>&1
    judge "$tag Verilator" "$log" $? "$expect"
}

rm -rf "$out/obj"
(cd "$root" && verilator --binary --timing -j 4 --Mdir "$out/obj" \
    --top-module quant_tb -f "$out/quant_tb.f") > "$out/build.log" 2>&1

four_state main pass "+vectors=$vectors"
two_state main pass "+vectors=$vectors"

# A wrong expected field, and a frame started before quant_done, must fail.
four_state corrupt fail "+vectors=$corrupt"
two_state corrupt fail "+vectors=$corrupt"
four_state early_frame fail "+vectors=$vectors" +early_frame
two_state early_frame fail "+vectors=$vectors" +early_frame

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
