"""Self-tests of the reference model and its known-answer cases."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import deframer as model
import make_cases

CODES = {"hi": model.RS_HI, "lo": model.RS_LO}


# Field and generator

def test_field_has_order_255():
    assert model.gf_pow_alpha(255) == 1
    assert len(set(model.EXP[:255])) == 255
    assert model.gf_pow_alpha(8) == 0x1D


def test_multiply_and_divide_are_inverse():
    rng = random.Random(1)
    for _ in range(2000):
        a = rng.randrange(256)
        b = rng.randrange(1, 256)
        assert model.gf_div(model.gf_mul(a, b), b) == a


@pytest.mark.parametrize("rate", CODES)
def test_generator_roots(rate):
    code = CODES[rate]
    assert len(code.generator) == code.parity_bytes + 1
    assert code.generator[-1] == 1
    for j in range(code.parity_bytes):
        assert model.poly_eval(code.generator, model.gf_pow_alpha(j)) == 0
    assert model.poly_eval(code.generator, model.gf_pow_alpha(code.parity_bytes)) != 0


# Reed-Solomon

def random_errors(rng, codeword, count):
    received = list(codeword)
    for position in rng.sample(range(len(codeword)), count):
        received[position] ^= rng.randrange(1, 256)
    return received


def is_codeword(code, word):
    return not any(code.syndromes(word))


@pytest.mark.parametrize("rate", CODES)
@pytest.mark.parametrize("data_length", [8, 64, 200, None])
def test_round_trip(rate, data_length):
    code = CODES[rate]
    rng = random.Random(data_length or 0)
    data = [rng.randrange(256) for _ in range(data_length or code.data_bytes)]
    codeword = code.encode(data)
    assert codeword[: len(data)] == data
    assert is_codeword(code, codeword)
    result = code.decode(codeword)
    assert result.data == data
    assert not result.uncorrectable
    assert not result.errors_corrected


@pytest.mark.parametrize("rate", CODES)
@pytest.mark.parametrize("data_length", [8, 104, None])
def test_corrects_up_to_t(rate, data_length):
    code = CODES[rate]
    rng = random.Random(100 + (data_length or 0))
    for errors in range(code.t + 1):
        for _ in range(4):
            data = [rng.randrange(256) for _ in range(data_length or code.data_bytes)]
            codeword = code.encode(data)
            result = code.decode(random_errors(rng, codeword, errors))
            assert not result.uncorrectable, errors
            assert result.corrected == codeword, errors
            assert result.degree == errors
            assert result.errors_corrected == (errors > 0)


@pytest.mark.parametrize("rate", CODES)
@pytest.mark.parametrize("data_length", [8, None])
def test_flags_beyond_t(rate, data_length):
    # A pattern beyond t may land within t of another codeword and be decoded into it
    # without a flag. That is inherent to the code, so an unflagged result is only
    # required to be that other codeword. In this seeded set every pattern is flagged.
    code = CODES[rate]
    rng = random.Random(200 + (data_length or 0))
    flagged = 0
    for errors in range(code.t + 1, code.t + 5):
        for _ in range(25):
            data = [rng.randrange(256) for _ in range(data_length or code.data_bytes)]
            codeword = code.encode(data)
            received = random_errors(rng, codeword, errors)
            result = code.decode(received)
            if result.uncorrectable:
                flagged += 1
                assert result.data == received[: len(data)]
            else:
                assert is_codeword(code, result.corrected)
                assert result.corrected != codeword
                assert sum(a != b for a, b in zip(result.corrected, received)) <= code.t
    assert flagged == 100


@pytest.mark.parametrize("rate", CODES)
def test_wrong_decoding_beyond_t_is_not_flagged(rate):
    code = CODES[rate]
    rng = random.Random(300)
    codeword = code.encode([rng.randrange(256) for _ in range(code.data_bytes)])
    received, errors = make_cases.miscorrection(code, codeword, 40, rng)
    assert errors == code.t + 1
    result = code.decode(received)
    assert not result.uncorrectable
    assert is_codeword(code, result.corrected)
    assert result.corrected != codeword


@pytest.mark.parametrize("rate", CODES)
def test_roots_count_only_inside_a_shortened_codeword(rate):
    code = CODES[rate]
    rng = random.Random(400)
    codeword = code.encode([rng.randrange(256) for _ in range(16)])
    received, _ = make_cases.shortened_zone(code, codeword, code.t)
    result = code.decode(received)
    assert result.uncorrectable
    assert result.degree == code.t
    assert result.roots == []

    # Counted over all 248 positions, the same locator would pass
    full = [p for p in range(code.length)
            if model.poly_eval(result.locator, model.gf_pow_alpha(-p)) == 0]
    assert len(full) == code.t


def test_shortening_equals_leading_zeros():
    code = model.RS_HI
    rng = random.Random(500)
    data = [rng.randrange(256) for _ in range(40)]
    short = code.encode(data)
    full = code.encode([0] * (code.data_bytes - 40) + data)
    assert full[code.data_bytes - 40:] == short
    received = random_errors(rng, short, 9)
    assert code.syndromes(received) == code.syndromes([0] * (code.data_bytes - 40) + received)


# Header check

def test_xgem_hec_by_hand():
    # Only LF set: the information is x^0, so the remainder is x^12 mod g(x),
    # x^10 + x^8 + x^5 + x^4 + x^3 + 1 = 0x539. With LF that is seven ones, parity 1.
    header = model.xgem_header(0, 0, True)
    assert header == 0x0000_0000_0000_2A73
    assert model.xgem_header_ok(header)


def test_fs_hec_by_hand():
    # ONU-ID 1 is information bit 9, so the remainder is x^21 mod g(x). Reducing
    # x^12 = x^10 + x^8 + x^5 + x^4 + x^3 + 1 step by step gives
    # x^21 = x^10 + x^9 + x^7 + x^4 + x^2 + 1 = 0x695, six ones and the ONU-ID bit.
    header = model.fs_header(1, 0)
    assert header == 0x0040_0D2B
    assert model.fs_header_ok(header)


def test_hec_detects_up_to_five_flipped_bits():
    rng = random.Random(600)
    for _ in range(400):
        header = model.xgem_header(rng.randrange(1 << 14), rng.randrange(1 << 16), rng.random() < 0.5,
                                   rng.randrange(4), rng.randrange(1 << 18))
        for bit in rng.sample(range(64), rng.randrange(1, 6)):
            header ^= 1 << bit
        assert not model.xgem_header_ok(header)
        short = model.fs_header(rng.randrange(1024), rng.randrange(512))
        for bit in rng.sample(range(32), rng.randrange(1, 6)):
            short ^= 1 << bit
        assert not model.fs_header_ok(short)


# Scrambler and BIP

def test_scrambler_starts_with_its_seed():
    bits = model.scrambler_bits(0, 100)
    assert bits[:48] == [1] * 48
    assert bits[48:87] == [0] * 39
    assert bits[87:97] == [1] * 10
    sequence = model.scrambler_bits(0x2A5, 300)
    assert model.bits_to_words(sequence[:58], 58)[0] == model.scrambler_seed(0x2A5)
    for k in range(58, 300):
        assert sequence[k] == sequence[k - 58] ^ sequence[k - 39]


def test_scrambling_twice_restores():
    rng = random.Random(700)
    bits = [rng.getrandbits(1) for _ in range(5000)]
    assert model.scramble(model.scramble(bits, 77), 77) == bits
    assert model.scramble(bits, 77) != model.scramble(bits, 78)


def test_bip32_of_a_burst_is_zero_with_its_trailer():
    words = model.build_fs_burst(5, [model.Allocation(1, 20, [model.Frame(3, b"abcdefg")])])
    assert model.bip32(words) == 0


# Delimiter

@pytest.mark.parametrize("rate", [1, 0])
def test_delimiter_found_at_every_offset(rate):
    rng = random.Random(800 + rate)
    pattern = model.delimiter_bits(model.DEFAULT_DELIMITER, rate)
    for offset in range(32):
        flips = tuple(rng.sample(range(len(pattern)), offset % 9))
        plan = model.BurstPlan(0x100 + offset, 0, rate, [model.Allocation(1, 30)],
                               bit_offset=offset, delimiter_flips=flips, preamble_words=5)
        bits = model.words_to_bits([word for _, word in model.build_burst(plan)])
        start = model.find_delimiter(bits, pattern, 8, 32 * 32)
        assert start == 32 * 5 + offset


@pytest.mark.parametrize("rate,flips", [(1, 9), (0, 3)])
def test_delimiter_missed_beyond_threshold(rate, flips):
    pattern = model.delimiter_bits(model.DEFAULT_DELIMITER, rate)
    plan = model.BurstPlan(0x3FF, 0, rate, [model.Allocation(1, 30)], bit_offset=9,
                           delimiter_flips=tuple(range(0, 2 * flips, 2)), preamble_words=5)
    bits = model.words_to_bits([word for _, word in model.build_burst(plan)])
    assert model.find_delimiter(bits, pattern, flips - 1, 32 * 8) is None
    assert model.find_delimiter(bits, pattern, flips, 32 * 8) == 32 * 5 + 9


@pytest.mark.parametrize("rate,margin", [(1, 25), (0, 12)])
def test_delimiter_margin_over_the_preamble(rate, margin):
    # Every window that starts before the delimiter is at least this far from it, so a
    # delimiter with f bit errors is found in its own place while f < margin - threshold.
    pattern = model.delimiter_bits(model.DEFAULT_DELIMITER, rate)
    closest = 64
    for offset in range(32):
        bits = model.words_to_bits([model.PREAMBLE_WORD] * 4)[: 96 + offset] + pattern
        for start in range(96 + offset):
            closest = min(closest, model.hamming(bits[start:start + len(pattern)], pattern))
    assert closest == margin


def test_word_correlator_agrees_with_stream_search():
    rng = random.Random(900)
    for rate in (1, 0):
        pattern = model.delimiter_bits(model.DEFAULT_DELIMITER, rate)
        for _ in range(200):
            window = [rng.getrandbits(32) for _ in range(3)]
            start = rng.randrange(96 - len(pattern) + 1)
            bits = model.words_to_bits(window)
            bits[start:start + len(pattern)] = pattern
            window = model.bits_to_words(bits)
            distances = model.correlate_words(window, pattern)
            for k, distance in enumerate(distances):
                first = 64 + k + 1 - len(pattern)
                assert distance == model.hamming(bits[first:first + len(pattern)], pattern)
                assert first % 32 == (k + 1) % 32


# Delimiter before the window

# A window opens at most 2 HI words after its start in HI, and 6 in LO (3 for the counter's
# step of four and 3 for its deviation), so up to that many burst bits precede the first
# searched word. The shortest preamble leaves the delimiter within reach of a window.
LAG_BITS = {1: 2 * 32, 0: 6 * 8}
SHORTEST_PREAMBLE = {1: 1, 0: 17}
THRESHOLD = {1: model.DEFAULT_THRESHOLD, 0: 3}


def split_burst(plan: model.BurstPlan, back: int):
    """PHY words before the window and from it, with the delimiter back bits before the window."""
    phy = model.build_burst(plan)
    first = 32 * plan.preamble_words + plan.bit_offset + back
    assert first % 32 == 0
    return phy[:first // 32], phy[first // 32:]


def reach_plan(rate: int, back: int) -> model.BurstPlan:
    frames = [model.Frame(0x2A, bytes(range(40)))]
    return model.BurstPlan(0x155, 0, rate, [model.Allocation(3, 20, frames)],
                           preamble_words=4, bit_offset=(-back) % 32)


@pytest.mark.parametrize("rate,back", [(1, k) for k in (1, 31, 32, 63, 64)] + [(0, k) for k in (1, 24, 31, 32)])
def test_delimiter_found_back_into_the_words_before_the_window(rate, back):
    plan = reach_plan(rate, back)
    before, window = split_burst(plan, back)
    pattern = model.delimiter_bits(model.DEFAULT_DELIMITER, rate)
    reach = back < len(pattern)
    bits = model.words_to_bits([word for _, word in before + window])
    found = model.find_delimiter(bits, pattern, THRESHOLD[rate], 32 * 32, 32 * len(before))
    assert found == (32 * len(before) - back if reach else None)

    deframer = model.Deframer(threshold=THRESHOLD[rate])
    sdus = deframer.receive(plan.grant_words(), window, rate, before=before)
    assert [(sdu.port_id, sdu.data) for sdu in sdus] == ([(0x2A, bytes(range(40)))] if reach else [])
    assert (deframer.counters[0].bursts, deframer.counters[0].bursts_lost) == ((1, 0) if reach else (0, 1))


@pytest.mark.parametrize("rate", [1, 0])
@pytest.mark.parametrize("shortfall", [0, 1])
def test_window_late_by_the_lag_needs_the_shortest_preamble(rate, shortfall):
    preamble = SHORTEST_PREAMBLE[rate] - shortfall
    plan = reach_plan(rate, LAG_BITS[rate] - preamble)
    before, window = split_burst(plan, LAG_BITS[rate] - preamble)
    deframer = model.Deframer(threshold=THRESHOLD[rate])
    sdus = deframer.receive(plan.grant_words(), window, rate, before=before)
    assert len(sdus) == (0 if shortfall else 1)


def test_no_window_without_the_words_before():
    plan = reach_plan(1, 1)
    _, window = split_burst(plan, 1)
    deframer = model.Deframer()
    assert deframer.receive(plan.grant_words(), window, 1) == []
    assert deframer.counters[0].bursts_lost == 1


# Bursts, parsing and reassembly

def sdus_of(rng, sizes):
    return [bytes(rng.randrange(256) for _ in range(size)) for size in sizes]


@pytest.mark.parametrize("rate", [1, 0])
def test_burst_round_trip_with_correctable_errors(rate):
    code = model.code_for_rate(rate)
    rng = random.Random(1000 + rate)
    payloads = sdus_of(rng, [1, 15, 16, 17, 64, 1500, 9000, 3])
    frames = [model.Frame(4 * i + 1, data) for i, data in enumerate(payloads)]
    allocations = [model.Allocation(7, 2000, frames[:6], dbru=0x1234), model.Allocation(8, 2400, frames[6:])]
    errors = {index: {p: rng.randrange(1, 256) for p in rng.sample(range(code.length), code.t)}
              for index in range(0, 40, 3)}
    plan = model.BurstPlan(0x155, 100, rate, allocations, bit_offset=19, codeword_errors=errors,
                           gaps=(3, 30, 31, 300))
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), rate)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == \
        [(4 * i + 1, data, False) for i, data in enumerate(payloads)]
    counters = deframer.counters[0]
    assert counters.cw_corrected == len(errors)
    assert counters.cw_uncorrectable == 0
    assert counters.bip_errors == 0
    assert counters.loss_count == 0


def test_fragments_join_across_allocations_and_bursts():
    rng = random.Random(1100)
    first, middle, last = sdus_of(rng, [100, 200, 300])
    deframer = model.Deframer()
    plans = [
        model.BurstPlan(1, 0, 1, [model.Allocation(1, 40, [model.Frame(9, first, last_fragment=False)]),
                                  model.Allocation(2, 60, [model.Frame(9, middle, last_fragment=False)])]),
        model.BurstPlan(1, 0, 1, [model.Allocation(1, 80, [model.Frame(9, last)])]),
    ]
    assert deframer.receive(plans[0].grant_words(), model.build_burst(plans[0]), 1) == []
    sdus = deframer.receive(plans[1].grant_words(), model.build_burst(plans[1]), 1)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(9, first + middle + last, False)]


def test_uncorrectable_codeword_marks_its_sdu():
    code = model.RS_HI
    rng = random.Random(1200)
    big, small = sdus_of(rng, [700, 40])
    allocations = [model.Allocation(1, 200, [model.Frame(20, big), model.Frame(21, small)])]
    plan = model.BurstPlan(2, 0, 1, allocations,
                           codeword_errors={1: {p: 0x5A for p in range(0, code.length, 6)}})
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(20, True), (21, False)]
    assert sdus[1].data == small
    assert deframer.counters[0].cw_uncorrectable == 1
    assert deframer.counters[0].sdu_errors == 1


def test_loss_between_fragments_ends_the_sdu_in_error():
    rng = random.Random(1300)
    head, tail, fresh = sdus_of(rng, [50, 60, 70])
    deframer = model.Deframer()
    opening = model.BurstPlan(3, 0, 1, [model.Allocation(1, 30, [model.Frame(5, head, last_fragment=False)])])
    silent = model.BurstPlan(3, 0, 1, [model.Allocation(1, 30)], silent=True)
    closing = model.BurstPlan(3, 0, 1, [model.Allocation(1, 60, [model.Frame(5, tail), model.Frame(5, fresh)])])
    for plan in (opening, silent):
        assert deframer.receive(plan.grant_words(), model.build_burst(plan), 1) == []
    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(5, True), (5, False)]
    assert sdus[1].data == fresh
    assert deframer.counters[0].bursts_lost == 1


def test_hec_failure_drops_the_rest_of_the_allocation():
    rng = random.Random(1400)
    a, b, c, d = sdus_of(rng, [20, 30, 40, 50])
    allocations = [model.Allocation(1, 40, [model.Frame(1, a), model.Frame(2, b, bad_hec=True), model.Frame(3, c)]),
                   model.Allocation(2, 20, [model.Frame(4, d)])]
    plan = model.BurstPlan(4, 0, 0, allocations)
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), 0)
    assert [(sdu.port_id, sdu.data) for sdu in sdus] == [(1, a), (4, d)]
    assert deframer.counters[0].hec_errors == 1
    assert deframer.counters[0].loss_count == 1


def test_fs_header_for_another_onu_loses_the_burst():
    plan = model.BurstPlan(6, 0, 1, [model.Allocation(1, 20, [model.Frame(1, b"x" * 30)])], header_onu_id=7)
    deframer = model.Deframer()
    assert deframer.receive(plan.grant_words(), model.build_burst(plan), 1) == []
    assert deframer.counters[0].loss_count == 1
    assert deframer.counters[0].hec_errors == 0


def test_dropped_codeword_cuts_the_fragment_in_progress():
    rng = random.Random(1500)
    early, long = sdus_of(rng, [30, 600])
    plan = model.BurstPlan(8, 0, 1, [model.Allocation(1, 200, [model.Frame(10, early), model.Frame(11, long)])])
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), 1, stop_at=1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(10, False), (11, True)]
    assert deframer.counters[0].cw_dropped == 1
    assert deframer.counters[0].loss_count == 1


def test_lane_reset_is_a_loss_for_open_sdus():
    rng = random.Random(1600)
    head, tail = sdus_of(rng, [50, 60])
    deframer = model.Deframer()
    opening = model.BurstPlan(3, 0, 1, [model.Allocation(1, 30, [model.Frame(5, head, last_fragment=False)])])
    closing = model.BurstPlan(3, 0, 1, [model.Allocation(1, 30, [model.Frame(5, tail)])])
    deframer.receive(opening.grant_words(), model.build_burst(opening), 1)
    deframer.lane_reset(0)
    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(5, True)]


def test_lost_burst_reaches_only_its_own_onu():
    rng = random.Random(1700)
    head, tail, other_head, other_tail = sdus_of(rng, [792, 1708, 392, 608])
    deframer = model.Deframer()
    first = [model.BurstPlan(0x0A, 0, 1, [model.Allocation(1, 100, [model.Frame(6, other_head, last_fragment=False)])],
                             lane=2),
             model.BurstPlan(0x0B, 0, 1, [model.Allocation(1, 200, [model.Frame(5, head, last_fragment=False)])],
                             lane=2),
             model.BurstPlan(0x0A, 0, 1, [model.Allocation(1, 60)], lane=2, silent=True)]
    second = [model.BurstPlan(0x0B, 0, 1, [model.Allocation(1, 800, [model.Frame(5, tail)])], lane=2),
              model.BurstPlan(0x0A, 0, 1, [model.Allocation(1, 200, [model.Frame(6, other_tail)])], lane=2)]
    for plan in first:
        assert deframer.receive(plan.grant_words(), model.build_burst(plan), 1) == []
    sdus = []
    for plan in second:
        sdus += deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(5, head + tail, False), (6, other_head, True)]
    assert deframer.counters[2].bursts_lost == 1
    assert deframer.counters[2].loss_count == 1


def test_lane_reset_reaches_every_onu():
    rng = random.Random(1800)
    heads = sdus_of(rng, [40, 50])
    deframer = model.Deframer()
    for onu_id, port, head in ((0x11, 21, heads[0]), (0x12, 22, heads[1])):
        plan = model.BurstPlan(onu_id, 0, 1, [model.Allocation(1, 30, [model.Frame(port, head, last_fragment=False)])])
        deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    deframer.lane_reset(0)
    sdus = []
    for onu_id, port in ((0x11, 21), (0x12, 22)):
        plan = model.BurstPlan(onu_id, 0, 1, [model.Allocation(1, 30, [model.Frame(port, b"end")])])
        sdus += deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(21, True), (22, True)]


@pytest.mark.parametrize("dropped", [True, False])
def test_burst_lost_without_a_window_cuts_its_onu_sdu(dropped):
    rng = random.Random(1900)
    head, middle, tail, other = sdus_of(rng, [576, 392, 2032, 30])
    deframer = model.Deframer()
    opening = model.BurstPlan(0x21, 0, 1, [model.Allocation(1, 160, [model.Frame(7, head, last_fragment=False)]),
                                           model.Allocation(2, 20, [model.Frame(8, other, last_fragment=False)])],
                              lane=1)
    lost = model.BurstPlan(0x21, 0, 1, [model.Allocation(1, 100, [model.Frame(7, middle, last_fragment=False)])],
                           lane=1)
    bystander = model.BurstPlan(0x22, 0, 1, [model.Allocation(1, 20, [model.Frame(9, other, last_fragment=False)])],
                                lane=1)
    closing = model.BurstPlan(0x21, 0, 1, [model.Allocation(1, 900, [model.Frame(7, tail), model.Frame(8, b"x")])],
                              lane=1)
    ending = model.BurstPlan(0x22, 0, 1, [model.Allocation(1, 20, [model.Frame(9, b"y")])], lane=1)
    for plan in (opening, bystander):
        assert deframer.receive(plan.grant_words(), model.build_burst(plan), 1) == []
    deframer.lost_burst(lost.grant_words(), dropped=dropped)
    sdus = []
    for plan in (closing, ending):
        sdus += deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(7, True), (8, True), (9, False)]
    assert sdus[2].data == other + b"y"
    counters = deframer.counters[1]
    assert (counters.bursts_lost, counters.loss_count) == (1, 1)
    assert counters.grants_dropped == (1 if dropped else 0)


def test_empty_frame_with_a_port_over_1023_is_not_counted():
    frames = [model.Frame(2000, b"", last_fragment=True), model.Frame(1100, b"", last_fragment=False),
              model.Frame(40, b"kept")]
    plan = model.BurstPlan(9, 0, 1, [model.Allocation(1, 20, frames)])
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.data) for sdu in sdus] == [(40, b"kept")]
    assert deframer.counters[0].portid_dropped == 0


def test_idle_empty_and_out_of_range_frames_are_dropped():
    frames = [model.Frame(model.IDLE_PORT, bytes(12)), model.Frame(30, b""), model.Frame(1024, b"abc"),
              model.Frame(1023, b"kept")]
    plan = model.BurstPlan(9, 0, 1, [model.Allocation(1, 20, frames)])
    deframer = model.Deframer()
    sdus = deframer.receive(plan.grant_words(), model.build_burst(plan), 1)
    assert [(sdu.port_id, sdu.data) for sdu in sdus] == [(1023, b"kept")]
    assert deframer.counters[0].portid_dropped == 1


def test_grant_word_fields():
    grant = model.Grant(lane=2, first=True, last=False, alloc_id=0x2ABC, start=0x1234, words=0x0456,
                        onu_id=0x3A5, dbru=True)
    word = grant.word()
    assert word >> 62 == 2
    assert (word >> 46) & 0x3FFF == 0x2ABC
    assert (word >> 4) & 0x3FF == 0x3A5
    assert word & 0x7 == 0
    assert model.Grant.from_word(word) == grant


def test_egress_beats():
    beats = model.egress_beats(bytes(range(33)))
    assert [len(beat) for beat in beats] == [16, 16, 1]


# Case files

def test_case_files_are_current(tmp_path):
    make_cases.main(tmp_path)
    for name in make_cases.CASE_FILES:
        assert (tmp_path / name).read_text() == (make_cases.CASES / name).read_text(), name


@pytest.mark.parametrize("name,rate", [("rs_hi.txt", "hi"), ("rs_lo.txt", "lo")])
def test_rs_case_layout(name, rate):
    code = CODES[rate]
    lines = (make_cases.CASES / name).read_text().splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py")
    for line in lines[1:]:
        tokens = [int(token, 16) for token in line.split()]
        length, errors, flag = tokens[:3]
        received = tokens[5:5 + length + code.parity_bytes]
        data = tokens[-length:]
        assert len(tokens) == 5 + 2 * length + 3 * code.t + 1 + code.parity_bytes
        result = code.decode(received)
        assert (result.uncorrectable, result.data) == (bool(flag), data)
        if errors <= code.t:
            assert not flag


def lost_window(onu_id, lane=0):
    return model.BurstPlan(onu_id, 0, 1, [model.Allocation(1, 100)], lane=lane).grant_words()


@pytest.mark.parametrize("own, others, error", [
    (1, 7, True), (1, 8, True), (1, 9, True), (1, 15, True),
    (8, 0, True), (16, 0, True), (0, 12, False),
])
def test_losses_between_fragments_never_wrap(own, others, error):
    rng = random.Random(2000 + 20 * own + others)
    head, tail = sdus_of(rng, [392, 800])
    deframer = model.Deframer()
    opening = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 100, [model.Frame(12, head, last_fragment=False)])])
    closing = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 300, [model.Frame(12, tail)])])
    assert deframer.receive(opening.grant_words(), model.build_burst(opening), 1) == []
    for _ in range(own):
        assert deframer.lost_burst(lost_window(0x31)) == []
    for _ in range(others):
        assert deframer.lost_burst(lost_window(0x32)) == []
    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(12, error)]
    if not error:
        assert sdus[0].data == head + tail
    assert deframer.counters[0].loss_count == own + others


def bystander_burst(onu_id, port_id, data):
    plan = model.BurstPlan(onu_id, 0, 1, [model.Allocation(1, 20, [model.Frame(port_id, data)])])
    return plan.grant_words(), model.build_burst(plan)


@pytest.mark.parametrize("onus", [(0x32,), (0x32, 0x33)])
@pytest.mark.parametrize("count", [8, 12])
def test_losses_of_other_onus_leave_an_sdu_whole(count, onus):
    rng = random.Random(2100 + count + len(onus))
    head, tail = sdus_of(rng, [392, 800])
    shorts = sdus_of(rng, [40] * count)
    deframer = model.Deframer()
    opening = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 100, [model.Frame(12, head, last_fragment=False)])])
    closing = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 300, [model.Frame(12, tail)])])
    assert deframer.receive(opening.grant_words(), model.build_burst(opening), 1) == []

    # Each loss is followed by a fragment start of another ONU
    for index, data in enumerate(shorts):
        assert deframer.lost_burst(lost_window(onus[index % len(onus)])) == []
        sdus = deframer.receive(*bystander_burst(0x34, 20, data), 1)
        assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(20, data, False)]

    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(12, head + tail, False)]
    assert deframer.counters[0].loss_count == count
    assert deframer.counters[0].sdu_errors == 0


def test_own_loss_among_forty_others_ends_the_sdu():
    rng = random.Random(2150)
    head, tail = sdus_of(rng, [392, 800])
    deframer = model.Deframer()
    opening = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 100, [model.Frame(12, head, last_fragment=False)])])
    closing = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 300, [model.Frame(12, tail)])])
    assert deframer.receive(opening.grant_words(), model.build_burst(opening), 1) == []
    for index in range(41):
        assert deframer.lost_burst(lost_window(0x31 if index == 20 else 0x32 + index % 2)) == []
        assert deframer.receive(*bystander_burst(0x34, 20, b"short"), 1) != []
    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(12, head, True)]
    assert deframer.counters[0].loss_count == 41


def test_sdu_whose_rest_is_lost_stays_open_until_its_port_sends():
    rng = random.Random(2170)
    head, fresh = sdus_of(rng, [392, 60])
    deframer = model.Deframer()
    opening = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 100, [model.Frame(12, head, last_fragment=False)])])
    again = model.BurstPlan(0x31, 0, 1, [model.Allocation(1, 30, [model.Frame(12, fresh)])])
    assert deframer.receive(opening.grant_words(), model.build_burst(opening), 1) == []
    assert deframer.lost_burst(lost_window(0x31)) == []
    for index in range(16):
        assert deframer.lost_burst(lost_window(0x32 + index % 2)) == []
        assert deframer.receive(*bystander_burst(0x34, 20, b"short"), 1) != []
    assert deframer.settle() == []
    sdus = deframer.receive(again.grant_words(), model.build_burst(again), 1)
    assert [(sdu.port_id, sdu.data, sdu.error) for sdu in sdus] == [(12, head, True)]


@pytest.mark.parametrize("marker", [True, False])
def test_lost_marker_behind_a_failed_fs_header_reaches_its_own_onu(marker):
    rng = random.Random(2200)
    head, tail = sdus_of(rng, [200, 80])
    deframer = model.Deframer()
    opening = model.BurstPlan(0x33, 0, 1, [model.Allocation(1, 60, [model.Frame(14, head, last_fragment=False)])])
    closing = model.BurstPlan(0x33, 0, 1, [model.Allocation(1, 30, [model.Frame(14, tail)])])
    failed = model.BurstPlan(0x31, 0, 1, [model.Allocation(2, 0)], bad_fs_hec=True)
    assert deframer.receive(opening.grant_words(), model.build_burst(opening), 1) == []

    # Open SDUs of the failed burst's ONU and of the marker's
    for onu_id, port_id in ((0x31, 15), (0x32, 16)):
        plan = model.BurstPlan(onu_id, 0, 1, [model.Allocation(1, 30, [model.Frame(port_id, head[:40], last_fragment=False)])])
        assert deframer.receive(plan.grant_words(), model.build_burst(plan), 1) == []

    assert deframer.receive(failed.grant_words(), model.build_burst(failed), 1) == []
    if marker:
        assert deframer.lost_burst(lost_window(0x32)) == []
    sdus = deframer.receive(closing.grant_words(), model.build_burst(closing), 1)
    assert [(sdu.port_id, sdu.error, sdu.data) for sdu in sdus] == [(14, False, head + tail)]
    assert deframer.counters[0].hec_errors == 1
    assert deframer.counters[0].loss_count == 1 + marker

    sdus = []
    for onu_id, port_id in ((0x31, 15), (0x32, 16)):
        sdus += deframer.receive(*bystander_burst(onu_id, port_id, b"end"), 1)
    assert [(sdu.port_id, sdu.error) for sdu in sdus] == [(15, True), (16, marker)]
