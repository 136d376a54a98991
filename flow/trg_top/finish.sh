#!/usr/bin/env bash
# trg_top fill, final report and GDS
set -euo pipefail

# Arguments: results folder, logs folder, then the flow's make command
results=$1
logs=$2
shift 2
flow=("$@")

# Fill, the flow's final report and GDS with the slow corner alone
# A session that loads both corners gives the generated AXI clock the slow latency at FF too.
"${flow[@]}" do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds CORNERS=WC

# Timing at the fast corner in a session of its own
"${flow[@]}" run RUN_SCRIPT="$PWD/flow/trg_top/report_fast.tcl" RUN_LOG_NAME_STEM=6_report_fast CORNERS=BC
grep -q '^report_fast: done' "$logs/6_report_fast.log"
test -f "$results/6_final.gds"
