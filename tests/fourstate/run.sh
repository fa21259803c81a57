#!/bin/bash
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

# the bench goes first because the RTL carries no timescale and Icarus takes the last one it has read
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s fourstate_tb -o "$build/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
  > "$build/build.log" 2>&1 || { grep -v "sorry: constant selects" "$build/build.log" | tail -20; echo "FOURSTATE FAIL: build"; exit 1; }

vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || true
grep -E "unknown|samples|idle window|progress after reset|while idle|^FOURSTATE" "$build/run.log"
grep -q "^FOURSTATE PASS" "$build/run.log"
