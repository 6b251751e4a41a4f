LANES = 32
GROUPS = LANES // 8
DBI_LANE = LANES
PAR_LANE = LANES + GROUPS
ALL_LANES = PAR_LANE + 1
UI = 16
UI_MASK = (1 << UI) - 1
LFSR_MASK = (1 << 23) - 1
DBI_LIMIT = 4

DATA, MARKER, TRAIN, LOCKED = 0, 1, 2, 3
KIND_NAMES = {DATA: "DATA", MARKER: "MARKER", TRAIN: "TRAIN", LOCKED: "LOCKED"}
PATTERN = {MARKER: 0xF628, LOCKED: 0x09D7}


def seed(lane):
    return ((lane & 0x3F) << 17) | 0x1ACE5


def lfsr_step(state):
    feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)) & 1
    return ((state << 1) | feedback) & LFSR_MASK


def lfsr_word(state):
    """Return the 16 output bits (UI u on bit u) and the state 16 steps on."""
    bits = 0
    for u in range(UI):
        bits |= ((state >> 22) & 1) << u
        state = lfsr_step(state)
    return bits, state


def popcount(value):
    return bin(value).count("1")


class LineWord:
    """One word on the 37 lanes of a slice, in the port layout."""

    __slots__ = ("data", "dbi", "par")

    def __init__(self, data=0, dbi=0, par=0):
        self.data = data
        self.dbi = dbi
        self.par = par

    @classmethod
    def from_lanes(cls, lanes):
        word = cls()
        for lane, bits in enumerate(lanes):
            word.set_lane(lane, bits)
        return word

    def lane(self, lane):
        if lane < DBI_LANE:
            return (self.data >> (UI * lane)) & UI_MASK
        if lane < PAR_LANE:
            return (self.dbi >> (UI * (lane - DBI_LANE))) & UI_MASK
        return self.par & UI_MASK

    def lanes(self):
        return [self.lane(lane) for lane in range(ALL_LANES)]

    def set_lane(self, lane, bits):
        bits &= UI_MASK
        if lane < DBI_LANE:
            shift = UI * lane
            self.data = (self.data & ~(UI_MASK << shift)) | (bits << shift)
        elif lane < PAR_LANE:
            shift = UI * (lane - DBI_LANE)
            self.dbi = (self.dbi & ~(UI_MASK << shift)) | (bits << shift)
        else:
            self.par = bits

    def flip(self, lane, ui):
        self.set_lane(lane, self.lane(lane) ^ (1 << ui))

    def copy(self):
        return LineWord(self.data, self.dbi, self.par)

    def __eq__(self, other):
        return (self.data, self.dbi, self.par) == (other.data, other.dbi, other.par)

    def __repr__(self):
        return "LineWord(data=%0128x, dbi=%016x, par=%04x)" % (self.data, self.dbi, self.par)


def uniform_word(bits):
    return LineWord.from_lanes([bits] * ALL_LANES)


def transpose(data):
    """Split a 512-bit word into per-UI 32-bit columns (bit l is lane l)."""
    columns = [0] * UI
    for lane in range(LANES):
        bits = (data >> (UI * lane)) & UI_MASK
        for u in range(UI):
            if (bits >> u) & 1:
                columns[u] |= 1 << lane
    return columns


def untranspose(columns):
    data = 0
    for u, column in enumerate(columns):
        for lane in range(LANES):
            if (column >> lane) & 1:
                data |= 1 << (UI * lane + u)
    return data


class Scrambler:
    """The 37 lane LFSRs of one side of a slice."""

    def __init__(self):
        self.reseed()

    def reseed(self):
        self.state = [seed(lane) for lane in range(ALL_LANES)]

    def next_word(self):
        """Output bits of every lane for one word, advancing all LFSRs 16 steps."""
        out = []
        for lane in range(ALL_LANES):
            bits, self.state[lane] = lfsr_word(self.state[lane])
            out.append(bits)
        return out


def encode_data(data, prbs, invert_parity=False):
    """Encode one DATA word given the 37 lanes' PRBS bits for the word."""
    columns = transpose(data)
    line_columns = [0] * UI
    dbi_lanes = [0] * GROUPS
    par = 0
    for u in range(UI):
        d = columns[u]
        p = popcount(d) & 1
        if invert_parity:
            p ^= 1
        x = d
        for lane in range(LANES):
            x ^= ((prbs[lane] >> u) & 1) << lane
        q = p ^ ((prbs[PAR_LANE] >> u) & 1)
        line = x
        for group in range(GROUPS):
            byte = (x >> (8 * group)) & 0xFF
            if popcount(byte) > DBI_LIMIT:
                line ^= 0xFF << (8 * group)
                dbi_lanes[group] |= 1 << u
                q ^= 1
        line_columns[u] = line
        par |= q << u
    word = LineWord(untranspose(line_columns), 0, par)
    for group in range(GROUPS):
        word.set_lane(DBI_LANE + group, dbi_lanes[group])
    return word


def decode_data(word, prbs):
    """Undo DBI, descramble and check parity. Returns (data, parity_error, failing UI mask)."""
    columns = transpose(word.data)
    dbi_lanes = [word.lane(DBI_LANE + group) for group in range(GROUPS)]
    data_columns = [0] * UI
    failing = 0
    for u in range(UI):
        line = columns[u]
        dbi_parity = 0
        for group in range(GROUPS):
            bit = (dbi_lanes[group] >> u) & 1
            dbi_parity ^= bit
            if bit:
                line ^= 0xFF << (8 * group)
        d = line
        for lane in range(LANES):
            d ^= ((prbs[lane] >> u) & 1) << lane
        q = ((word.par >> u) & 1) ^ dbi_parity
        p = q ^ ((prbs[PAR_LANE] >> u) & 1)
        if p != (popcount(d) & 1):
            failing |= 1 << u
        data_columns[u] = d
    return untranspose(data_columns), failing != 0, failing


class TxEncoder:
    """T2/T3 of the transmit pipeline as a word function, one call per tx_clk word."""

    def __init__(self):
        self.scrambler = Scrambler()

    def encode(self, kind, data=0, invert_parity=False):
        if kind in PATTERN:
            word = uniform_word(PATTERN[kind])
            self.scrambler.reseed()
            return word
        prbs = self.scrambler.next_word()
        if kind == TRAIN:
            prbs[PAR_LANE] ^= UI_MASK
            return LineWord.from_lanes(prbs)
        return encode_data(data, prbs, invert_parity)


class RxDecoder:
    """R4 descrambler of an aligned word stream (after deskew)."""

    def __init__(self):
        self.scrambler = Scrambler()

    def marker(self):
        self.scrambler.reseed()

    def decode(self, word):
        prbs = self.scrambler.next_word()
        data, parity_error, _ = decode_data(word, prbs)
        return data, parity_error
