Release 1.2 sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run in a fresh
clone of commit f0bbf9b, with build/ a link to an empty folder under
/var/cache, alone on the machine, from 11:40:29 to 14:10:53 UTC (9,025 s).
The run rebuilt both levels from RTL to GDS, ran the sign-off command
(version 1.6d) whole at its release bars on the slice and then on the top,
and then every check of the project's own. ``make handoff handoff-check``
followed in the same checkout (runs/2026-12-26-handoff-1.2.rst), and
``git status`` was empty after both.

Result
------

The slice said SIGNOFF PASS. The top failed one check, ``record``, on one
item, and every project check passed::

    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 266.52, recorded as 135.93 (within 2.72)
    SIGNOFF FAIL hackberry_d2d (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    make signoff: FAILED

The top is therefore not signed off by this run. The power figure of
runs/signoff.csv was wrong, not the design. It had been written by a
sign-off run with ``--record`` of only the bench, placement, routing, power
and slack checks, in a working build before this run (commit f0bbf9b). That
run gave 71.5 mW of macro power where this one gives 202.1 mW, and the
difference is four times the slice's own 32.6 mW: the slices' power was
left out there. The working build's slice GDS had been written again, with
new time stamps, after the slice's sign-off run in that build, and a block's
power counts only from a sign-off run of the same GDS. That is the likely
cause, and it was not looked into further. Every other recorded figure was
met. The
power figure was renewed afterwards by ``signoff run
signoff/hackberry_d2d.toml --only power --record`` in this checkout, on the
same layouts and the slice's sign-off run of this release (see Recording).
A release run against the renewed record has not been made.

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
synthesis, both layouts to   about 16     slice netlist sha256 26349bcc84b2 (as in
GDS, views                   min          release 1.1), top e5d1056055b1
slice sign-off, --release    28 min       SIGNOFF PASS, 28 passed (last check at 1,660 s)
top sign-off, --release      1 h 35 min   SIGNOFF FAIL, 29 passed, ``record`` failed on
                                          ``power_mw`` (last check at 5,704 s)
project checks               about 10     every one passed
                             min
===========================  ===========  ================================================

The top::

    PASS  bench        23 of 23 items passed, 547 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  slack        45 of 45 items passed, 602 s
    PASS  coverage     3 of 3 items passed, 650 s
    PASS  lvs          7 of 7 items passed, 1034 s
    PASS  routing      5 of 5 items passed, 1072 s
    PASS  power        11 of 11 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1654 s
    PASS  gatesim      24 of 24 items passed, 1886 s
    PASS  drc          3 of 3 items passed, 4806 s
    PASS  mutants      2 of 2 items passed, 5054 s
    PASS  clocks       10 of 10 items passed, 5691 s
    PASS  sdc          30 of 30 items passed, 5704 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s

The top's mutant check caught 28 of 30 (93.3%) and 19 of 20 in control
logic (95%). The survivors are 2, 9 and 104, as in releases 1.0 and 1.1, and
mutant 17 (an SRAM address pin) was set aside by the check. The slice's
survivors are 13 and 91 (96.7% and 90%).

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +37.3 / +60.8 /       +15.7 / +99.7 / +145.0 ps
                                +75.8 ps
hold slack, SS / TT / FF        +18.5 / +14.8 /       +19.3 / +14.6 / +8.8 ps
                                +8.9 ps
shift mode setup, SS            +315.9 ps             +581.6 ps
supply drop                     0.32% (2.2 mV)        1.76% (12.3 mV)
placed cells                    73,698                95,039
cell area                       12,572 um2            15,068 um2
utilization (sign-off's count)  73.50%                \-
wire length                     463,569 um            895,289 um
mutants caught, all / control   96.7% / 90%           93.3% / 95%
lines, branches covered         100%, 100%            99.1%, 98.6%
DRC, router violations          0, 0                  0, 0
power (TT)                      32.6 mW               266.5 mW
==============================  ====================  ==========================

The slice is the layout of release 1.1, bit for bit. The top's layout
changed with the window timeout of commit 3fc11d8 (the link control). Its
hold repair after the clock tree found 11,891 endpoints below their hold
requirement, against 5,841 in release 1.1, and inserted 21,485 hold buffers
against 12,141, so the top's cells rose from 81,582 to 95,039, its cell
area by 7.6% and its wire length by 8.7%. The clock tree itself came out
alike (core_clk insertion 157 to 354 ps, against 147 to 345 ps). The cause
of the larger hold repair was not found.

Project checks
--------------

::

    workload: BENCH PASS   ...   far_reset_late: BENCH PASS
    directed: BENCH PASS                  (15 of 15 runs)
    seed 1: BENCH PASS (exit 0, 10873 ns simulated)   ...   seed 8: BENCH PASS (exit 0, 11341 ns simulated)
    FLAT TIMING PASS slow                 (functional)
    FLAT TIMING PASS fast                 (functional)
    FLAT TIMING PASS slow                 (shift)
    FLAT TIMING PASS typical              (shift)
    FLAT TIMING PASS fast                 (shift)
    GRAY TABLE PASS: 12 buses
    ok   rx_latency_ps (hackberry_d2d): 8516 ps against 11000 ps, verilator-workload.log, BENCH PASS
    ok   rx_latency_spread_ps (hackberry_d2d): 278 ps against 709 ps, verilator-retrain.log, BENCH PASS
    MEASUREMENTS PASS: 10
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 3 s)
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 1 s)
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 12 s)
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 8 s)
    build/d2d_slice/results/asap7/d2d_slice/base/6_final.v: exit 0 after 33 s           (equivalent)
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 14 s   (equivalent)
    make signoff: FAILED                  (the top's verdict alone)

The project's checks on ``far_reset_late`` passed on seeds 1 to 8
(``make bench-far-reset``). Flat timing, now on parasitics extracted as
sign-off extracts them, met every clock in both modes (worst over the four
slices' clocks, ps):

==============  ==============  ==============  ==============  ==============
mode            setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ==============
func, core_clk  +12.7           +19.6           +145.8          +8.4
func, rx_clk    +118.7          +24.5           +162.5          +9.0
func, tx_clk    +135.7          +41.2           +364.1          +10.6
shift           +58.6 (tx_clk)  +19.6           +421.5          +8.4
==============  ==============  ==============  ==============  ==============

At TT, shift mode gave +388.6 ps of setup and +14.7 ps of hold at worst. The
boundary differences over 10 ps are the reset class at both corners
(-223.7 ps at SS, -133.1 ps at FF), explained in
runs/2026-12-25-boundary-fix.rst. The Gray buses arrive within 120.1 ps with
at most 6.1 ps of skew at SS. The tables were written under build/measure/
and recorded into runs/ by ``make record-tables`` with this run's name.

Recording
---------

``signoff run signoff/hackberry_d2d.toml --only power --record -j 4`` was
run in this checkout after the hand-off, on the same layouts and with the
slice's sign-off run of this release in place. It took 545 s and renewed the
one figure::

    PASS  power        11 of 11 items passed, 542 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=266.52

That is the figure that the release run measured, so the slices' power is
counted in it. runs/signoff.csv now holds 266.525 mW; the other figures are
those that the release run met.

What was not run
----------------

No release run was made against the renewed power figure, so release 1.2 is
signed off at the slice and not at the top. The netlist receive-latency
record (runs/retrain_latency_netlist.rst) was not run on this release's
netlists.
