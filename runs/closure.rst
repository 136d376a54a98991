Closure fixes
=============

These records cover the faults that ``top-final-25`` passed by a
workaround or left unseen, each fixed in the committed flow ahead of the
clean ``make signoff`` run. Figures read at placement or on the global route
come from scratch builds on the placement that ``top-final-18`` and the
current flow both give (the tree step's report before repair is the same in
both: hold -55.95 ps, TNS -13,089.85 ps).

Barred cells
------------

The top's own repair sessions after the tree and on the global route
(``hold_core.tcl``, ``hold_fast.tcl``, ``hold_route.tcl``) and the retap
step loaded the design without the flow's dont_use list, so their hold
repair used HB4xp67, which the platform's ``*xp*`` pattern bars. Each of
them now sets ``DONT_USE_CELLS`` like the flow's own steps. ``make
final-check`` counts the cells of each final database whose master matches
the list, leaving out fill and decap cells and the clock-gate wrapper's
ICGx2, which the RTL instantiates by name. On ``top-final-25`` it fails::

    FAIL  barred cells                                 3820                   target 0
          3820 HB4xp67_ASAP7_75t_R

and passes on ``lane-final-6`` (0). On the global route of the scratch
build ``top-s1`` (commit 96dc0af, four threads), hold repair takes BUFx2
instead:

.. list-table::
   :header-rows: 1

   * - Global route
     - ``top-final-20``
     - ``top-s1``
   * - Barred cells
     - 3,820 HB4xp67
     - 0
   * - Cells named hold*
     - 3,771 (HB4xp67)
     - 5,803 (BUFx2)
   * - Instances
     - 42,748
     - 44,780
   * - Global route overflow
     - 0
     - 0
   * - Tree step's hold repair, after (both corners)
     - 58 buffers, +8.69 ps
     - 457 buffers, -19.88 ps (RSZ-0064)
   * - Hold at FF alone after the tree, after
     - 156 buffers, +10.00 ps
     - 408 buffers, +10.00 ps

A delay cell of the HB family covers about four BUFx2, so the first hold
step stops 19.88 ps short with setup at -1.08 ps, and the FF step and the
steps on the global route finish the work.

Shift mode left untimed
-----------------------

An ASAP7 ICG whose SE is held at 1 passes no clock edge in OpenSTA. Both
levels' shift SDCs hold ``scan_en`` at 1, so the project's own shift
sessions left every clock-gated register untimed, and sign-off, which times
them, found hold misses in shift after the flow had passed them. The shift
step on the global route (``hold_route.tcl``) now leaves ``scan_en`` free
after reading the SDC, as the ECO's shift step already did. The functional
captures are then timed against the shift clock too, which adds only hold
checks. On the global route, before the step's repair:

.. list-table::
   :header-rows: 1

   * - Shift step on the global route
     - ``top-final-20`` (``scan_en`` held)
     - ``top-s1`` (``scan_en`` free)
   * - Hold before repair
     - -0.20 ps
     - -103.64 ps, TNS -4,639.24 ps
   * - Hold buffers
     - 1
     - 293
   * - Hold after repair
     - +5.29 ps
     - +5.04 ps

Restart by content
------------------

