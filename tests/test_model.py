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
from model.analyzer import (AmbiguousCase, Analyzer, choose_phase,  # noqa: E402
                            divide, measurements, rank, record_words,
                            saturate32, symbol_times)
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
    run = Run("single", "")
    run.configure(0, 0, **configuration)
    burst = Burst(spec, impairments or Impairments(noise=20), seed=seed, leading=leading, trailing=trailing)
    run.burst(0, 1000, burst)
    result = Analyzer().run(run.stimulus(run.last_event() + 20000))
    return result, burst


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
    attempt.outcome = outcome
    attempt.ties_state0 = ties
    attempt.header_decoded = outcome in (decoder.OUTCOME_PASS, decoder.OUTCOME_CRC)
    attempt.crc_reached = attempt.header_decoded
    attempt.metric = 600
    attempt.offset = 0
    packet = types.SimpleNamespace(reported=attempt, tried=[attempt], candidates=[{"q": 0}],
                                   ranking=[{"q": 0}], close_code=0, record_number=1, overruns=0,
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
        sample = phase + 64 * candidate["q"]
        offset = sum(int(np.clip(front.moving_sum[sample - 8 * j] >> 16, -128, 127)) for j in range(8))
        expect(candidate["offset"] == offset, "offset of q=%d" % candidate["q"])
        window = (front.moving_sum[sample - 639:sample + 1] >= 0).astype(int)
        pattern = [coding.PREAMBLE_PATTERN[((i - 639 + 63) % 64) // 8] for i in range(640)]
        matches = sum(1 for sign, bit in zip(window, pattern) if sign == bit)
        expect(candidate["metric"] == matches, "metric of q=%d is %d, direct count %d"
               % (candidate["q"], candidate["metric"], matches))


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
