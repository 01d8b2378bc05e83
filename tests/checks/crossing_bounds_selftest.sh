#!/usr/bin/env bash
# The crossing bounds check must fail on wrp_config_sync of release 1.2.1, which loses a commit.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
bad="$root/tests/cases/crossing_bad/wrp_config_sync.v"
out="$root/build/crossing_bounds_selftest"
rm -rf "$out"
mkdir -p "$out/rtl"

selftest_fail() {
    echo "$*"
    echo "CROSSING BOUNDS SELFTEST FAIL"
    exit 1
}

[ -f "$bad" ] || selftest_fail "no bad input $bad"
cp "$root"/rtl/*.v "$out/rtl/"
cp "$bad" "$out/rtl/wrp_config_sync.v"
cmp -s "$root/rtl/wrp_config_sync.v" "$out/rtl/wrp_config_sync.v" && selftest_fail "the bad input is the RTL itself"

"$root/tests/checks/crossing_bounds.sh" "$out/rtl" "$out/check" > "$out/selftest.log" 2>&1
status=$?
sed 's/^/bad input: /' "$out/selftest.log"
[ "$status" -ne 0 ] || selftest_fail "the check passed wrp_config_sync of release 1.2.1"
tail -1 "$out/selftest.log" | grep -q "^CROSSING BOUNDS FAIL [0-9]* of [0-9]* runs of reset_commit on $out/rtl$" \
    || selftest_fail "the check failed, but not on the runs"

# Every run must fail on lost commits and on nothing else
runs=$(find "$out/check" -name 'test-reset_commit*.log' | wc -l)
lost_runs=$(grep -l -E '^BENCH FAIL reset_commit: [0-9]+ of [0-9]+ commits lost' "$out"/check/test-reset_commit*.log 2>/dev/null | wc -l)
[ "$runs" -gt 0 ] && [ "$lost_runs" -eq "$runs" ] \
    || selftest_fail "$lost_runs of $runs runs failed on a lost commit"
echo "CROSSING BOUNDS SELFTEST PASS (the check failed on the bad input with lost commits, as it must)"
