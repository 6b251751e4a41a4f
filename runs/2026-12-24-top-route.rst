Top routing, ECO and GDS
========================

The top of the clock tree record (runs/2026-12-24-top-cts.rst) was routed
globally on M2 to M7, routed in detail, taken through the ECO stage on
extracted parasitics and merged with the slice's GDS. M8 and M9 carry the
grid alone. The final layout is of the RTL of 31b67cb on the slice's hand-off
of 15:40.

.. image:: 2026-12-24-top-route.png

Global route
------------

A trial route of the first placement overflowed by 196 tracks, 131 of them on
M6. Every congested gcell lay just inside the pin edge of a column's west
SRAM, at the rows of its write-data pins. Those pins share their nets with the
slice's ``txf_data`` pins, which stand under the same SRAM, so each net runs
from the column over or under the SRAM to the west, and over an SRAM M6 is
the only layer along x. The east SRAMs, whose write data goes to pins under
the column, showed none. The routing reserve of M6 was lowered from 0.25 to
0.10, while the other layers keep 0.25. On the same placement:

==============================  ============  ============  ============
trial route                     overflow      on M6         edges
==============================  ============  ============  ============
0.25 on M2 to M7                196 tracks    131           196
SRAMs shifted onto gcells       235 tracks    204           231
M6 at 0.10                      7 tracks      0             7
M5 to M7 at 0.10                8 tracks      0             8
==============================  ============  ============  ============

With the hand-off of 15:40 the design repair of the global-route stage added
14,290 buffers to nets over the slices, against crosstalk that no sign-off
limit asks for, and the route overflowed by 1,028 tracks::

    [INFO RSZ-9972] Found 13331 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 14290 buffers in 13049 nets.
    [INFO GRT-9010] 877 gcell edges exceed the adjusted capacity by 1028 tracks; all have free tracks.

That repair is now off (tools/README.rst), and the same stage adds two
buffers. The route after the timing repairs, with about 20,000 hold cells in
the band, ends with 57 tracks over on 57 gcell edges, all with free tracks.
The tightest area is again the write-data edge of SRAM 2::

    [INFO GRT-9010] 57 gcell edges exceed the adjusted capacity by 57 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (137.9, 207.5) (140.2, 209.8) um: 116% of what detailed routing can fill

The kit's technology LEF has no antenna rules, and the antenna repair after
the global route found nothing.

Detailed route
--------------

The first detailed route left 33 markers. 32 were shorts between the M1 and
M2 rails along the row edges and the obstructions of the slices' and SRAMs'
abstracts, which block M1 and M2 up to their edges: the 18 nm rails reach
9 nm into them at the strip's top edge, the band's bottom edge and each SRAM's
lower edge. One was a spacing fault of ``scan_out[51]`` beside an M6 strap.
The slices now stand 36 nm above the strip, the band's rows start above them,
the SRAMs stand one M4 track (48 nm) above their row edge, and side pins keep
120 nm from the M6 straps. Every later route, the ECO's included, ended with
no marker.

==========================  ==============
figure (final layout)       value
==========================  ==============
signal wire                 826,922 um
vias                        884,724
router markers              0
antenna violations          0
design area                 90,549 um2 (92% of the core)
top's own cells             14,145 um2
==========================  ==============

ECO stage
---------

The ECO stage extracts the routed top and moves every port buffer that stands
over 80 um from its pin to the pin. The placer had left the buffers of the
slices' scan ports between the slices and the east edge, and their port
nets, which are kept as they are, broke the slew limit at sign-off (13 pins,
worst ``port_buffer_8880/A`` 0.419 ns against 0.32). The stage then repairs
slew, setup and hold, places only new and moved cells, routes the changed
nets again, and frees the strip for fill, so that the wells of the strip
buffers reach their taps (sign-off's well check found 134 that did not). On
the final layout, in the flow's constraints::

    [INFO FLW-0990] routed: setup WC 69.7 BC 113.2, hold WC -153.2 BC -89.2
    [INFO FLW-0994] 69 port buffers moved to their pins
    [INFO FLW-0995] port buffers at their pins: setup WC -248.9 BC 113.2, hold WC -6.0 BC 4.7
    [INFO FLW-0991] after the repair: setup WC 8.4 BC 113.2, hold WC 10.2 BC 10.0

The move to the pins costs setup where a moved buffer's inner net is long,
and the repair wins it back.

Other faults on the way
-----------------------

========================================  ===========================================
fault                                     fix
========================================  ===========================================
final report: 300 unconnected M3 pads     the strip script takes out the pads of the
of VDD in the strip                       via stacks with their vias
GDS merge: SRAMs without GDS              the list of cells without GDS is one regular
                                          expression, not a list of names
sign-off's placement check stops with     the channels keep their rows under a
a range error on the gap in the rows      placement blockage
ECO: extraction refuses unrouted nets     moves are routed before the timing repair
========================================  ===========================================

Not checked in this run: a global route with no overflow on the final
placement, and the hierarchy's flat timing.
