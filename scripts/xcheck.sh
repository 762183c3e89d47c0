#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
design=${2:-design.json}
mkdir -p "$out"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# compile with Icarus, which keeps X where Verilator would pick a value
# Icarus skips the concurrent assertions that release 1.1's RTL holds, since it cannot run them. The
# bench checks them.
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s xcheck_tb $files tests/xcheck/sram_models.v tests/xcheck/xcheck_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }

# run and require the pass line
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log"
