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

![Routed trg_top](doc/top_layout.jpg)

The second picture is the routed `trg_top` of run `top-final-25` (drawn by
`make top-image`), 716.42 by 214.38 um: the eight partitions in one row,
each lane's gather above it, and the cross-lane compare, global sequencer,
AXI slave, configuration hub, timestamp and trigger registers at the
centre of the band under the north pins.

**Status: not signed off by a clean run yet.** The last top that passed
sign-off is `top-final-25`, built from two commits' flows. The lane `trg_lane` passes its full
sign-off run (SIGNOFF PASS, 27 checks; run `lane-final-5`, commit ad733f3,
built again unchanged as `lane-final-6`). The top `trg_top` that passed
(SIGNOFF PASS, 29 checks, empty pending list; setup +8.98 ps at SS, hold
+1.8 ps at FF) is `top-final-25`: the routed database of `top-final-20`
(commit cec7b5a, itself started from `top-final-18`'s global route) taken
through the ECO stage of commit 763cfe9. The specification counts a design
as signed off when one `make signoff` run from a clean checkout gives
SIGNOFF PASS at every level and the own scripts pass, and no such run has
passed yet.

Since `top-final-25`, the flow has been changed at the causes of what
passed by a workaround or went unseen (records in
[runs/closure.rst](runs/closure.rst)): every repair session sets the flow's
dont_use list (`top-final-25` holds 3,820 barred HB4xp67, which
`make final-check` now fails), the own shift sessions time the
clock-gated registers, the ECO's router fails on any violation left and
takes out beforehand the wires cut inside a pin that stopped it with
DRT-1231, the balance on the global route reads clock wires with layer RC
fitted to extraction, the AXI clock's paths are timed in sessions of one
corner after every clock change, stages restart by the content of their
inputs, and `make signoff` pins one thread count.

**The clean run `signoff-clean` (commit c5054f9 for every top stage,
record [runs/signoff_clean.rst](runs/signoff_clean.rst)) signs off the lane
and misses the top by slack alone.** The lane's sign-off passes (34
checks, the same lane as `lane-final-5`). The top's sign-off passes 28
checks and fails slack: setup -3.1 ps and hold -1.6 ps at SS, which the
ECO's router moved after its repair had left +0.95 and +5.39 ps. Routing
(0 violations, the ECO's router without a retry), DRC, LVS, clock slew,
port skew, IR, power and every check of function pass, and no cell is
barred. The own checks pass except flat timing, which reads the same two
misses. The miss stands in signoff/pending. Two changes since then need
the top rebuilt from its tree stage: the ECO's second round (extraction
and repair after its router, which on a copy of the clean run's database
left +6.48 ps of setup and +6.21 ps of hold before routing), and the clock
gates grouped on the register tree (judged at the global route only). The
bench gained a check since c5054f9, so both levels' sign-off runs again
too. The figures below name their runs.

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
| Core clock, routed and extracted, both modes, SS, TT and FF | no negative slack | lane setup +110.7 ps (SS), hold +8.7 ps (FF); top: setup -3.1 ps (SS), hold -1.6 ps (SS), +2.4 ps (TT), +2.8 ps (FF) in func and shift, not met (`top-final-25`: +8.98 ps setup, hold +1.8 ps at FF) | `signoff-clean` sign-off of both levels |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% placed, 56.6% routed | `lane-final-5` |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `signoff-clean` (`make final-check`) |
| SLVT share | at most 25% of cells | lane 21.1% placed, 18.3% routed; top 7.8% routed | `signoff-clean` (`make final-check`) |
| Port registers across the levels | within 30 ps of the top's mean at every corner | routed and extracted: at SS the partitions' port registers -16.1 to +23.7 ps and the top's -24.3 to +1.1 ps; at FF within -15.5 to +16.1 ps | `signoff-clean` (`make port-arrival`) |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6, 0 violations; top routed on M2 to M7, 0 violations after six iterations, and the ECO's router again after six without a retry | `signoff-clean` |
| Scan | 4 chains per lane, 36 at the top pins | lane: 4 chains of 650 or 651 flops; top: 36 chains; all shifted with 0 mismatches on the final netlists | `signoff-clean` (`make scan-shift`) |
| Four-state reset | no control output unknown | both final netlists pass (top: 7 control outputs, lane: 4, known in all 100 cycles after reset) | `signoff-clean` (`make xcheck`) |
| Withdrawn shape | in no netlist | absent from both levels' netlists, views and GDS | `signoff-clean` (`make withdrawn-check`) |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.43%; top 0.56%, each lane counted at its own run's 28.69 mW; estimates on the SRAMs' stated 2 and 4 mW | `signoff-clean` sign-off of both levels |
| Size | about 24,000 per lane, 16,000 in the top | lane 31,710 synthesized cells, 34,999 placed cells routed; top 33,240 synthesized and 41,933 placed cells; outlines 12,774.4 um2 (lane, goal at most 12,775) and 153,585.7 um2 (top, at most 155,320); the account by unit is in the specification | `signoff-clean` sign-off of both levels |
| Mutants | 85% of 30, 70% of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `lane-final-5` sign-off, `top-final-13` sign-off |
| Coverage | 90% of lines and branches | lane 99.6% and 99.3%; top 99.1% and 98.9% (the top's sign-off passes it again) | `lane-final-5` sign-off, `coverage-32f3949`, `top-final-13` sign-off |
| DRC, LVS | no class beyond a stock block's | both levels pass both | `signoff-clean` sign-off of both levels |
| Flat timing, hold at FF across the levels | no negative slack | every lane input meets hold at FF (worst +49.4 ps, lane 0); top paths setup -3.1 ps and hold -1.6 ps at SS in func and shift, as sign-off, not met; every endpoint timed in both modes (31,420 and 11,512, equal to sign-off's) | `signoff-clean` (`make flat-timing`) |

## Building

You need the machine's `signoff` command (the project's sign-off tool),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD, OpenSTA and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-tests, the cases against their generator, sign-off of function (lock, design, bench, mutants, coverage) at the top and lock, design and bench at the lane, the lane through placement with its floorplan check and `signoff run --early`, its views, and the top's synthesis with `--early` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make sim` | Runs the ten bench runs in Verilator |
| `make lane-gp`, `make lane-place`, `make lane-check` | The lane through global placement or placement, and its floorplan and scan check |
| `make lane-final`, `make lane-views` | The lane to GDS, and its hand-off views in `build/trg_lane/views` (LEF, Liberty written one corner per session, netlist, DEF, SPEF, GDS and the SDC of each mode) |
| `make top-place`, `make top-final` | The top through placement, and to GDS: the tree, hold repair after it (`flow/trg_top/hold.sh`), the global route with its clock balance and hold steps (`route_hold.sh`), detailed routing, the ECO stage and fill, final report and GDS (`finish.sh`). `TOP_ROUTE_ITERATIONS` stops detailed routing at an iteration |
| `make top-eco` | The top's ECO on its routed database (`top-final` runs it): extraction in a session of its own, then in func the clock pin and port-register balance by Vt swaps and moves, slew, setup and hold repair, hold in shift, setup and hold at SS alone and hold at FF alone, each on the extracted parasitics, and the router on the changed nets |
| `make top-views` | The top's hand-off views in `build/trg_top/views`, as the lane's |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command at each level, and the own checks below (outside CI). Every stage runs through `scripts/stage.sh` and is skipped while the content of its inputs and the stages before it is unchanged, so an interrupted run resumes from its last finished stage. `SIGNOFF_JOBS` (8) is the one thread count of every stage |
| `make flat-timing`, `make port-arrival` | Flat timing across both levels with each lane's SPEF, and the port registers' clock arrival against the top's mean |
| `make scan-shift`, `make xcheck` | Scan shift through every chain, and the four-state reset simulation, on the gate-level netlists |
| `make final-check`, `make withdrawn-check` | The floorplan, scan and Vt check on the final databases, and the withdrawn macro in every netlist, view and GDS |
| `make lane-image`, `make top-image` | The layout pictures above |
| `make liberty-check` | The top's Liberty views against its netlist and SPEF at SS and FF |
| `make pin-tables` | The pin tables of both levels for the integration notes (`doc/pins_*.csv`) |
| `make prefix-proof` | The proof that the aligner never delivers a short locked word without a restart (SymbiYosys) |

The reference documents are the interface specification
([doc/interface.rst](doc/interface.rst)), the architecture specification
([doc/specification.rst](doc/specification.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)).

## Open items

- The clean run `signoff-clean` misses the top's slack (setup -3.1 ps and
  hold -1.6 ps at SS after the ECO's router). The ECO's second round that
  answers it, and the clock gates on the register tree, have not been
  through a routed run; the top is to be built again from its tree stage.
- The ECO's router ran without the retry in the clean run after the wires
  cut inside a pin were taken out (26 nets). The retry in a fresh session
  stays as a logged fallback.
- Without the barred HB delay cells, hold repair on the top takes about
  1.5 times the cells (5,803 BUFx2 against 3,771 HB4xp67 on the global
  route of `top-s1`), and its setup at SS on the global route is +0.12 ps
  after the hold steps.
- The clock gates hang on the trunk, so their clock paths part from the
  register tree's at the clock port, and the SDC's 5% derates cost every
  check between gated and free-running registers about a tenth of the
  insertion delay. The gated branches are aimed 40 ps late to offset it on
  the table reads. One attempt at a tree with the gates on the register
  tree is being judged on a scratch build at the global route.
- The layer RC that brings the balance's clock estimate to extraction acts
  on data nets too, so only the balance uses it; the repair on the global
  route keeps the platform's figures, and the extracted hold misses of
  gated registers' scan inputs are still found only by the ECO.
- The top's own logic is 36,894 placed instances against the 16,000
  estimate, and the lane 31,710 synthesized cells against 24,000 at the
  smallest accepted slot count. The reasons are in the record
  *PATTERN_SLOTS* in runs/.
- Mutant survivors that no test can reach are listed with their reasons in
  the record *Mutants* in runs/ (lane 9, 12 and 27; top 8, 25 and 102).
- The top's Liberty views give each output one clock-to-output table from
  the late arrival, so their earliest clock to output is up to 25.4 ps (SS)
  and 15.2 ps (FF) later than the block's (`make liberty-check`, run
  `liberty-check-1`, fails on it). Inputs and the latest clock to output
  agree within 1.9 ps. The integration notes give the correction.
