Top sign-off on the new outline
===============================

The top of runs/2026-12-25-top-outline.rst, after its slew ECO, was run whole
with ``signoff run signoff/hackberry_d2d.toml --record -j 4``, on the slice
hand-off whose own whole run says SIGNOFF PASS
(runs/2026-12-25-slice-signoff.rst). An earlier whole run of the same layout
before its slew ECO was stopped after 18 minutes, when it had found two pins
over the slew limit::

    FAIL  electrical   11 of 13 items passed, 1062 s
        fail slew/func/SS: 2 pins over; worst u_flit_rx.g_column[3].u_column.word[126]$_DFF_P_/D 0.335 ns (at most 0.32), hold63184/Y 0.334 ns

The ECO now holds the hold buffers' nets to the slew limit with a third of
it in hand (flow/hackberry_d2d/eco.tcl), and the whole run was started again
on the repaired layout. It took 145 minutes, beside a release run of
the slice and, for its first hour, a clean-checkout build of both layouts::

    PASS  electrical   13 of 13 items passed, 824 s
    PASS  slack        45 of 45 items passed, 829 s
    PASS  bench        23 of 23 items passed, 1022 s
    FAIL  ir           1 of 2 items passed, 1891 s
    PASS  gatesim      24 of 24 items passed, 3039 s
    FAIL  clocks       10 of 11 items passed, 6885 s
    FAIL  sdc          30 of 31 items passed, 6895 s
    PASS  drc          3 of 3 items passed, 8324 s
    OPEN  mutants      1 of 2 items passed, 8657 s
    FAIL  levels       1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hackberry_d2d (not signed off): 24 passed; failed: ir, clocks, sdc, levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every check was judged on this layout. Those that failed need a word:

- ``ir`` failed on VSS at 3.12%, because the bump list of the drop analysis
  still described the earlier, smaller outline. With the bumps of the new
  outline added, the same layout's drop is 1.59% on VDD and 1.66% on VSS,
  from a run of that check alone (runs/2026-12-25-top-ir.rst). The whole run
  was not repeated after that fix.
- ``sdc`` and ``clocks`` passed every item and failed only on their stale
  rows in signoff/pending, which were removed. The constraint audit of the
  shift-mode scan budgets and the clock slew at the SRAMs are therefore
  judged and met on this layout.

- ``levels`` and ``record`` failed only on stale rows as well. The slice run
  whose GDS the top was built with says SIGNOFF PASS, and the run wrote 18
  figures to runs/signoff.csv.

The mutant check is the one open item: 25 of 30 mutants caught (83.3%,
bar 85%) and 14 of 20 in the control draw (70%). The survivors and why each
is hard to reach from the pins are in hackberry-d2d verification, Misses.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, SS / TT / FF       +31.8 / +128.4 / +160.7 ps
hold slack, SS / TT / FF        +24.6 / +16.8 / +8.9 ps
shift mode setup, SS            +265.3 ps
supply drop, VDD / VSS          1.59% / 1.66% (ir alone)
clock skew, latency (SS)        27.5 ps, 346 ps (core_clk)
clock slew                      31.8 ps
placed cells, cell area         85,946, 14,385 um2
cells, all levels               296,203 (sign-off's count)
lines, branches covered         98.3%, 97.7%
DRC, router violations          0, 0
power (TT)                      264.7 mW
==============================  ==========================

The figures are in runs/signoff.csv.
