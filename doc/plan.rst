hackberry-d2d specification
===========================

hackberry-d2d is a die-to-die link port of 128 data lanes in ASAP7. Four
identical slice partitions (``d2d_slice``) sit in a row along the PHY edge.
Each slice serializes a quarter of every 256-byte flit onto 32 data lanes, four
DBI lanes and one parity lane at 16 bits a lane per PHY clock, and
deserializes the same from the far die. The flit layer above them
(``hackberry_d2d``) builds and checks flits at the core clock, keeps
unacknowledged flits in a 64-flit retry buffer of eight SRAMs, and talks to
the fabric over two 2,016-bit valid/ready interfaces. Ports and registers are
in the interface description (doc/interface.rst).

Levels and parameters
---------------------

=================  ================  =========  =========================
level              module            hardened   instances
=================  ================  =========  =========================
d2d_slice          ``d2d_slice``     yes        ``u_slice0`` to ``u_slice3``
hackberry_d2d      ``hackberry_d2d`` top        1
=================  ================  =========  =========================

``LANES`` is the number of data lanes a slice carries. The design is built
and verified at 32. A value of 16 (a flit every two PHY clocks) is allowed by
the requirements but is not built: the slice's word would then hold half a
quarter flit, and the flit layer would need a second word phase.

Clocks
------

=========  ==========================  ================  ========================================
clock      port                        period (func)     contents
=========  ==========================  ================  ========================================
core_clk   ``core_clk``                0.709 ns          flit layer, retry buffer, registers,
                                                         TX FIFO write side and storage,
                                                         elastic buffer read side, holding buffer
tx_clk     ``tx_clk`` (slice),         1.000 ns          TX FIFO read side, TX lane pipeline
           ``tx_clk0..3`` (top)
rx_clk     ``rx_clk`` (slice),         1.000 ns          RX lane pipeline, deskew,
           ``rx_clk0..3`` (top)                          elastic buffer write side and storage
=========  ==========================  ================  ========================================

All clocks are asynchronous to each other. In scan shift mode (``shift``)
every clock pin carries a 4.0 ns test clock, and ``scan_en`` and
``test_mode`` are 1.

Flit format
-----------

A flit is 2,048 bits. Slice k carries flit bits [512k+511:512k], so the
header travels in slice 0. The fabric payload ``fab_tx_data[2015:0]`` is flit
bits [2047:32].

=========  =================  ==============================================
bits       field              meaning
=========  =================  ==============================================
[1:0]      type               0 IDLE, 1 DATA, 2 INIT, 3 reserved
[2]        nak                the acknowledgment field asks for a replay
[3]        restart            INIT only: the sender's core was reset since
                              its last INIT
[7:4]      reserved           sent as 0, ignored
[15:8]     seq                DATA: the flit's sequence number. INIT: the
                              sequence number of the sender's next new flit
[23:16]    ack                next sequence number the sender of this flit
                              expects (all earlier ones are acknowledged)
[31:24]    check              constant 8'hA5
=========  =================  ==============================================

A received flit whose check byte is not 8'hA5, or whose type is 3, is
treated like a flit with a parity error.

Lane encoding
-------------

Word layout
~~~~~~~~~~~

A slice word is 512 data bits. Bit 16l+u of the word is lane l, unit
interval (UI) u, with UI 0 sent first. Byte group g is lanes 8g to 8g+7
(word bits [128g+127:128g]). The DBI lanes ``tx_lane_dbi[16g+15:16g]`` belong
to byte group g, and the parity lane is ``tx_lane_par[15:0]``. The receive
ports use the same layout.

Scrambler
~~~~~~~~~

