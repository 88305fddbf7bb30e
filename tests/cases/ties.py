# ==========================================================================
# ties.py
# Tie decisions of the two revisions and the tie count
# ==========================================================================

from model import decoder
from model.analyzer import Analyzer, TIE_COUNT_LIMIT
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run

# A stretch of block 2 sent as the bare carrier gives zero symbol
# frequencies, so every sum of every state ties there and each pair adds one
# to the count. The revisions then release different bits from the stretch.
STRETCH_FIRST   = 24
LONG_STRETCH    = 528
SHORT_STRETCH   = 200
CRC_STRETCH     = 100
LONG_LENGTH     = 70
SHORT_LENGTH    = 30
FOURTH_THRESHOLD = 625
SETTLE_ROUNDS   = 4


def designed_packet(length, stretch, change_order, first_bytes, **packet):
    """Packet whose stretch holds the bits that one revision releases.

    The stretch sends none of its bits, so the payload is taken from that
    revision's own decode and sent again until the decode passes. Only the
    CRC and the encoder state after the stretch change between rounds.
    """
    payload = bytes([first_bytes]) * length
    for _ in range(SETTLE_ROUNDS):
        spec = PacketSpec(payload, whiten=True, unmodulated=(STRETCH_FIRST, stretch), **packet)
        trial = Run("design", "")
        trial.configure(0, 0, sync_threshold=FOURTH_THRESHOLD)
        trial.burst(0, 1000, Burst(spec, Impairments(noise=0), leading=300, trailing=TAIL_SAMPLES))
        result = Analyzer(change_order=change_order).run(trial.stimulus(trial.last_event() + 60000))
        decoded = [attempt for attempt in result.packets[0][0].tried if attempt.crc_reached]
        if not decoded:
            raise RuntimeError("no candidate of the designed packet reaches its CRC")
        if decoded[0].outcome == decoder.OUTCOME_PASS:
            return spec
        payload = decoded[0].pdu[2:]
    raise RuntimeError("the designed payload does not settle in %d rounds" % SETTLE_ROUNDS)


def outcomes(packet):
    return [attempt.outcome for attempt in packet.tried]


def build():
    run = Run("ties", "tie decisions that differ between the revisions, the tie count up to its saturation")
    run.configure(FIRST_WRITE, 0, sync_threshold=FOURTH_THRESHOLD)
    run.configure(FIRST_WRITE, 1, sync_threshold=FOURTH_THRESHOLD)
    run.note("tie rule of the base: highest-numbered predecessor; change order: lowest-numbered, "
             "with the count of ties at state 0 in record word 15")

    # ----------------------------------------------------------------------
    # Port 0: stretches that the lowest-numbered rule decodes
    # ----------------------------------------------------------------------

    quiet = Impairments(noise=0)
    saturating = designed_packet(LONG_LENGTH, LONG_STRETCH, True, 0x00)
    burst = Burst(saturating, quiet, seed=201, leading=300, trailing=TAIL_SAMPLES)
    first = run.burst(0, 1000, burst, label="S=8 L=70, %d bits unmodulated, passes with the lowest-numbered rule"
                      % LONG_STRETCH)

    below = designed_packet(SHORT_LENGTH, SHORT_STRETCH, True, 0x00)
    burst = Burst(below, quiet, seed=202, leading=300, trailing=TAIL_SAMPLES)
    run.burst(0, run.accept_start(0, burst), burst,
              label="S=8 L=30, %d bits unmodulated, passes with the lowest-numbered rule" % SHORT_STRETCH)

    # ----------------------------------------------------------------------
    # Port 1: a stretch that the highest-numbered rule decodes, and a CRC
    # failure reported with its count
    # ----------------------------------------------------------------------

    highest = designed_packet(LONG_LENGTH, LONG_STRETCH, False, 0xFF)
    burst = Burst(highest, quiet, seed=203, leading=300, trailing=TAIL_SAMPLES)
    run.burst(1, first.first_cycle + 3000, burst,
              label="S=8 L=70, %d bits unmodulated, passes with the highest-numbered rule" % LONG_STRETCH)

    failing = PacketSpec(bytes(SHORT_LENGTH), whiten=True, delay_bits=3, crc_flip=0x000400,
                         unmodulated=(STRETCH_FIRST, CRC_STRETCH))
    burst = Burst(failing, quiet, seed=204, leading=300, trailing=TAIL_SAMPLES)
    run.burst(1, run.accept_start(1, burst), burst,
              label="S=8 L=30, CRC bit 10 flipped, true start ranked fourth, %d bits unmodulated" % CRC_STRETCH)

    # ----------------------------------------------------------------------
    # Checks of the model's result
    # ----------------------------------------------------------------------

    def lowest_rule_packets(result):
        details = []
        passed = True
        for packet in result.packets[0]:
            found = outcomes(packet)
            ties = packet.tried[0].ties_state0
            details.append("%s ties %d word 15 %d" % (found, ties, packet.words[15]))
            if result.change_order:
                passed = passed and found == [decoder.OUTCOME_PASS]
                passed = passed and packet.words[15] == min(ties, TIE_COUNT_LIMIT)
            else:
                passed = passed and found[0] == decoder.OUTCOME_CRC and packet.words[15] == 0
        counts = [packet.tried[0].ties_state0 for packet in result.packets[0]]
        passed = passed and len(counts) == 2 and counts[0] > TIE_COUNT_LIMIT and 0 < counts[1] < TIE_COUNT_LIMIT
        return passed, "; ".join(details)
    run.check("port 0: both packets pass only with the lowest-numbered rule, one count saturates and one does not",
              lowest_rule_packets)

    def highest_rule_packet(result):
        packet = result.packets[1][0]
        found = outcomes(packet)
        if result.change_order:
            passed = found[0] == decoder.OUTCOME_CRC and len(found) == 4 and packet.words[15] == 0
        else:
            passed = found == [decoder.OUTCOME_PASS] and packet.words[15] == 0
        return passed, "%s ties %d" % (found, packet.tried[0].ties_state0)
    run.check("port 1: the packet passes only with the highest-numbered rule", highest_rule_packet)

    def reported_failure(result):
        packet = result.packets[1][1]
        ranking = [candidate["q"] for candidate in packet.ranking]
        ties = packet.reported.ties_state0
        expected = min(ties, TIE_COUNT_LIMIT) if result.change_order else 0
        passed = (ranking[3] == 3 and outcomes(packet)[-1] == decoder.OUTCOME_CRC
                  and ties > 0 and packet.words[15] == expected)
        return passed, "ranking %s outcomes %s ties %d word 15 %d" % (ranking, outcomes(packet), ties,
                                                                     packet.words[15])
    run.check("port 1: a CRC failure ranked fourth is reported with its count", reported_failure)
    return run
