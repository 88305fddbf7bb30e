# ==========================================================================
# preamble_noise.py
# Clean packets after receiver noise at the reset threshold
# ==========================================================================

import numpy as np

from model import decoder
from model.analyzer import Analyzer
from model.frontend import REPEAT_SAMPLES
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, Run, random_payload

NOISE          = 30
LENGTH         = 6
LEADING        = (150, 800)
AMPLITUDE      = (1400, 2000)
OFFSET_HZ      = 60e3
TRAILING       = 8
OLD_THRESHOLD  = 560

# Seeds whose noise lifts the match count at the end of preamble repeat 6
# to 560 or more, so that a threshold of 560 puts the access address after
# candidate 3. They were found with the model at that threshold.
LOST_S8        = [1265, 2263, 2507, 3036]
LOST_S2        = [3585, 3852, 4504, 5218]
OTHER_S8       = [11, 12, 13, 14, 15, 16]
OTHER_S2       = [21, 22, 23, 24, 25, 26, 27, 28, 29, 30]


def noise_burst(seed, coding_s2):
    """A clean packet with TERM2 eight samples before the last flag, after noise alone."""
    generator = np.random.default_rng(seed)
    spec = PacketSpec(random_payload(seed, LENGTH), header=int(generator.integers(0, 256)), coding_s2=coding_s2)
    impairments = Impairments(amplitude=float(generator.uniform(*AMPLITUDE)),
                              frequency_offset=float(generator.uniform(-OFFSET_HZ, OFFSET_HZ)),
                              noise=0, phase=float(generator.uniform(0, 6.28)),
                              timing=float(generator.uniform(0, 1)))
    leading = int(generator.integers(LEADING[0], LEADING[1] + 1))
    return Burst(spec, impairments, seed=seed, leading=leading, trailing=TRAILING, filler_noise=NOISE)


def alone(seed, coding_s2, sync_threshold=None):
    """The model's packet for one burst on an otherwise idle port."""
    trial = Run("alone", "")
    trial.configure(FIRST_WRITE, 0, sync_threshold=sync_threshold)
    burst = noise_burst(seed, coding_s2)
    trial.burst(0, 1000, burst)
    packets = Analyzer().run(trial.stimulus(trial.last_event() + 20000)).packets[0]
    return packets, burst


def sync_repeat(packet, burst):
    """Preamble repeat that ends at the phase sample less four."""
    return int(round((packet.phase - 4 - burst.packet_start) / float(REPEAT_SAMPLES)))


def label(seed, coding_s2, burst):
    impairments = burst.impairments
    return "%s L=%d seed %d, %d noise samples, amplitude %.0f, offset %.1f kHz" % (
        "S=2" if coding_s2 else "S=8", LENGTH, seed, burst.packet_start, impairments.amplitude,
        impairments.frequency_offset / 1e3)


def build():
    run = Run("preamble_noise", "clean S=8 and S=2 packets after receiver noise, SYNC_THRESHOLD at its reset value")
    run.note("only CTRL is written; receiver noise of %d LSB a rail before each preamble" % NOISE)
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Port 0: S=8, port 1: S=2
    # ----------------------------------------------------------------------

    placed = []
    for port, coding_s2, seeds in ((0, False, LOST_S8 + OTHER_S8), (1, True, LOST_S2 + OTHER_S2)):
        start = 1000 + 500 * port
        for seed in seeds:
            burst = noise_burst(seed, coding_s2)
            if start is None:
                start = run.accept_start(port, burst)
            run.burst(port, start, burst, label=label(seed, coding_s2, burst))
            placed.append((port, seed, coding_s2))
            start = None

    def passes(result):
        outcomes = []
        for port in range(2):
            for packet in result.packets[port]:
                reported = packet.reported
                outcomes.append(reported.outcome if reported is not None else None)
        expected = len(placed)
        passed = len(outcomes) == expected and all(outcome == decoder.OUTCOME_PASS for outcome in outcomes)
        return passed, "%d packets, outcomes %s" % (expected, outcomes)
    run.check("every packet passes at the reset SYNC_THRESHOLD", passes)

    def old_threshold(result):
        details = []
        passed = True
        for coding_s2, seeds in ((False, LOST_S8), (True, LOST_S2)):
            for seed in seeds:
                packets, burst = alone(seed, coding_s2, OLD_THRESHOLD)
                packet = packets[0]
                outcomes = [attempt.outcome for attempt in packet.tried]
                repeat = sync_repeat(packet, burst)
                lost = (len(packets) == 1 and len(outcomes) == 4
                        and all(outcome == decoder.OUTCOME_ADDRESS for outcome in outcomes) and repeat <= 6)
                passed = passed and lost
                details.append("seed %d repeat %d %s" % (seed, repeat, outcomes))
        return passed, "; ".join(details)
    run.check("at a SYNC_THRESHOLD of 560 the eight chosen packets sync by repeat 6 and every candidate "
              "fails at the address", old_threshold)

    def repeats(result):
        found = []
        for port, seed, coding_s2 in placed:
            packets, burst = alone(seed, coding_s2)
            found.append(sync_repeat(packets[0], burst))
        return all(7 <= repeat <= 10 for repeat in found), "sync repeats %s" % found
    run.check("each sync at the reset SYNC_THRESHOLD falls at the end of preamble repeat 7 to 10", repeats)
    return run
