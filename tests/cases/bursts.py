# ==========================================================================
# bursts.py
# Truncated, overlong, idle-closed, full and back-to-back bursts
# ==========================================================================

from model import decoder
from model.analyzer import Analyzer, CLOSE_FULL, CLOSE_IDLE, CLOSE_LAST, TRACE_SYMBOLS
from model.frontend import REPEAT_SAMPLES
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE          = 40
RANK_THRESHOLD = 625
ONES_LENGTH    = 37
FEW_SEED       = 50
RETIME_SEED    = 565


def search_fourth(coding_s2, length):
    """Seeds and impairments for which the model ranks the true start fourth and passes it."""
    attempts = []
    for seed in range(900, 940):
        frequency_offset = ((seed * 7919) % 81 - 40) * 1e3
        deviation = 0.94 + ((seed * 31) % 13) * 0.01
        spec = PacketSpec(random_payload(seed, length), coding_s2=coding_s2, delay_bits=3)
        impairments = Impairments(noise=60, frequency_offset=frequency_offset, deviation=deviation,
                                  clock_ppm=(seed % 9) - 4)
        burst = Burst(spec, impairments, seed=seed, leading=300, trailing=TAIL_SAMPLES)
        trial = Run("search", "")
        trial.configure(FIRST_WRITE, 0, sync_threshold=RANK_THRESHOLD)
        trial.burst(0, 1000, burst)
        result = Analyzer().run(trial.stimulus(trial.last_event() + 20000))
        attempts.append(seed)
        if not result.packets[0]:
            continue
        packet = result.packets[0][0]
        if ([candidate["q"] for candidate in packet.ranking][3] == 3 and len(packet.tried) == 4
                and packet.reported.outcome == decoder.OUTCOME_PASS):
            return burst, seed, len(attempts)
    raise RuntimeError("no seed ranks the true start fourth")


def few_candidate_cuts(seed):
    """Burst lengths that close before position 1, on position b + 1 and on position b + 2."""
    spec = PacketSpec(random_payload(seed, 10))
    whole = Burst(spec, Impairments(noise=NOISE), seed=seed, leading=300, trailing=TAIL_SAMPLES)
    trial = Run("search", "")
    trial.configure(FIRST_WRITE, 0)
    trial.burst(0, 1000, whole)
    packet = Analyzer().run(trial.stimulus(trial.last_event() + 20000)).packets[0][0]
    return [packet.n0 + 4] + [packet.phase + REPEAT_SAMPLES * (packet.base + taken) + 1 for taken in (1, 2)]


def retime_burst(truncate=None, last_flag=True):
    # At 137 kHz and modulation index 0.475 the phase at position 1 lies five
    # samples after n* + 64, so the retime moves symbol 8 to x + 2. The
    # leading noise outlasts the history, so the burst before does not move n*.
    spec = PacketSpec(random_payload(RETIME_SEED, 6))
    impairments = Impairments(noise=NOISE, frequency_offset=137e3, deviation=0.95, timing=0.05)
    return Burst(spec, impairments, seed=RETIME_SEED, leading=825, trailing=TAIL_SAMPLES, truncate=truncate,
                 last_flag=last_flag)


def retime_decision():
    """Decision sample x of the whole burst's first retime."""
    trial = Run("search", "")
    trial.configure(FIRST_WRITE, 0)
    trial.burst(0, 1000, retime_burst())
    packet = Analyzer().run(trial.stimulus(trial.last_event() + 20000)).packets[0][0]
    return packet.retimes[0][0]


