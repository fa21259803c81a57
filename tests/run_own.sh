#!/bin/bash
# The project's own checks. A check that fails is a miss only while signoff/pending lists its key;
# a listed key whose check passes is an error too, since its row must then be removed.
cd "$(dirname "$0")/.."

if [ "${1:-}" = layout ]; then
  # FLOW_BUILD holds the final layout, PLACE_BUILD the floorplan, placement and netlist it was placed from.
  # The clock report takes the final database as it is, since an ECO folder has no earlier stages.
  flow_build=${FLOW_BUILD:-build/phoebe_ddq}
  place_build=${PLACE_BUILD:-$flow_build}
  checks=(
    "scan_shift           env NETLIST=$flow_build/6_final.v bash tests/scan/run.sh"
    "scan_timing          env BUILD_DIR=$flow_build openroad -no_init -no_splash -exit tests/scan/scan_timing.tcl"
    "clock_tree           make --no-print-directory clocks BUILD_DIR=$flow_build -o $flow_build/6_final.odb CLOCK_LIMITS=targets"
    "clock_slew           make --no-print-directory clocks BUILD_DIR=$flow_build -o $flow_build/6_final.odb CLOCK_LIMITS=slew"
    "idle_power           env BUILD_DIR=$flow_build bash tests/power/run.sh"
    "unit_areas           openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $place_build/4_place.odb --unit-areas --netlist $place_build/1_synth.v"
    "utilization          openroad -no_init -no_splash -exit -python scripts/utilization.py $place_build/2_floorplan.odb $flow_build/6_final.odb"
  )
else
checks=(
  "unit_async_fifo      bash tb/unit/run_async_fifo.sh"
  "unit_ingress         bash tb/unit/run_ingress.sh"
  "unit_parser          bash tb/unit/run_parser.sh"
  "unit_seq_engine      bash tb/unit/run_seq_engine.sh"
  "unit_store           bash tb/unit/run_store.sh"
  "unit_egress          bash tb/unit/run_egress.sh"
  "unit_registers       bash tb/unit/run_registers.sh"
  "ring_latency         bash tests/latency/run.sh"
  "four_state           bash tests/fourstate/run.sh"
  "hash_pair            bash tests/hash_pair/run.sh"
  "late_copy            bash tests/late_copy/run.sh"
  "resets               bash tests/resets/run.sh"
  "cfg_capture          bash tests/cfg_capture/run.sh"
  "reference_model      python3 -m pytest -q model"
)
fi

listed() {
  grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

passed=0
failed=0
status=0
for entry in "${checks[@]}"; do
  key=${entry%% *}
  command=${entry#* }
  command=${command#"${command%%[! ]*}"}
  echo "== $key: $command"
  if $command; then
    if listed "$key"; then
      echo "ERROR $key passes but signoff/pending still lists it"
      status=1
    fi
    echo "PASS $key"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if listed "$key"; then
      echo "MISS $key (listed in signoff/pending)"
    else
      echo "FAIL $key"
      status=1
    fi
  fi
done

echo "own: $passed passed, $failed failed"
exit $status
