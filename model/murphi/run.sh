#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
mkdir -p "$build"

compile() {
  local name=$1 source=$2 deadlock=$3
  rumur --threads 2 --deadlock-detection "$deadlock" "$source" -o "$build/$name.c"
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
}

check() {
  local name=$1 deadlock=$2
  compile "$name" "$here/$name.m" "$deadlock"
  local start=$SECONDS
  if ! "$build/$name" > "$build/$name.log" 2>&1; then
    grep -m3 -i "failed\|violated\|deadlock" "$build/$name.log" || true
    echo "$name: FAIL (log in $build/$name.log)"
    exit 1
  fi
  grep -q "No error found" "$build/$name.log"
  echo "$name: $(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log"), $((SECONDS - start)) s"
}

# each removed bypass or stall must give a counterexample
expect_failure() {
  local name=$1 setting=$2 message=$3
  sed "s/^  $setting: true;/  $setting: false;/" "$here/ddq_seq_pipeline.m" > "$build/$name.m"
  compile "$name" "$build/$name.m" stuck
  if "$build/$name" > "$build/$name.log" 2>&1; then
    echo "$name: no counterexample found"
    exit 1
  fi
  grep -q "$message" "$build/$name.log"
  echo "$name: counterexample as expected ($message)"
}

check ddq_messages off
check ddq_seq_pipeline stuck
expect_failure no_forward_result FORWARD_RESULT "result differs from the reference"
expect_failure no_forward_writeback FORWARD_WRITEBACK "result differs from the reference"
expect_failure no_writeback_stall WRITEBACK_STALL "table port used twice in one cycle"
