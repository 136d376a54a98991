Clean sign-off run, third pass
==============================

Run ``signoff-clean-3`` rebuilds both levels from empty build folders after
two changes: the AXI slave forwards no access whose valids are low at the
handshake edge (commit 64dd696), and the shift SDCs of both levels hold the
SE pin of every scan flop at 1 instead of the ``scan_en`` port, with
``scan_en`` timed as an input into the clock gates' SE pins (166469f). The
flow's own shift sessions (``hold_route.tcl``, ``eco.tcl``) and
``scripts/flat_timing.tcl`` now read the mode SDCs unmodified.

Every stage ran at eight threads. To start the top without waiting for the
lane, the lane was built in a second clean clone beside the top's, and the
top's build began from the committed lane views (LEF and Liberty). The
lane's rebuild gave views equal byte for byte to the committed ones (LEF,
three Liberty views and the netlist), and its build folder was then copied
into the top's, so that the top's finish stage merged that lane's GDS. Both
builds shared the machine with each other and with sign-off and CI runs, so
their stage times are longer than in ``signoff-clean-2``.

Stage durations
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Seconds
   * - lane-synth
     - 64dd696
     - 132
   * - lane-floorplan, -place, -cts, -grt, -route, -finish, views
     - 166469f
     - 116, 400, 186, 195, 2,460, 213, 100
   * - top-synth
     - 64dd696
     - 90
   * - top-floorplan, -place, -cts, -hold, -grt, -route-hold, -route
     - 166469f
     - 111, 917, 278, 189, 362, 469, 7,478
   * - top-eco, -finish, views (first layout)
     - df55688
     - 7,100, 393, 83
   * - top-eco-hold, -finish, views
     - 81aafa6
     - 4,885, 278, 73
   * - top-eco-hold-2, -finish, views
     - 2753d93
     - 3,455, 245, 67
   * - signoff-top (final layout)
     - 347b1f5
     - 1,985

Lane
----

The lane's views came out equal to the committed ones, so its layout is the
one of ``signoff-clean-2``. Its sign-off ends in SIGNOFF PASS with 29 passed,
and with ``--release`` in SIGNOFF PASS with 30 passed (commit df55688), with
setup +110.7 ps at SS, hold +8.7 ps at FF, clock slew 49.7 ps, port skew
16.5 ps, IR 0.43% and 28.69 mW as before. The new shift SDC times 47 more
endpoints (11,559 against 11,512): the SE pins of the lane's 47 clock gates,
which ``scan_en`` now reaches as a timed input.

Top
---

With the mended AXI slave the placement read setup -1.0 ps at SS (the
flow's report after detailed placement) and the global route +0.5 ps, with
no overflow. The hold steps on the global route found -30.5 ps in shift
before repair, now that the clock-gated registers are timed there, and left
+5.0 ps. The router needed seven iterations (18,170, 2,975, 1,918, 180, 57,
2, 0) and 125 minutes, against five in ``signoff-clean-2``.

The ECO's func step read setup -13.5 ps and hold -9.6 ps on the extraction
and changed 253 cells. Its router took out the wires of 33 nets cut inside a
pin and reached 0 violations in its eighth iteration (1,336, 701, 650, 53,
15, 4, 4, 0). The iterations at 4 violations, all on one net beside the
enable of global arc 44's clock gate, ran on one thread for about five
minutes each. The second round read setup +1.74 ps and hold +5.30 ps at SS
and hold +4.23 ps at FF, and changed nothing.

The top's sign-off of this first layout (commit ea17c08, with its views
committed under ``views/trg_top``) ends in SIGNOFF FAIL with 28 passed::

    fail hold/func/SS: -0.003203 ns (at least 0), scan_in[34] to u_global_sequencer.gen_arc[60].arc_register[13]$_DFF_P_/SI; 1 of 15631 endpoints miss
    fail hold/shift/SS: -0.003126 ns (at least 0), scan_in[34] to u_global_sequencer.gen_arc[60].arc_register[13]$_DFF_P_/SI; 1 of 15704 endpoints miss
    fail slew/func/TT: 64.355 ps (at most 60), u_global_sequencer.gen_arc[41].arc_register[21]$_DFF_P_/CLK; 3 of 7224 pins over
    SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

The hold miss is -1.2 ps at TT and -1.6 ps at FF on the same endpoint. Its
input delay counts from the mean arrival (the reference pin reads 564.4 ps
at SS), while the capturing register sits behind the clock gate of global
arc 60 at 650.5 ps, and the data reaches it through two hold buffers. The
ECO's sessions read that path at +5.3 ps, so their repair, which aims at
+5 ps, left it. The three slow clock pins are registers of global arc 41,
30 to 40 um from their leaf driver, which the ECO's func step had reported
at 68 to 72 ps at SS with no nearer leaf of the same root. Everything else
passes, DRC and LVS included. Setup is +1.7 ps at SS, port skew 20.7 ps, IR 0.38%, power 242.3 mW,
41,183 placed cells, and
the top times 31,493 endpoints, 73 more than release 1.0: the SE pins of its
73 clock gates, which ``scan_en`` reaches as a timed input in shift.

The own checks on this layout: final check, withdrawn shape, scan shift
(36 chains) and the four-state reset check pass. ``make liberty-check``
(run ``liberty-check-3``) fails on 306 values of the same kinds as
``liberty-check-2``: the views' earliest clock to output is 18.3 to 22.9 ps
later than flat timing at SS on the top's outputs, and the scan inputs into
the lanes differ by up to 9.8 ps. Flat timing and port arrival were not run
on this layout.

