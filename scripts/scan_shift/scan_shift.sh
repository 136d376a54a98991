#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlists

set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
LANE_NETLIST=${LANE_NETLIST:-$BUILD/trg_lane/results/asap7/trg_lane/base/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/trg_top/results/asap7/trg_top/base/6_final.v}
LEVELS=${LEVELS:-trg_lane trg_top}
WORK=${WORK:-$BUILD/scan_shift}
JOBS=${JOBS:-2}
export TMPDIR=/tmp

script_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$script_dir/../.." && pwd)
models="$project/rtl/models/ICGx2_ASAP7_75t_L.sv $project/rtl/models/fakeram7_128x64.sv $project/rtl/models/fakeram_256x128.sv"
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools
for tool in yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# List the kit's Liberty of every threshold voltage that the flow uses (SS views)
liberty=()
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    test -f "$liberty_dir/asap7sc7p5t_$file" || fail "missing Liberty $liberty_dir/asap7sc7p5t_$file"
    liberty+=("$liberty_dir/asap7sc7p5t_$file")
  done
done

# Make the cell models from the Liberty functions
mkdir -p "$WORK"
printf 'read_liberty -ignore_miss_func %s\n' "${liberty[@]}" >"$WORK/read_cells.ys"
echo "== Cell models from ${#liberty[@]} Liberty files in $liberty_dir into $WORK/cells.v"
yosys -q -l "$WORK/cells.log" -p "script $WORK/read_cells.ys; write_verilog -noattr $WORK/cells.v" ||
  fail "yosys could not read the Liberty, see $WORK/cells.log"
echo "   $(grep -c '^module' "$WORK/cells.v") cell models"

for design in $LEVELS; do
  level_start=$SECONDS
  case $design in
    trg_lane) netlists="$LANE_NETLIST" ;;
    trg_top) netlists="$LANE_NETLIST $TOP_NETLIST" ;;
    *) fail "unknown level $design" ;;
  esac
  for netlist in $netlists; do
    test -s "$netlist" || fail "$design: netlist $netlist not found"
  done
  level_dir=$WORK/$design
  rm -rf "$level_dir"
  mkdir -p "$level_dir"

  # Trace every chain from scan_in through the SI pins to scan_out
  echo "== $design: tracing the chains of $netlists"
  yosys -q -l "$level_dir/yosys.log" -p "script $WORK/read_cells.ys; read_verilog -sv -lib $models;
    read_verilog $netlists; hierarchy -check -top $design; write_json $level_dir/netlist.json" ||
    fail "$design: yosys could not read the netlist, see $level_dir/yosys.log"
  python3 "$script_dir/trace_chains.py" "$level_dir/netlist.json" $design "$level_dir/chains.svh" |
    tee "$level_dir/trace.log"
  test "${PIPESTATUS[0]}" -eq 0 || fail "$design: chains could not be traced"

  # Build the simulation with the traced lengths and polarities, the top's partitions as one block
  echo "== $design: building the simulation"
  blocks=()
  if [ $design = trg_top ]; then
    blocks=(--hierarchical "$script_dir/scan_shift.vlt")
  fi
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_shift_tb -DDESIGN=$design -I"$level_dir" --Mdir "$level_dir/obj" -o scan_shift_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${blocks[@]}" \
    "$WORK/cells.v" $models $netlists "$script_dir/scan_shift_tb.sv" >"$level_dir/verilator.log" 2>&1 ||
    { tail -20 "$level_dir/verilator.log"; fail "$design: verilator failed, see $level_dir/verilator.log"; }

  # Shift with scan_en high and compare every scan_out
  echo "== $design: shifting"
  "$level_dir/obj/scan_shift_sim" | tee "$level_dir/sim.log"
  status=${PIPESTATUS[0]}
  grep -q '^SHIFT OK' "$level_dir/sim.log" && test "$status" -eq 0 ||
    fail "$design: simulation did not pass (exit $status), see $level_dir/sim.log"
  echo "== $design: passed in $((SECONDS - level_start)) s"
done

echo "SCAN SHIFT PASS: $LEVELS in $((SECONDS - start)) s"
