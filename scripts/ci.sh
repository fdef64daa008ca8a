#!/usr/bin/env bash
# the checks of every landing; each step's log is kept under build/ci
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-8}"
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 30 "$logs/$name.log"
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 on FAIL and ERROR
signoff_step() {
    local name="$1"
    shift
    step "$name" signoff run "$@" -j "$threads"
}

step model python3 -m pytest -q tests/test_model.py

signoff_step tile_function signoff/fei_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile_function
signoff_step top_function signoff/fei_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function

step tile_flow make ci-flow NUM_THREADS="$threads"
signoff_step tile_early signoff/fei_tile.toml --early build/fei_tile/place.odb --out build/signoff/ci_tile_early

step tile_views make tile-views NUM_THREADS="$threads"
step top_synth make top-synth NUM_THREADS="$threads"
signoff_step top_early signoff/fei_top.toml --early build/fei_top/synth.v --out build/signoff/ci_top_early

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
