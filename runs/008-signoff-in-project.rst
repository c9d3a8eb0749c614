Run 008: whole sign-off in the project's checkout
=================================================

Run 007 signed off from a clone that had no locked files beside it, so the
lock check did not apply there. We ran the whole ``signoff run`` again from
the project's own checkout at commit 8f3d91a (the RTL, bench and constraints
of run 007), on the layout that run 007 built, with ``-D results=`` pointing
at its result folder and ``-j 8``. Here the lock is compared and the figures
are held to ``runs/signoff.csv`` recorded by run 007::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  drc          3 of 3 items passed, 574 s
    PASS  rtl          7 of 7 items passed, 576 s
    PASS  ir           2 of 2 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vrs_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two surviving mutants are the same as in run 007.

- The one-flop request synchronizer shortens a core-register access by at
  most one ``clk`` cycle in zero-delay simulation; the interface leaves that
  latency free.
- The stuck ``in_cell`` flag of lane 2: ``in_cell`` only chooses between
  the step and the exit step of the cell. Sampling raises the step while it
  lies below the exit, and a crossing sets the step to at most the new exit,
  so when the flag is 0 the two are equal and the choice changes nothing.
  This is our reading of the RTL, not a proof; sign-off's own proof did not
  finish within its minute.

Not run here: our own checks, which ran in run 007 on the same layout.
