# Kampot-TRG

Kampot-TRG is the eight-lane protocol sequence trigger of an oscilloscope
acquisition ASIC. It takes one 80-bit word per lane per 800 MHz cycle, finds
8b/10b comma or 128b/130b block alignment, decodes and descrambles the
symbols, matches them against programmed ordered-set patterns, runs a
64-state sequencer in every lane and a 16-state global sequencer across the
lanes, and raises `trig_out` to the timebase. It is built in ASAP7 with
OpenROAD-flow-scripts at two levels: the lane partition `trg_lane` (five SRAM
macros, hardened once and placed eight times) and the top `trg_top`.

![Placed trg_lane](doc/lane_layout.jpg)

The picture is `trg_lane` after detailed placement (run `lane-route`,
commit bc2b42f, drawn by `make lane-image`), 79.92 by 159.84 um: the capture macro on the west edge,
the four table macros on the east edge, and the cells coloured by unit from
the lane pins at the south to the port registers at the north (aligner,
decoder, matcher, sequencer beside the table column, registers, capture).

**Status: not signed off.** The lane is placed at 800 MHz with timing met.
The top is placed with the eight lanes from the lane's abstract, 16.7 ps
short at placement, inside the -62 ps goal. Routing, the full
sign-off run and the project's own sign-off scripts are open. Figures are
from the commit named in each row's run, listed in
[runs/runs.csv](runs/runs.csv), with a record of each deciding run in
[runs/](runs/).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 word per lane per cycle | 1.0 (least over the lanes) | `ci-check`, bench `test=workload` |
| Trigger latency | at most 16 cycles | 11 cycles on every lane | `ci-check`, bench `test=latency` |
| Core clock at SS | 1,250 ps | lane: worst setup slack +200 ps at placement | `lane-place` |
| | | top: -16.7 ps at placement (goal -62 ps), 8 endpoints in the global sequencer | `top-place-4` |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% (cells, taps and macros over core) | `lane-place` |
| Channels between partitions | at most 12 um | 10.512 um | `top-place` |
| SLVT share | at most 25% of cells | 21.7% in the lane | `lane-place` |
| Layers | lane M1 to M6, top M1 to M7, M8 and M9 power | lane held to M6 by the floorplan check; top set to M7 in its flow, not checked | `lane-place` |
| Withdrawn shape | in no netlist | absent from the lane's and the top's netlists | `lane-place`, `top-place` |
| Size | about 24,000 per lane, 16,000 in the top | 31,808 placed instances per lane at `PATTERN_SLOTS` = 2; 37,137 standard cells in the top (taps and placement buffers included) | `lane-place`, `top-place-4` |
| Mutants | 85% of 30, 70% of 20 | passed: 29 of 30 and 19 of 20 in `mutants-final`, passed again in `ci-check` | `mutants-final`, `ci-check` |
| Coverage | 90% of lines and branches | passed (not yet in CI) | `mutants-slots2` |
| Port budgets, hold at FF, IR drop, DRC, LVS, scan shift, four-state reset | | not run yet | |

## Building

You need the machine's `signoff` command (the project's sign-off tool),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
Verilator, OpenROAD and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-tests, the cases against their generator, sign-off of function (lock, design, bench, mutants) at the top and lock, design and bench at the lane, the lane through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `--early` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make sim` | Runs the ten bench runs in Verilator |
| `make lane-place`, `make lane-check` | The lane through placement, and its floorplan and scan check |
| `make top-place` | The top through placement |
| `make lane-image` | The layout picture above |

The reference documents are the interface specification
([doc/interface.rst](doc/interface.rst)), the architecture specification
([doc/specification.rst](doc/specification.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)).

## Open items

- The top's timing at placement met the goal only after two RTL changes
  and one placement change: the global table is read ahead, the cross-lane
  compare's head picks are registered, and the gather's centre registers
  are placed at the centre ([runs/top_place.rst](runs/top_place.rst)).
- The top's own logic is 37,137 placed instances against the 16,000
  estimate, and the lane 31,808 against 24,000 at the smallest accepted slot
  count. The reasons are in [runs/pattern_slots.rst](runs/pattern_slots.rst).
- Clock trees, routing, GDS, the hand-off views of the top, the full
  sign-off run at both levels, IR drop, flat timing across the levels,
  port-register arrival, the scan shift simulation and the four-state reset
  simulation are not done. Icarus 13 does not compile the lane front end's
  variable-index part-selects, which the four-state simulation needs.
- The latency from a global transition to its flags at a lane's events is
  not specified; no test depends on it.
- Two mutants survive: a matcher prefix bit that only matters in a word of
  exactly five symbols, which occurs only when lock changes and the prefix is
  then cleared, and a counter bit above 0xFFFFFFF0. The tool's proof did not
  finish on the first, and the second needs about 4.3e8 cycles.
