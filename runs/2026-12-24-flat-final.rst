Flat measurements of the final layouts
======================================

``make flat-timing gray-buses measurements TOP_BUILD=build/toppd2b`` linked the
routed slice (``6_final.v`` and its SPEF, read with ``read_spef -path`` for each
of the four copies) under the routed top of the taps and clock run
(runs/2026-12-24-top-taps.rst, run 2), both on the frozen RTL and the slice's
supply-drop layout. The slice SDC now runs inside each copy with ``source``
stubbed as well, since it sources the clock-arrival helper, which had brought
the real ``at_mean_arrival`` back and stopped the flat run.

=========================================  ================  ================  ===========
figure (ps)                                slow              fast              limit
=========================================  ================  ================  ===========
core_clk setup slack, flat (top view)      -90.7 (+6.1)      +167.0 (+154.1)   0
core_clk hold slack, flat (top view)       +27.7 (+23.3)     +7.4 (+7.4)       0
rx_clk setup / hold slack, flat            +85.9 / +28.0     +164.3 / +9.8     0
tx_clk setup / hold slack, flat            +77.4 / +35.0     +347.3 / +12.6    0
core_clk skew / insertion, all registers   68.4 / 332.3      40.9 / 203.9      120 / 650
tx_clk skew / insertion, each slice        8.3 / 194.8       8.7 / 119.5       60 / 380
rx_clk skew / insertion, each slice        12.0 / 224.4      12.8 / 138.8      60 / 380
Gray bus delay, worst                      125.4             56.2              500
Gray bus skew, worst                       6.8               2.7               80
SLVT share, slice / top                    7.8% / 2.6%                         32%
=========================================  ================  ================  ===========

The clock trees meet their budgets flat across the hierarchy, and every Gray
bus arrives well inside its bounds (runs/gray_buses.rst).

Flat setup misses at the slow corner on the common TX write, where the top's
own view, which times each slice by its Liberty view, reads +6.1 ps and
sign-off +18.9 ps::

    Startpoint: u_flit_tx.g_column[2].u_column.payload_valid$_DFFE_PP_
    Endpoint: g_slice[2].u_slice/u_tx_fifo.g_entry[4].g_group[1].group_data[13]$_DFF_P_
      82.0  752.8 ^ rebuffer1899/Y (BUFx2_ASAP7_75t_R)
      96.7  849.4 ^ g_slice[2].u_slice/input868/Y (BUFx2_ASAP7_75t_R)
      91.6  941.0 v g_slice[2].u_slice/rebuffer7098/Y (INVx1_ASAP7_75t_R)
      94.5 1035.5 ^ g_slice[2].u_slice/rebuffer7099/Y (INVx1_ASAP7_75t_R)
           -90.7   slack (VIOLATED)

The slice's input buffer and its two repair inverters take 283 ps behind a
top-level BUFx2 that drives the pin through a long wire, and the slice's view
does not carry that. The fix belongs to the next layout of both levels: a
stronger driver at the top's side of the ``txf_*`` pins and a tighter input
budget for them in the slice. It stands open, and no sign-off check sees it.

The measurements table (runs/measurements.rst) misses the slice's
utilization (80.2% against the 70% to 80% band) and has no IR figures,
because the last whole runs of both levels were stopped by the machine
running out of memory before they wrote their reports. The drop figures come
from the layouts' own checks instead: 0.28% and 0.31% in the slice
(runs/2026-12-24-slice-ir.rst), 2.01% and 1.86% at the top
(runs/2026-12-24-top-taps.rst).
