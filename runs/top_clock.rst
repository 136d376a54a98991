Top clock tree
==============

These runs built the top's clock tree on the placement of ``top-place-4``
(commit 32f3949) in scratch sessions, with the routed lane's views of run
``lane-final-1``, and read the result before repair at both corners in one
session. None of them went on to routing.

Stock tree
----------

With the flow's own settings, the tree builder listed the eight partitions
and all 73 clock gates as macro sinks and built them a tree apart from the
5,177 free-running registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 81 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5177 sinks.

It then balanced that tree against the gates' branches by strings of delay
buffers, 22 of them ahead of the AXI clock gate alone, and the AXI
registers were clocked 870 ps after the clock port at FF while the
free-running registers were clocked at 290 ps::

    u_axi_slave.request_wdata[18]$_DFFE_PP_/SI   -559.67 slack (VIOLATED)   hold, FF
    [INFO RSZ-0046] Found 3993 endpoints with hold violations.

Hold repair in that run had added 1,638 buffers and still read -545.6 ps
when it was stopped. Two variants were read the same way:

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst hold at FF before repair
     - What it showed
   * - stock
     - -559.7 ps
     - delay strings ahead of the gates
   * - ``-balance_levels``
     - -559.7 ps
     - no change
   * - partitions' clock pins cut before the tree
     - -439.9 ps
     - the gates alone still drew delay strings
   * - ``-no_insertion_delay``
     - -221.6 ps
     - no delay strings; the gates' tree reaches them 382 ps after the port at FF, against 208 ps for the registers

Rework by script
----------------

The tree is now built with ``-no_insertion_delay``, and a hook reworks it
before repair: each gate moves to a register leaf and then to the tree
buffer within 40 um that brings its registers nearest the free-running
mean, the gates' own tree is removed, and the partitions hang on a trunk of
their own with taps and delay buffers. Two trunks were tried::

    BUFx12, a stage every 90 um
    clock_taps: gen_lane\[0\].u_lane registers +94.1 ps slow, +70.1 ps fast from the top's mean
    clock_taps: gen_lane\[3\].u_lane registers +1.3 ps slow, +12.9 ps fast from the top's mean

    BUFx16f, a stage every 60 um
    clock_taps: gen_lane\[0\].u_lane registers +80.2 ps slow, +64.7 ps fast from the top's mean
    clock_taps: gen_lane\[1\].u_lane registers +48.2 ps slow, +44.6 ps fast from the top's mean
    clock_taps: gen_lane\[2\].u_lane registers +2.8 ps slow, +16.6 ps fast from the top's mean
    clock_taps: gen_lane\[5\].u_lane registers +26.8 ps slow, +28.7 ps fast from the top's mean
    clock_taps: gen_lane\[7\].u_lane registers +77.2 ps slow, +62.5 ps fast from the top's mean

The second trunk is the one in the flow. The middle four partitions meet
the 30 ps target; lanes 0, 1, 6 and 7 are 46 to 80 ps late, because the
trunk from the port already arrives after the target (207 ps at SS) at
their taps, and taps can only add delay. The top's own registers have a
mean arrival of 418 ps at SS and 224 ps at FF, which sets that target. The
remaining fixes are a faster trunk (a root at the port, wider wire) or a
shorter register tree.

The worst hold path left before repair (-240 ps at FF) runs into the AXI
registers, and its clock path shows SS delays up to the AXI clock gate in
the FF analysis (43 ps for ``clkbuf_0_clk`` against 19 ps on the launch
side). That is the generated clock taking the slow corner's latency when
both corners are loaded in one session. Sign-off times one corner per
session and does not see it, so the flow's hold repair there is
pessimistic and adds buffers that sign-off does not need.

The tree in the flow, and the stop at global routing
----------------------------------------------------

Run ``top-final-1`` (commit 74e5025 with the hook's variables made global,
four threads, the views of the routed lane ``lane-final-1``) took the
placement of ``top-place-5`` through the tree and repair::

    clock_taps: mean register arrival 413.4 ps slow, 217.0 ps fast, over 7224 registers
    clock_taps: gen_lane\[0\].u_lane registers +85.1 ps slow, +71.4 ps fast from the top's mean
    clock_taps: gen_lane\[3\].u_lane registers -8.0 ps slow, +11.0 ps fast from the top's mean
    clock_taps: gen_lane\[7\].u_lane registers +82.2 ps slow, +69.3 ps fast from the top's mean
    [INFO RSZ-0094] Found 151 endpoints with setup violations.
    [INFO RSZ-0046] Found 3679 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6022 hold buffers.
    worst slack max 0.80
    worst slack min 10.00

