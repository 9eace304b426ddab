#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unit testbenches of the control, ingest and wrapper units
# ============================================================================
#
# Every bench runs in the four-state simulator and in Verilator. SIMULATOR
# is the simulator's command template with the fields {files}, {top},
# {lanes}, {seed} and {args}, taken from the tool settings when it is not
# in the environment.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=${OUT:-$root/build/rtl_control/unit}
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
# File lists
# ----------------------------------------------------------------------------

cells="$root/tb/models/DFFASRHQNx1_ASAP7_75t_R.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
macros="$root/tb/models/fakeram_256x64.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_64x256.sv"

list() {
    local name=$1
    shift
    printf '%s\n' $cells $macros "$@" > "$out/$name.f"
}

list wrapper_tb rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
    rtl/sram_256x128.sv rtl/sram_64x256.sv "$here/wrapper_tb.sv"
list control_tb rtl/reset_sync.sv rtl/axi_slave.sv rtl/csr_bank.sv \
    rtl/clock_bridge.sv "$here/control_tb.sv"
list ingest_tb rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
    rtl/sram_256x128.sv rtl/stream_ingest.sv "$here/ingest_tb.sv"

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

cases=$out/ingest
if python3 "$here/gen_ingest.py" "$cases"; then
    pass "ingest stimulus"
else
    fail "ingest stimulus"
fi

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
    local top=$1 expect=$2 tag=$3
    shift 3
    local log=$out/$top.$tag.4state.log
    local command
    if [ -z "$SIMULATOR" ]; then
        fail "$top $tag four-state: no SIMULATOR in the environment or the tool settings"
        return
    fi
    command=${SIMULATOR//\{files\}/$out/$top.f}
    command=${command//\{top\}/$top}
    command=${command//\{lanes\}/16}
    command=${command//\{seed\}/1}
    command=${command//\{args\}/+cases=$cases $*}
    (cd "$root" && eval "$command") > "$log" 2>&1
    judge "$top $tag four-state" "$log" $? "$expect"
}

build_verilator() {
    local top=$1
    rm -rf "$out/obj_$top"
    (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -j 4 \
        --Mdir "$out/obj_$top" --top-module "$top" -f "$out/$top.f") \
        > "$out/$top.build.log" 2>&1
}

two_state() {
    local top=$1 expect=$2 tag=$3
    shift 3
    local log=$out/$top.$tag.verilator.log
    if [ ! -x "$out/obj_$top/V$top" ]; then
        fail "$top $tag Verilator: no build (see $out/$top.build.log)"
        return
    fi
    (cd "$root" && "$out/obj_$top/V$top" +cases="$cases" "$@") > "$log" 2>&1
    judge "$top $tag Verilator" "$log" $? "$expect"
}

for top in wrapper_tb control_tb ingest_tb; do
    build_verilator "$top"
    four_state "$top" pass main
    two_state "$top" pass main
done

# The wrapper's read-and-write assertion is seen to stop a run.
four_state wrapper_tb fail bad_access +bad_access
two_state wrapper_tb fail bad_access +bad_access

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
