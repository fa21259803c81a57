#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
cell_lib=$pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_models=$pdk/sky130_sram_macros/verilog
srams="$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
work=build/lint
mkdir -p "$work"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

status=0

# verilator, failing on errors and on the warnings that point at wiring or width faults
echo "verilator --lint-only -Wall"
verilator --lint-only -Wall -Wno-fatal --top-module "$top" scripts/lint.vlt $cells $srams $files \
  > "$work/verilator.log" 2>&1 || status=1
grep -E '^%(Warning|Error)' "$work/verilator.log" || true
serious='^%(Error|Warning-(WIDTH[A-Z]*|UNDRIVEN|MULTIDRIVEN|PINMISSING|PINNOTFOUND|IMPLICIT|LATCH|SELRANGE|COMBDLY|BLKSEQ|CASEINCOMPLETE|CASEOVERLAP|ALWCOMBORDER)):'
if grep -qE "$serious" "$work/verilator.log"; then
  status=1
fi

# yosys with the slang frontend, kit cells and macros as black boxes
echo "yosys read_slang, hierarchy -check"
cat > "$work/lint.ys" <<YOSYS
read_liberty -lib $cell_lib
read_verilog -lib $srams
read_slang --top $top $files
hierarchy -check -top $top
check -assert
YOSYS
if ! yosys -q -l "$work/yosys.log" -s "$work/lint.ys" > /dev/null 2>&1; then
  status=1
fi
grep -E 'ERROR|Warning|error:' "$work/yosys.log" || true

if [ $status -ne 0 ]; then
  echo "LINT FAIL"
  exit 1
fi
echo "LINT PASS"
