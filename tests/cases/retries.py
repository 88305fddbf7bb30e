# ==========================================================================
# retries.py
# Candidate retries and every failing outcome
# ==========================================================================

from model import coding
from model import decoder
from model import registers
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE = 40

# Finding 1: access address 0 and three coded zero bits ahead of it put
# the true start at candidate 3 behind three candidates that also decode
# address 0. Channel 20 whitens header bits 8 to 15 as 1, 0, 1, 0, ... so
# that the misaligned length bytes read 253, 1 and 255.
FINDING1_CHANNEL   = 20
FINDING1_THRESHOLD = 625


def finding1_header():
    sequence = coding.whitening_sequence(FINDING1_CHANNEL, 16)
    for header in range(256):
        air = coding.block2_bits(bytes([header, 0]), 0x555555, True, FINDING1_CHANNEL)
        lengths = []
        for shift in (3, 2, 1):
            bits = [0] * shift + air
            lengths.append(coding.bits_to_int([bits[8 + i] ^ sequence[8 + i] for i in range(8)]))
        if lengths == [253, 1, 255]:
            return header
    raise RuntimeError("no header byte gives the finding 1 lengths")


# Longest analyses, the same packets on both ports at the same edges, so
# that port 1 also waits for port 0 at the arithmetic unit. Whitening is
# off. With three coded zero bits ahead of address 0, candidates 0 to 2
# decode the address too. At L = 0 header 0x02 makes their length bytes
# read 0, so they decode all of FEC block 2 and fail at the CRC. At L = 1
# their length bytes end beyond the burst, and candidate 0 can fail at its
# header only once the burst has closed. With 25 preamble repeats M stays at
# 640 over all sixteen positions, so the window stops at b = 12 and
# candidate 3 (trace word 15), which holds the address, is tried last behind
# three equal metrics. The sync must come from the tenth repeat, so the
# threshold lies above the 611 that the delayed packets reach one repeat
# early.
LONGEST_THRESHOLD = 625
EXTRA_REPEATS     = 15


class LongPreamble(PacketSpec):
    def symbols(self):
        return list(coding.PREAMBLE_PATTERN) * EXTRA_REPEATS + super().symbols()


def delayed(access_address, length, header):
    return PacketSpec(bytes(length), header=header, access_address=access_address, whiten=False, delay_bits=3)


def repeated(access_address, length, header):
    return LongPreamble(bytes(length), header=header, access_address=access_address, whiten=False)


# packet, access address, L, header byte, failure of candidates 0 to 2 (None: any)
LONGEST = [
    (delayed, 0x00000000, 0, 0x02, decoder.OUTCOME_CRC),
    (delayed, 0x00000000, 1, 0x02, decoder.OUTCOME_TRUNCATED),
    (repeated, 0x00000000, 0, 0x02, None),
    (repeated, 0xFFFFFFFF, 0, 0xE2, None),
]


def tried_outcomes(result, port, index):
    packet = result.packets[port][index]
    return [(attempt.q, attempt.outcome) for attempt in packet.tried]


