Release runs
============

``signoff run signoff/d2d_slice.toml --release -j 3`` was run on the slice's
final layout with the constraints of commit 0d2dde0, which bound the reset
pins at 1.4 ns in shift mode. Its figures were compared with those that the
slice's whole run in the clean checkout recorded (runs/2026-12-25-make-signoff.rst).
It took 80 minutes beside that checkout's top run::

    PASS  mutants      2 of 2 items passed, 3223 s
    PASS  sdc          24 of 24 items passed, 4434 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice therefore passes with nothing open. An earlier release run on the
constraints before that change also said SIGNOFF PASS (56 minutes).

The top's release run was not made. A release run compares its figures with
runs/signoff.csv and cannot record them, so it has to follow a whole run of
the top that records them. The clean checkout's top run was that run, and
it ended too late in this session for the two and a half hours of a release
run. The top is therefore not released by the sign-off command.
