#!/bin/bash
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module latency_tb --Mdir "$build/obj" -o latency_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "LATENCY FAIL: build"; exit 1; }

"$build/obj/latency_tb" "$@" > "$build/run.log" 2>&1 || true
grep -E "cycles|^LATENCY|FIGURE" "$build/run.log"
grep -q "^LATENCY PASS" "$build/run.log"
