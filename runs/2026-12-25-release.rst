Release runs
============

``signoff run signoff/d2d_slice.toml --release`` was run on the slice's final
layout, the hand-off that the top is built on (runs/2026-12-25-slice-signoff.rst),
in 56 minutes beside the top's whole run::

    PASS  mutants      2 of 2 items passed, 2527 s
    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice therefore passes with nothing open.

The top's release run was not made. Its whole run takes about two and a half
hours, and its mutant score stands in signoff/pending, which a release run
fails by definition. The top is not released.
