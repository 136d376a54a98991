#!/usr/bin/env bash
# Four-state reset check of the gate-level netlists

set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
LANE_NETLIST=${LANE_NETLIST:-$BUILD/trg_lane/results/asap7/trg_lane/base/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/trg_top/results/asap7/trg_top/base/6_final.v}
LEVELS=${LEVELS:-trg_lane trg_top}
WORK=${WORK:-$BUILD/xcheck}
export TMPDIR=/tmp

script_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$script_dir/../.." && pwd)
models="$project/rtl/models/ICGx2_ASAP7_75t_L.sv $project/rtl/models/fakeram7_128x64.sv $project/rtl/models/fakeram_256x128.sv"
start=$SECONDS

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Check the tools
for tool in yosys iverilog vvp; do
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

# Icarus counts a clock step from 0 to x as a rising edge, so a flop behind a
# clock gate whose enable is still unknown would take its reset value. Make
# such an edge load x unless D already equals the state, as a library model does.
sed -E -i "/always @\(posedge CLK\)\$/{n;s/^( +)(\w+) <= (\w+);\$/\1\2 <= CLK === 1'b1 || \3 === \2 ? \3 : 1'bx;/}" "$WORK/cells.v"
edges=$(grep -c 'always @(posedge CLK)$' "$WORK/cells.v")
guarded=$(grep -c "<= CLK === 1'b1 ||" "$WORK/cells.v")
test "$edges" -gt 0 && test "$edges" -eq "$guarded" ||
  fail "$guarded of $edges flop processes in $WORK/cells.v got the unknown-edge rule"
echo "   $guarded flop processes load x at an edge to an unknown clock level"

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
  bench=xcheck_${design#trg_}_tb

  # Compile the netlist with every flop starting unknown
  echo "== $design: compiling $netlists"
  iverilog -g2012 -s $bench -o "$level_dir/sim.vvp" "$WORK/cells.v" $models "$project/rtl/trg_pkg.sv" \
    $netlists "$script_dir/$bench.sv" >"$level_dir/iverilog.log" 2>&1 ||
    { tail -20 "$level_dir/iverilog.log"; fail "$design: iverilog failed, see $level_dir/iverilog.log"; }

  # Reset for the minimum width, then sample the outputs
  echo "== $design: simulating reset"
  vvp -n "$level_dir/sim.vvp" | tee "$level_dir/sim.log"
  status=${PIPESTATUS[0]}
  grep -q '^XCHECK OK' "$level_dir/sim.log" && test "$status" -eq 0 ||
    fail "$design: simulation did not pass (exit $status), see $level_dir/sim.log"
  echo "== $design: passed in $((SECONDS - level_start)) s"
done

echo "XCHECK PASS: $LEVELS in $((SECONDS - start)) s"
