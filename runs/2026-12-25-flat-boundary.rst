Slice boundary in flat timing
=============================

``make flat-timing`` now gives, for each class of slice pin, the worst setup
and hold slack of the paths through those pins on all four slices, in the
top's own view and flat, at both corners. The table is printed with each
corner's report and gathered in ``build/measure/boundary.tsv``. A difference
over 10 ps is marked, and a class with no timed path says so.

The target was run on the earlier final layouts, read only: the slice and the
top of "Flat measurements of the final layouts". It ran twice, first with the
slice views that this top was built on, written without the slice's wire
parasitics, and then with views written from the same slice layout by the
current view script, which reads the final SPEF. Both runs time the
functional mode only. The slice views are written in that mode, so shift mode
has no top view to compare against.

Results
-------

Flat slack is the same in both runs. The differences are flat minus top view.

======  ======  ==========  ==============  ==============  =========  ==============  ==============
class   corner  flat setup  setup, old      setup, new      flat hold  hold, old       hold, new
                (ps)        views (ps)      views (ps)      (ps)       views (ps)      views (ps)
======  ======  ==========  ==============  ==============  =========  ==============  ==============
txf     slow    -90.7       -112.1          +0.0            +73.9      -39.0           +0.0
txf     fast    +293.7      -49.0           -0.0            +25.4      -26.9           +0.0
rxf     slow    -29.4       -63.5           +0.5            +75.2      +51.9           +0.1
rxf     fast    +288.4      -33.0           -0.0            +38.9      +31.5           +0.0
ctl     slow    +103.0      +15.5           -0.0            +99.6      -38.9           +0.0
ctl     fast    +387.5      +16.0           -0.0            +38.4      -26.8           -0.0
sts     slow    -83.3       -89.4           -32.0           +134.1     +61.1           -0.2
sts     fast    +251.2      -68.4           -22.7           +68.6      +40.1           -0.1
scan    both    none        none            none            none       none            none
reset   slow    +211.3      -189.8          -214.6          none       none            none
reset   fast    +608.8      -112.1          -129.9          none       none            none
======  ======  ==========  ==============  ==============  =========  ==============  ==============

With the views that read the slice's parasitics, the txf, rxf and ctl classes
agree within 0.5 ps at both corners, so the missing wire inside the slice
accounts for all of their earlier gap. Two classes stay marked.

The worst flat sts path runs from ``sts_tx_active`` of slice 3 into
``u_link_ctrl.slot[4]`` at -83.3 ps, and the top view puts the same path at
-37.9 ps. Arrival matches up to the first top-level buffer (543.6 ps flat,
544.7 ps in the top view). The gap lies in the next two gates, where the
timer adds delay for inputs that switch together when it times flat, and not
in the top view::

    flat:      56.6  618.6 ^ _048913_/Y (AND4x1_ASAP7_75t_SL)
               74.5  693.1 ^ _048914_/Y (AND5x1_ASAP7_75t_SL)
    top view:  37.0  600.0 ^ _048913_/Y (AND4x1_ASAP7_75t_SL)
               47.8  647.8 ^ _048914_/Y (AND5x1_ASAP7_75t_SL)

The reset class is timed only by the 1000 ps bound from the reset ports. In
the top view it ends at the slice pin, where the view's check is -110.5 ps
(``tx_rst_n`` of slice 3, +425.9 ps at the slow corner). That check holds the
slice's internal clock arrival, which a bound set with
``-ignore_clock_latency`` should not be given. Flat, the same path runs 104 ps
further to the reset synchronizer (recovery, +243.0 ps) and to input A2 of
the reset bypass cell, where test_mode at 0 stops it (+211.3 ps). The top view
is therefore 190 to 215 ps optimistic on the reset pins, and flat still meets
the bound.

No scan path is timed in either view, because scan_en is 0 in the functional
mode and the top's constraints cut the scan ports outside shift mode. No
reset path has a hold check, since the constraints cut hold from the reset
ports.

Flat setup misses at the slow corner on three classes, not on txf alone:
txf at -90.7 ps, sts at -83.3 ps and rxf at -29.4 ps (slice 3's
``u_holding_buffer.middle_valid`` into ``u_flit_rx.common_reading``). The
per-clock table names only the worst of them.

Checks of the check
-------------------

The fast corner passes on these layouts. With a copy of the top constraints
whose core_clk period is 500 ps in place of 709 ps (``TOP_SDC`` on the make
command line, fast corner only), the target stopped with an error::

    fast     core_clk         -42.0        -54.9          7.4          7.4  fail: negative slack
    FLAT TIMING FAIL fast: 1

A top-view boundary table with a line of spaces in place of tabs, a hold
slack of ``abc`` and the reset row left out failed with four findings, and a
missing table failed with seven::

    FAIL unparsed line in build/scratch/bad_boundary.tsv: txf 293.7 25.4
    FAIL no top view row for the txf class
    FAIL unparsed hold slack for the rxf class in the top view: abc
    FAIL no top view row for the reset class

Run time and memory, three threads, per corner:

==========  =========================  =========================
run         top view                   flat
==========  =========================  =========================
slow        5.6 s, 0.84 GB             22.5 s, 1.93 GB
fast        5.5 s, 0.84 GB             20.6 s, 1.93 GB
==========  =========================  =========================

Before the class table the flat runs took 25.6 s and 24.7 s in the same
1.93 GB, so the class searches add no measurable time.

Not checked
-----------

The views that read the parasitics were written for this test by the view
script outside the flow, and are not the hand-off of a rebuilt slice. The sts
path was not timed in sta, so whether it adds the same delay for inputs that
switch together is not known. Shift mode is not compared.
