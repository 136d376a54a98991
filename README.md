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

**Status: the lane is signed off; the top is not.** The RTL is complete
and passes its testbench, mutants and coverage at both levels. The lane
`trg_lane` is routed to GDS with its hand-off views (run `lane-final-5`,
commit ad733f3) and its full sign-off run ends in SIGNOFF PASS (27 checks),
with an empty pending list. The top has no signed-off layout. Its latest
pass to GDS is `top-final-15` (commit 7e65abf; placement of `top-final-13`,
commit dfb3aab), with detailed routing stopped after two iterations at
5,333 violations. Its sign-off run passes clock slew, port skew, IR, the
function, logic and constraint checks, and fails slack (setup -43.5 ps at
SS; hold -62.4 ps at SS, -25.7 ps at FF), slew at 3 pins (334.9 ps) and the
router's violations (189 LVS shorts), as listed in the record *Top routing*
and in signoff/pending; the top's figures in the table below are that
run's unless a row names another.

Against the first pass `top-final-13`, this flow (commits afc10f9, d5d0600,
b9bab68, 7e65abf; record *Top routing*, sections *Second pass* and after)
shares the gate feeds' delay in chains on the trunk's row, splits the
register tree's widest leaf nets, balances the taps on the global route
with RVT and SLVT buffers for both corners at once, aims the gated branches
40 ps late against the derates on their separate clock paths, and repairs
slew 20% under the limit before routing: clock slew now passes (94 pins over
in `top-final-13`), slew misses at 3 pins (69), and hold at FF reads -25.7
ps (-45.9). The balance made on the global route does not hold at SS after
extraction (partitions +44 to +60 ps off the mean), and the router's worst
region is still the global sequencer's logic.

The next pass, `top-final-16` (commit 1726934, record *Top routing*,
section *Third pass*), pads every cell by one site in placement, spreading
the band's logic over x = 80 to 660 um, derates the views' insertion delay
in the balance as the top's arrivals are derated, and repairs hold on the
global route also at SS alone and in shift mode. It placed at -30.2 ps
(ideal clocks), met setup and hold after the tree, and on the global route
(no overflow) balanced the partitions within 6.2 ps of the top's mean at
both corners, with setup +0.02 ps and hold -0.63 ps after the hold steps.
Its router was running when these figures were written, and no figure in
the table comes from it.

