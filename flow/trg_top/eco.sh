#!/usr/bin/env bash
# trg_top ECO on the routed database
set -euo pipefail

# Arguments: results folder, logs folder, then the flow's make command
results=$1
logs=$2
shift 2
flow=("$@")
rm -f "$results/5_2_eco_route_pins.txt"

# Extraction, repair in func, shift, SS alone and FF alone, then the router, each in a session of its own
for step in extract func shift slow fast route; do
  corners=()
  case $step in
    slow) corners=(CORNERS=WC) ;;
    fast) corners=(CORNERS=BC) ;;
  esac
  if ! "${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/eco.tcl" RUN_LOG_NAME_STEM=5_2_eco_$step ECO_STEP=$step \
    SHIFT_SDC="$PWD/flow/trg_top/shift.sdc" "${corners[@]}"; then
    # Run the router once more in a fresh session where it stopped at a pin without access
    if [[ $step == route ]] && grep -q '^eco route: stopped at .* pins without access' "$logs/5_2_eco_route.log"; then
      cp "$logs/5_2_eco_route.log" "$logs/5_2_eco_route_try1.log"
      "${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/eco.tcl" RUN_LOG_NAME_STEM=5_2_eco_route ECO_STEP=route
    else
      exit 1
    fi
  fi
  grep -q "^eco $step: done" "$logs/5_2_eco_$step.log"
done
