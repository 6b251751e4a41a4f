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

=================  =================  =========  ============================
level              module             hardened   instances
=================  =================  =========  ============================
d2d_slice          ``d2d_slice``      yes        ``u_slice0`` to ``u_slice3``
hackberry_d2d      ``hackberry_d2d``  top        1
=================  =================  =========  ============================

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

The four ``tx_clk0..3`` have one frequency, from one PHY transmit PLL, and
any fixed phase to each other. So do the four ``rx_clk0..3``, which are
forwarded from the far die's one transmit PLL. In all else the clocks are
asynchronous to each other. The common write and the common read serve the
four slices together, so a slice whose clock ran faster on average would
empty its TX FIFO or overrun its elastic buffer.

In scan shift mode (``shift``) every clock pin carries a 4.0 ns test clock,
and ``scan_en`` and ``test_mode`` are 1.

Flit format
-----------

A flit is 2,048 bits. Slice k carries flit bits [512k+511:512k], so the
header travels in slice 0. The fabric payload ``fab_tx_data[2015:0]`` is flit
bits [2047:32].

=========  =================  ==============================================
bits       field              meaning
=========  =================  ==============================================
[1:0]      type               0 IDLE, 1 DATA, 2 INIT, 3 tag word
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
treated like a flit with a parity error. Type 3 is sent only in the tag
words of the training (see Alignment of the four slices).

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
2     TRAIN      the lane's own LFSR output (PRBS23), the parity lane's
                 inverted, no DBI
3     LOCKED     the pattern 16'h09D7, raw; every LFSR is then reseeded
====  =========  ======================================================

Pattern bit u goes out in UI u. After a MARKER or LOCKED word the next word
starts from the seed. A DATA or TRAIN word uses 16 successive states and
leaves the LFSR 16 steps on. When the TX FIFO has no entry to read, the slice
sends TRAIN.

The parity lane of a TRAIN word is inverted because the four DBI seeds XOR to
zero. Without the inversion a TRAIN word would decode with good parity in
every UI (each byte group reading its own DBI bit on all eight lanes), and a
TRAIN word sent after an underrun could pass for a flit quarter. With it,
every UI of a TRAIN word fails the receive parity check.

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
       bits travel with the data and are counted for the vote
R4     marker vote, undo DBI inversion, descramble, parity check
R5     elastic buffer write, write pointer update
=====  ============================================================

Bit slip. For a lane, the 48-bit window is the last three captured words,
oldest first, so that window bit i is UI i of the oldest. A slip s from -1 to
17 selects window bits [s+30:s+15].

Lock (training). A lane that is not locked compares the window with both
marker patterns at eight slips in every word, slips 0 to 7 and slips 8 to 15
in turn. The slice holds each half for 17 words, one marker interval and the
word in which the comparison changes over, so that every slip sees a training
marker. The lowest slip that matches is a candidate. The lane then compares
at the candidate slip c and at c-1 to c+6. The candidate is confirmed when the
same slip matches again exactly 16 words later, and the lane is then locked at
that slip, its trained slip. A match at another slip restarts the search from
that slip. With training markers every 16 words, every lane locks within about
50 words.

Deskew. The slice counts words modulo 16 in rx_clk. Each lane records the
count of its confirming marker. When all 37 lanes are locked the slice takes
lane 0 as reference, reads every lane's offset to it in words in the range
-8 to 7, and gives each lane the delay (latest - own) + slice offset, where
slice offset is ``ctl_rx_offset``. A delay above 3 is a skew fault, which
counts as loss of alignment. Otherwise the slice is locked (``sts_rx_locked``).
A new ``ctl_rx_offset`` is applied at once: the lanes keep their slips, the
slice unlocks, computes the delays again and locks within four words. Words
written after the change fail parity until the next marker.

Marker vote. Once the slice is locked, every word that reaches R4 with at
least 24 of its 37 lanes matching a marker pattern at s-1, s or s+1 is a
marker. The pattern with more matching lanes gives its kind (LOCKED sets
``sts_rx_far_locked``, MARKER clears it). The marker word is not written to
the elastic buffer, every descrambler is reseeded, and the next word written
carries the marker-follow flag.

Drift and loss of alignment. At each marker, a lane that matched at s-1 or s+1
(and not at s) moves its slip by one UI that way, if that keeps it within one
UI of its trained slip. The new slip applies from the word sliced after the
marker has reached R4. The lane's words behind the marker that were sliced
before (the one entering R3 while the marker is at R3, and the next delay + 2)
are moved by the same UI as they leave the deskew storage, which keeps the
window bit on either side of every word. Words ahead of the marker are not
changed. The deskew word pointer never moves. The slice reports loss of
alignment (``sts_rx_loa``) and unlocks when a lane matches at none of the
three slips, when a move would leave it more than one UI from its trained
slip, or when no marker is seen for 512 words after lock. An unlocked slice
searches again at once. A rising ``ctl_rx_train`` also unlocks it.

