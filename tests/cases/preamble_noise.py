# ==========================================================================
# preamble_noise.py
# Clean and weakest legal packets after receiver noise
# ==========================================================================

import numpy as np

from model import decoder
from model.analyzer import Analyzer, PortModel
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

# weakest legal transmitters
WEAK_LENGTHS   = (0, 7)
WEAK_LEADING   = (60, 120)
WEAK_OFFSET_HZ = (140e3, 150e3)
CLOCK_PPM      = 40
DEVIATION      = 0.9
WEAK_TRAILING  = 6
WEAK_THRESHOLD = 590

# S=2 packets of the same kind at 120 to 150 kHz whose symbol timing, with
# the timing error on |m| alone instead of |m - c|, walks half a symbol off
# and fails the CRC. They were found with the model against the error of
# |m| alone, which lost 28 of 2,000 such packets.
TIMING_OFFSET_HZ = (120e3, 150e3)
TIMING_S2      = [244, 263, 402, 431, 639, 857, 886, 926]

# A sync may come six repeats before the preamble ends, where accept_start
# takes it at the end, so each burst starts that much later.
EARLY_SYNC     = 6 * REPEAT_SAMPLES

# Seeds whose noise lifts the match count at the end of preamble repeat 6
# to 560 or more, so that a threshold of 560 puts the access address at
# trace word 4 or later, which candidates at n* + 64 q (words 0 to 3) miss.
# They were found with the model at that threshold.
LOST_S8        = [1265, 2263, 2507, 3036]
LOST_S2        = [3585, 3852, 4504, 5218]

# Seeds whose noise lifts it to 570 or more, so that every threshold from
# 530 to 570 syncs them by repeat 6. They were found with the model at 570.
EARLY_S8       = [20347, 28500, 56732, 8345]
EARLY_S2       = [26648, 27121, 46943, 39735]
OTHER_S8       = [11, 12, 13, 14, 15, 16]
OTHER_S2       = [21, 22, 23, 24, 25, 26, 27, 28, 29, 30]

# Seeds whose preamble, at modulation index 0.45 and 140 to 150 kHz of
# carrier offset, keeps M below 590 at every sample, so that a threshold of
# 590 finds no sync. Their largest M is 570 or 580. They were found with
# the model at that threshold. S=2 seeds 226, 295, 466 and 10 fail at the
# CRC or the header on the phase of the sync, and pass only with the phase
# taken again at the last peak of M.
WEAK_S8        = [8, 35, 71, 113, 222, 380, 4, 2]
WEAK_S2        = [69, 120, 132, 226, 295, 466, 11, 10]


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


def weak_burst(seed, coding_s2, offset_hz=WEAK_OFFSET_HZ):
    """A clean packet at the edge of the transmitter tolerances, after a short stretch of noise."""
    generator = np.random.default_rng(seed)
    length = int(generator.integers(WEAK_LENGTHS[0], WEAK_LENGTHS[1] + 1))
    spec = PacketSpec(random_payload(seed, length), header=int(generator.integers(0, 256)), coding_s2=coding_s2)
    sign = 1 if generator.integers(0, 2) else -1
    impairments = Impairments(amplitude=float(generator.uniform(*AMPLITUDE)),
                              frequency_offset=sign * float(generator.uniform(*offset_hz)),
                              deviation=DEVIATION, clock_ppm=float(generator.uniform(-CLOCK_PPM, CLOCK_PPM)),
                              noise=0, phase=float(generator.uniform(0, 6.28)),
                              timing=float(generator.uniform(0, 1)))
    leading = int(generator.integers(WEAK_LEADING[0], WEAK_LEADING[1] + 1))
    return Burst(spec, impairments, seed=seed, leading=leading, trailing=WEAK_TRAILING, filler_noise=NOISE)


def timing_burst(seed, coding_s2):
    """A clean packet at index 0.45 and 120 to 150 kHz, after a short stretch of noise."""
    return weak_burst(seed, coding_s2, TIMING_OFFSET_HZ)


def alone(make, seed, coding_s2, sync_threshold=None):
    """The model's packets for one burst on an otherwise idle port."""
    trial = Run("alone", "")
    trial.configure(FIRST_WRITE, 0, sync_threshold=sync_threshold)
    burst = make(seed, coding_s2)
    trial.burst(0, 1000, burst)
    packets = Analyzer().run(trial.stimulus(trial.last_event() + 20000)).packets[0]
    return packets, burst


def sync_repeat(packet, burst, first_cycle=1000):
    """Preamble repeat that ends at the phase sample less four, for a burst placed at first_cycle."""
    phase = packet.sync_cycle + packet.phase - packet.n0 - first_cycle
    return int(round((phase - 4 - burst.packet_start) / float(REPEAT_SAMPLES)))


def from_address(packet, repeat):
    """The packet passes from trace word 10 - repeat, where its access address starts."""
    reported = packet.reported
    return reported is not None and reported.outcome == decoder.OUTCOME_PASS and reported.word == 10 - repeat


def label(seed, coding_s2, burst):
    impairments = burst.impairments
    return "%s L=%d seed %d, %d noise samples, amplitude %.0f, offset %.1f kHz, index %.2f, clock %.1f ppm" % (
        "S=2" if coding_s2 else "S=8", burst.spec.length, seed, burst.packet_start, impairments.amplitude,
        impairments.frequency_offset / 1e3, impairments.deviation / 2, impairments.clock_ppm)


