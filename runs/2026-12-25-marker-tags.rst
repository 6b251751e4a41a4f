Far slices a marker interval apart
==================================

The bench run ``offsets_wrap`` failed on every seed of release 1.0 (commit
1e29667), and it was the only failure of its clean ``make signoff`` run
(runs/2026-12-25-release-signoff.rst). With one far slice 13 or 16 words
behind the others, the port came up where the specification has the training
restart, and then fell back to training about 40 ns later, over and over.
This record covers the cause, the change of the training protocol and RTL
that fixed it, and the checks run on the changed design before its clean
sign-off run.

Failing lines
-------------

The run on the RTL of 1e29667 with the new far die model (seed 1)::

    offsets, slice 3 late by 13.00 words: 13 retrainings in 4000 ns, highest link state 5
    CHECK FAILED: offsets, slice 3 late by 13.00 words: link reached state 5 past OFFSET
    CHECK FAILED: offsets, slice 3 late by 13.00 words: far die went active
    offsets, slice 3 late by 16.00 words: 13 retrainings in 4000 ns, highest link state 5
    BENCH FAIL 4 checks failed in test offsets_wrap

Cause
-----

The flit layer measures each slice's lag from the core cycle at which the
slice shows a marker-follow word. These words come every 16 words in every
slice, so the lag was read modulo 16 words: a slice 13 words late looked 3
words early, and one 16 words late looked aligned. No measurement of time
alone can tell these cases apart, so the fix had to put the interval into
the words themselves. The far die model was not at fault.

Fix
---

The plan (Alignment of the four slices, Tag bits) now gives the word after
each training marker one tag bit of the de Bruijn sequence 0000 1001 1010
1111. A tag of 1 is sent as a zero DATA word with a type-3 header, which
every receiver discards like a TRAIN word, and a tag of 0 as a TRAIN word.
The receiver reads the tag from the parity-error flag at the head of each
slice. Any four consecutive tags differ from any other four, so slices whose
words are one to fifteen intervals apart differ in at least one of the four
measuring windows, and the training restarts. The far PHY and channel must
now keep the slices within 251 words, where the bound was 11.

The plan's review of the change (doc/design_review.rst, rows 27 to 31) found
that a far core reset between two measuring windows restarts the far tag
sequence and could hide a lag of a whole interval. Each window must
therefore open 20 to 25 core cycles after the one before, or the training
restarts.

The RTL change is in ``d2d_link_ctrl`` (tag slot, tag registers, window
spacing check), ``d2d_retry_ctrl`` (type 3 in a tag word's header) and
``hackberry_d2d`` (parity flags of the slice heads to the link control). The
slice is unchanged and was rebuilt bit for bit.

The bench's far die model sends tags as the plan says. ``offsets_wrap``
sweeps 13 and 16 words, ``retrain`` ends with the 13-word case so that the
sign-off command's twelve runs reach the tag check, and ``far_restart`` has
a third case, a 40 ns far core reset after the first measuring window, which
must restart the training.

Checks on altered RTL
---------------------

=====================================  ==============================  ==============================
altered design                         run                             result
=====================================  ==============================  ==============================
RTL of 1e29667 (no tags)               ``offsets_wrap``, seed 1        fail, state 5 at 13 and 16
                                                                       words, far die active
RTL of 1e29667 (no tags)               ``retrain``, seed 1             fail, state 5 at 13 words
tag comparison tied off                ``offsets_wrap``, ``retrain``   fail, state 5 reached
window spacing check tied off          ``far_restart``, seeds 1 to 8   fail, new case only
                                                                       (``CNT_RETRAIN`` reads 1)
=====================================  ==============================  ==============================

Before and after
----------------

==================================  ======================  ======================
figure                              1e29667                 tags
==================================  ======================  ======================
``offsets_wrap``, seed 1            fail, 13 trainings in   pass, 35 trainings in
                                    4 us, state 5 reached   4 us, state 2 at most
top synthesis                       46,405 cells            46,537 cells
top layout, flow's final report     \-                      setup +20.8 ps, no
                                                            routing violation
top ``slack`` (sign-off command)    +31.8 / +8.9 ps         +25.8 / +8.9 ps
flat timing, core_clk func, SS      +17.4 ps                +9.6 ps
==================================  ======================  ======================

The flat timing, clock-tree, Gray-bus, scan-flush, reset and equivalence
checks passed on the new top layout before the clean run. The whole
sign-off of both levels is the clean ``make signoff`` run of the changed
design (runs/2026-12-25-release-1.1-signoff.rst).

Not checked
-----------

No run resets the far die within the measuring windows while a slice is
more than 11 words late, the case that the window spacing check was added
for. The ``far_restart`` case checks that the spacing check restarts the
training, with the slices equal. The far die model sends its first marker as
soon as its reset ends, where the RTL sends it 16 words later.