**RTL freeze: commit 56ea5c7.** The RTL has not changed since that commit.
Both levels' final netlists pass the sign-off command's equivalence and RTL
comparison, the testbench on gates, scan shift and the four-state reset
check, and the top's misses are all in its layout. The placed lane outline
is 79.92 by 159.84 um at a measured utilization of 53.4% (`lane-final-5`),
and the top's die is 716.42 by 199.26 um (`top-final-13`). A later RTL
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
| Core clock at SS, placed | worst slack -62 ps or better | lane +200 ps; top -1.9 ps | `lane-place`, `top-final-13` |
| Core clock, routed and extracted, both modes, SS, TT and FF | no negative slack | lane setup +110.7 ps (SS), hold +8.7 ps (FF); top setup -43.5 ps (SS, 28 endpoints), hold -62.4 ps (SS), -39.7 ps (TT), -25.7 ps (FF) | `lane-final-5` sign-off, `top-final-15` sign-off |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% placed, 56.6% routed | `lane-final-5` |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `top-place-5` |
| SLVT share | at most 25% of cells | lane 21.1% placed, 18.3% routed; top 9.2% placed | `lane-final-5`, `top-place-3` |
| Port registers across the levels | within 30 ps of the top's mean at every corner | routed and extracted: at FF all within 30 ps (partitions -7.0 to +30.0 ps, top -18.2 to +23.0 ps); at SS partitions +44.1 to +60.0 ps and top -39.0 to +49.8 ps (the balance on the global route read within 7.6 ps at both corners) | `top-final-15` (`make port-arrival`) |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6, 0 violations; top routed on M2 to M7 with 5,333 router violations after two iterations (stopped there) | `lane-final-5`, `top-final-15` |
| Scan | 4 chains per lane, 36 at the top pins | lane: 4 chains of 650 or 651 flops; top: 36 chains; all shifted with 0 mismatches on the final netlists | `lane-final-5`, `top-final-13` |
| Four-state reset | no control output unknown | both final netlists pass (top: 7 control outputs known in all 100 cycles after reset) | `lane-final-5`, `top-final-13` |
| Withdrawn shape | in no netlist | absent from both levels' netlists and GDS and the lane's views | `lane-final-5`, `top-final-13` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.43% (3.0 mV); top 0.51% on VDD and 0.58% on VSS, each lane counted at its own run's 28.69 mW; estimates on the SRAMs' stated 2 and 4 mW | `lane-final-5` sign-off, `top-final-13` sign-off |
| Size | about 24,000 per lane, 16,000 in the top | lane 31,710 synthesized cells, 36,739 instances routed (taps and macros in, fill out); top 36,894 placed instances; top die 716.42 by 199.26 um | `lane-final-5`, `top-place-6`, `top-final-9` |
| Mutants | 85% of 30, 70% of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `lane-final-5` sign-off, `top-final-13` sign-off |
| Coverage | 90% of lines and branches | lane 99.6% and 99.3%; top 99.1% and 98.9% (the top's sign-off passes it again) | `lane-final-5` sign-off, `coverage-32f3949`, `top-final-13` sign-off |
| DRC, LVS | no class beyond a stock block's | lane passes both; top: 189 LVS shorts at the router's violations (`top-final-15`); DRC 162 markers in 9 rules beyond a stock block's on `top-final-13`, not yet read on `top-final-15` | `lane-final-5` sign-off, `top-final-15` and `top-final-13` sign-off |
| Flat timing, hold at FF across the levels | no negative slack | every lane input meets hold at FF across the levels (worst +34.5 ps, lane 0); the top's own paths miss as in its sign-off | `top-final-15` (`make flat-timing`) |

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

- The top has no signed-off layout. `top-final-13` is its first pass to
  GDS, with its detailed routing stopped after three iterations; each takes
  about an hour on eight threads. The router's worst region is the global
  sequencer's own logic: at the global route, 20 by 5 um windows between
  x = 420 and 440 um hold cells over 82% (`top-final-13`) and 87%
  (`top-final-14`) of their area, where the rest of the band stays mostly
  under 60%. Neither sharing the gate feeds' delay chains nor clearing
  that window of them brought the router's first-iteration count down to
  `top-final-13`'s (26,035 in `top-final-14` and 23,221 in `top-final-15`,
  against 17,880). Both runs' global routes went through 15 and 16
  incremental updates in the balance and hold steps, and the router read
  9% more route guides; a fresh global route after those steps gave
  `top-final-13`'s guide count back, and its router's first iteration ended
  at 17,830 violations against 23,221 on the same cells (scratch run
  `top-grt-fresh-1`), but with nets routed afresh on M2 and M3 that the
  earlier repair had buffered for their first route (setup -99.2 ps and
  slew up to 587.7 ps on `top-final-16`'s fresh route). A fresh route needs
  slew and timing repair after it and is not in the flow. The flow now
  pads every cell by one site (`top-final-16`).
- The top's sign-off misses on `top-final-15` (slack, slew at 3 pins,
  routing, LVS shorts) and the own checks' misses (flat timing on the top's
  own paths, port-register arrival at SS) stand in signoff/pending with their
  figures; its DRC was still running when these records were written, and
  the DRC row still carries `top-final-13`'s figures.
- The balance on the global route uses the global route's clock-wire
  estimate. After extraction the partitions' port registers land 44 to 60
  ps after the top's mean at SS while FF stays within 30 ps. About 20 ps of
  that is explained (the register tree's extracted wires put it 22 ps
  earlier at SS, and the balance added the views' insertion delay without
  the derate that the top's arrivals carry, now fixed); the rest is not.
  The hold misses at SS and in shift mode after extraction do not show on
  the global route, so they need a repair on the routed database.
- The clock gates hang on the trunk, so their clock paths part from the
  register tree's at the clock port, and the SDC's 5% derates cost every
  check between gated and free-running registers about a tenth of the
  insertion delay (712 ps at SS on `top-final-14`'s global route). The
  gated branches are aimed 40 ps late to offset it on the table reads.
  Feeding the gates from the register tree instead would share the path;
  the tree step moved 72 of the 73 gates to the trunk because their
  branches landed more than 15 ps late even from the best tree buffer
  within 100 um.
- No ECO on a routed top database is in the flow: a trial (record *Top
  routing*) repaired on extracted parasitics, and its router then took
  every net again instead of the 2,072 touched ones.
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
