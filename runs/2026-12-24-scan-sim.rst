Scan flush and reset check of the final netlists
================================================

Both routed netlists were simulated from X with ``make scan-sim``: the slice's
``6_final.v`` of 16:12 (RTL 31b67cb) and the top's ``6_final.v`` of 16:49,
with the same slice netlist in its four slice instances. Sign-off does not
trace scan chains, so this is the only check that every chain shifts.

The chains are traced in the netlist itself, from each ``scan_in`` port
through buffers, inverters and scan flip-flops (SI to QN) to its ``scan_out``
port. A slice instance at the top passes ``scan_in[k]`` to ``scan_out[k]``
with the length and polarity of the slice's own chain k. The trace fails on a
chain that forks, stops or ends on the wrong port, and on a scan flip-flop
that no chain reaches.

The shift run holds ``scan_en`` and ``test_mode`` at 1 and drives every
clock with the same 4.0 ns clock. It shifts 1,865 cycles, the longest chain
plus 256, of a random pattern into all chains at once. A chain's measured
length is the first cycle in which its ``scan_out`` is known, because every
flip-flop starts unknown. From there each bit must equal the bit sent that
many cycles earlier, inverted or not.

Chains
------

Every chain measured the length and polarity that the trace gives, with no
wrong and no unknown bit after it. An SDFH stage inverts, so a chain of odd
length inverts.

=================  ===========  ========  ========  ===========
chains             clock        length    inverts   bits compared
=================  ===========  ========  ========  ===========
slice 0, 2         core_clk     1,418     no        447
slice 1, 3         core_clk     1,419     yes       446
slice 4, 5         tx_clk       1,574     no        291
slice 6            rx_clk       1,608     no        257
slice 7 to 11      rx_clk       1,609     yes       256
top 0 to 47        as slice     as slice  as slice  as slice
top 48, 53, 58     core_clk     1,554     no        311
top other 48-63    core_clk     1,555     yes       310
=================  ===========  ========  ========  ===========

The slice holds 18,475 scan flip-flops in 12 chains, and the top 98,777 in
64 chains (24,877 of its own and 4 x 18,475 in the slices). Both counts
match the scan records of the layout.

Reset check
-----------

The reset run starts from X in the functional mode (``scan_en`` and
``test_mode`` at 0) with core_clk at 0.709 ns and tx_clk and rx_clk at
1.0 ns, rx_clk 0.3 ns behind. All inputs are held at 0. At 2 ns every reset
is pulled low for 9.0 ns, the minimum length in functional mode, then
released, and the clocks run for 400 ns (564 core_clk and 400 tx_clk edges).
From the release on, every control output is sampled at each core_clk edge
and every transmit lane at each tx_clk edge.

=====  ==============================================  ============================  ======
level  outputs                                         unknown before / after reset  result
=====  ==============================================  ============================  ======
slice  ``txf_ready``, ``txf_room``, ``rxf_valid``,     9 of 11 / 0                   pass
       ``rxf_more``, the seven ``sts_*``
slice  ``tx_lane_data``, ``tx_lane_dbi``,              592 of 592 / 0                pass
       ``tx_lane_par``
top    ``fab_tx_ready``, ``fab_rx_valid``,             3 of 3 / 0                    pass
       ``reg_ack``
top    ``tx_lane_data``, ``tx_lane_dbi``,              2,368 of 2,368 / 0            pass
       ``tx_lane_par``
=====  ==============================================  ============================  ======

Data outputs (``rxf_data``, ``rxf_flags``, ``fab_rx_data``, ``reg_rdata``)
are valid only with their flag and are not checked.

Run time
--------

::

    slice shift: SCAN PASS: 12 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 2 s)
    slice reset: RESET PASS: 11 control outputs over 564 core_clk edges, 592 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 2 s)
    top shift: SCAN PASS: 64 chains, 0 failed, 1865 shift cycles at 4.0 ns (exit 0, 11 s)
    top reset: RESET PASS: 3 control outputs over 564 core_clk edges, 2368 lane outputs over 400 tx_clk edges, reset 9.0 ns (exit 0, 8 s)

The whole target took 29 s on two threads, with 1.4 GB at its peak,
including the cell models and both traces.

Bad inputs
----------

Each check was run once on a copy of a netlist with one fault and failed.
The cells are modelled from the kit's Liberty. In the generated model of the
set-reset flip-flop (DFFASRHQNx1) an unknown ``RESETN`` or ``SETN`` had no
effect, because Verilog takes an unknown condition as false, and the open
``RESETN`` below first passed. Its model now shows the state as unknown while
either pin is unknown, unless the state already holds the value that the
pin would set.

==========================================  =====================================  ======================================
fault                                       trace                                  simulation
==========================================  =====================================  ======================================
slice: SI of one flip-flop of chain 6       chain 6 reaches nothing after 1,147    chain 6 unknown for all 1,865 cycles
left open                                   flip-flops
slice: SI of that flip-flop moved to the    chain 6 forks after 1,146 flip-flops   chain 6 measures 1,607 (1,608 traced
previous one's SI, bypassing it                                                    in the good netlist)
slice: D of the ``txf_ready`` flip-flop     traced as good                         ``txf_ready`` unknown after reset
left open
slice: RESETN of the ``txf_ready``          traced as good                         ``txf_ready`` unknown after reset
flip-flop left open
top: SI of one flip-flop of chain 48        chain 48 reaches nothing after 1,491   chain 48 unknown for all 1,865 cycles
left open                                   flip-flops
top: SI of that flip-flop moved to the      chain 48 forks after 1,490 flip-flops  chain 48 measures 1,553
previous one's SI
top: D of the ``fab_tx_ready`` flip-flop    traced as good                         ``fab_tx_ready`` unknown after reset
left open
==========================================  =====================================  ======================================

Not checked
-----------

The simulation has no delays, so shift hold timing, and the skew between
clocks that share the test clock, are not exercised. The capture cycle with
``scan_en`` at 0 in test mode is not simulated. The resets are pulsed
together at their minimum length, not one at a time, and only with idle
inputs.
