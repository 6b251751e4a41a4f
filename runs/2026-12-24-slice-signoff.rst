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

Not checked
-----------

The check record has no row until a run passes with ``--record``. Shift mode
was judged for timing only, and the chains were not flushed.
