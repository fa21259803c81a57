#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../rtl"
build="${BUILD_DIR:-$here/../../build/unit}/ingress"
status=0
passed=0
failed=0

# the FIFO limits depend on the depth, so the bench runs at both ends of its range and in the middle
for depth in 16 32 48; do
  mkdir -p "$build/$depth"
  if ! verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= -Wno-TIMESCALEMOD -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingress_tb -GDEPTH=$depth --Mdir "$build/$depth" \
    "$here/ingress_tb.sv" "$rtl/ddq_ingress.sv" "$rtl/ddq_async_fifo.sv" "$rtl/ddq_clock_gate.sv" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" "$rtl/ddq_sync.sv" \
    "$rtl/ddq_reset_sync.sv" "$rtl/ddq_reset_control.sv" > "$build/$depth/build.log" 2>&1; then
    tail -20 "$build/$depth/build.log"
    failed=$((failed + 1))
    status=1
    continue
  fi
  "$build/$depth/Vingress_tb" > "$build/$depth/run.log" 2>&1
  grep "^error\|^  " "$build/$depth/run.log" | sed "s/^/depth $depth: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$depth/run.log" | tail -1)
  if [ -z "$summary" ]; then
    failed=$((failed + 1))
    status=1
    continue
  fi
  passed=$((passed + ${summary%% passed*}))
  count=${summary#*, }
  failed=$((failed + ${count%% failed}))
done

[ $failed -eq 0 ] || status=1
echo "$passed passed, $failed failed"
exit $status