def build():
    run = Run("retries", "candidate retries, address, coding and CRC failures, the S=8 L=0 case of finding 1, "
                         "the longest analyses on both ports")
    run.configure(FIRST_WRITE, 0, channel=FINDING1_CHANNEL, access_address=0, sync_threshold=FINDING1_THRESHOLD)

    # ----------------------------------------------------------------------
    # Port 0: S=8
    # ----------------------------------------------------------------------

    header = finding1_header()
    spec = PacketSpec(payload=b"", header=header, access_address=0, channel=FINDING1_CHANNEL, delay_bits=3)
    burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=12e3), seed=101, leading=400,
                  trailing=TAIL_SAMPLES)
    run.burst(0, run.accept_start(0, burst), burst, label="finding 1: S=8 L=0, candidates 0 to 2 read lengths 253, 1, 255")

    def finding1(result):
        packet = result.packets[0][0]
        lengths = [attempt.length for attempt in packet.tried]
        outcomes = [attempt.outcome for attempt in packet.tried]
        passed = ([candidate["q"] for candidate in packet.ranking] == [0, 1, 2, 3]
                  and outcomes == [decoder.OUTCOME_TRUNCATED] * 3 + [decoder.OUTCOME_PASS]
                  and lengths[:3] == [253, 1, 255]
                  and all(attempt.access_address == 0 and not attempt.coding_s2 for attempt in packet.tried))
        return passed, "ranking %s outcomes %s lengths %s" % (
            [(candidate["q"], candidate["metric"]) for candidate in packet.ranking], outcomes, lengths)
    run.check("finding 1: three misaligned candidates pass the address, fail at the header, the fourth passes",
              finding1)

    # back to the standard address and whitening
    cycle = run.idle_cycle(0, length_bound=0)
    run.configure(cycle, 0, access_address=0x8E89BED6,
                  sync_threshold=registers.WRITABLE[registers.OFFSET_THRESHOLD][1])
    start = cycle + run.settle(3)

    cases = [
        ("wrong access address on the air", PacketSpec(random_payload(1, 12), access_address=0x12345678)),
        ("coding indicator 2", PacketSpec(random_payload(2, 10), coding_indicator=2)),
        ("coding indicator 3", PacketSpec(random_payload(3, 10), coding_indicator=3)),
        ("CRC bit 0 flipped", PacketSpec(random_payload(4, 20), crc_flip=0x000001)),
        ("one zero bit ahead of the address", PacketSpec(random_payload(5, 16), delay_bits=1)),
        ("clean S=8 pass", PacketSpec(random_payload(6, 30))),
    ]
    for index, (label, spec) in enumerate(cases):
        burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=-8e3 * index), seed=110 + index,
                      leading=300, trailing=TAIL_SAMPLES)
        if index > 0:
            start = run.accept_start(0, burst)
        run.burst(0, start, burst, label=label)

    def failures(result):
        expected = [decoder.OUTCOME_ADDRESS, decoder.OUTCOME_CODING, decoder.OUTCOME_CODING,
                    decoder.OUTCOME_CRC, decoder.OUTCOME_PASS, decoder.OUTCOME_PASS]
        found = []
        passed = True
        for packet, outcome in zip(result.packets[0][1:], expected):
            outcomes = [attempt.outcome for attempt in packet.tried]
            found.append(outcomes)
            passed = passed and outcome in outcomes
            if outcome != decoder.OUTCOME_PASS:
                passed = passed and len(outcomes) == 4
        return passed, "outcomes by rank %s" % found
    run.check("port 0: each failure is met by the true start, and failing packets try all four", failures)

    # ----------------------------------------------------------------------
    # Port 1: S=2, with the true start ranked fourth
    # ----------------------------------------------------------------------

    run.configure(FIRST_WRITE, 1, sync_threshold=FINDING1_THRESHOLD)
    start = 1500
    cases = [
        ("S=2, three zero bits ahead of the address, true start fourth",
         PacketSpec(random_payload(20, 24), coding_s2=True, delay_bits=3)),
        ("S=2, CRC bit 23 flipped, true start fourth",
         PacketSpec(random_payload(21, 8), coding_s2=True, delay_bits=3, crc_flip=0x800000)),
        ("S=2, wrong access address",
         PacketSpec(random_payload(22, 8), coding_s2=True, access_address=0x8E89BED7, delay_bits=3)),
        ("coding indicator 3, true start fourth",
         PacketSpec(random_payload(23, 8), coding_indicator=3, delay_bits=3)),
    ]
    for index, (label, spec) in enumerate(cases):
        burst = Burst(spec, Impairments(noise=NOISE, frequency_offset=20e3), seed=120 + index,
                      leading=300, trailing=TAIL_SAMPLES)
        if index > 0:
            start = run.accept_start(1, burst)
        run.burst(1, start, burst, label=label)

    def fourth(result):
        details = []
        passed = True
        for index, expected in enumerate((decoder.OUTCOME_PASS, decoder.OUTCOME_CRC, decoder.OUTCOME_ADDRESS,
                                          decoder.OUTCOME_CODING)):
            packet = result.packets[1][index]
            ranking = [candidate["q"] for candidate in packet.ranking]
            outcomes = [attempt.outcome for attempt in packet.tried]
            details.append("%s %s" % (ranking, outcomes))
            passed = passed and ranking[3] == 3 and len(outcomes) == 4 and outcomes[-1] == expected
        return passed, "; ".join(details)
    run.check("port 1: the true start is ranked fourth and all four candidates are tried", fourth)

    # ----------------------------------------------------------------------
    # Both ports: the longest analyses
    # ----------------------------------------------------------------------

    first = [len([placement for placement in run.placements if placement.port == port]) for port in range(2)]
    address = None
    for make, access_address, length, header, _ in LONGEST:
        burst = Burst(make(access_address, length, header), Impairments(), seed=130, leading=300,
                      trailing=TAIL_SAMPLES, filler_kind="silence")
        if access_address != address:
            cycle = max(run.idle_cycle(port) for port in range(2))
            for port in range(2):
                run.configure(cycle, port, whiten=0, access_address=access_address, sync_threshold=LONGEST_THRESHOLD)
            start = cycle + run.settle(6)
            address = access_address
        else:
            start = max(run.accept_start(port, burst) for port in range(2))
        label = "both ports: %s, S=8 L=%d, access address %08x" % (
            "three zero bits ahead" if make is delayed else "25 preamble repeats", length, access_address)
        for port in range(2):
            run.burst(port, start, burst, label=label)

    def longest(result):
        details = []
        passed = True
        for port in range(2):
            for index, (make, _, _, _, failure) in enumerate(LONGEST):
                packet = result.packets[port][first[port] + index]
                metrics = [candidate["metric"] for candidate in packet.ranking]
                outcomes = [attempt.outcome for attempt in packet.tried]
                details.append("port %d b %d %s %s" % (port, packet.base, metrics, outcomes))
                passed = passed and [candidate["q"] for candidate in packet.ranking] == [0, 1, 2, 3] \
                    and len(outcomes) == 4 and outcomes[-1] == decoder.OUTCOME_PASS
                if failure is not None:
                    passed = passed and outcomes[:3] == [failure] * 3
                if make is repeated:
                    passed = passed and metrics == [640] * 4 and packet.base == 12
        return passed, "; ".join(details)
    run.check("both ports: candidate 3 passes last, after three that fail at the CRC or at the header, "
              "or after three equal metrics of 640 at b = 12", longest)
    return run
