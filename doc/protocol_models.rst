Protocol models
===============

The link protocol and the retry pipeline are model checked in Murphi
(rumur) before the retry RTL is written. ``make model`` runs both, on two
threads, and fails on any error. The models are in ``model/murphi/``.

Message model
-------------

``link_messages.m`` has two ports, each with a sender and a receiver, and
one channel each way. A channel keeps order, holds two flits, and carries
IDLE, DATA and INIT flits and a MARKER token that stands for the training
words of a side that has started training. The receiver can see any flit
with a parity error, or find its receive buffer full. While either side is
out of the active state, flits in flight can be lost. Each side can retrain
or take a core reset at any time. The link states are reduced to training,
exchange (aligned, sending LOCKED) and active. The fabric is a counter of
payload ids on each side.

=========================  =====================================================
parameter                  value
=========================  =====================================================
sequence numbers           modulo 8
window, retry buffer       3 flits
channel capacity           2 flits each way
payload ids                modulo 8
faults                     at most 2 (parity error, buffer full, loss,
                           retraining or core reset) before errors stop
=========================  =====================================================

Checked:

- every payload is delivered in order, once, except payloads that a core
  reset or a far restart dropped from a retry buffer,
- a retry buffer entry is held exactly while its flit is unacknowledged, and
  a replay never reads a freed entry,
- the window is never exceeded and no channel overflows,
- every flit is one that the receiving state expects,
- no deadlock,
- progress: from every state after errors stop, a state is reachable in
  which a payload taken after that point has been delivered.

After errors stop, the replay timer fires only when nothing is in flight and
the far side has nothing to acknowledge, which stands for a
``REPLAY_TIMEOUT`` longer than the round trip. An IDLE is sent only when it
carries a new acknowledgment or a NAK, when the last one was lost, or while
the far side waits for its restart to be confirmed. Repeated IDLEs with the
same acknowledgment change nothing and are left out.

Left out: DATA from port B (B sends INIT, IDLE, acknowledgments and NAKs
only), because data both ways did not finish in five minutes; more than two
faults; the receive buffer and ``fab_rx_ready``; lane lock, deskew and the
marker interval, which appear only as the three link states and the MARKER
token.

Retry pipeline model
--------------------

``retry_pipeline.m`` runs the sender side of the flit layer one core cycle
per rule, with every combination of inputs in each cycle: a new payload
offered or not, no acknowledgment or an ACK or NAK with any sequence number,
a replay timeout while flits are unacknowledged, a read by the far clock,
and the synchronized read pointer catching up.

=========================  =====================================================
part                       model
=========================  =====================================================
retry pointers             ``next_seq``, ``ack_base``, replay pointer, replay
                           start, sequence numbers modulo 8, window 4
SRAM                       4 entries, each holding the sequence number it was
                           written with; one port; read data one cycle later
read register              one stage between the SRAM output and the TX
                           multiplexer
common write               registered, written to the FIFO a cycle later
TX FIFO                    8 entries; the four slices are one FIFO, the
                           fullest, since they are written together
room flags                 ``txf_ready`` (two free) and ``txf_room`` (one
                           free) from the core view of the fill, which counts
                           a read only up to two cycles after it happens
=========================  =====================================================

Checked: every DATA written to the TX FIFO has the sequence number that
go-back-N requires (the next one, or the start of the latest replay or
pointer catch-up), a replay reads the entry written with that sequence
number, the SRAM is never read and written in one cycle, the FIFO never
overflows, no deadlock, and new flits keep going out.

Left out: the receive side, the value of the restamped acknowledgment, the
four slices draining at different rates, the FIFO start threshold and
underrun, and training words.

Results
-------

=================  ============  =================  ===============  =========
model              state size    states             rules fired      run time
=================  ============  =================  ===============  =========
link_messages      284 bits      2,584,602          9,060,096        71 s
retry_pipeline                   31,628             5,820,018        15 s
=================  ============  =================  ===============  =========

A run with three faults had passed 4,000,000 states without finishing in
five minutes and is not part of the target.

Findings
--------

Each finding is now a rule in the link protocol (doc/plan.rst, "Link
protocol"). The traces below are what the verifier printed with the rule
as first written, and each can become a bench test.

One side retrains alone (``TRAIN_DETECT``). A retrains while both are
active. B reads A's training words as flits with parity errors and NAKs
once, and stays active. A waits for training markers from B, which never
come. The verifier reports a deadlock after 17,885 states. The fix makes a
MARKER within 256 flit slots of the previous one a loss of alignment.

INIT sent once (``INIT_REPEAT``). B takes a core reset, and both train. A
goes active, sends INIT and then DATA seq 0 (payload 0) before it has taken
B's INIT with restart = 1. When it does, it drops payload 0 as lost and
sets ``next_seq`` to 0. B accepts payload 0 all the same, then discards
payload 1, sent again with seq 0, as a duplicate, and delivers payload 2.
Payload 1 is lost without a count. A corrupted INIT, or one whose restart
flag was cleared when the first copy left, leaves the far receiver
discarding every flit. The fix repeats INIT until the far INIT has been
accepted, keeps restart = 1 until the far side confirms it, and treats an
IDLE or DATA before the first INIT as a loss of alignment.

Acknowledgment passing the replay pointer (``REPLAY_CATCH_UP``). A sends
DATA 0, and its replay timer starts a replay from 0. B accepts DATA 0 and
acknowledges 1, which frees entry 0 before the replay has read it. The next
replay read is of a freed entry (11,298 states). The fix moves the replay
pointer up to ``ack_base``.

Stale INIT across a retraining. B, in the exchange state, accepts A's INIT,
then A retrains and sends a new INIT, which B discarded as a repeat. B's
own INIT with restart = 1 then moves A to seq 0 while B still expects 1,
and a payload is lost. The fix makes a training MARKER in the exchange
state forget the accepted INIT. This trace came from an earlier version of
the model, in which a training side was seen only through its current
state, and the MARKER token was added to keep the words in order. The model
has no switch for this rule.

SRAM port (``PORT_GUARD``). A NAK arrives in the cycle in which a new flit
is written to the SRAM, and the first replay read is issued in that same
cycle (4 states). The first read now waits one cycle.

Reads in flight after a catch-up (``SQUASH_ON_JUMP``). A sends seq 0 and 1,
the timer starts a replay from 0, and an ACK of 2 arrives while the read of
0 is in the read register. Without a discard, seq 0 goes out after the
catch-up to 2 (553 states). A restart or catch-up now discards both reads
in flight.

Decisions where the specification was silent, all checked by the models:

- The ack of a NAK frees entries like any other ack.
- A NAK equal to the start of a replay that has already ended starts a new
  one. The verifier showed a timer replay and a NAK for the same gap giving
  two replays, at most one window of duplicates, and the NAK can be the only
  notice that a replayed flit was lost.
- Retraining ends a running replay and drops a NAK not yet sent. The INIT of
  the far side then starts the replay from its ack.
- The outstanding-NAK flag is cleared when the far INIT is accepted.
- The replay timer is held outside the active state and until the far INIT
  has been accepted.
- A NAK not yet sent is dropped when a flit is accepted first. The model
  passes without this rule too. It saves one needless replay.
- ``CNT_LOST`` can count flits that the reset die had already delivered, and
  the reset die's own unacknowledged flits are lost without a count.
