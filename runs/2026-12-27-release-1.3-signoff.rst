Release 1.3 sign-off
====================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run at commit
bee3655 (the design of commit e9cc8df) in the working checkout, with
``git status`` empty, from 03:06 UTC until it was stopped at 05:50. Its build
folder, a link to a folder under /var/cache, had begun empty on this machine at 00:10 the same
day and held only what the commits since then had built: the two layouts,
from RTL to GDS, were made from the same RTL, constraints and flow by
``make final views top-final`` from 00:33 to 00:41. ``make signoff`` found every
layout stage up to date by content, and ran the sign-off command (version
1.6d) whole at its release bars on both levels side by side, and the
project's own checks beside them. This is therefore not a run from a clean
checkout with an empty build, as the release run of 1.2 was; CI rebuilds the
layouts from a clean checkout. The final netlists are sha256 13d4b835c78a
(slice) and e7ba0623195c (top).

Result
------

The slice said SIGNOFF PASS at the release bars. The top had passed 23
checks and failed none when the run was stopped at 05:50 UTC, 2 h 44 min in,
so that the work could land within its time. Its constraint audit, which
walks some 27,000 port constraints in each mode at SS and feeds ``sdc``,
``constrained`` and ``exceptions``, had some 4,000 of its 8,900 ports left in
its second pass at 05:08, and ``clocks``,
``levels``, ``goals`` and ``record`` wait for it. The top is therefore not
signed off by this run::

    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 6367 s
    PASS  mutants      2 of 2 items passed, 6704 s

In release 1.2 the top's whole run took 95 minutes with the slice's run
before it. Here the audit wrote about 137 lines a minute in each mode, with
the slice's run, the project's checks and the hand-off beside it, and had
written 104,600 lines of its table by 05:08, 100 minutes after it began.

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
layouts and views            none         up to date by content
slice sign-off, --release    50 min       SIGNOFF PASS, 28 passed (last check at 2,990 s)
top sign-off, --release      stopped      23 passed, none failed; the audit, ``clocks``,
                             after 2 h    ``levels``, ``goals`` and ``record`` unfinished
                             44 min
project checks               15 min       all passed but ``measurements``, which ran
                                          before the sign-off reports were written
===========================  ===========  ================================================

The top's checks that ended::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  routing      5 of 5 items passed, 1273 s
    PASS  bench        23 of 23 items passed, 1304 s
    PASS  slack        45 of 45 items passed, 1324 s
    PASS  lvs          7 of 7 items passed, 1395 s
    PASS  power        11 of 11 items passed, 1799 s
    PASS  rtl          6 of 6 items passed, 2070 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  gatesim      24 of 24 items passed, 2169 s
    PASS  drc          3 of 3 items passed, 6367 s
    PASS  mutants      2 of 2 items passed, 6704 s

with lock, antenna (not applicable), size, design, structure, grid, equiv,
crossings, parasitics, electrical, macros and corners passed as well. The
top's mutant check caught 28 of 30 (93.3%) and 19 of 20 in control logic;
the survivors are 2, 8 and 104. The supply drop is 1.38% on VDD and 1.50% on
VSS.

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS / TT / FF       +21.0 / +59.6 /       +30.5 / +126.4 /
                                +73.1 ps              +153.3 ps
hold slack, SS / TT / FF        +19.7 / +16.7 /       +28.5 / +16.9 / +9.1 ps
                                +10.7 ps
