#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# compile with Icarus, which keeps X where Verilator would pick a value
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files tests/xcheck/sram_models.v tests/xcheck/xcheck_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }

# run and require the pass line
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log"
