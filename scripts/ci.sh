#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

mkdir -p build/ci
results=build/ci/results.txt
: >"$results"

# Run one named step, log it, and record its outcome
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: started: $*"
  if "$@" >"$log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >>"$results"
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED $((SECONDS - start))" >>"$results"
    echo "=== $name: FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Function: model, cases and the bench at both levels
function_steps() {
  step model-self-test python3 -m unittest discover -s model
  step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
  step lane-function signoff run signoff/trg_lane.toml --only lock,design,bench -j 2
  step top-function signoff run signoff/trg_top.toml --only lock,design,bench,mutants,coverage -j 6
}

# Flow: the lane through placement with its checks, then the top through its floorplan, which
# swaps in the scan flops whose SE pins the shift SDC holds
# The keep-out check needs legal cells, so the lane goes on to detailed placement (about
# two minutes more than global placement).
flow_steps() {
  step lane-place make lane-place JOBS=8
  step lane-check make lane-check
  step lane-early make lane-early
  step lane-views make lane-views LANE_VIEW_STAGE=3_place JOBS=8
  step top-floorplan make top-floorplan JOBS=4
  step top-early make top-early
}

function_steps &
function_pid=$!
flow_steps &
flow_pid=$!
wait $function_pid $flow_pid

passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
echo
cat "$results"
echo "$passed passed, $failed failed"
((failed == 0 && passed == 10))
