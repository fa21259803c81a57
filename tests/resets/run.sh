#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/resets}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seeds=${SEEDS:-"1 2"}
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module resets_tb --Mdir "$build/obj" -o resets_tb \
  tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
  tb/ddq_tb_pkg.sv tb/ddq_cfg_master.sv tests/resets/resets_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# one run per seed, two at a time
for seed in $seeds; do
  "$build/obj/resets_tb" +seed=$seed "$@" > "$build/seed$seed.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
wait

passed=0
failed=0
for seed in $seeds; do
  echo "== seed $seed"
  grep -vE "^- |^\[" "$build/seed$seed.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/seed$seed.log" | tail -1)
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
