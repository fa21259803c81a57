#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/cfg_capture}
rtl_dir=${RTL_DIR:-$root/rtl}
libs=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
rm -f "$build/design.json"

# cells and macros as black boxes, the rest elaborated and flattened without optimization
yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_slang --top phoebe_ddq $files
  hierarchy -check -top phoebe_ddq
  proc
  flatten
  opt_clean
  write_json $build/design.json
" > /dev/null 2>&1 || { tail -20 "$build/yosys.log"; echo "CFG_CAPTURE FAIL: elaboration"; exit 1; }

python3 tests/cfg_capture/capture.py "$build/design.json"
