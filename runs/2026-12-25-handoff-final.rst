Hand-off views of the final layouts
===================================

``make handoff handoff-check`` was run on the final layouts of both levels:
the slice of runs/2026-12-25-slice-signoff.rst and the top of
runs/2026-12-25-top-outline.rst after its slew ECO. The views were written
into ``build/handoff/`` and every one read back::

    handoff-check: all 21 passed

The stand-alone constraints, each read with its netlist and parasitics:

================  ======  =================  =================  ==============
level             mode    setup SS (ps)      setup FF (ps)      hold FF (ps)
================  ======  =================  =================  ==============
``d2d_slice``     func    +2.0               +55.9              +9.3
``d2d_slice``     shift   +210.9             +421.1             +9.3
``hackberry_d2d`` func    +8.8               +152.3             +10.0
``hackberry_d2d`` shift   +278.2             +597.1             +10.0
================  ======  =================  =================  ==============

The stand-alone constraints give the outputs a plain delay from the clock
port in place of the mean register arrival, and lose the credit for the
shared clock path that the timer gives with the project's constraints. The
slice's functional setup at SS therefore reads +2.0 ps here against +37.3 ps
at sign-off, and the top's +8.8 ps. Both are pessimistic, not optimistic.

PHY view: ``phy_pins.csv`` holds 4,744 pins, one for every PHY pin of the
top's LEF, and ``phy_interface.sdc`` reads with the top's netlist (worst
setup +132.7 ps, hold +312.1 ps). The specification's receive window and
transmit requirement are met at every slice and corner with at least
132.7 ps of setup and 169.6 ps of hold to spare (``phy_timing.csv``).

The top's GDS measures 440.208 x 244.666 um: the M1 and M2 rails and their
V1 vias reach 23 nm below the south edge and above the north edge of the
outline.
