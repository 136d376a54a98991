Kampot-TRG design review
========================

Before design work started, the plan was reviewed against the targets by
reviewers who had no part in it. Each reviewer looked for one class of fault
across the whole design: ordinary operation, limits, errors and mode changes,
and the budgets. They worked concrete cases through the plan by reading only,
and reported a fault only where they could show its failing case. Findings R1
to R13 come from that review. R14 to R18 come from a second reading of the
fixed plan, also by reading. No simulation or layout run was made for either.
R19 to R24 are faults of the flow and of the project's own checks that the
runs up to ``top-final-25`` showed, each with the run that showed it.

Each fix is now part of *Kampot-TRG specification* or *Kampot-TRG interface*.
A bench run is named by its plusarg (``test=NAME``) in the testbench of
``trg_top``, and a command number refers to the command list of that run's
case. All ten bench runs pass at two slots. Covered means that the run
exists and passes. Open means that the run or script does not exist yet.
Rows R19 to R23 are covered by the clean run ``signoff-clean-2``, and R20 again by ``signoff-clean-3``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Timer 0 has passed its threshold since arming, and an arc on a TS1 hit
       clears it. The arc of the next state on that threshold event was
       judged by the compare of the old value, and the flag for "no TS2 within
       the time" was raised on each first TS1.
     - High
     - A threshold event is registered from the next value of its counter,
       after the action of the arc taken in the same cycle.
     - ``test=sequencer``, a counter walk and threshold events after an
       arc's own action
     - Covered
   * - R2
     - Ten 9-bit symbols and a 48-bit timestamp need 138 bits before any flag,
       which does not fit the 128-bit capture entry.
     - High
     - An entry holds the symbols, count, valid, the low 16 timestamp bits and
       the flags. The 48-bit time of the last write is latched at the stop.
     - ``test=coding_8b10b`` and ``test=coding_128b130b``, capture readback
       of every field across the wrap
     - Covered
   * - R3
     - With lane 1 20 bits behind lane 0 in 128b/130b, blocks end in the same
       cycle on both lanes for six of eight blocks and a cycle apart for the
       other two, and a same-cycle compare reports false mismatches. An SKP on
       one 8b/10b lane does the same.
     - High
     - ``xlane_compare`` queues the records of each lane and compares the
       oldest of all enabled lanes. A record that waits past the programmed
       window is dropped with a mismatch. All-lane conditions of the global
       sequencer hold flags for the same window.
     - ``test=xlane``, 128b/130b with skews of 20 and 50 bits, and 8b/10b
       with an SKP on one lane
     - Covered
   * - R4
     - A one-cycle done pulse from the core can fall between two AXI edges and
       be missed. A request level still high when the core hub is idle again
       is taken twice, and a write to arm or to clear a counter acts twice.
     - High
     - The divider toggle is the phase reference. The core takes AXI-side
       requests only in the core cycle that starts at an AXI edge, and holds
       each signal to the AXI side for two core cycles.
     - ``test=axi``, every write with a side effect counted once, and
       capture restart and stop on all lanes
     - Covered
   * - R5
     - Back-to-back FTS ordered sets end twice in each 8b/10b word. With a
       single hit bit per slot, an FTS counter counts half of them.
     - Medium
     - Each slot reports its match count per word (0 to 10), a hit counter
       adds it, and the record takes the last match in the word.
     - ``test=sequencer``, several matches in one word, and two slots
       matching in one word
     - Covered
   * - R6
     - With the divider toggle reset to 0, ``axi_clk`` stops during a core
       reset, the slave can neither hold READY low nor answer SLVERR, and the
       AXI synchronizer never sees its reset at power-up. Reset to 1 the AXI
       domain runs at 1.25 ns, and without a reset the toggle stays unknown.
     - High
     - Both resets are synchronized on ``core_clk``. The toggle is reset only
       while both are asserted, and the gate then passes all pulses. The AXI
       reset is released at the start of an AXI period, one period after the
       divider runs. Both resets are asserted together at power-up for at
       least four cycles.
     - ``test=reset_core`` and ``test=reset_axi``, and ``make xcheck``,
       the four-state reset simulation of the gate-level netlists (Icarus 13
       does not compile the lane's RTL). It passes on the final netlists of
       ``top-final-25`` (7 control outputs known in all 100 cycles after
       reset) and ``lane-final-5`` (4 control outputs).
     - Covered
   * - R7
     - During a core reset without a configuration write, the gates of the
       configuration and counter registers stay closed, and those registers
       keep their old values or stay unknown from power-up.
     - High
     - Every ``clock_gate`` enable includes the reset of its domain.
     - ``test=reset_core``, every configuration and counter register read
       at its reset value after a core reset in mid-traffic, and
       ``make xcheck`` on the final netlists of ``top-final-25`` and
       ``lane-final-5``
     - Covered
   * - R8
     - A lane armed onto page 1 first judges the page 0 arcs, because the
       macros latched {0, s0} in the cycle before. A table write accepted in
       the cycle before arming, or a capture read before a restart, needs the
       macro at the same edge as the first access of the running unit.
     - High
     - Arming takes two steps, the row at the arm edge and arcs from the next
       edge. The disarmed or stopped condition is judged at the edge of the
       macro access.
     - ``test=sequencer``, arming onto page 1 with an unconditional arc on the
       initial state of page 0, and a table access at the arm edge refused
     - Covered
   * - R9
     - Deskew raised from 0 to 8 while a flag is in the delay line presents
       the flag twice, and the global sequencer steps twice on one event.
       Pattern, threshold and global-table writes act on state in flight in
       the same way.
     - Medium
     - These writes are refused with SLVERR while the unit that uses them is
       armed.
     - ``test=axi`` and ``test=sequencer``, writes refused while armed
     - Covered
   * - R10
     - The 256x128 model of the kit ORs each write into the row, and the ring
       reads unknown and then stale values, and the 128x64 ships an empty stub.
     - Medium
     - The project has an overwrite model of each macro for RTL and netlist
       simulation, in which unwritten rows read as undefined.
     - ``test=coding_8b10b`` and ``test=coding_128b130b``, with the project's
       own overwrite models of both macros
     - Covered
   * - R11
     - Counting the 810 ps from the ``clk`` pin, a ``trig_out`` register
       balanced to the late partition registers (about 336 ps of insertion)
       misses setup by about 117 ps.
     - High as reported, no fault
     - None needed. Port budgets count from the mean clock arrival at the
       registers, and the trigger registers sit at that mean. The
       specification now says so.
     - Sign-off of ``top-final-25``: ``trig_out`` output setup +244.2 ps
       at SS from the mean arrival, and the 12 ``core_clk`` port registers
       within 19.1 ps of the mean at SS. ``make flat-timing`` on
       ``top-final-25`` reads setup +9.0 ps at SS.
     - Covered
   * - R12
     - With a 0 ps minimum held only against the partition clock, the later
       top clock at the far partitions (about 120 ps at FF) leaves 648 lane
       inputs failing hold, and the top feed from a lane pin to the partition
       pin has no rows for hold buffers.
     - High
     - Every partition input has a minimum input delay of -50 ps, which puts
       the hold margin inside the partition. The top balances the partition
       register arrival to within 30 ps of its own mean at each corner.
     - ``make flat-timing`` on ``top-final-25`` with ``lane-final-5``:
       every lane input meets hold at FF, the worst +50.2 ps (lane 3).
       ``make port-arrival``: the lanes' port registers lie -15.6 to +22.7 ps
       of the top's mean at SS and -13.6 to +13.6 ps at FF.
     - Covered
   * - R13
     - The 76 by 152 um outline was sized from the Liberty area of the macros
       (2,752 um2). Their LEF footprints are 2,849 um2, and with taps the
       outline reaches about 55%, not 53%.
     - Medium
     - The outline is sized from LEF footprints, first 78 by 156 um, and
       resized from the first placement to 79.92 by 159.84 um.
     - Utilization script on the placed lane (run ``lane-place``), which
       reads 53.4%
     - Covered
   * - R14
     - The hold window keeps an all-lane flag visible in the next cycle. After
       the arc out of state 0 is taken on that flag, the condition of state 1
       on the same flag is true again, and one event advances the global
       sequencer twice.
     - High
     - A taken arc with a lane condition consumes the held pulses of its
       source in its lanes. A pulse arriving in the same cycle is kept.
     - ``test=global``, command 390, triggers at indices 47, 81 and 141. A
       fault that never consumes the pulses gives 23.
     - Covered
   * - R15
     - After one ordered set is missed on one lane, each record is paired with
       the next record of the other lanes. No record waits long enough to time
       out, and all later cross-lane compares stay off by one.
     - High
     - Each record carries a 16-bit symbol-time tag, corrected by a programmed
       offset per lane. Records whose tags differ by more than the programmed
       tolerance are not paired, and the earliest is dropped with a mismatch.
     - ``test=xlane``, commands 108 and 109, 15 matches and 1 mismatch. A
       compare blind to the tags gives 11 matches.
     - Covered
   * - R16
     - A short ordered set that ends later in the same word as a training set
       replaces the training set record, because only the last match in a
       word gives a record.
     - Medium
     - A record enable per slot. The last match among enabled slots gives the
       record, and the lowest slot wins a tie.
     - ``test=xlane``, commands 229 and 230, 8 matches and 0 mismatches
     - Covered
   * - R17
     - The IR-drop analysis of the top states no current for the eight
       partitions, so the drop of the top mesh could be judged without their
       load.
     - Medium
     - No change to the design. The sign-off command counts a hardened block
       with the power of its own run by default, and the top analysis
       therefore includes the lane power from the lane runs.
     - IR check of ``top-final-25``'s sign-off with each lane at the
       28.69 mW of its own run: 0.50% on VDD and 0.46% on VSS (limit 2.0%).
       The analysed 242.48 mW equals the eight lanes' 229.54 mW
       (8 by 28.69 mW) plus the top's own 12.94 mW (8.89 mW internal,
       3.96 mW switching and 0.08 mW leakage).
     - Covered
   * - R18
     - A rewritten pattern inherits the partial match of the old pattern,
       because the prefix vector survives disarming and bubbles. The new
       pattern can then report a hit on symbols that match only its tail.
     - Medium
     - The prefix vector of a slot clears on every accepted write to its
       pattern or ``SLOT_CFG``.
     - ``test=sequencer``, command 866, the hit counter of lane 6 reads
       exactly 1. A kept prefix vector gives 10.
     - Covered
   * - R19
     - The top's hold steps after the tree and on the global route
       (``hold_core.tcl``, ``hold_fast.tcl``, ``hold_route.tcl``) and the
       retap step loaded the design without the flow's dont_use list, and
       their repair used HB4xp67 delay cells, which the platform's ``*xp*``
       pattern bars. ``top-final-25`` holds 3,820 of them, and sign-off
       passed with them.
     - Medium
     - Every repair session of the top sets ``DONT_USE_CELLS`` like the
       flow's own steps. ``make final-check`` counts the cells whose master
       matches the list (fill, decap and the wrapper's ICGx2 aside) and fails
       on any. It reads 3,820 on ``top-final-25`` and 0 on the lane.
     - ``make final-check`` in ``signoff-clean-2`` reads 0 barred cells at both levels. On the global route of the
       scratch build ``top-s1`` the hold repair took BUFx2 and left no
       barred cell.
     - Covered
   * - R20
     - An ASAP7 ICG whose SE is held at 1 passes no clock edge in OpenSTA.
       The shift SDCs hold ``scan_en`` at 1, so the flow's shift step on the
       global route and the project's flat timing left every clock-gated
       register untimed in shift. Sign-off times them and read hold -85.9 ps
       in shift at SS on ``top-final-20`` (``s_axi_wdata[12]`` into the AXI
       slave), where the flow's step had read -0.20 ps.
     - High
     - The shift SDCs of both levels hold the SE pin of every scan flop at
       1 instead of ``scan_en``, and time ``scan_en`` as an input into the
       ICGs' SE pins, so the flow's shift steps, the flat timing and an
       integrator's STA read them unmodified and time every register. Flat
       timing counts timed, unconstrained and unclocked endpoints in each
       mode, fails on any that the SDC does not name with a reason, and
       equals sign-off's timed endpoints (31,493 in the top and 11,559 in
       the lane, with the clock gates' SE pins).
     - ``make flat-timing`` and sign-off's hold in shift in
       ``signoff-clean-3`` (both pass). In ``top-s1`` the shift step read -103.64 ps
       before its repair and +5.04 ps after.
     - Covered
   * - R21
     - The ECO's router on ``top-final-25`` stopped at DRT-1231 in its third
       iteration (``u_axi_slave.request_wdata[13]`` SI has no access point).
       The retry in the same session stayed at 599 violations for 60
       iterations, and the step wrote that database as routed without
       reading the count. The pin had lost its access because the net's
       wires were cut at a gcell line inside the pin, and the third
       iteration's workers, which start on that line, took the pin in
       through the cut end.
     - High
     - The route step fails on any router violation left. Before routing it
       takes out the wires of every net that ends on a gcell line inside one
       of its own cell pins (28 nets on ``top-final-25``'s ECO database). A
       retry in a fresh session stays as a logged fallback.
     - ``make top-eco`` and sign-off's routing, DRC and LVS checks in
       ``signoff-clean-2`` (27 nets' wires taken out, 0 violations without the retry). ``top-final-25``'s route, run again in a fresh
       session, reached 0 violations.
     - Covered
   * - R22
     - The balance on the global route brings the partitions' registers to
       the top's mean by the global route's estimate of the clock wires,
       which puts the top's register tree about 33 ps later at SS than
       extraction (``top-final-18``). After extraction the partitions' port
       registers lay +28.5 to +54.4 ps from the top's mean at SS, over the
       30 ps window. Run ``clock-rc-1`` reads the tree's mean 25.5 ps late at
       SS and 10.0 ps late at FF on ``top-final-20``.
     - Medium
     - The balance reads the clock wires with layer resistance and
       capacitance fitted to extraction (``clock_rc.tcl``), which leaves
       +4.9 ps at SS and -1.6 ps at FF on the same database. The ECO's Vt
       swaps on the extracted database balance what is left.
     - ``make port-arrival`` in ``signoff-clean-2`` (within -23.6 to +23.6 ps at SS and FF)
     - Covered
   * - R23
     - With both corners loaded in one session, the generated AXI clock
       takes the slow corner's latency up to its gate in the fast analysis
       too. The flow's two-corner reports read hold -193.1 ps
       (``top-final-12``) and -264.9 ps at FF (``top-final-20``'s final
       report) on AXI paths that sign-off, which times one corner at a time,
       does not see. A repair on those figures would chase misses of about
       200 ps that do not exist, and a real miss on the same paths cannot
       be told apart.
     - Medium
     - The two-corner sessions leave the AXI clock's paths out by false paths
       that live only in the session, and sessions of one corner alone
       repair them: the hold steps after the tree and on the global route,
       and the ECO after its clock changes, at SS alone and at FF alone. The
       final report runs at SS alone, with an FF report of its own.
     - Sign-off's hold at SS, TT and FF in both modes, and the flow's final
       reports, in ``signoff-clean-2`` (sign-off hold +4.6 ps at SS, +0.1 ps at FF in shift, and the final reports at SS alone and FF alone equal to sign-off's func figures)
     - Covered
   * - R24
     - The Makefile guarded its long stages by file dates, and the checkout
       is laid anew in every session, so a resumed run redid or skipped
       stages by accident.
     - Medium
     - Every stage runs through ``scripts/stage.sh``, which hashes the
       stage's command line, the content of its input files and the stamps
       of the stages before it, and skips the stage only while all of them
       and its outputs are unchanged. The flow's own steps are called through
       their ``do-`` targets, which compare no dates.
     - ``signoff-clean``, started again at commit 9c16532 after a stop in the
       lane's detailed route: every finished lane stage up to the global
       route was skipped, and ``lane-route`` ran again (record *Closure
       fixes*)
     - Covered
