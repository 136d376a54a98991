#!/usr/bin/env bash
# Sign-off of both levels from a clean checkout
set -uo pipefail

jobs=${JOBS:-8}
mkdir -p build/signoff_steps
results=build/signoff_steps/results.txt
: >"$results"

# Run one named step, log it, and record its outcome
step() {
  local name=$1
  shift
  local log=build/signoff_steps/$name.log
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
  grep -h '^SIGNOFF ' "$log" || true
}

# Build both levels to GDS, the lane first, since the top takes its views and layout
step lane-final make lane-final JOBS=$jobs
step lane-views make lane-views JOBS=$jobs
step top-final make top-final JOBS=$jobs

# The sign-off command at each level, the lane first
step signoff-lane signoff run signoff/trg_lane.toml -j $jobs
step signoff-top signoff run signoff/trg_top.toml -j $jobs

# The project's own checks
step final-check make final-check
step withdrawn-check make withdrawn-check
step scan-shift make scan-shift JOBS=$jobs
step xcheck make xcheck
step flat-timing make flat-timing
step port-arrival make port-arrival

passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
echo
cat "$results"
echo "$passed passed, $failed failed"
((failed == 0))
