Top scan chains and clock tree
==============================

The top (RTL of 31b67cb, with the common read registered beside each slice)
was synthesized against the slice's hand-off of 15:40, placed, stitched into
scan chains and given its core_clk tree. Timing is at the slow (WC) and fast
(BC) corners with 5% OCV. The first two runs of this record used the netlist
of the earlier RTL and the hand-off of 10:38.

Scan chains
-----------

All 24,877 plain flip-flops of the top take their scan twins after the
floorplan. The four asynchronously reset synchronizer flip-flops have no twin
and stay out of the chains. After global placement the twins are stitched by
location into the top's sixteen chains (``scan_in[63:48]``). Each chain is a
horizontal strip of equal count that runs west along its upper half and back
east along its lower half, so that both ends lie at the east edge beside the
scan ports. Every twin is on core_clk, and no synchronizer stage is in a
chain. The slices' chains reach ``scan_in[47:0]`` and ``scan_out[47:0]``
through the RTL and their port buffers.

=========================  ==================
figure                     value
=========================  ==================
chains                     16
flip-flops per chain       1,554 or 1,555
chain wire, all chains     27,905 um
longest chain wire         2,311 um
=========================  ==================

``scan_en`` drives every SE pin and the four slices through its port buffer
and a tree of buffers that the placement's design repair builds.

Clock tree
----------

The SRAMs' clock pins are taken off ``core_clk`` before the tree is built and
put on the leaf net of the nearest ungated register after it, 1.5 to 12 um
away. The tree builder reads each slice's core_clk insertion from its view
and drives the slice pins early by that much. The PHY clocks keep their strip
buffers and get no tree (28 to 29 ps from port to slice pin). The repair
after the tree runs on the constraints read again with the tree built, so
that port budgets count from the mean arrival.

=====================================  ===================  ===================
figure (routed, extracted)             WC                   BC
=====================================  ===================  ===================
clock buffers                          819 (696 at leaves)
depth                                  4 to 10
register latency, slices' included     157.6 to 254.9 ps    91.1 to 143.1 ps
skew, slices' registers included       97.3 ps              52.0 ps
=====================================  ===================  ===================

The latencies count each slice's registers by its pin arrival and the
internal latency of its view, and hold the difference of the early and late
derates. The latest sink is an SRAM's clock pin. Skew across the hierarchy
therefore stays within the 120 ps limit and insertion within 650 ps. Flat
timing of both routed levels did not run (the measurement script stops with
STA-2204 on the slice's clock names).

Cause and fix
-------------

The first tree ran with the SRAM reconnection reading only plain ``DFF``
cells, which after the scan swap are the four synchronizer flip-flops at the
west end. Every SRAM was hung on one of two leaves up to 287 um away and
clocked up to 1.23 ns late::

    u_retry_buffer.g_column[3].g_sram[1].u_sram.u_macro/wd_in[157]   hold -791.31 (VIOLATED)
    u_retry_buffer.g_column[3].read_word[330]$_DFF_P_/D             setup -506.77 (VIOLATED)

With the scan twins included, each SRAM is clocked next to a leaf. The hold
repair then still needed about 14,000 cells, more than its default cap of a
fifth of the cells (13,103), and stopped at -30.7 ps. The cap is raised to
40% in the step after the tree.

The scan ports were first timed at the functional clocks in the flow. Slice
0's chains cross the die to the east edge, and ``scan_out[2]`` missed by
386 ps, which made the repair take the whole clock as out of reach. The
constraints now make the scan ports false paths in the functional mode and
five-cycle paths in the flow, close to the 4.0 ns of the shift clock.

=========================================  ============  ============  ============
run                                        setup (WC)    hold (BC)     hold cells
=========================================  ============  ============  ============
SRAMs on far leaves                        -506.8 ps     -791.3 ps     13,075 (cap)
SRAMs on near leaves, scan ports timed     -347.1 ps     -30.7 ps      13,102 (cap)
scan ports in five cycles, cap 40%         +2.5 ps       +10.0 ps      14,828
registered common read, hand-off 15:40     +6.2 ps       +9.9 ps       15,794
=========================================  ============  ============  ============

These figures are after the repair that follows the tree, on placement
parasitics. Most hold cells go on scan neighbours (SI pins) and on the fabric
capture registers, whose inputs have no delay at their minimum. In the last
run the repair reported rows packed where 2,659 of its fixes wanted cells.

Not checked in this run: scan shifting in simulation, and the chains' hold
in the shift mode, which the flow times with the same multicycle as setup.
