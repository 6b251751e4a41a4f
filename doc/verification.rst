hackberry-d2d verification
==========================

The top-level testbench (``hackberry_d2d_tb``) connects ``hackberry_d2d``
to a model of the far die through a model of the receive channel, drives
both fabric interfaces and the register port, and checks every payload in
both directions. It was written from the specification (doc/plan.rst) and
the interface description (doc/interface.rst), not from the RTL. Each run is
selected by a plusarg, prints its figures as ``FIGURE name value`` lines and
ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first failed check.

Testbench
---------

================================  ===============================================
file                              contents
================================  ===============================================
``tb/d2d_tb_pkg.sv``              lane code (scrambler, parity, DBI, marker
                                  words), flit header and the payload of each
                                  serial number
``tb/d2d_far_die.sv``             far die: lane encoder and decoder per slice,
                                  alignment, LOCKED and INIT exchange,
                                  go-back-N sender and receiver, error injection
``tb/d2d_channel.sv``             receive channel: lane skew, one-UI drift,
                                  launch time after the falling edge of each
                                  rx_clk
``tb/hackberry_d2d_tb.sv``        clocks, resets, fabric source and sink,
                                  register driver, scoreboard and the runs
``tb/hackberry_d2d_offsets.svh``  the slice offset runs, included by the bench
``tb/d2d_directed.svh``           the ``directed`` run and the DBI rule check,
                                  included by the bench
``tb/d2d_symmetry.svh``           the symmetry cases, included by the bench
``tb/d2d_exchange.svh``           the checks of the exchange and of the transmit
                                  slot count, and the ``init_after_exchange``
                                  and ``exchange_far_retrain`` runs, included by
                                  the bench
``tb/d2d_tx_race.svh``            the ``tx_reset_race`` run, included by the
                                  bench
``tb/hackberry_d2d_probe.sv``     probe bound into the bench, which reads the
                                  flit layer's state and the retry buffer writes
                                  and forces the split write of
                                  ``tx_reset_race``
``tb/top_tb.f``                   testbench file list, read after
                                  ``rtl/top.f``
================================  ===============================================

The clock and SRAM models in ``tb/models/`` are compiled with it. The bench
instantiates the design once as ``dut`` with its default parameters. The
bench files refer to no signal inside it, because the sign-off runs build
them alone (``design.json``) and run them on the netlists as well. The probe
is listed in ``tb/top_tb.f`` only, so that ``make bench`` has it, and the
runs ``init_after_exchange``, ``exchange_far_retrain`` and
``tx_reset_race`` stop with a failed check in a build without it. In the
other runs it adds its checks (see Exchange checks).

Clocks and resets
~~~~~~~~~~~~~~~~~

core_clk runs at ``+period_ns`` (0.709 ns by default) and can be held low by
a run. The four tx_clk and four rx_clk run at 1.0 ns with independent random
phases, except in ``directed`` and ``symmetry``, where every slice gets the
same phases. Every
run starts
with all resets low together for 9 ns, the minimum length, and the far die
disabled.

A run can pause any rx_clk to move its phase. A phase move pauses every
rx_clk for a random fraction of a cycle, and pauses the slices that would then
lead the latest one by a word or more for whole cycles as well. The far die's
four slices therefore stay less than one word apart over any number of moves.
Fractional pauses alone add up from move to move, and after about ten moves
the skew between slices can exceed the three words that the slice offsets
cover, so that the near die never leaves training.

Far die
~~~~~~~

The far die samples each slice's ``tx_lane_*`` on the falling edge of its
tx_clk and decodes the word. A word with at least 24 of 37 lanes on a marker
pattern is a marker, which reseeds the descramblers and flags the next word.
A word equal to the lane PRBS (with the parity lane inverted) is a training
word, and any other word is
descrambled and checked for parity in every UI. It aligns its four slices on
the marker-follow flags, taking only marker-follow words that arrived within
8 ns of each other as one marker's, checks that they agree at every common
read, and
runs the link protocol of the specification: training markers every 16
words, LOCKED once aligned, four more LOCKED once every slice has seen
LOCKED, then INIT in every flit slot until the near die's INIT arrives, and a
MARKER every 256 slots. Its sender and receiver follow the table of the
specification, with one NAK per gap, duplicates discarded, later INITs of a
training ignored, replay on NAK or on a timer of 300 ns, and the restart
rules of INIT. An IDLE or DATA flit before the first INIT of a training is a
loss of alignment, after which the far die trains again. A MARKER less than
256 slots after the previous marker makes an active far die retrain, as the
specification requires of both sides.

A disabled far die sends training words only. With ``disabled_markers`` set
it sends a MARKER every 16th word and no tags, as the interface description
has a disabled port do, and its slot count runs on into the training once it
is enabled. The far die also notes every word that it decodes at slice 0,
for the checks at the pins.

A far core reset clears its sequence state, sends training words without
markers for the length of the reset and then trains with ``restart`` set.
Its word schedule then starts as the port's slot count does after a core
reset (Alignment of the four slices, tag bits), so the first word is the tag
word of interval 0 and the first marker is the 16th word after the release.
The far die starts the same way when it is first enabled. Words that a late
slice holds beyond the other slices stand for its lag in the PHY and the
channel and are still sent after the reset, so a slice keeps its lag across
a far reset of any length.

Every DATA word that decodes with good parity is also checked against the DBI
rule. In each UI a byte group with its DBI bit set may carry at most three
ones on its eight lanes, and any other at most four. The far die can also send
the next marker of one slice one word late, after the word that follows it
on the other slices.

Channel
~~~~~~~

