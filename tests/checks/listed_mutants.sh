#!/usr/bin/env bash
# Listed one-line mutants of the plane edge clamps and of the commit's wait during a copy, each of
# which some run of the bench must catch.
# Usage: tests/checks/listed_mutants.sh [MUTATION_LIST] [BUILD_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
list="${1:-}"
out="${2:-$root/build/listed_mutants}"
command -v verilator >/dev/null || { echo "LISTED MUTANTS FAIL verilator is not installed"; exit 1; }
command -v python3 >/dev/null || { echo "LISTED MUTANTS FAIL python3 is not installed"; exit 1; }

# Every run of design.json's bench, in its order
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['bench']['plusargs']))")
[ "${#runs[@]}" -gt 0 ] || { echo "LISTED MUTANTS FAIL design.json lists no bench run"; exit 1; }
run_seconds=120

# One mutant a line: name, file in rtl/, and a sed substitution that must change exactly one line
default_mutations() {
    cat <<'EOF'
plane_h2_plus    wrp_tile_sched.v   s/plane_h2 = cfg_plane_h\[35:24\] - 12'd1;/plane_h2 = cfg_plane_h[35:24] + 12'd1;/
plane_w2_plus    wrp_tile_sched.v   s/plane_w2 = cfg_plane_w\[35:24\] - 12'd1;/plane_w2 = cfg_plane_w[35:24] + 12'd1;/
plane_h1_plus    wrp_tile_sched.v   s/plane_h1 = cfg_plane_h\[23:12\] - 12'd1;/plane_h1 = cfg_plane_h[23:12] + 12'd1;/
plane_w1_plus    wrp_tile_sched.v   s/plane_w1 = cfg_plane_w\[23:12\] - 12'd1;/plane_w1 = cfg_plane_w[23:12] + 12'd1;/
plane_h0_plus    wrp_tile_sched.v   s/plane_h0 = cfg_plane_h\[11:0\] - 12'd1;/plane_h0 = cfg_plane_h[11:0] + 12'd1;/
plane_w0_plus    wrp_tile_sched.v   s/plane_w0 = cfg_plane_w\[11:0\] - 12'd1;/plane_w0 = cfg_plane_w[11:0] + 12'd1;/
copy_busy_and    wrp_config_sync.v  s/assign copy_busy = copy_req_sync | copy_ack_reg;/assign copy_busy = copy_req_sync \& copy_ack_reg;/
copy_busy_ack    wrp_config_sync.v  s/assign copy_busy = copy_req_sync | copy_ack_reg;/assign copy_busy = copy_ack_reg;/
commit_no_wait   wrp_ahb_slave.v    s/wire commit = commit_write \& ~copy_busy \& ahb_hresetn;/wire commit = commit_write \& ahb_hresetn;/
EOF
}

if [ -n "$list" ]; then
    [ -f "$list" ] || { echo "LISTED MUTANTS FAIL no mutation list $list"; exit 1; }
    mutations=$(grep -v -e '^#' -e '^[[:space:]]*$' "$list" || true)
else
    mutations=$(default_mutations)
fi
[ -n "$mutations" ] || { echo "LISTED MUTANTS FAIL the mutation list is empty"; exit 1; }

files=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
rm -rf "$out"
mkdir -p "$out"

# Mutated copies, all made before any build
names=()
while read -r name file expression; do
    [ -f "$root/rtl/$file" ] || { echo "LISTED MUTANTS FAIL $name: no file rtl/$file"; exit 1; }
    mkdir -p "$out/$name/rtl"
    cp "$root"/rtl/*.v "$out/$name/rtl/"
    sed -e "$expression" "$root/rtl/$file" > "$out/$name/rtl/$file" \
        || { echo "LISTED MUTANTS FAIL $name: sed cannot apply '$expression'"; exit 1; }
    changed=$(diff "$root/rtl/$file" "$out/$name/rtl/$file" | grep -c '^<' || true)
    if [ "$changed" -ne 1 ]; then
        echo "LISTED MUTANTS FAIL $name: '$expression' changes $changed lines of rtl/$file, not one"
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
        "$root"/tb/models/*.v $sources "$root/tb/wrp_tb.sv" > "$dir/build.log" 2>&1 \
        && [ -x "$dir/obj/bench" ]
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

# Builds two at a time, each on four threads
build_all() {
    local dir
    local pids=()
    local status=0
    for dir in "$@"; do
        build "$out/$dir" &
        pids+=($!)
        if [ "${#pids[@]}" -eq 2 ]; then
            wait "${pids[0]}" || status=1
            wait "${pids[1]}" || status=1
            pids=()
        fi
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    return $status
}
build_all unmutated "${names[@]}" || true
for dir in unmutated "${names[@]}"; do
    [ -x "$out/$dir/obj/bench" ] || { echo "LISTED MUTANTS FAIL $dir does not build, see $out/$dir/build.log"; exit 1; }
done

# The bench must pass on the unmutated copy
failed=$(first_failure "$out/unmutated")
if [ -n "$failed" ]; then
    echo "LISTED MUTANTS FAIL the unmutated design fails $failed, see $out/unmutated"
    exit 1
fi
echo "unmutated: all ${#runs[@]} runs pass"

# Every mutant must fail some run
survivors=0
for name in "${names[@]}"; do
    failed=$(first_failure "$out/$name")
    if [ -n "$failed" ]; then
        echo "$name: caught by $failed ($(grep -h -m1 -E '^BENCH FAIL' "$out/$name"/*.log || echo 'no verdict, hang or crash'))"
    else
        echo "$name: SURVIVED every run"
        survivors=$((survivors + 1))
    fi
done

if [ "$survivors" -ne 0 ]; then
    echo "LISTED MUTANTS FAIL $survivors of ${#names[@]} mutants survived"
    exit 1
fi
echo "LISTED MUTANTS PASS (${#names[@]} of ${#names[@]} caught)"
