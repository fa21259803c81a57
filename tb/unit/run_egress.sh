#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../rtl"
build="${BUILD_DIR:-$here/../../build/unit}/egress"
mkdir -p "$build"

if ! verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= -Wno-TIMESCALEMOD -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module egress_tb --Mdir "$build" \
  "$here/egress_tb.sv" "$rtl/ddq_egress.sv" "$rtl/ddq_async_fifo.sv" "$rtl/ddq_clock_gate.sv" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" "$rtl/ddq_sync.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/Vegress_tb" > "$build/run.log" 2>&1
grep -v "passed, .* failed$" "$build/run.log"
summary=$(grep "passed, .* failed$" "$build/run.log" | tail -1)
[ -n "$summary" ] || summary="0 passed, 1 failed"
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
