#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output of wrp is unknown after reset.
# Usage: tests/checks/xcheck.sh [RTL_DIR] [BUILD_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${1:-$root/rtl}"
out="${2:-$root/build/xcheck}"
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog is not installed"; exit 1; }

files=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
sources=""
for file in $files; do
    sources="$sources $rtl/$file"
done

iverilog -g2012 -o "$out/xcheck.vvp" $sources "$root"/tb/models/*.v "$root/tb/wrp_xcheck_tb.v"
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep "XCHECK" "$out/xcheck.log" | head -20
last=$(grep "XCHECK" "$out/xcheck.log" | tail -1 || true)
[ "$last" = "XCHECK PASS" ]
