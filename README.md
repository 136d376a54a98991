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
with an empty pending list. The top, with a 35 um band, has no GDS and no sign-off run yet. Its
best database is `top-final-12` (commit ff95502), through global routing
with no overflow at +0.4 ps of setup and 4,045 hold buffers. The earlier
`top-final-9` is in detailed routing, whose violations fall slowly (25,519,
6,660, 5,735, 946 and 339 after its first five iterations of up to an hour
each). RTL freeze is not declared.
Figures are from the commit named in each row's run, listed in
[the runs table](runs/runs.csv), with a record of each deciding run in
[runs/](runs/). The lane's sign-off figures are in
[runs/signoff.csv](runs/signoff.csv).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 word per lane per cycle | 1.0 (least over the lanes) | `lane-final-5` sign-off, bench `test=workload` |
| Trigger latency | at most 16 cycles | 11 cycles on every lane | `lane-final-5` sign-off, bench `test=latency` |
| Core clock at SS, placed | worst slack -62 ps or better | lane +200 ps; top -20.1 ps | `lane-place`, `top-final-9` |
| Core clock, routed and extracted, both modes, SS, TT and FF | no negative slack | lane setup +110.7 ps (SS), hold +8.7 ps (FF); top +0.4 ps setup at global route, not extracted | `lane-final-5` sign-off, `top-final-12` |
| Transition loop | one transition per cycle | +402 ps of slack at placement | `lane-place` |
| Partition utilization | 53% at RTL freeze | 53.4% placed, 56.6% routed | `lane-final-5` |
| Channels between partitions | 10 um, at most 12 um | 10.512 um | `top-place-5` |
| SLVT share | at most 25% of cells | lane 21.1% placed, 18.3% routed; top 9.2% placed | `lane-final-5`, `top-place-3` |
| Port registers across the levels | within 30 ps of the top's mean at every corner | after the tree, estimated: lanes -26.5 to -2.3 ps at SS, +9.6 to +24.4 ps at FF; not measured on routed databases | `top-final-12` |
| Routing | lane M1 to M6, top M1 to M7, M8 and M9 power | lane routed on M2 to M6, 0 violations; top globally routed on M2 to M7 with 0 overflow; 339 router violations after five detailed-routing iterations of `top-final-9` | `lane-final-5`, `top-final-12`, `top-final-9-route-2` |
| Scan | 4 chains per lane, 36 at the top pins | lane: 4 chains of 650 or 651 flops shifted with 0 mismatches on the final netlist; top: 36 chains on an earlier netlist after the tree | `lane-final-5`, `top-cts-scan` |
| Four-state reset | no control output unknown | lane final netlist passes; top passed on an earlier netlist after the tree | `lane-final-5`, `top-cts-scan` |
| Withdrawn shape | in no netlist | absent from the lane's netlists, views and GDS and the top's synthesized netlist | `lane-final-5`, `lane-final-3` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.43% (3.0 mV), an estimate on the SRAMs' stated 2 and 4 mW; top not run | `lane-final-5` sign-off |
| Size | about 24,000 per lane, 16,000 in the top | lane 31,710 synthesized cells, 36,739 instances routed (taps and macros in, fill out); top 36,894 placed instances; top die 716.42 by 199.26 um | `lane-final-5`, `top-place-6`, `top-final-9` |
| Mutants | 85% of 30, 70% of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `mutants-80f0440` |
| Coverage | 90% of lines and branches | lane 99.6% and 99.3%; top 99.1% and 98.9% | `lane-final-5` sign-off, `coverage-32f3949` |
| DRC, LVS | no class beyond a stock block's | lane passes both; top not run | `lane-final-5` sign-off |
| Flat timing, hold at FF across the levels | no negative slack | not run on routed databases | |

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
| `make top-place`, `make top-final`, `make top-hold` | The top through placement, and to GDS; `top-hold` is its hold repair between the tree and routing (the core clock's paths with both corners loaded, then the rest at the fast corner alone), which `top-final` runs |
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

- The top has no GDS. Detailed routing of `top-final-9` read 339
  violations after its fifth iteration and was still running at this
  commit (record *Detailed routing of top-final-9*); `top-final-12`'s first
  iteration read as many violations as `top-final-9`'s at the same points,
  and it ended with the session. The top therefore has no full sign-off run, no IR drop, DRC
  or LVS result, and the own checks have not run on its final database.
  `top-final-9`'s logic gathers at the band's centre (60 to 77% of 20 by 5
  um windows after the hold step, while the band's rows are 20.8% full on
  the whole), which is where its router is expected to struggle; the
  violation report of its first iterations has not been read.
- The committed top flow differs from `top-final-9`'s: clock gates whose
  branches land late are fed from the trunk, the target density is 0.45,
  leaf clusters hold at most 10 sinks within 20 um, and the hold step runs
  in two sessions. With these, `top-final-10` to `-12` spread the centre
  (36 to 53% of those windows), put all 73 gated branches within 30 ps of
  the free-running mean at both corners, and cut the hold buffers to 4,045;
  placement closed at -39.8 ps (-20.1 ps in `top-final-9`). Hold at FF
  alone after global routing has not been measured, and the hold sessions
  estimate clock wires at the platform's figure while the tree step uses
  M5.
- `top-final-9`'s taps were balanced on the views of `lane-final-3`; the
  signed-off lane's (`lane-final-5`) insertion midpoint is 14 ps earlier at
  SS and 8 ps earlier at FF. The partitions' registers after the top's
  tree are an estimate (-26.6 to +24.4 ps of the top's mean in
  `top-final-9`, -21.9 to +23.1 ps in `top-final-10`). Port-register
  arrival and flat timing with hold at FF across the levels (finding R12)
  have not run on routed databases.
- Most of the top's hold buffers sit on scan hops between leaves of its
  register tree (4,395 of 6,080 in `top-final-10`).
- The fast-corner hold step alone broke setup at SS: after it, a session
  at SS read -487.6 ps on the global sequencer's table reads (+5.0 ps
  before), and global routing's repair began at -527 to -614 ps in the
  full runs before `top-final-12`. On the worst such path at FF a gated arc
  register launches at 275.7 ps and the table-read register it feeds is
  clocked at 355.7 ps on a late leaf of the register tree. Smaller leaf
  clusters (commit ff95502) halve the tree's spread at FF, and with them
  global routing's repair began at -265.8 ps and ended at +0.4 ps
  (`top-final-12`; records *The hold step breaks setup*, *Smaller leaf
  clusters* and *Global routing with the smaller clusters*).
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
