from lane_code import ALL_LANES, UI, UI_MASK, LineWord

HISTORY_WORDS = 8


class Channel:
    """Per-lane delay in UI between the transmit pins and the receive pins.

    A lane delayed by k UI shows, in UI u of receive word n, the bit that
    left in UI 16n + u - k. Bits before the first word are zero.
    """

    def __init__(self, skew):
        assert len(skew) == ALL_LANES
        assert all(0 <= k <= (HISTORY_WORDS - 1) * UI for k in skew)
        self.skew = list(skew)
        self.streams = [0] * ALL_LANES

    def drift(self, lane, move):
        self.skew[lane] += move

    def pass_word(self, word):
        out = LineWord()
        top = (HISTORY_WORDS - 1) * UI
        for lane in range(ALL_LANES):
            stream = (self.streams[lane] >> UI) | (word.lane(lane) << top)
            self.streams[lane] = stream
            out.set_lane(lane, (stream >> (top - self.skew[lane])) & UI_MASK)
        return out