Each of the 148 receive lanes has its own delay in UI. A lane's word is
taken from the last five transmitted words, so delays up to 64 UI can be
set. A drift request moves one lane by one UI at the next marker, placed so
that the marker itself arrives whole at the new position. Each slice's word
changes 50 ps to 400 ps after the falling edge of its rx_clk (a random value
per slice, drawn again at every phase change). Single-bit errors are
injected by the far die's encoder on a chosen slice, lane and UI of the next
DATA flit, marker or INIT, and by its decoder on the next DATA flit from the
near die. Any bits of a lane can be inverted in every marker that passes the
channel, which gives a lane a wrong pattern or the other marker pattern, and
the next marker word of every lane of a slice can be replaced by a given
value.

Scoreboard
~~~~~~~~~~

Payloads carry a serial number in bits [31:0] and a value derived from it in
the rest, so every delivered payload is checked bit for bit. Each direction
keeps the serials in the order they were accepted (``fab_tx`` toward the far
die, the far die's new DATA flits toward the near die). A delivery must be
the oldest expected serial. A core reset of either die marks the expected
serials of that moment as lossable, including a far die flit sent in the
same instant that the scoreboard has not yet taken. They may be skipped but never delivered
out of order, and those that remain when the far die accepts the near die's
restarting INIT are dropped, so that a stale delivery later fails. At the end
of every run the sources stop and every serial that is not lossable must
arrive. After a far core reset, ``CNT_LOST`` must be at least the number of
payloads lost toward the far die, and at most that number plus the payloads
the far die delivered in the 100 ns before the reset, whose acknowledgments
may not have arrived.

The bench also checks, at every core_clk edge, that ``fab_tx_ready``,
``fab_rx_valid`` and ``reg_ack`` are 0 while ``core_rst_n`` is low and known
outside reset, and that an offered ``fab_rx`` payload stays until it is
taken.

Exchange checks
~~~~~~~~~~~~~~~

In every run the bench reads the near die's words at slice 0 as the far die
decodes them. A flit that follows a LOCKED word ends the exchange and must be
an INIT, and no INIT may carry the nak bit. Where the probe is built in, the
bench also checks the following at every core_clk edge:

- The port goes from EXCHANGE to ACTIVE only where all four
  ``sts_rx_far_locked`` are 1 in the cycle in which it loads its fourth
  LOCKED word.
- The INIT after that word carries seq = ``next_seq``, ack = ``expected``
  and restart equal to the restart flag, as the probe reads them when the
  port goes active. A port that goes active and sends no flit after its
  LOCKED word fails as well.
- Every write to the retry buffer writes all eight SRAMs at the address of
  the flit's seq, with a DATA header and a payload that is one fabric
  payload whole.

In ``init_after_exchange`` and ``exchange_far_retrain`` the bench also keeps
the transmitter's slot count, from the first marker after a core reset. In
training a marker must fill slot 15 of every 16, and slot 0 of every 16
must carry the tag of interval (slot / 16) mod 16 once the port is enabled.
In the active state a MARKER fills every 256th slot. The count is set to 1
only at the INIT that follows the fourth LOCKED word, and runs on through
every training.

Register driver
~~~~~~~~~~~~~~~

An access sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises
``reg_req`` two core cycles and a random fraction of a nanosecond later,
waits for ``reg_ack`` (40 ns at most), lowers ``reg_req`` and waits for
``reg_ack`` to fall.

Figures
~~~~~~~

``flits_per_kslot`` counts ``fab_rx`` transfers per 1,000 ns of rx_clk
(one flit slot a cycle at 32 lanes). ``rx_latency_ps`` runs from the time
the last quarter of a flit is complete at its slice pins (the latest lane of
the latest slice) to the core_clk edge at which ``fab_rx_valid`` shows it.
Only flits sent once and found at an empty output (``fab_rx_valid`` low in
the cycle before) are measured, so that queueing behind a stall is not
counted. The programmed deskew delay cannot be seen from the pins. The runs
that measure latency keep every lane within one word of skew, so that the
deskew delay within a slice is 0.

Runs
----

Every run takes ``+test=NAME`` and an optional ``+seed=N``.

==============================  ==========================================================
plusargs                        what it does
==============================  ==========================================================
``+test=workload``              Sustained traffic both ways at full rate with random
                                ``fab_rx_ready`` stalls of one to four cycles (5% chance
                                after at least 12 ready cycles). Prints
                                ``flits_per_kslot`` (at least 990) and ``rx_latency_ps``
                                (at most 11,000) over 3,000 ns, then checks that no
                                counter and no ``EVENTS`` bit moved.
``+test=retrain``               20 software retrainings under traffic, each with new
                                rx_clk phases and launch times and no drift. The worst
                                latency after each is printed with the rx_clk phases
                                and launch times drawn for it, and
                                ``rx_latency_spread_ps`` (at most 709, or
                                ``+spread_limit_ps=N``) is printed. ``CNT_RETRAIN``
                                must read 20, and the four slices of every measured
                                flit must arrive less than 3.0 ns apart. The run ends
                                with the ``offsets_wrap`` case at 13 words, so that
                                the sign-off command's runs reach the tag check.
``+test=errors``                Single-bit errors on data, DBI and parity lanes of every
                                slice, each counted once by ``CNT_PARITY``, NAKed once and
                                replayed once. Two and six back-to-back errors take one
                                NAK each, and the rate after recovery is printed as
                                ``recovered_flits_per_kslot``. Errors toward the far die
                                each cause one replay (``CNT_REPLAY``). A NAK lost to an
                                error is covered by the replay timer.
``+test=drift``                 Two trainings with lanes at slip 15 and deskew 3, slip 0
                                and deskew 0, slip 15 and deskew 0 and slip 0 and deskew
                                1, each drifting one UI both ways, with no retraining and
                                at most one parity error per drift. A lane moved two UI
                                from its trained slip must retrain and set its ``EVENTS``
                                bit.
``+test=resets``                Each reset alone (``core_rst_n``, ``tx_rst_n``,
                                ``rx_rst_n0..3``) at a random time in traffic, 9 ns to
                                15 ns long, with a register write waiting at the port and
                                ``fab_tx_valid`` held high across it.
``+test=reset_sweep``           Each reset alone and all together at the minimum length
                                of 9 ns, started at successive cycles after a
                                ``fab_tx`` transfer (core and tx resets) or an rx_clk
                                edge (rx resets).
``+test=registers``             Reset values, unused addresses, the width of
                                ``REPLAY_TIMEOUT``, retrain while training in each
                                training state that a read can catch, counter reads while
                                the counter counts (the reads must add up to the 50
                                injected errors), ``EVENTS`` write-1-to-clear, and
                                clearing link enable in traffic.
``+test=stall``                 A 300-cycle ``fab_rx_ready`` stall (flits dropped with the
                                receive buffer full, NAKed, replayed, none lost), a far
                                die whose buffer stays full for 200 ns, and core_clk
                                slowed to 1.3 ns for 400 ns, after which every slice must
                                show an underrun and an overrun in ``EVENTS`` and the
                                link must retrain and lose no payload.
``+test=far_restart``           Far core resets of 700 ns (the near die loses markers
                                for more than 512 words) and of 40 ns, each checked
                                against ``CNT_LOST``. Then a training with the slices
                                equal, in which a 40 ns far core reset falls after
                                the first measuring window of the OFFSET state. The
                                next window opens late, so the training must restart
                                (``CNT_RETRAIN`` at least 2 with the retrain write)
                                and the link must come up and lose nothing that
                                ``CNT_LOST`` does not count. The reset follows by
                                20 ns the first ``STATUS`` read of OFFSET, which
                                places it between the first and the fourth window
                                (5 to 35 ns served on seed 1).
``+test=protocol``              Cases from the protocol model: a NAK outside the window,
                                a far replay of flits already taken, acknowledgments held
                                back until the replay timer fires, the far die retraining
                                on its own, and a lost INIT.
``+test=lanes``                 Two trainings with every lane of every slice at a random
                                delay of 1 to 45 UI, each followed by a drift of every
                                lane by one UI at the same marker and back, with no
                                retraining and no ``EVENTS`` bit. Then one lane in each
                                slice moves two UI from its trained slip, and every slice
                                must report its loss of alignment.
``+test=offsets``               One far slice made late by 2.5, 3.2 and 3.5 words, where
                                the link must come up and stay up without another
                                training, and by 4.7 and 5 words, where it must keep
                                restarting its training (at least three trainings in
                                4 us, ``STATUS`` never past OFFSET, far die never
                                active). The lag is measured where each slot finishes
                                at the lane pins, with all launch times at 200 ps, and
                                the rx_clk pauses are set from it. A lag within half a
                                word of 4 fails as having no verdict, because the
                                offsets are summed over four marker intervals that can
                                each be a core cycle off. After each case the slices
                                are made equal again and the link must come back.
                                ``+late_words=W`` runs one case, ``+late_slice=K``
                                (3 by default) picks the late slice.
``+test=offsets_wrap``          The same at 13 and 16 words, where the training must
                                restart. Only the tags of the marker-follow words tell
                                these lags from a lead of 3 words and from none.
``+test=far_reset_late``        One far slice made 13 and then 18 words late, placed
                                at the pins as in ``offsets_wrap``, and three far core
                                resets in the measuring windows of OFFSET in each
                                case. A reset follows the first marker-follow word of
                                the three early slices that reaches the pins after
                                ``STATUS`` reads OFFSET. That word belongs to one of
                                the first three windows, so the window that the reset
                                takes away is at most the fourth. The first reset
                                (40 ns) is taken in the first OFFSET state, and the
                                second (40 ns) and third (9 ns, 3 ns after the word)
                                each in the first one whose word carries tag number
                                15. For those two, every window before the reset and
                                the first two after it carry equal tags in all four
                                slices, and only the window spacing check can restart
                                the training. After each reset the training must
                                restart (``STATUS`` back to TRAIN within 400 ns,
                                ``CNT_RETRAIN`` at least 1), and neither ``STATUS``
                                nor the far die may pass OFFSET. The slices are then
                                made equal, and the link must come up, carry traffic
                                both ways, lose nothing that ``CNT_LOST`` does not
                                count, and stay active for 500 ns with
                                ``CNT_RETRAIN`` and ``CNT_PARITY`` at 0. The run
                                prints the time of each reset and the windows
                                replayed from the marker-follow words at the pins,
                                which the near die sees one receive latency later.
                                ``+late_words=W``, ``+late_slice=K``,
                                ``+far_reset_ns=N`` (40), ``+short_reset_ns=N`` (9)
                                and ``+short_delay_ns=N`` (3) change the case.
``+test=directed``              With the port disabled, so that both dies keep sending
                                a training marker every 16 words: every lane of slices 0
                                and 1 trained at slip 0 and of slices 2 and 3 at slip 15,
                                at deskew 0 to 2, all moved one UI early, back, late and
                                back with no loss of alignment (slips -1 and 16 reached).
                                LOCKED markers with MARKER on lanes 0 to 19, then 12 to
                                31, must clear the far-locked bits of ``STATUS``. One
                                marker bit wrong on each lane in turn must be a loss of
                                alignment in every slice, which must lock again once the
                                pattern is right. 440 ns without a marker must leave
                                ``EVENTS`` clear and 600 ns must set all four loss bits.
                                After a core reset every counter reads 0. Then, with the
                                link active and traffic both ways, even lanes at deskew 2
                                and odd lanes at deskew 3, then the other way round: no
                                parity error in 300 ns, none when every lane drifts one
                                UI late, at most one flit when they drift back. Last, one slice's marker a word
                                late must make the link retrain once (``CNT_RETRAIN``
                                1) and lose no payload. The run ends with the symmetry
                                cases below.
``+test=symmetry``              The symmetry cases alone. With the port disabled, every
                                lane of every slice at the
                                same delay and every slice at the same clock phases and
                                launch time, so that the four slices' bits of
                                ``STATUS`` and ``EVENTS`` must always agree. A core reset
                                at each of the 16 slips, released at each of the 16
                                words of a marker interval, after which ``STATUS`` is
                                read until all four slices are locked (300 ns at most).
                                Six more in which every lane moves one UI between its
                                candidate and its confirming marker, and sixteen at slip
                                8 in which one marker word carries a marker pattern one
                                UI early (at slip 7), with the release time swept so
                                that one of them reaches the lanes in the word in which
                                the search changes halves. Seventeen pauses of
                                core_clk of 6 ns, 48 words apart, each of which must set
                                the overrun bit of every slice. Last, the rx resets are
                                released with core_clk stopped until the lanes have
                                locked, and ``STATUS`` is read zero to three cycles
                                after core_clk starts again.
``+test=init_after_exchange``   Both dies from reset, the far die's schedule starting 0 to
                                16 ns after the port's in eight steps. The port is enabled
                                at once and trains on the markers of the disabled far die
                                (``disabled_markers``) up to EXCHANGE, and the far die is
                                enabled 5 to 30 ns later, about 200 ns after the port. It
                                aligns at once, sees the port's LOCKED words and sends its
                                own four and its INIT, which the port can take before its
                                own fourth LOCKED word. ``far_init_first`` counts the
                                exchanges in which it did, and must be at least 1. Every
                                exchange must bring the link up without another training
                                (``CNT_RETRAIN`` 0, no loss of alignment in the far die)
                                and carry traffic both ways, and the exchange and slot
                                count checks must hold. ``+steps=N`` sets the number of
                                steps.
``+test=exchange_far_retrain``  28 software retrainings in traffic. In each, the far die
                                trains again while the port counts its LOCKED words with
                                every slice far locked, ahead of the port's fourth LOCKED
                                word by a lead swept from 4 ns in steps of one core cycle.
                                ``far_retrain_cases`` counts the fourth LOCKED words
                                loaded after the far-locked bits fell and before the far
                                MARKER's marker-follow word was read, and must not be 0.
                                The port must go active only with all four slices far
                                locked, the slot count check must hold throughout, and the
                                link must come back each time. ``+lead_low=NS`` and
                                ``+steps=N`` change the sweep.
``+test=tx_reset_race``         Twelve ``tx_rst_n`` pulses of 9 to 12 ns in full traffic,
                                each falling at 0.3, 0.5 or 0.75 of a core cycle in which
                                the common write decision (``write_next`` of
                                ``d2d_flit_tx``) is 1, three for each column. Where the
                                decision changes with the fall, the probe lets that
                                column's copy of the write take the new value at the next
                                edge and every other register the old one
                                (``split_writes``). Every retry buffer write must hold one
                                payload whole, and every payload must arrive once and
                                whole after the retraining and the replays.
==============================  ==========================================================

Review findings
---------------

==========  =================================================================
finding     runs
==========  =================================================================
1           ``errors`` (every lane kind in slice 0, where the header is)
2           ``errors`` (back-to-back errors, rate after recovery), ``protocol``
3           ``drift``
4, 16       ``resets``, ``reset_sweep``
6           ``workload`` (stalls of up to four cycles), ``stall``
8           ``workload`` (``flits_per_kslot``)
12          ``retrain``
14          every run, with random rx_clk phases (a zero-delay simulation
            cannot show the late pointer path itself)
15          ``workload`` (``EVENTS`` underrun bits stay 0)
17          ``retrain``, ``protocol``
28          ``far_reset_late``, ``far_restart``
==========  =================================================================

Running
-------

The bench needs no parameter override, DPI or file output. With the RTL
files of ``rtl/top.f`` and the bench files of ``tb/top_tb.f``, Verilator
builds it with ``--binary --timing`` (``--timescale 1ns/1ps`` only silences
a warning, because the bench sets its own time unit), and each run takes
``+test=NAME`` and ``+period_ns=0.709``. ``make bench`` and
its twin for the project's simulator (tools/sim.mk) build and run all of them but
``symmetry``, whose cases end ``directed``, eighteen in all. The sign-off
command allows twelve runs and runs every one but ``offsets``,
``offsets_wrap`` and ``far_reset_late``, so ``retrain`` ends with a 13-word
case of ``offsets_wrap``. In Verilator the fourteen sign-off and offset runs
take about 40 s together on one thread, at about 3 us of simulated time per
second (``directed`` takes 14 us and 3.5 s), and ``far_reset_late`` adds
about 3 s. ``init_after_exchange`` (5 us), ``exchange_far_retrain`` (15 us)
and ``tx_reset_race`` (7 us) add about 13 s. Every run has a watchdog in simulated time (40 us for
``retrain`` and ``exchange_far_retrain``, 30 us for ``offsets``,
``offsets_wrap``, ``far_reset_late`` and ``directed``, 20 us for
``reset_sweep``, ``init_after_exchange`` and ``tx_reset_race``, 12 us for
the others).
``make bench-far-reset`` runs ``far_reset_late`` with seeds 1 to 8, four at
a time, prints one verdict line a seed and fails unless all eight end with
``BENCH PASS`` and exit 0 within 300 s.

Verilator starts every register at 0, which hides a register that reaches the
lanes before it is written. ``make bench-four-state`` therefore runs
``workload`` from X in the four-state simulator and fails unless the bench
ends with ``BENCH PASS``. CI runs it with the function checks.

Results
-------

The table gives the results with seed 1 and a 0.709 ns core clock, in
Verilator, on the RTL of commit 3fc11d8 (the window timeout of the offset
measurement) with the far die that sends its first
marker as the 16th word after its reset. On that RTL every run passed on
seed 1, and ``far_reset_late`` (``make bench-far-reset``), ``far_restart``,
``offsets`` and ``offsets_wrap`` passed on seeds 1 to 8. Before commit
3fc11d8 ``far_reset_late`` failed on seeds 2, 6 and 7 (see below). The other
runs were last run on seeds 2 to 8 with the earlier far die, which sent its
first marker at once, and passed.
Over those seeds ``rx_latency_spread_ps`` lay between 294 and 487. On the
RTL before the training tags, seeds 1 to 12 of ``far_restart`` and
``reset_sweep`` passed as well.

===================  ===========================================================
run                  result   figures
===================  ===========================================================
``workload``         pass     ``flits_per_kslot`` 996, ``rx_latency_ps`` 8,516
``retrain``          pass     ``rx_latency_spread_ps`` 278
``errors``           pass     ``recovered_flits_per_kslot`` 996
``drift``            pass
``resets``           pass
``reset_sweep``      pass
``registers``        pass
``stall``            pass
``far_restart``      pass     ``CNT_LOST`` 64 for 60 payloads lost, twice;
                              ``CNT_RETRAIN`` 2 after a reset between windows
``protocol``         pass     ``rate_after_held_acks_per_kslot`` 996
``lanes``            pass     seeds 1 to 6
``offsets``          pass     29 and 30 trainings in 4 us at 4.7 and 5 words
``offsets_wrap``     pass     35 trainings in 4 us at 13 and at 16 words
``far_reset_late``   pass     six resets, each restarting the training;
                              seeds 1 to 8
``directed``         pass     seeds 1 to 8
``symmetry``         pass     seeds 1 to 8
===================  ===========================================================

Flit layer runs
~~~~~~~~~~~~~~~

The runs ``init_after_exchange``, ``exchange_far_retrain`` and
``tx_reset_race`` were run on seeds 1 to 4 on the RTL of commit f0bbf9b and
on that of commit e9cc8df. The later RTL sends an INIT in the first flit slot
of every active period, counts the LOCKED words of the exchange only while
every slice is far locked, and lets the slices' ready, room and active flags
change only at core_clk edges. On it ``make bench`` passed all eighteen runs
on seed 1 in 71 s, with ``flits_per_kslot`` 996, ``rx_latency_ps`` 8,516 and
``rx_latency_spread_ps`` 315, and ``make bench-four-state`` passed.

=========================  =====================================  ===========================
run                        f0bbf9b, first failed check            e9cc8df
=========================  =====================================  ===========================
``init_after_exchange``    a flit of type 0 after the LOCKED      pass, the far INIT first in
                           word that ends the exchange, where     6 or 7 of 8 exchanges
                           the INIT goes (far INIT first in 7
                           or 8 of 8 exchanges)
``exchange_far_retrain``   port went active with slices far       pass, 2 to 4 of 28 far
                           locked 1001 (1110, 1101, 0010 on       restarts between the fall of
                           seeds 2 to 4) at its fourth LOCKED     the far-locked bits and the
                           word                                   far MARKER
``tx_reset_race``          retry entry 36 (seq 36) holds a torn   pass, the write decision
                           payload, then a corrupted payload      never changed inside the
                           delivered to the far die (decision     cycle
                           split in 12 of 12 resets)
=========================  =====================================  ===========================

On f0bbf9b ``exchange_far_retrain`` also shows the pins of the case. On seed
1 the port went active at 9,965 ns with no slice far locked, and its fourth
LOCKED word was followed by a TRAIN word where tag 1 of interval 8 was due,
and by a MARKER at slot 142 of the running count. The same run hit the first
fault as well, a DATA flit after the LOCKED word, where the far die had gone
active first after its own restart. The fifteen earlier runs pass on both RTLs
with the new checks.

Four-state run
~~~~~~~~~~~~~~

On the RTL of the first complete top level (before commit 40d0817) the link
never left the INIT exchange in a four-state run from X. The far die was
aligned and had seen 29 markers in every slice, but it received no INIT flit,
and ``STATUS`` read 0x10f5 after 4 us. The unknown values came from the two
skid entries of each transmit column (``g_entry[i].value`` in
``d2d_tx_column``). They are not reset and are written only when a fabric
flit moves, so they stay X until the first flit. The column's word register
took the selected entry as payload for every flit, IDLE and INIT included,
and from there the X reached the FIFOs, the scrambled lanes, the DBI bits and
parity. The encoder's kind, its scrambler state and the flit header were
known at every sample from 20 ns to 3.5 us. In hardware the entries hold some
value, and the same RTL started from random register values (two seeds)
passed ``workload``, but there its IDLE and INIT flits carry whatever the
entries hold.

The frozen RTL already carries the fix. Each column takes a payload flag with
its word (``payload_valid``, reset to 0) and masks the word unless it holds a
new or replayed flit, so IDLE and INIT payloads are zero. The skid entries
still start as X, but no unknown bit reaches a slice. No RTL change was
needed. The table counts the unknown bits in ``workload`` with seed 1.

==================================  =======  ==============  ==========
signal                              time     before 40d0817  frozen RTL
==================================  =======  ==============  ==========
column 0 skid entry 0               20 ns    480 of 480      480 of 480
column 1 data to its slice          20 ns    512 of 512      0 of 512
column 1 data to its slice          1 us     512 of 512      0 of 512
slice 0 lanes (data, DBI, parity)   1 us     592 of 592      0 of 592
``workload`` verdict                         fail (0x10f5)   pass
==================================  =======  ==============  ==========

On the frozen RTL all eleven runs pass from X with seed 1, and ``workload``
gives ``flits_per_kslot`` 996 and ``rx_latency_ps`` 9,553. Other seeds were
not run from X.

Slice offsets
~~~~~~~~~~~~~

An earlier run made one far slice late by pausing its rx_clk and took the pause as the lag. At pauses of
3.2 to 3.5 ns seeds 2, 3 and 6 did not bring the link up, and at 5 ns seeds 2
and 6 did. A pause moves a slice only from where it stood, and the far die's
slices stand up to about a word apart, because each slice starts on its own
rx_clk with its own phase and launch time. Measured at the lane pins, launch
time included, pauses of 3.2 and 3.5 ns gave lags of 2.84 to 4.04 ns over
seeds 1 to 8, and a pause of 5 ns gave 4.64 to 5.54 ns. With the same pauses
after bring-up, every seed came up at 3.2 and 3.5 ns and none at 5 ns, so the
recorded outcomes were not reproduced. A debug build that prints the flit
layer's measurement showed it right in every run. With the lag placed at the
pins, its sum over four marker
intervals came within two core cycles of the lag (20 cycles at 3.5 words, 26
to 28 at 4.7 and 28 or 29 at 5, against 19.7, 26.5 and 28.2), and the
elastic buffer plays no part in it. The ``offsets`` run places the lag at the
pins and passes on seeds 1 to 8, and on seed 2 with slice 0 late. The RTL
was not changed.

Far reset in the measuring windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every 40 ns reset of ``far_reset_late`` restarted the training, at 13 and at
18 words on seeds 1 to 8. The windows replayed at the pins show how. At 13
words the early slices' first window after the reset opens alone, and the
late slice's next one opens 18.3 cycles later, below the 20 allowed. At 18
words the late slice's last marker-follow word from before the reset opens a
window alone 25.4 cycles after the last complete window, and the early
slices' first window after the reset opens 60.6 to 62.1 cycles after that.
With the window spacing check tied off in a copy of the RTL (``interval_fault``
held at 0), the run of commit fa60951, with two 40 ns resets in each case,
failed on all eight seeds. The reset at tag number 15 brought the link up with the
18-word slice on every seed and with the 13-word slice on seeds 1, 2 and 6,
each time as ``link reached state 5 past OFFSET``. A copy of the bench that
printed the link control's window registers (never committed, since the
sign-off design check fails a bench that reaches inside the design) showed
that every reset of the run fell after the first or the second complete
window of its OFFSET state.

