Clean sign-off run
==================

Run ``signoff-clean`` is ``make signoff`` from a clean clone of the
repository, with ``build/`` a link to an empty folder, at eight threads. It
started at commit 96dc0af and was restarted twice while the lane was being
built, at 9c16532 and at c5054f9, each time between commits that changed
the flow's scripts but none of the finished stages' inputs. Each restart
skipped the finished stages by content, and every top stage ran at
c5054f9. The lane came out identical to ``lane-final-5`` (the same final
netlist, MD5 e1ab6bc2).

Stage durations
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Seconds
   * - lane-synth, -floorplan, -place, -cts, -grt
     - 96dc0af
     - 97, 79, 260, 119, 148
   * - lane-route (restarted at 9c16532)
     - 9c16532
     - 1,629
   * - lane-finish, lane views
     - 9c16532, c5054f9
     - 143, 71
   * - lane sign-off
     - c5054f9
     - 482
   * - top-synth, -floorplan, -place
     - c5054f9
     - 65, 71, 530
   * - top-cts, -hold, -grt, -route-hold
     - c5054f9
     - 213, 110, 227, 396
   * - top-route
     - c5054f9
     - 5,199
   * - top-eco
     - c5054f9
     - 3,779
   * - top-finish, top views
     - c5054f9
     - 270, 67
   * - top sign-off
     - c5054f9
     - 2,165

The restarts cost the lane route's first 3 minutes and the lane sign-off's
first 7 minutes.

Lane
----

The lane's sign-off run ends in SIGNOFF PASS (34 checks), with the outline
goal met (12,774.4 um2 against at most 12,775): setup +110.7 ps at SS, hold
+8.7 ps, clock slew 49.7 ps, port skew 16.5 ps, IR 0.43%, 28.69 mW.

Top
---

The global route and its hold steps gave the figures of the scratch build
``top-s1c`` (setup +0.12 ps at SS, hold +5.00 to +5.51 ps in every step, no
overflow). The router converged in six iterations (16,221, 2,296, 1,359,
62, 2, 2, 0) in 87 minutes. The ECO's func step read setup -14.93 ps and
hold -13.97 ps on the extraction, and 89 of the 1,098 port registers more
than 30 ps from the top's mean (338 on ``top-final-20``'s route, before the
balance read extracted clock wires); 46 Vt swaps left 4. Its repair left
setup +0.95 ps and hold +5.01 ps, the shift step found -3.67 ps (-97.04 ps
on ``top-final-20``'s route, before the global route's shift step timed the
gated registers), and the steps at SS alone and FF alone found nothing to
repair. Before its router, the route step took out the wires of 26 nets cut
on a gcell line inside one of their pins. The router then ran without the
retry and ended with 0 violations (2,098, 658, 595, 5, 1, 1, 0)::

    eco route: wires of 26 nets taken out that were cut on a gcell line inside one of their pins
    eco route: 0 router violations left

The flow's final report at SS alone read setup -3.09 ps and hold -1.61 ps,
and its report at FF alone hold +2.79 ps. The top's sign-off run::

    SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-clean``
     - ``top-final-25``
   * - Setup at SS
     - -3.09 ps
     - +8.98 ps
   * - Hold at SS, TT, FF (func and shift)
     - -1.6, +2.4, +2.8 ps
     - +4.9, +9.0, +1.8 ps
   * - Clock slew
     - 58.0 ps
     - 48.4 ps
   * - Port skew
     - 50.1 ps
     - 47.8 ps
   * - IR drop
     - 0.56%
     - 0.50%
   * - Power
     - 242.5 mW
     - 242.5 mW
   * - Placed cells
     - 41,933
     - 40,032
   * - Barred cells
     - 0
     - 3,820
   * - Router violations, DRC
     - 0, passes
     - 0, passes

The worst hold path at SS runs from ``u_cfg_hub.lane_wdata[4]`` through
three hold buffers into the SI pin of ``u_axi_slave.request_wdata[25]``,
whose clock comes through the AXI clock gate from the trunk. The worst
setup paths are the global sequencer's table reads. The ECO's router moved
nets that its repair had timed on the earlier extraction, and both misses
appeared there. The ECO now has a second round: it extracts the first
round's routed database again, repairs at SS alone and at FF alone, and
routes only if a cell changed. On a copy of this database (run
``top-eco-27``, no routing) that round read -3.09 and -1.61 ps, as sign-off
did, and left +6.48 ps and +6.21 ps with 3 hold buffers and 2 resized
cells.

Own checks
----------

``make final-check`` passes at both levels (barred cells 0 at both, SLVT
7.8% of 41,933 at the top and 18.3% in the routed lane, channels 10.512 um,
placed lane utilization 53.4%), as do ``make withdrawn-check``, ``make
scan-shift`` (36 chains, 0 mismatches) and ``make xcheck`` (7 control
outputs of the top and 4 of the lane known in all 100 cycles after reset).
``make port-arrival`` passes: at SS the partitions' port registers lie
-16.1 to +23.7 ps from the top's mean and the top's -24.3 to +1.1 ps, at FF
all within -15.5 to +16.1 ps. ``make flat-timing`` fails on the two misses
that sign-off reads (setup -3.1 ps, hold -1.6 ps at SS, func and shift);
it passes at FF, every lane input meets hold at FF (worst +49.4 ps on lane
0), and its counts equal sign-off's timed endpoints (31,420 and 11,512)
with no endpoint untimed or unclocked without a reason. The run's summary::

    11 passed, 3 failed        (signoff-top, verdict-trg_top, flat-timing)
