Top supply drop and port slew
=============================

The routed top of the routing record (runs/2026-12-24-top-route.rst) failed
two sign-off checks: the static drop of both rails and one port slew. The
layout was rebuilt from the floorplan with the fixes below, first on the
same slice hand-off (15:40) and then, once the slice was handed off again,
on its hand-off of 20:52 and the RTL of f1028b4. The make rules took up the
new views by their content and redid synthesis and every layout stage.

.. image:: 2026-12-24-top-ir.png

The picture shows 12 um of the port-buffer strip below slice 1 with the
signal wires, M7 and above hidden: the M1 and M2 rails (red), the M3 columns
(green) and the two M6 straps with their stacks (blue). It was drawn by
flow/hackberry_d2d/picture.tcl from the final DEF, with PICTURE_AREA set to
``140 -0.3 152 2.6``, PICTURE_RESOLUTION to 0.006 and PICTURE_HIDDEN to
``Nets/Signal Nets/Clock Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7
Layers/V8 Misc/Instances/Names Misc/Instances/Blockages``.

Supply drop in the strip
------------------------

The strip's PHY wires run on M3 and M5 under the slice pins, so the grid
keeps its M5 straps and their via stacks out of the strip except in the
three channels. The strip's rails were therefore fed only in the channels,
up to 100 um away over 18 nm of M1 and M2, and at the west and east ends
from one side only::

    fail drop/VDD: 85.735 % (at most 2.5), 600 mV at port_buffer_0 (1.647, 0.27)
    fail drop/VSS: 95.892 % (at most 2.5), 671 mV at port_buffer_1 (1.755, 0.54)

Even in the channels the strip read 40 to 50 mV, because a few single-cut
stacks carried 100 um of rail current.

The grid script after the power grid (flow/hackberry_d2d/grid_post.tcl) now
gives each rail a column every 2.7 um. A column is an M3 strap on a track
that neither a PHY port nor its neighbouring tracks use, joined to every rail
of its net, and two single-cut stacks from that strap to the net's M6 strap
over the strip, with an M4 jog to the nearest free M5 track. The M6 straps
are fed from M7 every 10.8 um as before. The two nets get 293 columns in
all outside the channels. The pin tracks stay free, so the PHY wires still run
straight from port to buffer to slice pin.

The strip's top rail (VSS at y = 2.16 um) gets no column. The placement
check takes each slice from that row edge and fails the slice for any M3
shape above it, which stopped the first run at detailed placement. The port
buffers therefore stay out of the strip's top row, which held none before
either (rows 0 to 3 take all but 26 of the 4,744), so that rail carries no
current.

North edge
----------

The trial on the old layout also showed the VSS rail on the north edge at
52 mV (7.4%), behind the strip. That rail lies half outside the die, and the
grid joins it only to the few M5 straps that no north pin comes near, such
as the one at the west corner and those in the channels, because the fabric
pins fill every second M3 track under the straps. No stack fits there, so the top row is blocked
between its taps during placement and gets fill only.

Port slew
---------

``core_rst_n`` failed the slew limit at its buffer, ``port_buffer_4745/A``
(0.377 ns against 0.32 ns), because the buffer stood 225 um from its pin in
the middle of the band. Its output reaches the logic of the common read
through the reset bypass, so the script that holds the read decision in the
middle had taken the buffer into its region. The ECO did move it to its pin,
but the design repair put it back into the region. Port buffers now end the
decision's cone, and the ECO takes a moved buffer out of any region, then
legalizes the moved buffers and holds them before the design repair, which
otherwise draws a buffer with a long output net back to its loads.

Slew after the hand-off of 20:52
--------------------------------

The first layout on the new hand-off passed the core_rst_n pin but failed
the slew limit at ``hold36561/A`` (0.333 ns). The ECO had moved the buffer of
``scan_in[5]`` to its pin on the east edge, 154 um from its load at slice 2,
and the design repair, which judges that net by placement estimates, left it
unbuffered. The repair after the moves now keeps 20% of each slew limit in
hand.

Results
-------

Before is the whole sign-off run of the 16:48 layout. After is the final
layout of 21:00, judged by ``signoff run --only
placement,macros,grid,routing,antenna,slack,electrical,ir,lvs``, which passed
every check that it ran (the kit has no antenna rules). Its only failures are
the open-item rows of the two drops and the slew, which now have nothing
under them. The middle column is the layout of 19:45 on the old hand-off.

=================================  ============================  ======================  ======================
figure                             before (16:48)                19:45                   after (21:00)
=================================  ============================  ======================  ======================
drop, VDD                          85.7% (600 mV, strip)         1.98% (13.9 mV, band)   1.93% (13.5 mV, band)
drop, VSS                          95.9% (671 mV, strip)         1.81% (12.7 mV, band)   1.93% (13.5 mV, band)
drop in the strip, VDD and VSS     600 and 671 mV                2.6 and 2.5 mV          5.3 and 8.5 mV
drop on the north row, VSS         52.0 mV                       10.6 mV                 10.8 mV (fill only)
worst slew at SS                   0.377 ns (port_buffer_4745)   0.267 ns                0.311 ns (hold44135/A)
setup at SS                        +21.9 ps                      +2.2 ps                 +30.6 ps
hold at FF                         +7.7 ps                       +7.5 ps                 +7.2 ps
=================================  ============================  ======================  ======================

The worst drops lie in the band, near the clock leaves and the east column.
The flow's own figures of the final ECO stage were::

    [INFO FLW-0990] routed: setup WC 58.5 BC 127.0, hold WC -144.0 BC -87.3
    [INFO FLW-0994] 62 port buffers moved to their pins
    [INFO FLW-0995] port buffers at their pins: setup WC 1.5 BC 126.9, hold WC -6.6 BC 3.8
    [INFO FLW-0991] after the repair: setup WC 7.0 BC 126.9, hold WC 19.6 BC 10.0

Setup at sign-off moves by some 30 ps between placements of the same
floorplan: the worst path of the 19:45 layout ran from
``u_link_ctrl.state[2]`` to ``u_reg_port.reg_rdata[12]`` at +2.2 ps, and that
of the final layout runs inside the register port at +30.6 ps.

Not checked
-----------

The drc check was left to the whole sign-off run, so the new stacks have been
judged only by the router's checker (no marker) and the routing check. The
final layout was synthesized before the constraints of c64dcfe (scan port
budgets from the mean core_clk arrival), which sign-off read, and its core_clk
skew across the hierarchy was not measured. The
column pitch of 2.7 um was not varied, and the drop of the strip's top rail
rests on that row holding no cell that draws current.
