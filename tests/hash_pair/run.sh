#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/hash_pair}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module hash_pair_tb --Mdir "$build/obj" -o hash_pair_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
  tb/ddq_tb_pkg.sv tb/ddq_cfg_master.sv tests/hash_pair/hash_pair_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/hash_pair_tb" > "$build/run.log" 2>&1
grep -vE "^- |^\[" "$build/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
[[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