The third reset of each case, 9 ns long and 3 ns after the word, fails at
18 words on seeds 2, 6 and 7. The link comes up with the late slice 16
words out and falls back to training about 55 ns later. The scoreboard
found no payload corrupted or lost, since a far die that restarts sends no
new DATA until a flit of the near die arrives. On seed 2 the pins show the following, and the near
die sees each window about 7 ns later.

::

   window at 10837.230 ns complete at 10839.230 ns, intervals 15 15 15 14, tags agree
   window opens at 10855.230 ns, 25.4 cycles after the last, after the reset
   window at 10855.230 ns timed out with slices 1000
   window opens at 10870.230 ns, 21.2 cycles after the last, after the reset
   window at 10870.230 ns timed out with slices 0111
   window opens at 10886.230 ns, 22.6 cycles after the last, after the reset
   window at 10886.230 ns complete at 10888.230 ns, intervals 2 2 2 1, tags agree
   window opens at 10902.230 ns, 22.6 cycles after the last, after the reset
   window at 10902.230 ns complete at 10904.230 ns, intervals 3 3 3 2, tags agree
   link states read after the reset: 2 3 4 5 1 2 1

In the link control (``d2d_link_ctrl``), in the OFFSET state, the second
complete window (intervals 15 and 14, tags 1111) ends at 10,847.0 ns. At
10,861.9 ns slice 3's word of interval 14 opens a window alone with
``interval_timer`` at 25, so ``interval_fault`` stays 0. The window times
out at 10,870.5 ns without adding to ``groups``. At 10,876.8 ns the early
slices' first word after the reset opens the next window with
``interval_timer`` at 21, and it times out as well. The windows of
10,893.2 and 10,908.8 ns pair intervals 2 and 3 with 1 and 2 (tags 0000),
``measured`` rises at 10,911.6 ns with ``measure_fault`` at 0, and
``ctl_rx_offset`` is set to 0x2a (2 words for slices 0 to 2). The state
goes to ALIGN at 10,946.4 ns, EXCHANGE at 10,974.8 ns and ACTIVE at
11,033.8 ns, and back to TRAIN at 11,088.4 ns. The gap that the reset leaves
is split by the late slice's lone window into two spacings that each pass
the check. A lone window 18 words after the last one is 25.4 cycles, which
the timer reads as 25 or 26. It read 25 on seeds 2, 3, 6 and 7, and on seed
3 the word that the reset followed was in the first window, so the fourth
window paired intervals 4 and 3, whose tags differ. The 40 ns resets leave
the second spacing far above 25 cycles.