Elastic buffer. Each byte group has four entries of 128 data bits, the
word's parity-error flag and its marker-follow flag. The write pointer has
four bits, so that the read side can tell four entries from none and see an
overrun. The slice writes only while locked.

Holding buffer. In core_clk each slice copies the next elastic entry into a
three-word holding buffer as soon as its synchronized write pointer shows it
and the holding buffer is not full. Whether the flit layer reads in the same
cycle does not enter this decision, which keeps ``rxf_read`` off the
elastic read path. The flit layer reads only from the holding buffer, whose
head drives ``rxf_data`` and ``rxf_flags`` straight from its registers. An
entry is therefore taken from the elastic buffer within one core cycle of its
pointer becoming visible, whatever the other slices do, so that it cannot be
overwritten before it is read (an elastic entry is rewritten four words,
4.0 ns, after it was written). The slice also reports ``rxf_more``, set
while the holding buffer holds two words or more, from its own register.

The flit layer registers ``rxf_read`` beside each slice, so a read takes
effect one cycle after it is decided. A slice whose head is valid and which
has no read in flight can be read in the next cycle. With a read in flight it
can be read again in the next cycle only if it shows ``rxf_more``, because
the word behind the head is then the one the next read takes. The latest
slice's word therefore leaves two core cycles after its pointer becomes
visible. Three words cover that word, the one behind it and an early slice
that waits for the latest one by up to about one word with the offsets
applied. An early slice waiting longer fills the holding buffer, and its
next entry then overruns the elastic buffer.

Overrun. The synchronized write pointer lags the writer by up to 2.63 ns
(0.5 ns on the Gray bus, two core cycles in the synchronizer and up to one
cycle of sampling phase), so by up to three words. When the entry under the
read pointer is about to be rewritten, four words are stored and at least two
of them are visible in core_clk. The slice therefore raises an overrun event
as soon as the synchronized pointer shows two or more entries that it has not
copied, drops them, and copies nothing in that cycle. In normal operation at
most one uncopied entry is visible, because the holding buffer always has
room for it.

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
   marker-follow word at its head. A measuring window opens at the first
   such word and closes when all four slices have shown one, or after 12
   core cycles. The lag of the latest slice behind slice k is summed over
   four windows, and the offset of slice k is that sum rounded down to whole
   words (floor(cycles x 0.709 / 4)). A lag from one window alone can be a
   core cycle off either way through the pointer synchronizers, and an
   offset that is too large delays every flit, while one that is too small
   is taken up by the hold in step 4. An offset above 3 (a sum of 23 cycles
   or more) restarts the training. The port therefore accepts far slices
   that lag the latest by up to 3 words, and restarts the training for a lag
   of 4.8 words or more. A lag in between may go either way, depending on
   how the four readings round. The offsets are sent by ``ctl_rx_offset``;
   each slice applies its offset at once and locks again.

   The marker-follow words of one slice come every 16 words, so the lag
   alone would be read modulo 16 words, and a slice 13 words late would look
   3 words early. Each marker-follow word of the training therefore carries
   a tag bit (see below), and the flit layer notes every slice's tag in each
   window. Where the four tags of a window differ, the slices' words belong
   to different marker intervals, and the training restarts. Each window
   must also open 20 to 25 core cycles after the one before (one interval is
   22.6 cycles), or the training restarts, since a far core reset between
   two windows restarts the far die's tag sequence, and the tags would then
   no longer show the lag. A window that closes after 12 cycles without all
   four slices, once a window has closed with all four, restarts the
   training as well. With the lags that the port accepts every window closes
   with all four within 9 cycles, while a far core reset inside the windows
   can take away the early slices' next words and leave a late slice's word
   alone, which would split the gap of the reset into two spacings within
   the bounds. These two rules do not catch every far core reset inside the
   windows (hackberry-d2d design review, rows 33 and 34). The tags
   repeat every 16 intervals (256 words), and a lag of 251.2 to 256 words
   reads as a lead of up to 4.8 words, which
   may be accepted, so the far die's PHY and the channel must keep its
   slices within 251 words of each other. A far die that sends no tags is
   read as tag 0 in every slice, and for it the bound is 11 words, as
   without tags.

4. Align. The flit layer drains each slice until its head is a
   marker-follow word and then holds it, until all four heads are. From
   then on it reads all four together (the common read), and the receiver
   is aligned. The first common read is decided in the cycle in which the
   last slice is held, so an early slice waits no longer than it will in
   the common read.
