Top routing
===========

These runs took the top from global routing towards GDS after
``top-final-12``. They changed the band's power grid, measured the clock on
the global route, and added a step that balances the taps and repairs hold
on the global route before detailed routing.

The band's power grid
---------------------

Detailed routing of ``top-final-9`` took 65 to 100 minutes an iteration on
seven threads, against 13 to 27 minutes for the lane's, and its first
iteration read 25,519 violations. The router's shape counts gave the reason.
The top had 2.8 million V1 shapes, 125,664 on each of V2 to V4 and 324,984
on V6, against 19,620, 13,080 and none in the lane::

    [INFO DRT-0033] V2 shape region query size = 125664.     (top-final-9)
    [INFO DRT-0033] V2 shape region query size = 19620.      (lane-final-5)

The top's rails were tied straight to its 0.544 um M7 straps, so every rail
crossing left a via stack with pads about 0.5 um wide on M3 to M6. Read from
the grid of the floorplan::

    via M3 0.508 x 0.034    via M4 0.514 x 0.046    M5 0.492 x 0.054    M6 0.522 x 0.054

Each strap took about 15 M3 tracks at every rail, a fifth of M3 and M5 in
the band. Commit dfb3aab gives the band, the channels and the feed rows the
partition grid's M5 and M6 straps (0.12 and 0.288 um wide, 5.4 um pitch),
which the M7 straps reach through V6. The rails' stacks then end on M5 with
pads of 0.09 to 0.12 um::

    via M4 0.12 x 0.046     M3 0.09 x 0.034          via M3 0.092 x 0.034

No M5 or M6 grid shape lies over a partition, and the 30 missing M6 to M7
vias at the west edge of lane 1 are the same as before. Run
``top-final-13`` took the new grid from synthesis (commit dfb3aab, eight
threads). The router's first iteration, against that of ``top-final-12``
(the old grid) at the same points:

.. list-table::
   :header-rows: 1

   * - Point of the first iteration
     - ``top-final-12``
     - ``top-final-13``
   * - 20%
     - 1,744
     - 1,135
   * - 40%
     - 8,538
     - 5,300
   * - 50%
     - 13,521
     - 8,418
   * - 70%
     - 14,717
     - 9,127
   * - End
     - 27,102
     - 17,880
   * - Time of the iteration on eight threads
     - 69.6 minutes
     - 58.8 minutes

The violations by kind and layer at the end of the first iteration, old
grid above and new grid below::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       57    534      0   1218      0    663      0    487      0   1255      0     19
    Short                0   2059     88   4111     24    585     41    191     19    214      1      5
    eolKeepOut           0   5115      0    771      0   1049      0    257      0    143      0     15

    Metal Spacing       48    438      0    909      0    592      0     94      0    119      0      2
    Short                0   1891     75    345      3    441      8     55     14    136      2      9
    eolKeepOut           0   4782      0    683      0    625      0     99      0     48      0      0

The M3 shorts fall from 4,111 to 345 and the M5 and M6 spacing violations
by four fifths to nine tenths. What is left is mostly on M2 around the
cells' pins (4,782 end-of-line keep-outs, 1,891 shorts), as in the lane's
first iteration. The iteration's time fell by a sixth only: the die is 11
times the lane's area, and the router's workers cover the partitions too.

Placement moved with the grid, since the placer's congestion estimate sees
it: ``top-final-13`` placed at -1.9 ps against -39.8 ps in ``top-final-10``,
and global routing ended with no overflow at +0.1 ps after the flow's repair
(which began at -230.9 ps). The hold step after the tree left 3,455 hold
cells (4,045 in ``top-final-12``).

The clock on the global route
-----------------------------

The hold sessions after the tree estimated the clock wires at the
platform's figure while the tree step uses M5. On ``top-final-12``'s
database after the tree, hold at FF alone read +10.0 ps with the platform's
figure and -9.7 ps with M5, and -8.0 ps on its global route, so commit
dfb3aab moves the hold sessions to M5.