The smallest fix found restarts the training when a measuring window times
out after the first complete one. With lags that the port accepts, every
window completes within about 7 cycles, while a far reset inside the
windows takes away the early slices' next word and leaves the late slice's
word of that interval alone. In ``d2d_link_ctrl`` the condition that sets
``tag_fault`` gains the term ``phase == MEASURE && !(&seen) && timer ==
MEASURE_WINDOW && groups != 2'd0``. A copy of the RTL with that term
passed ``far_reset_late`` on seeds 1 to 8 and the other fourteen runs on
seed 1. Commit 3fc11d8 made that change in the RTL (``window_lost``), and
the plan states it (design review, row 32). The table below is from the RTL
before it. On commit 3fc11d8 all eight seeds pass.

====  =======  ==========  ======================================================
seed  verdict  simulated   minimum reset at 18 words, before commit 3fc11d8
====  =======  ==========  ======================================================
1     pass     10,873 ns   lone window read 26 cycles, training restarted
2     fail     12,512 ns   read 25 cycles, link active with offsets 2, 2, 2, 0
3     pass     7,681 ns    read 25 cycles, tags differ in the fourth window
4     pass     10,840 ns   read 26 cycles, training restarted
5     pass     9,094 ns    read 26 cycles, training restarted
6     fail     9,862 ns    read 25 cycles, link active
7     fail     13,302 ns   read 25 cycles, link active
8     pass     11,341 ns   read 26 cycles, training restarted
====  =======  ==========  ======================================================

