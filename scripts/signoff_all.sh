#!/usr/bin/env bash
# every level from the sources to GDS, then the sign-off command on each,
# tile first, and the project's own checks; each step's log is kept under
# build/signoff_all, and any failure fails the whole after every step has run
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-8}"
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
failed=0

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "signoff_all: $name passed ($((SECONDS - start)) s)"
    else
        echo "signoff_all: $name failed ($((SECONDS - start)) s), see $logs/$name.log"
        tail -n 5 "$logs/$name.log"
        failed=$((failed + 1))
    fi
}

# the flow stops at the first stage that fails, and the later steps then
# fail on missing files, which is what they report
step tile_flow make tile-final tile-views NUM_THREADS="$threads"
step tile_signoff signoff run signoff/fei_tile.toml -j "$threads" --out build/signoff/fei_tile
step top_flow make top-final NUM_THREADS="$threads"
step top_signoff signoff run signoff/fei_top.toml -j "$threads" --out build/signoff/fei_top
step reset_sim make reset-sim
step scan_sim make scan-sim
step flat_timing make flat-timing
step measure make measure

echo "signoff_all: $failed steps failed"
[ "$failed" -eq 0 ]