5. Exchange. An aligned receiver makes its transmitter send LOCKED in place
   of MARKER. When the receiver is aligned and every slice reports
   ``sts_rx_far_locked``, the transmitter sends four more LOCKED words at
   the training interval, then an INIT flit, and the link is active.
   Neither side leaves training on its own lock alone, so a side never
   stops sending training markers while the other still needs them.

Tag bits. In the TRAIN, OFFSET, ALIGN and EXCHANGE states (link states 1 to
4 of ``STATUS``), the word in the slot after each marker slot (a slot count
of 0 modulo 16) carries the tag of its marker interval. That is the word
after a MARKER or LOCKED word, except in the first interval after the active
state, where the slot count runs on from the active state and the tag word
may follow a flit. A tag of 1 is sent as a DATA word with a zero payload and
a header of type 3, and a tag of 0 as a TRAIN word. Its other header fields
are those of any header. Every receiver treats a type-3 word like a flit
with a parity error, as it does a TRAIN word (see Flit format), so a tag
word is never taken as a flit and counts in ``CNT_PARITY`` only where a
TRAIN word would. The receiver reads the tag as the inverse of the word's
parity-error flag, since every UI of a TRAIN word fails the parity check.
The tag of interval n (the transmit slot count divided by 16, modulo 16) is
bit n of the de Bruijn sequence 0000 1001 1010 1111, taken from the left.
Any four consecutive tags of it differ from any other four, so four
consecutive intervals that are one to fifteen intervals apart always differ
in at least one tag. The slot count runs on through every training and is
set only by a core reset and on entering the active state. The word after
the fourth LOCKED word of the exchange is the INIT flit, and a disabled or
active port sends no tags.

The flit layer reads every slice through its registered ``rxf_read`` in each
of these steps. Draining and the common read follow the rule of the holding
buffer, and the flit layer takes ``rxf_data`` and ``rxf_flags`` in the cycle
in which the registered read is high. While draining up to a marker-follow
word, a slice is read back to back without looking at the word behind its
head. This is safe because the marker itself is not stored, so the word
ahead of a marker-follow word arrives two words earlier and has left before
the marker-follow word is copied. A marker-follow word therefore always
reaches the head with no read in flight. The same holds for the timestamps
of step 3, which are taken in the first cycle that a marker-follow word
shows at the head.

In the active state the transmitter sends a MARKER every 256 flit slots
(one marker and 255 flits). The first MARKER takes the 256th slot after the
last LOCKED word, so the INIT is the first of its 255 flits. The receiver
checks at every common read that the four marker-follow flags agree. A
disagreement is a loss of alignment. The receiver discards every flit until
it has accepted an INIT after training.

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
                                           outstanding and the first INIT
                                           after training has been accepted
INIT, the first after training             see below
INIT, any later one                        discard, acknowledgment included
IDLE or DATA before the first INIT         loss of alignment
after training
DATA, seq = expected, receive buffer       accept, expected += 1, clear the
has room                                   outstanding NAK
DATA, seq = expected, buffer full          discard; NAK if none is outstanding
DATA, seq within the 64 below expected     duplicate: discard, no NAK
DATA, any other seq                        discard; NAK if none is outstanding
IDLE                                       acknowledgment only
=========================================  ===================================

A NAK is one flit with the nak bit set and ack = expected. Only one NAK is
outstanding per gap: the next is allowed once a flit has been accepted. A
NAK that is still waiting for a flit slot when a flit is accepted is not
sent.

Acknowledgment processing (every flit without parity error or bad check
byte, after the first INIT): an ack a with
(a - ack_base) mod 256 <= (next_seq - ack_base) mod 256 moves ``ack_base``
to a. Any other ack is outside the window and ignored. The ack of a NAK
frees entries like any other. A flit with nak set and an ack inside the
window starts a replay from a, unless a replay from a is already running or
a equals next_seq. A NAK equal to the start of a replay that has already
ended starts a new one. This costs at most one window of duplicates, and
the NAK may be the only notice that a replayed flit was lost.

Replay. The sender reads retry buffer entries from the replay start to
next_seq - 1 in order, sends them with a fresh acknowledgment, and then
goes on with new flits. A new NAK with another start restarts the replay.
An acknowledgment that passes the replay pointer moves the pointer up to
``ack_base`` before the next read, because the entries behind it are freed
(the replay ends if that reaches next_seq).