def build():
    run = Run("preamble_noise", "clean S=8 and S=2 packets after receiver noise, and the weakest legal preambles, "
                                "SYNC_THRESHOLD at its reset value")
    run.note("only CTRL is written; receiver noise of %d LSB a rail before each preamble" % NOISE)
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Port 0: S=8, port 1: S=2
    # ----------------------------------------------------------------------

    placed = []
    for port, coding_s2, noisy, weak, timing in ((0, False, LOST_S8 + EARLY_S8 + OTHER_S8, WEAK_S8, []),
                                                 (1, True, LOST_S2 + EARLY_S2 + OTHER_S2, WEAK_S2, TIMING_S2)):
        start = 1000 + 500 * port
        for make, seeds, extra in ((noise_burst, noisy, EARLY_SYNC), (weak_burst, weak, 0),
                                   (timing_burst, timing, 0)):
            for seed in seeds:
                burst = make(seed, coding_s2)
                if start is None:
                    start = run.accept_start(port, burst, extra=extra)
                placement = run.burst(port, start, burst, label=label(seed, coding_s2, burst))
                placed.append((make, seed, placement))
                start = None

    def sync_of(result, placement):
        packets = [packet for packet in result.packets[placement.port]
                   if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle]
        if len(packets) != 1:
            return None, None
        return packets[0], sync_repeat(packets[0], placement.burst, placement.first_cycle)

    def passes(result):
        details = []
        passed = len(result.packets[0]) + len(result.packets[1]) == len(placed)
        for make, seed, placement in placed:
            packet, repeat = sync_of(result, placement)
            passed = passed and repeat is not None and from_address(packet, repeat)
            details.append("%s seed %d: %s" % ("S=2" if placement.port else "S=8", seed,
                                               "no single sync" if packet is None else
                                               "outcome %d at word %d" % (packet.reported.outcome,
                                                                          packet.reported.word)))
        return passed, "%d packets; %s" % (len(placed), "; ".join(details))
    run.check("every packet of both codings syncs once at the reset SYNC_THRESHOLD and passes from the trace word "
              "of its access address", passes)

    def old_threshold(result):
        details = []
        passed = True
        for coding_s2, seeds in ((False, LOST_S8), (True, LOST_S2)):
            for seed in seeds:
                packets, burst = alone(noise_burst, seed, coding_s2, OLD_THRESHOLD)
                repeat = sync_repeat(packets[0], burst) if len(packets) == 1 else None
                passed = passed and repeat is not None and repeat <= 6 and from_address(packets[0], repeat)
                details.append("seed %d repeat %s word %s" % (
                    seed, repeat, packets[0].reported.word if len(packets) == 1 else None))
        return passed, "; ".join(details)
    run.check("at a SYNC_THRESHOLD of 560 the eight lost packets sync by repeat 6 and pass from trace word 4 "
              "or later, which candidates at n* + 64 q do not reach", old_threshold)

    def early(result):
        details = []
        passed = True
        for make, seed, placement in placed:
            if seed not in EARLY_S8 + EARLY_S2 or make is not noise_burst:
                continue
            packet, repeat = sync_of(result, placement)
            passed = passed and repeat is not None and repeat <= 6 and from_address(packet, repeat)
            details.append("seed %d repeat %s" % (seed, repeat))
        return passed, "; ".join(details)
    run.check("at the reset SYNC_THRESHOLD the eight early packets sync by repeat 6 and pass from trace word 4 "
              "or later, which candidates at n* + 64 q do not reach", early)

    def window(result):
        found = []
        passed = True
        for make, seed, placement in placed:
            packet, repeat = sync_of(result, placement)
            inside = repeat is not None and packet.base <= 10 - repeat <= packet.base + 3
            passed = passed and inside
            found.append("%s in %d to %d" % (None if repeat is None else 10 - repeat,
                                             packet.base if packet else -1, packet.base + 3 if packet else -1))
        return passed, "address words %s" % "; ".join(found)
    run.check("the access address of every packet starts at one of its candidates' trace words b to b + 3", window)

    def weak_threshold(result):
        details = []
        passed = True
        for coding_s2, seeds in ((False, WEAK_S8), (True, WEAK_S2)):
            for seed in seeds:
                packets, _ = alone(weak_burst, seed, coding_s2, WEAK_THRESHOLD)
                passed = passed and len(packets) == 0
                details.append("seed %d: %d syncs" % (seed, len(packets)))
        return passed, "; ".join(details)
    run.check("at a SYNC_THRESHOLD of 590 none of the sixteen weakest packets gives a sync", weak_threshold)

    def uncentred(result):
        details = []
        passed = True
        centre = PortModel.timing_centre
        PortModel.timing_centre = lambda port, phase: 0
        try:
            for seed in TIMING_S2:
                packets, _ = alone(timing_burst, seed, True)
                lost = len(packets) == 1 and (packets[0].reported is None
                                              or packets[0].reported.outcome != decoder.OUTCOME_PASS)
                passed = passed and lost
                details.append("seed %d: %s" % (seed, "lost" if lost else "not lost"))
        finally:
            PortModel.timing_centre = centre
        return passed, "; ".join(details)
    run.check("with the timing error on |m| alone (centre 0), each of the eight timing packets fails", uncentred)
    return run