Lanes 2 to 5 are within 22 ps of the top's mean at both corners, lanes 1 and
6 about 50 ps late and lanes 0 and 7 70 to 85 ps late. Many of the 6,022
hold buffers answer the two-corner error on the AXI clock described above,
so the count is larger than sign-off needs.

Global routing then stopped before it began::

    [ERROR DRT-0073] No access point for gen_lane\[0\].u_lane/cfg_req_addr[0] (trg_lane).

The routed lane's abstract obstructs M1 to M6 from -0.022 to 159.863 um,
past the outline (0 to 159.84 um), because the lane's north row puts its
VSS rail on the die edge, and the rail's vias and strap ends on M3 and M5
reach past the outline. The lane's north pins are on M5 at that edge and
lie wholly inside the obstruction. The placed lane's abstract, which the
top placements used, had no such shapes. The lane floorplan hook now drops
the north edge's row as well as the south one; that flow has not been run
yet.

Port registers across the levels, development run
-------------------------------------------------

``make port-arrival`` ran in its development mode on the top after its tree
(run ``top-final-1``) and the routed lane of ``lane-final-1``, with
parasitics estimated from placement at both levels, so its figures are not
a sign-off result. Latest register against the top's mean, slow then fast::

    gen_lane[0].u_lane outputs  +169.6 ps   +123.1 ps
    gen_lane[3].u_lane outputs   +37.3 ps
    gen_lane[7].u_lane outputs  +164.5 ps
    top from lanes               -66.2 ps    -49.4 ps
    FAIL: development run on estimated parasitics, not a sign-off result (14 failures in 288.3 s)

It agrees in kind with the flow's own figures: the outer lanes late, the
middle ones nearest the mean. It also shows the top's own port registers
spread over 105 ps at SS, which the top's register tree leaves unbalanced.

Register tree delayed at its root
---------------------------------