Misses
~~~~~~

Slice offsets past half a marker interval. Up to commit 1e29667 the
``offsets_wrap`` run failed on seeds 1 to 8. The offsets were taken from the
core cycles at which each slice shows a marker-follow word, and markers come
every 16 words, so a slice 13 words late looked 3 words early and was given
an offset of 3, and the link came up with that slice 16 words behind. It
fell back to training about 40 ns later, 12 or 13 times in 4 us, and no
payload was corrupted or lost. The training tags of the specification
(Alignment of the four slices) fixed it, and the run passes since
(runs/2026-12-25-marker-tags.rst).

Far reset in the measuring windows. Up to commit 3fc11d8
``far_reset_late`` failed on seeds 2, 6 and 7: a 9 ns far reset 3 ns after a
window brought the link up with a slice 18 words late and 16 words out,
because the late slice's lone window split the gap of the reset into two
spacings that the window spacing check accepts (Far reset in the measuring
windows, above). The window timeout of commit 3fc11d8 fixed that case, and
the run passes on seeds 1 to 8 since. The review of that fix found two
cases that it leaves open, both reasoned only and run by no bench: a far
restart whose first word reaches the heads inside the late slice's lone
window, which then completes, and the same before the first complete
window (design review, rows 33 and 34). Either needs the far die's first
marker-follow word after the reset 14 to 23 ns after its last one before
it, and no run places it there. The run does not sweep the reset length or
its delay after the window, and no lag but 13 and 18 words is run. A far
die that retrains without a reset still sends its first marker at once,
where the port's slot count runs on.

