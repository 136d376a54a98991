Mutants
=======

Runs ``mutants-slots4`` and ``mutants-slots2`` were the first mutant runs of
the sign-off command on ``trg_top``, with the ten bench runs that pass on
the RTL. Both failed::

    FAIL  mutants      0 of 2 items passed, 856 s
          fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
          fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Coverage passed in the same run (90% of lines and branches).

Most survivors sit in one of the eight lanes, for example
``gen_lane[3].u_lane.u_sequencer.g_counter[1].running_after`` or
``gen_lane[7].u_lane.u_aligner.gap_clear``. A mutant changes one instance,
and the directed checks exercised counters, capture and the coding corner
cases on some lanes only. The fix is in the bench and the cases: the same
program and stimulus on every lane, and exact checks read from every lane.

Run after the timing changes
----------------------------

Run ``mutants-32f3949`` repeated lock, design, bench and mutants on the RTL
with the global table read ahead and the compare's head picks registered,
on two cores::

    PASS  mutants      2 of 2 items passed, 1637 s
          all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The draw moved with the edited lines. The known survivors are back (the
matcher's prefix bit that matters only in a five-symbol word, and the
counter bit above 0xFFFFFFF0), and one is new::

    survivor 8 (all): rtl/global_sequencer.sv:118:
      u_global_sequencer.gen_hold[3].gen_source[6].hold[0] stuck at 1 in 'hold <= hold - 2'd1;'

Source 6 is the hit of slot 2. With ``PATTERN_SLOTS`` at 2 the gather ties
that hit to 0, so the counter never leaves 0 and the decrement is never
used. No test can reach it at this slot count; the tool's proof of
equivalence did not finish within its time, so it stays a survivor. Both
items pass.

The lane's own draw
-------------------

The lane's sign-off run of ``lane-final-3`` drew its own mutants and
passed, with six survivors::

    survivor 9 (all): rtl/trg_lane.sv:295: judged_link[3] inverted
    survivor 12 (all): rtl/lane_timestamp.sv:23: u_timestamp.timestamp[34] stuck at 0 in 'timestamp + 1'b1'
    survivor 14 (all): rtl/lane_decoder.sv:97: u_decoder.active[2] stuck at 1 in 'active[k] && unequal[k]'
    survivor 27 (all): rtl/os_matcher.sv:120: u_matcher.g_slot[1].window_match[35] stuck at 0
    survivor 98 (control): rtl/lane_regs.sv:176: request_write stuck at 1 in 'request_valid & request_write'
    survivor 103 (control): rtl/lane_aligner.sv:329: u_regs.coding stuck at 1 in '!coding'

Three got better tests, each seen to fail on the mutant's behaviour in a
scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it breaks
     - New check
     - Failure seen on the mutant
   * - 98
     - A read of LANE_SEED writes the last write's data
     - ``test=axi`` reads LANE_CTRL, CAP_CTRL and LANE_SEED twice after a write elsewhere
     - ``LANE_SEED, second read: read 0x28008 expected 0x00002c3d``
   * - 14
     - The running disparity is taken as known after a lock on K28.7 in a short word
     - ``test=coding_8b10b`` locks on K28.7, passes a bubble or a short lock word, then a wrong-column group
     - ``read 0x20028 expected 0x00000001 ... seen 0x00000002`` on all eight lanes
   * - 103
     - The block search runs on while the lane decodes 8b/10b
     - ``test=coding_128b130b`` returns from 8b/10b traffic to 128b/130b without a realign
     - 30 failures, such as ``read 0x30004 expected 0x00000003 ... seen 0x00000002``

The other three cannot be reached by the testbench:

- 9 inverts one link bit in every lane alike. The link number is read only
  by the cross-lane compare, which tests the lanes' numbers for equality, and
  an equal inversion keeps them equal. No register reads a link number back.
- 12 matters only once the lane's timestamp copy reaches 2^34 cycles
  (21.5 s at 800 MHz), and nothing loads the copy near that value.
- 27 changes a prefix bit loaded only in a word of exactly three symbols, and
  every such word that the aligner can deliver clears that bit anyway (a
  lock lost, a lock just acquired, or a restart within the first three
  symbols).

After the new tests (commits a2e6fc0, 3c1ffbf and 80f0440)::

    trg_lane  all: 27 of 30 caught (1 equivalent), survivors 9, 12, 27;  control: 20 of 20
    trg_top   all: 28 of 30 caught (1 equivalent), survivors 8, 25;      control: 19 of 20, survivor 102

The top's survivors are the ones listed above (8, the held-pulse counter of
a slot tied to 0; 25, the matcher's prefix bit of a five-symbol word; 102,
the counter bit above 0xFFFFFFF0). The bench still has ten runs, 27.3 s of
simulation in all.

Survivors without a test
------------------------

