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
echo "build $((SECONDS - start)) s"

start=$SECONDS
timeout 1200 vvp -n "$build/scan.vvp" $(cat "$build/plusargs") > "$build/run.log" 2>&1
run_status=$?
echo "run $((SECONDS - start)) s"
grep -E "^chain [0-9]+: length|^SHIFT" "$build/run.log"

failures=()
[ $trace_status -eq 0 ] || failures+=("trace")
if [ $run_status -eq 124 ]; then
  failures+=("shift timeout")
elif ! grep -q "^SHIFT PASS" "$build/run.log"; then
  failures+=("shift")
fi
[ ${#failures[@]} -eq 0 ] || fail "$(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')"
echo "SCAN PASS"
