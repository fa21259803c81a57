#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=build/unit/registers
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module registers_tb --Mdir "$work" -o registers_tb \
  tb/unit/registers_tb.sv rtl/ddq_reset_control.sv rtl/ddq_reset_sync.sv rtl/ddq_sync.sv \
  rtl/ddq_cfg_port.sv rtl/ddq_registers.sv rtl/ddq_counter.sv rtl/ddq_setting.sv rtl/ddq_clock_gate.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

"$work/registers_tb" +verilator+quiet > "$work/run.log" 2>&1 || true
grep -v '^- ' "$work/run.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$work/run.log" | tail -1 || true)
if [ -z "$last" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
[[ "$last" == *", 0 failed" ]]
