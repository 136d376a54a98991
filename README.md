# Kampot-TRG

Kampot-TRG is the eight-lane protocol sequence trigger of an oscilloscope
acquisition ASIC. It takes one 80-bit word per lane per 800 MHz cycle, finds
8b/10b comma or 128b/130b block alignment, decodes and descrambles the
symbols, matches them against programmed ordered-set patterns, runs a
64-state sequencer in every lane and a 16-state global sequencer across the
lanes, and raises `trig_out` to the timebase. It is built in ASAP7 with
OpenROAD-flow-scripts at two levels: the lane partition `trg_lane` (five SRAM
macros, hardened once and placed eight times) and the top `trg_top`.

![Routed trg_lane](doc/lane_layout.jpg)

The picture is the routed `trg_lane` of run `lane-final-5` (commit
ad733f3, drawn by `make lane-image`), 79.92 by 159.84 um: the capture macro
on the west edge, the four table macros on the east edge, and the cells
coloured by unit from the lane pins at the south to the port registers at
the north (aligner, decoder, matcher, sequencer beside the table column,
registers, capture).

**Status: both levels are signed off.** The RTL is complete and passes
its testbench, mutants and coverage at both levels. The lane `trg_lane` is
routed to GDS with its hand-off views (run `lane-final-5`, commit ad733f3,
built again unchanged as `lane-final-6`) and its full sign-off run ends in
SIGNOFF PASS (27 checks). The top `trg_top` is `top-final-25` (commit
763cfe9): the routed database of `top-final-20` (0 router violations)
taken through the ECO stage on the routed database (`make top-eco`),
routed again to 0 violations and taken to GDS. Its full sign-off run ends
in SIGNOFF PASS (29 checks): setup +8.98 ps at SS, hold in both modes at
every corner, clock slew, port skew, slew, routing, DRC, LVS, IR, power
and the function, logic and constraint checks. The pending list is empty.
The own checks pass on both levels' final databases: flat timing across
the hierarchy, port-register arrival (the lanes' port registers and the
top's within -24.3 to +22.7 ps of the top's mean at SS and -19.2 to +18.8
ps at FF), scan shift, the four-state reset check, the floorplan, scan and
Vt targets and the withdrawn-shape check. The top's figures in the table
below are `top-final-25`'s unless a row names another run; the record
*Top routing* in runs/ has the passes before it.

The ECO stage exists because the third trial's router had climbed to 1.48
million markers: `extract_parasitics` drops the router's patches from the
wires of the session that it runs in, so extraction now has a session of
its own and the repair reads its SPEF.

**RTL freeze: commit 56ea5c7.** The RTL has not changed since that commit.
Both levels' final netlists pass the sign-off command's equivalence and RTL
comparison, the testbench on gates, scan shift and the four-state reset
check, and the top's misses are all in its layout. The placed lane outline
is 79.92 by 159.84 um at a measured utilization of 53.4% (`lane-final-5`),
and the top's die is 716.42 by 214.38 um (`top-final-18`). A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

