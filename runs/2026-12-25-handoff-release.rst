Hand-off views of release 1.0
=============================

``make handoff handoff-check THREADS=8`` was run in the clean checkout of
commit 1e29667 right after its release sign-off run
(runs/2026-12-25-release-signoff.rst), on the layouts that run had built and
signed off at both levels (top sha256 5e77381e77cd, slice 26349bcc84b2). The
views were written into ``build/handoff/`` and every one read back, in
5 minutes::

    scan chains: d2d_slice: 12 chains, 12 traced, 18475 flip-flops, lengths 1418 to 1609
    scan chains: hackberry_d2d: 64 chains, 64 traced, 98777 flip-flops, lengths 1418 to 1609
    phy view: 4744 pins, 24 timing rows, receive window 550 to 900 ps, transmit 350 ps before and 30 ps after the edge
    phy_pins: 4744 rows for 4744 PHY pins of the LEF
    handoff-check: all 21 passed

The stand-alone constraints, each read with its netlist and parasitics:

=================  ======  =================  =================  ==============
level              mode    setup SS (ps)      setup FF (ps)      hold FF (ps)
=================  ======  =================  =================  ==============
``d2d_slice``      func    +2.0               +55.9              +9.3
``d2d_slice``      shift   +285.0             +421.1             +9.3
``hackberry_d2d``  func    +8.0               +152.1             +10.0
``hackberry_d2d``  shift   +648.9             +679.7             +10.0
=================  ======  =================  =================  ==============

The figures equal those of runs/2026-12-25-handoff-final.rst, the layouts
being the same files. As there, the stand-alone constraints give the outputs
a plain delay from the clock port in place of the mean register arrival and
lose the credit for the shared clock path, so the functional setup at SS
reads +2.0 ps (slice) and +8.0 ps (top) against +37.3 and +31.8 ps at
sign-off: pessimistic, not optimistic.

PHY view: ``phy_interface.sdc`` reads with the top's netlist (worst setup
+132.7 ps, hold +312.1 ps at the PHY pins).