Taps can only add delay, so the outer partitions could not come earlier.
The hook now delays the top's own register tree at its root, a buffer at a
time, until the tap target is no earlier than the latest partition's pin,
and then pads every other tap one buffer a pass. A scratch run
(``top-dev-cts``, commit 4de5eb6, the placement of a scratch top with the
lane's placed views and the tree with its post-tree views) showed the first
padding rule overshooting, since a delay buffer gave 25 to 35 ps rather than
the 20 ps assumed::

    padded by count:    gen_lane[7] +62.3 ps slow, +54.9 ps fast
    one buffer a pass:  all lanes -13.7 to +11.3 ps slow, +7.7 to +28.3 ps fast

Run ``top-final-2`` (commit 6eb36eb, views of ``lane-final-3``) delayed the
register root by three buffers and brought every lane within 28.3 ps of the
mean at SS, but the fast corner read +12.3 to +44.3 ps: the lanes sit 16 to
28 ps later against the mean at FF than at SS, since the lane's own tree
scales less between the corners than the top's. Moving the target after
the latest lane (``top-final-3``, a fourth root buffer) changed nothing,
because every tap is padded to the target anyway::

    top-final-2  gen_lane[0] +5.6 ps slow, +33.1 ps fast;  gen_lane[7] +28.3 ps slow, +44.3 ps fast
    top-final-3  gen_lane[0] +5.7 ps slow, +33.1 ps fast;  gen_lane[7]  +2.7 ps slow, +31.0 ps fast

Both runs were stopped after the tree. The taps now aim 12 ps before the
mean at SS (``CLOCK_TAP_BIAS``), which centres the two corners on the mean.

Hold at the fast corner alone
-----------------------------

In ``top-dev-cts`` the flow's hold repair, with both corners loaded, read
-251.8 ps into the AXI registers and stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 279 hold buffers.
    worst slack min -216.52

The same database timed with the fast corner alone read -28.4 ps on that
path and -86.2 ps at worst (scan paths between clock-gate branches in the
configuration hub). The capture clock of the AXI path read 536.6 ps with
both corners loaded and 363.9 ps with the fast corner alone: the generated
clock takes the slow corner's latency up to its gate. Hold is therefore
repaired in a session of its own with the fast corner alone
(``flow/trg_top/hold_fast.tcl``, run by ``make top-hold`` between the tree
and routing), and the flow's own sessions repair setup only. On the
scratch database it went from -86.2 ps to +19.8 ps with 6,472 buffers.

Overflow at global routing
--------------------------

Run ``top-final-4`` (commit c240426) aimed the taps 12 ps early and read
the lanes within -26.2 to +2.7 ps of the top's mean at SS and +10.3 to
+31.0 ps at FF (estimated). The fast-corner hold step then found 7,914
endpoints::

    hold_fast: before repair
    worst slack min -101.75
    [INFO RSZ-0032] Inserted 7033 hold buffers.
    hold_fast: after repair
    worst slack min 19.87

Global routing passed pin access, which had stopped ``top-final-1``, but
ran into its congestion iterations. At the tenth, 385 cells held 1,729 of
overflow, all in the band, 1,365 of it between x = 440 and 460 um. That
region (45 by 29 um) holds 795 hold buffers and 757 cells of the global
sequencer, at half its area. Most of the hold buffers sit on scan paths
between clock-gate branches, whose mean arrivals spread from 332 to 489 ps
at SS against 378 ps for the free-running registers: the gates could only
take their feed within 40 um, where no tree buffer was early enough for a
large branch. The run was stopped there, before detailed routing. The
gates may now take their feed within 100 um.

Hold buffers on scan paths
--------------------------

Run ``top-final-5`` (commit 121e4c7) let the gates take their feed within
100 um. It did not help: the wire to a far feed adds delay that the choice
does not count, and the branches' means moved to 389 to 481 ps, 64 of 73
more than 30 ps from the free-running mean. The hold step again added
6,986 buffers, and global routing read 2,892 of overflow at its tenth
iteration. Of the hold buffers on that database, 6,376 drive scan inputs,
401 data inputs and 80 other pins (counted by following each buffer to the
pins it drives).

A scratch stage then reordered each top chain by clock branch after the
tree, keeping its flops (2,127 hops between branches down to 205). The
hold step found 6,299 endpoints instead of 7,859 and added 5,241 buffers,
but global routing became far worse (24,713 of overflow at the tenth
iteration), because each chain then crossed its stripe once for every
branch. That stage was dropped (run ``top-final-6``).

Most of the remaining hold endpoints are scan hops between neighbours of
one branch, whose slack at FF (about 16 ps with no skew) is below the
20 ps target. The hold step now also allows the kit's delay cells, which
the platform's list of barred cells includes with the other
fractional-drive cells.

A lower hold target, and the band
---------------------------------

Run ``top-final-8`` (hold target 10 ps in the fast-corner step, commit
e37a91c with that setting) found 4,617 endpoints and added 4,428 buffers,
against 6,986 at 20 ps. Global routing still did not converge. Total
overflow at each fifth congestion iteration::

    iteration     5      10     15     20     25
    top-final-5   19,359  2,892   -      -      -     (20 ps, stopped at 11)
    top-final-8   15,961  2,230  1,594    988  1,194  (10 ps)

After 30 iterations the router took the non-default rules off the clock
nets and began again, and the run was stopped. The band of 25 um that
the first estimate gave holds the top's own logic (36,894 instances
against the 16,000 estimate); the band is now 35 um tall. (This record
first said the logic filled 80.6% of the band's rows and would fill about
59% of the taller band. That was the flow's utilization, which counts the
partitions: the floorplan check reads the band's rows 20.8% full on the
placement of ``top-final-9``, about 29% for the 25 um band.)

Global routing without overflow
-------------------------------