The survivors that remain after the tests above were looked at again for a
register or an input sequence that would show them. None exists, for the
reasons below, so they stay survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Why no test shows it
   * - Lane 27, top 25
     - Prefix bit 3 after a word of exactly three symbols (lane), prefix bit
       6 after a word of exactly five symbols (top, ``run[70]`` is
       ``run[4][6]``)
     - Such a word must arrive while the prefix is kept (locked at the edge
       before it and at its own edge) with no restart in those symbols. The
       aligner never delivers one, as proved below.
   * - Lane 9
     - Bit 3 of the record's link number, alike in every lane, because the
       sign-off command mutates the module and so every copy
     - The compare tests the link numbers of the lanes for equality only, and
       no register holds a link number to compare with or reads one back.
       With ``judged_link <= record_link ^ 8'h08`` in a scratch copy,
       ``test=xlane`` passes (740 checks, ``BENCH PASS``). The same inversion
       on lane 0 alone fails it 16 times, such as ``read 0x00028 expected
       0x00000008 ... seen 0x00000000``.
   * - Lane 12
     - Bit 34 of the lane's timestamp copy
     - The copy matters only after 2^34 cycles (21.5 s at 800 MHz). It loads
       only the fixed start value, and no register presets it (``LANE_SEED``
       is the descrambler's seed).
   * - Top 102
     - A counter at 0xFFFFFFF0 or above
     - ``VALUE`` is read-only, so a counter starts from 0 and takes at least
       4.3e8 cycles at 10 matches per word. The bench simulates about 10,000
       cycles per second (26,211 cycles of ``test=sequencer`` in 2.6 s),
       which puts that near 12 hours against 40 s for all runs.
   * - Top 8
     - Held-pulse counter of slot 2 at two slots
     - Unchanged, see above

The matcher's prefix clears at every edge at which the lane is not locked,
and a restart symbol stops every run through it, so bit 3 or bit 6 can only
matter in the word described above. ``tb/prefix_reach.sv`` asserts on the
aligner alone, with its data, valid, coding and realign inputs free in every
cycle, that a word of three or five symbols between two locked edges carries
a restart among those symbols. The decoder passes count, lock and restart on
unchanged by one register. Run with ``sby -f tb/prefix_reach.sby --prefix
build/prefix_reach/run`` from the repository, the proof closes by induction
and both words are reached with a restart in them::

    [run_prove] summary: successful proof by k-induction.
    [run_prove] DONE (PASS, rc=0)
    [run_cover] summary:   reached cover statement ... at prefix_reach.sv:61.9-61.22 step 7
    [run_cover] summary:   reached cover statement ... at prefix_reach.sv:65.9-65.22 step 7

With the aligner's restart output tied to 0 in a scratch copy, the same proof
fails at step 7 on the five-symbol word::

    [run_prove] summary:   failed assertion prefix_reach._witness_.check_8235 at prefix_reach.sv:64.9-64.43 step 7

Faults outside the draw
-----------------------

Two one-line faults passed all ten runs at commit dc4e215. Each now has a
check, and each was seen to fail in a scratch copy of the RTL with the fault
put in. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - What it breaks
     - Why no run saw it
     - New check
     - Failure seen on the fault
   * - ``rtl/lane_aligner.sv``, ``stage_shift <= sync_next[6:0] + 7'd7`` on
       lock
     - The bytes after the header in the word that acquires block lock
       come out one bit early, with the bit before h0 in the first of them
     - No pattern ever spanned those bytes. The prefix vector is clear at
       lock, so a short pattern cannot match within the first 15 symbols
       after it, and what they hold is never seen
     - ``test=coding_128b130b`` ends with two rounds on all eight lanes, h1
       of the locking header at bit 0, 1, 7, 8, 36, 64, 71 or 72 of its word
       (9, 9, 9, 8, 5, 1, 1 and 0 bytes after it). Slot 0 holds the 16
       symbols of the locking block, a SKP block in the first round and a
       data block from a per-lane ``LANE_SEED`` in the second. Counter 2
       reads 5 and then 1 on every lane
     - 21 failures on lanes 0 to 6, such as ``read 0x20048 expected
       0x00000005 ... seen 0x00000004`` and ``read 0x20048 expected
       0x00000001 ... seen 0x00000000``. Lane 7 passes, since its locking
       word holds no byte
   * - ``rtl/cfg_hub.sv``, ``top_rdata = trigger_time[31:1]`` for
       ``TRIG_TS_LO``
     - ``TRIG_TS_LO`` reads half the trigger's timestamp
     - The cases never read ``TRIG_TS_LO`` after a trigger, and the model
       cannot give its value, since it does not count the testbench's edges
       between accesses. The reset runs read it as 0, which the fault keeps
     - A second testbench, ``tb/trg_trigger_time_tb.sv`` (run
       ``test=trigger_time``), triggers on ``trig_arm`` after idle gaps of 1
       to 4096 cycles and in a burst of five, before and after a core reset,
       and compares ``trig_out`` and both ``TRIG_TS`` halves with its own
       edge count
     - 16 failures, such as ``single trigger after 1 idle cycles:
       TRIG_TS_LO read 0x00000029 (00), expected 0x00000053``

Both checks pass on the RTL as it is. The ten runs pass at two slots and,
with the cases regenerated, at four, and take 12.7 s together in the
sign-off command's bench check (``test=coding_128b130b`` 3.5 s in Verilator
on this machine, about 2.2 s before). The second testbench takes 0.5 s, and
the sign-off command runs it in its coverage and mutant checks but not in its
bench check, and not at a release. Its trigger times reach 8,617, so bits 31
to 14 of ``TRIG_TS_LO`` are read only as 0. The data round checks the
descrambler state at lock with ``LANE_SEED`` written long before the lock,
not at the input edge before the locking word.
