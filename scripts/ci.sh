#!/usr/bin/env bash
# the checks of every landing, in three lanes that run side by side; each
# step's log is kept under build/ci
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# one step: its log, and a line in the lane's result file
step() {
    local lane="$1"
    local name="$2"
    shift 2
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "passed $name $((SECONDS - start))" >>"$logs/$lane.result"
    else
        echo "failed $name $((SECONDS - start))" >>"$logs/$lane.result"
        return 1
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 on FAIL and ERROR
function_lane() {
    local level="$1"
    local cores="$2"
    step "$level" "${level}_function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
        -j "$cores" --out "build/signoff/ci_${level}_function"
}

flow_lane() {
    step flow model /usr/bin/python3 -m pytest -q tests/test_model.py tests/test_measure.py tests/test_views_arcs.py tests/test_line_ends.py tests/test_merge_spef.py tests/test_boundary_agreement.py || return 1
    step flow reset_sim make reset-sim || return 1
    step flow tile_flow make ci-flow NUM_THREADS=4 || return 1
    step flow tile_early signoff run signoff/fei_tile.toml --early build/fei_tile/place.odb \
        -j 4 --out build/signoff/ci_tile_early || return 1
    step flow tile_views make tile-views TILE_VIEW_STAGE=place NUM_THREADS=4 || return 1
    step flow top_synth make top-synth NUM_THREADS=4 || return 1
    step flow top_pins make top-pins NUM_THREADS=4 || return 1
    step flow shape_widths make check-widths WIDTH_STAGE=pins || return 1
    step flow top_early signoff run signoff/fei_top.toml --early build/fei_top/synth.v \
        -j 4 --out build/signoff/ci_top_early
}

function_lane fei_tile 5 &
function_lane fei_top 5 &
flow_lane &
wait

passed=0
failed=0
for result in "$logs"/*.result; do
    while read -r verdict name seconds; do
        echo "ci: $name $verdict ($seconds s)"
        if [ "$verdict" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "ci: last lines of $logs/$name.log:"
            tail -n 30 "$logs/$name.log"
        fi
    done <"$result"
done

# a lane that stopped early leaves its later steps unrun, which is a failure
expected=11
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: $((expected - passed - failed)) steps did not run"
    failed=$((failed + expected - passed - failed))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
