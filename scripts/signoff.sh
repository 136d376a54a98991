#!/usr/bin/env bash
# Sign-off of both levels from a clean checkout
set -uo pipefail

# One thread count for every stage, since runs repeat exactly only at a fixed count
jobs=${JOBS:-8}
mkdir -p build/signoff_steps
results=build/signoff_steps/results.txt
echo "threads $jobs, commit $(git rev-parse --short HEAD), started $(date -u +%FT%TZ)" | tee -a build/signoff_steps/runs.txt
: >"$results"

# Run one named step, log it, and record its outcome
step() {
  local name=$1
  shift
  local log=build/signoff_steps/$name.log
  local start=$SECONDS
  echo "=== $name: started $(date -u +%TZ): $*"
  if "$@" >"$log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >>"$results"
    echo "=== $name: passed in $((SECONDS - start)) s"
    grep -h '^stage .*: \(finished\|inputs unchanged\)' "$log" || true
    return 0
  fi
  echo "$name FAILED $((SECONDS - start))" >>"$results"
  echo "=== $name: FAILED in $((SECONDS - start)) s; last lines of $log:"
  tail -25 "$log"
  return 1
}

# Check the verdict that a sign-off run left, skipped or not
verdict() {
  local level=$1
  local report=build/signoff/$level/report.json
  local line
  line=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null || echo "no report")
  echo "=== $level: $line"
  if [[ $line == *PASS* ]]; then
    echo "verdict-$level passed 0" >>"$results"
  else
    echo "verdict-$level FAILED 0" >>"$results"
  fi
}

# Sign-off run of one level, by content like the flow's stages
SIGNOFF_INPUTS=(-i designs -i rtl -i tb $(printf -- "-i %s " tests/cases/*.hex) -i flow/trg_lane/func.sdc -i flow/trg_lane/shift.sdc -i signoff/trg_lane.toml
  -i signoff/trg_lane.limits.toml)
signoff_lane() {
  scripts/stage.sh build/trg_lane/stamps signoff-lane -a lane-finish -a lane-views-6_final "${SIGNOFF_INPUTS[@]}" -i views/trg_lane \
    -o build/signoff/trg_lane/report.json -- signoff run signoff/trg_lane.toml -j "$jobs" --record
}
signoff_top() {
  scripts/stage.sh build/trg_top/stamps signoff-top -a top-finish -a top-views "${SIGNOFF_INPUTS[@]}" -i views/trg_top \
    -i flow/trg_top/func.sdc -i flow/trg_top/shift.sdc -i signoff/trg_top.toml -i signoff/trg_top.limits.toml -i build/trg_lane/stamps/signoff-lane.sha256 \
    -o build/signoff/trg_top/report.json -- signoff run signoff/trg_top.toml -j "$jobs" --record
}

# With SIGNOFF_RELEASE=1, a level whose run passed is run again with the release bars, which
# compare its figures with the record that the run just wrote (runs/signoff.csv). The stage's
# inputs are the level's own rows of the record and of the pending list, since the other
# level's run writes its rows at the same time.
release() {
  local level=$1 stamps=$2 after=$3
  local rows=build/signoff_release/rows
  mkdir -p "$rows"
  grep "^$level," runs/signoff.csv >"$rows/$level.record" || { echo "no rows of $level in runs/signoff.csv"; return 1; }
  local key rest
  while read -r key rest; do
    # shellcheck disable=SC2053 # the row's name is a pattern
    [[ -n $key && $level == ${key%%:*} ]] && printf '%s %s\n' "$key" "$rest"
  done <tb/pending >"$rows/$level.pending"
  scripts/stage.sh "$stamps" "release-${level#trg_}" -a "$after" -i "$rows/$level.record" -i "$rows/$level.pending" \
    -o "build/signoff_release/$level/report.json" -- \
    signoff run "signoff/$level.toml" -j "$jobs" --release --out "build/signoff_release/$level"
}
release_level() {
  local level=$1 stamps=$2 after=$3
  [[ ${SIGNOFF_RELEASE:-0} == 1 ]] || return 0
  if ! grep -q "^verdict-$level passed" "$results"; then
    echo "=== $level: no release run, since its sign-off did not pass"
    echo "release-$level FAILED 0" >>"$results"
    return 0
  fi
  step "release-${level#trg_}" release "$level" "$stamps" "$after"
  local line
  line=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"] if r.get("release") else "not a release run")' \
    "build/signoff_release/$level/report.json" 2>/dev/null || echo "no report")
  echo "=== $level with --release: $line"
  [[ $line == *PASS* ]] || echo "release-verdict-$level FAILED 0" >>"$results"
}

# Build both levels to GDS, the lane first, since the top takes its views and layout
step lane-final make lane-final JOBS="$jobs" || exit 1
step lane-views make lane-views JOBS="$jobs" || exit 1
step signoff-lane signoff_lane
verdict trg_lane
# The lane's release run goes beside the top's build; the top's sign-off follows the lane's,
# whose figures it reads, and not its release run
release_level trg_lane build/trg_lane/stamps signoff-lane &
lane_release=$!
step top-final make top-final JOBS="$jobs" || { wait "$lane_release"; exit 1; }
step top-views make top-views JOBS="$jobs" || { wait "$lane_release"; exit 1; }
step signoff-top signoff_top
verdict trg_top
release_level trg_top build/trg_top/stamps signoff-top
wait "$lane_release"

# The project's own checks
step final-check make final-check JOBS="$jobs"
step withdrawn-check make withdrawn-check
step scan-shift make scan-shift JOBS="$jobs"
step xcheck make xcheck
step flat-timing make flat-timing FLAT_THREADS="$jobs"
step port-arrival make port-arrival FLAT_THREADS="$jobs"

passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
echo
cat "$results"
echo "$passed passed, $failed failed"
((failed == 0))
