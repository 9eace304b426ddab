#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Runs the engine unit testbenches at 16 and 8 lanes
# ============================================================================

set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/rtl_engine}
CASES=$OUT/cases

# Verilator runs the benches unless SIMULATOR holds a command template for
# the project simulator, with the fields {files}, {top}, {lanes}, {seed} and
# {args}. The template is kept with the other tool command lines.
SIMULATOR=${SIMULATOR:-}
THREADS=${THREADS:-4}

passed=0
failed=0

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

mkdir -p "$OUT"
python3 "$HERE/engine_vectors.py" --out "$CASES" > "$OUT/vectors.log" || {
    echo "run_tests: vector generation failed, see $OUT/vectors.log"
    exit 1
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

files_of() {
    case $1 in
        engine_tb)           echo "report_sequencer broadcast_tree beam_lane beam_select coef_collect" ;;
        beam_lane_tb)        echo "beam_lane" ;;
        beam_select_tb)      echo "beam_select" ;;
        coef_collect_tb)     echo "coef_collect" ;;
        broadcast_tree_tb)   echo "broadcast_tree" ;;
        report_sequencer_tb) echo "report_sequencer" ;;
    esac
}

file_list() {
    local bench=$1 list=$OUT/$1.f
    : > "$list"
    for unit in $(files_of "$bench"); do
        echo "$ROOT/rtl/$unit.sv" >> "$list"
    done
    echo "$HERE/$bench.sv" >> "$list"
    echo "$list"
}

build() {
    local bench=$1 lanes=$2 folder=$OUT/verilator/${1}_$2
    [ -n "$SIMULATOR" ] && return 0
    mkdir -p "$OUT/verilator"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" \
        --top "$bench" -GLANES="$lanes" -Mdir "$folder" -o "$bench" -f "$(file_list "$bench")" \
        > "$folder.log" 2>&1 || {
        echo "run_tests: $bench at $lanes lanes does not build, see $folder.log"
        failed=$((failed + 1))
        return 1
    }
}

# run EXPECT BENCH LANES SEED ARGS..., EXPECT is pass or fail
run() {
    local expect=$1 bench=$2 lanes=$3 seed=$4
    shift 4
    local name="$bench LANES=$lanes $*"
    local log=$OUT/last_run.log
    local command status
    if [ -n "$SIMULATOR" ]; then
        command=${SIMULATOR//\{files\}/$(file_list "$bench")}
        command=${command//\{top\}/$bench}
        command=${command//\{lanes\}/$lanes}
        command=${command//\{seed\}/$seed}
        command=${command//\{args\}/$*}
        eval "$command" > "$log" 2>&1
    else
        "$OUT/verilator/${bench}_$lanes/$bench" +verilator+seed+"$seed" "$@" > "$log" 2>&1
    fi
    status=$?
    if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "PASS" "$log"; then
        passed=$((passed + 1))
    elif [ "$expect" = fail ] && { [ $status -ne 0 ] || ! grep -q "PASS" "$log"; }; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAILED: $name (expected $expect)"
        grep -v "^ " "$log" | head -5
    fi
}

ENGINE_CASES="channel_l4 channel_l3 channel_l2 uniform_l4 full_scale_l4 full_scale_low symmetric_l3
              zero_l4 no_cov_l3 no_eig_l4 no_both_l2"
SELECT_CASES=$(cd "$CASES" && ls -d select_* | tr '\n' ' ')
COLLECT_CASES=$(cd "$CASES" && ls -d collect_* | tr '\n' ' ')

for lanes in 16 8; do
    for bench in engine_tb beam_lane_tb beam_select_tb coef_collect_tb broadcast_tree_tb report_sequencer_tb; do
        build "$bench" "$lanes" || continue
        case $bench in
            engine_tb)
                seed=1
                for name in $ENGINE_CASES; do
                    run pass engine_tb "$lanes" $seed +case="$CASES/$name" +next="$CASES/channel_l3"
                    seed=$((seed + 1))
                done
                run pass engine_tb "$lanes" 20 +case="$CASES/channel_l2" +next="$CASES/no_cov_l3" +abort=$((1500 * 16 / lanes))
                run pass engine_tb "$lanes" 21 +case="$CASES/uniform_l4" +next="$CASES/no_eig_l4" +abort=$((2300 * 16 / lanes))
                ;;
            beam_lane_tb)
                for name in $ENGINE_CASES; do
                    run pass beam_lane_tb "$lanes" 3 +case="$CASES/$name"
                done
                ;;
            beam_select_tb)
                for name in $SELECT_CASES symmetric_l3 zero_l4 channel_l4; do
                    run pass beam_select_tb "$lanes" 4 +case="$CASES/$name" +next="$CASES/select_ties_3"
                done
                ;;
            coef_collect_tb)
                for name in $COLLECT_CASES channel_l4 channel_l3 channel_l2 full_scale_l4; do
                    run pass coef_collect_tb "$lanes" 5 +case="$CASES/$name" +next="$CASES/collect_round_1"
                done
                ;;
            broadcast_tree_tb)
                for seed in 1 2 3; do
                    run pass broadcast_tree_tb "$lanes" $seed
                done
                ;;
            report_sequencer_tb)
                run pass report_sequencer_tb "$lanes" 1
                # A quantizer later than the frame must trip the check
                run fail report_sequencer_tb "$lanes" 1 +quant=150
                ;;
        esac
    done
done

echo "engine unit tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
