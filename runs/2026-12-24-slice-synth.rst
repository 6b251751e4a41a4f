Slice synthesis, first full size
================================

The slice was synthesized at ``LANES`` = 32 from ``rtl/slice.f`` with the
slice constraints in their flow mode, the slow (SS) libraries of the RVT and
LVT cells, registers kept as written and the source's clock gates kept. The
RTL changed during the day, so there are two runs.

=============================  ==================  ==================
figure                         RTL 85659c3         RTL e8e0317
=============================  ==================  ==================
cells                          52,166              59,687
area                           8,973 um2           9,780 um2
flip-flops                     17,485              18,192
of them asynchronously reset   82                  89
clock gates (ICGx1)            160                 160
LVT cells                      2,929               3,985
=============================  ==================  ==================

The second RTL has a three-word holding buffer (514 more flip-flops and their
selects) and a reset synchronizer for each reset in each domain. Every plain
flip-flop is a DFFHQN, so all 18,103 of them take a scan twin after the
floorplan; the 89 with an asynchronous reset stay out of the chains.

Placed, the slice holds 66,114 cells (taps excluded): port buffers, repair
buffers and the larger cells of timing repair add 11%. Four slices then come to
about 264,000 cells, and the flit layer's estimate of 40,000 to 45,000 brings
the total to about 305,000 to 310,000, against the goal of 310,000. That is not
far above it, so ``LANES`` stays 32.

Synthesis reads its estimate of the layout as missing core_clk on two kinds of
path::

    Path from u_core_tx_reset.released$_DFF_PN0_/QN to sts_tx_active: ... slack -44.472
    Path from u_rx_aligner.state[0]$_DFFE_PP_/QN to u_rx_decode.parity_error$_DFF_P_/D: ... slack -35.881

The first is the test-mode multiplexer of the reset synchronizer, which drives
both the domain's reset net and the status port; placed, it has 7 ps to spare
and missed by 84 ps in one run. The second is an rx_clk path with 1.0 ns and is met after
placement. Equivalence of the netlist to the RTL was not checked in this run.
