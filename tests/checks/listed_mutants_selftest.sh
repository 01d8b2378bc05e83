#!/usr/bin/env bash
# The listed mutant check must fail on a mutation that matches no line and on one that the bench cannot see.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/listed_mutants_selftest"
rm -rf "$out"
mkdir -p "$out"

selftest_fail() {
    echo "$*"
    echo "LISTED MUTANTS SELFTEST FAIL"
    exit 1
}

# Pattern that matches nothing
cat > "$out/no_match.txt" <<'EOF'
no_match  wrp_config_sync.v  s/assign copy_busy = copy_req_sync ^ copy_ack_reg;/assign copy_busy = 1'b0;/
EOF
"$root/tests/checks/listed_mutants.sh" "$out/no_match.txt" "$out/no_match" > "$out/no_match.log" 2>&1
status=$?
sed 's/^/no_match: /' "$out/no_match.log"
[ "$status" -ne 0 ] && grep -q "^LISTED MUTANTS FAIL no_match: .* changes 0 lines" "$out/no_match.log" \
    || selftest_fail "the check passed a mutation that changes nothing"

# Equivalent mutant: the two terms of the OR swapped, which no output can show
cat > "$out/equivalent.txt" <<'EOF'
equivalent  wrp_config_sync.v  s/assign copy_busy = copy_req_sync | copy_ack_reg;/assign copy_busy = copy_ack_reg | copy_req_sync;/
EOF
"$root/tests/checks/listed_mutants.sh" "$out/equivalent.txt" "$out/equivalent" > "$out/equivalent.log" 2>&1
status=$?
sed 's/^/equivalent: /' "$out/equivalent.log"
[ "$status" -ne 0 ] && [ "$(tail -1 "$out/equivalent.log")" = "LISTED MUTANTS FAIL 1 of 1 mutants survived" ] \
    || selftest_fail "the check passed a mutant that survives"

echo "LISTED MUTANTS SELFTEST PASS (the check failed on both bad inputs as it must)"