Retry read pipeline. A replay reads one entry a cycle into the SRAM
output, the read register takes it when it is free, and the read register
feeds the registered common write. A read is issued only when the SRAM
output will be free and the SRAM is not written in the same cycle, so a
NAK or timeout in the cycle that writes a new flit delays the first read by
one cycle. A replay restart, and a move of the replay pointer up to
``ack_base``, discard both reads in flight, because their flits would
otherwise go out ahead of the new start. The replay ends, and new flits may
be written to the SRAM, only once the last read has left the read register.

Replay timer. While flits are unacknowledged, a counter runs in core
cycles; it restarts when ``ack_base`` moves or a replay starts. When it
reaches ``REPLAY_TIMEOUT`` the sender replays from ``ack_base``. While
nothing is acknowledged, timer replays therefore follow one another every
``REPLAY_TIMEOUT`` + 1 core cycles. This also covers a lost NAK. The counter
is held at 0 outside the active state and until the far INIT has been
accepted. ``REPLAY_TIMEOUT`` must exceed the round trip, or the timer
replays flits whose acknowledgment is on its way.

INIT. Sent when the link becomes active, with seq = next_seq and
ack = expected, and repeated in every flit slot until the side's own
receiver has accepted the far INIT. No IDLE or DATA goes before that, so
the first IDLE or DATA a side receives after training shows that the far
side has accepted its INIT. A single INIT would be lost to one parity
error, and the far receiver would then discard every flit until the next
training. An IDLE or DATA flit that arrives before the first INIT means
that every INIT was lost, and the receiver reports a loss of alignment.

restart = 1 is sent from a core reset until the first IDLE or DATA flit
arrives from the far side, and until then the side sends no new DATA, so
every INIT it repeats, also in a later training, carries the same seq. A
restart flag cleared as the first INIT left would be lost with that INIT,
and the far side would keep its old expected number and never accept a
flit again.

The receiver of an INIT: with restart = 0, treats its ack as
an acknowledgment and replays from it if it lies inside the window and
differs from next_seq; with restart = 1, drops all its own unacknowledged
flits (counted in ``CNT_LOST``), ends any replay, sets ``ack_base`` and
``next_seq`` to the INIT's ack, and sets expected to the INIT's seq. Either
way it clears the outstanding NAK. Later INITs of the same training are
discarded with their ack, because the far side may have sent them before
it took our restart and their ack would then belong to the old sequence.
Either way a retraining without a reset loses and duplicates nothing, and
after a reset of one side the other side sees its unacknowledged flits
counted as lost and the sequence restart.

A core reset sets ``next_seq``, ``ack_base`` and ``expected`` to 0, and the
far die must reset its own to 0 as well. When the restart INITs of both dies
cross, each die takes the other's, and the sequence numbers agree only where
each die's reset ``next_seq`` equals the other's reset ``expected``. A far
die that resets to seq 69, for example, and whose restart INIT crosses this
port's leaves every far flit out of order.

``CNT_LOST`` counts every unacknowledged flit dropped, including those that
the reset die had delivered before its reset and not yet acknowledged, so
it can exceed the real loss. The reset die's own unacknowledged flits and
the contents of its buffers are lost without a count.

Retraining. The receiver takes flits as soon as it is aligned, so it can
accept the far INIT while its own transmitter still sends LOCKED. Retraining
ends a running replay and drops a NAK not yet sent. A side that trains
alone sends MARKER every 16th word, and the far receiver, still active,
would read the TRAIN words as flits with parity errors while the training
side waits for LOCKED that never comes. Therefore, in the active state a
MARKER that follows the previous marker by less than 256 flit slots is a
loss of alignment. In the exchange state the same MARKER means the far
side has started again, and the receiver forgets a far INIT it has already
accepted.

Resets
------

========================  ==============  ===========================================
reset                     domain          also clears
========================  ==============  ===========================================
``core_rst_n``            core_clk        TX FIFO read side and TX pipeline in every
                                          slice, the rx_clk domain of every slice
                                          (lane lock, elastic buffer write side,
                                          control transfers), elastic buffer read
                                          side, holding buffers, register port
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
- In the TX pipeline, T2 inverts the parity of every DATA word while the
  slice's TX-side reset is asserted, so that a T1 capture disturbed by the
  clear of the read pointer is sent with bad parity and NAKed. TRAIN words
  keep their own inverted parity lane, which already fails the check, and
  markers carry no parity.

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

Budgets
-------

Cell counts, areas and path delays in this section are estimates until the
first synthesis and layout replace them. The limits they are held against are
the requirements'.

PHY pins
~~~~~~~~

