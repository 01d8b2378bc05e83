#!/usr/bin/env bash
# The stall mutant check must fail on a mutation that matches no line and on one that the bench cannot see.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/stall_mutants_selftest"
rm -rf "$out"
mkdir -p "$out"

selftest_fail() {
    echo "$*"
    echo "STALL MUTANTS SELFTEST FAIL"
    exit 1
}

# Pattern that matches nothing
cat > "$out/no_match.txt" <<'EOF'
no_match  wrp_frame_ctrl.v  s/stream_stall_flag <= 1'bx;/stream_stall_flag <= 1'b0;/
EOF
"$root/tests/checks/stall_mutants.sh" "$out/no_match.txt" "$out/no_match" > "$out/no_match.log" 2>&1
status=$?
sed 's/^/no_match: /' "$out/no_match.log"
[ "$status" -ne 0 ] && grep -q "^STALL MUTANTS FAIL no_match: .* changes 0 lines" "$out/no_match.log" \
    || selftest_fail "the check passed a mutation that changes nothing"

# Equivalent mutant: take already clears the flag ahead of the set, so the bench cannot catch it
cat > "$out/equivalent.txt" <<'EOF'
equivalent  wrp_frame_ctrl.v  s/if (stream_valid && !stream_ready) begin/if (stream_valid \&\& !stream_ready \&\& !take) begin/
EOF
"$root/tests/checks/stall_mutants.sh" "$out/equivalent.txt" "$out/equivalent" > "$out/equivalent.log" 2>&1
status=$?
sed 's/^/equivalent: /' "$out/equivalent.log"
[ "$status" -ne 0 ] && [ "$(tail -1 "$out/equivalent.log")" = "STALL MUTANTS FAIL 1 of 1 mutants survived" ] \
    || selftest_fail "the check passed a mutant that survives"

echo "STALL MUTANTS SELFTEST PASS (the check failed on both bad inputs as it must)"
