Top function checks with the symmetry cases
===========================================

The top's mutant check had caught 25 of 30 mutants (bar 26) and 14 of 20 in
the control draw (bar 14) in the whole run of runs/2026-12-25-top-signoff.rst.
The bench gained the symmetry cases, in which the four slices get the same
lanes, clock phases and launch times, so that their bits of ``STATUS`` and
``EVENTS`` must agree (hackberry-d2d verification, Runs). They first stood as
a thirteenth run. The top's run in the clean checkout of 0d2dde0
(runs/2026-12-25-make-signoff.rst) failed its design check on that::

    FAIL  design       13 of 14 items passed, 72 s
            fail bench/runs: 13 runs (at most 12)

The symmetry cases therefore end the ``directed`` run, and the separate run
left the sign-off list. The function checks were run again on commit
7d83e14 with ``signoff run signoff/hackberry_d2d.toml --only
lock,design,bench,coverage,mutants,gatesim -j 3``, beside the clean
checkout's whole run, in 30 minutes::

    PASS  design       14 of 14 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  bench        23 of 23 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 1793 s
            note: survivor 2 (all): rtl/d2d_link_ctrl.sv:313: bit 3 of 'marker_gap + 9'd1' inverted
            note: survivor 9 (all): rtl/d2d_reg_port.sv:173: ... stuck at 1 in 'counter[i] <= '0;'
            note: survivor 104 (control): rtl/d2d_rx_lane.sv:147: 'usable && found' stuck at 1

=========================  ==============  ==============  ========
figure                     before          after           bar
=========================  ==============  ==============  ========
mutants caught, all        25 of 30        28 of 30        26
mutants caught, control    14 of 20        19 of 20        14
lines / branches covered   98.3% / 97.7%   98.3% / 97.7%   90%
bench runs                 12              12              12
=========================  ==============  ==============  ========

The draw is the same as before, since the RTL did not change. The three
survivors and why each gives the same result at the pins are in
hackberry-d2d verification, Misses. The bench's figures are unchanged
(995 flits per 1,000 slots, receive latency 8,516 ps, spread 311 ps).

This run left out every layout check. Those were judged in the clean
checkout's whole run, on the same layouts, since the bench change touches
neither RTL nor constraints.
