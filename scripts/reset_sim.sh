#!/usr/bin/env bash
# four-state reset simulation of fei_top with Icarus
#   scripts/reset_sim.sh [RTL_FOLDER]      (default rtl, or $RTL_DIR)
set -uo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-${RTL_DIR:-rtl}}
out=${SIM_BUILD:-build/sim}/reset
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/reset_sim_tb.sv
memory=tb/models/fakeram_256x64.v

fail() {
    echo "reset-sim: $1"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$cells" "$bench" "$memory" "$rtl_dir/fei_top.sv"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot create $out"

# packages first, since Icarus reads the files in order
sources=$(ls "$rtl_dir"/*_pkg.sv 2>/dev/null; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')

start=$SECONDS
# shellcheck disable=SC2086
if ! iverilog -g2012 -s reset_sim_tb -o "$out/reset_sim.vvp" "$bench" $sources "$memory" "$cells" \
    >"$out/compile.log" 2>&1; then
    grep -i error "$out/compile.log" | head -20
    fail "compile failed, see $out/compile.log"
fi
echo "reset-sim: compiled $rtl_dir in $((SECONDS - start)) s, $(iverilog -V 2>/dev/null | head -1)"

start=$SECONDS
timeout 120 vvp -n "$out/reset_sim.vvp" >"$out/sim.log" 2>&1
status=$?
grep '^reset-sim' "$out/sim.log"
echo "reset-sim: simulated in $((SECONDS - start)) s"

[ "$status" -eq 124 ] && fail "time-out after 120 s"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $out/sim.log"
summary=$(grep -E '^reset-sim: [0-9]+ checks, [0-9]+ failures$' "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended before its summary, see $out/sim.log"
read -r checks failures <<<"$(echo "$summary" | sed -E 's/^reset-sim: ([0-9]+) checks, ([0-9]+) failures$/\1 \2/')"
[ "$checks" -gt 0 ] || fail "no checks ran"
[ "$failures" -eq 0 ] || exit 1
exit 0