Run ``top-final-9`` (commit 15460b5: band 35 um, hold target 10 ps in the
fast-corner step, six threads) placed the top at -20.1 ps (76.5%
utilization by the flow's measure, which counts the channels) and built the
tree::

    clock_taps: free-running mean 382.9 ps slow; gated branches' means from 388.0 to 498.4 ps, 67 of 73 more than 30 ps off
    clock_taps: gen_lane\[0\].u_lane registers -24.2 ps slow, +13.2 ps fast from the top's mean
    clock_taps: gen_lane\[5\].u_lane registers -26.6 ps slow, +3.8 ps fast from the top's mean
    clock_taps: gen_lane\[7\].u_lane registers -1.5 ps slow, +24.4 ps fast from the top's mean
    hold_fast: before repair
    worst slack min -204.25
    [INFO RSZ-0032] Inserted 6977 hold buffers.
    worst slack min 9.44                                      (after repair)

All eight lanes are within 30 ps of the top's mean at both corners in this
estimate. The hold step found the global sequencer's arc registers
204 ps short at FF on their scan inputs, because the arc gates' branches
are late, and added 6,977 buffers. Global routing converged this time::

    congestion-5:  575 of overflow;  congestion-10: 1
    Total          5664581        764688           13.50%             0 /  0 /  0
    "globalroute__timing__setup__ws": -0.569322,

Setup after global routing and the flow's setup repair is -0.6 ps on one
endpoint. The flow's two-corner hold figure (-219 ps) is the AXI clock's
latency error and is not repaired there. Detailed routing has started.

Clock gates fed from the trunk
------------------------------

The gates' branches were the cause of most hold buffers: a gate and its
branch's buffers add more delay than any feed of the register tree within
reach can make up, and the root delays that the outer partitions call for
move the whole register tree, gates included. Four scratch runs built the
tree again on the placement of ``top-final-9`` with the views of
``lane-final-4`` (three threads, clock tree step only unless named):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-gates-1``
     - a gate whose branch lands more than 15 ps after the free-running
       mean is fed from the nearest trunk stage through a buffer at the
       gate, padded a delay buffer a pass
     - gated means 497 to 536 ps against 523 ps; the fast-corner hold step
       found 5,049 endpoints (worst -123.4 ps, against 6,266 and -204.3 ps
       in ``top-final-9``) and added 5,193 buffers, 4,247 of them on scan
       inputs (6,040 in ``top-final-9``); lane 7 at +33.0 ps of the mean at
       FF, since the feeds' wires slowed the trunk
   * - ``top-gates-2``
     - feed buffer on the trunk's row below the gate, delays at the gate,
       as many whole steps a pass as the branch is short
     - gated 508.5 to 535.5 ps against 523.4 ps; lanes -25.7 to +5.3 ps at
       SS and +3.1 to +31.8 ps at FF: lane 7 had no delay buffer to shed
   * - ``top-gates-3``
     - gates fed ahead of the root delays, which now leave the latest
       partition 10 ps of room (``CLOCK_TAP_LEAD = -10``)
     - lanes -25.7 to -10.1 ps at SS and +3.0 to +19.3 ps at FF, but seven
       root delays: the latest partition pin came at 317.3 ps against
       290.9 ps without the feeds on the trunk
   * - ``top-gates-4``
     - one branch buffer at each trunk stage carries its gates' feeds
     - six root delays, latest partition pin 294.0 ps; gated means 534.4
       to 561.0 ps against a free-running mean of 549.0 ps, none more than
       30 ps off; lanes -24.5 to -9.2 ps at SS and +10.9 to +19.6 ps at FF;
       680 delay buffers ahead of the gates

The clock-tree figures are the script's own estimate from placement
parasitics. ``top-gates-4``'s form is committed (dbb05c1) and is the tree of
the next full run, ``top-final-10``.

Where the band is dense
-----------------------

Cell area over the placement of ``top-final-9`` (its global-route database,
hold buffers in) in windows of 20 by 5 um: the band's rows are 20.8% full
on the whole (5,207 of 25,025 um2 placed, by the floorplan check), but the
logic sits between x = 140 and 600 um and reaches 60 to 77% in the upper
rows between x = 340 and 480 um, while the windows above lanes 0 and 7 are
empty. Rows from the band's top (per cent of each window)::

    195.0   0 ... 0  3 14 14 14 11  3 35 18 33 35 37 37 37 23  0 ... 0
    190.0   0 ... 0 22 32 32 33 32 39 60 42 67 73 71 73 72 48  0 ... 0
    185.0   0 ... 0 22 26 37 32 39 36 49 31 57 63 71 77 66 36  1 ... 0

Detailed routing of ``top-final-9``
-----------------------------------

The top's detailed routing was taken up again from ``top-final-9``'s global
route on seven threads (``top-final-9-route-2``). The lane's abstract is
unchanged by ``lane-final-5`` (the LEF files are equal), so the run stands
for the present lane. The router's counts after each iteration::

    [INFO DRT-0199]   Number of violations = 25519.    (iteration 0, 66 minutes)
    [INFO DRT-0199]   Number of violations = 6660.     (iteration 1, 100 minutes)
    [INFO DRT-0199]   Number of violations = 5735.     (iteration 2, 93 minutes)
    [INFO DRT-0199]   Number of violations = 946.      (iteration 3, 86 minutes)
    [INFO DRT-0199]   Number of violations = 339.      (iteration 4, 67 minutes)
        Completing 70% with 280 violations.            (iteration 5)

The lane's router, by comparison, fell from 1,823 to 71 in its third
iteration. The sixth iteration was running when this record was last
written, and the top has no GDS in this session.

A full run with the gates on the trunk and a lower density
----------------------------------------------------------

Run ``top-final-10`` (commit ff761f1: gates fed from the trunk, target
density 0.45, the views of ``lane-final-5``, eight threads) spread the
centre: its densest 20 by 5 um windows read 36 to 53% after placement
(SLVT 8.7%). Placement closed at -39.8 ps (-20.1 ps in ``top-final-9``)
and the tree's setup repair at +5.0 ps. The tree::

    clock_taps: 65 clock gates fed from the trunk through 4 branch buffers, ... free-running mean of 412.7 ps
    clock_taps: latest partition pin 294.2 ps without delays; register tree root delayed by 5 buffers; ...
    clock_taps: after the taps, free-running mean 526.5 ps slow; gated branches' means from 514.2 to 555.7 ps, 0 of 73 more than 30 ps off; 65 gates fed from the trunk with 601 delay buffers
    clock_taps: gen_lane\[3\].u_lane registers -21.7 ps slow, +2.6 ps fast from the top's mean
    clock_taps: gen_lane\[0\].u_lane registers -5.2 ps slow, +23.1 ps fast from the top's mean

All lanes sit -21.9 to -5.2 ps at SS and +2.4 to +23.1 ps at FF of the
top's mean in this estimate. The fast-corner hold step found 5,288
endpoints (worst -153.4 ps) and added 6,080 buffers, against 6,977 in
``top-final-9``: 4,395 on scan inputs, 753 on data inputs and 514 on other
pins. The scan hops that remain cross between leaves of the register
tree, not between gated and free-running branches. Global routing's
repair began at -614 ps on 366 endpoints of the global sequencer's table
reads (``top-final-9`` began at -527 ps on 212 and ended at +0.03 ps); it
was still running when this record was written.

The hold step breaks setup
--------------------------

A session at SS alone on ``top-final-10``'s database after the hold step
(placement parasitics, the clock wires on M5 as in the tree step) read
-487.6 ps of setup, against +5.0 ps after the tree's repair. The worst
path runs from lane 7's gather flags to a word of the global sequencer's
table reads and carries six hold buffers (HB4xp67, 84 to 129 ps each at
SS)::

    gen_lane[7].u_lane_gather/flags[1]$_SDFF_PN0_/QN   599.11
    hold16042/Y (HB4xp67_ASAP7_75t_R)                  683.55
    hold11055/Y (HB4xp67_ASAP7_75t_R)                  820.81
    ...
    hold10329/Y (HB4xp67_ASAP7_75t_R)                 2190.12
    u_global_sequencer.gen_evaluate[3].word[12]$_SDFF_PN0_/D   -487.64 slack (VIOLATED)

The fast-corner hold step cannot see setup at SS, so it buffers the shared
end of paths whose other start points are short at FF. The same step is
the likely cause of the -527 ps at which ``top-final-9``'s global-route
repair began. The hold step now runs in two sessions (``make top-hold``):
the core clock's paths first, with both corners loaded so that the repair
keeps setup at SS and the AXI clock's paths left out by false paths that
live only in that session, then the rest with the fast corner alone. Run
``top-final-11`` takes ``top-final-10``'s database after the tree through
the new step and global routing.

Run ``top-final-11`` (commit 010e1f1, the two-session hold step) took
``top-final-10``'s database after the tree through it. The first session
(both corners, AXI paths left out, clock wires estimated at the platform's
figure) found 5,222 endpoints and stopped at -76.8 ps with a warning that
it could not repair them all within the margin; the fast-corner session
then found 215 endpoints and ended at +9.9 ps. The database holds 5,893
cells named ``hold*`` (5,662 in ``top-final-10``; the repair's own count
of inserted buffers wraps in its table, so the cells were counted by
name). Global routing's repair again began far negative (-534.5 ps on
262 endpoints of the global sequencer), so the second session undid what
the first one kept.

