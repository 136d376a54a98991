Top placement with the lane's abstract
======================================

Run ``top-place`` took ``trg_top`` at commit 00a756e through detailed
placement on 4 threads, with the eight lanes from the abstract that
``make lane-views`` wrote from the placed lane of run ``lane-route``. The
die follows from the lane outline::

    die_area: 8 partitions of 79.920 x 159.840 um at a pitch of 90.432 um (channel 10.512 um)
    die_area: die 0 0 716.400 189.270, core 1.728 1.080 714.672 188.190

The placement report read::

    tns max -549362.50
    wns max -740.95
    setup violating endpoints: 1280
    by unit: {gen_lane[3]} 139 {gen_lane[0]} 139 ... u_global_sequencer 151 u_xlane_compare 15

Diagnosis. 1,112 of the 1,280 failing endpoints are the lanes' own pins,
139 on each lane. Their arcs come from the lane's timing view, which was
written from the lane's placement constraints. That view gives the lane's
outputs an arrival of about -1,722 ps after the clock (``scan_out[0]``) and
its inputs a setup of about 1,350 ps (``scan_in[3]``), so the lane's own
port budgets are counted into the arcs. The views must be written from
constraints that hold the clock alone, without port delays or a driving
cell, one corner per session.

The top's own logic misses too. The held-pulse counters of the global
sequencer fail by up to 249 ps::

    u_global_sequencer.gen_hold[3].gen_source[3].hold[0]$_SDFFE_PP0P_/D  1187.89 1436.85 -248.96 (VIOLATED)
    u_xlane_compare.mismatch$_SDFF_PN0_/D                                1175.49 1216.04  -40.55 (VIOLATED)

A trial placement of the same top with an abstract of the earlier,
four-slot lane (87.48 by 174.96 um) had missed by 47 ps, with the cross-lane
compare worst. The hold counters' path runs from a taken arc's consumption
back into every held pulse, so it grows with the band's width. Neither fix
was made in this run: the next steps are views written without port
delays, and a look at the consumption path in the RTL, which is a cheap
place to add a register stage or precompute the consumed set.

The top holds 38,049 placed standard-cell instances (taps and placement
buffers included) against the 16,000 estimate. Not run: the clock tree,
routing and the top's checks beyond the early sign-off run.

Second run with views from a clock-only SDC
-------------------------------------------

Run ``top-place-2`` repeated the placement at commit 832e50d, whose lane
views are written from constraints that hold only the clock and the
functional mode, on 8 threads. The lane boundary no longer fails::

    tns max -54497.38
    wns max -381.01
    setup violating endpoints: 173
    by unit: u_global_sequencer 153 _35368_ 1 _35369_ 1 u_xlane_compare 18
    u_global_sequencer.gen_hold[5].gen_source[5].hold[0]$_SDFFE_PP0P_/D 1187.99 1569.00 -381.01 (VIOLATED)
    u_xlane_compare.gen_lane[2].alive_two$_SDFF_PP0_/D                  1162.84 1301.92 -139.07 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Total negative slack
     - Failing endpoints
   * - ``top-place``
     - -741.0 ps
     - -549,362 ps
     - 1,280
   * - ``top-place-2``
     - -381.0 ps
     - -54,497 ps
     - 173

What is left is the top's own logic. The held-pulse counters miss by more
than in the first run (-249 ps), because the gather's centre registers land
at different places along the band from run to run, and the paths from
them through arc evaluation and the consumption of held pulses cross up to
300 um. Not yet done: pre-placing the centre registers at the centre, or a
transport register from the spare latency cycles, and a registered
difference matrix in the cross-lane compare.

Third and fourth runs: the table read ahead, centre registers and head picks
---------------------------------------------------------------------------

The held-pulse counters of ``top-place-2`` sat about 280 um east of the
global sequencer's state (median x 563 um against 283 um), next to the
gather's centre registers, which the placer had pulled towards their lanes
(median x 532 um, spread from 182 to 663 um). The worst path ran from the
one-hot state through the 16-way table select, the arc evaluation and the
take, and back out to the counters. Three changes went into the next run:

- The current state's four arcs are registers, loaded from a table read
  ahead for each arc's next state, so the select no longer precedes the
  evaluation (RTL).
- A placement hook puts each lane's 41 centre registers in the band's middle
  at the die centre, one 12 um column per lane, before global placement
  (flow).
- The compare's head select was left as it was for this run.

Run ``top-place-3`` (commit 49b9ced, four threads)::

    tns max -267.33
    wns max -75.05
    setup violation count 13
    u_xlane_compare.gen_lane[0].alive_one$_SDFF_PP0_/D  1187.80 1262.85  -75.05 (VIOLATED)
    u_global_sequencer.gen_evaluate[3].word[4]$_SDFF_PN0_/D  1189.39 1176.68  12.71 (MET)

All 13 failing endpoints were the compare's alive flags and its match and
mismatch pulses. The path spent 390 ps on the alive flag, its decode into a
three-way select, the fan-out to 34 record bits and the select itself,
before the tag differences began. The one-hot picks of the age-one and the
newest record are now registered beside the alive flags (commit 32f3949).

Run ``top-place-4`` (commit 32f3949, four threads)::

    tns max -69.09
    wns max -16.65
    setup violation count 8
    hold violation count 0
    Startpoint: gen_lane[0].u_lane_gather/flags[0]$_SDFF_PN0_
    Endpoint: u_global_sequencer.gen_evaluate[0].word[12]$_SDFF_PN0_

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Total negative slack
     - Failing endpoints
     - Worst unit
   * - ``top-place-2``
     - -381.0 ps
     - -54,497 ps
     - 173
     - global sequencer
   * - ``top-place-3``
     - -75.1 ps
     - -267 ps
     - 13
     - cross-lane compare
   * - ``top-place-4``
     - -16.7 ps
     - -69 ps
     - 8
     - global sequencer (from a centre register)

The remaining paths run from a centre register through the arc evaluation
and the take into the next arcs, almost all in cells. The top holds 37,137
standard-cell instances after placement (5,318 um2) and the eight
partitions. The clock is ideal at this stage, so hold was not judged.

Fifth run: the partition row on the track grid
----------------------------------------------

The final layout check found the partitions 6 to 24 nm off the top's lane
pins in ``top-place-4``: the floorplan had cut the core down to whole sites
(712.908 um) and the row was spread over the cut core, at a pitch of
90.426 um. The core is now rounded up to whole sites and the row steps at
90.432 um from the west core edge (commit 74e5025). Run ``top-place-5``
(that commit, four threads, the views of the routed lane ``lane-final-1``)::

    die_area: 8 partitions of 79.920 x 159.840 um at a pitch of 90.432 um (channel 10.512 um)
    tns max -148.78
    wns max -19.47
    setup violation count 16
