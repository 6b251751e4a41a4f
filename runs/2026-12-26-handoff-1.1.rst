Hand-off views of release 1.1, from the signed-off run
======================================================

``make handoff handoff-check THREADS=8`` was run in the clean checkout of
commit d664e58 right after its ``make signoff`` run
(runs/2026-12-26-release-1.1-signoff.rst, SIGNOFF PASS at both levels), on
the layouts that run had built (top netlist sha256 c6aef5185d63, slice
26349bcc84b2). The views were written into ``build/handoff/`` and every one
read back, in about 4 minutes::

    scan chains: d2d_slice: 12 chains, 12 traced, 18475 flip-flops, lengths 1418 to 1609
    scan chains: hackberry_d2d: 64 chains, 64 traced, 98787 flip-flops, lengths 1418 to 1609
    phy view: 4744 pins, 24 timing rows, receive window 550 to 900 ps, transmit 350 ps before and 30 ps after the edge
    phy_pins: 4744 rows for 4744 PHY pins of the LEF
    handoff-check: all 21 passed

The stand-alone constraints, each read with its netlist and parasitics:

=================  ======  =================  =================  ==============
level              mode    setup SS (ps)      setup FF (ps)      hold FF (ps)
=================  ======  =================  =================  ==============
``d2d_slice``      func    +2.0               +55.9              +9.3
``d2d_slice``      shift   +285.0             +421.1             +9.3
``hackberry_d2d``  func    -1.2               +151.7             +9.8
``hackberry_d2d``  shift   +640.6             +675.5             +9.8
=================  ======  =================  =================  ==============

Against the hand-off of runs/2026-12-25-handoff-1.1.rst, every file listed
in the two SHA256SUMS is byte for byte the same but the two GDS files. Those
are of equal size, and a record-by-record comparison of the streams finds
differences only in the BGNLIB and BGNSTR records (1 and 279 in the slice,
1 and 315 in the top), which hold the time of writing.

The top's stand-alone functional constraints still read -1.2 ps of setup at
SS, against +25.8 ps at sign-off: they give the outputs a plain delay from
the clock port in place of the mean register arrival and lose the credit for
the shared clock path (runs/2026-12-25-handoff-1.1.rst). A die flow that
times the port with these constraints alone will see that miss; the check
that reads the views back does not judge slack, so it passed. This stays an
open item of the README.

PHY view: ``phy_interface.sdc`` reads with the top's netlist (worst setup
+132.7 ps, hold +312.1 ps at the PHY pins).
