hackberry-d2d design review
===========================

The plan was reviewed before design work by reading the requirements and the
plan, working concrete cases through them step by step and recomputing the
pin, area and timing budgets. Rows 1 to 13 come from that review and rows 14
to 17 from a second reading of the corrected plan. Rows 18 to 26 come from a
review of the outline at 72% utilization and of the slice's core-side
budgets, made from the requirements and the changed plan alone. Rows 27 to
31 come from a review of the tag bits that the training adds to the offset
measurement, also made from the requirements and the changed plan alone.
Row 32 comes from the bench run ``far_reset_late``, and rows 33 to 36 from a
review of its fix, made from the requirements and the changed plan alone.
Rows 37 to 39 come from a reading of release 1.2's flit layer against the
specification, and rows 40 and 41 from working through the fix of row 39.
Every other fault was shown by a worked case, none by a simulation. Every
fix is part of the specification, and rows 33 to 35 and 41 are open.

.. list-table::
   :header-rows: 1
   :widths: 3 37 9 29 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A single bit error on a DBI lane inverts eight data bits at the
       receiver, and eight flips leave even parity intact. About one
       single-bit error in nine was delivered wrong, and in slice 0 the
       corrupted acknowledgment field could free flits that never arrived.
     - serious
     - The parity lane of each UI also covers its four DBI bits, added after
       the inversion decision. All fields of a flit with a parity error are
       ignored.
     - Top testbench, run ``test=errors`` with single-bit errors on data,
       DBI and parity lanes. Every error is NAKed and replayed and none is
       delivered.
   * - 2
     - After one parity error every later out-of-sequence flit was NAKed, and
       every NAK restarted the replay, whose duplicates were NAKed again. The
       link settled at about 25 flits per 1,000 slots and did not recover.
     - serious
     - One NAK per gap, then silent discard. Duplicates are discarded without
       a NAK. A replay restarts only on a NAK with another start, NAKs outside
       the window are ignored, the acknowledgment is stamped again on replay,
       and a replay timer covers a lost NAK.
     - Murphi message model with a progress check. Top testbench, runs
       ``test=errors`` (single and back-to-back errors, rate after recovery)
       and ``test=protocol``.
   * - 3
     - Deskew to the latest lane leaves that lane at delay 0. A lane trained
       at slip 15 that drifts one UI late needs delay -1, which does not
       exist, so it stays a word off and every flit fails parity. A lane at
       delay 3 fails the same way in the other direction.
     - serious
     - Bit slip over three words of history (slip -1 to 17). Training places
       every lane at slip 0 to 15, a one-UI drift is followed inside the bit
       slip, and the deskew word pointer never moves. Drift beyond one UI is
       a loss of alignment and retrains.
     - Slice and top testbenches, run ``test=drift`` with lanes trained at
       slips 0 and 15 and at deskew 0 and 3 words, each drifting one UI both
       ways with clean traffic.
   * - 4
     - A reset of one domain cleared only its own FIFO pointer. The partner's
       synchronizer could catch a torn Gray value or keep the old pointer, and
       then read stale entries as new words with good flags under a good
       header.
     - serious
     - Each reset clears both sides of every FIFO it touches, carried into
       the partner domain by a reset synchronizer that asserts at once.
       Pointer, synchronizer stages and valid or ready flags clear together,
       and the link retrains.
     - Top testbench, runs ``test=resets`` (each domain alone in
       mid-traffic) and ``test=reset_sweep`` (every cycle of a transfer
       between clocks). Slice testbench, the ``test=reset_*`` runs. The
       scoreboard checks that no stale word is delivered.
   * - 5
     - The common TX write ran from slice 3 to the link control at the west
       end and back, then to about 6,100 flip-flops, in one 709 ps cycle.
       That is about 665 ps with derate and uncertainty, which leaves under
       45 ps against 120 ps of skew across the hierarchy.
     - serious
     - ``txf_ready`` signals room for two entries, and the common write is
       registered once and reaches each column a cycle later. The common RX
       read is decided in the middle of the band, about 210 um from either
       end.
     - Placed timing of both loops at the slow corner, in the run record of
       the first placed top.
   * - 6
     - ``fab_rx_ready`` cannot drive 2,016 load enables in its cycle, and a
       registered ready duplicates a flit, loses one or halves the rate. A
       two-entry receive buffer also turned a three-cycle stall into a lost
       round trip of flits.
     - serious
     - A four-entry receive buffer absorbs five stalled core cycles at full
       rate. Its pins are driven by a 2:1 multiplexer of two registers,
       selected by captured copies of ``fab_rx_ready``, one per column.
     - Top testbench, run ``test=workload`` with random stalls of up to four
       cycles and no drop, and run ``test=stall``, whose long stall recovers
       by replay without loss. Placed timing of the fabric pins.
   * - 7
     - With the slices flush on the die edge, every top PHY port met a slice
       pin directly, and 4,736 switching ports would have had no buffer of
       their own at the top.
     - serious
     - A strip of top rows about 2 um deep between the die edge and the
       slices holds one buffer per port. The PHY budgets include it.
     - Sign-off electrical check at the top. The floorplan check in CI holds
       the strip and the pin sides.
   * - 8
     - ``LANES`` = 24 was allowed, which makes a 512-bit quarter flit 1 1/3
       words, and a rate goal counted in PHY clocks could not be met at an
       accepted width.
     - serious
     - ``LANES`` is 32 or 16 only. The rate goal counts flits per 1,000 flit
       slots of the line (at least 990).
     - Cell count of the first synthesis and the choice of ``LANES`` in its
       run record. Top testbench, run ``test=workload`` (figure
       ``flits_per_kslot``).
   * - 9
     - FIFO entry paths bounded at 1.4 ns could still be settling when the
       fastest pointer path through the synchronizer arrives (about 1.52 ns,
       less 180 ps of skew), so a read could take a half-written entry.
     - serious, latent
     - Entry paths are bounded at one destination period (0.7 ns into
       core_clk, 1.0 ns into tx_clk). Only register-port data is bounded
       longer.
     - The bounds in the SDC, met at sign-off in both modes, and the
       flat-timing table of crossings.
   * - 10
     - ASAP7 scan flip-flops have no reset pin, so every asynchronously reset
       flip-flop would leave the chains, and the area estimate counted all of
       them as scan cells.
     - minor
     - The datapath has synchronous reset or none. Only reset synchronizers,
       pointers and their synchronizer stages are reset asynchronously, and
       they are kept out of the chains and listed.
     - Scan shift simulation through every chain, and the chain coverage
       figure in the scan record.
   * - 11
     - An IR-drop split of 1% in a slice and 2% at the top put the margin
       where it is least needed. A slice fed at its straps drops a few tenths
       of a percent, while the path from the bumps through thin M9 at about
       2.3 W/mm2 can take 2% to 4%.
     - minor
     - 0.5% in the slice and 2.5% at the top, with the top fed from the bump
       positions.
     - Sign-off IR-drop check at both levels with the bump sources.
   * - 12
     - Latency measured from slice 0's pins includes the wait for the latest
       slice (up to a word) besides the synchronizer's core cycle, so the
       one-cycle spread goal would fail a correct design.
     - minor
     - Latency counts from the arrival of the flit's last quarter at its
       slice pins, and drift is held still during the 20 retrainings.
     - Top testbench, run ``test=retrain`` printing
       ``rx_latency_spread_ps``.
   * - 13
     - The cell ceiling in the sign-off limits is twice the planned count,
       so the size check passes a design up to three times the plan.
     - noted
     - No change. The ceiling is loose because synthesis settings alone move
       the count by about half. The size is held by the project's own count
       of placed cells against 310,000 and by the ``LANES`` rule.
     - Cell count per level in every run record and in the README's table of
       targets.
   * - 14
     - An elastic entry can be overwritten before the common read takes it,
       and nothing notices. Slice 2 writes word n at 0 ns and slice 3 at
       0.95 ns. Slice 3's pointer takes 0.5 ns and just misses a core edge,
       so its synchronizer loads at 2.16 ns and 2.87 ns, ``rxf_valid`` is
       registered at 3.58 ns and the common read fires at 4.29 ns. Slice 2
       rewrote its entry with word n+4 at 4.00 ns.
     - serious
     - Each slice copies an entry into a two-word holding buffer in core_clk
       as soon as its own synchronized pointer shows it, and the common read
       takes its words from there.
     - Elastic entry bound (0.7 ns) and Gray bus bound (500 ps) in the SDC,
       met at sign-off. Top testbench, runs ``test=workload`` and
       ``test=retrain`` with random rx_clk phases. A zero-delay simulation
       cannot show the original failure, because it needs a pointer path
       that misses a core edge.
   * - 15
     - A TX FIFO can run empty in one slice, which then lags the others by a
       word. ``txf_ready`` (room for two) leaves two of the eight entries
       unused, while the loop through both pointer synchronizers and the
       registered common write is about 7 ns at one read per ns.
     - serious
     - ``txf_room`` (room for one) is added. The flit layer writes when every
       slice has room for two, or every slice has room for one and no write
       was issued in the previous cycle. The TX side starts reading only once
       four entries are held, and an underrun is detected and retrains.
     - Slice testbench, run ``test=txfifo``. Top testbench, run
       ``test=workload``, in which the underrun bits of ``EVENTS`` stay 0.
   * - 16
     - An asynchronous reset of a FIFO's running read side lets a corrupted
       flit through. ``rx_rst_n2`` falls 0.25 ns before a core edge at which
       all slices are read, slice 2's read pointer clears at once and its
       data multiplexer moves while the common read still fires.
       ``core_rst_n`` disturbs the TX read pointers ahead of parity
       generation in the same way.
     - serious
     - Data registers are never reset. The holding buffer is a shift
       register whose head register drives ``rxf_data``, so clearing its
       valid flags never changes the data in mid-cycle. T2 forces bad parity
       while the TX-side reset is asserted, and the minimum reset length
       includes those cycles (specification, section "Resets").
     - Slice and top testbenches, run ``test=reset_sweep`` with minimum
       resets at every cycle of a transfer between clocks. The scoreboard
       checks that no stale or torn word is delivered. A zero-delay
       simulation shows the mid-cycle race only in part.
   * - 17
     - Neither die can tell when the other has finished training. A die that
       leaves training on its own lock stops the markers that the far die
       still needs, and a die that waits for the far die's INIT waits
       forever, as does the far die.
     - serious
     - LOCKED markers are exchanged, and a die leaves training only when its
       receiver is aligned and every slice has seen LOCKED (specification,
       section "Alignment of the four slices", step 5).
     - Murphi message model. Top testbench, run ``test=retrain``, with a
       far-die model that leaves training by the same rule.
   * - 18
     - The output class of the slice's core-side pins was given 149 ps in the
       slice and 560 ps at the top, 730 ps with the uncertainty. On the
       common read loop of slice 3 (``rxf_valid``, about 210 um each way)
       that fails by 21 ps before any skew.
     - serious
     - The table was wrong, not the constraints. The slice's output delay of
       560 ps leaves the slice 128 ps after the uncertainty, and the slice
       closes against that. The table now says 128 ps.
     - Slice sign-off (``rxf_valid`` is the slice's worst path). Flat
       timing, boundary table, class ``rxf`` at SS and FF.
   * - 19
     - The input classes add to exactly 709 ps and keep nothing for the
       120 ps of core_clk spread. ``ctl_rx_offset`` to slice 3 with its
       launch clock 60 ps late fails flat by 60 ps.
     - moderate
     - No change. The budgets count from the mean arrival, and the top
       times each slice by its views, which carry the slice's real
       insertion, so the spread shows up in the top's own timing and is
       repaired there. Flat timing is the figure of record.
     - Flat timing, boundary table, every class at SS and FF, and the
       core_clk tree across the hierarchy (at most 120 ps).
   * - 20
     - core_clk skew and insertion have no split between the levels. A slice
       built with 70 ps of core_clk skew under a top tree with 60 ps could
       reach 130 ps across the hierarchy.
     - moderate
     - The limit is checked across the hierarchy on the flat layout, where
       every register of both levels counts, rather than split into two
       limits.
     - Flat timing, clock tree table of core_clk over all registers at SS
       and FF.
   * - 21
     - Hold across the boundary has no budget. ``txf_write`` at FF with the
       top's register clocked 100 ps after the slice's fails hold by about
       70 ps, and the slice's own constraints cannot show it.
     - moderate
     - The minimum input delay of 30 ps is the top's clock to output at FF.
       Hold across the boundary is repaired at the top against the slices'
       FF views, which now carry the slice's parasitics.
     - Top sign-off, hold at FF. Flat timing, boundary table, hold of every
       class at FF.
   * - 22
     - No transition is given at the slice's inputs. A slice closed with a
       sharp edge that receives a slow one is slower inside than its share.
     - moderate
     - The views are written from the final layout with its parasitics and
       carry setup tables over input transition, so the top pays for a slow
       edge at its own repair. On the earlier layout this difference had
       been 112 ps on ``txf_data``, because the views had no wires.
     - Flat timing, boundary table: top view and flat within 10 ps for
       ``txf``, ``rxf`` and ``ctl``.
   * - 23
     - The plan compares flat timing with the views but gives no tolerance,
       and the views exist for the functional mode only, so the scan paths
       into and out of the slices are not timed at the top in shift mode.
     - moderate
     - A class that differs by more than 10 ps is marked and explained in
       the run record. Shift-mode views are not written: the sign-off
       command takes one Liberty view a corner for a macro. The scan paths
       across the boundary are checked by the flush of every chain in the
       final netlists.
     - Flat timing, boundary table. Scan flush of all 64 top chains.
       Shift-mode timing across the boundary is a listed gap.
   * - 24
     - West and east pins could fall beside a slice, where M4 and M6 are
       blocked, and a pin placer would put ``rx_rst_n3`` there.
     - moderate
     - No change. The pin script places the west and east pins only in the
       band, from its bottom edge upward, found from the slice's outline.
     - CI floorplan check and the top's routing check.
   * - 25
     - The slices stand 36 nm off the site grid in x and off the row grid in
       y, which a FinFET deck could flag on the merged layout.
     - minor
     - No change. The offset keeps the slices' tracks on the top's and their
       edges off the row rails. The design rules are checked on the merged
       GDS.
     - Top sign-off, checks ``drc`` and ``lvs`` on the merged GDS.
   * - 26
     - Three figures of the derivation were off: the pin pitch a layer, the
       utilization of the 12,377 um2 and the band's height.
     - minor
     - Corrected to 175 nm, 71.9% and 71.244 um.
     - CI floorplan check.
   * - 27
     - The tags repeat every 256 words, and a lag of 252 words reads as a
       4-word lead. Four readings that each round a cycle down can sum to
       22 cycles, an offset of 3, so the slices would be paired 256 slots
       apart, which the active markers every 256 slots never show. The
       stated bound of 252 words was one word too loose.
     - serious
     - The far die's PHY and channel must keep its slices within 251 words.
     - Plan, Alignment of the four slices. Bench run ``offsets_wrap`` at 13
       and 16 words.
   * - 28
     - A far core reset between two measuring windows restarts the far tag
       sequence. With a slice 18 words late, the early slice's first words
       after the reset pair with the late slice's last word before it, both
       read 0000, and the slice is given an offset of 2 while it is 16
       words out.
     - serious
     - Each measuring window must open 20 to 25 core cycles after the one
       before, else the training restarts. A far reset leaves a gap of more
       than one interval, since the first marker after it comes 16 words
       after its release.
     - Bench run ``far_reset_late`` at 13 and 18 words, seeds 1 to 8.
       Far resets of 40 ns inside the windows restart the training. A 9 ns
       reset 3 ns after a window brought the link up 16 words out at 18
       words on seeds 2, 6 and 7 until the fix of row 32. Rows 33 and 34
       remain open.
   * - 29
     - A lag of 4.0 words is accepted with an offset of 3 when the four
       readings sum to 22 cycles, so the rule that a lag above 3 words
       restarts the training did not hold.
     - minor
     - The plan states the rule as measured: up to 3 words accepted, 4.8
       words or more restarted, either outcome in between.
     - Bench run ``offsets`` at 2.5, 3.2, 3.5, 4.7 and 5 words.
   * - 30
     - The plan did not say which slices' tags are compared. Compared over
       fixed 16-word windows of the receiver, a true lag of 2 words would
       mix two intervals in one window and restart the training for
       nothing.
     - minor
     - The tags compared are those of the words seen in one measuring
       window, which opens at the first marker-follow word and lasts at
       most 12 core cycles.
     - Bench runs ``offsets`` and ``workload``.
   * - 31
     - The plan did not say what bound holds with a far die that sends no
       tags, which state names the tag rule uses, which word follows the
       fourth LOCKED word of the exchange, and whether tag words count in
       ``CNT_PARITY``.
     - minor
     - With no tags the bound is 11 words. The states are the link states
       1 to 4 of ``STATUS``, the fourth LOCKED word is followed by the INIT
       flit, and a tag word counts only where a TRAIN word would.
     - Bench runs ``registers`` and ``retrain``.
   * - 32
     - A 9 ns far core reset 3 ns after a measuring window, with a far slice
       18 words late: the late slice's last word from before the reset
       opens a window alone 25.4 cycles after the last complete one, which
       times out, and the early slices' first window after the reset opens
       21.2 cycles later. Both spacings pass, and the link came up with the
       slice 16 words out on seeds 2, 6 and 7.
     - serious
     - A window that times out once a window has closed with all four
       slices restarts the training (plan, Alignment of the four slices,
       step 3).
     - Bench run ``far_reset_late`` at 13 and 18 words, seeds 1 to 8.
   * - 33
     - A far reset whose first new word reaches the heads inside the late
       slice's lone window (a far restart of 14 to 23 ns from its last
       marker-follow word to its next) completes that window, so the
       timeout never fires. At 18 words the windows then read tags K and
       K-1, K and 0, 0 and 0, 0 and 0, which pass where the early tag and
       the late tag agree, and the link comes up with the late slice 16
       words out.
     - serious
     - Open. Checking the tags of every common read of marker-follow words
       in ALIGN and EXCHANGE as well, and leaving the training only after
       four equal reads in a row, would close it.
     - Reasoned only.
   * - 34
     - The same with the reset before the first complete window, at a lag
       of 21 words: the late slice's word and the early slices' first word
       after the reset close the first window, and the following spacings
       pass. Where the late tag reads 0 the link comes up 16 words out.
     - serious
     - Open, with the same fix as row 33.
     - Reasoned only.
   * - 35
     - A window that times out before any window has closed with all four
       slices still starts the spacing count. Where the late slice's word
       opens such a window and the early slices' next word follows 22.6
       cycles less the lag later, a lag above about 1.8 words restarts the
       training for nothing.
     - minor
     - Open. Measuring the spacing only between windows that closed with
       all four slices would avoid it. The trainings are repeated, never
       wrong.
     - Reasoned only. Bench run ``offsets`` comes up at 2.5 to 3.5 words.
   * - 36
     - The plan said that windows complete within about 7 cycles, where a
       lag of 4.8 words with a cycle of jitter at each end takes 8.8, and
       did not define a completed window.
     - minor
     - Within 9 cycles, and "closed with all four slices".
     - Plan text.
   * - 37
     - With the port enabled first, the far INIT reached the port during the
       exchange, before its fourth LOCKED word. The port then sent IDLE in
       its first flit slot and no INIT, and no restart bit either. A far
       die built to the specification read IDLE before INIT as a loss of
       alignment and trained, and two such ports swapped roles at every
       training.
     - serious
     - The first flit slot of the active state always carries an INIT, and
       INITs repeat until the far INIT has come. A NAK waits for the first
       IDLE or DATA flit.
     - Bench run ``init_after_exchange``.
   * - 38
     - A far die that started training again as the port sent its fourth
       LOCKED word let the port go active on a latched far-locked flag, set
       its slot count to 1 and return to training at once, so that the far
       die saw a 15-word interval and a restarted tag sequence.
     - minor
     - The exchange counts only LOCKED words sent while all four slices
       report far locked, and goes active only if they still do.
     - Bench run ``exchange_far_retrain``.
   * - 39
     - ``tx_rst_n`` cleared ``txf_ready`` and ``txf_room`` between two edges.
       Registers of the flit layer spread over the band sampled the common
       write at one edge and could disagree, so the header and three
       columns loaded a new flit while one column kept its old quarter. The
       torn flit went into the retry buffer with good parity and was
       delivered by the replay after the retraining. ``sts_tx_active`` and
       ``sts_rx_active`` reached the multi-bit link state in the same way.
     - serious
     - The active flags are the side resets registered in core_clk, and the
       room and valid flags clear at the edge after them, so the flit layer
       sees every slice output change only at an edge.
     - Bench run ``tx_reset_race``, which models the registers' disagreement
       wherever the common write changes within a cycle.
   * - 40
     - The same holds for an RX reset. A common read decided from
       ``rxf_more`` just before the reset took the slice's head after the
       clear had dropped the word behind it, so a stale quarter went with
       three new ones and was accepted.
     - serious
     - The flit layer drops a flit whose registered read falls in a cycle
       in which any ``sts_rx_active`` is 0.
     - Reasoned only. The bench's RX resets run in zero delay, where the
       read and the clear cannot race.
   * - 41
     - The drop of row 40 covers the head loaded at the edge at which the
       RX reset arrives only where the reset reaches ``sts_rx_active`` no
       later than the elastic buffer's read pointer plus its clear-to-output
       and decode delay. A reset tree skewed further the other way could
       let one stale flit through.
     - minor
     - Open. Timing the reset tree's skew inside the slice, or clearing the
       elastic buffer's read side at the edge as well, would close it.
     - Reasoned only.
