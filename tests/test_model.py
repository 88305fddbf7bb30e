#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Self-check of the reference model
# ==========================================================================

import math
import os
import sys
import traceback
import types

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import coding                                            # noqa: E402
from model import decoder                                           # noqa: E402
from model import registers                                         # noqa: E402
from model.analyzer import (AmbiguousCase, Analyzer,                # noqa: E402
                            candidate_window, choose_phase, divide,
                            measurements, rank, record_words,
                            retime_points, saturate32, symbol_times)
from model.frontend import FrontEnd                                 # noqa: E402
from model.packet import Burst, Impairments, PacketSpec             # noqa: E402
from model.stimulus import Run, random_payload                      # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def single(spec, impairments=None, seed=1, leading=300, trailing=16, **configuration):
    burst = Burst(spec, impairments or Impairments(noise=20), seed=seed, leading=leading, trailing=trailing)
    return alone(burst, **configuration), burst


def alone(burst, **configuration):
    run = Run("single", "")
    run.configure(0, 0, **configuration)
    run.burst(0, 1000, burst)
    return Analyzer().run(run.stimulus(run.last_event() + 20000))


def direct_match(front, sample):
    window = (front.moving_sum[sample - 639:sample + 1] >= 0).astype(int)
    pattern = [coding.PREAMBLE_PATTERN[((i - 639 + 63) % 64) // 8] for i in range(640)]
    return sum(1 for sign, bit in zip(window, pattern) if sign == bit)


class LongPreamble(PacketSpec):
    def __init__(self, extra_repeats, payload):
        super().__init__(payload)
        self.extra_repeats = extra_repeats

    def symbols(self):
        return list(coding.PREAMBLE_PATTERN) * self.extra_repeats + super().symbols()


def clean_trace(bits, coding_s2, level=60):
    symbols = coding.map_symbols(coding.convolutional_encode(bits), coding_s2)
    return [level if symbol else -level for symbol in symbols]


# --------------------------------------------------------------------------
# Coding
# --------------------------------------------------------------------------

@test
def crc_matches_polynomial_division():
    # An independent CRC: remainder of init x^n + M(x) x^24 over x^24 + 0x65B.
    generator = np.random.default_rng(5)
    for _ in range(20):
        count = int(generator.integers(1, 200))
        bits = [int(value) for value in generator.integers(0, 2, count)]
        init = int(generator.integers(0, 1 << 24))
        message = 0
        for bit in bits:
            message = (message << 1) | bit
        dividend = (init << count) ^ (message << 24)
        divisor = 0x100065B
        while dividend.bit_length() > 24:
            dividend ^= divisor << (dividend.bit_length() - 25)
        expect(coding.crc24(bits, init) == dividend, "CRC differs from polynomial division")


@test
def whitening_is_maximal_length_and_self_inverse():
    for channel in (0, 1, 37, 39, 63):
        sequence = coding.whitening_sequence(channel, 254)
        expect(sequence[:127] == sequence[127:], "whitening period is not 127 for channel %d" % channel)
        for period in range(1, 127):
            expect(sequence[:127] != sequence[period:period + 127], "short whitening period")
        bits = [int(value) for value in np.random.default_rng(channel).integers(0, 2, 100)]
        expect(coding.whiten(coding.whiten(bits, channel), channel) == bits, "whitening is not self-inverse")


@test
def encoder_impulse_response():
    coded = coding.convolutional_encode([1, 0, 0, 0, 0])
    expect(coded[0::2] == [1, 1, 1, 1, 0], "a0 taps")
    expect(coded[1::2] == [1, 0, 1, 1, 0], "a1 taps")


@test
def ones_code_to_the_preamble():
    symbols = coding.map_symbols(coding.convolutional_encode([1] * 20), False)
    expect(symbols[-80:] == list(coding.PREAMBLE_PATTERN) * 10, "all-ones input is not the preamble image")


# --------------------------------------------------------------------------
# Decoder
# --------------------------------------------------------------------------

@test
def wrapped_comparison():
    expect(decoder.wrapped_less(1020, 4), "1020 is below 4 after the wrap")
    expect(not decoder.wrapped_less(4, 1020), "4 is above 1020 after the wrap")
    expect(decoder.wrapped_less(100, 611), "100 is below 611")
    # At a difference of exactly 512 each metric reads as less than the other.
    expect(decoder.wrapped_less(100, 612) and decoder.wrapped_less(612, 100), "the order at 512 is not broken")


@test
def tie_takes_highest_predecessor():
    # Equal costs everywhere make every sum of a state equal after the start.
    trellis = decoder.Trellis(32)
    trellis.metrics = [0] * 8
    trellis.survivors = [0, 1, 2, 3, 4, 5, 6, 7]
    trellis.length = 3
    trellis.step([(0, 0)] * 4)
    expect(trellis.ties_state0 == 1, "the tie at state 0 is not counted")
    for state in range(8):
        chosen = trellis.survivors[state] >> 2
        expect(chosen == ((state & 1) << 2) | 3, "state %d took predecessor %d" % (state, chosen))


def chosen_predecessors(trellis):
    return [trellis.survivors[state] >> 2 for state in range(8)]


def trellis_at(metrics, tie_rule):
    trellis = decoder.Trellis(32, tie_rule)
    trellis.metrics = list(metrics)
    trellis.survivors = [0, 1, 2, 3, 4, 5, 6, 7]
    trellis.length = 3
    return trellis


@test
def change_order_takes_lowest_predecessor():
    trellis = trellis_at([0] * 8, decoder.TIE_LOWEST)
    trellis.step([(0, 0)] * 4)
    expect(trellis.ties_state0 == 1, "the tie at state 0 is not counted")
    expect(chosen_predecessors(trellis) == [(state & 1) << 2 for state in range(8)],
           "predecessors %s" % chosen_predecessors(trellis))


@test
def tie_rules_among_two_of_four_sums():
    # Sums 1 and 2 of every state are equal and least, across the 10-bit
    # wrap (1030 reads as 6), and sums 0 and 3 lie above them.
    metrics = [1040, 1030, 1030, 1035, 1040, 1030, 1030, 1035]
    for tie_rule, j in ((decoder.TIE_HIGHEST, 2), (decoder.TIE_LOWEST, 1)):
        trellis = trellis_at(metrics, tie_rule)
        trellis.step([(0, 0)] * 4)
        expected = [((state & 1) << 2) | j for state in range(8)]
        expect(chosen_predecessors(trellis) == expected, "%s rule took %s" % (tie_rule, chosen_predecessors(trellis)))
        expect(trellis.ties_state0 == 1, "%s rule counted %d ties" % (tie_rule, trellis.ties_state0))
        expect(trellis.metrics[0] == 1030, "metric of state 0 is %d" % trellis.metrics[0])


@test
def equal_sums_above_the_least_are_no_tie():
    for tie_rule in (decoder.TIE_HIGHEST, decoder.TIE_LOWEST):
        trellis = trellis_at([0, 5, 5, 7, 9, 9, 9, 9], tie_rule)
        trellis.step([(0, 0)] * 4)
        expect(trellis.ties_state0 == 0, "sums 5 and 5 above 0 counted as a tie")
        expect(chosen_predecessors(trellis)[0] == 0, "state 0 left its least sum")


@test
def tie_count_over_a_silent_block():
    # From the start metrics, zero costs give no tie at the first pair, a
    # tie of sums 0 and 2 at the second and four equal sums from the third.
    for tie_rule in (decoder.TIE_HIGHEST, decoder.TIE_LOWEST):
        trellis = decoder.Trellis(24, tie_rule)
        counts = []
        for _ in range(300):
            trellis.step([(0, 0)] * 4)
            counts.append(trellis.ties_state0)
        expect(counts[0] == 0 and counts[1] == 1 and counts[299] == 299, "%s rule counts %s ... %d"
               % (tie_rule, counts[:3], counts[299]))
        released = trellis.released
        expect(set(released) == {1 if tie_rule == decoder.TIE_HIGHEST else 0},
               "%s rule released %s" % (tie_rule, sorted(set(released))))


@test
def silent_stretch_decides_by_the_tie_rule():
    # A clean packet whose payload bits 24 to 551 are sent as zero symbols.
    # Only the lowest-numbered rule releases the zeros sent there; both
    # count a tie at every pair of the stretch but its first.
    config = registers.default_config()
    config.whiten = False
    pdu = bytes([0x02, 70]) + bytes(70)
    trace = clean_trace(coding.block1_bits(config.access_address, 0), False)
    block2 = clean_trace(coding.block2_bits(pdu, config.crc_init, False, config.channel), False)
    block2[8 * 24:8 * 552] = [0] * (8 * 528)
    trace += block2 + [0] * 16
    for tie_rule, outcome in ((decoder.TIE_HIGHEST, decoder.OUTCOME_CRC), (decoder.TIE_LOWEST, decoder.OUTCOME_PASS)):
        result = decoder.decode_candidate(trace, len(trace), 0, 0, config, 24, tie_rule)
        expect(result.outcome == outcome, "%s rule: outcome %d" % (tie_rule, result.outcome))
        expect(result.ties_state0 == 263, "%s rule: %d ties" % (tie_rule, result.ties_state0))


def tie_record(outcome, ties, change_order):
    attempt = decoder.CandidateResult(0)
    attempt.q = 0
    attempt.outcome = outcome
    attempt.ties_state0 = ties
    attempt.header_decoded = outcome in (decoder.OUTCOME_PASS, decoder.OUTCOME_CRC)
    attempt.crc_reached = attempt.header_decoded
    attempt.metric = 600
    attempt.offset = 0
    packet = types.SimpleNamespace(reported=attempt, tried=[attempt], candidates=[{"q": 0}],
                                   ranking=[{"q": 0}], base=0, close_code=0, record_number=1, overruns=0,
                                   stored=4000, power=1000, results=None, n0=77)
    return record_words(packet, change_order)


@test
def tie_count_in_word_15():
    expected = [(0, 0), (1, 1), (254, 254), (255, 255), (256, 255), (511, 255), (512, 255)]
    for ties, value in expected:
        for outcome in (decoder.OUTCOME_PASS, decoder.OUTCOME_CRC):
            words = tie_record(outcome, ties, True)
            expect(words[15] == value, "%d ties, outcome %d: word 15 is %d" % (ties, outcome, words[15]))
            expect(tie_record(outcome, ties, False)[15] == 0, "the base writes word 15")
    for outcome in (decoder.OUTCOME_ADDRESS, decoder.OUTCOME_CODING, decoder.OUTCOME_TRUNCATED,
                    decoder.OUTCOME_SHORT):
        words = tie_record(outcome, 40, True)
        expect(words[15] == 0, "outcome %d writes word 15 as %d" % (outcome, words[15]))


@test
def start_metrics_and_release_depth():
    trellis = decoder.Trellis(32)
    trellis.step([(0, 0)] * 4)
    expect(trellis.metrics == [0, 96, 0, 96, 0, 96, 0, 96], "metrics after one step %s" % trellis.metrics)
    released = []
    for _ in range(18):
        trellis.step([(0, 0)] * 4)
        released.append(len(trellis.released))
    expect(released[14] == 0 and released[15] == 2 and released[16] == 4, "release counts %s" % released)


@test
def demapper_costs():
    expect(decoder.bit_cost(100, 16) == (25, 0), "v = 100")
    expect(decoder.bit_cost(-100, 16) == (0, 25), "v = -100")
    expect(decoder.bit_cost(-1, 16) == (0, 1), "the shift rounds toward minus infinity")
    expect(decoder.bit_cost(508, 64) == (31, 0), "saturation at 31")


@test
def phase_ranking_and_tracker_rules():
    expect(choose_phase({10: 560, 11: 570, 12: 580, 13: 580, 14: 580, 15: 575}) == 13, "centre of the peak")
    expect(choose_phase({10: 580, 11: 570, 12: 580}) == 11, "first and last of equal peaks")
    ranked = rank([{"q": 0, "metric": 600}, {"q": 1, "metric": 620}, {"q": 2, "metric": 600}, {"q": 3, "metric": 620}])
    expect([candidate["q"] for candidate in ranked] == [1, 3, 0, 2], "ranking by metric, then lowest q")
    times = symbol_times(lambda index: index, 100, 1000)
    expect(times[:32] == [100 + 8 * k for k in range(32)] and times[32] == times[31] + 9, "late step after 32")
    times = symbol_times(lambda index: -index, 100, 1000)
    expect(times[32] == times[31] + 7, "early step after 32")
    # a large value at t(k) itself must not enter the error, which compares t(k) + 1 with t(k) - 1
    times = symbol_times(lambda index: 1000 if index % 8 == 4 else index, 100, 1000)
    expect(times[32] == times[31] + 9, "the error uses the samples on both sides")
    times = symbol_times(lambda index: 0, 100, 1000, limit=10)
    expect(len(times) == 10 and times[-1] == 172, "a flat error keeps 8 samples and stops at the limit")


@test
def candidate_window_rule():
    def window(metrics, count=16):
        return candidate_window(lambda k: metrics[k], count)

    falling = [640, 608, 576, 544, 544, 544]
    expect(window(falling) == (0, falling[:4]), "a peak at the sync gives %s" % (window(falling),))
    rising = [547, 579, 611, 640, 608, 576, 576, 576]
    expect(window(rising) == (2, rising[:6]), "a peak at position 3 gives %s" % (window(rising),))
    equal = [600, 640, 640, 640, 600, 600, 600, 600, 600]
    expect(window(equal) == (2, equal[:6]), "equal peaks go to the later position: %s" % (window(equal),))
    late = [560, 640, 600, 600, 600, 640, 600, 600, 600, 600]
    expect(window(late) == (0, late[:4]), "a peak after the end of the search moved the window: %s" % (window(late),))
    flat = [640] * 16
    expect(window(flat) == (12, flat), "a flat run of 16 positions gives %s" % (window(flat),))
    expect(window([550, 580, 610, 640], 3) == (1, [550, 580, 610]), "the close after position 2 gives %s"
           % (window([550, 580, 610, 640], 3),))
    expect(window([550], 1) == (0, [550]), "a close at the phase sample gives %s" % (window([550], 1),))


@test
def retime_moves_the_next_symbol():
    # Flat magnitudes keep every step at 8. A new peak at position 1 of
    # n* = 100 is decided at x = 171, and the symbols up to sample 167 stay.
    def times(first, phase):
        return symbol_times(lambda index: 0, first, 400, retimes=[(171, phase, 1)])

    later = times(104, 166)
    expect(later[:8] == [104 + 8 * k for k in range(8)] and later[8:11] == [170, 178, 186],
           "a later phase gives %s" % later[6:11])
    earlier = times(106, 164)
    expect(earlier[:8] == [106 + 8 * k for k in range(8)] and earlier[8:11] == [168, 176, 184],
           "an earlier phase gives %s" % earlier[6:11])

    # symbol 8 at x - 4 stays, and symbol 9 goes to x + 11 at the latest
    ahead = times(103, 171)
    expect(ahead[7:11] == [159, 167, 182, 190], "symbol 9 after a symbol at x - 4 gives %s" % ahead[6:11])


@test
def retime_before_x_minus_3_shortens_the_next_step():
    def times(phase):
        return symbol_times(lambda index: 0, 104, 400, retimes=[(171, phase, 1)])

    expect(times(161)[7:11] == [160, 168, 173, 181], "three samples early gives %s" % times(161)[7:11])
    expect(times(156)[7:11] == [160, 168, 170, 178], "eight samples early gives %s" % times(156)[7:11])

    # symbol 8 would follow the close at 172, and the retime brings it back
    inside = symbol_times(lambda index: 0, 109, 172, retimes=[(171, 163, 1)])
    expect(inside[-3:] == [157, 165, 168], "a close after x stores %s" % inside[-3:])


@test
def retime_restarts_the_accumulator():
    # A rising magnitude gives every symbol an error of +1. Symbol 8 lies at
    # x - 4 and keeps its sample, and the accumulator starts again from
    # symbol 9, so the long step follows symbol 40 instead of symbol 31.
    plain = symbol_times(lambda index: index, 103, 1000)
    moved = symbol_times(lambda index: index, 103, 1000, retimes=[(171, 163, 1)])
    long_steps = [k for k in range(len(moved) - 1) if moved[k + 1] - moved[k] == 9]
    expect(plain[32] - plain[31] == 9, "no retime: long step after symbol 31")
    expect(moved[:10] == plain[:10] and long_steps[:1] == [40], "long steps after symbols %s" % long_steps[:3])


@test
def retime_points_follow_new_peaks():
    # Every window peaks on samples 2 to 4 after n* + 64 k, so n*_k = n* + 64 k + 3.
    def window(k):
        return {100 + 64 * k + i: 600 + (5 if 2 <= i <= 4 else 0) for i in range(-8, 8)}

    metrics = [560, 590, 590, 580, 600]
    points = retime_points(metrics, window, 100, 1000)
    expect(points == [(171, 167, 1), (235, 231, 2), (363, 359, 4)], "new peaks and equal peaks give %s" % points)
    expect(retime_points(metrics, window, 100, 362) == points[:2], "the window cut one sample before x retimed")
    expect(retime_points(metrics, window, 100, 363) == points[:2], "the window ended on x by the last flag retimed")
    expect(retime_points(metrics, window, 100, 363, flagged=False) == points,
           "an idle close after x gave %s" % retime_points(metrics, window, 100, 363, flagged=False))
    expect(retime_points(metrics, window, 100, 364) == points, "a close one sample after x gave %s"
           % retime_points(metrics, window, 100, 364))
    expect(retime_points([560], window, 100, 1000) == [], "position 0 retimed")


@test
def acs_range_assertion_fires():
    trellis = decoder.Trellis(32)
    try:
        trellis.step([(0, 300), (0, 300), (300, 0), (300, 0)])
    except decoder.AcsRangeError:
        return
    raise AssertionError("a compared difference of 600 passed unnoticed")


@test
def decoder_recovers_blocks_with_errors():
    generator = np.random.default_rng(11)
    config = registers.default_config()
    for coding_s2 in (False, True):
        for trial in range(4):
            length = int(generator.integers(0, 40))
            pdu = bytes([0x40, length]) + random_payload(trial, length)
            bits = coding.block1_bits(config.access_address, 1 if coding_s2 else 0)
            trace = clean_trace(bits, False)
            trace += clean_trace(coding.block2_bits(pdu, config.crc_init, True, config.channel), coding_s2)
            trace += [0] * 16
            for position in generator.integers(0, len(trace) - 16, 6):
                trace[int(position)] = -trace[int(position)]
            result = decoder.decode_candidate(trace, len(trace), 0, 0, config, 32)
            expect(result.outcome == decoder.OUTCOME_PASS, "outcome %d for S=%d L=%d"
                   % (result.outcome, 2 if coding_s2 else 8, length))
            expect(result.pdu == pdu, "PDU differs")


@test
def empty_block_ends_before_its_header_is_released():
    # At a depth of 32 the header of an L = 0 block leaves the survivors at
    # pair 24, two pairs past the block. The CRC field comes from state 0's
    # flush at pair 22 instead. With this seed's noise the open decode up to
    # pair 24 reads three CRC bits wrong, and the flush at pair 22 reads none.
    config = registers.default_config()
    pdu = bytes([0x5A, 0])
    generator = np.random.default_rng(88)
    block1 = clean_trace(coding.block1_bits(config.access_address, 0), False)
    block2 = clean_trace(coding.block2_bits(pdu, config.crc_init, True, config.channel), False)
    expect(len(block2) == 8 * 43, "an L = 0 block holds 43 bits")
    noisy = [int(np.clip(value + generator.normal(0, 70), -128, 127)) for value in block2]
    tail = [int(value) for value in generator.integers(-128, 128, 64)]
    trace = block1 + noisy + tail

    source = decoder.SymbolSource(trace, len(trace))
    trellis = decoder.Trellis(32)
    for pair in range(24):
        trellis.step(decoder.pair_costs(source, 296, pair, False, 0, config.demap_scale, False))
    trellis.flush()
    sent = coding.block2_bits(pdu, config.crc_init, True, config.channel)
    wrong = [i for i in range(16, 40) if trellis.released[i] != sent[i]]
    expect(len(wrong) == 3, "the open decode reads CRC bits %s wrong" % wrong)

    result = decoder.decode_candidate(trace, len(trace), 0, 0, config, 32)
    crc = coding.crc24(coding.bytes_to_bits(pdu), config.crc_init)
    expect(result.outcome == decoder.OUTCOME_PASS and result.pdu == pdu, "outcome %d" % result.outcome)
    expect(result.crc_received == crc, "received CRC %06x, sent %06x" % (result.crc_received, crc))


@test
def corrupted_crc_fails():
    config = registers.default_config()
    pdu = bytes([0x40, 4, 1, 2, 3, 4])
    trace = clean_trace(coding.block1_bits(config.access_address, 0), False)
    trace += clean_trace(coding.block2_bits(pdu, config.crc_init, True, config.channel, crc_flip=0x000100), False)
    trace += [0] * 16
    result = decoder.decode_candidate(trace, len(trace), 0, 0, config, 32)
    expect(result.outcome == decoder.OUTCOME_CRC, "a corrupted CRC gave outcome %d" % result.outcome)


@test
def outcome_order():
    config = registers.default_config()
    pdu = bytes([0x40, 10]) + bytes(10)
    block1 = clean_trace(coding.block1_bits(config.access_address, 0), False)
    block2 = clean_trace(coding.block2_bits(pdu, config.crc_init, True, config.channel), False)
    whole = block1 + block2 + [0] * 16
    cases = [
        (whole, 295, decoder.OUTCOME_SHORT),
        (whole, 296, decoder.OUTCOME_TRUNCATED),
        (whole, len(block1) + len(block2), decoder.OUTCOME_PASS),
        (clean_trace(coding.block1_bits(0x11111111, 0), False) + block2, None, decoder.OUTCOME_ADDRESS),
        (clean_trace(coding.block1_bits(config.access_address, 2), False) + block2, None, decoder.OUTCOME_CODING),
        (whole, len(block1) + len(block2) - 1, decoder.OUTCOME_TRUNCATED),
        (whole, None, decoder.OUTCOME_PASS),
    ]
    for trace, stored, outcome in cases:
        result = decoder.decode_candidate(trace, stored or len(trace), 0, 0, config, 32)
        expect(result.outcome == outcome, "expected outcome %d, got %d" % (outcome, result.outcome))


@test
def reencoder_sums():
    config = registers.default_config()
    pdu = bytes([0x40, 3, 1, 2, 3])
    count = coding.block2_symbol_count(3, True)
    flat = [0] * 296 + [1] * count
    total, deviation, slope, denominator, symbols = decoder.reencode_sums(flat, 0, True, pdu, config)
    expect(symbols == count and total == count and slope == 0, "a flat trace has no slope")
    expect(denominator == count * (count * count - 1) // 3, "DEN")
    ramp = [0] * 296 + list(range(count))
    total, deviation, slope, denominator, symbols = decoder.reencode_sums(ramp, 0, True, pdu, config)
    expect(2 * slope == denominator, "a ramp of one per symbol gives NUM = DEN / 2")
    ideal = clean_trace(coding.block2_bits(pdu, config.crc_init, True, config.channel), True, level=1)
    total, deviation, slope, denominator, symbols = decoder.reencode_sums([0] * 296 + ideal, 0, True, pdu, config)
    expect(deviation == count, "the ideal symbols correlate fully")


# --------------------------------------------------------------------------
# Front end and arithmetic
# --------------------------------------------------------------------------

@test
def tone_gives_expected_symbol_frequency():
    amplitude = 1600
    frequency = 200e3
    phase = 2 * math.pi * frequency / 8e6 * np.arange(400)
    front = FrontEnd(np.rint(amplitude * np.cos(phase)), np.rint(amplitude * np.sin(phase)))
    expected = 8 * amplitude ** 2 * math.sin(2 * math.pi * frequency / 8e6) / 2 ** 16
    value = front.symbol(300, 16)
    expect(abs(value - expected) <= 1.5, "symbol %d against %.1f" % (value, expected))
    expect(front.match_counts(400, 400, 400).size == 0, "empty range")
    silent = FrontEnd(np.zeros(700), np.zeros(700))
    expect(int(silent.match_counts(0, 699, 700)[0]) == 320, "a silent history must match 320")


@test
def interference_spares_the_preamble():
    spec = PacketSpec(random_payload(13, 4))
    quiet = Burst(spec, Impairments(noise=30), seed=13, leading=100)
    loud = Burst(spec, Impairments(noise=30, interference=300, interference_start=80), seed=13, leading=100)
    first = quiet.preamble_end
    expect(np.array_equal(quiet.sample_i[:first], loud.sample_i[:first])
           and np.array_equal(quiet.sample_q[:first], loud.sample_q[:first]), "the preamble changed")
    spread = np.std(loud.sample_i[first:] - quiet.sample_i[first:])
    expect(270 < spread < 330, "interference of deviation %.0f" % spread)


@test
def arithmetic_rules():
    expect(divide(-7, 2) == -3 and divide(7, -2) == -3 and divide(-7, -2) == 3, "truncation toward zero")
    expect(divide(5, 0) == 0, "zero divisor")
    expect(saturate32(1 << 40) == (1 << 31) - 1 and saturate32(-(1 << 40)) == -(1 << 31), "saturation")
    results = measurements(-1000, 50000, 0, 10, 1000, 0, 16)
    expect(results[:3] == (0, 0, 0), "zero power gives zero results")


# --------------------------------------------------------------------------
# Whole model
# --------------------------------------------------------------------------

@test
def clean_packet_record():
    payload = random_payload(3, 25)
    offset_hz = 20e3
    result, _ = single(PacketSpec(payload, header=0x46), Impairments(noise=10, frequency_offset=offset_hz))
    expect(len(result.packets[0]) == 1, "one sync expected")
    packet = result.packets[0][0]
    expect(packet.reported.outcome == decoder.OUTCOME_PASS, "clean packet fails")
    words = packet.words
    expect(words[0] & 7 == 0 and (words[0] >> 16) & 0xFF == 25 and (words[0] >> 8) & 7 == 4, "word 0 fields")
    expect(words[1] == 0x8E89BED6 and words[2] == 1, "words 1 and 2")
    expect(words[12] == coding.block2_symbol_count(25, False), "N2")
    expect(packet.reported.pdu == bytes([0x46, 25]) + payload, "PDU bytes")
    expect(abs(packet.power - 1600 ** 2) < 0.02 * 1600 ** 2, "mean power %d" % packet.power)
    # The arithmetic shift of s[n] rounds down, which moves the mean by half a step.
    expected = 2 ** 15 * math.sin(2 * math.pi * offset_hz / 8e6) - 0.5 * 2 ** 28 / packet.power
    expect(abs(packet.results[0] - expected) < 0.05 * expected, "offset %d against %.0f" % (packet.results[0], expected))
    expect(words[15] == 0, "spare word")


@test
def bad_packets_fail_in_the_record():
    checks = [
        (PacketSpec(random_payload(4, 8), crc_flip=0x000001), decoder.OUTCOME_CRC),
        (PacketSpec(random_payload(5, 8), access_address=0x01020304), decoder.OUTCOME_ADDRESS),
        (PacketSpec(random_payload(6, 8), coding_indicator=3, delay_bits=3), decoder.OUTCOME_CODING),
    ]
    for spec, outcome in checks:
        result, _ = single(spec, sync_threshold=625)
        packet = result.packets[0][0]
        outcomes = [attempt.outcome for attempt in packet.tried]
        expect(outcome in outcomes, "outcome %d missing from %s" % (outcome, outcomes))
        expect(packet.results is None and packet.words[7:13] == [0] * 6, "failed packet has measurements")


@test
def sync_at_the_preamble_end_with_a_high_threshold():
    result, burst = single(PacketSpec(random_payload(7, 4)), Impairments(noise=0), sync_threshold=640)
    packet = result.packets[0][0]
    preamble_end = 1000 + burst.preamble_end
    expect(abs(packet.sync_cycle - preamble_end) <= 8, "sync at %d, preamble ends at %d"
           % (packet.sync_cycle, preamble_end))
    expect(packet.ranking[0]["q"] == 0 and packet.ranking[0]["metric"] == 640, "candidate 0 at full match")


@test
def trace_starts_half_a_symbol_after_the_phase_sample():
    # The accumulator cannot reach 32 within the first 31 symbols, so they lie 8 samples apart.
    result, burst = single(PacketSpec(random_payload(12, 6)), Impairments(noise=30))
    packet = result.packets[0][0]
    front = FrontEnd(burst.sample_i, burst.sample_q)
    first = packet.n0 - (packet.sync_cycle - 1000)
    phase = packet.phase - first
    expected = [int(np.clip(front.moving_sum[phase + 4 + 8 * k] >> 16, -128, 127)) for k in range(31)]
    expect(packet.trace[:31] == expected, "trace does not start at n* + 4")
    power = int(front.power[phase + 1:phase + 257].sum()) // 256
    expect(packet.power == power and packet.words[5] == power, "mean power %d, direct %d" % (packet.power, power))
    for candidate in packet.candidates:
        sample = phase + 64 * candidate["word"]
        offset = sum(int(np.clip(front.moving_sum[sample - 8 * j] >> 16, -128, 127)) for j in range(8))
        expect(candidate["offset"] == offset, "offset of q=%d" % candidate["q"])
        matches = direct_match(front, sample)
        expect(candidate["metric"] == matches, "metric of q=%d is %d, direct count %d"
               % (candidate["q"], candidate["metric"], matches))


@test
def candidates_follow_the_peak_of_m():
    # After silence a clean preamble reaches 540 at the end of repeat 7 and
    # 625 only at repeat 10, so the peak of M lies three positions or none
    # after the phase sample.
    spec = PacketSpec(random_payload(7, 4))
    for threshold, repeat in ((540, 7), (625, 10)):
        result, burst = single(spec, Impairments(noise=0), sync_threshold=threshold)
        packet = result.packets[0][0]
        front = FrontEnd(burst.sample_i, burst.sample_q)
        found = int(round((packet.phase - 4 - burst.packet_start) / 64.0))
        expect(found == repeat, "threshold %d: sync at repeat %d" % (threshold, found))
        metrics = [direct_match(front, packet.phase + 64 * k) for k in range(len(packet.position_metrics))]
        expect(packet.position_metrics == metrics, "threshold %d: M_k %s, direct %s"
               % (threshold, packet.position_metrics, metrics))
        peak = 10 - repeat
        base = max(0, peak - 1)
        expect(max(metrics) == metrics[peak] == 640 and len(metrics) == base + 4,
               "threshold %d: M_k %s" % (threshold, metrics))
        words = [candidate["word"] for candidate in packet.candidates]
        expect(packet.base == base and words == list(range(base, base + 4)),
               "threshold %d: b = %d, words %s" % (threshold, packet.base, words))
        reported = packet.reported
        expect(reported.outcome == decoder.OUTCOME_PASS and reported.word == peak and reported.q == peak - base,
               "threshold %d: q %d at word %d, outcome %d" % (threshold, reported.q, reported.word, reported.outcome))
        words = packet.words
        expect(words[4] >> 24 == base and (words[0] >> 6) & 3 == peak - base and (words[0] >> 8) & 7 == 4,
               "threshold %d: words 0 and 4 are %08x %08x" % (threshold, words[0], words[4]))


@test
def window_stops_at_position_12():
    # With 25 preamble repeats M stays at 640 over all 16 positions, so the
    # window stops at 12 and its last candidate, trace word 15, holds the
    # address. One more repeat puts the address beyond it.
    for extra, outcomes in ((15, [decoder.OUTCOME_ADDRESS] * 3 + [decoder.OUTCOME_PASS]),
                            (16, [decoder.OUTCOME_ADDRESS] * 4)):
        result, _ = single(LongPreamble(extra, random_payload(7, 4)), Impairments(noise=0), sync_threshold=640)
        packet = result.packets[0][0]
        found = [attempt.outcome for attempt in packet.tried]
        expect(packet.position_metrics == [640] * 16 and packet.base == 12, "%d repeats: b = %d, M_k %s"
               % (10 + extra, packet.base, packet.position_metrics))
        expect([attempt.word for attempt in packet.tried] == [12, 13, 14, 15] and found == outcomes,
               "%d repeats: words %s, outcomes %s" % (10 + extra, [attempt.word for attempt in packet.tried], found))
        expect(packet.words[4] >> 24 == 12, "%d repeats: word 4 is %08x" % (10 + extra, packet.words[4]))


@test
def close_ends_the_search():
    # The same preamble as above at 540, cut after position 2 and after
    # position 4: b follows the positions taken up to the close.
    spec = PacketSpec(random_payload(7, 4))
    result, _ = single(spec, Impairments(noise=0), sync_threshold=540)
    phase = result.packets[0][0].phase
    for taken, base, ranking in ((3, 1, [1, 0]), (5, 2, [1, 0, 2])):
        burst = Burst(spec, Impairments(noise=0), seed=1, leading=300, truncate=phase + 64 * (taken - 1) + 1)
        packet = alone(burst, sync_threshold=540).packets[0][0]
        ranked = [candidate["q"] for candidate in packet.ranking]
        expect(len(packet.position_metrics) == taken and packet.base == base and ranked == ranking,
               "cut after position %d: %d positions, b = %d, ranking %s"
               % (taken - 1, len(packet.position_metrics), packet.base, ranked))
        by_rank = [packet.words[4] >> (16 + 2 * rank) & 3 for rank in range(4)]
        expect(packet.words[4] >> 24 == base and (packet.words[0] >> 8) & 7 == len(ranking)
               and by_rank == ranking + list(range(len(ranking), 4)),
               "cut after position %d: words 0 and 4 are %08x %08x" % (taken - 1, packet.words[0], packet.words[4]))


def retimed_burst(truncate=None, last_flag=True):
    # At 145 kHz and modulation index 0.45 after noise, the sync at repeat 9
    # puts n* four samples before the phase of the full preamble.
    spec = PacketSpec(random_payload(7, 4))
    impairments = Impairments(noise=0, frequency_offset=145e3, deviation=0.9, timing=0.5)
    return Burst(spec, impairments, seed=1, leading=100, trailing=16, filler_noise=30, truncate=truncate,
                 last_flag=last_flag)


@test
def retime_in_a_packet():
    # Without noise at 140 kHz the phase of the full preamble lies three
    # samples before position 1, so symbol 8 is taken at x - 3 and symbol 9
    # one step later returns to the new phase.
    early, early_burst = single(PacketSpec(random_payload(7, 4)), Impairments(noise=0, frequency_offset=140e3),
                                sync_threshold=540)
    late_burst = retimed_burst()
    late = alone(late_burst, sync_threshold=540)
    for name, result, burst, move in (("earlier", early, early_burst, -3), ("later", late, late_burst, 4)):
        packet = result.packets[0][0]
        front = FrontEnd(burst.sample_i, burst.sample_q)

        def symbol(sample):
            return int(np.clip(front.moving_sum[sample] >> 16, -128, 127))

        phase = packet.phase
        position = phase + 64
        decision = position + 7
        new_phase = choose_phase({n: direct_match(front, n) for n in range(position - 8, position + 8)})
        expect(new_phase == position + move, "%s: n*_1 - n* - 64 is %d" % (name, new_phase - position))
        expected = [symbol(phase + 4 + 8 * k) for k in range(8)]
        expected.append(symbol(max(new_phase + 4, decision - 3)))
        expected += [symbol(new_phase + 4 + 8 * k) for k in range(1, 24)]
        expect(packet.trace[:32] == expected, "%s: trace %s, expected %s" % (name, packet.trace[6:12], expected[6:12]))

        metrics = [direct_match(front, phase + 64 * k) for k in range(len(packet.position_metrics))]
        shifted = [direct_match(front, new_phase + 64 * (k - 1)) for k in range(len(packet.position_metrics))]
        expect(packet.position_metrics == metrics != shifted, "%s: M_k %s, on n* %s, on n*_1 %s"
               % (name, packet.position_metrics, metrics, shifted))
        for candidate in packet.candidates:
            sample = phase + 64 * candidate["word"]
            offset = sum(symbol(sample - 8 * j) for j in range(8))
            expect(candidate["offset"] == offset, "%s: offset of q=%d" % (name, candidate["q"]))
        reported = packet.reported
        expect(reported.outcome == decoder.OUTCOME_PASS and reported.word == 1,
               "%s: outcome %d at word %d" % (name, reported.outcome, reported.word))


def later_burst(truncate=None, last_flag=True):
    # At -137 kHz and modulation index 0.475 the phase at position 1 lies
    # five samples after n* + 64, so symbol 8 moves to x + 2.
    spec = PacketSpec(random_payload(4, 4), coding_s2=True)
    impairments = Impairments(noise=0, frequency_offset=-137e3, deviation=0.95, timing=0.48)
    return Burst(spec, impairments, seed=4, leading=112, trailing=16, filler_noise=30, truncate=truncate,
                 last_flag=last_flag)


@test
def window_cut_by_the_close_keeps_the_timing():
    # A last flag on x or earlier keeps symbol 8 at x - 3 on the first phase,
    # so 9 symbols are stored. A last flag on x + 1 retimes, and so does an
    # idle close, which comes long after x. The retime moves symbol 8 to x + 1
    # for the first burst and to x + 2 for the later one, and the burst keeps
    # it only where it reaches that sample.
    for name, shape, cases in (("four samples late", retimed_burst,
                                ((-1, True, False, 9), (0, True, False, 9), (1, True, True, 9),
                                 (0, False, True, 8))),
                               ("five samples late", later_burst,
                                ((0, True, False, 9), (1, True, True, 8), (0, False, True, 8)))):
        packet = alone(shape(), sync_threshold=540).packets[0][0]
        decision = packet.phase + 64 + 7
        expect(packet.retimes[:1] == [(decision, packet.phase + 64 + (4 if shape is retimed_burst else 5), 1)],
               "%s: retimes %s" % (name, packet.retimes))
        for after, flag, retimed, stored in cases:
            close = decision + after
            kind = "last flag" if flag else "idle close"
            cut = alone(shape(truncate=close + 1, last_flag=flag), sync_threshold=540).packets[0][0]
            expect(cut.phase == packet.phase and cut.close_index == close, "%s, %s at x %+d: n* %d, close %d"
                   % (name, kind, after, cut.phase - packet.phase, cut.close_index - decision))
            expect(cut.retimes == (packet.retimes[:1] if retimed else []) and cut.stored == stored
                   and cut.words[3] & 0xFFFF == stored and cut.trace[:8] == packet.trace[:8],
                   "%s, %s at x %+d: retimes %s, K %d" % (name, kind, after, cut.retimes, cut.stored))


@test
def ambiguous_sync_is_refused():
    run = Run("ambiguous", "")
    run.configure(0, 0)
    first = Burst(PacketSpec(random_payload(8, 10)), Impairments(noise=20), seed=8, leading=200, trailing=16)
    placed = run.burst(0, 1000, first)
    second = Burst(PacketSpec(random_payload(9, 10)), Impairments(noise=20), seed=9, leading=200, trailing=16)
    run.burst(0, placed.last_cycle + 1500, second)
    try:
        Analyzer().run(run.stimulus(run.last_event() + 20000))
    except AmbiguousCase:
        return
    raise AssertionError("a sync 1,500 cycles after a close was not refused")


@test
def overrun_and_drop_with_a_hold():
    run = Run("overrun", "")
    run.configure(0, 0)
    start = 1000
    for index in range(3):
        burst = Burst(PacketSpec(random_payload(20 + index, 2), coding_s2=True), Impairments(noise=20),
                      seed=20 + index, leading=200, trailing=16)
        if index:
            start = run.accept_start(0, burst)
        run.burst(0, start, burst)
    drop = Burst(PacketSpec(random_payload(30, 2), coding_s2=True), Impairments(noise=20), seed=30, leading=200,
                 trailing=16)
    placed = run.burst(0, run.after(0, 300), drop)
    run.hold(0, 500, placed.last_cycle + 1000)
    result = Analyzer().run(run.stimulus(run.last_event() + 20000))
    expect(len(result.drops[0]) == 1 and len(result.packets[0]) == 3, "one overrun and three records")
    expect(result.packets[0][2].words[2] >> 16 == 1, "the waiting record counts the overrun")


@test
def host_reset_across_a_handover():
    def outcome(lead, hold=False):
        run = Run("across", "")
        run.configure(0, 0)
        burst = Burst(PacketSpec(random_payload(31, 2), coding_s2=True), Impairments(noise=20), seed=31,
                      leading=40, trailing=6)
        placed = run.burst(0, 1000, burst)
        run.handover(placed, 229, 231)
        first = placed.last_cycle + 230 - lead
        run.reset("host", first, first + 20)
        if hold:
            run.hold(0, 500, first + 3000)
        result = Analyzer().run(run.stimulus(run.last_event() + 20000))
        lost = [item[2] for item in result.items if item[0] == "lost"]
        records = [item for item in result.items if item[0] == "record"]
        return lost, len(records), result.packets[0][0], first + 20

    for lead in (2, 12):
        lost, records, packet, end = outcome(lead)
        expect(lost == [0, 0] and records == 1, "a record handed over inside the reset is kept")
        expect(packet.release_min == end, "the host releases it only after the reset")
        expect(packet.handover_max > end, "its hand-over can wait for the end of the reset")
    for lead in (0, -5):
        lost, records, packet, end = outcome(lead)
        expect(lost == [0, 0] and records == 1, "a record handed over up to six cycles before the reset is sent again")
        expect(packet.release_min == end, "the host releases the record sent again only after the reset")
    for lead in (-9, -200):
        lost, _, _, _ = outcome(lead, hold=True)
        expect(lost == [1, 0], "a held record handed over eight or more cycles before the reset is lost")
    for lead, hold in ((-6, False), (-7, True), (-9, False), (-150, False)):
        try:
            outcome(lead, hold)
        except AmbiguousCase:
            continue
        raise AssertionError("a reset %d cycles after the hand-over%s must be refused" % (-lead, ", held," if hold else ""))


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print("pass  %s" % function.__name__)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s" % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
