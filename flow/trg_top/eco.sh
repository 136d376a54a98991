#!/usr/bin/env bash
# trg_top ECO on the routed database
set -euo pipefail

# Arguments: results folder, logs folder, then the flow's make command
results=$1
logs=$2
shift 2
flow=("$@")
rm -f "$results/5_2_eco_route_pins.txt"

# Run one step of a round in a session of its own
eco_step() {
  local round=$1 step=$2 stem=$3
  local corners=()
  case $step in
    slow) corners=(CORNERS=WC) ;;
    fast) corners=(CORNERS=BC) ;;
  esac
  if ! "${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/eco.tcl" RUN_LOG_NAME_STEM="$stem" ECO_STEP=$step ECO_ROUND=$round \
    SHIFT_SDC="$PWD/flow/trg_top/shift.sdc" "${corners[@]}"; then
    # Run the router once more in a fresh session where it stopped at a pin without access
    if [[ $step == route ]] && grep -q '^eco route: stopped at .* pins without access' "$logs/$stem.log"; then
      cp "$logs/$stem.log" "$logs/${stem}_try1.log"
      "${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/eco.tcl" RUN_LOG_NAME_STEM="$stem" ECO_STEP=route ECO_ROUND=$round
    else
      return 1
    fi
  fi
  grep -q "^eco $step: done" "$logs/$stem.log"
}

# First round: extraction, repair in func, shift, SS alone and FF alone, then the router
for step in extract func shift slow fast route; do
  eco_step 1 $step 5_2_eco_$step
done

# Second round on the first round's extracted route, SS and FF alone, routed only if it changed a cell.
# The first round's router moves nets and clocks that the repair timed on the earlier extraction:
# in the clean run at commit c5054f9 its SS step had left setup +0.95 ps and hold +5.39 ps, and
# the routed database read -3.09 and -1.61 ps.
cp "$results/5_2_route.odb" "$results/5_2_route_round1.odb"
cp "$results/5_2_eco.spef" "$results/5_2_eco_round1.spef"
changed=0
for step in extract slow fast; do
  eco_step 2 $step 5_2_eco2_$step
  if [[ $step != extract ]]; then
    cells=$(sed -n "s/^eco $step: \([0-9]*\) cells new, moved or resized.*/\1/p" "$logs/5_2_eco2_$step.log" | tail -1)
    if [[ -z $cells ]]; then
      echo "eco: no count of changed cells in 5_2_eco2_$step.log" >&2
      exit 1
    fi
    changed=$((changed + cells))
  fi
done
echo "eco: second round changed $changed cells"
if ((changed > 0)); then
  eco_step 2 route 5_2_eco2_route
fi
