Release sign-off from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run once in a
fresh clone of commit 1e29667, with build/ a link to an empty folder and
nothing else running on the machine. It rebuilt both levels from RTL to GDS,
ran the sign-off command whole at its release bars on the slice and then on
the top, each alone, and then every check of the project's own. A release
run may leave nothing open and compares its figures with runs/signoff.csv,
which it cannot write; the file was left as the clean run of
runs/2026-12-25-make-signoff.rst recorded it.

This run is both the release run of each level and the clean-checkout
``make signoff`` run of release 1.0.

Result
------

Both levels say SIGNOFF PASS at the release bars. It is the first whole run
of the top that passed. ``make signoff`` failed, at its bench step only, on
the listed miss ``offsets_wrap``.

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
both layouts to GDS          9 min        netlists equal the final layouts' bit for bit
                                          (top sha256 5e77381e77cd, slice 26349bcc84b2)
slice sign-off, --release    34 min       SIGNOFF PASS, 28 passed
top sign-off, --release      2 h 8 min    SIGNOFF PASS, 30 passed
project checks               20 min       clock trees, flat timing, Gray buses,
                                          measurements, scan flush and equivalence
                                          pass; bench: 13 of 14 runs pass,
                                          ``offsets_wrap`` fails (listed miss)
===========================  ===========  ================================================

The slice::

    PASS  drc          3 of 3 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1380 s
    PASS  ir           2 of 2 items passed, 1384 s
    PASS  mutants      2 of 2 items passed, 1636 s
    PASS  clocks       22 of 22 items passed, 2033 s
    PASS  sdc          24 of 24 items passed, 2036 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

    PASS  design       14 of 14 items passed, 86 s
    PASS  bench        23 of 23 items passed, 640 s
    PASS  slack        45 of 45 items passed, 692 s
    PASS  coverage     3 of 3 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 2221 s
    PASS  gatesim      24 of 24 items passed, 2617 s
    PASS  drc          3 of 3 items passed, 6040 s
    PASS  mutants      2 of 2 items passed, 6448 s
    PASS  clocks       10 of 10 items passed, 7687 s
    PASS  sdc          30 of 30 items passed, 7700 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hackberry_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's design check now counts twelve bench runs, the symmetry cases
being part of ``directed``. Its mutant check caught 28 of 30 (93.3%, release
bar 85%) and 19 of 20 in control logic (95%, release bar 70%); the three
survivors are those of hackberry-d2d verification, Misses (2, 9 and 104).
The record check found every main figure within its bound of the recorded
ones at both levels.

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +37.3 / +60.8 /       +31.8 / +128.4 / +160.7 ps
                                +75.8 ps
hold slack, SS / TT / FF        +18.5 / +14.8 /       +24.6 / +16.8 / +8.9 ps
                                +8.9 ps
shift mode setup, SS            +315.9 ps             +648.8 ps
supply drop                     0.32% (2.2 mV)        1.66% (11.7 mV)
clock skew, latency (SS)        16.6 ps, 225 ps       27.5 ps, 346 ps (core_clk)
clock slew                      36.2 ps               31.8 ps
placed cells                    73,698                85,946
utilization (sign-off's count)  73.50%                \-
mutants caught, all / control   96.7% / 90%           93.3% / 95%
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
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns
    d2d_slice 6_final.v: exit 0 after 34 s       (equivalent)
    hackberry_d2d 6_final.v: exit 0 after 14 s   (equivalent)
    make signoff: FAILED

The bench step ran all fourteen of the project's top-level runs; thirteen
passed. ``offsets_wrap`` fails as the listed miss of hackberry-d2d
verification: a far slice 13 words late is read modulo the 16-word marker
interval as 3 words early, so the link comes up where the specification has
training restart. The specification accepts a lag of up to 3 words between
the far die's slices, restarts training at 4 to 11 words and bounds the far
PHY at 11 words; the ``offsets`` run (2.5, 3.2 and 3.5 words, where the link
must come up, and 4.7 and 5 words, where training must restart) passes. Flat timing, the Gray-bus table and the measurements came out equal
to the committed ones, the layouts and parasitics being the same files bit
for bit; runs/gray_buses.rst was written again from this run's parasitics to
name it.

What was not run
----------------

``--record`` was not given, since a release run cannot record; no figure
moved past its bound. ``make handoff handoff-check`` ran afterwards in the
same checkout (runs/2026-12-25-handoff-release.rst).

The test command of the README, ``.ci/run`` (``make ci``), was run after this
run in another fresh clone of commit 1e29667 with an empty build folder and an
empty HOME, and passed in 80 minutes: function checks and mutants of both
levels, the four-state bench, both layouts, early sign-off, floorplan and
layout checks, equivalence and the scan flush.
