Release 1.3 sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --release"`` was run in a fresh
clone of commit 456a140 (the design of commit e9cc8df), whose ``build`` was a
link to an empty folder under /var/cache, from 07:17 to 10:20 UTC. Nothing
else ran on the machine but the netlist receive-latency simulation of
runs/retrain_latency_netlist.rst, in the working checkout, from 07:35 to
08:41, at a lower priority. ``git status`` was empty after the run.

``make signoff`` rebuilt both levels from RTL to GDS and their views (07:17
to 07:26), then ran the sign-off command (version 1.6d) whole at its release
bars, first on the slice (07:26 to 08:03) and then on the top (08:03 to
10:19), with the project's own checks beside the top's run, and the
measurements after both. The final netlists are sha256 13d4b835c78a (slice)
and e7ba0623195c (top), and the final DEFs 1ac1e2b30193 and 21eef12984b1,
equal to those of the earlier release run in the working checkout
(runs/2026-12-27-release-1.3-signoff.rst). Only the GDS files differ, in
their headers' dates.

Result
------

Both levels are signed off, and every check of the project's own passed::

    SIGNOFF PASS d2d_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=14268 wire_length_um=8.44e+05 power_mw=261.97 period_ns=0.709 setup_slack_ns=0.030543 hold_slack_ns=0.009084 ...
    SIGNOFF PASS hackberry_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    MEASUREMENTS PASS: 10
    make signoff: every check passed

===========================  ===========  ================================================
step                         time         result
===========================  ===========  ================================================
layouts and views            9 min        both levels from RTL to GDS
slice sign-off, --release    37 min       SIGNOFF PASS, 28 passed (last check at 2,229 s)
top sign-off, --release      2 h 16 min   SIGNOFF PASS, 30 passed (last check at 8,144 s)
project checks               25 min       all passed, beside the top's run
measurements                 1 min        10 of 10, after both runs
===========================  ===========  ================================================

The top's longest checks were ``drc`` (5,956 s), ``mutants`` (6,397 s) and
the constraint audit behind ``sdc``, ``constrained`` and ``exceptions``
(8,144 s). The top counted each slice with the 32.15 mW of the slice's run
and checked the slice's level from it.

==============================  ====================  ==========================
figure                          slice                 top
==============================  ====================  ==========================
setup slack, SS                 +21.0 ps              +30.5 ps
hold slack, FF                  +10.7 ps              +9.1 ps
supply drop, VDD / VSS          0.322% / 0.292%       1.39% / 1.52%
placed cells                    73,213                85,103
cell area                       12,493 um2            14,268 um2
wire length                     452,370 um            844,000 um
mutants caught, all / control   96.7% / 90%           93.3% / 95%
power (TT)                      32.15 mW              261.97 mW
==============================  ====================  ==========================

Every figure but the top's supply drop equals the earlier release run's. That
run gave the top 1.38% and 1.50%, with the slices left out of its power
(133.36 mW); with each slice counted at its own run's power, the drop is
1.39% and 1.52%, at the same two places. The mutant survivors are 2,
8 and 104 in the top and 13, 91 and 103 in the slice, as before.

Project checks
--------------

::

    workload: BENCH PASS   ...   tx_reset_race: BENCH PASS   (18 of 18 runs)
    seed 1: BENCH PASS (exit 0, 10881 ns simulated)   ...   seed 8: BENCH PASS (exit 0, 13038 ns simulated)
    CLOCK TREES PASS   (slice, SS, TT and FF)
    FLAT TIMING PASS slow / fast (functional); slow / typical / fast (shift)
    GRAY TABLE PASS: 12 buses
    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 3 s)
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 1 s)
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 16 s)
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 10 s)
    build/d2d_slice/results/asap7/d2d_slice/base/6_final.v: exit 0 after 39 s       (equivalent)
    build/hackberry_d2d/results/asap7/hackberry_d2d/base/6_final.v: exit 0 after 17 s   (equivalent)

The flat timing logs of both modes equal the earlier run's byte for byte
(func ``core_clk`` +25.3 ps setup at SS and +9.0 ps hold at FF; ``core_clk``
at its 47,795 sinks in 299.3 to 330.9 ps at SS), and so does the Gray-bus
table (137.0 ps, 7.0 ps of skew at SS). The measurements gave SLVT shares of
4.6% and 4.0%, slice utilization 72.6%, channels of 8.06 um, receive latency
8,516 ps and its spread over 20 trainings 315 ps on seed 1. The tables were
written under build/measure/ and recorded into runs/ by ``make record-tables``
with this run's name.

What was not run
----------------

The sign-off command's bench check runs 23 items of the top bench but not
``init_after_exchange``, ``exchange_far_retrain`` and ``tx_reset_race``, which
need a probe of the flit layer; ``make signoff`` ran them. No bench run
reaches the RX reset race of design review row 40, and row 41 is reasoned
only.
