#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/late_copy}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module late_copy_tb --Mdir "$build/obj" -o late_copy_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
  tb/ddq_tb_pkg.sv tb/ddq_cfg_master.sv tests/late_copy/late_copy_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/late_copy_tb" "$@" > "$build/run.log" 2>&1
grep -vE "^- |^\[" "$build/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
[[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
