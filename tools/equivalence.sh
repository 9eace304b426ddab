#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# eqcheck proof of a layout netlist against the RTL
# ============================================================================

# Usage: equivalence.sh NETLIST STAGES WORK, with the design's files, clocks,
# resets and budget in the EQUIVALENCE_* variables that make exports

set -euo pipefail

netlist=$1
stages=$2
work=$3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"

libraries=()
for lib in $SS_LIB_FILES $MACRO_LIB_FILES; do
    libraries+=(--lib "$lib")
done
removed=()
for port in $EQUIVALENCE_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done

# Reference from the RTL, without the scan outputs
gatesyn ref --top "$DESIGN_TOP" "${libraries[@]}" "${removed[@]}" \
    --threads "$THREADS" --findings "$inputs/findings.txt" -o "$inputs/ref.v" \
    $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy of a netlist without the scan outputs, which become inner wires
strip_ports() {
python3 - "$1" "$2" $EQUIVALENCE_REMOVED_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", header)
    body, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port),
                          r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"equivalence: no output {port} in {source}")
header = re.sub(r",\s*\)\s*;$", ");", header)
open(target, "w").write(header + body)
EOF
}
strip_ports "$netlist" "$inputs/net.v" || exit 1

# EQUIVALENCE_GOLDEN names a netlist that takes the reference's place, for
# a layout netlist against its own synthesis. The reference run still gives
# the list of boxes.
hints="['in/stages']"
if [ -n "${EQUIVALENCE_GOLDEN:-}" ]; then
    strip_ports "$EQUIVALENCE_GOLDEN" "$inputs/ref.v" || exit 1
    hints="[]"
fi

cp -r "$stages" "$inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Both clocks are listed, so the rule on pulses is off: glitches and clock
# crossings are left to timing and sign-off. Scan is held off. Where the
# reference holds an x (its findings name x or undriven values), any value of the
# netlist passes there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
    golden_x=dont_care
fi
list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(list $SS_LIB_FILES $MACRO_LIB_FILES)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(list $EQUIVALENCE_CLOCKS)
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {$EQUIVALENCE_RESETS}
reset_cycles: $EQUIVALENCE_RESET_CYCLES
hints: $hints
budget_wall_s: $EQUIVALENCE_BUDGET_S
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: eqcheck exit $status"
exit $status