The PHY pins are timed against the clock at the pin. Receive data is launched
on the falling edge of rx_clk and is valid at the pins 50 ps to 400 ps after
it. It therefore changes between 0.55 ns and 0.90 ns after the rising edge
and is stable from 0.90 ns to 1.55 ns. A capture register whose clock arrives
an insertion L after the clock pin, and whose data path from the lane pin is
d, must meet both checks below with 30 ps of setup and 8 ps of hold
uncertainty.

=====  ========================================  =============
check  condition                                 bound on L
=====  ========================================  =============
setup  0.90 + d + 0.030 + t_su <= 1.0 + L        L >= 0.06 ns
hold   0.55 + d >= L + 0.008 + t_h               L <= 0.55 ns
=====  ========================================  =============

The bounds take d under 0.1 ns and a setup time t_su of about 25 ps. The
insertion limit of 0.38 ns binds before hold does. Any L from 0.06 ns to
0.38 ns therefore captures correctly, and the middle of the eye lies near
0.25 ns. A tree built for a mean insertion of about 0.25 ns, with 60 ps of
skew, keeps every capture register at least 0.10 ns from either bound. At the
top, the clock and every lane each pass one port buffer in the strip below
the slices. L and d grow alike and the window does not move.

Transmit data must be at the pin 350 ps before the rising edge of tx_clk and
must hold for 30 ps after it. With 30 ps of setup uncertainty it has to leave
within 1.0 - 0.35 - 0.030 = 0.62 ns of the edge at the clock pin. At the top
that time holds the following path, shown at the slice's insertion limit.

====================================  ========
item                                  ns
====================================  ========
top clock port buffer                 0.035
tx_clk insertion in the slice         0.380
clock to output of the launch row     0.050
slice output buffer                   0.035
wire across the strip                 0.010
top port buffer                       0.035
total                                 0.545
====================================  ========

The 5% derate adds about 25 ps, which leaves about 50 ps at the limit. The
tx_clk tree is therefore built short, at about 0.25 ns or less, which adds at
least 0.13 ns of margin. Hold is met by the clock-to-output delay alone.

Fabric pins
~~~~~~~~~~~

The fabric ports are timed from the mean core_clk arrival at their registers,
with 355 ps of input and output delay outside the port. Of the 709 ps period,
after 21 ps of setup uncertainty, 333 ps remain inside for a port buffer, a
short wire and one register. Every ``fab_*`` port has its register right
behind its port buffer, in the rows along the north edge. ``fab_tx_valid``
and ``fab_rx_ready`` are captured before they steer anything.
``fab_rx_data`` leaves through a 2:1 multiplexer of two output registers,
whose select is a captured copy of ``fab_rx_ready`` in each column. Its
path is one clock-to-output delay, the multiplexer and the port buffer.

Slice core-side pins
~~~~~~~~~~~~~~~~~~~~

The slice's core-side pins are timed against the mean core_clk arrival at
the slice's registers, and each budget is split between the two levels at
what the top delivers, with margin.

==============================  =========  =========  ====================================
pins                            top (ps)   slice      path at the top
==============================  =========  =========  ====================================
``txf_write``, ``rxf_read``     300        388 ps     register in the rows beside the slice
``txf_kind``, ``txf_data``      400        288 ps     column register, then the payload
                                                      gate, whose enable fans out to 512
                                                      bits a column
``ctl_rx_train``,               400        288 ps     link control at the west end, up to
``ctl_rx_offset``                                     330 um away
``txf_ready``, ``txf_room``,    560        128 ps     slice output register to a top
``rxf_*``, ``sts_*``                                  register
==============================  =========  =========  ====================================

The slice's share is what remains of the 709 ps period after the top's share
and 21 ps of setup uncertainty. The budgets count from the mean arrival, so
the spread of core_clk across the hierarchy (at most 120 ps) falls on the
top, which times each slice by its real insertion. The minimum input delay
of 30 ps is the top's clock to output at FF, and hold across the boundary is
repaired at the top against the slices' FF views. The top times each slice by the slice's own
Liberty views, written from the final layout with its parasitics, one corner
a session, so that the top's repair sees the slice's input paths as they are
drawn. The top drives every slice input from a cell sized for its wire, and
a slow edge at a slice pin is paid for inside the slice, which the views
carry. Flat timing across both levels must be met on every clock at SS and
FF, and it is compared with the top's own view for each class of boundary
pins, at both corners. Flat timing is the figure of record, and a class
whose worst slack differs by more than 10 ps between the two is explained in
the run record.

Receive latency
~~~~~~~~~~~~~~~

Receive latency runs from the arrival of a flit's last quarter at its slice
pins to ``fab_rx_valid``, with programmed deskew delay excluded. The path is
a fixed chain of stages.

