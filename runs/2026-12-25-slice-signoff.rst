Slice sign-off at 72%
=====================

The slice of runs/2026-12-25-slice-outline.rst (run 4), the hand-off that the
top was built on, was run whole with ``signoff run signoff/d2d_slice.toml
--record -j 8``.

The first whole run (``-j 6``) failed one check, the constraint audit, on the
project's configuration rather than on the layout::

    FAIL  sdc          19 of 24 items passed, 1635 s
        fail output_delay/func: rxf_data[0], rxf_data[100], rxf_data[101] and 513 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 0.56] ns against the mean clock arrival at SS)
        fail unmatched: 1 tighter limits bind nothing: [[timing.port]] rxf_[dfmv]* matches no port

The port budgets' name patterns take no character classes. The receive
outputs are now named one by one, and the second whole run of the same
layout passed every check in 31 minutes::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  sdc          24 of 24 items passed, 1860 s
    SIGNOFF PASS d2d_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both runs shared the machine with a testbench build of the final netlists
(about 5 GB) and a mutant run of the top (up to two synthesis processes of
about 8 GB each). Memory stayed below 30 GB of 47 GB.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, SS / TT / FF       +37.3 / +60.8 / +75.8 ps
hold slack, SS / TT / FF        +18.5 / +14.8 / +8.9 ps
shift mode setup, SS            +222.4 ps
supply drop, worst rail         0.32% (2.24 mV)
clock skew, latency (SS)        16.6 ps, 225 ps (rx_clk)
clock slew                      36.2 ps
mutants, control mutants        96.7%, 90.0%
lines, branches covered         100%, 100%
placed cells, cell area         73,698, 12,572 um2
die, core                       17,797 um2, 17,205 um2
utilization                     73.1% without taps; 73.50%
                                with the 2,508 tap and end
                                cells, as sign-off counts it
power (TT)                      32.6 mW
==============================  ==========================

The utilization lies within 1.5 points of 72% as the project measures it,
logic cells over the core. Sign-off's own figure counts the tap and end
cells too, and at 73.50% it meets the same bound only to the second decimal.
The figures are in runs/signoff.csv.
