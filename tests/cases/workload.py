# ==========================================================================
# workload.py
# Sustained traffic on both ports for throughput and power
# ==========================================================================

import numpy as np

from model import decoder
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import CAPTURE_RATE, FIRST_WRITE, FULL_RATE, TAIL_SAMPLES, Run, random_payload

THRESHOLD    = 625
FULL_LENGTHS = (0, 37)


def random_burst(generator, seed, coding_s2=None, length=None, delay_bits=None):
    if coding_s2 is None:
        coding_s2 = bool(generator.integers(0, 2))
    if length is None:
        length = int(generator.integers(FULL_LENGTHS[0], FULL_LENGTHS[1] + 1))
    if delay_bits is None:
        delay_bits = 3 if generator.random() < 0.35 else 0
    spec = PacketSpec(random_payload(seed, length), header=int(generator.integers(0, 256)),
                      coding_s2=coding_s2, delay_bits=delay_bits)
    impairments = Impairments(amplitude=float(generator.uniform(1300, 1850)),
                              frequency_offset=float(generator.uniform(-40e3, 40e3)),
                              drift=float(generator.uniform(-10e3, 10e3)),
                              deviation=float(generator.uniform(0.95, 1.05)),
                              clock_ppm=float(generator.uniform(-20, 20)),
                              noise=float(generator.uniform(20, 60)),
                              phase=float(generator.uniform(0, 6.28)),
                              timing=float(generator.uniform(0, 1)))
    leading = int(generator.integers(100, 400))
    filler = "silence" if generator.random() < 0.3 else "noise"
    return Burst(spec, impairments, seed=seed, leading=leading, trailing=TAIL_SAMPLES,
                 filler_kind=filler)


def label(burst, rate):
    spec = burst.spec
    text = "%s L=%d %s" % ("S=2" if spec.coding_s2 else "S=8", spec.length,
                          "one sample a cycle" if rate == FULL_RATE else "8 Msample/s")
    if spec.delay_bits:
        text += ", true start fourth"
    if not burst.sample_i[0] and not burst.sample_q[0]:
        text += ", silence around it"
    return text


def fill(run, port, generator, seed, until):
    while True:
        burst = random_burst(generator, seed)
        start = run.accept_start(port, burst, FULL_RATE)
        if start + len(burst) > until:
            return seed
        run.burst(port, start, burst, FULL_RATE, label(burst, FULL_RATE))
        seed += 1


def build():
    run = Run("workload", "sustained S=8 and S=2 traffic on both ports, at one sample a cycle and 8 Msample/s")
    run.configure(FIRST_WRITE, 0, sync_threshold=THRESHOLD)
    run.configure(FIRST_WRITE, 1, sync_threshold=THRESHOLD)
    generator = np.random.default_rng(2024)

    # port 1 starts at 8 Msample/s while port 0 runs at one sample a cycle
    burst = random_burst(generator, 500, coding_s2=True, length=4, delay_bits=3)
    run.burst(1, 1000, burst, CAPTURE_RATE, label(burst, CAPTURE_RATE))
    seed = fill(run, 0, generator, 1000, 85000)
    seed = fill(run, 1, generator, seed, 85000)

    # identical packets on both ports meet at the arithmetic unit in one cycle
    twins = []
    for twin in range(3):
        burst = random_burst(generator, 600 + twin, coding_s2=bool(twin % 2), length=12 + 10 * twin,
                             delay_bits=3 if twin == 1 else 0)
        start = max(run.accept_start(0, burst), run.accept_start(1, burst))
        twins.append(run.burst(0, start, burst, FULL_RATE, "twin of port 1: " + label(burst, FULL_RATE)))
        run.burst(1, start, burst, FULL_RATE, "twin of port 0: " + label(burst, FULL_RATE))

    # then port 0 at 8 Msample/s while port 1 runs at one sample a cycle
    for seed_offset, coding_s2, length, delay_bits in ((501, False, 0, 0), (502, True, 0, 3)):
        burst = random_burst(generator, seed_offset, coding_s2=coding_s2, length=length, delay_bits=delay_bits)
        run.burst(0, run.accept_start(0, burst, CAPTURE_RATE), burst, CAPTURE_RATE, label(burst, CAPTURE_RATE))
    seed = fill(run, 1, generator, seed, run.last_on(0).last_cycle)

    def four(result):
        count = 0
        passes = 0
        total = 0
        for port in range(2):
            for packet in result.packets[port]:
                total += 1
                if len(packet.tried) == 4:
                    count += 1
                if packet.reported.outcome == decoder.OUTCOME_PASS:
                    passes += 1
        return count >= 4 and passes >= total - 2, "%d of %d packets try four candidates, %d pass" % (
            count, total, passes)
    run.check("nearly every packet passes and several try all four candidates", four)

    def overlap(result):
        spans = [[(packet.sync_cycle, packet.close_cycle) for packet in result.packets[port]] for port in range(2)]
        busy = 0
        for start, end in spans[0]:
            for other_start, other_end in spans[1]:
                busy += max(0, min(end, other_end) - max(start, other_start))
        return busy > 100000, "%d cycles with bursts open on both ports" % busy
    run.check("both ports are busy together", overlap)

    def kinds(result):
        found = set()
        for port in range(2):
            for packet in result.packets[port]:
                found.add("S=2" if packet.reported.coding_s2 else "S=8")
        return found == {"S=2", "S=8"}, "codings %s" % sorted(found)
    run.check("both codings appear", kinds)

    def together(result):
        pairs = []
        for placement in twins:
            first = [packet for packet in result.packets[0] if packet.sync_cycle >= placement.first_cycle][0]
            second = [packet for packet in result.packets[1] if packet.sync_cycle >= placement.first_cycle][0]
            pairs.append(first.sync_cycle == second.sync_cycle and first.close_cycle == second.close_cycle
                         and first.sums == second.sums)
        return len(pairs) == 3 and all(pairs), "identical twins %s" % pairs
    run.check("three identical packets reach both ports in the same cycles", together)
    return run
