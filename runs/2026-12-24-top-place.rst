Top placement, first full size
==============================

The netlist of the top synthesis was placed at full size on the floorplan of
the specification, with the slices and SRAMs fixed by script, one fixed buffer
per PHY port in the strip and setup repair at the slow corner (SS, 5% OCV,
10% on the SRAMs) after detailed placement. Clocks are ideal. The slices are
timed by views of the placed slice of 08:24, written before its tree, so every
path that ends inside a slice sees its capture clock at the slice pin.

Floorplan
---------

The slice's abstract is 99.36 x 160.92 um. Slices stand on a pitch of
107.424 um, a whole number of 144 nm steps, so that the M3 (36 nm) and M5
(48 nm) tracks of every slice fall on the top's tracks. That leaves channels of
8.06 um and an outline of 421.63 x 234.36 um (1.80:1, 0.099 mm2).

==================================  ====================  ==================
object                              lower left (um)       size (um)
==================================  ====================  ==================
port-buffer strip, 8 rows           (0, 0)                421.63 x 2.16
slice k                             (107.424k, 2.16)      99.36 x 160.92
flit-layer band                     (0, 163.08)           421.63 x 71.28
SRAM 2k, mirrored (MY)              (107.424k, 174.96)    33.25 x 46.8
SRAM 2k+1                           (107.424k + 66.11,    33.25 x 46.8
                                    174.96)
==================================  ====================  ==================

Each SRAM pair faces the 32.9 um wide datapath of its column. The slice grew
by 12.4 um in height since the specification's estimate, which the band gave
up (71.3 um in place of 83.7). Every PHY port is on the track of its slice pin,
with its buffer in the strip within a few sites of it. The fabric ports follow
the columns in flit bit order (transmit over the west half of each column,
receive over the east half), with core_clk and the four handshakes in the
middle channel. The register port and the resets are on the west edge and the
test ports on the east edge, both in the band below the SRAMs. The grid has M5
and M6 straps in the band, M7 over everything (joined to the slices' M6
pins), and M8 and M9 at a pitch of 10.8 um; in the strip only the rails and
the channels' straps remain, so that the PHY wires have M3 and M5 to
themselves.

==================================  ==========
figure                              value
==================================  ==========
cells placed, taps excluded         60,244
their area                          12,231 um2
of them port buffers                8,964 (715 um2)
SLVT share                          3.6%
global placement overflow           0.096
global route (trial), overflow      196 tracks on 196 gcell edges
==================================  ==========

The trial global route (layers M2 to M7, adjustment 0.25) ends with 196
overflowing tracks, 131 of the congested gcells on M6, in the column datapaths
beside the SRAM pin edges, where the band is 70% full.

Timing by clock
---------------

==========  ===============  =====================================================
clock       worst setup      worst path
==========  ===============  =====================================================
core_clk    -45.7 ps         common RX read, slice 3 rxf_valid to rxf_read
tx_clk k    +418.7 ps        tx_lane_data outputs (slice view without its tree)
rx_clk k    -31.4 ps         rx_lane inputs (slice view without its tree)
resets      -143.9 ps        tx_rst_n to slice 3 (bound of 1,000 ps)
==========  ===============  =====================================================

TNS is -61,378 ps, most of it on the rx_lane inputs (up to -31 ps each).

===========================================  ==========
path                                         slack (ps)
===========================================  ==========
common TX write, txf_ready to txf_write      +153.9
common TX write, word_load to the columns    +136.2
common RX read, rxf_valid to rxf_read        -45.7
fabric inputs (fab_rx_ready)                 +29.5
fabric inputs (fab_tx_valid)                 +106.4
fabric inputs (fab_tx_data)                  +241.5
fabric outputs (fab_rx_data multiplexer)     +56.1
fabric outputs (fab_tx_ready, fab_rx_valid)  +64.5
retry read, SRAM to read register            +388.8
retry read, read register to txf_data        +369.7
register outputs (reg_ack)                   +35.8
===========================================  ==========

