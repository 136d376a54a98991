Clean sign-off run, second pass
===============================

Run ``signoff-clean-2`` is the continuation of ``signoff-clean`` (record
*Clean sign-off run*) in the same clean clone and build folder, at eight
threads, by ``make release`` (``make signoff`` with the release bars on each
level that passes). Stages were skipped or run again by the content of
their inputs alone. The lane's stages to GDS are those of ``signoff-clean``
(commits 96dc0af and 9c16532), and its views and sign-off ran again at
459f092 because the Makefile and the bench had changed. The top's
synthesis, floorplan and placement are those of ``signoff-clean``
(c5054f9). Every top stage from the tree on ran at 459f092, because the
clock gates now hang on the register tree and the ECO has a second round.
The run was stopped once, after the top's views, so that the top's views
could be committed under ``views/trg_top`` and held by the ``rebuilt``
check. It was then restarted at aa4def7, which changed no stage of either
level's layout. The top's sign-off ran at aa4def7.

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
   * - lane-route, lane-finish
     - 9c16532
     - 1,629, 143
   * - lane views, lane sign-off
     - 459f092
     - 78, 579
   * - lane sign-off with ``--release``
     - aa4def7
     - 717
   * - top-synth, -floorplan, -place
     - c5054f9
     - 65, 71, 530
   * - top-cts, -hold, -grt, -route-hold
     - 459f092
     - 217, 116, 207, 324
   * - top-route
     - 459f092
     - 4,201
   * - top-eco
     - 459f092
     - 5,202
   * - top-finish, top views
     - 459f092
     - 303, 81
   * - top sign-off
     - aa4def7
     - 2,391

Lane
----

The lane's sign-off run at 459f092 ends in SIGNOFF PASS (29 passed, with
``rebuilt`` holding the seven committed views equal to the rebuild), and
the run with ``--release`` at aa4def7 also ends in SIGNOFF PASS (30 passed,
its figures equal to the record). The lane is the same as in
``signoff-clean``: setup +110.7 ps at SS, hold +8.7 ps, clock slew 49.7 ps,
port skew 16.5 ps, IR 0.43%, 28.69 mW, 34,999 placed cells in
12,774.4 um2.

Top
---

After the tree and its hold steps, the global route read setup +0.66 ps at
SS and hold +5.86 ps, the figures of the scratch build that judged the clock
gates on the register tree. The router reached 0 violations in its fifth
iteration (15,766, 2,295, 1,339, 45, 0) in 70 minutes.

The ECO's func step read setup -13.53 ps and hold -5.54 ps on the
extraction. The partitions' port registers lay +21.3 to +48.2 ps from the
top's mean at SS before the Vt swaps on their tap buffers (24 swaps), and
-3.0 to +6.0 ps after. None of the top's 1,098 port registers was more than
30 ps from the mean. The repair changed 162 cells. The shift, SS and FF
steps found nothing to repair (hold +5.01 ps in shift, setup +8.92 ps and
hold +5.07 ps at SS, hold +5.01 ps at FF). Before its router the route step
took out the wires of 27 nets cut on a gcell line inside one of their pins,
and the router ran without the retry to 0 violations (1,844, 666, 621, 42,
7, 0)::

    eco route: wires of 27 nets taken out that were cut on a gcell line inside one of their pins
    eco route: 0 router violations left

The second round read setup +6.20 ps and hold +4.59 ps at SS and hold
+4.92 ps at FF on the routed database extracted again, changed no cell and
so did not route. The flow's final report at SS alone read the same
setup and hold, and its report at FF alone hold +4.92 ps. The top's sign-off run::

    SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-clean-2``
     - ``signoff-clean``
   * - Setup at SS, TT, FF (func)
     - +6.2, +208.2, +259.8 ps
     - -3.1, +188.1, +246.6 ps
   * - Hold at SS, TT, FF (func)
     - +4.6, +6.5, +4.7 ps
     - -1.6, +2.4, +2.8 ps
   * - Hold at SS, TT, FF (shift)
     - +4.6, +5.7, +0.1 ps
     - -1.6, +2.4, +2.8 ps
   * - Clock slew
     - 53.7 ps
     - 58.0 ps
   * - Port skew
     - 18.3 ps
     - 50.1 ps
   * - Clock arrival at the registers, SS, TT, FF
     - 586.4, 442.8, 361.9 ps
     - 608.1, 460.5, 377.0 ps
   * - IR drop
     - 0.38%
     - 0.56%
   * - Power
     - 242.2 mW
     - 242.5 mW
   * - Placed cells, hold buffers
     - 40,494, 4,760
     - 41,933
   * - Router violations, DRC, LVS
     - 0, passes, passes
     - 0, passes, passes

The worst setup path at SS is a global sequencer table read
(``u_global_sequencer.gen_evaluate[2].word[11]`` to ``word[16]``). The
worst hold path in func at FF runs from ``scan_in[35]`` into the SI pin of
``gen_lane[7].u_lane_gather/received_tag[15]``, and the worst hold path of
the run, +0.1 ps at FF in shift, from ``s_axi_araddr[9]`` into
``u_axi_slave.request_address[7]``. The excerpts of these three paths are
in ``runs/top_paths.txt`` (written by ``scripts/path_excerpt.py`` from the
sign-off reports).

The hold at FF in shift is thin. The ECO's steps at SS alone and FF alone
time func only, and its shift step times both corners together, so no step
of the flow reads shift at FF alone. It passes, and it is listed among the
open items.