Flit layer faults. Before commits f3446f4, 992b9fd and e9cc8df the RTL sent
no INIT where the far
INIT had come during the exchange, went active at its fourth LOCKED word on
a far die that had started training again, and could store a torn flit in
the retry buffer when ``tx_rst_n`` fell inside a core cycle. No run let the
far INIT reach the port ahead of its fourth LOCKED word, restarted the far
training while the port counted, or split the common write decision, and no
check read the word after the LOCKED words. The flit layer runs and the
exchange checks do (Flit layer runs).

Mutants. The mutant check (``signoff run signoff/hackberry_d2d.toml --only
mutants``) caught 17 of the 30 mutants drawn over all modules on the eleven
runs before ``directed`` (output folder ``build/mut1``), and 24 of 30 with
the first version of ``directed`` (``build/mut2``), against a bar of 26. The
control draw stayed at 14 of 20 (bar 14) in both. The second turn of the
deskew case was added after ``build/mut2`` and catches one more survivor
(``d2d_rx_lane`` deskew read select at delay 3). The top's whole sign-off
run of the final layout (runs/2026-12-25-top-signoff.rst) measured 25 of 30,
one short of the bar, and 14 of 20 in the control draw.

The symmetry cases were added after that run. On the check's mutated
netlist of that run, with each survivor switched on alone by its plusarg,
``directed`` with the symmetry cases at its end fails on eight of the eleven
survivors, and still on the seven mutants that it caught before. With no
mutant switched on it passes with bench seeds 1 to 8. The mutant check then
caught 28 of 30 (bar 26) and 19 of 20 in the control draw (bar 14), in a run
of the function checks on commit 7d83e14 (runs/2026-12-25-top-function.rst),
and again in the release sign-off run of the top on commit 1e29667, whose
whole run passed (93.3% and 95% against release bars of 85% and 70%,
runs/2026-12-25-release-signoff.rst). On the RTL with the training tags
(commit 5d474c2) the release run of runs/2026-12-25-release-1.1-signoff.rst
caught the same 28 of 30 and 19 of 20, with the same three survivors, and
so did the signed-off release run of runs/2026-12-26-release-1.1-signoff.rst. One
control mutant of that draw fell into the new window spacing check (its
lower bound inverted), and ``lanes`` caught it. Coverage there was 99.1% of
lines and 98.4% of branches. On the RTL with the window timeout (commit
3fc11d8) the release run of runs/2026-12-26-release-1.2-signoff.rst caught
28 of 30 and 19 of 20 again, with the same three survivors, and set aside
mutant 17 (an SRAM address pin). Coverage there was 99.1% of lines and 98.6%
of branches. On the RTL of release 1.3 (commit e9cc8df) the release run of
runs/2026-12-27-release-1.3-clean.rst caught 28 of 30 and 19 of 20, with
the same three survivors, numbered 2, 8 and 104 in that draw.

