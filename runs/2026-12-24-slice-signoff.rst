Slice sign-off, first routed layout
===================================

The routed slice of run 3 in the routing record (RTL 5c367ce) was signed off
in full (``signoff run signoff/d2d_slice.toml``), in 40 minutes. The layout
itself passes every layout and timing check. The run failed on the RTL, which
had meanwhile gained an ``rxf_more`` port in the working tree, on the
constraints of the scan ports and on missing crossing entries::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  slack        42 of 42 items passed, 724 s
    PASS  routing      5 of 5 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  clocks       22 of 22 items passed, 1804 s
    FAIL  rtl          5 of 6 items passed, 1157 s
            fail ports: only in the RTL: rxf_more
    FAIL  sdc          20 of 24 items passed, 2385 s
            fail input_delay/func: scan_in[0], ...: [-0.1493, 0.1207] ns against the mean clock arrival at SS
    SIGNOFF FAIL d2d_slice (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, power, ir, sdc, record

=============================  =======================================
figure                         value
=============================  =======================================
setup slack, SS / TT / FF      +12.4 / +54.4 / +69.6 ps
hold slack, SS / TT / FF       +19.8 / +15.5 / +8.6 ps
clock latency (SS, rx_clk)     229 ps
clock skew                     16.9 ps
clock slew                     27.7 ps
router violations              0
placed cells, cell area        73,941, 12,491 um2
utilization                    81.3%
wire                           424 mm, none on M1 or M7
=============================  =======================================

Cause and fix
-------------

The scan ports were constrained against the clock at the pin, so once the tree
was built their budgets counted from the pin and not from the mean arrival.
They now take ``at_mean_arrival`` of their chain's clock like every other
core-side port.

``rtl``, ``equiv``, ``gatesim``, ``power`` and ``ir`` read the RTL of the
working tree, which carries a new output ``rxf_more`` that is not yet
committed. The synthesis input list saw the change when ``make clocks`` was
run, so the netlist of ``files.synth`` was rebuilt from it while the layout
stayed at 5c367ce. The rtl check proved every other point of the layout
against the RTL (56,812 of 56,814, two on random runs). The slice is to be
built again from synthesis once ``rxf_more`` is committed.

No ``[[crossing]]`` entry is written for the slice yet, so the crossings
check lists 13,834 crossings without one (the Gray pointers, the handshakes,
the held FIFO, elastic and handshake data, and the resets). The run found no
scan chain on a synchronizer.

Rebuilt layout
--------------

The slice was built again from synthesis on RTL 31b67cb, which adds
``rxf_more``, and on the new scan port constraints (run 4). Sign-off then
read it with ``--only slack,electrical,sdc,rtl``: slack, the constraints and
the RTL check pass (56,815 compare points, two of them on random runs), and
electrical failed on two ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ctl_rx_offset[0], ctl_rx_offset[1]
    figures: period_ns=0.709 setup_slack_ns=0.017724 hold_slack_ns=0.009182

Timing repair had taken out the port buffers of ``ctl_rx_offset``. The ECO
stage now puts a buffer back on every input port that lost its own, and
repaired hold to its margin on the way (run 5, the hand-off layout).

==========================  ============  ============
figure                      run 4         run 5
==========================  ============  ============
core_clk insertion (ps)     192 to 203    192 to 203
tx_clk insertion (ps)       213 to 216    213 to 216
rx_clk insertion (ps)       216 to 234    216 to 234
global route overflow       182           182
routed setup, SS (ps)       +19.9         +19.9
routed hold, FF (ps)        +5.5          +5.5
after the ECO, SS / FF      no repair     +7.5 / +10.0
router violations           0             0
area                        12,389 um2    12,390 um2
==========================  ============  ============

The trees of run 5, measured from the slice pins (``make clocks``):

==========  ===========  ===========  ===========
clock       SS (ps)      TT (ps)      FF (ps)
==========  ===========  ===========  ===========
tx_clk      198 to 204   146 to 152   116 to 124
rx_clk      197 to 215   147 to 161   118 to 131
core_clk    181 to 191   133 to 143   107 to 117
==========  ===========  ===========  ===========

Skew stays under 18 ps for every clock and corner. Sign-off read run 5 with
``--only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 303 s
    figures: period_ns=0.709 setup_slack_ns=0.018845 hold_slack_ns=0.009182

===========  ===========  ==========  ==================
corner       setup (ps)   hold (ps)   shift setup (ps)
===========  ===========  ==========  ==================
SS           +18.8        +23.0       +211.5
TT           +57.4        +15.7       +384.1
FF           +72.8        +9.2        +418.4
===========  ===========  ==========  ==================

Not checked
-----------

Run 5 was not yet signed off in full. The check record has no row until a run passes with ``--record``. Shift mode
was judged for timing only, and the chains were not flushed.

Whole run on the frozen RTL
---------------------------

The slice was built again from synthesis on RTL f1028b4, which gives each
reset synchronizer's test-mode bypass a kit AO22 cell that synthesis keeps,
with the ``rxf_more`` output budget in the constraints and the ECO's setup
margin. The whole run (run 6, 34 minutes, ``--record``) passed every check
but the supply drop::

    FAIL  crossings    9 of 10 items passed, 266 s
            fail pending/reset/core_rst_n: nothing fails under the pending row d2d_slice:crossings:reset/core_rst_n: remove the row
    PASS  slack        39 of 39 items passed, 397 s
    FAIL  gatesim      24 of 25 items passed, 997 s
            fail pending/*: nothing fails under the pending row d2d_slice:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  sdc          24 of 24 items passed, 2021 s
    FAIL  ir           0 of 2 items passed, 1103 s
            fail drop/VDD: 0.60143 % (at most 0.5), 4.21 mV at input839 (9.855, 159.57)
            fail drop/VSS: 0.69429 % (at most 0.5), 4.86 mV at input1047 (25.893, 159.3)
    SIGNOFF FAIL d2d_slice (not signed off): 23 passed; failed: gatesim, crossings, ir, record

The gatesim, crossings and record items failed only on pending rows that no
longer had anything under them, and those rows were removed. The crossings
now pass with the bypass cell, where the synthesized OA222 had kept the reset
pin wired to every domain. The worst drop lies in a dense cluster of fabric
input buffers in the top rows.

=============================  ==========================
figure                         run 6
=============================  ==========================
setup slack, SS / TT / FF      +11.4 / +60.3 / +76.6 ps
hold slack, SS / TT / FF       +22.8 / +15.2 / +8.3 ps
clock skew, slew               18.2 ps, 33.7 ps
clock latency (SS, rx_clk)     231 ps
mutants, control mutants       96.7%, 90.0%
placed cells, cell area        72,721, 12,433 um2
utilization                    81.0%
power (TT)                     31.8 mW
=============================  ==========================

Supply-drop layout
------------------

The layout with the M3 grid columns (runs/2026-12-24-slice-ir.rst, run 2) was
run whole with ``--record`` (run 7). The machine ran out of memory 1,161 s in,
while other runs shared it, and the kernel stopped the run. Every check that
had finished passed: placement, size, design, structure, grid, crossings,
lvs, bench, equiv, parasitics, electrical, corners and slack. The remaining
checks then ran with ``--only`` and ``--record`` (51 minutes), and all passed::

    PASS  routing      5 of 5 items passed, 1644 s
    PASS  rtl          6 of 6 items passed, 1810 s
    PASS  power        5 of 5 items passed, 1979 s
    PASS  drc          3 of 3 items passed, 2678 s
    PASS  ir           2 of 2 items passed, 2701 s
    PASS  gatesim      24 of 24 items passed, 2759 s
    PASS  mutants      2 of 2 items passed, 3042 s
    PASS  sdc          24 of 24 items passed, 3107 s
    SIGNOFF PARTIAL d2d_slice (not signed off): 11 passed

Every check of the slice has therefore passed on this layout, but split over
two runs, so no single run says SIGNOFF PASS, and the top's levels check has
no run to read. The figures of run 7 renewed runs/signoff.csv.

A second whole run of the same layout (run 8, 40 minutes, ``--record``) then
finished on a quieter machine::

    PASS  slack        39 of 39 items passed, 781 s
    PASS  ir           2 of 2 items passed, 1487 s
    SIGNOFF PASS d2d_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +8.1 ps at SS, hold +9.4 ps at FF, cell area 12,377 um2,
power 31.9 mW) are in runs/signoff.csv.
