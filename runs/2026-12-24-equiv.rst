Equivalence of the final netlists
=================================

The last netlist of each level, routed, scan-stitched and after its ECO
(``6_final.v`` of the slice and of the top), was proved equivalent to the RTL
with ``make equiv``. The netlists are of RTL 31b67cb. The reference was
written from the RTL of 32dfd5a, which differs from it only in assertions that
synthesis does not read.

The comparison is of functional mode. ``scan_en`` and ``test_mode`` are held
at 0, and ``scan_out`` is taken off the reference and off a copy of the
netlist, because the RTL ties it to 0 and the layout stitches the chains to
it. Every clock of the level is named (core_clk, tx_clk and rx_clk in the
slice, core_clk and the eight lane clocks at the top), registers are matched
by behaviour rather than by name, and the synthesis stages of the same
netlist guide the search. At the top the four slices and the eight SRAMs
(fakeram7_64x256) are black boxes, compared at their pins. The netlist copies
held no tap, fill or decap cells to remove.

Results
-------

Both levels were run with three threads, each in its own folder under
``build/equiv/``.

==================  =======================  ===============  ============  ======  ==========
level               netlist                  outputs          box pins      result  time (s)
==================  =======================  ===============  ============  ======  ==========
d2d_slice           final (``6_final.v``)    1,117            \-            pass    31
hackberry_d2d       final (``6_final.v``)    4,419            6,644         pass    13
d2d_slice           synthesized              1,117            \-            pass    33
hackberry_d2d       synthesized              4,419            6,644         pass    12
==================  =======================  ===============  ============  ======  ==========

``make equiv`` took 48 s of wall time for both final netlists, reference and
copies included, so CI grows by about a minute. Each level has a budget of
1,200 s, and a run that ends in no answer or at the budget fails like a
difference.

Bad inputs
----------

The target was run on two netlist copies with one gate changed, by
``EQUIV_SLICE_NETLIST`` and ``EQUIV_TOP_NETLIST``. Both failed, and
``make equiv`` stopped with an error.

==================  ========================================  =====================  ==========
level               change                                    result                 time (s)
==================  ========================================  =====================  ==========
d2d_slice           ``_064496_`` AND2x2 made OR2x2            no answer (exit 2)     808
hackberry_d2d       ``_050919_`` INVx1 made BUFx2             difference (exit 1)    81
==================  ========================================  =====================  ==========

The top's difference was reported at ``g_slice[0].u_slice.txf_kind[0]``, an
input pin of a slice. The slice's bad copy gave no answer rather than a
difference. A broken slice netlist can therefore hold CI for up to the
budget before it fails.

The synthesis stages are required for the slice. Without them the good final
netlist also ended with no answer, after 866 s. The top's stages instantiate
the slice and the SRAM without defining them, and the checker ignored all of
them until the boxes' port definitions were appended to each stage. The top
was proved either way.

Not checked
-----------

- Scan mode is not compared. Chain order and shifting are checked by the
  scan simulation of the final netlists.
- Glitches on clocks and resets and the clock domain crossings are not looked
  for, because several clocks are compared at once.
- The start state is free (the reference may power up in whatever state
  serves), so behaviour before reset is not compared.
- At the top the slices and SRAMs are compared at their pins only. The slice
  netlist is proved on its own, and the SRAM is a kit macro.