The common read is decided in a region held midway between the rxf pins of
slice 0 and slice 3 (x = 237 um). Without it the placer put the decision at
x = 163 um, drawn west by the link control. On a trial netlist (the top RTL
before the retry controller, with a stand-in for it, and the earlier slice
view):

==============================  ==================  ==================
trial netlist                   decision placed     decision held
==============================  ==================  ==================
decision at x                   163 um              237 um
common RX read                  -53.0 ps            +14.2 ps
core_clk worst                  -53.0 ps            +10.8 ps
==============================  ==================  ==================

With the RTL of 292d0db and the newer slice view, whose rxf_read setup grew
from 252 to 313 ps, the loop misses by 45.7 ps::

     106.2  g_slice[3].u_slice/rxf_valid (d2d_slice)
     206.9  rebuffer171/Y (BUFx6f_ASAP7_75t_SL)        wire to the middle
     267.3  _051439_/Y (OR4x2_ASAP7_75t_SL)            all four valid
     323.9  _053002_/Y (NOR2x2_ASAP7_75t_SL)           rxf_read of slice 3
     421.1  g_slice[3].u_slice/rxf_read (d2d_slice)    wire back
    -312.7  library setup time                         inside the slice

The slice takes 313 ps behind rxf_read, 25 ps more than the 288 ps that its
constraints leave it (rxf_read due 400 ps into the cycle), and the top takes
309 ps between the slice pins, where the slice's budgets leave 251 ps. No
placement fixes the 322 um between the rxf pins of slice 0 and slice 3. The
RTL change that fixes it mirrors the common write: each slice reports a second
flag, set when its holding buffer holds two words or more, and the flit layer
decides the common read from registered copies of the four flags beside the
decision, in the middle of the band, and registers rxf_read again next to
each slice's pin. Each leg then has a whole core cycle; the receive latency
grows by one core cycle (8.88 ns to 9.59 ns, under the 11 ns limit), and the
holding buffer's third word covers the read that is in flight.

The reset pins miss their 1,000 ps bound because the slices' views give each
reset pin a setup of 788 to 850 ps: inside the slice the reset reaches its
registers through the reset synchronizers' clear. From the west edge to slice
3 the top needs about 300 ps. Either the slice bounds its own reset paths at
about 650 ps, or the reset ports move to the middle of the north edge, which
the specification would have to allow.

The rx_lane inputs miss by 31 ps against a capture clock at the slice pin. The
routed slice's tree puts its capture registers about 0.25 ns behind the pin,
and the PHY budget rests on that insertion, so these paths are judged only
with the slice's views after its tree.

Second run, newer slice view
----------------------------

The slice was placed again at 09:25 with rxf_read selecting precomputed next
states in its holding buffer, and the top was synthesized and placed again on
its views with the same settings.

===========================================  ===========  ===========
figure                                       slice 08:24  slice 09:25
===========================================  ===========  ===========
setup inside the slice behind rxf_read       312.7 ps     269.6 ps
top's part of the common read loop           308.6 ps     343.5 ps
common RX read                               -45.7 ps     -39.2 ps
worst reset pin (slice 3)                    -143.9 ps    -154.5 ps
rx_lane inputs                               -31.4 ps     -35.2 ps
tx_lane outputs                              +418.7 ps    +144.7 ps
TNS                                          -61,378 ps   -56,131 ps
===========================================  ===========  ===========

The slice now keeps within its own budget behind rxf_read, and the loop misses
by the top's part alone, which varies by some 35 ps between placements of the
same floorplan. The worst core_clk figure of the second run (-54.5 ps) is not
a functional path: it runs from core_rst_n through the test-mode bypass of the
core reset synchronizer to reg_ack, which exists only in the flow mode, where
test_mode is free.

Not checked in this run: hold (there is no tree yet), the fast corner, the
SRAMs' clock pins on the register tree, and detailed routing.
