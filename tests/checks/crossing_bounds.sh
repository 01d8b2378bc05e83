#!/usr/bin/env bash
# Commits around the end of an AHB reset, with the clock domain crossings at their bounds.
# Usage: tests/checks/crossing_bounds.sh [RTL_DIR] [BUILD_DIR]
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${1:-$root/rtl}"
out="${2:-$root/build/crossing_bounds}"
model="$root/tests/checks/crossing_bounds.sv"
runs=("+test=reset_commit +case=small +seed=11" "+test=reset_commit +case=negx +seed=12")
run_seconds=60

check_fail() {
    echo "CROSSING BOUNDS FAIL $*"
    exit 1
}

command -v verilator >/dev/null || check_fail "verilator is not installed"
command -v timeout >/dev/null || check_fail "timeout is not installed"
command -v python3 >/dev/null || check_fail "python3 is not installed"
[ -f "$model" ] || check_fail "no delay model $model"
[ -d "$rtl" ] || check_fail "no RTL folder $rtl"

files=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))") \
    || check_fail "cannot read the RTL file list of design.json"
sources=""
for file in $files; do
    [ -f "$rtl/$file" ] || check_fail "no file $rtl/$file"
    sources="$sources $rtl/$file"
done
rm -rf "$out"
mkdir -p "$out"

# Same build as the stall mutants, with the delay model bound into wrp_config_sync
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module wrp_tb -o bench -I"$rtl" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$root"/tb/models/*.v $sources "$root/tb/wrp_tb.sv" "$model" > "$out/build.log" 2>&1 \
    || check_fail "the bench does not build, see $out/build.log"
[ -x "$out/obj/bench" ] || check_fail "the build left no bench, see $out/build.log"

failed=0
for plusargs in "${runs[@]}"; do
    log="$out/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log"
    # shellcheck disable=SC2086
    (cd "$root" && timeout "$run_seconds" "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.0) > "$log" 2>&1
    status=$?
    grep -E '^reset_commit: ' "$log" | sed "s/^/$(echo "$plusargs" | cut -d' ' -f2-): /"
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if ! grep -q "^crossing bounds: late copies in wrp_tb.dut.u_cfg_sync" "$log"; then
        # Without the model every crossing is at zero delay and the run proves little
        echo "$plusargs: the delay model did not run in wrp_config_sync, see $log"
        failed=$((failed + 1))
    elif [ "$status" -eq 124 ]; then
        echo "$plusargs: timed out after $run_seconds s, see $log"
        failed=$((failed + 1))
    elif [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
        echo "$plusargs: ${verdict:-no verdict, exit status $status}, see $log"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ]; then
        echo "$plusargs: exit status $status after BENCH PASS, see $log"
        failed=$((failed + 1))
    elif ! grep -q -E '^reset_commit: [1-9][0-9]* cases, .*, 0 lost$' "$log"; then
        echo "$plusargs: BENCH PASS without the sweep's summary, see $log"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ] || check_fail "$failed of ${#runs[@]} runs of reset_commit on $rtl"
echo "CROSSING BOUNDS PASS (${#runs[@]} runs of reset_commit)"