On ``top-final-13``'s global route, hold at FF alone read -38.7 ps with 353
endpoints failing (TNS -4,106 ps): 166 on lanes 6 and 7's ``lane_data``
pins, 75 in the lane gather slices, 60 in the global sequencer, 47 on AXI
to core paths into the configuration hub. The clock paths showed why. The
register tree's stages are 2 to 13 ps slower each on the global route than
in the estimate that the tree step balanced, so the free-running registers'
median moved from about 284 ps to 360.6 ps at FF, while the gate feeds'
delay chains (short wires) stayed where they were. The wire capacitance of
the clock nets, global route against the estimate on M5:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Estimate (fF)
     - Global route (fF)
     - Ratio
   * - Register tree buffers
     - 346
     - 4,466
     - 5,303
     - 1.19
   * - Register tree leaves
     - 524
     - 1,940
     - 2,389
     - 1.23
   * - Trunk, east and west
     - 10
     - 99
     - 142
     - 1.42
   * - Trunk root
     - 1
     - 20.8
     - 41.3
     - 1.98
   * - Gate feeds
     - 72
     - 245
     - 245
     - 1.00

The partitions' registers then sat at -20.6 to +49.8 ps of the top's mean at
SS and +6.4 to +73.7 ps at FF, with lanes 5 to 7 late at both corners. On
``top-final-12``'s global route they were -40 to +14 ps at SS and -25 to
+31 ps at FF (read from the registers' median), so the balance after the
tree does not survive global routing in either run.

Balance and hold on the global route
------------------------------------

Commit 3763f11 adds ``make top-route-hold`` between global and detailed
routing: ``retap_route.tcl`` takes out or adds a delay buffer at each tap
and gate feed on the global route's parasitics and delays the register
tree's root while a partition is late with no delay buffer left, and
``hold_route.tcl`` repairs setup and hold with both corners loaded (the AXI
clock's paths left out) and then the AXI clock's paths and the input ports
at FF alone. The trials ran in scratch copies of ``top-final-13``'s global
route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Partitions' registers, SS / FF (ps of the mean)
     - Setup, SS alone (ps)
     - Hold, FF alone (ps)
   * - Global route as built
     - -20.6 to +49.8 / +6.4 to +73.7
     - +0.2
     - -38.7 (TNS -4,106)
   * - Hold repair at FF alone (``top-route-hold-1``)
     - unchanged
     - -152.8
     - +5.0 in its own session
   * - Two-corner repair (run twice), then AXI paths at FF (``top-route-hold-2``)
     - unchanged
     - -3.1
     - -22.1 on lane 7's ``lane_data`` (TNS -1,984)
   * - Taps balanced, then the two hold sessions (``top-retap-2``)
     - -14.2 to -35.9 / +3.8 to +35.6
     - -5.6
     - -20.1 on the global sequencer's table reads (TNS -517)

The repair at FF alone put hold buffers on the global sequencer's table
reads and broke setup there, as after the tree, so the fast session is
limited to paths that the two-corner session cannot judge. The first
balancing trial added root delays and tap delays in the same pass and
swung the partitions from +50 to -67 ps at SS; the committed form takes a
root delay in a pass of its own and settles in seven passes with three root
delays. The register tree's mean is then 642.7 ps at SS and 342.9 ps at FF.

The partitions' registers come 47 to 59 ps later against the top's mean at
FF than at SS, so a window of 30 ps either side at both corners leaves
almost no room, and five of the sixteen figures miss it by up to 5.9 ps. The
tap delay buffers are LVT like the tree. Delay buffers whose delay falls
less from SS to FF than the tree's would narrow that spread; that has not
been tried. With the gate feeds balanced to the free-running mean, the
global sequencer's table reads are left at -20.1 ps of hold that the
two-corner session cannot repair without breaking setup: the gated arc
registers launch earlier than before the balance (the gated branches were
up to 53 ps late on the global route as built).

First pass to GDS
-----------------

Detailed routing of ``top-final-13`` ran with the flow of commit 32fe4aa,
before the step above, and ``TOP_ROUTE_ITERATIONS = 2`` (the router's
iterations 0 to 2) so that the first pass reaches GDS and sign-off with
whatever violations the router leaves. Its first two iterations, against
``top-final-9``'s (old grid, seven threads)::

    [INFO DRT-0199]   Number of violations = 17880.    (iteration 0, 59 minutes; top-final-9 25,519)
    [INFO DRT-0199]   Number of violations = 2994.     (iteration 1, 79 minutes; top-final-9 6,660)

The run reached GDS. The router's third iteration ended at 2,408
violations, mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    Metal Spacing        9     68      0    302      0     94      0      9      0      9      1
    Short                0    128      2     55      0     36      0      1      0      3      0
    eolKeepOut           0    597      0    147      0    133      0      6      0      0      0

The routing took 3 hours 34 minutes, fill, the final report and the GDS
merge 8 minutes. The own floorplan, scan and Vt check passes on the final
database (SLVT 8.0% of 40,323 cells, channels 10.512 um, 648 lane pins
under their partition pins, 36 chains with no flop off a chain), and the
withdrawn macro is in none of the ten netlists, views and layouts, the
top's GDS included.

The top's sign-off run (``signoff run signoff/trg_top.toml -j 8
--record``) found the structure check failing on the AXI slave's constant
response bit 0 (the slave answers OKAY or SLVERR only) and its unread
address bits 1 and 0 (word accesses). Both are listed with their reasons
in the configuration, and the structure check alone then passes (7 of 7).

The run's sign-off, check by check (``signoff run signoff/trg_top.toml -j
8 --record``, 1.6d):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (mutants 28 of 30 and 19 of 20, as before)
   * - size, placement, macros, grid, corners, parasitics
     - pass
   * - equiv, rtl, crossings
     - pass: the final netlist equals the synthesized one and matches the RTL
   * - structure
     - fail on the AXI slave's constant response bit 0 and unread address
       bits 1 and 0; listed since, and passing alone
   * - sdc, constrained, exceptions, power
     - pass
   * - ir
     - pass: 0.51% on VDD, 0.58% on VSS against 2.0% (an estimate on the
       SRAMs' stated powers, each lane at its own run's 28.69 mW)
   * - slack
     - fail: setup -42.3 ps at SS (33 endpoints, the global sequencer's
       table reads), hold -45.9 ps at FF (219 endpoints), -29.0 ps at TT,
       -5.0 ps at SS
   * - electrical
     - fail: slew over 320 ps at 69 pins at SS, worst 412.8 ps
   * - clocks
     - fail: clock slew 81.7 ps at TT at 94 of 7,224 register clock pins
   * - routing, lvs
     - fail: the router's 2,408 violations, 110 of them shorts
   * - drc
     - fail: 162 markers in 9 rules that stock blocks do not break (M4
       spacing and bends, V3 to V5 spacing), at the router's violations
       (288 of 1,440 windows)
   * - levels, goals
     - pass

The verdict is SIGNOFF FAIL (22 passed; structure, routing, drc, lvs,
slack, clocks and electrical failed), and its figures are in
runs/signoff.csv.

Half of the router's violations lie between x = 400 and 440 um, east of
the band's centre, where the gate feeds' delay chains stand by the global
sequencer's gates. The own checks on the routed top: flat timing across
both levels with each lane's SPEF finds every lane input meeting hold at
FF (worst +15.9 ps on lane 7, finding R12) and the top's own misses above;
the port registers lie up to +70.2 ps (SS) and +66.0 ps (FF) from the top's
mean, lanes 5 to 7 the latest; scan shift through all 36 chains and the
four-state reset simulation pass. Each miss stands in signoff/pending with
its figure.
