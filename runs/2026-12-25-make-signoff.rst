make signoff from a clean checkout
==================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"`` was run once in a
fresh clone of commit 0d2dde0, with build/ a link to an empty folder. It
rebuilt both levels from RTL to GDS, ran the sign-off command whole on the
slice and then on the top, and then the project's own checks. ``--record``
wrote the runs' figures to runs/signoff.csv, since the 1.4 ns reset bound of
shift mode had moved the slice's ``max_delays_ns`` (2.909 to 4.309 ns).

Two earlier starts of the same command were stopped: one on commit ab0a8ec
after the slice had passed, to take in the shift-mode flat timing, and one
on commit bb3b43d after the slice's constraint audit had failed on a 4 ns
reset bound (runs/2026-12-25-flat-shift.rst).

Result
------

``make signoff`` failed. The slice says SIGNOFF PASS. The top failed one
check, its design check, and passed the other 28. The bench step of the
project's checks failed as described below.

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
both layouts to GDS          12 min       netlists equal the final layouts' bit for bit
                                          (top sha256 5e77381e77cd, slice 26349bcc84b2)
slice sign-off               36 min       SIGNOFF PASS, 27 passed
top sign-off                 2 h 8 min    SIGNOFF FAIL, 28 passed, failed: design
clock trees                  3 min        CLOCK TREES PASS at SS, TT and FF
bench                        6 min        failed (``offsets_wrap``, verdict file)
flat timing, Gray buses,     7 min        passed
measurements, scan flush,
equivalence
===========================  ===========  ================================================

The slice::

    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  sdc          24 of 24 items passed, 2112 s
    SIGNOFF PASS d2d_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top::

    FAIL  design       13 of 14 items passed, 72 s
            fail bench/runs: 13 runs (at most 12)
    PASS  ir           2 of 2 items passed, 1694 s
    PASS  gatesim      26 of 26 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 6051 s
    PASS  mutants      2 of 2 items passed, 6366 s
    PASS  sdc          30 of 30 items passed, 7758 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL hackberry_d2d (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults, record

The design check failed because the bench listed a thirteenth run, the
symmetry cases, where the sign-off command allows twelve. Every other check
ran and passed, the thirteenth run included: the mutant check caught 28 of
30 (bar 26) and 19 of 20 in control logic (bar 14). The symmetry cases now
end the ``directed`` run, and the function checks of the top were run again
on commit 7d83e14 and passed with the same mutant scores
(runs/2026-12-25-top-function.rst). No whole run of the top has been made
since, so the top is not signed off.

The supply drop of the top passed in this whole run for the first time with
the bump list of the current outline, at 1.66%.

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +37.3 ps at SS        +31.8 / +128.4 / +160.7 ps
hold slack, SS / TT / FF        +8.9 ps at FF         +24.6 / +16.8 / +8.9 ps
shift mode setup, SS            +315.9 ps             +648.8 ps
supply drop                     0.32%                 1.66%
clock skew, latency (SS)        16.6 ps               27.5 ps, 346 ps (core_clk)
clock slew                      36.2 ps               31.8 ps
placed cells                    73,698                85,946
mutants caught, all / control   96.7% / 90%           28 of 30 / 19 of 20
lines, branches covered         100%, 100%            98.3%, 97.7%
DRC, router violations          0, 0                  0, 0
power (TT)                      32.6 mW               264.7 mW
==============================  ====================  ==========================

Project checks
--------------

Every project check passed but the bench step::

    CLOCK TREES PASS                      (slice trees at SS, TT and FF)
    offsets_wrap: BENCH FAIL 2 checks failed in test offsets_wrap, first: offsets, slice 3 late by 13.00 words: link reached state 5 past OFFSET
    FLAT TIMING PASS slow                 (functional and shift mode)
    FLAT TIMING PASS fast                 (functional and shift mode)
    GRAY TABLE PASS: 12 buses
    MEASUREMENTS PASS: 10
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 12 s   (equivalent)
    make signoff: FAILED

The bench step failed twice over. Fourteen of its fifteen runs passed, and
``offsets_wrap`` failed as the listed miss of hackberry-d2d verification
(a 13-word lag read modulo the 16-word marker interval). The step also
copied its verdicts into a folder that a clean checkout did not have yet, so
its verdict file was never written, and the step would have failed with
every run passing::

    tee: build/tb_top/bench.txt: No such file or directory

That fault of the Makefile is mended in the commit after this record's
run. Flat timing gave the figures of runs/2026-12-25-flat-shift.rst
exactly (functional core_clk +17.4 ps at SS and +9.7 ps hold at FF, shift
mode +81.3 ps on rx_clk3 at SS), and the Gray-bus table and the measurements
came out equal to the committed ones, since the layouts and parasitics are
the same files bit for bit. The Gray-bus table in runs/ was written again
from those parasitics, in the working build, only to name this run.

What was not run
----------------

The top's release run was not made (runs/2026-12-25-release.rst). After the
bench change no whole sign-off run of the top was made, only its function
checks. ``make handoff handoff-check`` was run in the same checkout once the
layouts were built (runs/2026-12-25-handoff-final.rst).
