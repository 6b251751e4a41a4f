Top on the new outline
======================

The top was laid out on the slice hand-off of runs/2026-12-25-slice-outline.rst
(run 4), with the outline found from the slice's LEF: 440.208 x 244.62 um.

Floorplan
---------

The first floorplan stopped at the east slice::

    [ERROR MPL-0034] Cannot place g_slice\[3\].u_slice at (336.096, 2.196)
    (440.064, 173.376), outside of the core (0, 0) (440.046, 244.35).

Four slices of 722 steps of 144 nm and three pitches of 778 steps give a
width that is no whole number of 54 nm sites, and the core was cut back to
the last whole site. The outline now goes out to the next common step of
sites and tracks (432 nm), 0.144 um east of slice 3.

Routing at the slices' north edge
---------------------------------

Detailed routing then left 192 violations after five rounds, nearly all
within 0.2 um above the slices' north edge. The band's M5 straps ended flush
with the slice edge, and the wires into the slices' M5 pins below them met
the straps' line ends (``Lef58EolKeepOut`` with VDD) and each other on M4.
Four layouts were tried on four threads each, judged at detailed routing:

=======================================================  ==========
layout                                                   violations
=======================================================  ==========
slices 36 nm above the strip (as before), straps flush   192
slices 66 nm above the strip                             149
slices 48 nm above the strip                             201
straps stopped at the first row above the slices         18
slices 48 nm above, straps at the first row              13
=======================================================  ==========

The last two left the same ten sites, each an M5 pin of a slice under one
of the band's VSS straps (x = 0.6 um modulo the 5.4 um strap pitch), where
the wire to the pin had to leave M5 under the strap's end. The fix has two
parts: the band's straps stop at the first row above the slices (a macro
halo of 0.234 um, found from the outline), and the slice's north M5 pins keep
clear of the band's straps at all four slice offsets. The slices stay 36 nm
above the strip.

Result
------

The layout routed with no violations and needed no repair::

    [INFO FLW-0990] routed: setup WC 19.9 BC 156.4, hold WC 17.8 BC 7.6
    [INFO FLW-0995] port buffers at their pins: setup WC 20.0 BC 156.3, hold WC 17.7 BC 7.6
    [INFO FLW-0992] nothing to repair

===========================  ===========  ===========
figure                       value        limit
===========================  ===========  ===========
outline                      107,684 um2  108,000 um2
setup, SS (ECO)              +20.0 ps     0
hold, SS / FF (ECO)          +17.7 /      0
                             +7.6 ps
DRC after detailed routing   0            0
channels                     8.06 um      10 um
top logic cells              83,289       \-
SLVT share, top              3.0%         32%
===========================  ===========  ===========

Its flat timing is runs/2026-12-25-boundary-fix.rst and its whole sign-off
run runs/2026-12-25-top-signoff.rst.
