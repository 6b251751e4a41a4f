Top synthesis, first full size
==============================

The flit layer ``hackberry_d2d`` was synthesized at ``LANES`` = 32 from
``rtl/top.f`` (top RTL of 292d0db) with the top constraints in their flow mode
and the slow (SS) libraries of the RVT and LVT cells. The four slices are
black boxes timed by the slow view of the placed slice, and the eight SRAMs by
the kit's typical view. Registers are kept as written and the source's clock
gates are kept. Port budgets count from the mean clock arrival, so synthesis
adds no clock tree depth at the ports.

==================================  ==========
figure                              value
==================================  ==========
cells of the top's own              46,289
flip-flops                          24,842
of them asynchronously reset        4
clock gates (ICGx1)                 44
LVT cells                           3,504
area of the top's own cells         9,256 um2
macros                              4 slices, 8 SRAMs
==================================  ==========

The flip-flops are the fabric capture and skid registers, the two-word TX
column registers and SRAM read registers, the receive word, the four-entry
receive buffer and the two output registers of every column. All but the four
reset synchronizer and request synchronizer flops take a scan twin after the
floorplan (24,838).

The synthesis estimate misses core_clk by 5 ps::

    Note: [FLOW-040] 46301 cells, 24842 of them registers, area 67703.8; the clock of 709 ps is missed by 5 ps
    Path from rx_lane_data[551] to g_slice[1].u_slice/rx_lane_data[39]: ... slack -5.492
    Path from u_flit_rx.g_column[1].u_column.output_select$_DFF_P_/QN to fab_rx_data[945]: ... slack -4.715

The first path is an artifact of the slice view, which was written from the
placed slice before its tree: its capture registers see rx_clk at the pin, with
none of the planned 0.25 ns of insertion. The second is the output multiplexer
of ``fab_rx_data``, whose select register drives about 500 multiplexers in its
column. Both are met after placement (see the placement record).

Size and ``LANES``
------------------

Placed, the top holds 60,258 cells (taps excluded), of which 8,964 are port
buffers. With four slices of 66,114 placed cells the port comes to about
325,000 cells, 5% above the goal of 310,000. At ``LANES`` = 16 it would come to
about 190,000 before the second word phase, much further from the goal, and
the count at 32 stays well under 395,000. ``LANES`` therefore stays 32.

Not checked in this run: equivalence of the netlist to the RTL, and synthesis
against a routed slice view.
