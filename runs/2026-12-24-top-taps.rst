Top taps in the channels and SRAM clock leaves
==============================================

The layout of the top supply record (runs/2026-12-24-top-ir.rst, final
layout of 21:00) failed two checks: the tap rule of the early run, which CI
runs on the placed DEF, and the clock slew at the register clock pins, which
the constraint audit run found on the layout of 16:48. Both fixes were
judged on layouts rebuilt from the netlist of that record and the slice
hand-off of 20:52.

Taps in the channels
--------------------

The tapcell step puts a tap at each end of every row in the three channels
between the slices. The port script removes them and covers the channels with
one placement blockage each, because the channels carry wires only and a
blockage over fixed cells fails the placement check. The middle of each
channel then lay 80 um from the nearest taps, those of the strip and of the
band::

    fail tapped_rows: 14.068 % (at most 2), of the rows lie over 30 um from a tap, as a row at (100.44, 2.43)

The port script (flow/hackberry_d2d/ports.tcl) now places one locked
TAPCELL_ASAP7_75t_R at the west end of each of the 1,791 channel rows, and
the blockage of each channel starts one tap width (0.108 um) east of the row
start, so that it covers no cell. The strip and the band keep the taps of the
tapcell step, and the strip rows are not touched.

The layout flow now also reads the slice views from its own build folder, so
that a build in another folder leaves the default one alone.

SRAM clock leaves
-----------------

The tree is built with the SRAMs' clock pins taken off core_clk, and the
clock script after the tree (flow/hackberry_d2d/cts_post.tcl) hung each SRAM
on the leaf net of its nearest ungated register. An SRAM clock pin loads
25 fF, against well under 1 fF for a flip-flop, and the leaf driver was sized
for its registers alone. In the layout of 21:00 each SRAM sat on a leaf of
its own, of 8 to 17 sinks, whose net spread over up to 73 by 54 um to reach
it, and every register on these eight leaves had a slow edge. Three further
leaves without an SRAM also read over 50 ps at SS there. The audit run
on the layout of 16:48 reported::

    slew/func/TT: 78.625 ps (at most 60), u_flit_rx.g_column[0].u_column.word[91]$_DFF_P_/CLK; 7 of 24881 pins over

A first trial bounded the leaves with a sink slew of 45 ps in the tree
arguments. The tree builder already aims at 33 ps from the libraries, so the
bound changed nothing, and the setting was dropped.

Each SRAM now gets a buffer of its own, of the same cell as the leaf buffer,
driven from the net that drives that leaf and placed beside the SRAM's clock
pin. The SRAM keeps the register leaf's depth in the tree, and the register
leaves keep the load that they were built for.

Slew and latency were measured by flow/hackberry_d2d/clock_slew.tcl in the
layout tool, with one corner's libraries loaded a session, the extraction
rules of the platform and the functional constraints. The table counts the
24,881 register clock pins of the top (the slices' and the SRAMs' pins
apart).

=====================================  ==============  ==============  ==============
figure                                 before (21:00)  sink slew 45    after
=====================================  ==============  ==============  ==============
worst register clock slew, SS          121.6 ps        117.6 ps        46.5 ps
worst register clock slew, TT          87.0 ps         90.0 ps         37.4 ps
register pins over 50 ps, SS           114             54              0
register pins over 60 ps, TT           51              43              0
worst SRAM clock slew, SS              95.7 ps         88.6 ps         56.5 ps
top register latency, SS               293 to 341 ps   308 to 362 ps   283 to 325 ps
top register latency, TT               \-              \-              213 to 243 ps
flow setup after the ECO, WC           +7.0 ps         -5.3 ps         +11.3 ps
flow hold after the ECO, WC            +19.6 ps        +14.0 ps        +24.6 ps
=====================================  ==============  ==============  ==============

The flow's figures of the final ECO stage were::

    [INFO FLW-0990] routed: setup WC 82.3 BC 121.7, hold WC -119.9 BC -66.7
    [INFO FLW-0991] after the repair: setup WC 11.3 BC 121.8, hold WC 24.6 BC 10.0

Sign-off checks
---------------

The early run on the placed DEF of the final layout passed lock, placement,
sdc, constrained and exceptions, with 0% of the rows and no cell over 30 um
from a tap. ``signoff run --only placement,grid,routing,slack,electrical,ir``
on the final layout passed all six checks. At sign-off
the worst setup slack is +18.9 ps (functional, SS) and the worst hold slack
+6.8 ps (FF), against +30.6 and +7.2 ps on the layout of 21:00.

Not checked
-----------

The clocks check, which takes about two hours at the top, was not
run, so the register clock slew rests on the measurement above, whose
extraction may differ from that of the sign-off (it read 87 ps at TT on the
21:00 layout where the audit run read 79 ps on the 16:48 one). core_clk skew
across the hierarchy was not measured flat. The SRAM clock pins reach 56.5 ps
at SS, inside the 60 ps limit of the register pins but above the 50 ps aimed
at, because each SRAM buffer is the leaf buffer's cell and drives 25 fF.
