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