=======  ===========================================  ==========================================
draw     mutant                                       first failed check
=======  ===========================================  ==========================================
all      ``d2d_reset_sync`` core reset to rx_clk of   slip 0, released 8 words after a marker:
         slice 2, first stage stuck at 1              ``STATUS`` 0x040
all      ``d2d_sync`` status request of slice 2,      read 1 cycle after core_clk starts
         first stage never reset                      again: ``STATUS`` 0x040
all      ``d2d_rx_lane`` search position 2 of slice   slip 2: ``STATUS`` 0x0e0
         0 lane 6 taken as 3
control  ``d2d_rx_lane`` search position 3 of slice   slip 3: ``STATUS`` 0x0b0
         2 lane 7 never found
control  ``d2d_elastic_buffer`` slice 0 empty at      pause 8: ``EVENTS`` 0xfe0
         read position 1
control  ``d2d_rx_lane`` slice 0 lane 16 back to      slip 1, moved -1 UI after the candidate:
         SEARCH on a match at the confirming word     ``STATUS`` 0x0e0
control  ``d2d_rx_lane`` search position 3 of slice   slip 3: ``STATUS`` 0x070
         3 lane 10 keeps the old slip
control  ``d2d_rx_lane`` slice 0 lane 29 searches in  slip 8, released 7 words after a marker,
         the change-over word                         pattern at slip 7: ``STATUS`` 0x0e0
