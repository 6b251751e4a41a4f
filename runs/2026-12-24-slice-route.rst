Slice clock trees and routing, first full size
==============================================

The slice of RTL 5c367ce was taken from placement to a routed, filled and
merged layout three times in one afternoon, each run in about six minutes
(``make final``). Timing in the flow is at the SS and FF corners with 5% OCV
and a hold margin of 10 ps. The clock trees are built with clock wires
estimated on M5, the constraints are read again once the tree stands (port
budgets from the mean arrival), and timing is repaired after the tree, after
global routing and in the ECO stage on the routed database.

==========================  ============  ============  ============
figure                      run 1         run 2         run 3
==========================  ============  ============  ============
tree buffers                RVT           LVT           LVT
buffer behind clock gates   111 added     none          none
PHY port buffers            as placed     as placed     over the pins
core_clk insertion (ps)     249 to 263    185 to 197    187 to 199
tx_clk insertion (ps)       270 to 275    188 to 191    190 to 194
rx_clk insertion (ps)       275 to 288    239 to 248    243 to 251
hold buffers, all stages    5,464         2,369         2,962
global route overflow       499           435           181
routed setup, SS (ps)       -15.1         +12.4         +23.8
routed hold, FF (ps)        -5.4          -0.9          +2.0
after the ECO, SS / FF      +0.7 / +10.0  +8.4 / +10.0  +1.9 / +10.0
router violations           0             0             0
utilization                 82.5%         80.7%         81.3%
==========================  ============  ============  ============

Insertion is the tree builder's estimate before routing. Setup after the ECO
is the flow's own figure on its extraction.

Cause and fix
-------------

Run 1 had a buffer put behind every clock gate that drove its registers
directly, on the belief that such a branch counts as no tree. That is so only
for a clock of ten registers or fewer. The 111 gates were those of the deskew
storage, and the buffer delayed their registers by about 20 ps after the tree
was balanced, which spread the receive tree and asked for more hold buffers.
The buffers were dropped. The tree also came out at 270 to 290 ps on the RVT
buffers, above the 0.25 ns that the PHY budgets aim at. LVT tree buffers took
tx_clk to 0.19 ns and rx_clk to 0.25 ns, and halved the hold buffers.

All global-route overflow lies in the 9 um above the PHY pins (y from 8.0 to
8.6 um), on the vertical layers. Global placement had left every PHY port
buffer just above the launch and capture rows, so each of the 1,184 lane wires
ran up through the rows on M3 or M5 to its buffer::

    violation type: Vertical congestion
        srcs: ... net:tx_lane_data[176] net:tx_lane_data[178] net:tx_lane_data[180] ...
        comment: capacity:15 usage:19 congestion:4
        bbox = (17.1000, 8.5500) - (17.6700, 9.1200)

Each port buffer is now put on the first row over its own pin and kept in the
pin rows (``flow/d2d_slice/pin_buffers.tcl``), which cut the overflow from 435
to 181 tracks. What is left lies at the top edge of the pin rows, where the
register inputs from the T3 and R2 logic come down into the rows. The router
cleared it in every run with no violation left.

Result
------

Run 3 is the hand-off layout. Sign-off read it (``--only slack,electrical,
clocks``) as::

    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        42 of 42 items passed, 316 s
    PASS  clocks       22 of 22 items passed, 1804 s
    figures: period_ns=0.709 setup_slack_ns=0.012448 hold_slack_ns=0.008633

===========  ===========  ==========  ==========
corner       setup (ps)   hold (ps)   shift setup (ps)
===========  ===========  ==========  ==========
SS           +12.4        +19.8       +269.1
TT           +54.4        +15.5       +381.6
FF           +69.6        +8.6        +416.5
===========  ===========  ==========  ==========

No endpoint misses, so TNS is 0. The clock trees measured on the routed
layout from the slice pins (``make clocks``, on the flow's extraction) are:

==========  ======  =============  =============  =============
clock       corner  insertion      mean (ps)      skew (ps)
                    (ps)
==========  ======  =============  =============  =============
tx_clk      SS      176 to 183     179            6.5
rx_clk      SS      225 to 235     230            9.5
core_clk    SS      172 to 186     179            13.3
tx_clk      TT      130 to 136     133            5.5
rx_clk      TT      165 to 173     170            8.7
core_clk    TT      124 to 139     133            14.9
tx_clk      FF      104 to 110     107            6.7
rx_clk      FF      131 to 141     137            10.4
core_clk    FF      98 to 114      107            15.8
==========  ======  =============  =============  =============

The rx_clk capture registers therefore sit 0.13 to 0.24 ns behind the pin,
inside the window of 0.06 to 0.38 ns, and tx_clk stays under 0.19 ns. The
same script with a limit of 5 ps (``make clocks CLOCK_MAX_SKEW_PS=5``) fails
on tx_clk and rx_clk at SS, as it should. A first version of the script
extracted the DEF without via resistance and read the trees 60 ps short of
sign-off (tx_clk 117 ps at SS against 179 ps); it now reads the final
report's SPEF, which agrees with sign-off within 1 ps.

The placed cells come to 73,941 (fill and taps excluded) and 12,551 um2, 81%
of the core against the 72% of the plan. The growth is the scan flip-flops,
2,962 hold buffers (most on shift paths, whose QN feeds the next SI
directly) and the repair of the holding buffer's paths.

Not checked
-----------

The global route is not free of overflow (181 tracks), although the router
left no violation. The tree is built with -max_skew 40, and the 60 ps limit
binds only at sign-off and in ``make clocks``. The SDC sets no limit on clock
slew, so only sign-off's 60 ps at the typical corner holds it (27.7 ps
measured).

The routed slice of run 3 is drawn in ``2026-12-24-slice-route.png``
(``make picture``), with the PHY pins and the launch and capture rows along
the south edge.