====================================  =========  ========
stage                                 clock      ns, max
====================================  =========  ========
lane pins to R1                       rx_clk     0.83
R2 to R5, elastic write               rx_clk     4.00
Gray bus to first synchronizer stage  core_clk   1.21
second synchronizer stage             core_clk   0.71
holding buffer and ``rxf_valid``      core_clk   0.71
common read decision, ``rxf_read``    core_clk   0.71
read into the flit register           core_clk   0.71
header check, receive buffer output   core_clk   0.71
total                                            9.59
====================================  =========  ========

The first stage is longest for data that arrives 0.55 ns after an edge and
is captured at the next edge plus 0.38 ns of insertion. R2 to R5 include the
deskew FIFO at delay 0. The Gray bus takes up to 0.5 ns, and its change then
waits up to one core period for an edge.

A lane trained at slip 0 or 1 selects its word from the older of the captured
words, which adds one rx_clk cycle when that lane is the latest, for
10.59 ns. Either total is under the 11 ns limit. The holding buffer adds no
stage, because its head is the register behind ``rxf_valid``. The registered
``rxf_read`` adds one core cycle, which splits the common read loop across
the band into two legs. The wait for a core edge after
the Gray bus lies anywhere within one core cycle, depending on the phase of
rx_clk to core_clk. With drift held still, it is the only part of the
latency that moves between retrainings.

Retry window
~~~~~~~~~~~~

A DATA flit stays in the retry buffer from its common write until an
acknowledgment of it returns. The TX path from the common write to the pins
is about 9.9 ns: 1.4 ns through the common write and column registers, 5.0 ns
in the TX FIFO and 3.5 ns through T1 to T4 and the output path. The flit
layer writes faster than tx_clk reads and is held back only by the room
flags, which see the read pointer about two words late. A flit therefore
finds about five entries ahead of it. The RX path to the common read is the
receive latency less the output register, about 8.9 ns.

=====================================================  ======
leg                                                    ns
=====================================================  ======
flit, common write to the pins                         9.9
far die, pins to the common read                       8.9
far die, header check and stamping at its next write   1.4
acknowledgment, common write to the pins               9.9
pins to the common read                                8.9
acknowledgment processing (``ack_base`` moves)         0.7
total, PHYs and channel excluded                       39.7
=====================================================  ======

At one flit a nanosecond, the 64-flit window lasts 64 ns. The link keeps its
full rate as long as both PHYs and the channel add up to no more than about
24 ns, both ways together. A lane trained at slip 0 or 1 on either die takes
up to 2 ns of that. The replay timer must outlast the whole round trip, or
it replays flits whose acknowledgment is on its way. Its reset value of 256
core cycles (182 ns) allows about 140 ns of PHYs and channel.

Size
~~~~

Before the first synthesis the sizes were estimated as below.

=========================  ===========  ===============  =========  ============
level                      flip-flops   cells as placed  instances  total cells
=========================  ===========  ===============  =========  ============
``d2d_slice``              16,000       72,000           4          288,000
``hackberry_d2d``, own     24,000       46,000           1          46,000
port                                                                334,000
=========================  ===========  ===============  =========  ============

A slice's largest stores are the TX FIFO (4,112 flip-flops, 8 entries of
514 bits), the deskew FIFOs (2,368, 37 lanes of four 16-bit words), the
elastic storage (2,080, 16 entries of 130 bits) and the holding buffer
(1,542, three words of 514 bits). The lane pipeline, the bit slip history and
the 74 LFSRs take most of the rest. The top's flip-flops are the fabric skid
buffer, the flit registers, the four-entry receive buffer (8,064) and the
SRAM data registers.

The requirements put the port at about 310,000 cells as placed, and the
estimate was 8% above. ``LANES`` stays at 32, because the count at 32 stays
under about 395,000 cells, while at 16 the port would come to about 190,000,
well below the requirements' figure.

The final layouts of release 1.1 (runs/2026-12-26-release-1.1-signoff.rst)
hold the counts below, as logic cells without taps and fill.

=========================  ===========  ===============  =========  ============
level                      flip-flops   cells as placed  instances  total cells
=========================  ===========  ===============  =========  ============
``d2d_slice``              18,566       73,698           4          294,792
``hackberry_d2d``, own     24,891       81,582           1          81,582
port                                                                376,374
=========================  ===========  ===============  =========  ============

