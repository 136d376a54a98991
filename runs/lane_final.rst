Lane through routing
====================

The lane went from placement to routing twice in this work. Both runs use
the netlist of the placed lane in ``lane_place.rst`` and eight threads.

First trial: three pins the router could not reach
--------------------------------------------------

Run ``lane-route`` (commit bc2b42f) built the clock tree and routed
globally with no overflow and +145 ps, but its detailed route stalled. After
39 iterations three violations were left, all of the same kind::

    violation type: Metal Spacing
        srcs: net:table_read_data\[0\] inst:u_sequencer/g_table\[1\].u_table/u_macro
        bbox = (63.2000, 138.2400) - (63.2240, 138.2880) on Layer M4

Each sat at ``rd_out[0]`` of a table macro, the pin 48 nm above the macro's
south edge, where the M4 blockage of the abutted macro below began. The
run was stopped. The table column now keeps 2.16 um between macros (commit
47bb2e5), and the floorplan check holds that spacing.

Second run: routed clean, one rail unconnected
----------------------------------------------

Run ``lane-final-1`` (commit 4559a04, spacing in place) went through the
clock tree, global and detailed routing, fill and extraction::

    [INFO RSZ-0046] Found 724 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2197 hold buffers.
    worst slack max 152.91
    worst slack min 10.00
    [INFO FLW-0009] Clock core_clk slack 130.005          (after global route)
    [INFO DRT-0199]   Number of violations = 12464.       (first iteration)
    [INFO DRT-0199]   Number of violations = 0.           (sixth iteration)
    Took 4234 seconds: detailed_route ...

Detailed routing took 71 minutes. Most of the 2,197 hold buffers sit on the
SRAM inputs and the lane inputs, whose minimum input delay is -50 ps.
Global routing found no overflow, with M2 at 47% and M3 at 46%.