Every lane has its own 23-bit Fibonacci LFSR with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For state s, the output bit is
s[22] and the next state is {s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}.
The LFSR advances once per UI, 16 times per word. Lane numbers within a slice
are 0 to 31 for data, 32 to 35 for DBI and 36 for parity. The seed of lane n
is {n[5:0], 17'h1ACE5}. Seeds are slice-local, so all four slices use the
same set.

Word kinds
~~~~~~~~~~

Every TX FIFO entry has a kind. The slice makes marker and training words
itself, so a marker sits at the same word of every slice.

====  =========  ======================================================
kind  name       sent on every lane of the slice
====  =========  ======================================================
0     DATA       the entry's data, encoded as below
1     MARKER     the pattern 16'hF628, raw; every LFSR is then reseeded
2     TRAIN      the lane's own LFSR output (PRBS23), no DBI, no parity
3     LOCKED     the pattern 16'h09D7, raw; every LFSR is then reseeded
====  =========  ======================================================

Pattern bit u goes out in UI u. After a MARKER or LOCKED word the next word
starts from the seed. A DATA or TRAIN word uses 16 successive states and
leaves the LFSR 16 steps on. When the TX FIFO has no entry to read, the slice
sends TRAIN.

Transmit encoding of a DATA word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each UI u:

1. Parity: p = XOR of the 32 data bits d[l][u].
2. Scrambling: x[l][u] = d[l][u] ^ lfsr_l(u) for the 32 data lanes, and
   q = p ^ lfsr_36(u) for the parity lane. DBI lanes are not scrambled.
3. DC-mode inversion per byte group: when more than four of the eight bits
   x[8g..8g+7][u] are one, the eight bits are inverted on the line and DBI
   bit [16g+u] is 1, else they go as they are and the DBI bit is 0.
4. The parity lane carries q ^ dbi0 ^ dbi1 ^ dbi2 ^ dbi3 for the UI.

The receiver undoes this in the opposite order and flags a word whose
recomputed parity fails in any UI. A single bit error on any of the 37
lanes is seen, including a DBI lane, which would flip eight data bits.

Transmit pipeline (tx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ============================================================
stage  work
=====  ============================================================
T1     FIFO read register (entry and kind, or TRAIN when empty)
T2     parity and scrambling, PRBS, marker patterns
T3     DBI decision and inversion of the whole word, parity lane
T4     launch registers at the pins
=====  ============================================================

The TX side starts reading after its reset once the FIFO holds four
entries, then reads one entry every tx_clk cycle. If it then finds the FIFO
empty it sends TRAIN, raises an underrun event, and waits for four entries
again.

Receive pipeline (rx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ============================================================
stage  work
=====  ============================================================
R1     capture registers at the pins (PHY launches on the falling
       edge, the rising edge captures in the eye)
R2     bit slip: a 16-bit window of the last three words, per lane;
       marker match at slips s-1, s and s+1
R3     deskew FIFO of four words a lane, output register; the match
       bits travel with the data
R4     marker vote, undo DBI inversion, descramble, parity check
R5     elastic buffer write, write pointer update
=====  ============================================================

Bit slip. For a lane, the 48-bit window is the last three captured words,
oldest first, so that window bit i is UI i of the oldest. A slip s from -1 to
17 selects window bits [s+30:s+15].

Lock (training). A lane that is not locked compares the window at every slip
s from 0 to 15 with both marker patterns in every word. The lowest slip that
matches is a candidate. The candidate is confirmed when the same slip matches
again exactly 16 words later, and the lane is then locked at that slip, its
trained slip. A match at another slip restarts the search.

Deskew. The slice counts words modulo 16 in rx_clk. Each lane records the
count of its confirming marker. When all 37 lanes are locked the slice takes
lane 0 as reference, reads every lane's offset to it in words in the range
-8 to 7, and gives each lane the delay (latest - own) + slice offset, where
slice offset is ``ctl_rx_offset``. A delay above 3 is a skew fault, which
counts as loss of alignment. Otherwise the slice is locked (``sts_rx_locked``).

Marker vote. Once the slice is locked, every word that reaches R4 with at
least 24 of its 37 lanes matching a marker pattern at s-1, s or s+1 is a
marker. The pattern with more matching lanes gives its kind (LOCKED sets
``sts_rx_far_locked``, MARKER clears it). The marker word is not written to
the elastic buffer, every descrambler is reseeded, and the next word written
carries the marker-follow flag.

Drift and loss of alignment. At each marker, a lane that matched at s-1 or
s+1 (and not at s) moves its slip by one UI that way, if that keeps it within
one UI of its trained slip. The deskew word pointer never moves. The slice
reports loss of alignment (``sts_rx_loa``) and unlocks when a lane matches at
none of the three slips, when a move would leave it more than one UI from its
trained slip, or when no marker is seen for 512 words after lock. An unlocked
slice searches again at once. A rising ``ctl_rx_train`` also unlocks it.

Elastic buffer. Each byte group has four entries of 128 data bits, the
word's parity-error flag and its marker-follow flag. The write pointer has
four bits, so that the read side can tell four entries from none and see an
overrun. The slice writes only while locked.

Holding buffer. In core_clk each slice copies the next elastic entry into a
two-word holding buffer as soon as its synchronized write pointer shows it
and the holding buffer has a free word. The flit layer reads only from the
holding buffer. The head of the holding buffer drives ``rxf_data`` and
``rxf_flags`` straight from its registers. An entry is therefore taken from
the elastic buffer within one core cycle of its pointer becoming visible,
whatever the other slices do, so that it cannot be overwritten before it is
read (an elastic entry is rewritten four words, 4.0 ns, after it was
written). When the synchronized pointer shows more than four entries, the
slice raises an overrun event and drops what it has not copied.

Alignment of the four slices
----------------------------

The flit layer trains the link whenever it is enabled and not active, and
after every loss of alignment, overrun, underrun, reset of any domain or
software retrain.

1. Send. The flit layer writes TRAIN words with a MARKER every 16th word,
   or a LOCKED word in place of the MARKER once its own receiver is aligned
   (step 4).
2. Lock. Each slice locks its lanes (``ctl_rx_train`` is pulsed to restart).
3. Offsets. With all four slices locked, the flit layer drains each slice on
   its own and notes the core cycle at which each slice shows a
   marker-follow word at its head. The offset of slice k is the lag of the
   latest slice behind it, rounded to whole words
   (round(cycles x 0.709)). The offsets are sent by ``ctl_rx_offset``; each
   slice applies its offset at once and locks again.
4. Align. The flit layer drains each slice until its head is a
   marker-follow word and then holds it, until all four heads are. From
   then on it reads all four together (the common read), and the receiver
   is aligned.
5. Exchange. An aligned receiver makes its transmitter send LOCKED in place
   of MARKER. When the receiver is aligned and every slice reports
   ``sts_rx_far_locked``, the transmitter sends four more LOCKED words at
   the training interval, then an INIT flit, and the link is active.
   Neither side leaves training on its own lock alone, so a side never
   stops sending training markers while the other still needs them.

In the active state the transmitter sends a MARKER every 256 flit slots
(one marker and 255 flits), and the receiver checks at every common read
that the four marker-follow flags agree. A disagreement is a loss of
alignment. The receiver discards every flit until it has accepted an INIT
after training.

Link protocol
-------------

Go-back-N with 8-bit sequence numbers and a window of 64 flits.

Sender. ``next_seq`` is the number of the next new DATA flit, ``ack_base``
the oldest unacknowledged one. A new DATA flit may go when
(next_seq - ack_base) mod 256 < 64 and no replay is running; it is written
to retry buffer entry seq mod 64 as it is sent. Every flit carries the
current acknowledgment (the receiver's next expected number), stamped as the
flit leaves, replays included. When there is nothing to send, an IDLE goes.

Receiver, per flit of the common read:

=========================================  ===================================
flit                                       action
=========================================  ===================================
parity error, bad check byte or type 3     discard all fields; NAK if none is
                                           outstanding
INIT                                       see below
before the first INIT after training       discard
DATA, seq = expected, receive buffer       accept, expected += 1, clear the
has room                                   outstanding NAK
DATA, seq = expected, buffer full          discard; NAK if none is outstanding
DATA, seq within the 64 below expected     duplicate: discard, no NAK
DATA, any other seq                        discard; NAK if none is outstanding
IDLE                                       acknowledgment only
=========================================  ===================================

A NAK is one flit with the nak bit set and ack = expected. Only one NAK is
outstanding per gap: the next is allowed once a flit has been accepted.

Acknowledgment processing (every flit without parity error or bad check
byte, after the first INIT): an ack a with
(a - ack_base) mod 256 <= (next_seq - ack_base) mod 256 moves ``ack_base``
to a. Any other ack is outside the window and ignored. A flit with nak set
and an ack inside the window starts a replay from a, unless a replay from a
is already running or a equals next_seq.

Replay. The sender reads retry buffer entries from the replay start to
next_seq - 1 in order, sends them with a fresh acknowledgment, and then
goes on with new flits. A new NAK with another start restarts the replay.

Replay timer. While flits are unacknowledged, a counter runs in core
cycles; it restarts when ``ack_base`` moves or a replay starts. When it
reaches ``REPLAY_TIMEOUT`` the sender replays from ``ack_base``. This also
covers a lost NAK.

INIT. Sent once when the link becomes active, with seq = next_seq and
ack = expected, and restart = 1 if the sender's core has been reset since its
last INIT. The receiver of an INIT: with restart = 0, treats its ack as
an acknowledgment and replays from it if it lies inside the window; with
restart = 1, drops all its own unacknowledged flits (counted in
``CNT_LOST``), sets ``ack_base`` and ``next_seq`` to the INIT's ack, and
sets expected to the INIT's seq. Either way a retraining without a reset
loses and duplicates nothing, and after a reset of one side the other side
sees its unacknowledged flits counted as lost and the sequence restart.

Resets
------

========================  ==============  ===========================================
reset                     domain          also clears
========================  ==============  ===========================================
``core_rst_n``            core_clk        TX FIFO read side and TX pipeline in every
                                          slice, elastic buffer read side, holding
                                          buffers, register port
``tx_rst_n``              tx_clk (all)    TX FIFO write side (pointers, room flags)
``rx_rst_n0..3``          rx_clk of one   that slice's elastic buffer read side and
                          slice           holding buffer
========================  ==============  ===========================================

Every reset is asserted asynchronously and released through a reset
synchronizer in each domain it reaches. A reset of one domain is brought
into each partner domain by a reset synchronizer that asserts at once and
releases on the partner's clock. There it clears the FIFO pointer, the
pointer's synchronizer stages and the ``rxf_valid`` or ``txf_ready`` and
``txf_room`` flags in the same instant as its own side.

Only pointers, synchronizer stages, reset synchronizers and the valid flags
named above are reset asynchronously. Data registers (FIFO entries, T1, the
holding buffer) are not reset. A read that races an asynchronous clear
therefore takes a whole word that was already stored. Two rules keep such
races harmless:

- The holding buffer is a shift register whose head is a fixed register, so
  that clearing its valid flags never changes ``rxf_data`` in mid-cycle.
- In the TX pipeline, T2 inverts the parity of every word while the slice's
  TX-side reset is asserted, so that a T1 capture disturbed by the clear of
  the read pointer is sent with bad parity and NAKed.

Every reset makes the link fall back to training. While a domain is in
reset, every port behind it refuses transfers: ``fab_tx_ready``,
``fab_rx_valid``, ``reg_ack``, ``txf_ready``, ``txf_room`` and ``rxf_valid``
are 0.

Minimum reset length. A reset must stay low long enough for every domain it
reaches to see clock edges with its synchronized reset asserted: two edges
for the reset synchronizer, four for the TX pipeline to send its T1 to T4
words with bad parity, and two for the handshake synchronizers of the
control and status transfers. That is eight edges of the slowest clock it
reaches, plus one edge for the asynchronous assertion to settle. Each reset
must therefore be held for at least 9 cycles of the slowest clock, 9 ns in
functional mode and 36 ns in scan shift mode.

Crossings
---------

===========================================  ============================================
crossing                                     scheme
===========================================  ============================================
TX FIFO write pointer, core to tx            4-bit Gray, two-stage synchronizer per slice
TX FIFO read pointer, tx to core             4-bit Gray, two-stage synchronizer per slice
TX FIFO entries                              held data selected by the synchronized write
                                             pointer, bounded at 1.0 ns
elastic write pointer, rx to core            4-bit Gray, two-stage synchronizer per slice,
                                             fanned out in core_clk to the byte groups
elastic entries                              held data selected by the synchronized write
                                             pointer, bounded at 0.7 ns
control and status                           toggle handshakes with two-stage synchronizers
resets, register port request                two-stage synchronizers
register port address and data               stable two core cycles before the request,
                                             bounded at 1.4 ns
===========================================  ============================================

One synchronizer per pointer is deliberate: separate synchronizers per byte
group could resolve one pointer change in different cycles and tear a word
across byte groups. Every Gray bus must reach its first synchronizer stage
within 500 ps, with bit-to-bit skew under 80 ps, at both corners.

Control and status. Core-side ``ctl_rx_train`` and ``ctl_rx_offset`` are
carried to rx_clk by a toggle handshake: when the value differs from the
last one sent and no transfer is open, the core side registers it and flips
a request bit; rx_clk synchronizes the request, takes the value, and flips
an acknowledge bit back. Status travels the other way the same way: the
levels ``sts_rx_locked`` and ``sts_rx_far_locked`` and event counts for loss
of alignment from rx_clk, and event counts for underruns from tx_clk, which
the core side turns into one-cycle pulses.