shift mode setup, SS            +322.3 ps             +598.4 ps
supply drop                     0.32% (2.3 mV)        1.50% (10.5 mV)
placed cells                    73,213                85,103
cell area                       12,493 um2            14,268 um2
utilization (sign-off's count)  73.04%                \-
wire length                     452,365 um            844,004 um
mutants caught, all / control   96.7% / 90%           93.3% / 95%
lines, branches covered         100%, 100%            passed (figures not
                                                      read)
power (TT)                      32.2 mW               262.0 mW
==============================  ====================  ==========================

The slice's mutant survivors are 13, 91 and 103. Against release 1.2 the
slice lost 16 ps of setup at SS, from +37.3 ps, and its utilization fell from
73.50% to 73.04% by sign-off's count. The top's hold repair after the clock
tree inserted 12,406 hold buffers, against 21,485 in release 1.2 and 12,141
in release 1.1, so its placed cells fell from 95,039 to 85,103. The cause of
the larger repair of release 1.2 was not found, and it did not recur.

Project checks
--------------

::

    workload: BENCH PASS   ...   tx_reset_race: BENCH PASS   (18 of 18 runs)
    seed 1: BENCH PASS (exit 0, 10881 ns simulated)   ...   seed 8: BENCH PASS (exit 0, 13038 ns simulated)
    FLAT TIMING PASS slow                 (functional)
    FLAT TIMING PASS fast                 (functional)
    FLAT TIMING PASS slow                 (shift)
    FLAT TIMING PASS typical              (shift)
    FLAT TIMING PASS fast                 (shift)
    GRAY TABLE PASS: 12 buses
    FAIL IR drop (d2d_slice): - against 0.5%, cannot read build/signoff/d2d_slice/report.json: No such file or directory
    FAIL IR drop (hackberry_d2d): - against 2.5%, cannot read build/signoff/hackberry_d2d/report.json: No such file or directory
    MEASUREMENTS FAIL: 2 of 8
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 2 s)
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 2 s)
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 18 s)
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 16 s)
    build/d2d_slice/results/asap7/d2d_slice/base/6_final.v: exit 0 after 41 s           (equivalent)
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 16 s   (equivalent)

The measurements read the supply drop from each level's sign-off report,
and in this run they came before the two sign-off runs had ended. That was
an error of the new order in ``make signoff``, not of the design: commit
3c136c0 moves the measurements after the sign-off runs. The measurements that did not need the reports passed: SLVT share 4.6%
(slice) and 4.0% (top), slice utilization 72.6%, channels 8.06 um, receive
latency 8,516 ps and its spread over 20 trainings 315 ps on seed 1. The
measurement table was not recorded into runs/, which still holds that of
release 1.2.

The 18 bench runs include ``init_after_exchange``, ``exchange_far_retrain``
and ``tx_reset_race``, which fail on release 1.2 (hackberry-d2d
verification, Flit layer runs). Flat timing met every clock in both modes
(worst over the four slices' clocks, ps):

==============  ==============  ==============  ==============  ==============
mode            setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ==============
func, core_clk  +25.3           +28.5           +161.9          +9.0
func, rx_clk    +118.3          +25.8           +153.2          +10.9
func, tx_clk    +145.8          +47.3           +383.5          +13.5
shift           +85.7 (tx_clk)  +25.8           +418.9          +9.0
==============  ==============  ==============  ==============  ==============

``core_clk`` reaches its 47,795 sinks in 299.3 to 330.9 ps at SS (31.7 ps
of skew), against 73.7 ps of skew and 384 ps of insertion in release 1.2.
The boundary differences over 10 ps are the reset class, as before
(runs/2026-12-25-boundary-fix.rst). The Gray buses arrive within 137.0 ps
with at most 7.0 ps of skew at SS. The slice's trees give 8.5 ps of skew on
tx_clk and 15.0 ps on rx_clk at SS, with at most 217.0 ps of insertion from
the slice pins. The tables were written under build/measure/ and recorded
into runs/ by ``make record-tables`` with this run's name.

Recording
---------

Before this run, runs/signoff.csv was renewed for the new layouts (commit
bee3655): by a whole sign-off run of the slice with ``--record``, and on
the top by runs with ``--record`` of the bench, placement, routing and
slack checks, and then of the power check alone once the slice's whole
sign-off run on the same GDS had ended, so that the slices' power counts
(261.98 mW). A whole run of the top with ``--record`` had been started
first and was ended by the machine running out of memory, with three
sign-off runs at once.

What was not run
----------------

The netlist receive-latency record (runs/retrain_latency_netlist.rst) is
still that of release 1.1's netlists. No bench run reaches the RX reset race
of design review row 40, and row 41 is reasoned only.
