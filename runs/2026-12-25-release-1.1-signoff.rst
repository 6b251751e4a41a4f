Release 1.1 sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run in a fresh
clone of commit 5d474c2, with build/ a link to an empty folder. The commit
adds the training tags of runs/2026-12-25-marker-tags.rst to release 1.0. The
run rebuilt both levels from RTL to GDS, ran the sign-off command whole at
its release bars on the slice and then on the top, each alone, and then every
check of the project's own. A release run cannot record, so the top's figures
were compared with those of runs/signoff.csv from release 1.0.

A first clean run of commit dd29e73 was stopped after the top's design check
failed it: the ``far_restart`` case timed its far reset from registers inside
the design, which the check does not allow in a bench
(``bench/inside: 5 places where the bench reaches inside the design``).
Commit 5d474c2 times it from ``STATUS`` instead. Its slice run had passed.

Result
------

The slice said SIGNOFF PASS at the release bars. The top failed one check,
``record``, and passed the other 29. Its cell area and wire length lie 2.7%
and 2.6% below the figures that runs/signoff.csv holds from release 1.0, whose
bound is 2%. The tags changed the top's netlist, and its layout came out with
fewer hold buffers (81,582 placed cells, against 85,946). Every check that
judges the design passed at the release bars, but the verdict is SIGNOFF FAIL,
and release 1.1 is not signed off by this run. The figures were recorded
afterwards in a whole run of the top on the same build (Recording below).

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
both layouts to GDS          7 min        slice netlist equal to release 1.0's bit for bit
                                          (sha256 26349bcc84b2), top c6aef5185d63
slice sign-off, --release    34 min       SIGNOFF PASS, 28 passed
top sign-off, --release      1 h 37 min   SIGNOFF FAIL, 29 passed, ``record`` failed
project checks               26 min       every check passed, the bench with
                                          14 of 14 runs
===========================  ===========  ================================================

The slice::

    PASS  drc          3 of 3 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  clocks       22 of 22 items passed, 2042 s
    PASS  sdc          24 of 24 items passed, 2044 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

    PASS  design       14 of 14 items passed, 73 s
    PASS  slack        45 of 45 items passed, 606 s
    PASS  coverage     3 of 3 items passed, 696 s
    PASS  bench        23 of 23 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  gatesim      24 of 24 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 4757 s
    PASS  mutants      2 of 2 items passed, 5105 s
    PASS  clocks       10 of 10 items passed, 5809 s
    PASS  sdc          30 of 30 items passed, 5820 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 14002, recorded as 14386 (within 288)
            fail wire_length_um: 8.2368e+05, recorded as 8.4602e+05 (within 1.69e+04)
    SIGNOFF FAIL hackberry_d2d (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check caught 28 of 30 (93.3%, release bar 85%) and 19 of
20 in control logic (95%, release bar 70%). The survivors are the three of
release 1.0 (2, 9 and 104, hackberry-d2d verification, Misses). One
control mutant fell into the new logic, the window spacing check with its
lower bound inverted (109), and ``lanes`` caught it. Coverage rose to 99.1% of lines and 98.4% of
branches, since the ``retrain`` and ``far_restart`` runs now reach the
offset measurement's fault branches.

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +37.3 / +60.8 /       +25.8 / +129.0 / +160.7 ps
                                +75.8 ps
hold slack, SS / TT / FF        +18.5 / +14.8 /       +24.4 / +18.8 / +8.9 ps
                                +8.9 ps
shift mode setup, SS            +315.9 ps             +619.0 ps
supply drop                     0.32% (2.2 mV)        1.55% (10.9 mV)
clock skew, latency (SS)        16.6 ps, 225 ps       29.0 ps, 321 ps (core_clk)
clock slew                      36.2 ps               33.7 ps
placed cells                    73,698                81,582
utilization (sign-off's count)  73.50%                \-
mutants caught, all / control   96.7% / 90%           93.3% / 95%
lines, branches covered         100%, 100%            99.1%, 98.4%
DRC, router violations          0, 0                  0, 0
power (TT)                      32.6 mW               263.6 mW
==============================  ====================  ==========================

Project checks
--------------

Every project check passed::

    CLOCK TREES PASS                      (slice trees at SS, TT and FF)
    workload: BENCH PASS   ...   offsets: BENCH PASS
    offsets_wrap: BENCH PASS
    directed: BENCH PASS                  (14 of 14 runs)
    FLAT TIMING PASS slow                 (functional and shift mode)
    FLAT TIMING PASS fast                 (functional and shift mode)
    GRAY TABLE PASS: 12 buses
    MEASUREMENTS PASS: 10
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns
    build/d2d_slice/results/asap7/d2d_slice/base/6_final.v: exit 0 after 33 s           (equivalent)
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 16 s   (equivalent)
    make signoff: FAILED
    make exit 2 after 9114 s

``make signoff`` failed only because the top's sign-off verdict was not
SIGNOFF PASS. Flat timing met every clock in both modes at both corners:

==============  ==============  ==============  ==============  ==============
mode            setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ==============
func, core_clk  +9.6            +23.0           +156.4          +9.7
func, rx_clk    +110.9          +23.8           +160.6          +9.3
func, tx_clk    +133.1          +41.1           +364.5          +11.4
shift           +53.5 (tx_clk)  +23.0           +421.1          +9.3
==============  ==============  ==============  ==============  ==============

The functional core_clk setup fell from +17.4 ps to +9.6 ps with the new
top layout. In the boundary table of the slow corner the ``sts`` class
differs by 13.7 ps between the top's view and flat timing, and the reset
class by 226 ps. These are the two differences that
runs/2026-12-25-boundary-fix.rst explains (15.4 ps and 225.5 ps there):
flat timing adds delay for inputs that switch together on ``sts_*``, and
the view credits the slice's clock on the resets. The Gray-bus table is 122.8 ps and 7.1 ps at worst (SS), as in
release 1.0, since the slice did not change.

What was not run
----------------

``--record`` was not given, since a release run cannot record.

Recording
---------

Right after this run, ``signoff run signoff/hackberry_d2d.toml -j 6 --record``
ran whole on the same build, in 1 h 40 min (its first half beside the
project checks and the hand-off of this checkout), and wrote the top's figures into
runs/signoff.csv, which is committed with this record::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hackberry_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That run judges at the normal bars, not the release bars, and a release run
against the renewed figures was not made, so this checkout of release 1.1 is
not signed off by one run. Every check that the release run judged at its
bars, but ``record``, passed there.