The final report then stopped::

    [WARNING PSM-0038] Unconnected shape on net VSS at (18.738um, -0.009um) - (79.920um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The VSS rail of the south row lies on the die edge, because the core fills
the die. Its vias to the M5 straps would have crossed the edge and were not
made, so every cell in that row had no ground. No GDS was written. The
routed database, its SPEF and the timing views written from it were kept
for the top's clock work (views ``views_r1``). The clock insertion read
from those views is 186 to 236 ps at SS and 113 to 146 ps at FF (earliest
to latest register, rising edge).

A post-floorplan hook now removes the row on the south edge before taps
and the grid are made (commit c8526ac). The outline and the macros are
unchanged, and the core loses 22 um2. Moving the core up by one row
instead was tried and dropped: the placer refuses a macro outside the
core, and the capture macro then leaves the M4 track grid.

Not run on ``lane-final-1``: the sign-off command, and the project's own
checks other than the floorplan check (it passed: 55.5% utilization after
routing, not judged, SLVT 20.0%, four chains of 652 or 653 flops), the scan
shift and the four-state simulation, which passed on its netlist.

Third run: GDS, and a sign-off run cut short
--------------------------------------------

Run ``lane-final-2`` (commit c8526ac, the south row dropped, eight threads)
routed with 0 violations (detailed routing 4,060 s), and wrote the GDS. The
flow's final report read setup +151.4 ps and hold -2.2 ps at its two
corners, a clock skew of 172 ps, 34,658 standard cells, 55% utilization
(53.4% placed), and a worst VSS drop of 52 mV in the flow's own analysis.

The sign-off command (``signoff run signoff/trg_lane.toml -j 8 --record``)
on that database passed lock, placement, grid, size, structure, design,
equiv, parasitics, electrical, corners, macros, lvs, crossings,
exceptions, constrained, clocks, sdc, coverage, bench, routing and power.
It failed slack on hold at FF in both modes by 0.3 ps, one endpoint::

    request_data[1] -> u_sequencer/g_table[0] wd_in[33]    hold -0.3 ps (func and shift, FF)

The machine stopped while ir, drc, gatesim, rtl, mutants, levels, goals,
faults and record were still running, so those have no result for this
run. The lane's hold repair target is now 20 ps (commit 341531f), since a
repair to 10 ps in the flow left 0.3 ps missing at sign-off, and flat
timing inside the top is 4 to 6 ps worse than the block alone. The north
edge's row also still carried its rail on the die edge in this run, which
is what stopped the top's routing (*Top clock tree*).

Fourth run: both edge rows dropped, hold to 20 ps
-------------------------------------------------

Run ``lane-final-3`` (commit 341531f: the north and south edge rows dropped
and the hold repair target at 20 ps, eight threads, 6,349 s in all) went
from synthesis to GDS::

    [INFO RSZ-0046] Found 2392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4101 hold buffers.
    worst slack max 124.31
    worst slack min 20.01
    [INFO FLW-0009] Clock core_clk slack 113.165          (after global route)
    Total          1349240        360678           26.73%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 12644.       (first iteration)
    [INFO DRT-0199]   Number of violations = 0.
    Took 4383 seconds: detailed_route ...
    worst slack max 115.00                                (final, both corners)
    "finish__timing__hold__tns": 0,
     171.23 setup skew
    "finish__design__instance__count__stdcell": 36550,
    "finish__design__instance__utilization": 0.565585,
    Worstcase IR drop: 9.19e-03 V                          (VDD, flow's own analysis)
    Worstcase IR drop: 1.00e-02 V                          (VSS)

The hold target of 20 ps took 4,101 buffers, against 2,197 at 10 ps, and
the utilization after routing is 56.6% (placed 53.4%). Global routing had
no overflow, with M2 at 47.5% and M3 at 46.2%. The abstract written from
this database (``make lane-views``) keeps its obstructions inside the
outline (0 to 79.92 um by 0 to 159.84 um), so the lane's north pins are
free again. Its clock insertion is 190.7 to 241.2 ps at SS and 116.0 to
148.8 ps at FF (earliest to latest register, rising edge).

Sign-off of the fourth run
--------------------------

``signoff run signoff/trg_lane.toml -j 6 --record`` on ``lane-final-3``
(commit f3996e5) failed one check, the RTL comparison, and passed the rest::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 96 of 2624 registers' next states differ from the RTL: u_aligner.align_count[0], ...
    figures: ... setup_slack_ns=0.11236 hold_slack_ns=0.009087 power_mw=28.737 ...
    SIGNOFF FAIL trg_lane (not signed off): 26 passed; failed: rtl

Hold at sign-off is +9.1 ps, against the 20 ps target of the flow. The 96
registers are all in the aligner's 8b/10b path. The RTL registers the
same value twice (``stage_first_residue[9]`` and
``stage_first_residue_after[8]`` both take ``first_residue[9]``), and
synthesis keeps one of such a pair; every register in the list lies
downstream of these. That is the probable cause, not yet confirmed by a
rerun, and the RTL change that removes the duplicates is the next work. The
bench passes on the synthesized and final netlists, and the final netlist
is proved equal to the synthesized one. The item stands in the pending
list.

The project's own checks passed on this run: the floorplan check (53.4%
placed, 56.6% after routing, SLVT 21.7% placed and 18.9% routed, four
chains of 652 or 653 flops), the scan shift through the four chains on the
final netlist, and the four-state reset simulation (four control outputs
known in all 100 cycles after reset).

Fifth run: the RTL change
-------------------------

Run ``lane-final-4`` (commit 56ea5c7, the aligner's residues after the
first comma derived after the stage register) went to GDS with 0 router
violations (4,222 hold buffers, +114.0 ps after global routing, +124.6 ps
in the flow's final report). The sign-off run passed the RTL comparison
and failed the clock check::

    FAIL  rtl          6 of 7 items passed
          fail pending/registers: nothing fails under the pending row trg_lane:rtl:registers: remove the row
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 94.828 ps (at most 60), u_sequencer/threshold_event[3]$_SDFF_PN0_/CLK; 9 of 2602 pins over
    figures: ... setup_slack_ns=0.11757 hold_slack_ns=0.009048 power_mw=28.693 ...
    SIGNOFF FAIL trg_lane (not signed off): 25 passed; failed: rtl, clocks

The RTL row is gone from the pending list. The slew miss is new in this
run: the leaf net ``clknet_leaf_99_clk_regs`` carries nine flops and, by
the repair hook, the clock pins of table macros 0 and 1, 24 um apart, on
one BUFx8. The hook has to spread the SRAM clock pins over leaves, or give
each a buffer. The clock insertion from this run's views is 166.8 to
257.5 ps at SS, wider than the 190.7 to 241.2 ps of ``lane-final-3``.

The rest passed: slack (+117.6 ps setup at SS, +9.0 ps hold at FF), IR
drop 0.43%, drc, lvs, routing, coverage (99.6% of lines, 99.3% of
branches), mutants (27 of 30 and 20 of 20, survivors 9, 12 and 27 as
before), gatesim and equivalence. The own checks passed on its databases:
floorplan and scan (53.4% placed, 56.6% routed, SLVT 21.1% placed and
18.3% routed, four chains of 650 or 651 flops), scan shift, the four-state
reset simulation and the withdrawn-macro check.

An ECO on the routed lane, and the hook
---------------------------------------

A scripted ECO on the routed database of ``lane-final-4`` moved the clock
pin of table macro 1 from ``clknet_leaf_99_clk_regs`` to the nearest
free-running leaf without an SRAM pin (``clknet_leaf_100_clk_regs``, 13.3
um from that leaf's register), took the two nets' wires off and routed
again on four threads, with the other wires kept (total wire length
210,864 um before and after)::

    [INFO DRT-0199]   Number of violations = 318.     (iteration 0, filler cells in)
    Metal Spacing      123    188      0              (M1, M2, M3)
    [INFO DRT-0199]   Number of violations = 310.     (iteration 1, 25 minutes)

With the filler cells taken out before the route, the first iteration
showed the same counts as far as it ran (228 at 60%). The router was not
mending them, the cause was not found, and each iteration walks the whole
lane (about 25 minutes on four threads), so the ECO was dropped. The fix
went into the repair hook instead: each SRAM clock pin goes to the nearest
free-running register leaf that carries no other SRAM clock pin, and the
lane is routed again from the tree as ``lane-final-5`` (commit ad733f3).
Before the fix, a session at TT on the sign-off's extracted parasitics read
these slews on that leaf: table 1's clock pin 76.8 ps and table 0's 62.7
ps with the stock BUFx8; a BUFx16f or a BUFx24 there still left 72.6 and
68.9 ps at the far register, since the wire to the two 25 fF pins sets most
of it.

Sixth run: one SRAM clock pin per leaf
--------------------------------------

Run ``lane-final-5`` (commit ad733f3) took the placement of
``lane-final-4`` (synthesis and placement are unchanged, since neither the
RTL nor their settings changed) from the tree to GDS on eight threads. The
hook hung the five SRAM clock pins on five leaves::

    Clocked u_sequencer/g_table\[0\].u_table/u_macro from clknet_leaf_99_clk_regs, 9.5 um away
    Clocked u_sequencer/g_table\[1\].u_table/u_macro from clknet_leaf_100_clk_regs, 13.3 um away

Detailed routing ended clean after ten iterations (12,693, 2,433, 1,823,
71, 14, 11, 11, 7, 7, 0), with 4,170 hold buffers; the flow's final report
reads +116.8 ps setup and +6.9 ps hold. The clock insertion from its views
is 166.5 to 237.3 ps at SS and 102.9 to 146.2 ps at FF.

``signoff run signoff/trg_lane.toml -j 8 --record`` passed::

    PASS  clocks       10 of 10 items passed
          slew/func/TT: 49.661 ps (at most 60), u_sequencer/threshold_event[2]$_SDFF_PN0_/CLK; 0 of 2602 pins over
          port_skew/func/SS/core_clk: 0.016493 ns (at most 0.0625); 0 of 220 port registers over
    PASS  ir           drop/VSS: 0.43171 % (at most 1), 3.02 mV at u_sequencer/g_table[0].u_table/u_macro
    figures: ... cell_area_um2=4329.8 wire_length_um=2.1113e+05 power_mw=28.693 period_ns=1.25 setup_slack_ns=0.11072 hold_slack_ns=0.008667 ...
    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The pending list is empty. Coverage is 99.6% of lines and 99.3% of
branches, and the mutants 27 of 30 and 20 of 20 (survivors 9, 12 and 27 as
before). The IR figure rests on the SRAMs' stated powers of 2 and 4 mW
and on the abstract SRAM views, so it is an estimate.

The project's own checks on this run's databases passed: the floorplan and
scan check (53.4% placed, 56.6% after routing, SLVT 21.1% placed and 18.3%
routed, four chains of 650 or 651 flops), the scan shift through the four
chains on the final netlist (``make scan-shift NETLIST_LEVELS=trg_lane``),
the four-state reset simulation (``make xcheck NETLIST_LEVELS=trg_lane``)
and the withdrawn-macro check over the lane's netlists, views and GDS.
