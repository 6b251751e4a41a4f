Slice placement, first full size
================================

The second netlist (RTL e8e0317) was placed on the designed floorplan: 99.36 x
160.92 um, pins on M3 and M5 in lane order, the M1/M2/M5/M6 grid, scan
flip-flops swapped in after the floorplan and the T4 and R1 registers held in
8.1 um deep rows behind their pins. Timing is at the slow corner with 5% OCV,
the locked uncertainties and ideal clocks, so hold and the PHY budgets, which
count the clock tree's delay, are judged only after the tree.

===========  ==============  ==============  ==============
clock        period          worst setup     target
===========  ==============  ==============  ==============
core_clk     709 ps          -28.9 ps        -35 ps
tx_clk       1,000 ps        +130.1 ps       -50 ps
rx_clk       1,000 ps        -4.8 ps         -50 ps
===========  ==============  ==============  ==============

Total negative slack is -1,338 ps on 380 endpoints. Utilization is 75% after
placement (11,637 um2), and SLVT cells are 5.0% of the cells.

Cause and fix
-------------

The first placement, of the smaller netlist in a 14,224 um2 core, missed
core_clk by 67 ps on 954 endpoints. Two causes were in the flow. The
floorplan stage's timing repair runs before any stage bars cells, and put in
9,038 of the platform's barred xp cells (INVxp33 took 74 ps in the worst
path). A hook now bars them first. And the ``rxf_read`` budget of 450 ps left
the holding buffer 190 ps; the budget is now 400 ps, which still leaves the
flit layer 251 ps for its 420 um loop. The larger netlist of the second RTL
then missed core_clk by 157 ps on the holding buffer's new middle word, which
the elastic-entry bound did not name yet; the bound now takes every data
register of the holding buffer.

==================================  ===========  ===========  ===========
run                                 core_clk     tx_clk       rx_clk
==================================  ===========  ===========  ===========
first netlist, xp cells in          -66.6 ps     +145.3 ps    -1.3 ps
first netlist, fixed                +7.4 ps      +171.1 ps    -5.0 ps
second netlist, middle word open    -156.6 ps    +142.5 ps    -6.7 ps
second netlist, fixed               -28.9 ps     +130.1 ps    -4.8 ps
==================================  ===========  ===========  ===========

Remaining paths
---------------

core_clk (136 endpoints): ``rxf_read`` to ``u_holding_buffer.middle``. The
read goes through four gates of the pop and load decode before it reaches a
buffer tree of 47 loads and the three-way select of each of the 514 bits::

    rxf_read (in)                      404.95
    input882/Y (BUFx6f)                424.11
    _078500_/Y (OA21x2) ...            454.52
    _101258_/Y (AND2x6)                543.02
    _101259_/Y (INVx11), 47 loads      556.18
    _101393_/Y (OA332x1)               667.75
    u_holding_buffer.middle[47]/D      677.83   required 648.93   slack -28.90

The RTL fix is to compute each register's next value for both values of the
read from registered state (``valid``, ``middle_valid``, ``tail_valid``,
``entry_ready``) and let ``rxf_read`` select between the two with a 2:1
multiplexer per bit, so that the port drives the buffer tree directly.

rx_clk (233 endpoints): the R1 capture registers. Before the tree the capture
clock has no delay, so 900 ps of input delay leaves 70 ps for the port buffer
and the setup time. The tree's insertion (0.06 to 0.38 ns in the budget)
adds that much slack; nothing is to be changed.

Not a timing failure yet, but to be changed in the RTL: ``sts_tx_active`` and
``sts_rx_active`` come from the reset synchronizers' test-mode multiplexer,
which also drives the domain's reset net. They have 149 ps to the port, read
-44 ps in synthesis, +7 ps in this run and -84 ps in the run with the middle
word open. A register in
core_clk (or a third stage of ``d2d_reset_sync`` kept for the port) fixes it.

Congestion
----------

A trial global route of the placed slice found 478 gcell edges over the
capacity left by the 0.25 adjustment, none over the real capacity. All are
vertical and lie in the 10 um above the PHY pins, where each pin, its port
buffer and its register share the M3 and M5 tracks. Global placement ended at
an overflow of 0.098.

Not checked
-----------

Hold, clock latency and the PHY budgets wait for the clock tree. The scan
chains are not stitched, so the SI pins are open. The Gray buses' skew of 80
ps is not bounded in the constraints and wants the flat timing of the top.
