#!/usr/bin/env bash
# Tile-buffer read counts of bench runs on the RTL, with read_enable_monitor bound into wrp.
# Usage: tests/checks/read_enable.sh [BUILD_DIR] ["PLUSARGS" ...]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:-$root/build/read_enable}"
shift || true
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=workload +case=ref")
fi
mkdir -p "$out"
command -v verilator >/dev/null || { echo "READ_ENABLE FAIL verilator is not installed"; exit 1; }

sources=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")

# Build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module wrp_tb -o bench \
    -I"$root/tb" -I"$root/rtl" \
    "$root"/tb/models/*.v $sources "$root/tb/wrp_tb.sv" "$root/tests/checks/read_enable_monitor.sv" \
    > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# Runs
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    "$out/obj/bench" $plusargs > "$log" 2>&1 || true
    echo "== $plusargs"
    grep -E "^READ_ENABLE|^FIGURE|^BENCH" "$log" || true
    if ! grep -q "^BENCH PASS" "$log" || ! grep -q "^READ_ENABLE enable_mismatch 0$" "$log"; then
        echo "READ_ENABLE FAIL $plusargs, see $log"
        status=1
    fi

    # The address rule must keep exactly the reads of the word rule
    policy() {
        grep "^READ_ENABLE policy $1 " "$log" | sed -e 's/^READ_ENABLE policy [0-9]* //' -e 's/ (.*)$//'
    }
    if [ "$(policy 3)" != "$(policy 6)" ] || [ "$(policy 4)" != "$(policy 7)" ]; then
        echo "READ_ENABLE FAIL $plusargs: the address rule differs from the word rule"
        status=1
    fi

    # A one-frame run must match the model's count
    if [[ "$plusargs" == *"+test=workload"* ]]; then
        case_name=$(echo "$plusargs" | sed -n 's/.*+case=\([a-z]*\).*/\1/p')
        python3 "$root/model/read_enable.py" "$case_name" | grep "^READ_ENABLE" > "$out/$name.model"
        grep -E "^READ_ENABLE (s0_read_cycles|second_cycles|policy [0-5] )" "$log" > "$out/$name.rtl"
        if diff "$out/$name.model" "$out/$name.rtl" > "$out/$name.diff"; then
            echo "model/read_enable.py $case_name gives the same counts"
        else
            echo "READ_ENABLE FAIL $plusargs: the RTL and model counts differ, see $out/$name.diff"
            status=1
        fi
    fi
done
if [ $status -eq 0 ]; then
    echo "READ_ENABLE PASS"
fi
exit $status
