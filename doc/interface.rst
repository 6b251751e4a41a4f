hackberry-d2d interface
=======================

All ports are active high unless the name ends in ``_n``. Widths are for
``LANES`` = 32.

Top level ports (hackberry_d2d)
-------------------------------

=========================  =====  =========  =============================================
port                       dir    clock      meaning
=========================  =====  =========  =============================================
``core_clk``               in                core clock, 1.41 GHz
``tx_clk0..3``             in                PHY transmit clock of slice k
``rx_clk0..3``             in                forwarded receive clock of slice k
``core_rst_n``             in     async      core reset
``tx_rst_n``               in     async      reset of all four tx_clk domains
``rx_rst_n0..3``           in     async      reset of slice k's rx_clk domain
``fab_tx_valid``           in     core_clk   a fabric flit payload is offered
``fab_tx_ready``           out    core_clk   the port takes it in this cycle
``fab_tx_data[2015:0]``    in     core_clk   payload, becomes flit bits [2047:32]
``fab_rx_valid``           out    core_clk   a received payload is offered
``fab_rx_ready``           in     core_clk   the fabric takes it in this cycle
``fab_rx_data[2015:0]``    out    core_clk   payload, flit bits [2047:32]
``reg_req``                in     async      four-phase register request
``reg_ack``                out    core_clk   register acknowledge
``reg_write``              in     async      1 write, 0 read; stable while reg_req is 1
``reg_addr[11:0]``         in     async      byte address, 32-bit registers
``reg_wdata[31:0]``        in     async      write data
``reg_rdata[31:0]``        out    core_clk   read data, valid while reg_ack is 1
``tx_lane_data[2047:0]``   out    tx_clk k   slice k on bits [512k+511:512k]
``tx_lane_dbi[255:0]``     out    tx_clk k   slice k on bits [64k+63:64k]
``tx_lane_par[63:0]``      out    tx_clk k   slice k on bits [16k+15:16k]
``rx_lane_data[2047:0]``   in     rx_clk k   as transmit
``rx_lane_dbi[255:0]``     in     rx_clk k   as transmit
``rx_lane_par[63:0]``      in     rx_clk k   as transmit
``scan_en``                in                scan shift enable
``test_mode``              in                test mode
``scan_in[63:0]``          in                slice k chains on [12k+11:12k], top chains
                                             on [63:48]
``scan_out[63:0]``         out               as scan_in
=========================  =====  =========  =============================================

Slice ports (d2d_slice)
-----------------------

=========================  =====  =========  =============================================
port                       dir    clock      meaning
=========================  =====  =========  =============================================
``core_clk``               in
``tx_clk``                 in
``rx_clk``                 in
``core_rst_n``             in     async
``tx_rst_n``               in     async
``rx_rst_n``               in     async
``tx_lane_data[511:0]``    out    tx_clk     lane l, UI u on bit 16l+u
``tx_lane_dbi[63:0]``      out    tx_clk     byte group g on bits [16g+15:16g]
``tx_lane_par[15:0]``      out    tx_clk
``rx_lane_data[511:0]``    in     rx_clk
``rx_lane_dbi[63:0]``      in     rx_clk
``rx_lane_par[15:0]``      in     rx_clk
``txf_write``              in     core_clk   write one entry
``txf_kind[1:0]``          in     core_clk   0 DATA, 1 MARKER, 2 TRAIN, 3 LOCKED
``txf_data[511:0]``        in     core_clk   entry data (DATA only)
``txf_ready``              out    core_clk   room for two more entries
``txf_room``               out    core_clk   room for one more entry
``rxf_valid``              out    core_clk   the holding buffer's head is valid
``rxf_more``               out    core_clk   the holding buffer holds two words or more
``rxf_read``               in     core_clk   pop the head (only with rxf_valid)
``rxf_data[511:0]``        out    core_clk   head word
``rxf_flags[1:0]``         out    core_clk   [0] parity error, [1] marker-follow
``ctl_rx_train``           in     core_clk   rising edge restarts lane training
``ctl_rx_offset[1:0]``     in     core_clk   slice-wide deskew offset in words
``sts_rx_locked``          out    core_clk   all lanes locked and deskewed
``sts_rx_far_locked``      out    core_clk   the last marker seen was LOCKED
``sts_rx_loa``             out    core_clk   one-cycle pulse per loss of alignment
``sts_rx_overrun``         out    core_clk   one-cycle pulse per elastic overrun
``sts_tx_underrun``        out    core_clk   one-cycle pulse per TX FIFO underrun
``sts_rx_active``          out    core_clk   the rx_clk domain is out of reset
``sts_tx_active``          out    core_clk   the tx_clk domain is out of reset
``scan_en``                in
``test_mode``              in
``scan_in[11:0]``          in                chains 0-3 core_clk, 4-5 tx_clk, 6-11 rx_clk
``scan_out[11:0]``         out
=========================  =====  =========  =============================================

