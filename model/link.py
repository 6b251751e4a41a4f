import random

SEQ_MOD = 256
WINDOW = 64
IDLE, DATA, INIT, RESERVED = 0, 1, 2, 3
CHECK = 0xA5


def seq_diff(a, b):
    return (a - b) % SEQ_MOD


class Flit:
    __slots__ = ("type", "nak", "restart", "seq", "ack", "check", "payload", "parity_error")

    def __init__(self, type, seq=0, ack=0, nak=False, restart=False, payload=None):
        self.type = type
        self.nak = nak
        self.restart = restart
        self.seq = seq
        self.ack = ack
        self.check = CHECK
        self.payload = payload
        self.parity_error = False

    def __repr__(self):
        names = {IDLE: "IDLE", DATA: "DATA", INIT: "INIT", RESERVED: "RSVD"}
        text = "%s seq=%d ack=%d" % (names[self.type], self.seq, self.ack)
        if self.nak:
            text += " nak"
        if self.restart:
            text += " restart"
        if self.parity_error:
            text += " perr"
        return text


class Endpoint:
    """Sender and receiver of one die, one flit slot per call of transmit()."""

    def __init__(self, name, replay_timeout=256, rx_buffer=4):
        self.name = name
        self.replay_timeout = replay_timeout
        self.rx_buffer_size = rx_buffer
        self.core_reset()
        self.restart_flag = False

    def core_reset(self):
        self.next_seq = 0
        self.ack_base = 0
        self.retry = [None] * WINDOW
        self.replay_next = None
        self.replay_start = None
        self.timer = 0
        self.expected = 0
        self.nak_outstanding = False
        self.nak_request = False
        self.initialized = False
        self.init_pending = False
        self.restart_flag = True
        self.rx_buffer = []
        self.delivered = []
        self.offered = []
        self.kept_from = 0
        self.counters = {"parity": 0, "nak": 0, "replay": 0, "lost": 0, "drop_full": 0}

    # training boundary

    def start_training(self):
        self.initialized = False
        self.init_pending = False
        self.nak_request = False

    def become_active(self):
        self.init_pending = True

    # sender

    def unacked(self):
        return seq_diff(self.next_seq, self.ack_base)

    def start_replay(self, start):
        self.replay_start = start
        self.replay_next = start
        self.timer = 0
        self.counters["replay"] += 1

    def transmit(self, source):
        ack = self.expected
        nak = self.nak_request
        self.nak_request = False
        if nak:
            self.counters["nak"] += 1

        if self.init_pending:
            self.init_pending = False
            flit = Flit(INIT, self.next_seq, ack, nak, self.restart_flag)
            self.restart_flag = False
        elif self.replay_next is not None:
            seq = self.replay_next
            flit = Flit(DATA, seq, ack, nak, payload=self.retry[seq % WINDOW])
            self.replay_next = (seq + 1) % SEQ_MOD
            if self.replay_next == self.next_seq:
                self.replay_next = None
                self.replay_start = None
        elif source and self.unacked() < WINDOW:
            payload = source.pop(0)
            self.retry[self.next_seq % WINDOW] = payload
            flit = Flit(DATA, self.next_seq, ack, nak, payload=payload)
            self.offered.append(payload)
            self.next_seq = (self.next_seq + 1) % SEQ_MOD
        else:
            flit = Flit(IDLE, 0, ack, nak)

        self.tick_timer()
        return flit

    def tick_timer(self):
        if self.unacked() == 0:
            self.timer = 0
            return
        self.timer += 1
        if self.timer >= self.replay_timeout:
            self.start_replay(self.ack_base)

    def take_ack(self, ack, nak):
        if seq_diff(ack, self.ack_base) > seq_diff(self.next_seq, self.ack_base):
            return
        if ack != self.ack_base:
            self.ack_base = ack
            self.timer = 0
        if nak and ack != self.next_seq and not (self.replay_next is not None and self.replay_start == ack):
            self.start_replay(ack)

    # receiver

    def request_nak(self):
        if not self.nak_outstanding:
            self.nak_outstanding = True
            self.nak_request = True

    def receive(self, flit):
        if flit.parity_error or flit.check != CHECK or flit.type == RESERVED:
            self.counters["parity"] += 1
            self.request_nak()
            return

        if flit.type == INIT:
            self.initialized = True
            if flit.restart:
                self.counters["lost"] += self.unacked()
                self.kept_from = len(self.offered)
                self.ack_base = flit.ack
                self.next_seq = flit.ack
                self.replay_next = None
                self.replay_start = None
                self.timer = 0
                self.expected = flit.seq
                self.nak_outstanding = False
            else:
                self.take_ack(flit.ack, True)
            return

        if not self.initialized:
            return

        self.take_ack(flit.ack, flit.nak)

        if flit.type != DATA:
            return
        if flit.seq == self.expected:
            if len(self.rx_buffer) < self.rx_buffer_size:
                self.rx_buffer.append(flit.payload)
                self.expected = (self.expected + 1) % SEQ_MOD
                self.nak_outstanding = False
            else:
                self.counters["drop_full"] += 1
                self.request_nak()
        elif 0 < seq_diff(self.expected, flit.seq) <= WINDOW:
            pass
        else:
            self.request_nak()

    def drain(self, count=1):
        for _ in range(count):
            if self.rx_buffer:
                self.delivered.append(self.rx_buffer.pop(0))


class Link:
    """Two endpoints joined by a channel of fixed delay in flit slots each way."""

    def __init__(self, delay=20, seed=1, replay_timeout=256, rx_buffer=4):
        self.a = Endpoint("a", replay_timeout, rx_buffer)
        self.b = Endpoint("b", replay_timeout, rx_buffer)
        self.delay = delay
        self.random = random.Random(seed)
        self.error_rate = 0.0
        self.stall_rate = 0.0
        self.corrupt_next = {"a": 0, "b": 0}
        self.wires = {"a": [], "b": []}
        self.slot = 0
        self.active = False
        self.source = {"a": [], "b": []}

    def load(self, name, payloads):
        self.source[name].extend(payloads)

    def activate(self):
        self.wires = {"a": [], "b": []}
        self.a.start_training()
        self.b.start_training()
        self.a.become_active()
        self.b.become_active()
        self.active = True

    def step(self):
        for sender, receiver in ((self.a, self.b), (self.b, self.a)):
            flit = sender.transmit(self.source[sender.name])
            if self.corrupt_next[sender.name] > 0:
                self.corrupt_next[sender.name] -= 1
                flit.parity_error = True
            elif self.random.random() < self.error_rate:
                flit.parity_error = True
            wire = self.wires[sender.name]
            wire.append(flit)
            if len(wire) > self.delay:
                receiver.receive(wire.pop(0))
        for endpoint in (self.a, self.b):
            if self.random.random() >= self.stall_rate:
                endpoint.drain()
        self.slot += 1

    def run(self, slots):
        for _ in range(slots):
            self.step()
