Hand-off views of the final layouts
===================================

``make handoff handoff-check`` was run in a clean checkout of commit 0d2dde0
with an empty build folder, once both levels had been rebuilt there to GDS
by ``make signoff`` (runs/2026-12-25-make-signoff.rst). The rebuilt netlists
equal those of the final layouts bit for bit (top sha256 5e77381e77cd, slice
26349bcc84b2). The views were written into ``build/handoff/`` and every one
read back, in 4 minutes::

    handoff-check: all 21 passed

An earlier version of this record described a run on the working build that
took the top's netlist from before its last slew ECO (sha256 244f861efa45),
although it named the repaired layout. The figures below are those of the
final netlist.

The stand-alone constraints, each read with its netlist and parasitics:

=================  ======  =================  =================  ==============
level              mode    setup SS (ps)      setup FF (ps)      hold FF (ps)
=================  ======  =================  =================  ==============
``d2d_slice``      func    +2.0               +55.9              +9.3
``d2d_slice``      shift   +285.0             +421.1             +9.3
``hackberry_d2d``  func    +8.0               +152.1             +10.0
``hackberry_d2d``  shift   +648.9             +679.7             +10.0
=================  ======  =================  =================  ==============

The shift-mode figures rose from +210.9 and +278.2 ps at SS, because the
reset pins are now bounded at 1.4 ns in that mode, not 1 ns
(runs/2026-12-25-flat-shift.rst).

The stand-alone constraints give the outputs a plain delay from the clock
port in place of the mean register arrival, and lose the credit for the
shared clock path that the timer gives with the project's constraints. The
slice's functional setup at SS therefore reads +2.0 ps here against +37.3 ps
at sign-off, and the top's +8.0 ps. Both are pessimistic, not optimistic.

PHY view: ``phy_pins.csv`` holds 4,744 pins, one for every PHY pin of the
top's LEF, and ``phy_interface.sdc`` reads with the top's netlist (worst
setup +132.7 ps, hold +312.1 ps). The specification's receive window and
transmit requirement are met at every slice and corner with at least
132.7 ps of setup and 169.6 ps of hold to spare (``phy_timing.csv``).

The top's GDS measures 440.208 x 244.666 um: the M1 and M2 rails and their
V1 vias reach 23 nm below the south edge and above the north edge of the
outline.