=======  ===========================================  ==========================================

The reset synchronizer mutant shows only when the first marker after the
release falls on the word in which the lock search changes halves, which is
why every slip is also released at every word of a marker interval.

The status synchronizer mutant needs a status transfer that is already open
while the core side is still held in reset by its synchronizer. A reset of
legal length sees every clock running, so the run stops core_clk after the
rx resets instead, until the lanes have locked.

A lane that searches in the change-over word takes the match bits of the old
half as a candidate eight slips off. With markers alone that candidate fails
at the next marker, which the lane could not have used anyway, so the run
adds a marker pattern one UI early at the change-over word. The lane then
misses the true marker of the next interval.

The other three survivors give the same result at the pins in every case
found:

- ``d2d_link_ctrl`` marker gap increment with bit 3 inverted. It only
  permutes the count within each aligned block of 16, and the comparisons
  with 255 and 511 fall on block ends, so no marker spacing tells it apart.
- ``d2d_reg_port`` counter reset lost on the saturating branch. The
  increment register is cleared in the first cycle of a core reset, and a
  synchronized reset lasts at least two cycles, so the counter is always
  cleared in the second.
- ``d2d_rx_lane`` marker count of slice 0 lane 6 copied in every word of the
  search. The count is read only once every lane is locked, and the last copy
  is the one taken with the candidate.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

The trained slips and deskew delays follow from the channel delays by the
rules of the specification. The bench cannot read them back. A lane at
slip 0 and deskew 3 needs 48 UI of skew in one slice, one more than the
47 UI allowed, so only the other three corners are run.

Collisions inside one core cycle are not observable at the pins. The counter
reads are checked by their sum over 50 events, which loses nothing if the
rule holds. For ``EVENTS``, the write-1-to-clear writes are swept across a
loss of alignment and printed, but only the sticky and clearing behaviour is
checked.

The resets are swept in whole cycles after a fabric transfer or an rx_clk
edge, not against the design's internal pointer values, and a zero-delay
simulation shows the mid-cycle races only in part. Counter saturation at
0xFFFFFFFF is not reached. The far die's own replay timer is fixed at 300 ns.

``tx_reset_race`` models one such race, a ``tx_rst_n`` that falls inside a
core cycle in which the common write decision changes. It splits the
decision between one column's copy of the write and every other register
that samples it, one column at a time, and models neither a metastable
register nor the same race for an RX reset. The probe reads the decision
1 ps after the fall, because a ``#0`` continuation runs in Verilator before
the design has reacted to the fall.

The check that every bench check can fail was made once on bad input:
payloads corrupted, dropped or duplicated in a copy of the far die's
delivery path, rate and latency limits set past the measured values, and the
failing runs above. The checks of the flit layer runs failed on the RTL of
commit f0bbf9b (Flit layer runs). The INIT fields, the nak bit of an INIT,
the header of a retry entry and the two case counts, which that RTL does not
trip, each failed on a copy of the bench with the check inverted.

The checks of ``directed`` and the DBI rule check were each seen to fail on a
copy of the RTL with one survivor of ``build/mut1`` applied by hand and
selected by a plusarg, with the first failed check as follows.

==========================================  ==============================================
mutant                                      first failed check
==========================================  ==============================================
drift step of slice 1 lane 21 is 0 early    every lane moved 1 UI, step 2: ``EVENTS`` 0x2
marker count of slice 3, lanes 16 to 31     mixed marker: slices far locked 1000
DBI count of slice 2, group 0, UI 0         DATA words break the DBI rule
marker-follow mismatch ignored              ``CNT_RETRAIN`` 0 after a marker a word late
no-match loss of slice 2 lane 25 ignored    lane 25 wrong marker: ``EVENTS`` 0xb
late drift of slice 1 lane 11 uncorrected   one UI late in traffic: ``CNT_PARITY`` 6
silent count of slice 3 stopped             600 ns without a marker: ``EVENTS`` 0x7
==========================================  ==============================================

The two symmetry checks that no survivor reaches, all four slices
locked within 300 ns and again 20 ns after core_clk starts, were seen to fail
on a copy of the bench in which the far die stops sending markers.

The counter check after a core reset failed (``CNT_RETRAIN`` 1) on counters
that keep their value across the reset. That is broader than the drawn
counter mutant, which only touches the saturating branch, and the check does
not catch the drawn one. The second deskew turn failed on the drawn mutant
at delay 3 in the check's own mutated bench (link not active after 4 us).

