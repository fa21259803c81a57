#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/late_copy}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module late_copy_tb --Mdir "$build/obj" -o late_copy_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
  tb/ddq_tb_pkg.sv tb/ddq_cfg_master.sv tests/late_copy/late_copy_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# 14 numbers behind, at the stated skew of 17 slots, and one number beyond the window
cases=("$@")
[ $# -gt 0 ] || cases=(+behind=14 +behind=16 +behind=18)

status=0
for case in "${cases[@]}"; do
  log="$build/run${case#+behind=}.log"
  "$build/obj/late_copy_tb" $case > "$log" 2>&1
  grep -vE "^- |^\[" "$log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || status=1
done
exit $status
