Slice at 72% utilization
========================

The slice was laid out again on its new outline, 103.968 x 171.18 um
(doc/plan.rst, Area and outline), from the frozen RTL. The layout from RTL to
GDS takes about four minutes on eight threads, so each cause below was fixed
and the whole slice rebuilt.

False misses in the ECO
-----------------------

The first layout on the new outline ended at -7.5 ps of setup at SS after the
ECO repaired 1,073 endpoints, with the routed layout reading +16.2 ps before
it. Both figures were wrong. The ECO extracted the routed layout, but the
timer does not take an extraction until it is read back as SPEF::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef
    bring them this extraction; -for_timing brings it at once.

The routed figure therefore had no wires at all, and the repair chased paths
that were timed without them. The ECO scripts of both levels now write the
extraction and read it back. The same cause hid the slice's wires from its
timing views (``views.tcl``), which is the subject of
runs/2026-12-25-boundary-fix.rst.

Core-side budgets
-----------------

With real wires, the slice missed by 2.4 ps (TNS -9.1 ps), on
``rxf_read`` into the holding buffer's load selects. ``rxf_read`` and
``txf_write`` leave registers in the rows beside the slice, and on the last
top layout they reached the slice pins at most 271 ps after the mean clock,
where the slice had assumed 400 ps. Their budget is now 300 ps, and
``txf_kind`` and ``txf_data``, which pass the payload gate at the top, keep
400 ps (flow/d2d_slice/README.rst, Core-side budgets).

North pins under the top's straps
---------------------------------

The top's first route on this slice left violations at the slice's north
edge (runs/2026-12-25-top-outline.rst). The slice's M5 pins on the north
edge now keep 0.12 um clear of the top's band straps at each of the four
offsets at which a slice stands, found from the shared outline script.

Results
-------

Figures are the ECO's, on the routed layout with its extraction, at SS (WC)
and FF (BC).

==================================  ==========  ==========  ==========  ==============
run                                 setup SS    hold SS     hold FF     utilization
==================================  ==========  ==========  ==========  ==============
1: new outline                      -7.5 (no    -           -           \-
                                    wires)
2: ECO reads its extraction         -2.9        +16.4       +10.9       \-
3: budgets of ``txf_write`` and     +7.9        +18.0       +9.4        \-
``rxf_read`` at 300 ps
4: north pins clear of the straps   +16.0       +23.0       +9.3        73.1%
==================================  ==========  ==========  ==========  ==============

Run 4 needed no repair. Its utilization, 12,572 um2 of cells without taps and
fill over 17,207 um2 of core, lies inside 70.5% to 73.5%. The SLVT share is
5.7% of 73,698 cells. The hand-off views of run 4 are the ones that the top
was built on, and its whole sign-off run is
runs/2026-12-25-slice-signoff.rst.
