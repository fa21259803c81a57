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

# each removed bypass, stall or rule must give a counterexample
expect_failure() {
  local model=$1 name=$2 setting=$3 message=$4
  local deadlock=stuck
  if [ "$model" = ddq_messages ]; then
    deadlock=off
  fi
  sed "s/^  $setting: true;/  $setting: false;/" "$here/$model.m" > "$build/$name.m"
  compile "$name" "$build/$name.m" "$deadlock"
  if "$build/$name" > "$build/$name.log" 2>&1; then
    echo "$name: no counterexample found"
    exit 1
  fi
  grep -q "$message" "$build/$name.log"
  echo "$name: counterexample as expected ($message)"
}

check ddq_messages off
check ddq_seq_pipeline stuck
expect_failure ddq_seq_pipeline no_forward_result FORWARD_RESULT "result differs from the reference\|table equals the reference"
expect_failure ddq_seq_pipeline no_forward_writeback FORWARD_WRITEBACK "result differs from the reference"
expect_failure ddq_seq_pipeline no_forward_alternative FORWARD_ALTERNATIVE "result differs from the reference"
expect_failure ddq_seq_pipeline no_writeback_stall WRITEBACK_STALL "table port used twice in one cycle"
expect_failure ddq_seq_pipeline no_role_match MATCH_ROLE "entry matched another source"
expect_failure ddq_messages no_collision_bit COLLISION_BIT "interlink gets every good number exactly once"
