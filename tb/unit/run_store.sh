#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/store}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$build"

# The macro models print every access. Quiet copies with the same timing are made in the build folder.
sed 's/VERBOSE = 1/VERBOSE = 0/' "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$build/sram_512x32_quiet.v"
sed 's/VERBOSE = 1/VERBOSE = 0/' "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$build/sram_256x32_quiet.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --x-assign unique --x-initial unique \
  --top-module store_tb --Mdir "$build/obj" -o store_tb \
  "$root/tb/unit/store_tb.sv" \
  "$rtl/ddq_cell_writer.sv" \
  "$rtl/ddq_write_lane.sv" \
  "$rtl/ddq_buffer.sv" \
  "$rtl/ddq_queue_manager.sv" \
  "$rtl/ddq_free_map.sv" \
  "$rtl/ddq_release_walk.sv" \
  "$rtl/ddq_sram_512x32.sv" \
  "$rtl/ddq_sram_256x32.sv" \
  "$rtl/ddq_clock_gate.sv" \
  "$build/sram_512x32_quiet.v" \
  "$build/sram_256x32_quiet.v" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/store_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/run.log" 2>&1 || true

grep -E "^(error|pass|fail|port)" "$build/run.log" | head -60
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
