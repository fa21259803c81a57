#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/seq_engine}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$build"

# the cell models carry their own timescale, the macro model has none
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --x-assign unique --x-initial unique \
  --top-module seq_engine_tb --Mdir "$build/obj" -o seq_engine_tb \
  "$root/tb/unit/seq_engine_tb.sv" \
  "$rtl/ddq_seq_engine.sv" \
  "$rtl/ddq_seq_update.sv" \
  "$rtl/ddq_sram_512x32.sv" \
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# the macro model prints every access, and those lines are dropped from the log
"$build/obj/seq_engine_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 |
  grep -v -E " (Reading|Writing) " > "$build/run.log" || true

grep -E "^(error|coverage|spacing)" "$build/run.log" | head -40
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
