Kampot-TRG design review
========================

Before design work started, the plan was reviewed against the targets by
reviewers who had no part in it. Each reviewer looked for one class of fault
across the whole design: ordinary operation, limits, errors and mode changes,
and the budgets. They worked concrete cases through the plan by reading only,
and reported a fault only where they could show its failing case. Findings R1
to R13 come from that review. R14 to R18 come from a second reading of the
fixed plan, also by reading. No simulation or layout run was made for either.

Each fix is now part of *Kampot-TRG specification* or *Kampot-TRG interface*.
A bench run is named by its plusarg (``test=NAME``) in the testbench of
``trg_top``, and a command number refers to the command list of that run's
case. All ten bench runs pass at two slots. Covered means that the run
exists and passes. Open means that the run or script does not exist yet.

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
       does not compile the lane's RTL). It passed on the routed lane of run
       ``lane-final-1`` and on the placed top of run ``top-place-3``; the
       final top netlist has not been simulated.
     - Covered; final top open
   * - R7
     - During a core reset without a configuration write, the gates of the
       configuration and counter registers stay closed, and those registers
       keep their old values or stay unknown from power-up.
     - High
     - Every ``clock_gate`` enable includes the reset of its domain.
     - ``test=reset_core``, every configuration and counter register read
       at its reset value after a core reset in mid-traffic. The four-state
       reset simulation is open.
     - Covered, simulation open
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
     - Sign-off timing and clocks checks of the top, flat timing at SS. No
       clock tree or flat timing run has been made yet.
     - Open
   * - R12
     - With a 0 ps minimum held only against the partition clock, the later
       top clock at the far partitions (about 120 ps at FF) leaves 648 lane
       inputs failing hold, and the top feed from a lane pin to the partition
       pin has no rows for hold buffers.
     - High
     - Every partition input has a minimum input delay of -50 ps, which puts
       the hold margin inside the partition. The top balances the partition
       register arrival to within 30 ps of its own mean at each corner.
     - ``make flat-timing`` (every lane input's hold at FF) and
       ``make port-arrival``. Neither has run on routed databases of both
       levels. The top's trunk and taps leave the outer partitions' registers
       late in a trial at placement (run record *Top clock tree*).
     - Open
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
     - IR check of the top, and a check that the analysed total equals eight
       lanes plus the logic of the top. The IR runs have not been made yet.
     - Open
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