The Makefile guarded its long stages by file dates (``-nt``), and the
checkout is laid anew in every session, so a resumed run redid or skipped
stages by accident. Every stage now runs through ``scripts/stage.sh``,
which hashes the stage's command line (with the checkout's own path as
``.``), the content of each input file, and the stamps of the stages before
it, and skips the stage while all of them and its outputs are unchanged.
The flow's own steps are called through their ``do-`` targets, which
compare no dates. Sign-off runs are stages of the same kind. The clean run
shows it: started at commit 96dc0af, stopped in the lane's detailed route,
and started again at 9c16532 (which changed the Makefile and the sign-off
script but no input of the lane's stages)::

    stage lane-synth: inputs unchanged since it finished, skipped
    ...
    stage lane-grt: inputs unchanged since it finished, skipped
    stage lane-route: started at 2026-12-23T13:24:48Z, commit 9c16532 (clean)

In the scratch build ``top-s1``, a change to the balance's scripts ran
``top-route-hold`` alone again, from synthesis to the global route skipped.

Thread count
------------

``make signoff`` runs every stage, sign-off run and own check with one
thread count, 8 unless ``SIGNOFF_JOBS`` says otherwise, and writes it as
the first line of its log (``threads 8, commit 9c16532, started
2026-12-23T13:24:47Z``).

Clock-wire estimate on the global route
---------------------------------------

The balance on the global route (``retap_route.tcl``) puts the partitions'
registers and the top's at the top's mean arrival by the global route's
estimate of the clock wires. Run ``clock-rc-1`` timed ``top-final-20``'s
balanced global route (5_1_grt.odb) one corner a session, against the same
design extracted (6_final.spef). The estimate put the top's registers 25.5
ps later than extraction at SS and 10.0 ps later at FF, and the lanes'
clock pins 12.9 and 4.3 ps later, so that every lane came out later than the
estimate against the top's mean, by 5.6 to 21.0 ps at SS. The ECO's Vt swaps
then moved port registers by up to 40 ps.

The clock nets carry 7,664 fF of wire in the estimate and 6,853 fF in
extraction (0.894). Their extracted resistance, fitted against routed length
per layer, matches the extraction rules' values (M2 30.4 ohm/um against the
platform's 46.2), which alone accounts for 5.2 ps of the 25.5 ps at SS. The
leaf nets run mostly on M2 and M3. ``clock_rc.tcl`` sets the rules'
resistance and a capacitance fitted over all 40,843 nets' extracted wire
capacitance against their global-route length on each layer (it predicts
the clock nets' total within 0.2%):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R
     - Platform C (fF/um)
     - Fitted C
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.160
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.140
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.184
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.118
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.204

Estimate minus extraction, in ps, on the same database:

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS, platform
     - SS, fitted
     - FF, platform
     - FF, fitted
   * - Top's registers, mean
     - +25.5
     - +4.9
     - +10.0
     - -1.6
   * - Free-running registers
     - +31.3
     - +10.1
     - +13.9
     - +1.8
   * - Gated registers
     - +10.9
     - -8.2
     - +0.1
     - -10.3
   * - Lanes' clock pins, mean
     - +12.9
     - -1.3
     - +4.3
     - -3.9
   * - Lane offset from the top's mean, over the eight lanes
     - -21.0 to -5.6
     - -12.0 to -0.2
     - -11.3 to -0.8
     - -7.1 to +2.7

Net by net the scatter is wide (extracted over estimated capacitance has a
median of 0.84 and a 10th to 90th percentile range of 0.71 to 1.05), so no
per-layer figure places every lane. A clock-only fit brought the mean to
-0.5 ps at SS but lowered M4 and M6, where the trunk runs, and put the outer
lanes up to 16.2 ps early. The layer RC acts on data nets too, and with it
the near-critical setup paths read 36.7 ps optimistic on average, so only
the balance sources the file: it reads clock arrival and clock slew alone.
The hold and setup repair on the global route keeps the platform's figures.
With the fit, the balance of ``top-s1`` put the top's mean at 653.8 ps at
SS and 353.2 ps at FF on its own estimate, against 676.8 and 366.0 ps with
the platform's figures, and the lanes' registers at -9.4 to -1.5 ps (SS)
and -8.0 to +0.4 ps (FF) from it. How far the ECO still moves them is read
on the clean run.

The measurement is ``scripts/clock_rc/measure.tcl``, run through the
flow's ``run`` target one corner a session on the global route
(``MEASURE_CASE=grt``, with ``MEASURE_RC`` naming a layer RC file) and on the
extracted database (``MEASURE_CASE=spef``), and the fits are ``fit.py``,
``fit_signals.py`` and ``fit_joint.py`` on its output folder, with the
routed lengths from ``wire_layers.py`` and the extracted resistance from
``spef_res.py``. ``clock_rc.tcl`` holds the values that ``fit_joint.py``
printed.

Hold steps on the global route without the delay cells
------------------------------------------------------

With BUFx2 for hold, the core step of ``hold_route.tcl`` in ``top-s1``
left setup at SS at +0.12 ps when its repair ended, and its legalisation
and incremental route then read -11.33 ps on the cross-lane compare
(``gen_lane[6].u_lane_gather/record_tag[5]`` to
``u_xlane_compare.gen_lane[5].pick_newest``). The core step and the SS step
now estimate the new routes and repair setup and then hold again before
they write the database, and the SS step, which times the AXI clock's paths
correctly, comes last. A setup repair alone in the SS step (``top-s1b``)
moved hold at SS from +5.51 to -11.77 ps; with the hold repair after it
(``top-s1c``):

.. list-table::
   :header-rows: 1

   * - Step on the global route, after repair
     - Setup at SS
     - Hold
   * - core (both corners)
     - +0.12 ps
     - +5.00 ps
   * - fast (FF alone)
     -
     - +5.02 ps
   * - shift (both corners, ``scan_en`` free)
     -
     - +5.00 ps
   * - slow (SS alone)
     - +0.12 ps
     - +5.51 ps

``top-final-20`` read +0.92 ps of setup at the same point. The clean run's
global route gave the same figures as ``top-s1c``.

The ECO's router
----------------

``eco.tcl``'s route step checked only that every net was routed, so the
first route of ``top-final-25`` wrote a database with 599 router
violations, and fill and GDS ran on it. The step now counts the violations
in the router's final report and stops on any.

Both ECO routes had stopped in their third iteration with::

    [ERROR DRT-1231] Pin u_axi_slave.request_wdata\[13\]$_DFFE_PP_/SI does not have access point

Run ``eco-pins-1`` read the ECO's databases without routing. The ECO's
legalisation keeps its padding (every pair of cells has at least two free
sites, before and after the ECO), the nearest new cell (hold13753, a BUFx2)
stands 13 sites from the register, and the router's pin access gives the
pin its access point at M2 (336.213, 210.483) um in both databases. The
pin's own net is one that the ECO does not touch, and the main route had
cut its M2 wire at x = 336.300 um, inside the pin's shape (336.185 to
336.308 um). That is a gcell line, and in the router's schedule the third
iteration's workers start there: such a worker takes the pin in through the
cut end, keeps only the access points inside its box, finds none, and
stops. The retry that first took out the net's wire routed clean. 28 nets on
cell pins carry such a cut in the routed database, half of them on edges of
the second iteration's workers.

The route step now takes out, before the router starts, the wires of every
net that ends on a gcell line inside one of its own cell pins (28 nets on
``top-final-25``'s ECO database, none left after). The retry in a fresh
session stays as a fallback and is logged. Whether the router now runs
without it is read on the clean run.

The AXI clock in two-corner sessions
------------------------------------

With both corners loaded, the generated AXI clock takes the slow corner's
latency at FF, so the two-corner repair sessions leave the AXI clock's paths
out and the flow's final report read hold at FF that sign-off did not
(-264.9 ps in one record). The ECO changes the clock (Vt swaps on the taps
and leaf drivers, moved clock pins), and no session timed the AXI paths
after it. The ECO now has a step at SS alone (setup, then hold of the AXI
clock's paths and the ports) and one at FF alone (hold), and the fill,
final report and GDS run with the slow corner alone, followed by a report
of the fast corner alone (``6_report_fast.log``). Run ``top-eco-26`` ran the
new steps on ``top-final-25``'s routed database, which sign-off had passed:
SS alone read setup +8.90 ps and hold +5.30 ps, FF alone hold +5.05 ps,
and neither step changed a cell.

Clock gates on the register tree
--------------------------------

The tree step moved each clock gate to a leaf of the register tree and fed
from the partitions' trunk every gate whose branch still landed more than
15 ps late (67 of 73), so the gated registers' clock paths parted from the
free-running registers' at the clock port. About 600 ps of insertion at SS
was then not common, and the 5% derates cost each check between them about
a tenth of it, which the balance offset by aiming the gated branches 40 ps
late (``CLOCK_GATE_BIAS``).

One attempt, ``top-gates``, on the same placement and stages as ``top-s1c``.
The tree builder cannot balance through the gates: counting their insertion
delays (the tree command without ``-no_insertion_delay``) added 75 delay
buffers, moved the free-running registers from 396.1 to 668.0 ps at SS,
left the gated branches at 636.5 to 934.6 ps, and found no clock path for
the 95 AXI registers (CTS-0179). ``clock_taps.tcl`` now groups the gates
with their neighbours (at most 8 within 20 um, 12 groups) and hangs each
group's tap buffer on the register-tree node within 100 um whose arrival,
with the tap, the gate and its branch, lands the group's registers at the
free-running mean (at most two taps on a tree net), with delay buffers ahead
of a tap for the rest. The balance on the global route trims each group's
delay chain, and ``CLOCK_GATE_BIAS`` becomes 15 ps by the same rule (a
tenth of the unshared path's mean over SS and FF). The trunk feeds (67 feed
buffers, 2 branch buffers and 137 delay buffers) give way to 12 taps and 17
delay buffers.

.. list-table::
   :header-rows: 1

   * - Global route, after the four hold steps
     - ``top-s1c`` (trunk feeds, bias 40)
     - ``top-gates`` (taps on the tree, bias 15)
   * - Setup at SS
     - +0.12 ps
     - +0.66 ps
   * - Hold at SS, FF, both corners, shift
     - +5.51, +5.02, +5.00, +5.00 ps
     - +5.86, +5.02, +5.01, +5.01 ps
   * - Hold before the repair on the global route (core, FF, shift)
     - -91.70, -31.53, -104.04 ps
     - -6.08, +3.58, -30.81 ps
   * - Hold buffers on the global route
     - 853
     - 319
   * - Tree's hold step, end (hold, setup)
     - -19.88 ps, -1.08 ps
     - +9.78 ps, +1.03 ps
   * - Cells after the last step
     - 41,561
     - 40,332
   * - Global route overflow
     - 0
     - 0
   * - Partitions' registers from the top's mean, SS
     - -9.4 to -1.5 ps
     - -6.3 to +5.9 ps
   * - Same, FF
     - -8.0 to +0.4 ps
     - -9.6 to +6.1 ps
   * - Clock path shared with the free-running registers, mean over the gates (SS, FF)
     - 45.3, 24.8 ps (none for 67 gates)
     - 428.6, 231.4 ps
   * - Gated minus free-running mean arrival (SS, FF)
     - +50.9, +11.0 ps
     - +19.4, +0.7 ps

Hold, setup and the port registers' window hold, so the tree is adopted
(commit after c5054f9). It has not been through detailed routing, the ECO
or sign-off. Both builds still add over 4,000 hold buffers right after the
tree, mostly on scan inputs of the global sequencer's arc registers, where
hops between groups hung on different tree nodes part high in the tree.
The clean run started before this change, so its top is built again from
the tree stage at the commit that carries it.
