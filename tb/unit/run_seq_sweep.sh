#!/bin/sh
# Sweep visits of the sequence engine against lane lookups, measured at each SWEEP_INTERVAL. This
# bench measures and checks nothing, so it is not one of the own checks.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/seq_sweep}
intervals=${INTERVALS:-1 2 3 4 8}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module seq_sweep_tb --Mdir "$build/obj" -o seq_sweep_tb \
  "$root/tb/unit/seq_sweep_tb.sv" \
  "$rtl/ddq_seq_engine.sv" \
  "$rtl/ddq_seq_update.sv" \
  "$rtl/ddq_sram_512x32.sv" \
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# the macro model prints every access, and those lines are dropped
for interval in $intervals; do
  for section in single pair burst random; do
    "$build/obj/seq_sweep_tb" +interval="$interval" +section="$section" +seeds=40 2>&1 |
      grep -v -E " (Reading|Writing) " > "$build/${section}_$interval.log"
    grep -q "^done$" "$build/${section}_$interval.log" || { echo "$section at interval $interval did not finish"; exit 1; }
  done
done
python3 "$root/tb/unit/seq_sweep_summary.py" "$build"/*.log
