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

The picture is the routed `trg_lane` of run `signoff-clean-2` (drawn by
`make lane-image`; the same database as `lane-final-5`), 79.92 by
159.84 um: the capture macro on the west edge, the four table macros on the
east edge, and the cells coloured by unit from the lane pins at the south
to the port registers at the north (aligner, decoder, matcher, sequencer
beside the table column, registers, capture).

![Routed trg_top](doc/top_layout.jpg)

The second picture is the routed `trg_top` of run `signoff-clean-3`
(release 1.1, drawn by `make top-image`), 716.42 by 214.38 um: the eight partitions in one row,
each lane's gather above it, and the cross-lane compare, global sequencer,
AXI slave, configuration hub, timestamp and trigger registers at the
centre of the band under the north pins.

**Release 1.1: both levels are signed off, by run `signoff-clean-3` (record
[runs/signoff_clean_3.rst](runs/signoff_clean_3.rst)).** The run rebuilt
both levels from empty build folders at eight threads, resumed by content
between commits, and gave SIGNOFF PASS at both levels with and without the
release bars:

| Level | Sign-off | With `--release` | Stages at |
|---|---|---|---|
| `trg_lane` | SIGNOFF PASS, 29 passed (commit 2753d93) | SIGNOFF PASS, 30 passed (2753d93) | synthesis 64dd696, floorplan to GDS 166469f, views 2753d93 (equal byte for byte to release 1.0's) |
| `trg_top` | SIGNOFF PASS, 30 passed (347b1f5) | SIGNOFF PASS, 31 passed (347b1f5) | synthesis 64dd696, floorplan to route 166469f, ECO df55688, first hold step 81aafa6, second hold step 2753d93, views 347b1f5 |

The release is commit 347b1f5, the commit of the top's sign-off and release
run. Its AXI slave forwards an access to the core only at its handshake
(bench `test=reset_axi`), and its shift SDCs hold the scan flops' SE pins,
so that every reader times the clock-gated registers. Both levels time the
SE pins of their clock gates (the lane 11,559 endpoints, the top 31,493).
After the ECO, two scripted steps on the routed database (`top-eco-hold`, `flow/trg_top/eco_hold.tcl`,
and `top-eco-hold-2`, `eco_hold_2.tcl`) add three hold buffers and resize
the leaf clock driver of global arc 41 and the buffer above it. Each
routes only the touched nets and requires 0 router violations.

The top's worst slacks are setup +1.9 ps at SS and hold +3.7 ps at FF in
shift (+3.8 ps in func), with every sign-off check passing: routing (0
violations), DRC, LVS, clock slew 59.5 ps (limit 60 ps), port skew 20.7 ps,
IR 0.38%, 242.3 mW, and no barred cell. The own checks of the run pass:
final check, withdrawn shape, scan shift (36 chains), four-state reset,
flat timing and port arrival. `make liberty-check` fails on 306 values (run
`liberty-check-4`, see the open items). The committed views under
[views/](views/) are held equal to the rebuild by the sign-off command's
`rebuilt` check at both levels. The release tables (views with sizes and
SHA-256, stage durations, verdicts) are in
[doc/release_files.rst](doc/release_files.rst), written by `make
release-notes`.

The flow changes behind the clean runs, each fixed at its cause, are
recorded in [runs/closure.rst](runs/closure.rst): every repair session sets
the flow's dont_use list, the own shift sessions time the clock-gated
registers, the ECO's router fails on any violation left and takes out
beforehand the wires cut inside a pin that stopped it with DRT-1231, the
balance on the global route reads clock wires with layer RC fitted to
extraction, the AXI clock's paths are timed in sessions of one corner after
every clock change, the clock gates hang on the register tree, the ECO
repairs again on its routed database extracted anew, stages restart by the
content of their inputs, and `make signoff` pins one thread count. Release
1.0 (commit aa4def7, run `signoff-clean-2`, record
[runs/signoff_clean_2.rst](runs/signoff_clean_2.rst)) was the previous
signed-off release.

**RTL freeze: commit 56ea5c7.** The one RTL change since then is in the AXI
slave (commit 64dd696): an access whose valids are low at the handshake
edge is not forwarded (bench `test=reset_axi`). The lane's RTL is
unchanged. Both levels' final netlists pass the sign-off command's equivalence and RTL
comparison, the testbench on gates, scan shift and the four-state reset
check. The placed lane outline is 79.92 by 159.84 um at a measured
utilization of 53.4% (`lane-final-5`), and the top's die is 716.42 by
214.38 um. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Since release 1.1 the verification has two more checks, with the RTL
unchanged. `test=coding_128b130b` counts the block that acquires lock with a
pattern of all its 16 symbols, so that the bytes after the header in the
locking word are seen. A second testbench, `tb/trg_trigger_time_tb.sv`,
compares `TRIG_TS` with the timestamp of each trigger by its own edge count,
which the cases cannot do. The sign-off command runs it in its coverage and
mutant checks (`signoff run signoff/trg_top.toml --only coverage`), not in
its bench check or at a release. Each check was seen to fail on a one-line
fault of the RTL that had passed every run (record *Mutants* in runs/).
Release 1.1's sign-off ran neither.

Figures are from the commit named in each row's run, listed in
[the runs table](runs/runs.csv), with a record of each deciding run in
[runs/](runs/). The sign-off figures of both levels are in
[runs/signoff.csv](runs/signoff.csv), written by the run's sign-off.

## Targets and results

The figures are those of release 1.1 (`signoff-clean-3`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 word per lane per cycle | 1.0 (least over the lanes) | `signoff-clean-3` sign-off of both levels, bench `test=workload` |
| Trigger latency | at most 16 cycles | 11 cycles on every lane | `signoff-clean-3` sign-off of both levels, bench `test=latency` |
| Core clock at SS, placed | worst slack -62 ps or better | lane +174.3 ps; top -1.0 ps (the flow's report after detailed placement) | `signoff-clean-3` |
| Core clock, routed and extracted, both modes, SS, TT and FF | no negative slack | lane setup +110.7 ps (SS), hold +8.7 ps (FF); top setup +1.9 ps (SS), hold +5.4 ps (SS), +4.0 ps (TT) and +3.8 ps (FF) in func, +5.4, +4.0 and +3.7 ps in shift | `signoff-clean-3` sign-off of both levels |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% placed, 56.6% routed | `signoff-clean-3` (`make final-check`) |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `signoff-clean-3` (`make final-check`) |
| SLVT share | at most 25% of cells | lane 21.1% placed, 18.3% routed; top 9.2% routed | `signoff-clean-3` (`make final-check`) |
| Port registers across the levels | within 30 ps of the top's mean at every corner | routed and extracted: the partitions' port registers -17.9 to +17.8 ps at SS and -10.1 to +19.4 ps at FF, the top's -23.9 to +20.7 ps at SS and -15.4 to +18.1 ps at FF | `signoff-clean-3` (`make port-arrival`) |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6, 0 violations; top routed on M2 to M7, 0 violations in the router's seventh iteration, the ECO's router in its eighth without a retry, and the two hold steps' routers in their seventh and sixth | `signoff-clean-3` |
| Scan | 4 chains per lane, 36 at the top pins | lane: 4 chains of 650 or 651 flops; top: 36 chains; all shifted with 0 mismatches on the final netlists | `signoff-clean-3` (`make scan-shift`) |
| Four-state reset | no control output unknown | both final netlists pass (top: 7 control outputs, lane: 4, known in all 100 cycles after reset) | `signoff-clean-3` (`make xcheck`) |
| Withdrawn shape | in no netlist | absent from both levels' netlists, views and GDS | `signoff-clean-3` (`make withdrawn-check`) |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.43% at the lane's 28.69 mW; top 0.38% at the top's 242.31 mW, each lane counted at its own run's power; estimates, since the SRAMs count their typical-only Liberty plus the limits' 2 or 4 mW each (*Kampot-TRG integration notes*, "Power") | `signoff-clean-3` sign-off of both levels |
| Size | about 24,000 per lane, 16,000 in the top | lane 31,710 synthesized cells, 34,999 placed cells routed; top 32,802 synthesized and 41,186 placed cells; outlines 12,774.4 um2 (lane, goal at most 12,775) and 153,585.7 um2 (top, at most 155,320); the account by unit is in the specification | `signoff-clean-3` sign-off of both levels |
| Mutants | 85% of 30, 70% of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `signoff-clean-3` sign-off of both levels |
| Coverage | 90% of lines and branches | lane 99.6% and 99.3%; top 98.9% and 98.7% | `signoff-clean-3` sign-off of both levels |
| DRC, LVS | no class beyond a stock block's | both levels pass both | `signoff-clean-3` sign-off of both levels |
| Flat timing, hold at FF across the levels | no negative slack | passes in both modes at SS and FF (worst hold +2.3 ps at FF in shift and +2.5 ps in func, against sign-off's +3.7 and +3.8 ps through the lane views); every lane input meets hold at FF (worst +44.9 ps, `lane_data[74]` of lane 0); every endpoint timed in both modes (31,493 and 11,559, equal to sign-off's) | `signoff-clean-3` (`make flat-timing`) |

## Building

You need the machine's `signoff` command (the project's sign-off tool),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD, OpenSTA and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-tests, the cases against their generator, sign-off of function (lock, design, bench, mutants, coverage) at the top and lock, design and bench at the lane, the lane through placement with its floorplan check and `signoff run --early`, its views, and the top through its floorplan (where the scan flops are swapped in) with `--early` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make sim` | Runs the ten bench runs in Verilator |
| `make lane-gp`, `make lane-place`, `make lane-check` | The lane through global placement or placement, and its floorplan and scan check |
| `make lane-final`, `make lane-views` | The lane to GDS, and its hand-off views in `build/trg_lane/views` (LEF, Liberty written one corner per session, netlist, DEF, SPEF, GDS and the SDC of each mode) |
| `make top-place`, `make top-final` | The top through placement, and to GDS: the tree, hold repair after it (`flow/trg_top/hold.sh`), the global route with its clock balance and hold steps (`route_hold.sh`), detailed routing, the ECO stage, the hold and clock slew step on its routed database (`eco_hold.tcl`), a second hold step after it (`eco_hold_2.tcl`) and fill, final report and GDS (`finish.sh`). `TOP_ROUTE_ITERATIONS` stops detailed routing at an iteration |
| `make top-eco` | The top's ECO on its routed database (`top-final` runs it): extraction in a session of its own, then in func the clock pin and port-register balance by Vt swaps and moves, slew, setup and hold repair, hold in shift, setup and hold at SS alone and hold at FF alone, each on the extracted parasitics, and the router on the changed nets |
| `make top-views` | The top's hand-off views in `build/trg_top/views`, as the lane's |
| `make signoff` | Both levels from a clean checkout to GDS and views, the sign-off command at each level, and the own checks below (outside CI). Every stage runs through `scripts/stage.sh` and is skipped while the content of its inputs and the stages before it is unchanged, so an interrupted run resumes from its last finished stage. `SIGNOFF_JOBS` (8) is the one thread count of every stage |
| `make flat-timing`, `make port-arrival` | Flat timing across both levels with each lane's SPEF, and the port registers' clock arrival against the top's mean |
| `make scan-shift`, `make xcheck` | Scan shift through every chain, and the four-state reset simulation, on the gate-level netlists |
| `make final-check`, `make withdrawn-check` | The floorplan, scan and Vt check on the final databases, and the withdrawn macro in every netlist, view and GDS |
| `make lane-image`, `make top-image` | The layout pictures above |
| `make liberty-check` | The top's Liberty views against flat timing (both netlists, the top's SPEF and each lane's) at SS and FF |
| `make release` | `make signoff`, then each level that passes again with `signoff run --release`, then `make release-notes` |
| `make release-notes` | The release tables in doc/release_files.rst: size and SHA-256 of every view of both levels, stage durations and verdicts, from the build folder |
| `make views` | Copies the small text views of a finished run into `views/` (committed, and held equal to the rebuild by sign-off's `rebuilt` check) |
| `python3 scripts/path_excerpt.py REPORT` | The worst path of a sign-off timing report, clock buffer lines shortened (runs/top_paths.txt) |
| `make pin-tables` | The pin tables of both levels for the integration notes (`doc/pins_*.csv`) |
| `make prefix-proof` | The proof that the aligner never delivers a short locked word without a restart (SymbiYosys) |

The reference documents are the interface specification
([doc/interface.rst](doc/interface.rst)), the architecture specification
([doc/specification.rst](doc/specification.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)).

## Open items

- The top's hold at FF in shift is +3.7 ps (`s_axi_bready` into
  `u_axi_slave.s_axi_bvalid`). The ECO's steps at SS alone and FF alone
  time func only, and its shift step loads both corners, so no step of the
  flow repairs shift at FF alone, and the margin is what was left.
- The views' earliest clock to output is one table built from the late
  arrival, so it lies 18.2 to 20.3 ps (SS) and 9.2 to 9.7 ps (FF) later than
  flat timing on the top's outputs and up to 25.4 ps (SS) and 12.7 ps (FF)
  on the scan outputs. The scan inputs that run into the lanes differ from
  flat timing by up to 14.5 ps (SS) and 10.4 ps (FF), a difference that the
  lanes' views carry and whose cause has not been read. Lane, AXI, trigger
  and reset inputs agree within 3.0 ps and the latest clock to output
  within 1.8 ps (8.9 ps on the scan outputs). `make liberty-check` (run
  `liberty-check-4`, flat timing against the release views) fails on these
  306 values, and the integration notes give the correction.
- The top's two hold steps after the ECO (`eco_hold.tcl`,
  `eco_hold_2.tcl`) name their pins, which sign-off of this layout found
  short of hold or of the clock slew limit. A new layout needs its own list
  from its sign-off, and each step starts its router over the whole
  database (80 and 57 minutes in `signoff-clean-3`).
- The ECO's router ran without the retry in the three clean runs after the
  wires cut inside a pin were taken out (26, 27 and 33 nets). The retry in a
  fresh session stays as a logged fallback.
- Without the barred HB delay cells, hold repair on the top takes BUFx2
  cells, 5,364 of them in release 1.1, mostly on scan hops of the global
  sequencer's arc registers.
- The layer RC that brings the balance's clock estimate to extraction acts
  on data nets too, so only the balance uses it, and the partitions' port
  registers lay up to +48.2 ps from the top's mean at SS before the ECO's
  Vt swaps brought them within the window.
- The top's own logic is 37,376 placed instances in `signoff-clean-3`
  (taps included) against the 16,000 estimate, and the lane 31,710 synthesized cells against 24,000 at the
  smallest accepted slot count. The reasons are in the record
  *PATTERN_SLOTS* in runs/.
- `TRIG_TS` is checked only by the second testbench, which the sign-off
  command does not run at a release. Its trigger times stay below 2^14, so
  bits 31 to 14 of `TRIG_TS_LO` and all of `TRIG_TS_HI` are read only as 0.
- Mutant survivors that no test can reach are listed with their reasons in
  the record *Mutants* in runs/ (lane 9, 12 and 27; top 8, 25 and 102).

## Release 1.1

Release 1.1 is commit 347b1f5 with the layout, views and sign-off of run
`signoff-clean-3`. The small text views of both levels (LEF, Liberty at SS,
TT and FF, the SDC of each mode and the final netlist) are committed under
[views/](views/). The GDS, SPEF and DEF stay in the build folder, and
[doc/release_files.rst](doc/release_files.rst) gives each file's size and
SHA-256 and the run's stage durations. The integration notes
([doc/integration.rst](doc/integration.rst)) are written from this run. The
known limitations are the open items above.
