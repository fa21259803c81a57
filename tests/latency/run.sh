#!/bin/bash
set -eu

# NETLIST=path runs the bench on a gate-level netlist of the flow (6_final.v) instead of the RTL
netlist=${NETLIST:+$(realpath "$NETLIST")}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "LATENCY FAIL: missing $netlist"; exit 1; }
  design=("$netlist")
  defines=(-DNETLIST)
  echo "simulating $netlist"
else
  read -r -a design <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
  defines=()
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --top-module latency_tb --Mdir "$build/obj" -o latency_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${design[@]}" tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "LATENCY FAIL: build"; exit 1; }

"$build/obj/latency_tb" "$@" > "$build/run.log" 2>&1 || true
grep -E "cycles|^LATENCY|FIGURE" "$build/run.log"
grep -q "^LATENCY PASS" "$build/run.log"
