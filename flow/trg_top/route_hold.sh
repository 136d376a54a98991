#!/usr/bin/env bash
# trg_top clock balance and hold on the global route
set -euo pipefail

# Arguments: results folder, logs folder, then the flow's make command
results=$1
logs=$2
shift 2
flow=("$@")

# Balance the taps and gate feeds on the routed clock wires (5_1_grt_global.odb to 5_1_retap.odb)
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/retap_route.tcl" RUN_LOG_NAME_STEM=5_1_retap_route
grep -q '^retap_route: final mean' "$logs/5_1_retap_route.log"

# Repair hold with both corners, then FF alone, shift mode, and SS alone with setup last
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_route.tcl" RUN_LOG_NAME_STEM=5_1_hold_route_core HOLD_ROUTE_STEP=core
grep -q '^hold_route core: after repair' "$logs/5_1_hold_route_core.log"
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_route.tcl" RUN_LOG_NAME_STEM=5_1_hold_route_fast HOLD_ROUTE_STEP=fast CORNERS=BC
grep -q '^hold_route fast: after repair' "$logs/5_1_hold_route_fast.log"
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_route.tcl" RUN_LOG_NAME_STEM=5_1_hold_route_shift HOLD_ROUTE_STEP=shift \
  SHIFT_SDC="$PWD/flow/trg_top/shift.sdc"
grep -q '^hold_route shift: after repair' "$logs/5_1_hold_route_shift.log"
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_route.tcl" RUN_LOG_NAME_STEM=5_1_hold_route_slow HOLD_ROUTE_STEP=slow CORNERS=WC
grep -q '^hold_route slow: after repair' "$logs/5_1_hold_route_slow.log"

# The repaired database becomes the router's input
cp "$results/5_1_hold_route.odb" "$results/5_1_grt.odb"
