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
``loopback``      First lock and six restarts by ``ctl_rx_train`` (each
                  within 85 ns), then 1,500 clean words.
``drift``         One UI of drift on lanes at slips 0 and 15 and deskew
                  delays 0 and 3, and on the parity lane, each followed
                  without loss. Two UI must raise one loss of alignment.
``loa``           A lane that misses a marker, 512 words without a marker
                  and four words of skew, each a loss of alignment.
``elastic``       800 words with the reader that keeps up and no overrun,
                  600 words with long stalls under the overrun rules above
                  and at least one overrun, then 300 clean words without
                  retraining and no further overrun.
``txfifo``        Underrun and recovery, the exact fill of ``txf_ready`` and
                  ``txf_room`` with tx_clk stopped, writes to a full FIFO
                  ignored.
``ctlsts``        ``sts_rx_far_locked``, ``ctl_rx_train`` and the latency
                  added by ``ctl_rx_offset`` 1 and 2. Offset 3 over one word
                  of spread must fault.
``reset_core``    Eight ``core_rst_n`` pulses in traffic, the ports checked
                  in reset, clean traffic after each.
``reset_tx``      As ``reset_core`` for ``tx_rst_n``, placed around markers,
                  then the four TX-side reset rounds below.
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

Results are given for the RTL at commit 9a80d81, with the testbench and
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
runs take under 1 s in Verilator, after a build of 18 s, and about 2.6 s in
the four-state simulator.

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
