Mutant survivors of release 1.0
===============================

Signoff's mutant check in run full-fd8d3da left four survivors:

===  ========================  ==============================================================
Id   Place                     Change
===  ========================  ==============================================================
3    ``pfc_tuner``, line 609   ``step == STEP_GAMMA`` inverted in the load of ``gamma_q``
28   ``pfc_tuner``, line 631   bit 13 of ``delta`` inverted in ``delta < 0``, for ``delta_neg``
102  ``pfc_tuner``, line 587   ``busy && step == STEP_OLD`` inverted, for ``q_old``
109  ``pfc_lookup``, line 293  ``fill_commit_grant`` (the tag SRAM's write enable) inverted in
                               ``fill_waiting``
===  ========================  ==============================================================

Mutant 109 counts a commit as waiting only in the cycle in which it is
granted. A commit held off by requests of its set then never reaches seven
cycles of waiting, RD keeps popping, and the fill waits for as long as the
requests last. The fill run had no case with a request of the set in every
cycle. It now ends with one: a prefetch is held at the controller, 64 writes to
other lines of its set follow in every link cycle, the return is released
after the eighth write, and a read of the line follows the fortieth. With the
mutation applied by hand to a copy of the RTL the run fails::

    BENCH ERROR at 41355.216 ns: a read of a prefetched line amid a stream of its set: BUFFER_HITS rose by 0, expected 1
    BENCH ERROR at 41355.216 ns: a read of a prefetched line amid a stream of its set: PF_ATTACHES rose by 1, expected 0
    BENCH FAIL: 2 errors in test fill

On the RTL as it stands all twelve runs pass, in 2.4 s together, and with the
mutation only the fill run fails.

The three tuner mutants change no output. The window-end program runs steps 0
to 41 in consecutive cycles, because a window closes only while the program is
idle and only a reset stops it.

- Mutant 3 loads ``gamma_q`` in every step but 9. Its only reader is the TD
  error at step 37, which sees the load of step 36. That load takes
  ``q_chosen_neg``, written at step 6, and ``gamma_mag``, written at step 8,
  so it gives the value of step 9.
- Mutant 102 loads ``q_old`` in every cycle but step 6. Its readers are the
  TD error at step 37 and the sum at step 40, which see the loads of steps 36
  and 39. Those take ``prev_row``, written at step 5, and ``action_prev``,
  written at step 41 after the last read, so they give the value of step 6.
- Mutant 28 inverts a bit that the compare does not use. ``delta`` is signed,
  so ``delta < 0`` is its bit 19 alone.

Inverted for the whole step instead, the condition of mutant 102 also makes
the margin take the runner-up Q-value of the previous window's action, and
the tuner run fails on the degree ("degree 16 after window 7, the model gives
32").

Signoff counts a mutant as a survivor when its proof of no change is still
undecided after about a minute, and these three need a whole window and the
42-step program before the changed register is read. Applied by hand, each of
them gives the same log as the RTL in all twelve runs.

With the new fill case, ``signoff run signoff/pfc.toml --only
lock,design,bench -j 2`` passes (bench 17 of 17 items, 201 s). In the full
sign-off of release 1.1 (run signoff-567c1c7) the mutant check drew the same
mutants, caught 109 and left 3, 28 and 102: 28 of 30 in the main draw and 19
of 20 in the control draw.
