#!/bin/bash
# ============================================================================
# xcheck.sh
# Four-state run with no unknown control output after reset
# ============================================================================
#
# SIMULATOR is the four-state simulator's command template with the fields
# {files}, {top}, {seed} and {args}, taken from the tool settings when it is
# not in the environment. FILE_LIST replaces the bench's file list, and any
# arguments are passed to the bench as plusargs.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/tb/xcheck}
mkdir -p "$out"

if [ -z "${SIMULATOR:-}" ]; then
    SIMULATOR=$(printf 'print-simulator:\n\t@echo '"'"'$(SIMULATOR)'"'"'\n' \
        | make -s -C "$root" -f tools/tools.mk -f - print-simulator 2>/dev/null)
fi
if [ -z "$SIMULATOR" ]; then
    echo "FAIL xcheck: no SIMULATOR in the environment or the tool settings"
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
') > "$list" || { echo "FAIL xcheck: design.json cannot be read"; echo "0 passed, 1 failed"; exit 1; }
fi

command=${SIMULATOR//\{files\}/$list}
command=${command//\{top\}/csi_engine_tb}
command=${command//\{seed\}/1}
command=${command//\{args\}/+test=xcheck $* +period_ns=0.678168}
log=$out/xcheck.log
(cd "$root" && eval "$command") > "$log" 2>&1
status=$?

last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
unknown=$(grep -c 'unknown value' "$log")
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
    echo "PASS xcheck"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "FAIL xcheck: exit $status, $unknown unknown-value errors, last line '$last' (log $log)"
grep -m 5 '^ERROR' "$log"
echo "0 passed, 1 failed"
exit 1
