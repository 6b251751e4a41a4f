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
