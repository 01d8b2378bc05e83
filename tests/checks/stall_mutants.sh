#!/usr/bin/env bash
# Mutants of CORE_STATUS.STREAM_STALL, each of which the bench must catch.
# Usage: tests/checks/stall_mutants.sh [MUTATION_LIST] [BUILD_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
list="${1:-}"
out="${2:-$root/build/stall_mutants}"
command -v verilator >/dev/null || { echo "STALL MUTANTS FAIL verilator is not installed"; exit 1; }

runs=("+test=workload +case=ref" "+test=backpressure +case=ref +seed=3")
run_seconds=120

# One mutant a line: name, file in rtl/, and a sed substitution that must change exactly one line
default_mutations() {
    cat <<'EOF'
never_set        wrp_frame_ctrl.v  s/stream_stall_flag <= 1'b1;/stream_stall_flag <= 1'b0;/
kept_at_take     wrp_frame_ctrl.v  s/stream_stall_flag <= 1'b0;/stream_stall_flag <= stream_stall_flag \& core_rst_n;/
kept_at_reset    wrp_frame_ctrl.v  s/stream_stall_flag <= 1'b0;/stream_stall_flag <= stream_stall_flag \& ~take;/
ready_inverted   wrp_frame_ctrl.v  s/stream_valid && !stream_ready/stream_valid \&\& stream_ready/
valid_alone      wrp_frame_ctrl.v  s/stream_valid && !stream_ready/stream_valid/
level_not_flag   wrp_frame_ctrl.v  s/{stream_stall_flag, config_valid,/{stream_valid \& ~stream_ready, config_valid,/
read_as_zero     wrp_ahb_slave.v   s/{25'd0, core_status_sync}/{25'd0, 1'b0, core_status_sync[5:0]}/
EOF
}

if [ -n "$list" ]; then
    [ -f "$list" ] || { echo "STALL MUTANTS FAIL no mutation list $list"; exit 1; }
    mutations=$(grep -v -e '^#' -e '^[[:space:]]*$' "$list" || true)
else
    mutations=$(default_mutations)
fi
[ -n "$mutations" ] || { echo "STALL MUTANTS FAIL the mutation list is empty"; exit 1; }

files=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
rm -rf "$out"
mkdir -p "$out"

# Mutated copies, all made before any build
names=()
while read -r name file expression; do
    [ -f "$root/rtl/$file" ] || { echo "STALL MUTANTS FAIL $name: no file rtl/$file"; exit 1; }
    mkdir -p "$out/$name/rtl"
    cp "$root"/rtl/*.v "$out/$name/rtl/"
    sed -e "$expression" "$root/rtl/$file" > "$out/$name/rtl/$file" \
        || { echo "STALL MUTANTS FAIL $name: sed cannot apply '$expression'"; exit 1; }
    changed=$(diff "$root/rtl/$file" "$out/$name/rtl/$file" | grep -c '^<' || true)
    if [ "$changed" -ne 1 ]; then
        echo "STALL MUTANTS FAIL $name: '$expression' changes $changed lines of rtl/$file, not one"
        exit 1
    fi
    names+=("$name")
done <<< "$mutations"
mkdir -p "$out/unmutated/rtl"
cp "$root"/rtl/*.v "$out/unmutated/rtl/"

build() {
    local dir="$1"
    local sources=""
    for file in $files; do
        sources="$sources $dir/rtl/$file"
    done
    # Random initial values, as in the sign-off build of the bench
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique \
        --Mdir "$dir/obj" --top-module wrp_tb -o bench -I"$dir/rtl" -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "$root"/tb/models/*.v $sources "$root/tb/wrp_tb.sv" > "$dir/build.log" 2>&1
}

# Prints the first run that does not pass, or nothing
first_failure() {
    local dir="$1"
    local plusargs
    local log
    for plusargs in "${runs[@]}"; do
        log="$dir/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log"
        # shellcheck disable=SC2086
        (cd "$root" && timeout "$run_seconds" "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.0) > "$log" 2>&1 || true
        if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
            echo "$plusargs"
            return
        fi
    done
}

# The bench must pass on the unmutated copy
build "$out/unmutated" || { echo "STALL MUTANTS FAIL the unmutated copy does not build, see $out/unmutated/build.log"; exit 1; }
failed=$(first_failure "$out/unmutated")
if [ -n "$failed" ]; then
    echo "STALL MUTANTS FAIL the unmutated design fails $failed, see $out/unmutated"
    exit 1
fi
echo "unmutated: every run passes"

# Every mutant must fail some run
survivors=0
for name in "${names[@]}"; do
    build "$out/$name" || { echo "STALL MUTANTS FAIL $name does not build, see $out/$name/build.log"; exit 1; }
    failed=$(first_failure "$out/$name")
    if [ -n "$failed" ]; then
        echo "$name: caught by $failed ($(grep -h -m1 -E '^BENCH FAIL' "$out/$name"/*.log || echo 'no verdict, hang or crash'))"
    else
        echo "$name: SURVIVED every run"
        survivors=$((survivors + 1))
    fi
done

if [ "$survivors" -ne 0 ]; then
    echo "STALL MUTANTS FAIL $survivors of ${#names[@]} mutants survived"
    exit 1
fi
echo "STALL MUTANTS PASS (${#names[@]} of ${#names[@]} caught)"
