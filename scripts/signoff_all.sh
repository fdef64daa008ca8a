#!/usr/bin/env bash
# every level from the sources to GDS, then the sign-off command on each,
# tile first, and the project's own checks; each step's log is kept under
# build/signoff_all, and any failure fails the whole after every step has run
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-8}"
# the tile's sign-off runs beside the top's flow with these jobs
side_jobs="${SIDE_JOBS:-4}"
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv, for a
# build whose figures are to be committed as the record
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "signoff_all: $name passed ($((SECONDS - start)) s)"
    else
        echo "signoff_all: $name failed ($((SECONDS - start)) s), see $logs/$name.log"
        tail -n 5 "$logs/$name.log"
        echo "$name" >>"$logs/failed"
    fi
}

# the flow stops at the first stage that fails, and the later steps then
# fail on missing files, which is what they report
step tile_flow make tile-final tile-views NUM_THREADS="$threads"
# the top's flow needs only the tile's views, so the tile's sign-off runs
# beside it
step tile_signoff signoff run signoff/fei_tile.toml -j "$side_jobs" "${record[@]}" --out build/signoff/fei_tile &
side=$!
step top_flow make top-final NUM_THREADS="$threads"
wait "$side"
# the simulations, flat timing, views and pin orders read only the final
# databases, so they run beside the top's sign-off; the measurements read
# both sign-off reports
# These run in three lines beside it, each line on its own cores: the
# sign-off on $threads, flat timing and the insertion delays on $side_jobs
# threads, the simulations and the views on one each.
step top_signoff signoff run signoff/fei_top.toml -j "$threads" "${record[@]}" --out build/signoff/fei_top &
sides=($!)
(
    step flat_timing make flat-timing NUM_THREADS="$side_jobs"
    step boundary_agreement make boundary-agreement NUM_THREADS="$side_jobs"
    step insertion make insertion NUM_THREADS="$side_jobs"
) &
sides+=($!)
(
    step reset_sim make reset-sim
    step scan_sim make scan-sim
) &
sides+=($!)
step views make views NUM_THREADS=1
step pin_order_check make pin-order-check
step shape_widths make check-widths
step line_ends make check-line-ends
wait "${sides[@]}"
step measure make measure

failed=0
if [ -f "$logs/failed" ]; then
    failed=$(wc -l <"$logs/failed")
fi
echo "signoff_all: $failed steps failed"
[ "$failed" -eq 0 ]
