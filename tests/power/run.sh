#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

flow_build=${BUILD_DIR:-build/phoebe_ddq}
work=${POWER_DIR:-build/power}
database=${POWER_DB:-$flow_build/6_final.odb}
netlist=${POWER_NETLIST:-$flow_build/6_final.v}
# SPEF files are ${POWER_SPEF}_<corner>.spef, or "placement" to estimate parasitics from placement
spef=${POWER_SPEF:-$flow_build/6_final}
mkdir -p "$work"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

corners=$(tclsh <<< 'source flow/config.tcl; puts $corners')
inputs=("$database" "$netlist" "$flow_build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
if [ "$spef" != placement ]; then
  for corner in $corners; do
    inputs+=("${spef}_$corner.spef")
  done
fi
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# gate-level bench
# The build is kept while the netlist and the bench are unchanged, since it takes most of the run time.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
sources=(tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" $bench tests/power/power_tb.sv)
sha256sum "${sources[@]}" > "$work/sources.new"
if cmp -s "$work/sources.new" "$work/sources.sha" && [ -x "$work/obj/power_tb" ]; then
  rm "$work/sources.new"
else
  rm -f "$work/sources.sha"
  echo "building the gate-level bench"
  SECONDS=0
  verilator --binary --timing --trace --trace-underscore --trace-depth 3 -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module power_tb --Mdir "$work/obj" -o power_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 || fail "bench build, see $work/build.log"
  echo "bench built in $SECONDS s"
  mv "$work/sources.new" "$work/sources.sha"
fi

# activity
# Both cases run the workload test with the same settings and reset sequence. The idle case queues no
# frames, so only the sweep runs in its window.
SECONDS=0
rm -f "$work/full.vcd" "$work/idle.vcd"
"$work/obj/power_tb" +test=workload +ppm +vcd="$work/full.vcd" > "$work/full.log" 2>&1 &
full_pid=$!
"$work/obj/power_tb" +test=workload +ppm +frames=0 +vcd="$work/idle.vcd" > "$work/idle.log" 2>&1 &
idle_pid=$!

# LINE_RATE=1 also runs the workload to its end on the same build and takes the bench's own line-rate
# figure. The window is put past the end of the run, so nothing is dumped.
line_rate=${LINE_RATE:-0}
if [ "$line_rate" = 1 ]; then
  "$work/obj/power_tb" +test=workload +ppm +settle_ns=1000000000 > "$work/line_rate.log" 2>&1 &
  line_rate_pid=$!
  trap 'kill $line_rate_pid 2> /dev/null' EXIT
fi

wait $full_pid || fail "full load simulation, see $work/full.log"
wait $idle_pid || fail "idle simulation, see $work/idle.log"
echo "simulations done in $SECONDS s"
grep -h "^POWER" "$work/full.log" "$work/idle.log"

# power
for case in full idle; do
  SECONDS=0
  rm -rf "$work/$case"
  mkdir -p "$work/$case"
  BUILD_DIR=$flow_build POWER_DB=$database POWER_SPEF=$spef POWER_VCD=$work/$case.vcd POWER_SCOPE=power_tb/bench/dut \
    POWER_RESULT=$work/$case openroad -no_init -no_splash -threads 3 -exit tests/power/power.tcl \
    > "$work/$case/openroad.log" 2>&1 || fail "power analysis of $case, see $work/$case/openroad.log"
  grep -qE "^Error|\[ERROR" "$work/$case/openroad.log" && fail "power analysis of $case, see $work/$case/openroad.log"
  echo "$case power analysis done in $SECONDS s"
done

python3 tests/power/check_power.py "$work" "$corners" power_tb/bench/dut
status=$?

if [ "$line_rate" = 1 ]; then
  wait $line_rate_pid
  trap - EXIT
  grep -E "of line rate|^FIGURE line_rate_pct|^BENCH" "$work/line_rate.log"
  if grep -q "^BENCH PASS" "$work/line_rate.log"; then
    echo "LINE RATE PASS"
  else
    echo "LINE RATE FAIL: see $work/line_rate.log"
    status=1
  fi
fi
exit $status
