# ==========================================================================
# noise.py
# Noisy packets that the decoder partly corrects
# ==========================================================================

import numpy as np

from model import coding
from model import decoder
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE            = 40
PREAMBLE_SYMBOLS = len(coding.PREAMBLE_PATTERN) * coding.PREAMBLE_REPEATS
BLOCK1_END       = coding.BLOCK1_SYMBOLS + 24
BLOCK1_INSIDE    = 150
HIGH_SCALE       = 40
DEFAULT_SCALE    = 16
LOW_SCALE        = 1
CHANNELS         = (0, 11, 37, 39, 52, 63)

# interference bands, as the deviation of each of I and Q
CORRECTED_S2     = (420, 520)
FAILING_S2       = (700, 850)
FAILING_S8       = (1150, 1300)
FAILING_LONG     = (580, 640)
ADDRESS_S8       = (1600, 2000)
LIGHT            = (150, 300)

# Interference starts after the preamble, so that every packet syncs and
# ranks its candidates as a clean one would. Long S=2 packets at a high
# DEMAP_SCALE pass with so many saturated costs on their path that the path
# metrics wrap. At a DEMAP_SCALE of 1 the costs stay small and many
# decisions are close, so that a failed candidate's decoded access address
# shows a cost or branch metric one unit off.


def noisy_burst(generator, seed, coding_s2, length, band, channel=37, cut=None):
    """A packet with interference after its preamble, its burst cut that many symbols after it where cut is given."""
    spec = PacketSpec(random_payload(seed, length), header=int(generator.integers(0, 256)), coding_s2=coding_s2,
                      channel=channel)
    impairments = Impairments(amplitude=float(generator.uniform(1400, 1800)),
                              frequency_offset=float(generator.uniform(-40e3, 40e3)),
                              drift=float(generator.uniform(-8e3, 8e3)),
                              clock_ppm=float(generator.uniform(-20, 20)),
                              noise=NOISE,
                              phase=float(generator.uniform(0, 6.28)),
                              timing=float(generator.uniform(0, 1)),
                              interference=float(generator.uniform(*band)),
                              interference_start=PREAMBLE_SYMBOLS)
    leading = int(generator.integers(100, 300))
    if cut is None:
        return Burst(spec, impairments, seed=seed, leading=leading, trailing=TAIL_SAMPLES)
    return Burst(spec, impairments, seed=seed, leading=leading, truncate=leading + 8 * (PREAMBLE_SYMBOLS + cut))


def place(run, port, burst, text, start=None):
    spec = burst.spec
    text = "%s L=%d, interference %.0f, %s" % ("S=2" if spec.coding_s2 else "S=8", spec.length,
                                               burst.impairments.interference, text)
    if start is None:
        start = run.accept_start(port, burst)
    return run.burst(port, start, burst, label=text)