The cause is skew that differs between the corners. At FF, on the
database after the tree (placement parasitics, clock wires on M5), a
gated arc register of the global sequencer launches at 275.7 ps through
the trunk, its branch buffer, its feed and nine delay buffers, while the
table-read register it feeds is clocked at 355.7 ps through the root
delays and the register tree, whose last two stages take 45.3 and 63.7
ps of mostly wire delay::

    clock_gate_feed_46_delay_8/Y (BUFx4_ASAP7_75t_L)             220.08
    u_global_sequencer.gen_arc[4].arc_register[5]$_DFF_P_/CLK     275.74
    clkbuf_5_26_0_clk/Y (BUFx12_ASAP7_75t_L)                      291.45
    clkbuf_leaf_99_clk/Y (BUFx8_ASAP7_75t_L)                      355.14
    u_global_sequencer.gen_evaluate[0].word[5]$_SDFF_PN0_/D       -34.69 slack (VIOLATED)

The data path between them then needs hold buffers that setup at SS
cannot afford. This record first put the skew down to the delay chains
shrinking more from SS to FF than the register tree's wire-heavy stages;
the next record shows the gated branches within 30 ps of the free-running
mean at FF as well, so the late capture is the register tree's own spread
(the table-read register's leaf), and the next change is to the tree's
leaf clusters.

Smaller leaf clusters
---------------------

The tree step now also reports the gated branches at FF. On
``top-final-10``'s placement it read them within 30 ps of the free-running
mean at FF as well (261.1 to 291.6 ps against 279.9 ps, run
``top-cluster-1``), so the late capture in the path above is the register
tree's own spread, not the gates: arrivals of all 7,224 registers at FF
and SS in sessions of one corner each (placement parasitics, clock wires on
M5), 5th, 50th and 95th percentile and maximum, and of the global
sequencer's 135 table-read registers:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf clusters
     - All registers, FF (ps)
     - Table reads, FF (ps)
     - All registers, SS (ps)
   * - ``top-cluster-1``
     - the builder's own
     - 301.4 / 315.0 / 341.3, max 356.9
     - 298.0 to 356.5
     - 505.3 / 529.6 / 555.5, max 570.1
   * - ``top-cluster-2``
     - at most 10 sinks within 20 um
     - 313.3 / 322.6 / 332.9, max 353.7
     - 319.0 to 342.4
     - 529.6 / 545.6 / 572.7, max 594.3

Smaller clusters halve the spread at FF and narrow the table reads from
58 to 23 ps, for about 16 ps more insertion at SS, with all gated
branches and lanes still within 30 ps of the mean at both corners in the
tree step's estimate. They are set for the next full run; their effect on
the hold step has not been measured.

Global routing with the smaller clusters
----------------------------------------

Run ``top-final-12`` (commit ff95502, eight threads) took
``top-final-10``'s placement, which the present flow reproduces, through
the tree with the smaller clusters, the two-session hold step and global
routing::

    hold_core: before repair    worst slack min -84.91, 4040 endpoints
    hold_core: after repair     worst slack max -24.23, worst slack min -15.56
    hold_fast: before repair    136 endpoints
    hold_fast: after repair     worst slack min 10.01
    [global route repair]    0* ... -265.844 ...  211 | u_global_sequencer.gen_evaluate\[1\].word\[13\]$_SDFF_PN0_/D
    [global route repair] final ...    0.232 ...    0 |
    "globalroute__timing__setup__ws": 0.36926, overflow 0

Against ``top-final-9``, the database holds 4,045 hold cells instead of
6,977 and 43,168 instances instead of 45,176, global routing's repair
began at -265.8 ps instead of -526.8 ps, and it ended at +0.4 ps with no
overflow. The flow's two-corner hold figure (-193.1 ps) carries the AXI
clock's mixed latency and was not read further; hold at FF alone after
global routing has not been measured. The hold sessions estimate the clock
wires at the platform's figure, while the tree step estimates them on M5,
so the two steps do not see the same skew; that is not yet changed. The
run stopped here: detailed routing takes longer than the session had left.

Detailed routing of ``top-final-12`` was started on eight threads in the
session's last hour. Its first iteration read as many violations as
``top-final-9``'s at the same points (13,521 against 13,231 at 50%, 17,594
against 16,712 at 80%), so the spread centre and the fewer hold buffers do
not ease the router's first pass; where its violations lie has not been
read. The run ended with the session.
