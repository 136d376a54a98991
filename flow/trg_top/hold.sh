#!/usr/bin/env bash
# trg_top hold repair after the clock tree
set -euo pipefail

# Arguments: results folder, logs folder, then the flow's make command
results=$1
logs=$2
shift 2
flow=("$@")

# Start from the tree's own database, so that a second run repeats the first
cp "$results/4_1_cts.odb" "$results/4_cts.odb"

# Core clock's paths with both corners loaded, so that setup at SS is kept
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_core.tcl" RUN_LOG_NAME_STEM=4_2_hold_core
grep -q '^hold_core: after repair' "$logs/4_2_hold_core.log"

# The rest with the fast corner alone
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/hold_fast.tcl" RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=BC
grep -q '^hold_fast: after repair' "$logs/4_2_hold_fast.log"
