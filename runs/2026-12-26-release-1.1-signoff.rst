Release 1.1 sign-off from a clean checkout, against the renewed record
======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run in a fresh
clone of commit d664e58, with build/ a link to an empty folder under
/var/cache, alone on the machine, from 02:27:54 to 05:14:09 UTC (9,975 s).
The design, constraint, flow and bench files of d664e58 are those of
commit 5d474c2 (release 1.1); the commits between them add records only,
among them runs/signoff.csv with the top's figures of release 1.1
(runs/2026-12-25-release-1.1-signoff.rst, Recording). The run rebuilt both
levels from RTL to GDS, ran the sign-off command (version 1.6d) whole at its
release bars on the slice and then on the top, and then every check of the
project's own.

Result
------

Both levels said SIGNOFF PASS at the release bars, and every project check
passed::

    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hackberry_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every check passed

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
slice sign-off, --release    32 min       SIGNOFF PASS, 28 passed (last check at 1,932 s)
top sign-off, --release      1 h 50 min   SIGNOFF PASS, 30 passed (last check at 6,614 s)
synthesis, both layouts to   24 min       netlists equal bit for bit to those of the
GDS, views, project checks                clean run of 5d474c2 (slice sha256
                                          26349bcc84b2, top c6aef5185d63); every
                                          project check passed
===========================  ===========  ================================================

The top's database (6_final.odb, sha256 dd6b8787192b) is also the same file
as in that run, so the figures below equal those of
runs/2026-12-25-release-1.1-signoff.rst, and the top's ``record`` check,
which failed there against the figures of release 1.0, passed against the
renewed runs/signoff.csv.

The slice::

    PASS  lvs          7 of 7 items passed, 214 s
    PASS  crossings    9 of 9 items passed, 396 s
    PASS  slack        39 of 39 items passed, 465 s
    PASS  bench        17 of 17 items passed, 898 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  clocks       22 of 22 items passed, 1921 s
    PASS  sdc          24 of 24 items passed, 1932 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    8 of 8 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  bench        23 of 23 items passed, 549 s
    PASS  slack        45 of 45 items passed, 630 s
    PASS  coverage     3 of 3 items passed, 799 s
    PASS  lvs          7 of 7 items passed, 1105 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  gatesim      24 of 24 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 5462 s
    PASS  mutants      2 of 2 items passed, 5822 s
    PASS  clocks       10 of 10 items passed, 6604 s
    PASS  sdc          30 of 30 items passed, 6614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hackberry_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check caught 28 of 30 (93.3%) and 19 of 20 in control
logic (95%); the survivors are 2, 9 and 104, as in the runs of release 1.0
and 1.1 (hackberry-d2d verification, Misses). The slice's survivors are 13,
91 and 103 (96.7% and 90%).

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +37.3 / +60.8 /       +25.8 / +129.0 / +160.7 ps
                                +75.8 ps
hold slack, SS / TT / FF        +18.5 / +14.8 /       +24.4 / +18.8 / +8.9 ps
                                +8.9 ps
shift mode setup, SS            +315.9 ps             +619.0 ps
supply drop                     0.32% (2.2 mV)        1.55% (10.9 mV)
placed cells                    73,698                81,582
cell area                       12,572 um2            14,002 um2
utilization (sign-off's count)  73.50%                \-
wire length                     463,569 um            823,679 um
mutants caught, all / control   96.7% / 90%           93.3% / 95%
lines, branches covered         100%, 100%            99.1%, 98.4%
DRC, router violations          0, 0                  0, 0
power (TT)                      32.6 mW               263.6 mW
==============================  ====================  ==========================

Project checks
--------------

::

    CLOCK TREES PASS                      (slice trees at SS, TT and FF)
    workload: BENCH PASS   ...   offsets: BENCH PASS
    offsets_wrap: BENCH PASS
    directed: BENCH PASS                  (14 of 14 runs)
    FLAT TIMING PASS slow                 (functional and shift mode)
    FLAT TIMING PASS fast                 (functional and shift mode)
    GRAY TABLE PASS: 12 buses
    ok   rx_latency_ps (hackberry_d2d): 8516 ps against 11000 ps, verilator-workload.log, BENCH PASS
    ok   rx_latency_spread_ps (hackberry_d2d): 311 ps against 709 ps, verilator-retrain.log, BENCH PASS
    MEASUREMENTS PASS: 10
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 3 s)
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 1 s)
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 15 s)
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 9 s)
    build/d2d_slice/results/asap7/d2d_slice/base/6_final.v: exit 0 after 37 s           (equivalent)
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 16 s   (equivalent)
    make signoff: every check passed

Flat timing met every clock in both modes at both corners (worst over the
four slices' clocks, ps):

==============  ==============  ==============  ==============  ==============
mode            setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ==============
func, core_clk  +9.6            +23.0           +156.4          +9.7
func, rx_clk    +110.9          +23.8           +160.6          +9.3
func, tx_clk    +133.1          +41.1           +364.5          +11.4
shift           +53.5 (tx_clk)  +23.0           +421.1          +9.3
==============  ==============  ==============  ==============  ==============

The flat-timing reports, the boundary tables and the Gray-bus tables of
both corners are byte for byte those of the clean run of 5d474c2. The
boundary differences over 10 ps at the slow corner are the two explained
in runs/2026-12-25-boundary-fix.rst (``sts`` 13.7 ps, reset 226 ps).
runs/gray_buses.rst was regenerated from this run with its name
(122.8 ps and 7.1 ps at worst, SS); runs/measurements.rst came out
unchanged.

Timing views, one corner a session
----------------------------------

The sign-off guide's closing notes, corrected after their version 1.2, say
that a block's timing views must be written one corner a session, since
with several corners loaded the fast view takes the slow clock-to-output
and hides hold misses at the top. The slice's views are written that way
(one router session a corner, from constraints without
``set_driving_cell``). In this run's views the first entry of the first
``sts_*`` output's rise table reads 155.8 ps in ``d2d_slice_fast.lib``,
against 190.8 ps in ``d2d_slice_typical.lib`` and 256.5 ps in
``d2d_slice_slow.lib``. No change
was needed. The project has no pending row whose reason starts with
'tool:', so none was tried again.

What was not run
----------------

``--record`` was not given, since a release run cannot record; the record
it compared with was written from the same layouts. The hand-off of this
checkout is runs/2026-12-26-handoff-1.1.rst.
