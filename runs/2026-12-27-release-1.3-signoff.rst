Release 1.3 sign-off
====================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run at commit
bee3655 (the design of commit e9cc8df) in the working checkout, with
``git status`` empty, from 03:06 to 05:30 UTC. Its build folder, a link to a folder under /var/cache, had begun empty on this machine at 00:10 the same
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

The slice said SIGNOFF PASS at the release bars. The top passed 28 checks
and failed two, ``levels`` and ``record``, so it is not signed off by this
run::

    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail d2d_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 133.36, recorded as 261.98 (within 5.24)
    SIGNOFF FAIL hackberry_d2d (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    make signoff: FAILED

Both failures come from the new order of ``make signoff``, which started the
two levels' runs side by side. A top counts each hardened block's power, and
checks its level, from the block's own sign-off run under build/signoff. The
slice's run, which empties its folder as it starts, ended at 03:56, after the
top's power check (03:36), and the top's ``levels`` check still found no slice
run at 05:30. The power of 133.36 mW therefore leaves out the four slices'
32.15 mW each, as the power-only recording run with the slice's run in place
gave 261.98 mW on the same layouts. Commit 2926285 runs the slice's
sign-off first again. Run afterwards with the slice's run in place,
``signoff run signoff/hackberry_d2d.toml -j 8 --only power,levels`` on the
same layouts (05:31 to 05:42, 619 s) gave::

    PASS  power        11 of 11 items passed, 619 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=261.97
    SIGNOFF PARTIAL hackberry_d2d (not signed off): 2 passed; not run: ...

That power lies within 0.01 mW of the record, so every check of the top has
passed on these layouts in one run or the other, but no single whole run
has passed, and the top is not signed off.

The top's constraint audit, which walks some 27,000 port constraints in each
mode at SS and feeds ``sdc``, ``constrained`` and ``exceptions``, took most
of the run: its last check ended at 8,503 s, against 5,704 s for the whole
top run of release 1.2, which ran alone.

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
layouts and views            none         up to date by content
slice sign-off, --release    50 min       SIGNOFF PASS, 28 passed (last check at 2,990 s)
top sign-off, --release      2 h 22 min   SIGNOFF FAIL, 28 passed, ``levels`` and
                                          ``record`` failed (last check at 8,503 s)
project checks               15 min       all passed but ``measurements``, which ran
                                          before the sign-off reports were written,
                                          and passed after the run
===========================  ===========  ================================================

The top's mutant check caught 28 of 30 (93.3%) and 19 of 20 in control
logic; the survivors are 2, 8 and 104. The supply drop is 1.38% on VDD and
1.50% on VSS.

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
lines, branches covered         100%, 100%            99.1%, 98.6%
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
latency 8,516 ps and its spread over 20 trainings 315 ps on seed 1. After the
run, ``make measurements`` passed all ten items, the supply drops included,
and its table was recorded into runs/measurements.rst.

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

No whole run of the top after the slice's was made, so the top is not
signed off. The netlist receive-latency record
(runs/retrain_latency_netlist.rst) is still that of release 1.1's netlists. No bench run reaches the RX reset race
of design review row 40, and row 41 is reasoned only.
