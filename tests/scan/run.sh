#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netlist=${NETLIST:-$root/build/phoebe_ddq/6_final.v}
mutation=""

while [ $# -gt 0 ]; do
  case $1 in
    --break)
      mutation=swap
      ;;
    --break=*)
      mutation=${1#--break=}
      ;;
    *)
      netlist=$1
      ;;
  esac
  shift
done

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$build"
cd "$root"

# A mutated copy shows that the trace or the shift catches a broken chain.
if [ -n "$mutation" ]; then
  python3 tests/scan/trace_chains.py "$netlist" --mutate "$mutation" --mutated "$build/mutated.v" || fail "mutation"
  netlist=$build/mutated.v
fi

python3 tests/scan/trace_chains.py "$netlist" --plusargs "$build/plusargs" --simulation "$build/netlist.v" \
  > "$build/trace.log" 2>&1
trace_status=$?
cat "$build/trace.log"
[ -s "$build/plusargs" ] || fail "trace"

# Icarus runs the kit models with four states. Verilator evaluates the sequential primitives in data
# order, so some flops took their neighbour's new value within one edge. The unit delay on every flop
# and latch keeps a flop behind a deep zero-delay clock tree from doing the same.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1" -s scan_tb -o "$build/scan.vvp" \
  tests/scan/scan_tb.sv tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build/netlist.v" \
  > "$build/build.log" 2>&1 || { grep -v "sorry: constant selects" "$build/build.log" | tail -20; fail "build"; }
build_seconds=$((SECONDS - start))

# The limits follow the speed of this machine. Elaboration takes about as long as the build, and
# the shift rate is measured from the bench's marks, so the run is stopped only past the factor
# times the shift that the rate predicts, or after eight mark intervals (two minutes at least)
# without a mark.
factor=${SCAN_TIME_FACTOR:-3}
factor_milli=$(awk -v factor="$factor" 'BEGIN { printf "%d", factor * 1000 }')
[ "$factor_milli" -gt 0 ] || fail "SCAN_TIME_FACTOR $factor"
first_limit=$((300 + 20 * build_seconds))
now() {
  local stamp=${EPOCHREALTIME//[.,]/}
  echo $((stamp / 1000))
}
seconds() {
  awk -v milli="$1" 'BEGIN { printf "%.1f", milli / 1000 }'
}
measured() {
  awk -v milli=$((mark_time - shift_start)) -v count=$mark_cycle -v cycles=$cycles -v predicted=$predicted \
    -v limit=$limit -v factor="$factor" -v stall=$stall_limit \
    'BEGIN { printf "%.1f ms per cycle over %d of %d cycles, predicted %.1f s, limit %.1f s (%s x predicted), stall limit %.1f s",
             milli / count, count, cycles, predicted / 1000, limit / 1000, factor, stall / 1000 }'
}

launch=$(now)
vvp -n "$build/scan.vvp" $(cat "$build/plusargs") > "$build/run.log" 2>&1 &
simulator=$!
trap 'kill $simulator 2>/dev/null' EXIT
cycles=0
interval=0
shift_start=0
shift_end=0
mark_cycle=0
mark_time=0
seen_time=$launch
predicted=0
limit=0
stall_limit=0
timeout=""
while kill -0 $simulator 2>/dev/null; do
  sleep 1
  time=$(now)
  mark=$(grep -E "^shift (start|cycle|end)" "$build/run.log" | tail -1)

  # new marks
  case $mark in
    "shift start"*)
      if [ $shift_start -eq 0 ]; then
        read -r cycles interval <<< "$(echo "$mark" | sed -E 's/.* ([0-9]+) cycles, mark every ([0-9]+).*/\1 \2/')"
        shift_start=$time
        seen_time=$time
      fi
      ;;
    "shift cycle"*)
      cycle=${mark##* }
      if [ "$cycle" -ne $mark_cycle ]; then
        mark_cycle=$cycle
        mark_time=$time
        seen_time=$time
        predicted=$(( (mark_time - shift_start) * cycles / mark_cycle ))
        limit=$((predicted * factor_milli / 1000))
        stall_limit=$((8 * predicted * interval / cycles))
        [ $stall_limit -ge 120000 ] || stall_limit=120000
      fi
      ;;
    "shift end"*)
      if [ $shift_end -eq 0 ]; then
        shift_end=$time
        seen_time=$time
      fi
      ;;
  esac

  # limits
  if [ $mark_cycle -eq 0 ]; then
    if [ $((time - launch)) -gt $((first_limit * 1000)) ]; then
      timeout="no shift mark $first_limit s after launch, the first mark limit"
    fi
  elif [ $shift_end -eq 0 ] && [ $((time - shift_start)) -gt $limit ]; then
    timeout="shift not done $(seconds $((time - shift_start))) s after its start, $(measured)"
  elif [ $((time - seen_time)) -gt $stall_limit ]; then
    timeout="no mark for $(seconds $((time - seen_time))) s after cycle $mark_cycle, $(measured)"
  fi
  if [ -n "$timeout" ]; then
    # A stopped simulator takes the signal only once it is continued.
    kill $simulator
    kill -CONT $simulator 2>/dev/null
    break
  fi
done
wait $simulator
run_status=$?
trap - EXIT
finish=$(now)
[ $shift_end -gt 0 ] || shift_end=$finish
grep -E "^chain [0-9]+: length|^SHIFT" "$build/run.log"

if [ $shift_start -gt 0 ]; then
  elaboration="elaboration and reset $(seconds $((shift_start - launch))) s"
else
  elaboration="no start mark in $(seconds $((finish - launch))) s"
fi
echo "build $build_seconds s, $elaboration, first mark limit $first_limit s"
if [ $mark_cycle -gt 0 ]; then
  echo "shift $(measured)"
  if [ -n "$timeout" ]; then
    echo "shift stopped $(seconds $((finish - shift_start))) s after its start"
  else
    echo "shift actual $(seconds $((shift_end - shift_start))) s"
  fi
else
  echo "shift rate not measured"
fi
echo "run $(seconds $((finish - launch))) s"

failures=()
[ $trace_status -eq 0 ] || failures+=("trace")
if [ -n "$timeout" ]; then
  failures+=("shift timeout ($timeout)")
elif ! grep -q "^SHIFT PASS" "$build/run.log"; then
  failures+=("shift")
fi
if [ ${#failures[@]} -gt 0 ]; then
  message=${failures[0]}
  for failure in "${failures[@]:1}"; do
    message+=", $failure"
  done
  fail "$message"
fi
echo "SCAN PASS"
