hackberry-d2d slice verification
================================

The slice testbench (``d2d_slice_tb``) drives one ``d2d_slice`` with its
default parameters. Its TX pins are looped back to its RX pins through a
channel with a skew in UI per lane, or the RX pins are driven from vectors
of the reference model. The bench was written from the specification and
the interface description, not from the RTL, and never refers to signals
inside the design. Each run is selected by ``+test=NAME`` and ``+seed=N``
and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first failed check.

Testbench
---------

==============================  =============================================
file                            contents
==============================  =============================================
``tb/slice/d2d_slice_tb.sv``    clocks, resets, TX FIFO writer, channel,
                                reader and scoreboard, the twelve runs
``tb/slice/slice_tb.f``         testbench file list, read after
                                ``rtl/slice.f``
``model/lane_code.py``          scrambler, DBI, parity and word kinds
``model/rx_align.py``           lock, deskew, marker vote and drift
``model/gen_vectors.py``        writes the three vector files
``model/selftest.py``           checks of the model, with planted bugs
``tests/cases/*.hex``           TX words, RX line words and the words
                                expected at the holding buffer
==============================  =============================================

The writer fills the TX FIFO with training words and markers every 16
words until the slice is locked, then with DATA words that carry their
index in bits [31:0] and a value derived from it in the rest, and a MARKER
every 64 entries (32 in the drift and loa runs). Every word read from the
holding buffer is checked:

- A word with the parity-error flag is counted, and it fails the run while
  the line is clean. Training words are recognized among these.
- A word with good parity must be a DATA payload written earlier, bit for
  bit, and later than the last one read. A training word with good parity
  fails the run.
- On a clean line no index may be skipped, and the marker-follow flag must
  match the word written after the marker.

Channel
-------

Each lane of the channel has its own skew in UI. A move of one UI that the
bench requests for a lane takes effect at the next marker on the line. A
late move repeats the first bit of the marker, so that the marker and every
word behind it arrive whole one UI later. An early move drops the last bit
of the word ahead of the marker, and that word is the only one that may
arrive corrupt after it. Every word behind the marker must be clean, which
checks the words that the slice corrects at the deskew output.

The channel can also rewrite a marker lane by lane. An inverted lane carries
the other pattern, and a lane with one bit flipped matches at none of its
slips. A third rewrite puts the MARKER pattern on some lanes of a DATA word,
some of them one UI late, with the last bit of the pattern in the next word.

Reader
------

``rxf_read`` is ``rxf_valid`` gated by a registered enable. The elastic run
uses two readers:

========================  ===================================================
reader                    stalls
========================  ===================================================
keeps up                  one cycle at a time, at 50% chance once three
                          words have been read since the last stall
long stalls               1 to 24 cycles at 4% chance per cycle, after a
                          first stall of 30 cycles
========================  ===================================================

A reader that keeps up never falls below the line rate of 0.71 words per
core cycle. One that stalls every other cycle reads only 0.5 words per
cycle and would overrun a buffer of any depth.

With long stalls a skipped index is allowed only if an overrun pulse was
seen after the first lost word was written to the TX FIFO and before the
word after the gap was read, and each pulse explains one gap. Because core_clk is faster
than rx_clk, the synchronized write pointer moves at most one entry per
core cycle, so every overrun must drop exactly two entries. The lost words
over the whole phase must therefore number twice the overruns.

Runs
----

================  ==========================================================
run               what it does
================  ==========================================================
``tx_vectors``    Writes the vector entries and compares every word at the
                  TX pins, including TRAIN words with the parity lane
                  inverted. One underrun pulse is expected at the end.
``rx_vectors``    Plays the RX line words and compares every word read
                  against the model. One lock, LOCKED sets and MARKER clears
                  ``sts_rx_far_locked``, no loss of alignment.
``loopback``      First lock and sixteen restarts by ``ctl_rx_train``, each
                  with the lanes moved to new slips, so that every lane
                  locks once at each slip from 0 to 15. Each lock within
                  85 ns and no loss over the next three markers, then
                  1,500 clean words.
``drift``         Every lane one UI late, back, one UI early and back, each
                  move at a marker with the words behind it clean. Then
                  each of the 37 lanes alone, on training words: one UI
                  early is followed and a second is a loss of alignment,
                  and the same late.
``loa``           The marker kind by majority, 19 lanes against 18, over
                  20 lane sets. Marker patterns on 23 lanes of a DATA word,
                  partly one UI late, with no move and no loss. The vote at
                  24 lanes (a marker and a loss) and at 23 (no marker,
                  clean again from the next one), over five lane sets each.
                  Each lane alone without its marker, 512 words without a
                  marker and four words of skew, each a loss of alignment.
``elastic``       800 words with the reader that keeps up and no overrun,
                  600 words with long stalls under the overrun rules above
                  and at least one overrun, then 300 clean words without
                  retraining and no further overrun.
``txfifo``        Underrun and recovery, the exact fill of ``txf_ready`` and
                  ``txf_room`` with tx_clk stopped, writes to a full FIFO
                  ignored.
``ctlsts``        ``sts_rx_far_locked``, kept over 26 offset changes that
                  see no marker, each followed by a lock, at spread phases
                  of the two clocks. ``ctl_rx_train``, a second offset
                  change 2 to 9 ns after the first, and the latency added
                  by ``ctl_rx_offset`` 1 and 2. Offset 3 over one word of
                  spread must fault.
``reset_core``    Eight ``core_rst_n`` pulses in traffic, the ports checked
                  in reset. After each pulse, 150 ns of traffic without
                  training must neither lock nor deliver a word, and clean
                  traffic follows training.
``reset_tx``      As ``reset_core`` for ``tx_rst_n``, placed around markers,
                  with the receive side locked throughout, then the four
                  TX-side reset rounds below.
``reset_rx``      As ``reset_core`` for ``rx_rst_n``.
``reset_sweep``   Each reset and all together at the minimum length, at
                  twelve phases of a core cycle.
================  ==========================================================

TX-side reset. The receive side is not reset by ``tx_rst_n``, so the word
that T2 encodes in reset can be read back. Four rounds assert ``tx_rst_n``
20 tx_clk cycles after a marker left the pins, at 0.10, 0.35, 0.60 and 0.85
of a tx_clk cycle after its rising edge. T1 then holds a DATA word. In each
round exactly one payload must arrive whole with the parity-error flag, and
it must be the one after the last good payload. The words in T2 to T4 at
that moment go out unchanged, and T1 sends TRAIN from then on.

Running
-------

``make -f tools/slice_sim.mk slice-bench`` builds the bench with Verilator
and runs the twelve runs. A second target in the same file runs them in the
four-state simulator. ``SLICE_BENCH_SEED``
selects the seed. The seed sets
the clock phases and every random choice of the bench, which are the same
in both simulators.

Results
-------

Results are given for the RTL at commit 5c367ce, with the testbench and
vectors as committed after it.

===============  ======  ======  ======  ======  ======  ======
run              Verilator               four-state
---------------  ----------------------  ----------------------
seed             1       2       3       1       2       3
===============  ======  ======  ======  ======  ======  ======
tx_vectors       pass    pass    pass    pass    pass    pass
rx_vectors       pass    pass    pass    pass    pass    pass
loopback         pass    pass    pass    pass    pass    pass
drift            pass    pass    pass    pass    pass    pass
loa              pass    pass    pass    pass    pass    pass
elastic          pass    pass    pass    pass    pass    pass
txfifo           pass    pass    pass    pass    pass    pass
ctlsts           pass    pass    pass    pass    pass    pass
reset_core       pass    pass    pass    pass    pass    pass
reset_tx         pass    pass    pass    pass    pass    pass
reset_rx         pass    pass    pass    pass    pass    pass
reset_sweep      pass    pass    pass    pass    pass    pass
===============  ======  ======  ======  ======  ======  ======

Both simulators print the same lines for a seed. For one seed the twelve
runs take 2.0 s to 2.3 s in Verilator, after a build of about 20 s, and
about 6 s in the four-state simulator. The longest lock after a restart
in the loopback run is 78.2 ns, 76.7 ns and 78.0 ns for seeds 1 to 3.

=====  ========  ==========  ====  ====================================
seed   overruns  words lost  gaps  payloads with bad parity, reset_tx
=====  ========  ==========  ====  ====================================
1      142       284         33    10
2      132       264         25    10
3      141       282         31    10
=====  ========  ==========  ====  ====================================

Of the ten payloads with bad parity in ``reset_tx``, four come from the
TX-side reset rounds and six from the eight rounds placed around markers.

Against the RTL of the three-word holding buffer, the bench and vectors of
before the change failed in two runs. The elastic run stopped at ``words 103
to 104 missing on a clean line``, and tx_vectors found 18 mismatches, one
on every TRAIN word. Each new check was seen to fail on altered RTL (seed 1):

===========================================  ================================
alteration                                   first failure
===========================================  ================================
overrun pulse tied to 0                      ``words 803 to 822 lost without
                                             an overrun event``
copy window of four entries, as before       ``word 944 delivered after word
                                             947 (stale or repeated)``
overrun at three entries                     ``255 words lost to 85
                                             overruns, expected two each``
one-word holding buffer                      ``words 2 to 3 missing on a
                                             clean line``
TRAIN without the inverted parity lane       ``training word with good
                                             parity after index -1``
no parity inversion in reset                 ``tx_rst_n at 0.10 of a tx_clk
                                             cycle: 0 payloads arrived with
                                             bad parity, expected 1``
===========================================  ================================

Mutation and coverage
---------------------

The sign-off mutation check draws 30 mutants over the slice and 20 more in
its control logic. Before the runs above, 20 survived, nearly all of them in
the receive lanes of lanes that no run moved or broke.

=========  ==============  ==============  =====
draw       before          after           bar
=========  ==============  ==============  =====
all        19 of 30 (63%)  29 of 30 (97%)  85%
control    11 of 20 (55%)  18 of 20 (90%)  70%
=========  ==============  ==============  =====

The new checks were each seen to fail, on a mutant of that draw or on a
bench altered for the purpose (seed 1):

===========================  ==========================  ==============================
check                        seen failing on             first failure
===========================  ==========================  ==============================
no lock without training     rx reset synchronizer       ``rx_rst_n round 0: locked
                             stuck released              again without training``
far locked, offset change    far locked cleared          ``an offset change cleared
                             outside the search          sts_rx_far_locked``
lock after offset changes    status value loaded         ``no lock after offset change
                             outside a transfer          1``
drift limit of each lane     loss of lane 25 stuck at 0  ``still locked after 100 ns
                                                         (lane 25 early)``
lane without its marker      the same                    ``lane 25 without its marker
                                                         gave 0 loss pulses``
words behind a move clean    no late move on lane 13     ``parity error on a clean line
                                                         after index 129``
majority kind                one adder bit of the        ``LOCKED on 19 lanes spread by
                             LOCKED count stuck at 0     7: sts_rx_far_locked 0,
                                                         expected 1``
vote at 23 lanes             lane 25 always matching     ``lanes 0 to 22: 23 lanes are
                             MARKER                      no marker, yet alignment was
                                                         lost``
vote at 24 lanes             bench threshold at 25       ``lanes 0 to 23: 24 lanes are
                                                         no marker, yet alignment was
                                                         lost``
lock at every slip           lower candidate bound       ``no lock within 2000 ns
                             stuck on lane 8             (restart)``
patterns in a DATA word      late move on lane 2         ``parity error on a clean line
                             without a marker            after index 753``
second offset change         lock awaited 3 ns, not 40   ``no lock after two offset
                                                         changes 4 ns apart``
===========================  ==========================  ==============================

Three mutants survive, and none of them changes anything that the
specification defines:

- ``u_rx_status.request_sync`` stuck at 0 in the load condition of the core
  side. The core side then loads the held value while the acknowledge is
  high, not when the request changes. A value that crosses with a rising
  request arrives one core cycle later, and one that crosses with a falling
  request up to two cycles earlier. Every value still arrives, in order, and
  the specification gives no latency for the status levels.
- The confirming arm of lane 4 never taken for ``settling``. That flag only
  gates the search and candidate states. A trained lane leaves only through
  a restart or a reset, and both set the flag again, so no output can
  change. The proof did not finish within its time.
- The candidate case of lane 7 taken in the search state for
  ``marker_count``. In the search state that arm loads the same count. In
  the candidate state the count is no longer reloaded when a match in
  another word restarts the search, so the lane falls back to the search
  at the old phase and locks one marker interval or one search half later.
  This needs a match off the marker interval (a random match in training
  words, or a marker moved during training), and the specification bounds
  the lock time only as about 50 words.

Line and branch coverage of the slice RTL over the twelve runs:

========  ==========  ========  =====
metric    covered     percent   bar
========  ==========  ========  =====
lines     411 of 411  100.0%    90%
branches  180 of 181  99.4%     90%
========  ==========  ========  =====

The branch not reached is the test-mode arm of ``d2d_reset_sync``, which
hands the reset pin straight to the domain. Every run holds ``test_mode``
at 0.

No design bug was found. The correction of the words behind a drift move,
added to the receive lanes at commit 5c367ce, holds on every lane at the
deskew delays that the runs produce.

The model self-test passes 35 of its 37 items (30 checks and 7 planted
bugs).
``link_both_cores_reset`` and ``link_lost_init_recovers`` fail in the link
protocol model, as they did at commit 9a80d81 before the model changed.

Not checked
-----------

- A two-word holding buffer also passes the elastic run. The third word
  covers the wait for the latest of four slices, which one slice cannot
  show. The top-level testbench must cover it.
- The parity inversion in reset is checked for ``tx_rst_n`` only. A
  ``core_rst_n`` pulse also clears the receive side of the slice, so the
  inverted word is never read back. The race of an asynchronous clear with
  the T1 capture itself cannot occur in a zero-delay simulation.
- The specification inverts the parity of every word in T2 while the
  TX-side reset is asserted. Applied to a TRAIN word, whose parity lane is
  already inverted, this would make it pass parity. The RTL inverts only
  DATA words, and no run checks a TRAIN word sent in reset.
- A spare overrun left from two drops that merged into one gap could
  explain a later gap without its own overrun. The count of two words per
  overrun still catches such a loss over the phase.
- Denser stall patterns that stay above the line rate (one-cycle stalls
  with two reads between them) are not run.
- After an early move the word ahead of the marker is excused, whether it
  arrives flagged or corrupt with good parity, because every lane loses the
  same UI of it. A fault of the slice confined to that word is not seen.
- The RTL clears ``sts_rx_far_locked`` whenever the slice searches again,
  after a restart or a loss. The specification defines the flag only by
  the kind of the last marker, and no run checks it across a restart.
- The lock time is bounded only in the loopback run, at 85 ns after a
  restart. A lane that locks one search later after a stray match, as the
  surviving ``marker_count`` mutant does, is within that bound.