def port_traffic(run, port, seed):
    generator = np.random.default_rng(seed)

    # long S=2 packets that pass with many corrected errors
    run.configure(FIRST_WRITE, port, demap_scale=HIGH_SCALE)
    start = 1000 + 700 * port
    for index in range(6):
        burst = noisy_burst(generator, seed, True, int(generator.integers(30, 60)), CORRECTED_S2)
        place(run, port, burst, "corrected errors, DEMAP_SCALE %d" % HIGH_SCALE, start)
        start = None
        seed += 1

    # failures at the default scale, two of them of length 0
    cycle = run.idle_cycle(port)
    run.configure(cycle, port, demap_scale=DEFAULT_SCALE)
    start = cycle + run.settle(1)
    for coding_s2, length, band in ((True, 0, FAILING_S2), (False, 0, FAILING_S8),
                                    (True, int(generator.integers(20, 40)), FAILING_LONG)):
        burst = noisy_burst(generator, seed, coding_s2, length, band)
        place(run, port, burst, "errors near the limit", start)
        start = None
        seed += 1

    # lengths 0 to 2 on several whitening channels
    for index in range(6):
        channel = CHANNELS[(index + 3 * port) % len(CHANNELS)]
        cycle = run.idle_cycle(port)
        run.configure(cycle, port, channel=channel)
        burst = noisy_burst(generator, seed, index % 2 == 1, index // 2, LIGHT, channel=channel)
        place(run, port, burst, "channel %d" % channel, cycle + run.settle(1))
        seed += 1

    # address failures at the lowest scale, the bursts cut after FEC block 1
    cycle = run.idle_cycle(port)
    run.configure(cycle, port, demap_scale=LOW_SCALE)
    start = cycle + run.settle(2)
    if port == 0:
        burst = noisy_burst(generator, seed, False, 2, LIGHT, cut=BLOCK1_INSIDE)
        place(run, port, burst, "cut in FEC block 1", start)
        start = None
        seed += 1
    for index in range(12):
        burst = noisy_burst(generator, seed, False, 2, ADDRESS_S8, cut=BLOCK1_END)
        place(run, port, burst, "cut after FEC block 1, DEMAP_SCALE %d" % LOW_SCALE, start)
        start = None
        seed += 1
    return seed


def build():
    run = Run("noise", "noisy S=8 and S=2 packets on both ports: corrected errors, CRC and address failures")
    run.note("interference starts after the preamble")
    port_traffic(run, 0, 3000)
    port_traffic(run, 1, 4000)

    def outcomes(result):
        counts = []
        passed = True
        for port in range(2):
            found = {"pass": 0, "crc": 0, "address": 0}
            for packet in result.packets[port]:
                codes = [attempt.outcome for attempt in packet.tried]
                if decoder.OUTCOME_PASS in codes:
                    found["pass"] += 1
                if decoder.OUTCOME_CRC in codes:
                    found["crc"] += 1
                if codes and all(code == decoder.OUTCOME_ADDRESS for code in codes):
                    found["address"] += 1
            counts.append(found)
            passed = passed and found["pass"] >= 4 and found["crc"] >= 1 and found["address"] >= 8
        return passed, "port 0 %s, port 1 %s" % (counts[0], counts[1])
    run.check("each port has passes, CRC failures and packets whose every candidate fails at the address",
              outcomes)

    def corrected(result):
        counts = []
        for port in range(2):
            for packet in result.packets[port]:
                if packet.results is not None:
                    counts.append(wrong_bits(packet))
        many = sum(1 for count in counts if count > 16)
        return many >= 4, "coded bits of FEC block 2 wrong in passed packets: %s" % counts
    run.check("several packets pass with more than 16 coded bits of FEC block 2 wrong before decoding", corrected)

    def small(result):
        found = set()
        for port in range(2):
            for packet in result.packets[port]:
                reported = packet.reported
                if reported and reported.outcome == decoder.OUTCOME_PASS and reported.length <= 2:
                    found.add((reported.length, reported.coding_s2, packet.config.channel))
        lengths = {(length, coding_s2) for length, coding_s2, _ in found}
        channels = {channel for _, _, channel in found}
        return (len(lengths) == 6 and len(channels) >= 4), "passed %s" % sorted(found)
    run.check("lengths 0, 1 and 2 pass at both codings on at least four channels", small)

    def short(result):
        packets = [packet for packet in result.packets[0]
                   if packet.tried and all(attempt.outcome == decoder.OUTCOME_SHORT for attempt in packet.tried)]
        return len(packets) == 1 and len(packets[0].tried) == 4, "%d packets of port 0 with only short candidates" % (
            len(packets))
    run.check("port 0 judges all four candidates of the burst cut in FEC block 1 short", short)
    return run


def wrong_bits(packet):
    """Coded bits of FEC block 2 whose soft value has the wrong sign."""
    config = packet.config
    reported = packet.reported
    first = 8 * reported.word + coding.BLOCK1_SYMBOLS
    bits = coding.block2_bits(reported.pdu, config.crc_init, config.whiten, config.channel)
    wrong = 0
    for index, bit in enumerate(coding.convolutional_encode(bits)):
        if reported.coding_s2:
            value = 8 * packet.trace[first + index] - reported.offset
        else:
            symbols = packet.trace[first + 4 * index:first + 4 * index + 4]
            value = symbols[0] + symbols[1] - symbols[2] - symbols[3]
        wrong += (value > 0) != (bit == 1)
    return wrong