Hold and clock slew steps
-------------------------

The stage ``top-eco-hold`` (``flow/trg_top/eco_hold.tcl``) runs after the
ECO on its routed database. It puts one BUFx2 in front of the SI pin above,
makes the leaf clock driver of arc 41's registers a BUFx16f in SLVT and the
buffer before it SLVT, legalises the two changed cells with every other
cell locked, and routes the touched nets. On the ECO's extraction the slew
at SS at the three pins read::

    eco hold: before, slew at SS 71.6 ps at u_global_sequencer.gen_arc[41].arc_register[21]$_DFF_P_/CLK
    eco hold: after the swaps, on the earlier extraction, slew at SS 60.2 ps at u_global_sequencer.gen_arc[41].arc_register[21]$_DFF_P_/CLK

A swap to SLVT alone, tried first in the same stage, gave 68.0 ps there. The
first attempt of the stage was stopped in its router's second iteration
when the previous session ended. Run again from the same database
(commit 81aafa6), its router started from the whole database and reached
0 violations in its seventh iteration (387, 317, 315, 18, 3, 3, 0) after
80 minutes, and the stage took 4,885 s.

The sign-off command's timing alone (``signoff run --only
slack,clocks,electrical``, run ``top-hold-probe``) on that layout passed the
clock slew check, and read one hold miss at FF in both modes::

    fail hold/func/FF: -0.000115 ns (at least 0), u_global_sequencer.gen_arc[27].arc_register[26]$_DFF_P_/QN to u_global_sequencer.gen_arc[41].arc_register[26]$_DFF_P_/SI; 1 of 15631 endpoints miss

The capturing register is one of arc 41's, whose clock the step had
changed. Its SI pin had not been among the five worst hold endpoints of
``core_clk`` at FF in the first layout (the fifth read +4.4 ps), and the
same hop into register 6 of arc 41 now read +3.4 ps. A second stage,
``top-eco-hold-2`` (``flow/trg_top/eco_hold_2.tcl``, commit 2753d93), puts
one BUFx2 in front of each of the two SI pins, since both lay under the
ECO's 5 ps hold aim, and routes their nets in the same way. Its router
reached 0 violations in its sixth iteration (275, 275, 275, 14, 4, 0) after
57 minutes, and the stage took 3,455 s. It runs after the first stage rather than merging into it,
so that ``make`` from an empty build folder repeats the same two steps. The
flow's own report after fill read setup +1.92 ps at SS and hold +4.13 ps at
FF.

.. list-table:: The top's sign-off timing before and after the hold steps
   :header-rows: 1

   * - Figure
     - First layout (ea17c08)
     - After ``top-eco-hold`` (probe)
     - Final layout (347b1f5)
   * - Setup at SS
     - +1.7 ps
     - +1.9 ps
     - +1.9 ps
   * - Worst hold (corner)
     - -3.2 ps (SS)
     - -0.1 ps (FF)
     - +3.7 ps (FF, ``shift``)
   * - Clock slew at TT
     - 64.4 ps
     - passes
     - 59.5 ps

Sign-off of the final layout
----------------------------

The views of the final layout are committed at 347b1f5, and the top's
sign-off there ends in::

    SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, antenna, faults, record

Hold is +5.4 ps at SS, +4.0 ps at TT and +3.8 ps at FF in ``func``, and
+5.4, +4.0 and +3.7 ps in ``shift`` (``s_axi_bready`` into
``u_axi_slave.s_axi_bvalid``). Setup is +1.9 ps at SS. Clock slew is 59.5 ps,
port skew 20.7 ps, IR 0.38% (VDD) and 0.29% (VSS), power 242.31 mW, DRC and
LVS clean, 41,186 placed cells with 5,364 hold buffers, and 31,493 timed
endpoints. With ``--release`` at the same commit it ends in SIGNOFF PASS
with 31 passed, and its figures lie within the record's bounds. The run is
release 1.1, and ``make release-notes`` wrote its tables from this build
folder.

Because the Makefile gained the second stage, and the Makefile is an input
of the views stages, the lane's views and sign-off ran again at 2753d93:
the views were equal to the committed ones, the sign-off gave SIGNOFF PASS
with 29 passed, and with ``--release`` SIGNOFF PASS with 30 passed. The
same had happened at db3843d, when the first hold step came in (views
equal, SIGNOFF PASS with 29 passed).

The own checks on the final layout: final check (SLVT 9.2% of the top's
cells), withdrawn shape, scan shift (36 chains, 0 mismatches), the
four-state reset check and port arrival pass. Flat timing of both levels
passes in both modes at SS and FF: hold is +2.3 ps at FF in ``shift`` and
+2.5 ps in ``func``, 1.4 and 1.3 ps under sign-off's reading through the
lane views, and every lane input meets hold at FF (worst +44.9 ps,
``lane_data[74]`` of lane 0). Its first attempt ran while the top's
sign-off was still running, and failed because the sign-off report held no
endpoint count yet. It passed when run again after sign-off. ``make
liberty-check`` (run ``liberty-check-4``) fails on 306 values of the same
kinds as before: the views' earliest clock to output lies 18.2 to 20.3 ps
later than flat timing at SS on the top's outputs (25.4 ps on
``scan_out[32]``), and the scan inputs differ by up to 14.5 ps.

Left open
---------

* Flat timing and port arrival were run on the final layout only, not on
  the first layout or the probe's.
* ``make liberty-check`` fails on 306 values (run ``liberty-check-4``), of
  the same kinds as before.
* The two hold steps name their pins from this layout's sign-off, so a new
  layout needs its own list.
