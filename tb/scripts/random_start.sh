#!/bin/bash
# ============================================================================
# random_start.sh
# Minimum-length resets from random start states
# ============================================================================
#
# SIMULATOR_RANDOM_START is the simulator's command template for a run in
# which csi_engine starts from a random two-state value drawn from {seed},
# with the fields {files}, {top}, {seed} and {args}, taken from the tool
# settings when it is not in the environment. Every seed in SEEDS runs the
# bench's reset_min run, whose reports must all match the model.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/tb/random_start}
seeds=${SEEDS:-1 2 3 4 5 6}
mkdir -p "$out"

if [ -z "${SIMULATOR_RANDOM_START:-}" ]; then
    SIMULATOR_RANDOM_START=$(printf 'print-simulator:\n\t@echo '"'"'$(SIMULATOR_RANDOM_START)'"'"'\n' \
        | make -s -C "$root" -f tools/tools.mk -f - print-simulator 2>/dev/null)
fi
if [ -z "$SIMULATOR_RANDOM_START" ]; then
    echo "FAIL random start: no SIMULATOR_RANDOM_START in the environment or the tool settings"
    echo "0 passed, 1 failed"
    exit 1
fi

# Kit cell and macro models, the design, then the bench
list=${FILE_LIST:-$out/bench.f}
if [ -z "${FILE_LIST:-}" ]; then
    (cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]["files"]
models = [name for name in bench if name.startswith("tb/models/")]
print("\n".join(["tb/models/DFFASRHQNx1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"] + models
                + design["files"] + [name for name in bench if name not in models]))
') > "$list" || { echo "FAIL random start: design.json cannot be read"; echo "0 passed, 1 failed"; exit 1; }
fi

passed=0
failed=0
for seed in $seeds; do
    command=${SIMULATOR_RANDOM_START//\{files\}/$list}
    command=${command//\{top\}/csi_engine_tb}
    command=${command//\{seed\}/$seed}
    command=${command//\{args\}/+test=reset_min $* +period_ns=0.678168}
    log=$out/seed_$seed.log
    (cd "$root" && eval "$command") > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "PASS seed $seed"
        passed=$((passed + 1))
    else
        echo "FAIL seed $seed: exit $status, last line '$last' (log $log)"
        grep -m 3 -A 1 'ERROR' "$log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
