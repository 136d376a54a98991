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

The picture is the routed `trg_lane` of run `lane-final-3` (commit
341531f, drawn by `make lane-image`), 79.92 by 159.84 um: the capture macro
on the west edge, the four table macros on the east edge, and the cells
coloured by unit from the lane pins at the south to the port registers at
the north (aligner, decoder, matcher, sequencer beside the table column,
registers, capture).

**Status: not signed off.** The RTL is complete and passes its testbench,
mutants and coverage. Both levels meet placed timing at 800 MHz. The lane
routes clean. The top is through its clock tree, but its routing stops on
the routed lane's abstract, so the top has no GDS yet and no full sign-off
run exists at the top. RTL freeze is not declared. Figures are from the
commit named in each row's run, listed in [the runs table](runs/runs.csv),
with a record of each deciding run in [runs/](runs/).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 word per lane per cycle | 1.0 (least over the lanes) | `mutants-32f3949`, bench `test=workload` |
| Trigger latency | at most 16 cycles | 11 cycles on every lane | `mutants-32f3949`, bench `test=latency` |
| Core clock at SS, placed | worst slack -62 ps or better | lane +200 ps; top -19.5 ps (16 endpoints) | `lane-place`, `top-place-5` |
| Core clock at SS, after the tree | no negative slack | lane +152.9 ps setup, +10.0 ps hold; top +0.8 ps setup, +10.0 ps hold, both from the flow's estimate | `lane-final-1`, `top-final-1` |
| Core clock at SS, routed | no negative slack | lane +130 ps at global route; not extracted and timed yet | `lane-final-1` |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% (cells, taps and macros over core, placed) | `lane-final-2` |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `top-place-5` |
| SLVT share | at most 25% of cells | lane 21.7% placed, 20.0% routed; top 9.2% placed | `lane-final-2`, `lane-final-1`, `top-place-3` |
| Port registers across the levels | within 30 ps of the top's mean at every corner | lanes 2 to 5 within 22 ps; lanes 0, 1, 6 and 7 46 to 85 ps late (flow estimate) | `top-final-1` |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6 with 0 violations; top not routed | `lane-final-1` |
| Scan | 4 chains per lane, 36 at the top pins | traced and shifted with 0 mismatches: lane 652 or 653 flops a chain, top chains 1,805 to 1,808 | `top-cts-scan` |
| Four-state reset | no control output unknown | passed on the routed lane and the top after its tree | `top-cts-scan` |
| Withdrawn shape | in no netlist | absent from every netlist and view built; the GDS files are not built | `lane-final-1` |
| Size | about 24,000 per lane, 16,000 in the top | 31,808 placed instances per lane at `PATTERN_SLOTS` = 2; 36,966 standard cells in the top | `lane-place`, `top-place-5` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 caught | `mutants-32f3949` |
| Coverage | 90% of lines and branches | lines 99.1%, branches 98.9% | `coverage-32f3949` |
| IR drop, DRC, LVS, flat timing, hold at FF across the levels | 1.0% lane, 2.0% top | not run | |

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
| `make lane-final`, `make lane-views` | The lane to GDS, and its abstract, one corner per session |
| `make top-place`, `make top-final` | The top through placement, and to GDS |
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

- The top does not route: the routed lane's abstract obstructs the lane's
  north pins, because the lane's north row puts its rail, vias and strap
  ends past the outline (run `top-final-1`). The lane flow now drops that
  row, and that flow has not been run; the lane has to be routed again, and
  then the top.
- The lane's GDS of run `lane-final-2` carries that north row; it is the
  one the lane's sign-off run reads. See the runs table for that run.
- The outer four partitions are clocked 46 to 85 ps after the top's mean,
  against 30 ps: the trunk from the clock port already arrives late at their
  taps (run record *Top clock tree*).
- The flow's hold repair at the top loads both corners, so the AXI clock
  takes the slow corner's latency in the fast analysis; 6,022 hold buffers
  went in, more than sign-off needs.
- Not run yet: the full sign-off command at the top, flat timing and hold
  at FF across the levels (finding R12), port-register arrival on routed
  databases, IR drop at both levels, DRC and LVS at the top, and the own
  checks on the top's final database. RTL freeze is not declared.
- The top's own logic is 36,966 placed instances against the 16,000
  estimate, and the lane 31,808 against 24,000 at the smallest accepted slot
  count. The reasons are in the record *PATTERN_SLOTS* in runs/.
- The latency from a global transition to its flags at a lane's events is
  not specified; no test depends on it.
- Three mutants survive: a matcher prefix bit that only matters in a word of
  exactly five symbols, a counter bit above 0xFFFFFFF0, and the hold
  counter of a hit that two pattern slots tie to 0. No test can reach the
  last, and the tool's proof did not finish on it.