The port is 21% above the requirements' 310,000. The top's own cells come to
about twice the estimate of 40,000 (46,000 with the four-entry receive
buffer). Synthesis gives 46,537, and the layout adds the rest. On the layout
of release 1.0 (85,946 cells from 46,405) these were 23,860 hold
buffers, almost all in front of the flit registers of the transmit and
receive columns (of the 21,239 before the final ECO, 11,613 stood on data
inputs, from the fabric ports, the SRAM outputs and the slices' ``rxf_*``
outputs, and 6,573 on scan inputs, for the shift mode), 8,964 port buffers (one for
every PHY and fabric port, the 4,744 of the strip included), 6,406 cells of
timing repair and 766 clock buffers. In a slice, synthesis gives 62,567
cells, and repair (8,568), hold buffers (2,716), port buffers (2,226) and the
clock trees (1,087) make up the rest.

Area and outline
~~~~~~~~~~~~~~~~

The outline was fixed at the RTL freeze from the frozen slice's cells. Its
last layout at the earlier outline held 12,377 um2 of cells, taps, clock
buffers and repair included. At 72% utilization that needs 17,190 um2 of
core, and with 1.08 um of margin on each side a slice of about 104 x 171 um.
The shape follows from the top. Four slices with three channels of at most
10 um stand side by side along the PHY edge, and the retry-buffer band above
them needs about 71 um for the 46.8 um SRAMs and the rows of interface and
fabric registers below and above them. A slice of that area and that height
gives the port its 1.8:1 outline.

==================  =======================  ====================================
item                size (um)                derivation
==================  =======================  ====================================
slice               103.968 x 171.18         722 steps of 144 nm (the M3 and M5
                                             track steps of both levels) by 634
                                             rows; 17,797 um2
slice core          101.808 x 169.02         17,207 um2, 71.9% for 12,377 um2
channel             8.064                    the least whole number of 144 nm
                                             steps above 8 um
port                440.208 x 244.62         four slices and three channels, out
                                             to a whole number of 432 nm steps
                                             (sites and tracks); height 1/1.8 of
                                             the width in whole rows
flit-layer band     440.208 x 71.244         above the 2.16 um strip and the
                                             slices
==================  =======================  ====================================

The port comes to 107,684 um2, or 0.108 mm2. The eight SRAMs take 12,450 um2
of the band's 31,360 um2. The utilization of each slice's final layout must
lie within 1.5 points of 72%.

The slice's width also has to hold its pins. The south edge carries 1,186 PHY
pins on 104 um, one every 88 nm. M3 and M5 take them in turn, and each
layer has a pin every 175 nm.

IR drop and power
~~~~~~~~~~~~~~~~~

The static drop from the bumps to any cell must stay within 3% of the supply
on each rail. The drops of the two levels add, and the limit is split
between them. A slice may drop 0.5% from its M6 supply pins, and the top
2.5% from the bump sources to the slice pins. The top takes the larger share
because it carries the whole port's current through the thin M9 and M8 at
about 2.3 W/mm2, about 0.24 W over the outline, while a slice's straps carry
its own current only a short way from its pins. The SRAMs have only a
typical timing view, so each is assumed to draw 5 mW (40 mW for the eight),
and every IR and power figure that rests on them is an estimate.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 32% of the cells at each level may be SLVT cells. The paths expected
to need them are the DBI decision and inversion of a whole word in T3, the
common read loop across the band and the fabric pins.

Clock targets
~~~~~~~~~~~~~

===========  ================================  ==================  ================
clock        skew                              insertion, max      counted from
===========  ================================  ==================  ================
tx_clk       60 ps within its slice            0.38 ns             slice clock pin
rx_clk       60 ps within its slice            0.38 ns             slice clock pin
core_clk     120 ps across the hierarchy       0.65 ns             block clock pin
===========  ================================  ==================  ================

The tx_clk and rx_clk limits follow from the PHY budgets above. The core_clk
skew is spent on the paths that cross a slice boundary, and the tightest of
them is the common read loop. It starts at the four slices' registered
``rxf_valid`` and ``rxf_more``, is decided in the middle of the band and
returns to the ``rxf_read`` register beside every slice, about 210 um each
way. After uncertainty and skew it has 0.709 - 0.021 - 0.120 = 0.568 ns for
clock-to-output, wire and the decision. The path from that register into the
slice's holding buffer has a cycle of its own.

Floorplan
---------

The port is a rectangle of 440.208 x 244.62 um with the PHY along the south
edge.

=====  ====================================================  ==========
edge   pins                                                  layers
=====  ====================================================  ==========
south  ``tx_lane_*``, ``rx_lane_*``, ``tx_clk0..3``,         M3, M5
       ``rx_clk0..3``, each on the track of its slice pin
north  ``fab_*`` in flit bit order, ``core_clk`` in the      M3, M5
       middle
west   ``reg_*``, ``core_rst_n``, ``tx_rst_n``,              M4, M6
       ``rx_rst_n0..3``