Slice write rules. ``txf_write`` may be 1 only in a cycle in which
``txf_ready`` was 1 in the previous cycle, or ``txf_room`` was 1 in the
previous cycle and ``txf_write`` was 0 in the previous cycle. A write
against a full FIFO is ignored and counted as nothing.

Slice read rules. ``rxf_read`` may be 1 only while ``rxf_valid`` is 1. Both
flags are register outputs, so a registered ``rxf_read`` may be 1 in a cycle
after one in which ``rxf_valid`` was 1 and ``rxf_read`` was 0, or after one
in which ``rxf_more`` and ``rxf_read`` were both 1.

Register port
-------------

The register port is a four-phase handshake. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` at least two core cycles
before it raises ``reg_req``, and keeps them until ``reg_ack`` rises. The
port synchronizes ``reg_req`` in two stages and performs the access in the
cycle after it sees the request. It loads ``reg_rdata`` at the fourth and
raises ``reg_ack`` at the fifth core_clk edge after ``reg_req`` rises. The
requester then lowers ``reg_req``, and the port lowers ``reg_ack`` at the
third edge after that. A synchronizer stage that resolves late adds one edge
to either figure. While ``core_rst_n`` is low, ``reg_ack`` is 0 and no
access happens. A request that is high when the reset ends is served as a
new request.

===========  ======================  ====  ==========  ==========================================
address      name                    type  reset       meaning
===========  ======================  ====  ==========  ==========================================
0x000        ``ID``                  RO    0xD2D00100  block identifier
0x004        ``CTRL``                RW    0x00000000  [0] link enable, [1] retrain (write 1,
                                                         reads 0)
0x008        ``STATUS``              RO                [2:0] link state, [7:4] slices locked,
                                                         [11:8] slices far locked, [12] aligned
0x00C        ``REPLAY_TIMEOUT``      RW    0x00000100  [15:0] replay timer in core cycles (timer
                                                         replays repeat every value + 1 cycles
                                                         while nothing is acknowledged)
0x010        ``CNT_PARITY``          RC    0           flits with parity error or bad check byte
0x014        ``CNT_NAK``             RC    0           NAKs sent
0x018        ``CNT_REPLAY``          RC    0           replays started (NAK or timer)
0x01C        ``CNT_RETRAIN``         RC    0           trainings started after the first since
                                                         the core reset, re-enables included
0x020        ``CNT_LOST``            RC    0           flits dropped on a far-side restart
0x024        ``CNT_DROP_FULL``       RC    0           flits discarded with the receive buffer full
0x028        ``EVENTS``              W1C   0           sticky: [3:0] loss of alignment per slice,
                                                         [7:4] overrun, [11:8] underrun
===========  ======================  ====  ==========  ==========================================

Link states: 0 DISABLED, 1 TRAIN, 2 OFFSET, 3 ALIGN, 4 EXCHANGE, 5 ACTIVE.

Access rules. Other addresses, and the bits without a name (``CTRL``
[31:2], ``REPLAY_TIMEOUT`` [31:16], ``STATUS`` [3] and [31:13], ``EVENTS``
[31:12]), read 0 and ignore writes. A write to an RO or RC register is
ignored. RC counters saturate at 0xFFFFFFFF and clear when read. A read
returns the value before any event of the same cycle, and an event in the
cycle of a clearing read counts from 0, so no event is lost. In ``EVENTS``,
an event in the same cycle as a write of 1 to its bit leaves the bit set. A
write of ``CTRL`` retrain while training restarts the training. Clearing
link enable stops sending and receiving flits at once; the link returns to
DISABLED. A disabled port sends TRAIN words with a MARKER every 16th word, so
that an active far die sees a training and leaves the active state, and it
discards every word it receives. ``CNT_PARITY`` counts only flits that
arrive after the first INIT of a training, because the far die's training
words read as bad flits.

Events. A bit of ``EVENTS`` [3:0] is set only by its slice's own loss of
alignment (``sts_rx_loa``). A loss of alignment that the flit layer finds
(an early MARKER in the active state, IDLE or DATA before the first INIT,
or marker-follow flags that disagree) sets no bit and only starts a
training. When one slice loses alignment, the other slices can report
overruns in [7:4] before the training reaches them.

Fabric interfaces
-----------------

A transfer happens in a cycle in which valid and ready are both 1.
``fab_tx_ready`` is 0 while ``core_rst_n`` is low or its input buffer,
which holds three payloads, is full. The port takes flits while the link
trains and sends them once it is active. ``fab_tx_valid`` may fall, and
``fab_tx_data`` change, in any cycle without a transfer, because the port
takes only the payload of a transfer cycle. ``fab_rx_valid`` is 0 during
reset and is held with its data until taken. Payloads are delivered in
order, each exactly once, across bit errors, replays and retrainings; only a
core reset of either die loses flits, which ``CNT_LOST`` counts on the far
die.
