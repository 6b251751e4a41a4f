from lane_code import ALL_LANES, LOCKED, MARKER, PATTERN, UI, UI_MASK, LineWord, RxDecoder

MIN_SLIP = -1
MAX_SLIP = 17
HALF_SLIPS = (range(0, 8), range(8, 16))
HALF_WORDS = 17
CONFIRM_WORDS = 16
DESKEW_WORDS = 4
VOTE_LANES = 24
MARKER_TIMEOUT = 512
REFERENCE_LANE = 0


def window_of(words):
    """48-bit window of the last three words of a lane, oldest in bits [15:0]."""
    oldest, middle, newest = words
    return oldest | (middle << UI) | (newest << (2 * UI))


def slip_select(window, slip):
    return (window >> (slip + 15)) & UI_MASK


def marker_kind(bits):
    for kind, pattern in PATTERN.items():
        if bits == pattern:
            return kind
    return None


class Lane:
    def __init__(self):
        self.history = [0, 0, 0]
        self.reset_search()

    def reset_search(self):
        self.locked = False
        self.slip = None
        self.trained_slip = None
        self.count = None
        self.candidate = None
        self.queue = []

    def capture(self, bits):
        self.history = self.history[1:] + [bits]
        return window_of(self.history)


class SliceReceiver:
    """Word-level model of R2 to R5 of one slice.

    Call step() once per rx_clk word with the captured LineWord. Writes to
    the elastic buffer are appended to self.writes as (data, parity_error,
    marker_follow). A slip move takes effect on the word after the marker
    that caused it, which is earlier than any pipeline can manage, so words
    selected between a drift and its marker may differ from the RTL.
    """

    def __init__(self, slice_offset=0):
        self.lanes = [Lane() for _ in range(ALL_LANES)]
        self.slice_offset = slice_offset
        self.word_count = 0
        self.search_words = 0
        self.locked = False
        self.delays = None
        self.decoder = RxDecoder()
        self.marker_follow = False
        self.far_locked = False
        self.since_marker = 0
        self.writes = []
        self.events = []
        self.ambiguous = []

    def unlock(self, reason):
        if self.locked or any(lane.locked for lane in self.lanes):
            self.events.append((self.word_count, "loa", reason))
        self.search_words = 0
        self.locked = False
        self.delays = None
        for lane in self.lanes:
            lane.reset_search()

    def retrain(self):
        self.search_words = 0
        self.locked = False
        self.delays = None
        for lane in self.lanes:
            lane.reset_search()

    def set_offset(self, offset):
        self.slice_offset = offset
        self.retrain()

    def step(self, word):
        n = self.word_count
        for index, lane in enumerate(self.lanes):
            window = lane.capture(word.lane(index))
            if lane.locked:
                self.track(lane, window)
            else:
                self.search(index, lane, window, n)

        if self.locked:
            self.align_and_decode()
        elif all(lane.locked for lane in self.lanes):
            self.deskew()

        self.word_count += 1
        self.search_words += 1

    def search(self, index, lane, window, n):
        # a lane without a candidate looks at the half of slips that the slice
        # holds, and one with a candidate c at c-1 to c+6
        if lane.candidate is None:
            slips = HALF_SLIPS[(self.search_words // HALF_WORDS) % 2]
        else:
            slips = [s for s in range(lane.candidate[0] - 1, lane.candidate[0] + 7) if 0 <= s <= 15]
        slip = None
        for s in slips:
            if marker_kind(slip_select(window, s)) is not None:
                slip = s
                break

        if lane.candidate is not None:
            candidate_slip, candidate_word = lane.candidate
            due = candidate_word + CONFIRM_WORDS
            if slip is None:
                if n == due:
                    self.ambiguous.append((n, index, "no match at confirmation"))
                    lane.candidate = None
                return
            if slip == candidate_slip and n == due:
                lane.locked = True
                lane.slip = slip
                lane.trained_slip = slip
                lane.count = n % 16
                lane.queue = []
                self.events.append((n, "lane_locked", index, slip))
                return
            if slip == candidate_slip:
                self.ambiguous.append((n, index, "same slip before confirmation"))
        if slip is not None:
            lane.candidate = (slip, n)

    def track(self, lane, window):
        matches = {}
        for delta in (-1, 0, 1):
            s = lane.slip + delta
            if MIN_SLIP - 1 <= s <= MAX_SLIP:
                matches[delta] = marker_kind(slip_select(window, s))
            else:
                matches[delta] = None
        entry = (slip_select(window, lane.slip), matches)
        lane.queue.append(entry)
        if len(lane.queue) > DESKEW_WORDS + 1:
            lane.queue.pop(0)

    def deskew(self):
        reference = self.lanes[REFERENCE_LANE].count
        offsets = []
        for lane in self.lanes:
            offsets.append(((lane.count - reference + 8) % 16) - 8)
        latest = max(offsets)
        delays = [latest - offset + self.slice_offset for offset in offsets]
        if max(delays) > DESKEW_WORDS - 1:
            self.unlock("skew")
            return
        self.delays = delays
        self.locked = True
        self.since_marker = 0
        self.events.append((self.word_count, "locked", tuple(delays)))

    def align_and_decode(self):
        bits = []
        matches = []
        for lane, delay in zip(self.lanes, self.delays):
            if len(lane.queue) <= delay:
                return
            entry_bits, entry_matches = lane.queue[-1 - delay]
            bits.append(entry_bits)
            matches.append(entry_matches)

        votes = {MARKER: 0, LOCKED: 0}
        matching_lanes = 0
        for lane_matches in matches:
            kinds = {kind for kind in lane_matches.values() if kind is not None}
            if kinds:
                matching_lanes += 1
            for kind in kinds:
                votes[kind] += 1

        if matching_lanes >= VOTE_LANES:
            self.on_marker(votes, matches)
            return

        self.since_marker += 1
        if self.since_marker >= MARKER_TIMEOUT:
            self.unlock("timeout")
            return

        data, parity_error = self.decoder.decode(LineWord.from_lanes(bits))
        self.writes.append((data, parity_error, self.marker_follow))
        self.marker_follow = False

    def on_marker(self, votes, matches):
        if votes[MARKER] == votes[LOCKED]:
            self.ambiguous.append((self.word_count, None, "marker vote tie"))
        self.far_locked = votes[LOCKED] > votes[MARKER]
        self.decoder.marker()
        self.marker_follow = True
        self.since_marker = 0

        for index, (lane, lane_matches) in enumerate(zip(self.lanes, matches)):
            if lane_matches[0] is not None:
                continue
            if lane_matches[-1] is not None:
                move = -1
            elif lane_matches[1] is not None:
                move = 1
            else:
                self.unlock("lane %d lost the marker" % index)
                return
            if abs(lane.slip + move - lane.trained_slip) > 1:
                self.unlock("lane %d drifted beyond one UI" % index)
                return
            lane.slip += move
            self.events.append((self.word_count, "drift", index, move))
