#!/usr/bin/env bash
# The four-state check must fail on an RTL copy whose stream valid has lost its reset.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
bad="$root/build/xcheck/bad"
rm -rf "$bad"
mkdir -p "$bad/rtl"
cp "$root"/rtl/*.v "$bad/rtl/"
sed -f "$root/tests/cases/xcheck/lost_reset.sed" "$root/rtl/wrp_packer.v" > "$bad/rtl/wrp_packer.v"
if cmp -s "$root/rtl/wrp_packer.v" "$bad/rtl/wrp_packer.v"; then
    echo "XCHECK SELFTEST FAIL the bad input changed nothing"
    exit 1
fi
if "$root/tests/checks/xcheck.sh" "$bad/rtl" "$bad" > "$bad/selftest.log" 2>&1; then
    echo "XCHECK SELFTEST FAIL the check passed a design without the stream valid reset"
    exit 1
fi
echo "XCHECK SELFTEST PASS (the check failed on the bad input as it must)"
