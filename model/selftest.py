import argparse
import random
import subprocess
import sys
import traceback

import channel
import lane_code
import link
import rx_align
from lane_code import (ALL_LANES, DATA, DBI_LANE, GROUPS, LANES, LOCKED, MARKER, PAR_LANE, PATTERN, TRAIN, UI,
                       LineWord, RxDecoder, Scrambler, TxEncoder, decode_data, encode_data, lfsr_step, seed,
                       transpose)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def random_prbs(rng):
    return [rng.getrandbits(UI) for _ in range(ALL_LANES)]


# scrambler

def gf2_mulmod(a, b, poly, degree):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= poly
    return result


def gf2_powmod(exponent, poly, degree):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = gf2_mulmod(result, base, poly, degree)
        base = gf2_mulmod(base, base, poly, degree)
        exponent >>= 1
    return result


@check
def scrambler_polynomial_is_primitive():
    poly = (1 << 23) | (1 << 21) | (1 << 16) | (1 << 8) | (1 << 5) | (1 << 2) | 1
    period = (1 << 23) - 1
    expect(gf2_powmod(period, poly, 23) == 1, "x^(2^23-1) != 1")
    for factor in (47, 178481):
        expect(gf2_powmod(period // factor, poly, 23) != 1, "period divides (2^23-1)/%d" % factor)


@check
def scrambler_follows_its_polynomial():
    # a Fibonacci register shifting left yields the reciprocal recurrence
    state = seed(5)
    out = []
    for _ in range(400):
        out.append((state >> 22) & 1)
        state = lfsr_step(state)
    for t in range(len(out) - 23):
        expect(out[t + 23] == out[t] ^ out[t + 2] ^ out[t + 7] ^ out[t + 15] ^ out[t + 18] ^ out[t + 21],
               "output bit %d breaks x^23+x^21+x^16+x^8+x^5+x^2+1" % (t + 23))


@check
def seeds_are_lane_numbers():
    expect(seed(0) == 0x01ACE5, "seed of lane 0")
    expect(seed(36) == (36 << 17) | 0x1ACE5, "seed of lane 36")
    expect(len({seed(lane) for lane in range(ALL_LANES)}) == ALL_LANES, "seeds not distinct")


@check
def word_uses_sixteen_states():
    scrambler = Scrambler()
    first = scrambler.next_word()
    state = seed(7)
    bits = 0
    for u in range(2 * UI):
        bits |= ((state >> 22) & 1) << u
        state = lfsr_step(state)
    second = scrambler.next_word()
    expect(first[7] == bits & 0xFFFF and second[7] == bits >> UI, "lane 7 word bits")


# encoding

@check
def decode_inverts_encode():
    rng = random.Random(11)
    for _ in range(60):
        data = rng.getrandbits(512)
        prbs = random_prbs(rng)
        word = encode_data(data, prbs)
        decoded, parity_error, _ = decode_data(word, prbs)
        expect(decoded == data and not parity_error, "round trip of %0128x" % data)
    for data in (0, (1 << 512) - 1):
        prbs = random_prbs(rng)
        decoded, parity_error, _ = decode_data(encode_data(data, prbs), prbs)
        expect(decoded == data and not parity_error, "round trip of constant word")


@check
def every_single_bit_error_is_seen():
    rng = random.Random(12)
    for _ in range(6):
        data = rng.getrandbits(512)
        prbs = random_prbs(rng)
        word = encode_data(data, prbs)
        for lane in range(ALL_LANES):
            for u in range(UI):
                bad = word.copy()
                bad.flip(lane, u)
                _, parity_error, failing = decode_data(bad, prbs)
                expect(parity_error and failing == 1 << u, "error on lane %d UI %d not flagged in UI %d" % (lane, u, u))


@check
def dbi_limits_ones_per_byte():
    rng = random.Random(13)
    for _ in range(40):
        data = rng.getrandbits(512)
        prbs = random_prbs(rng)
        word = encode_data(data, prbs)
        columns = transpose(word.data)
        scrambled = transpose(data ^ sum(prbs[lane] << (UI * lane) for lane in range(LANES)))
        for u in range(UI):
            for group in range(GROUPS):
                line_byte = (columns[u] >> (8 * group)) & 0xFF
                raw_byte = (scrambled[u] >> (8 * group)) & 0xFF
                dbi = (word.lane(DBI_LANE + group) >> u) & 1
                expect(dbi == (bin(raw_byte).count("1") > 4), "DBI decision, UI %d group %d" % (u, group))
                expect(line_byte == (raw_byte ^ (0xFF if dbi else 0)), "inversion, UI %d group %d" % (u, group))
                expect(bin(line_byte).count("1") <= 4, "more than four ones on the line")


@check
def dbi_threshold_is_more_than_four():
    prbs = [0] * ALL_LANES
    four = sum(0x0F0F << (UI * lane) for lane in range(0, LANES, 2))
    four |= sum(0xF0F0 << (UI * lane) for lane in range(1, LANES, 2))
    word = encode_data(four, prbs)
    expect(word.dbi == 0, "four ones inverted")
    five = four | sum(0xFFFF << (UI * lane) for lane in range(LANES) if lane % 8 < 2)
    word = encode_data(five, prbs)
    expect(word.dbi == (1 << 64) - 1, "five ones not inverted")


@check
def parity_lane_covers_dbi():
    prbs = [0] * ALL_LANES
    data = sum(0xFFFF << (UI * lane) for lane in range(0, 5))
    word = encode_data(data, prbs)
    expect(word.lane(DBI_LANE) == 0xFFFF, "group 0 not inverted")
    expect(word.par == 0xFFFF ^ 0xFFFF, "parity lane: p=1 for five ones, one DBI bit")


@check
def marker_words_and_reseeding():
    rng = random.Random(14)
    encoder = TxEncoder()
    first_train = encoder.encode(TRAIN)
    seeds_output = [lane_code.lfsr_word(seed(lane))[0] for lane in range(ALL_LANES)]
    seeds_output[PAR_LANE] ^= 0xFFFF
    expect(first_train.lanes() == seeds_output, "first TRAIN word is not the seeds' output, parity lane inverted")
    for _ in range(5):
        encoder.encode(DATA, rng.getrandbits(512))
    for kind in (MARKER, LOCKED):
        word = encoder.encode(kind, rng.getrandbits(512))
        expect(word.lanes() == [PATTERN[kind]] * ALL_LANES, "%s pattern" % lane_code.KIND_NAMES[kind])
        expect(encoder.encode(TRAIN) == first_train, "no reseed after %s" % lane_code.KIND_NAMES[kind])


@check
def train_ignores_entry_data():
    a, b = TxEncoder(), TxEncoder()
    expect(a.encode(TRAIN, 0) == b.encode(TRAIN, (1 << 512) - 1), "TRAIN depends on entry data")


@check
def reset_inverts_parity():
    rng = random.Random(15)
    prbs = random_prbs(rng)
    data = rng.getrandbits(512)
    _, parity_error, failing = decode_data(encode_data(data, prbs, invert_parity=True), prbs)
    expect(parity_error and failing == 0xFFFF, "inverted parity not seen in every UI")


@check
def train_word_fails_receive_parity():
    # the DBI seeds XOR to zero, so only the inverted parity lane keeps a TRAIN word from decoding clean
    rng = random.Random(16)
    for run in range(8):
        encoder = TxEncoder()
        decoder = RxDecoder()
        for index in range(rng.randrange(0, 50)):
            kind = MARKER if index % 16 == 0 else DATA
            encoder.encode(kind, rng.getrandbits(512))
            if kind == MARKER:
                decoder.marker()
            else:
                decoder.decode(LineWord())
        for index in range(40):
            word = encoder.encode(TRAIN, rng.getrandbits(512))
            _, parity_error, failing = decode_data(word, decoder.scrambler.next_word())
            expect(parity_error and failing == 0xFFFF,
                   "run %d: TRAIN word %d passed parity in UI mask %04x" % (run, index, ~failing & 0xFFFF))


# receive alignment

def line_run(entries, skew, drift=(), errors=(), offset=0):
    encoder = TxEncoder()
    link_channel = channel.Channel(skew)
    receiver = rx_align.SliceReceiver(offset)
    for index, (kind, data) in enumerate(entries):
        for at, lane, move in drift:
            if at == index:
                link_channel.drift(lane, move)
        word = encoder.encode(kind, data)
        for at, lane, u in errors:
            if at == index:
                word.flip(lane, u)
        receiver.step(link_channel.pass_word(word))
    return receiver


def traffic(rng, words, preamble=64, marker_every=32):
    entries = [(MARKER if index % 16 == 0 else TRAIN, 0) for index in range(preamble)]
    sent = []
    for index in range(words):
        if index % marker_every == 0:
            entries.append((MARKER, 0))
        else:
            data = rng.getrandbits(512)
            entries.append((DATA, data))
            sent.append(data)
    return entries, sent


def data_after(receiver, sent):
    start = next((i for i, write in enumerate(receiver.writes) if write[0] == sent[0]), None)
    expect(start is not None, "first DATA word never written")
    return receiver.writes[start:]


def lane_slips(receiver):
    return {event[2]: event[3] for event in receiver.events if event[1] == "lane_locked"}


def loa_events(receiver):
    return [event for event in receiver.events if event[1] == "loa"]


@check
def lock_slip_follows_skew():
    rng = random.Random(21)
    for base in (0, 14, 15, 16, 30, 31, 46):
        skew = [base + (lane % 2) * 16 for lane in range(ALL_LANES)]
        entries, sent = traffic(rng, 48)
        receiver = line_run(entries, skew)
        slips = lane_slips(receiver)
        for lane in range(ALL_LANES):
            expect(slips.get(lane) == (skew[lane] + 1) % 16,
                   "skew %d: lane %d slip %s" % (skew[lane], lane, slips.get(lane)))
        writes = data_after(receiver, sent)
        good = [data for data, parity_error, _ in writes if not parity_error]
        expect(good == sent[:len(good)] and len(good) >= len(sent) - 4, "data after lock, skew %d" % base)


@check
def lock_within_fifty_words():
    rng = random.Random(28)
    worst = 0
    for _ in range(12):
        skew = [rng.randrange(0, 63) for _ in range(ALL_LANES)]
        idle = [(TRAIN, 0)] * rng.randrange(0, 34)
        entries, _ = traffic(rng, 4, preamble=96)
        receiver = line_run(idle + entries, skew)
        locked = [event[0] for event in receiver.events if event[1] == "locked"]
        expect(locked, "no lock")
        # a match in the training words before the first marker costs a search round
        if not receiver.ambiguous:
            worst = max(worst, locked[0] - len(idle))
    expect(worst <= 53, "lock took %d words after the first marker" % worst)


@check
def deskew_spans_three_words():
    rng = random.Random(22)
    skew = [rng.randrange(0, 63) for _ in range(ALL_LANES)]
    skew[0], skew[1], skew[2] = 0, 62, 14
    entries, sent = traffic(rng, 64)
    receiver = line_run(entries, skew)
    locked = [event for event in receiver.events if event[1] == "locked"]
    expect(len(locked) == 1 and min(locked[0][2]) == 0 and max(locked[0][2]) == 3, "delays %s" % locked)
    writes = data_after(receiver, sent)
    expect(all(not parity_error for _, parity_error, _ in writes[:len(sent) - 4]), "parity errors after deskew")
    expect(writes[0][2], "first DATA word after the marker has no marker-follow flag")

    skew[2] = 63
    receiver = line_run(entries, skew)
    expect(not receiver.locked and loa_events(receiver), "four words of skew did not fault")


@check
def slice_offset_adds_delay():
    rng = random.Random(23)
    skew = [20 + (lane % 3) * 8 for lane in range(ALL_LANES)]
    entries, sent = traffic(rng, 32)
    plain = line_run(entries, skew)
    late = line_run(entries, skew, offset=2)
    at_plain = next(i for i, event in enumerate(plain.events) if event[1] == "locked")
    at_late = next(i for i, event in enumerate(late.events) if event[1] == "locked")
    expect(late.events[at_late][2] == tuple(delay + 2 for delay in plain.events[at_plain][2]), "offset not added")
    expect(line_run(entries, skew, offset=3).locked is False, "offset pushing delay to 4 did not fault")


@check
def drift_is_followed_once():
    rng = random.Random(24)
    skew = [15] * ALL_LANES
    skew[5], skew[6] = 14, 30
    entries, sent = traffic(rng, 200, marker_every=32)
    drift_at = 64 + 40
    receiver = line_run(entries, skew, drift=[(drift_at, 0, 1), (drift_at, 5, -1), (drift_at, 6, 1)])
    expect(not loa_events(receiver), "single UI drift lost alignment")
    moves = sorted((event[2], event[3]) for event in receiver.events if event[1] == "drift")
    expect(moves == [(0, 1), (5, -1), (6, 1)], "drift moves %s" % moves)
    writes = data_after(receiver, sent)
    good = [data for data, parity_error, _ in writes if not parity_error]
    expect(set(good) <= set(sent) and good == sorted(good, key=sent.index), "wrong word after drift")
    tail = sent[-100:-4]
    expect(all(word in good for word in tail), "traffic not clean after the drift marker")

    receiver = line_run(entries, skew, drift=[(drift_at, 0, 1), (drift_at + 64, 0, 1)])
    expect(any("beyond" in event[2] for event in loa_events(receiver)), "two UI of drift not reported")


@check
def lost_marker_and_timeout():
    rng = random.Random(25)
    skew = [3] * ALL_LANES
    entries, sent = traffic(rng, 100)
    marker = next(i for i in range(80, len(entries)) if entries[i][0] == MARKER)
    receiver = line_run(entries, skew, errors=[(marker, 9, 4)])
    expect(any("lost the marker" in event[2] for event in loa_events(receiver)), "corrupt lane marker not reported")

    quiet = entries[:64] + [(DATA, rng.getrandbits(512)) for _ in range(600)]
    receiver = line_run(quiet, skew)
    expect(any(event[2] == "timeout" for event in loa_events(receiver)), "missing markers not reported")
    expect(len(receiver.writes) < 64 + 512, "writes went on after the timeout")


@check
def locked_marker_sets_far_locked():
    rng = random.Random(26)
    skew = [7] * ALL_LANES
    entries, _ = traffic(rng, 40)
    entries += [(LOCKED, 0)] + [(DATA, 1)] * 5
    receiver = line_run(entries, skew)
    expect(receiver.far_locked, "LOCKED not seen")
    entries += [(MARKER, 0)] + [(DATA, 1)] * 5
    receiver = line_run(entries, skew)
    expect(not receiver.far_locked, "MARKER did not clear far locked")


@check
def lanes_missing_a_voted_marker():
    rng = random.Random(27)
    skew = [7] * ALL_LANES
    entries, sent = traffic(rng, 80)
    marker = next(i for i in range(70, len(entries)) if entries[i][0] == MARKER)
    errors = [(marker, lane, 3) for lane in range(13)]
    receiver = line_run(entries, skew, errors=errors)
    expect(loa_events(receiver), "twelve lanes without a marker kept lock")
    writes = data_after(receiver, sent)
    expect(not any(write[0] == 0 for write in writes), "marker word written")


# link protocol

def delivered_in_order(endpoint, offered):
    expect(endpoint.delivered == offered[:len(endpoint.delivered)], "%s: delivery out of order or duplicated" % endpoint.name)


def run_link(slots, **settings):
    errors = settings.pop("errors", 0.0)
    stalls = settings.pop("stalls", 0.0)
    payloads = settings.pop("payloads", 3000)
    model = link.Link(**settings)
    model.error_rate = errors
    model.stall_rate = stalls
    model.load("a", ["a%d" % i for i in range(payloads)])
    model.load("b", ["b%d" % i for i in range(payloads)])
    model.activate()
    model.run(slots)
    return model


@check
def link_clean_rate():
    model = run_link(2000)
    for sender, receiver in ((model.a, model.b), (model.b, model.a)):
        delivered_in_order(receiver, sender.offered)
        expect(len(receiver.delivered) > 1900, "rate %d flits in 2000 slots" % len(receiver.delivered))


@check
def link_single_error_recovers():
    model = run_link(300, payloads=10000)
    model.corrupt_next["a"] = 1
    before = len(model.b.delivered)
    replays = model.a.counters["replay"]
    model.run(1000)
    delivered_in_order(model.b, model.a.offered)
    expect(model.b.counters["nak"] == 1, "NAKs for one error: %d" % model.b.counters["nak"])
    replays = model.a.counters["replay"] - replays
    expect(replays == 1, "replays for one error: %d" % replays)
    expect(len(model.b.delivered) - before > 900, "rate after one error: %d" % (len(model.b.delivered) - before))


@check
def link_random_errors():
    for seed_value in (1, 2, 3):
        model = run_link(6000, errors=0.01, seed=seed_value, payloads=8000)
        for sender, receiver in ((model.a, model.b), (model.b, model.a)):
            delivered_in_order(receiver, sender.offered)
            expect(len(receiver.delivered) > 3000, "rate with 1%% errors: %d" % len(receiver.delivered))


@check
def link_lost_nak_times_out():
    model = run_link(300, payloads=10000, replay_timeout=200)
    model.corrupt_next["a"] = 1
    model.run(model.delay + 2)
    model.corrupt_next["b"] = 3
    model.run(1000)
    delivered_in_order(model.b, model.a.offered)
    expect(model.a.counters["replay"] >= 1, "no replay after a lost NAK")
    expect(len(model.b.delivered) > 900, "stalled after a lost NAK")


@check
def link_full_buffer():
    model = run_link(3000, stalls=0.6, rx_buffer=2)
    for sender, receiver in ((model.a, model.b), (model.b, model.a)):
        delivered_in_order(receiver, sender.offered)
        expect(receiver.counters["drop_full"] > 0, "buffer never full")
        expect(len(receiver.delivered) > 250, "rate with a full buffer: %d" % len(receiver.delivered))


@check
def link_retrain_loses_nothing():
    model = run_link(500, payloads=10000)
    for _ in range(3):
        model.activate()
        model.run(400)
    for sender, receiver in ((model.a, model.b), (model.b, model.a)):
        delivered_in_order(receiver, sender.offered)
        expect(len(receiver.delivered) > 1500, "rate across retraining")
        expect(receiver.counters["lost"] == 0, "flits counted lost without a reset")


def reset_outcome(sender, receiver, delivered_before):
    """Payloads lost at a far-side restart must be counted, and every later one delivered."""
    delivered = delivered_before + receiver.delivered
    expect(len(set(delivered)) == len(delivered), "%s: payload delivered twice" % receiver.name)
    positions = [sender.offered.index(payload) for payload in delivered]
    expect(positions == sorted(positions), "%s: payloads out of order" % receiver.name)
    missing = [index for index in range(positions[-1]) if index not in set(positions)]
    expect(len(missing) <= sender.counters["lost"],
           "%s: %d payloads missing, %d counted lost" % (receiver.name, len(missing), sender.counters["lost"]))
    late = [sender.offered[index] for index in missing if index >= sender.kept_from]
    expect(not late, "%s: %d payloads sent after the restart were dropped, first %s"
           % (receiver.name, len(late), late[:1]))


@check
def link_core_reset_counts_lost():
    model = run_link(500, payloads=10000)
    delivered_by_b = list(model.b.delivered)
    delivered_by_a = len(model.a.delivered)
    model.b.core_reset()
    model.activate()
    model.run(800)
    expect(model.a.counters["lost"] > 0, "far side counted nothing lost")
    expect(len(model.b.delivered) > 600, "no progress after the reset")
    reset_outcome(model.a, model.b, delivered_by_b)
    after = model.a.delivered[delivered_by_a:]
    expect(after == model.b.offered[:len(after)], "a: sequence from the reset side broken")


@check
def link_both_cores_reset():
    model = run_link(500, payloads=10000)
    model.a.core_reset()
    model.b.core_reset()
    model.activate()
    model.run(800)
    reset_outcome(model.a, model.b, [])
    reset_outcome(model.b, model.a, [])


@check
def link_lost_init_recovers():
    model = run_link(300, payloads=10000)
    before = len(model.b.delivered)
    model.activate()
    model.corrupt_next["a"] = 1
    model.run(3000)
    expect(len(model.b.delivered) - before > 1000, "b delivered %d flits in 3000 slots after a lost INIT"
           % (len(model.b.delivered) - before))
    delivered_in_order(model.b, model.a.offered)


# planted bugs, each must fail at least one check

def plant_parity_without_dbi():
    original = lane_code.encode_data

    def encode(data, prbs, invert_parity=False):
        word = original(data, prbs, invert_parity)
        for group in range(GROUPS):
            word.par ^= word.lane(DBI_LANE + group)
        return word
    lane_code.encode_data = encode
    globals()["encode_data"] = encode


def plant_dbi_at_four():
    lane_code.DBI_LIMIT = 3


def plant_no_reseed():
    def reseed(self):
        if not hasattr(self, "state"):
            self.state = [seed(lane) for lane in range(ALL_LANES)]
    Scrambler.reseed = reseed


def plant_slip_off_by_one():
    original = rx_align.slip_select
    rx_align.slip_select = lambda window, slip: original(window, slip + 1)


def plant_nak_every_gap():
    def request_nak(self):
        self.nak_outstanding = True
        self.nak_request = True

    original = link.Endpoint.take_ack

    def take_ack(self, ack, nak):
        if nak and self.replay_next is not None:
            self.replay_next = None
            self.replay_start = None
        original(self, ack, nak)
    link.Endpoint.request_nak = request_nak
    link.Endpoint.take_ack = take_ack


def plant_accept_any_seq():
    original = link.Endpoint.receive

    def receive(self, flit):
        if flit.type == link.DATA and not flit.parity_error and self.initialized:
            flit.seq = self.expected
        original(self, flit)
    link.Endpoint.receive = receive


def plant_train_parity_plain():
    original = TxEncoder.encode

    def encode(self, kind, data=0, invert_parity=False):
        word = original(self, kind, data, invert_parity)
        if kind == TRAIN:
            word.par ^= 0xFFFF
        return word
    TxEncoder.encode = encode


PLANTS = {
    "parity-without-dbi": plant_parity_without_dbi,
    "dbi-at-four": plant_dbi_at_four,
    "no-reseed": plant_no_reseed,
    "slip-off-by-one": plant_slip_off_by_one,
    "nak-every-gap": plant_nak_every_gap,
    "accept-any-seq": plant_accept_any_seq,
    "train-parity-plain": plant_train_parity_plain,
}


def run_checks(verbose):
    failed = []
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed.append(function.__name__)
            if verbose:
                print("FAIL %s: %s" % (function.__name__, error))
                if not isinstance(error, AssertionError):
                    traceback.print_exc()
        else:
            if verbose:
                print("pass %s" % function.__name__)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run the checks with one planted bug")
    parser.add_argument("--child", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.plant:
        PLANTS[args.plant]()
        failed = run_checks(not args.child)
        if args.child:
            print(",".join(failed))
        else:
            print("%d passed, %d failed" % (len(CHECKS) - len(failed), len(failed)))
        return 1 if failed else 0

    failed = run_checks(True)

    # a plant counts as caught only by a check that passes without it
    missed = []
    for name in sorted(PLANTS):
        result = subprocess.run([sys.executable, __file__, "--plant", name, "--child"], capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        caught = [check for check in (lines[-1].split(",") if lines else []) if check and check not in failed]
        if result.returncode == 0 or not caught:
            missed.append(name)
            print("FAIL planted %s was not caught %s" % (name, result.stderr.strip()[-300:]))
        else:
            print("pass planted %s caught by %s" % (name, ", ".join(caught)))

    total = len(CHECKS) + len(PLANTS)
    print("%d passed, %d failed" % (total - len(failed) - len(missed), len(failed) + len(missed)))
    return 1 if failed or missed else 0


if __name__ == "__main__":
    sys.exit(main())