Figures are from the commit named in each row's run, listed in
[the runs table](runs/runs.csv), with a record of each deciding run in
[runs/](runs/). The sign-off figures of both levels are in
[runs/signoff.csv](runs/signoff.csv).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 word per lane per cycle | 1.0 (least over the lanes) | `lane-final-5` sign-off, bench `test=workload` |
| Trigger latency | at most 16 cycles | 11 cycles on every lane | `lane-final-5` sign-off, bench `test=latency` |
| Core clock at SS, placed | worst slack -62 ps or better | lane +200 ps; top +18.4 ps | `lane-place`, `top-final-18` |
| Core clock, routed and extracted, both modes, SS, TT and FF | no negative slack | lane setup +110.7 ps (SS), hold +8.7 ps (FF); top setup +8.98 ps (SS), hold +4.9 ps (SS), +9.0 ps (TT), +1.8 ps (FF) in func and shift | `lane-final-5` sign-off, `top-final-25` sign-off |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% placed, 56.6% routed | `lane-final-5` |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `top-place-5` |
| SLVT share | at most 25% of cells | lane 21.1% placed, 18.3% routed; top 8.3% routed | `lane-final-5`, `top-final-18` (`make final-check`) |
| Port registers across the levels | within 30 ps of the top's mean at every corner | routed and extracted: at SS partitions -15.6 to +22.7 ps and the top's -24.3 to +19.1 ps; at FF partitions -13.6 to +13.6 ps and the top's -19.2 to +18.8 ps | `top-final-25` (`make port-arrival`) |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6, 0 violations; top routed on M2 to M7, 0 violations after nine iterations, and again after the ECO (five iterations) | `lane-final-5`, `top-final-20`, `top-final-23` |
| Scan | 4 chains per lane, 36 at the top pins | lane: 4 chains of 650 or 651 flops; top: 36 chains; all shifted with 0 mismatches on the final netlists | `lane-final-5`, `top-final-18` |
| Four-state reset | no control output unknown | both final netlists pass (top: 7 control outputs known in all 100 cycles after reset) | `lane-final-5`, `top-final-18` |
| Withdrawn shape | in no netlist | absent from both levels' netlists and GDS and the lane's views | `lane-final-5`, `top-final-18` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.43% (3.0 mV); top 0.50% on VDD (3.48 mV) and 0.47% on VSS (3.27 mV), each lane counted at its own run's 28.69 mW; estimates on the SRAMs' stated 2 and 4 mW | `lane-final-5` sign-off, `top-final-18` sign-off of power, IR and levels after `lane-final-6`'s |
| Size | about 24,000 per lane, 16,000 in the top | lane 31,710 synthesized cells, 36,739 instances routed (taps and macros in, fill out); top 36,894 placed instances; top die 716.42 by 214.38 um | `lane-final-5`, `top-place-6`, `top-final-18` |
| Mutants | 85% of 30, 70% of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `lane-final-5` sign-off, `top-final-13` sign-off |
| Coverage | 90% of lines and branches | lane 99.6% and 99.3%; top 99.1% and 98.9% (the top's sign-off passes it again) | `lane-final-5` sign-off, `coverage-32f3949`, `top-final-13` sign-off |
| DRC, LVS | no class beyond a stock block's | lane passes both; top: both pass (258 rules; no marker in a rule that stock blocks do not break) | `lane-final-5` sign-off, `top-final-25` sign-off |
| Flat timing, hold at FF across the levels | no negative slack | passes: every lane input meets hold at FF (worst +50.2 ps, lane 3); top paths func FF hold +1.8 ps, SS setup +9.0 ps | `top-final-25` (`make flat-timing`) |

## Building

You need the machine's `signoff` command (the project's sign-off tool),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD, OpenSTA and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-tests, the cases against their generator, sign-off of function (lock, design, bench, mutants, coverage) at the top and lock, design and bench at the lane, the lane through placement with its floorplan check and `signoff run --early`, its views, and the top's synthesis with `--early` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make sim` | Runs the ten bench runs in Verilator |
| `make lane-place`, `make lane-check` | The lane through placement, and its floorplan and scan check |
| `make lane-final`, `make lane-views` | The lane to GDS, and its hand-off views in `build/trg_lane/views` (LEF, Liberty written one corner per session, netlist, SDC, SPEF, GDS) |
| `make top-place`, `make top-final`, `make top-hold`, `make top-route-hold` | The top through placement, and to GDS; `top-hold` is its hold repair between the tree and routing (the core clock's paths with both corners loaded, then the rest at the fast corner alone), and `top-route-hold` balances the taps and gate feeds and repairs hold again on the global route; `top-final` runs both. `TOP_ROUTE_ITERATIONS` stops detailed routing at an iteration |
| `make top-eco` | The top's ECO on its routed database (`top-final` runs it between routing and fill): extraction in a session of its own, then in func the clock pin and port-register balance by Vt swaps and moves, slew, setup and hold repair, then hold in shift, each on the extracted parasitics with both corners loaded, and the router on the changed nets |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level, and the own checks below (outside CI) |
| `make flat-timing`, `make port-arrival` | Flat timing across both levels with each lane's SPEF, and the port registers' clock arrival against the top's mean |
| `make scan-shift`, `make xcheck` | Scan shift through every chain, and the four-state reset simulation, on the gate-level netlists |
| `make final-check`, `make withdrawn-check` | The floorplan, scan and Vt check on the final databases, and the withdrawn macro in every netlist, view and GDS |
| `make lane-image` | The layout picture above |

The reference documents are the interface specification
([doc/interface.rst](doc/interface.rst)), the architecture specification
([doc/specification.rst](doc/specification.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)).

## Open items

- The ECO's router stopped twice at DRT-1231 on the same untouched scan
  pin beside new hold buffers (`u_axi_slave.request_wdata[13]` SI). The
  step takes that net's wires out and routes again in a fresh session;
  why the pin loses its access point is not read.
- In shift mode, with `scan_en` held at 1, OpenSTA passes no clock edge
  through the AXI clock gate, whose SE pin is held at 1, so the flow's
  shift step on the global route (`hold_route.tcl`) and the own flat
  timing leave the AXI slave's registers untimed while sign-off times
  them. The ECO's shift step leaves `scan_en` free and repairs them
  (sign-off of `top-final-23` passes hold in shift). The flow's earlier
  shift step and the flat timing's shift session are unchanged.
- The balance on the global route uses the global route's clock-wire
  estimate, which puts the top's register tree about 33 ps later at SS
  than extraction does. The ECO's Vt swaps on the extracted database
  balance the port registers instead; the estimate has not been
  correlated with extraction.
- The top's hold steps between the tree and routing (`hold_core.tcl`,
  `hold_fast.tcl`, `hold_route.tcl`) and the retap step set no dont_use, so
  their repairs used HB4xp67 delay cells (3,820 in `top-final-20`), which
  the platform's `*xp*` pattern bars in the stock steps. Sign-off passes
  with them; the steps have not been changed, since that would mean
  routing the top again. The ECO step sets the flow's dont_use.
- The clock gates hang on the trunk, so their clock paths part from the
  register tree's at the clock port, and the SDC's 5% derates cost every
  check between gated and free-running registers about a tenth of the
  insertion delay (712 ps at SS on `top-final-14`'s global route). The
  gated branches are aimed 40 ps late to offset it on the table reads.
  Feeding the gates from the register tree instead would share the path;
  the tree step moved 72 of the 73 gates to the trunk because their
  branches landed more than 15 ps late even from the best tree buffer
  within 100 um.
- The flow's sessions load both corners, and the generated AXI clock then
  takes the slow corner's latency at FF. Hold at the top is repaired with
  the AXI clock's paths left out of the two-corner session and repaired in
  a session of the fast corner alone (`make top-hold`), and the flow's own
  repair after global routing acts on setup only.
- The top's own logic is 36,894 placed instances against the 16,000
  estimate, and the lane 31,710 synthesized cells against 24,000 at the
  smallest accepted slot count. The reasons are in the record
  *PATTERN_SLOTS* in runs/.
- The latency from a global transition to its flags at a lane's events is
  not specified; no test depends on it.
- Mutant survivors that no test can reach are listed with their reasons in
  the record *Mutants* in runs/ (lane 9, 12 and 27; top 8, 25 and 102).