def build():
    run = Run("bursts", "truncated, short, overlong, idle-closed, full and back-to-back bursts, all-ones payload")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Port 0: a full store, then a normal packet
    # ----------------------------------------------------------------------

    spec = PacketSpec(random_payload(10, 255), coding_s2=False)
    packet_symbols = len(spec.symbols())
    trailing = 8 * (TRACE_SYMBOLS - packet_symbols + 80) + 2000
    burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=15e3), seed=10, leading=300,
                  trailing=trailing, last_flag=False)
    run.burst(0, 1000, burst, label="S=8 L=255 with trailing noise until the store is full, no last flag")

    burst = Burst(PacketSpec(random_payload(11, 20)), Impairments(noise=NOISE), seed=11, leading=300,
                  trailing=TAIL_SAMPLES)
    run.burst(0, run.accept_start(0, burst, length_bound=255), burst, label="S=8 L=20 after the full store")

    def full(result):
        packet = result.packets[0][0]
        return (packet.close_code == CLOSE_FULL and packet.stored == TRACE_SYMBOLS
                and packet.reported.outcome == decoder.OUTCOME_PASS), "close %d K %d outcome %d" % (
            packet.close_code, packet.stored, packet.reported.outcome)
    run.check("the store fills at 24,576 symbols and the packet in it passes", full)

    # ----------------------------------------------------------------------
    # Port 1: truncated, short, overlong and idle-closed bursts
    # ----------------------------------------------------------------------

    spec = PacketSpec(random_payload(20, 20))
    whole = Burst(spec, Impairments(noise=NOISE), seed=20, leading=300)
    cut = whole.packet_start + int(0.7 * whole.packet_samples)
    burst = Burst(spec, Impairments(noise=NOISE), seed=20, leading=300, truncate=cut)
    run.burst(1, 1000, burst, label="S=8 L=20 cut in the payload, with its last flag")

    spec = PacketSpec(random_payload(21, 10), coding_s2=True)
    whole = Burst(spec, Impairments(noise=NOISE), seed=21, leading=300)
    cut = whole.preamble_end + 8 * 150
    burst = Burst(spec, Impairments(noise=NOISE), seed=21, leading=300, truncate=cut)
    run.burst(1, run.accept_start(1, burst, length_bound=20), burst, label="S=2 cut in FEC block 1")

    burst = Burst(PacketSpec(random_payload(22, 10), coding_s2=True), Impairments(noise=NOISE), seed=22,
                  leading=300, trailing=3000)
    run.burst(1, run.accept_start(1, burst, length_bound=255), burst, label="S=2 L=10 with 3,000 extra samples")

    spec = PacketSpec(random_payload(23, 30))
    whole = Burst(spec, Impairments(noise=NOISE), seed=23, leading=300)
    cut = whole.packet_start + int(0.6 * whole.packet_samples)
    burst = Burst(spec, Impairments(noise=NOISE), seed=23, leading=300, truncate=cut, last_flag=False)
    run.burst(1, run.accept_start(1, burst, length_bound=255), burst,
              label="finding 7: S=8 L=30 cut in the payload without its last flag")

    burst = Burst(PacketSpec(random_payload(24, 12), coding_s2=True), Impairments(noise=NOISE), seed=24,
                  leading=300, trailing=TAIL_SAMPLES)
    run.burst(1, run.accept_start(1, burst, length_bound=255), burst,
              label="finding 7: normal S=2 L=12 after the idle gap")

    def shapes(result):
        packets = result.packets[1]
        found = [(packet.close_code, packet.tried[0].outcome) for packet in packets[:5]]
        expected = [(0, decoder.OUTCOME_TRUNCATED), (0, decoder.OUTCOME_SHORT), (0, decoder.OUTCOME_PASS),
                    (CLOSE_IDLE, decoder.OUTCOME_TRUNCATED), (0, decoder.OUTCOME_PASS)]
        counts = [len(packet.candidates) for packet in packets[:5]]
        return found == expected and counts == [4] * 5, "close and first outcome %s candidates %s" % (found, counts)
    run.check("truncated, short, overlong, idle-closed, then a normal packet (outcome of the top rank)", shapes)

    # ----------------------------------------------------------------------
    # Port 1: all-ones payload with whitening off (finding 2)
    # ----------------------------------------------------------------------

    cycle = run.idle_cycle(1)
    run.configure(cycle, 1, whiten=0)
    spec = PacketSpec(b"\xff" * ONES_LENGTH, whiten=False)
    burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=-10e3), seed=25, leading=300, trailing=TAIL_SAMPLES)
    run.burst(1, cycle + run.settle(1), burst, label="finding 2: S=8 all-ones 37-byte payload, whitening off")
    ones_index = 5

    def ones(result):
        packet = result.packets[1][ones_index]
        syncs = [sync for sync in result.packets[1] if packet.sync_cycle <= sync.sync_cycle <= packet.close_cycle]
        return (len(syncs) == 1 and packet.reported.outcome == decoder.OUTCOME_PASS
                and packet.reported.pdu[2:] == b"\xff" * ONES_LENGTH), "syncs in burst %d outcome %d" % (
            len(syncs), packet.reported.outcome)
    run.check("finding 2: one sync and a CRC pass for the all-ones payload", ones)

    # ----------------------------------------------------------------------
    # Port 1: back-to-back bursts with the true start ranked fourth
    # ----------------------------------------------------------------------

    cycle = run.idle_cycle(1)
    run.configure(cycle, 1, whiten=1, sync_threshold=RANK_THRESHOLD)
    start = cycle + run.settle(2)
    hold_start = start + 2000
    for index in range(2):
        burst = Burst(PacketSpec(random_payload(30 + index, 4), coding_s2=True), Impairments(noise=NOISE),
                      seed=30 + index, leading=200, trailing=TAIL_SAMPLES)
        if index:
            start = run.accept_start(1, burst)
        run.burst(1, start, burst, label="held record %d" % (index + 1))

    fourth, seed, attempts = search_fourth(False, 40)
    run.note("the back-to-back packet was found at seed %d after %d model runs" % (seed, attempts))
    first = run.burst(1, run.accept_start(1, fourth), fourth,
                      label="finding 2: S=8 L=40 with the true start ranked fourth (seed %d)" % seed)
    follower = Burst(PacketSpec(random_payload(40, 60)), Impairments(noise=NOISE, frequency_offset=5e3), seed=40,
                     leading=160, trailing=TAIL_SAMPLES)
    second = run.burst(1, first.last_cycle + 1, follower, label="finding 2: S=8 L=60 right behind, one sample a cycle")
    run.hold(1, hold_start, second.preamble_cycle + 400)

    def back(result):
        packets = result.packets[1]
        target = [packet for packet in packets if packet.sync_cycle >= first.first_cycle
                  and packet.sync_cycle <= first.last_cycle]
        dropped = [drop for drop in result.drops[1] if drop.sync_cycle > first.last_cycle]
        if len(target) != 1 or len(dropped) != 1:
            return False, "packets %d drops %d" % (len(target), len(dropped))
        packet = target[0]
        ranking = [candidate["q"] for candidate in packet.ranking]
        return (ranking[3] == 3 and packet.reported.outcome == decoder.OUTCOME_PASS
                and len(packet.tried) == 4), "ranking %s tried %s" % (
            ranking, [attempt.outcome for attempt in packet.tried])
    run.check("finding 2: the follower is an overrun and the fourth-ranked start still passes", back)

    cycle = run.idle_cycle(1, length_bound=255) + 3000
    run.configure(cycle, 1)
    burst = Burst(PacketSpec(random_payload(41, 8), coding_s2=True), Impairments(noise=NOISE), seed=41,
                  leading=200, trailing=TAIL_SAMPLES)
    run.burst(1, cycle + run.settle(1), burst, label="S=2 L=8 after the held records are read")

    # ----------------------------------------------------------------------
    # Both ports: bursts that close on their packet's last sample
    # ----------------------------------------------------------------------

    closing = []
    for index, (port, coding_s2, length) in enumerate(((1, False, 6), (1, True, 16), (0, True, 3), (1, True, 3))):
        spec = PacketSpec(random_payload(45 + index, length), coding_s2=coding_s2)
        burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=4e3 * index, timing=0.1 + 0.25 * index),
                      seed=45 + index, leading=200)
        closing.append(run.burst(port, run.accept_start(port, burst), burst,
                                 label="S=%d L=%d, the burst closes on the packet's last sample"
                                 % (2 if coding_s2 else 8, length)))

    def last_sample(result):
        details = []
        lost = 0
        passed = True
        for placement in closing:
            packet = [packet for packet in result.packets[placement.port]
                      if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle][0]
            attempt = [attempt for attempt in packet.tried if attempt.header_decoded][0]
            missing = 8 * attempt.word + 296 + attempt.symbols - packet.stored
            details.append("%s, %d symbols missing" % (OUTCOME_NAMES[packet.reported.outcome], max(missing, 0)))
            if attempt.outcome == decoder.OUTCOME_TRUNCATED:
                lost += 1
                passed = passed and missing == 1
            else:
                passed = passed and attempt.outcome == decoder.OUTCOME_PASS
        return passed and lost > 0, "; ".join(details)
    run.check("a burst that closes on its packet's last sample passes or lacks only the last symbol, "
              "and at least one lacks it", last_sample)

    # ----------------------------------------------------------------------
    # Port 0: bursts that close before candidates 1, 2 and 3
    # ----------------------------------------------------------------------

    few = []
    for count, cut in enumerate(few_candidate_cuts(FEW_SEED), start=1):
        burst = Burst(PacketSpec(random_payload(FEW_SEED, 10)), Impairments(noise=NOISE), seed=FEW_SEED,
                      leading=300, truncate=cut)
        few.append(run.burst(0, run.accept_start(0, burst), burst,
                             label="S=8 L=10 closed with %d candidate%s" % (count, "" if count == 1 else "s")))

    # Candidates 0 to count - 1 exist, so the missing q values are count to 3.
    def missing_ranks(result):
        found = []
        passed = True
        for count, placement in enumerate(few, start=1):
            packet = [packet for packet in result.packets[0]
                      if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle][0]
            ranking = [candidate["q"] for candidate in packet.ranking]
            by_rank = [packet.words[4] >> (16 + 2 * rank) & 3 for rank in range(4)]
            passed = passed and len(ranking) == count and by_rank == ranking + list(range(count, 4))
            found.append("ranking %s, word 4 bits 23:16 %02x" % (ranking, packet.words[4] >> 16 & 0xFF))
        return passed, "; ".join(found)
    run.check("ranks without a candidate list the missing q in increasing order", missing_ranks)

    # ----------------------------------------------------------------------
    # Port 0: bursts that end on the decision sample of a retime
    # ----------------------------------------------------------------------

    decision = retime_decision()
    endings = ((0, True, False), (1, True, True), (0, False, True))
    ending = []
    for after, flag, _ in endings:
        burst = retime_burst(decision + after + 1, flag)
        ending.append(run.burst(0, run.accept_start(0, burst), burst,
                                label="S=8 L=6 whose last sample is x %+d of a retime, closed by %s"
                                % (after, "its last flag" if flag else "the idle rule")))

    # Without the retime symbol 8 lies at x - 3, with it at x + 2.
    def retime_close(result):
        found = []
        passed = True
        for (after, flag, retimed), placement in zip(endings, ending):
            packet = [packet for packet in result.packets[0]
                      if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle][0]
            decision = packet.phase + REPEAT_SAMPLES + 7
            moves = [(x - decision, phase - packet.phase - REPEAT_SAMPLES, k) for x, phase, k in packet.retimes]
            passed = (passed and packet.close_index == decision + after
                      and packet.close_code == (CLOSE_LAST if flag else CLOSE_IDLE)
                      and moves == ([(0, 5, 1)] if retimed else []) and packet.stored == (8 if retimed else 9))
            found.append("close at x %+d code %d, retimes %s, K %d"
                         % (packet.close_index - decision, packet.close_code, moves, packet.stored))
        return passed, "; ".join(found)
    run.check("a last flag on x keeps the first phase, a last flag on x + 1 or an idle close after x retimes",
              retime_close)
    return run


OUTCOME_NAMES = {decoder.OUTCOME_PASS: "pass", decoder.OUTCOME_TRUNCATED: "truncated",
                 decoder.OUTCOME_ADDRESS: "address", decoder.OUTCOME_CRC: "crc"}
