Slice supply drop
=================

The slice of the last whole sign-off run (run 6 in the sign-off record, in
``build/signoff/d2d_slice/``) passed every layout and timing check but the
static drop of both rails::

    fail drop/VDD: 0.60143 % (at most 0.5), 4.21 mV at input839 (9.855, 159.57)
    fail drop/VSS: 0.69429 % (at most 0.5), 4.86 mV at input1047 (25.893, 159.3)

The layout was rebuilt from the floorplan on the same netlist with the grid
change below, and judged by
``signoff run signoff/d2d_slice.toml --only ir,grid,placement,routing,slack,electrical,lvs``.

Cause
-----

The grid was complete: every rail had its via stack at every M5 strap, up to
the top rail. The drop came from how far the current had to travel on thin
metal. Between two M5 straps 5.4 um apart, each rail is an 18 nm wide M1 and
M2 pair fed at the straps alone, through one stack of 20 ohm from M2 to M5,
and the M5 strap then carries every rail's current to a single V5 of 5.9 ohm
at its M6 strap.

Two places drew more than that could carry. The ``txf`` input buffers stand
in the top six rows of the west half, under their pins, and the cells of
those rows draw about 1.06 mW, half of it in two rows. At the strap at
x = 6.97 um the V5 carried 231 uA and each of the two top stacks 95 uA, which
already gave 3.6 mV, and the rail between two straps added the rest. The
drop rose from 0.5 mV four rows down to 4.2 mV in the top row. The second
place was the east edge: the last M5 straps stand at x = 93.2 and 93.4 um,
so the last 4.9 um of every rail was fed from one side only. Cells there read
4.0 mV (VDD) and 4.25 mV (VSS) near y = 155.5 um, which the north cluster had
hidden.

Fix
---

A grid script after the power grid (``flow/d2d_slice/grid_post.tcl``) adds
M3 columns. A column is an M3 strap on a free track, with a via to every rail
of its net and two single-cut stacks to each M6 strap of its net that it
crosses, through an M4 jog to a free M5 track. Each net gets:

* a full-height column halfway between its M5 straps, and one 2.7 um east of
  the last, 36 in all;
* a column every 1.8 um over the 2.5 um band under the north edge, 107 in
  all.

The columns keep off the M3 and M5 pin tracks of both edges and 60 nm clear
of the M5 straps and their stacks. The flow reported::

    [INFO FLW-0962] 36 full-height supply columns
    [INFO FLW-0963] 107 supply columns over the north band

A first run with the band columns alone (run 1 below) took the north band
down to 1.6 mV (VDD) and 2.2 mV (VSS), but left 3.8 and 3.9 mV at a core_clk
leaf buffer midway between two straps, at the east edge and in the PHY rows,
still over the limit. The full-height columns were added for that.

Results
-------

=============================  ======================  ======================  ======================
figure                         before (run 6)          run 1 (band only)       run 2 (committed)
=============================  ======================  ======================  ======================
drop, VDD                      0.601% (4.21 mV)        0.543% (3.80 mV)        0.277% (1.94 mV)
drop, VSS                      0.694% (4.86 mV)        0.561% (3.93 mV)        0.309% (2.17 mV)
worst place, VSS               north band, x = 25.9    east edge, x = 97.5     x = 94.9, y = 155.0
north band, VDD / VSS          4.21 / 4.86 mV          1.61 / 2.22 mV          1.77 / 2.01 mV
mean drop, VDD                 0.48 mV                 0.46 mV                 0.40 mV
setup at SS (sign-off)         +11.4 ps                +8.0 ps                 +8.1 ps
hold at FF (sign-off)          +8.3 ps                 +9.2 ps                 +9.4 ps
global route overflow          \-                      177                     226
router violations              0                       0                       0
wire                           426.5 mm                426.5 mm                440.0 mm
=============================  ======================  ======================  ======================

Run 2 passed placement, grid, lvs, electrical, slack, routing and both drop
items of ir. The ir check failed only on the two open-item rows of the slice's
drop, which now have nothing under them::

    fail pending/drop/VDD: nothing fails under the pending row d2d_slice:ir:drop/VDD: remove the row

The worst points of run 2 are a cell of the TX launch rows at (16.2, 9.45) for VDD
and a core_clk leaf buffer at (94.9, 155.0) for VSS. The flow's own ECO
figures were::

    [INFO FLW-0940] routed: setup WC 15.7 BC 65.5, hold WC 8.6 BC 1.9
    [INFO FLW-0941] after the repair: setup WC -1.9 BC 57.5, hold WC 15.4 BC 10.0

Not checked
-----------

The ECO's setup repair stopped 12 ps short of its 10 ps aim on
``rxf_read`` into the holding buffer, as it had on the layout before
(+4.5 ps). Sign-off reads that path at +8.1 ps. The drc check was left to the
whole sign-off run, so the new stacks have been judged only by the router's
checker and the routing check. The global route overflow before the change
was not kept. The column pitches (2.7 um in the core, 1.8 um in the band)
were not varied.
