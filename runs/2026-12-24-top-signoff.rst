Top sign-off, first routed layout
=================================

The routed top of the top routing record (RTL 31b67cb, slice views of the
slice's run 5) was signed off in full with ``signoff run
signoff/hackberry_d2d.toml``, in 86 minutes. It is the first whole run of the
top. The layout passes the physical checks and meets timing at every corner in
both modes. It fails on the power grid of the port-buffer strip, one port's
slew, the gate-level simulation, the crossing entries and one bench run, and
the constraint audit did not finish within its time-out::

    PASS  equiv        6 of 6 items passed, 409 s
    PASS  corners      11 of 11 items passed, 1145 s
    FAIL  slack        48 of 49 items passed, 1153 s
            fail pending/*: nothing fails under the pending row hackberry_d2d:slack: remove the row
    PASS  lvs          7 of 7 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 5158 s
    FAIL  ir           0 of 2 items passed, 2084 s
            fail drop/VDD: 85.735 % (at most 2.5), 600 mV at port_buffer_0 (1.647, 0.27)
            fail drop/VSS: 95.892 % (at most 2.5), 671 mV at port_buffer_1 (1.755, 0.54)
    FAIL  electrical   11 of 13 items passed, 1132 s
            fail slew/func/SS: 1 pins over; worst port_buffer_4745/A 0.3766 ns (at most 0.32)
    FAIL  gatesim      0 of 20 items passed, 2022 s
            fail synth/test=workload: fails from seed1, seed3: ... u_tx_fifo.a_read_not_past_write
    ERROR sdc          0 of 1 items passed, 4792 s
            error run: openroad had not finished after 60 minutes (patience = 3 ...)
    SIGNOFF FAIL hackberry_d2d (not signed off): 10 passed; failed: bench, coverage,
    gatesim, structure, crossings, placement, macros, grid, routing, antenna, ir, slack,
    clocks, electrical, sdc, constrained, exceptions, levels, goals, record

The placement, macros, grid, routing, antenna and slack checks passed every
item of their own and failed only because signoff/pending still listed them
from the placed layout. Those rows were removed.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack func, SS/TT/FF      +21.9 / +121.6 / +113.0 ps
hold slack func, SS/TT/FF       +16.0 / +14.5 / +7.7 ps
setup slack shift, SS           +66.3 ps
router violations, DRC          0, 0
placed cells (top only)         82,423
die                             421.6 x 234.4 um
utilization                     91.6%
wire                            833 mm, none on M1, M8, M9
power (workload, TT)            132.2 mW, 71.5 of it macros
IR drop                         95.9% (VSS), see below
==============================  ==========================

Open items
----------

The port-buffer strip along the south edge has standard-cell rails that are
joined to the grid only in the channels between the slices, up to 100 um away,
so the static analysis with the bump sources sees its cells almost unpowered.
The strip needs feeds of its own.

One input port's buffer (``port_buffer_4745``) sees 377 ps of slew at SS
against the 320 ps limit, through the wire from its pin.

Gate-level simulation fails from random start states, at time zero in the
slice's TX FIFO assertion and in the holding buffer's, on both netlists. The
bench's retrain run fails on seeds where the far-die model's slices drift more
than three words apart, so coverage, the latency spread figure and mutants
were not reached. The 607 crossings into the slices and at the register port
have no ``[[crossing]]`` entry yet, and ``reg_wdata[31:16]`` reach no register.

The constraint audit behind ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` walks some 18,000 port constraints and was still running after 60
minutes while the rest of the run shared the machine. The configuration now
sets ``patience = 8`` and the audit is run alone. ``levels`` needs a whole
run of the slice on the GDS that the top was built with, and ``record`` a
passing run. Each item stands in signoff/pending.

Second whole run
----------------

The top was built again on the frozen RTL with the strip columns, the moved
reset buffer and the slice's 20:52 hand-off (runs/2026-12-24-top-ir.rst) and
run whole with ``--record``. The machine ran out of memory 1,588 s in, while
other runs shared it, and the kernel stopped the run before it wrote a
report. Every check that had finished passed::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  macros       11 of 11 items passed, 89 s
    PASS  bench        22 of 22 items passed, 140 s
    FAIL  crossings    8 of 9 items passed, 174 s
            fail pending/reset/core_rst_n: nothing fails under the pending row hackberry_d2d:crossings:reset/core_rst_n: remove the row
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        45 of 45 items passed, 318 s
    PASS  gatesim      22 of 22 items passed, 662 s
    PASS  rtl          6 of 6 items passed, 766 s
    PASS  routing      5 of 5 items passed, 935 s
    PASS  lvs          7 of 7 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1361 s

The crossings fail only on a pending row that the reset bypass cell had
emptied, and the row was removed. The constraint audit, DRC and mutants did
not finish. A run of the audit and DRC alone was started after it and
stopped by hand, to leave memory to a clean CI run. The constraint audit of
the first layout, run alone for 113 minutes, had passed ``exceptions`` and
``constrained`` and failed ``sdc`` on the shift-mode budgets of the 32
core_clk scan chains and ``clocks`` on seven register clock pins at 78.6 ps of
slew at TT. Both were mended in the constraints and the clock tree
(runs/2026-12-24-top-taps.rst) but have not been judged again. CI measures the
mutants: 17 of 30 caught against a bar of 26.