east   ``scan_in``, ``scan_out``, ``scan_en``,               M4, M6
       ``test_mode``
=====  ====================================================  ==========

==================  ======================  ==================
object              lower left (um)         size (um)
==================  ======================  ==================
port buffer strip   (0, 0)                  440.208 x 2.16
``u_slice<k>``      (112.032k, 2.196)       103.968 x 171.18
flit-layer band     (0, 173.376)            440.208 x 71.244
==================  ======================  ==================

The slices stand in lane order with slice 0 at the west and 8.064 um
channels between them. The strip below them holds one buffer for each PHY port,
clocks included, so that no top port meets a slice pin directly. Each top
PHY port lies on the same track as its slice pin 2 um above it.

Slice
~~~~~

The south edge of a slice holds its PHY pins. TX lanes fill the west half
with ``tx_clk`` in their middle and RX lanes the east half with ``rx_clk``
in theirs, each in lane order, byte group by byte group with the group's DBI
lanes. The parity lane sits next to the clock pin, because its bit combines
all four byte groups. TX launch and RX capture registers are placed in the
rows right behind their pins.

The TX datapath runs south from the core band to the pins in the west half,
and the RX datapath north from the pins to the elastic storage in the east
half, each byte group above its own lanes. The core band along the north
edge holds the TX FIFO storage, the elastic buffer's read side, the holding
buffer and the synchronizers. The pointer registers of both FIFOs are placed
next to their synchronizers to keep the Gray buses short.

The north edge carries the core-side pins: ``txf_*`` above the TX half and
``rxf_*`` above the RX half, each in byte group order, with ``ctl_*``,
``sts_*``, ``core_clk``, the resets and the scan pins between them. Signal
pins are on M3 and M5, and the supply pins on M6.

Flit-layer band
~~~~~~~~~~~~~~~

The band is divided into four columns, one above each slice. Column k
carries flit bits [512k+511:512k] from the fabric registers at the north
edge, through flit assembly and the SRAM read registers, to the slice's
``txf_*`` pins, and back from ``rxf_*`` through the flit registers and the
receive buffer to ``fab_rx_data``. The ``fab_*`` pins of those bits lie
above the same column, and the 2,048-bit paths run straight north and
south.

SRAMs 2k and 2k+1 hold slice k's bits and stand on either side of column k,
halfway up the band. All pins of the SRAM are on one long side, the west
side as drawn. SRAM 2k at the west is mirrored about its vertical axis and
SRAM 2k+1 at the east is not, and both pin sides then face the datapath of
the column, which runs between them and is about 35 um wide. The slice
interface registers lie in the rows below the SRAMs and the fabric registers
in the rows above. The SRAMs block M1 to M4 only, and the band routes over
them on M5 to M7.

Link control, the retry pointers and the register file lie at the west end,
above slice 0, which carries the header, and next to the register port. The
common write is registered there and again in each column. The common read
is decided in the middle of the band, between columns 1 and 2.

Routing and power
~~~~~~~~~~~~~~~~~

=================  ==========  ===============================================
level              signals     power
=================  ==========  ===============================================
``d2d_slice``      M1 to M6    rails on M1 and M2, straps on M5 and M6,
                               supply pins on M6
``hackberry_d2d``  M1 to M7    grid on M8 and M9, fed from bump sources on
                               M9, down to the slices' M6 pins through M7
=================  ==========  ===============================================

M7 is the top's only layer over the slices, and M8 and M9 carry power alone.
The grid is fed from the bump positions over the whole outline, so that no
part of the port draws its current along the thin layers from an edge.

Clock trees
-----------

The tx_clk and rx_clk trees are built inside each slice from its clock pin on
the south edge. The pin sits in the middle of its lane group, and the tree
reaches the launch or capture rows in both directions. The tx_clk tree is
kept short and the rx_clk tree is built for about 0.25 ns, the middle of the
capture window. At the top each ``tx_clk<k>`` and ``rx_clk<k>`` port passes
its buffer in the strip straight to the slice pin, and the top builds no tree
for these clocks.

``core_clk`` enters the top in the middle of the north edge. The top's tree
drives the band's registers and the ``core_clk`` pin of every slice. Each
slice pin is balanced as a sink whose insertion is the slice's internal
core_clk insertion, read from its timing view, so that the registers of the
top and of all four slices lie within 120 ps of each other. A new
slice layout brings a new timing view, and the top tree is then built again.

In scan shift mode every tree carries the 4.0 ns test clock as it is.

Flat timing of the routed top with the routed slices measures what neither
level's own timing sees: the core_clk skew between the top and the slices,
and the delay and skew of every Gray bus at both corners.
