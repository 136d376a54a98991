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
