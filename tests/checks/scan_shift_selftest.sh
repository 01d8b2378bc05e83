#!/usr/bin/env bash
# The scan shift check must fail on a database with one chain cut and on one with a flop that never shifts.
# Usage: tests/checks/scan_shift_selftest.sh [DATABASE.odb]
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
design="${1:-$root/build/flow/results/asap7/wrp/base/6_final.odb}"
out="$root/build/scansim/selftest"
rm -rf "$out"
mkdir -p "$out"

selftest_fail() {
    echo "$*"
    echo "SCAN SHIFT SELFTEST FAIL"
    exit 1
}

# Cut chain: the trace must report exactly one broken chain.
WRP_SCAN_EDIT="$root/tests/cases/scan_broken/si_tied.tcl" \
    "$root/tests/checks/scan_shift.sh" "$design" "$out/si_tied" > "$out/si_tied.log" 2>&1
status=$?
sed 's/^/si_tied: /' "$out/si_tied.log"
grep -q "^scan_broken: SI of .* tied low" "$out/si_tied/write_netlist.log" \
    || selftest_fail "the SI edit was not applied"
[ "$status" -ne 0 ] && [ "$(tail -1 "$out/si_tied.log")" = "SCAN SHIFT FAIL" ] \
    || selftest_fail "the check passed a database with a cut chain"
[ "$(grep -c '^chain [0-9]*: broken' "$out/si_tied.log")" -eq 1 ] \
    || selftest_fail "the check did not name exactly one broken chain"

# Flop that never shifts: the trace passes and the simulation must fail on exactly one chain.
WRP_SCAN_EDIT="$root/tests/cases/scan_broken/se_tied.tcl" \
    "$root/tests/checks/scan_shift.sh" "$design" "$out/se_tied" > "$out/se_tied.log" 2>&1
status=$?
sed 's/^/se_tied: /' "$out/se_tied.log"
grep -q "^scan_broken: SE of .* tied low" "$out/se_tied/write_netlist.log" \
    || selftest_fail "the SE edit was not applied"
[ "$status" -ne 0 ] && [ "$(tail -1 "$out/se_tied.log")" = "SCAN SHIFT FAIL" ] \
    || selftest_fail "the check passed a database with a flop that never shifts"
[ "$(grep -c '^chain [0-9]*: FAIL' "$out/se_tied.log")" -eq 1 ] \
    && [ "$(grep -c '^chain [0-9]*: ok' "$out/se_tied.log")" -eq 15 ] \
    || selftest_fail "the simulation did not fail on exactly one chain"

echo "SCAN SHIFT SELFTEST PASS (the check failed on both broken databases as it must)"
