# ==========================================================================
# twins.py
# The same failing packets on both ports at once
# ==========================================================================

from model import decoder
from model.analyzer import ANALYSIS_FIXED, HOST_BOUND, MARGIN
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE = 40

# Every packet fails, at its CRC or at its access address, so that no
# packet reaches the arithmetic unit, where port 0 would go first. The
# ports then meet nowhere, and their status and slot outputs must agree in
# every cycle. Each entry is the seed, the length L, S=2 and the failure.
PACKETS = [
    (600, 0, True, "crc"),
    (601, 1, True, "crc"),
    (602, 0, True, "address"),
    (603, 1, True, "crc"),
    (604, 0, True, "address"),
    (605, 0, True, "crc"),
    (606, 1, True, "crc"),
    (607, 0, True, "address"),
    (608, 0, True, "crc"),
]

# The host is held while two records fill both slots of each port and a
# third packet waits, then takes every record from a little after that
# packet has closed.
EPISODES      = 3
RELEASE_DELAY = 300


def twin_burst(seed, length, coding_s2, failure):
    if failure == "crc":
        spec = PacketSpec(random_payload(seed, length), header=seed & 0xFF, coding_s2=coding_s2,
                          crc_flip=1 << (seed % 24))
    else:
        spec = PacketSpec(random_payload(seed, length), header=seed & 0xFF, coding_s2=coding_s2,
                          access_address=0x5A3C_0F00 | seed)
    impairments = Impairments(noise=NOISE, frequency_offset=(seed % 9 - 4) * 4e3)
    return Burst(spec, impairments, seed=seed, leading=150 + 17 * (seed % 5), trailing=TAIL_SAMPLES)


def build():
    run = Run("twins", "the same failing packets on both ports at the same edges, with waits for a slot")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Packets and holds, alike on both ports
    # ----------------------------------------------------------------------

    hold_from = 500
    earliest = 1000
    packets = iter(PACKETS)
    for episode in range(EPISODES):
        for position in range(3):
            seed, length, coding_s2, failure = next(packets)
            burst = twin_burst(seed, length, coding_s2, failure)
            start = max(run.accept_start(0, burst), earliest)
            label = "episode %d, packet %d, %s failure" % (episode + 1, position + 1, failure)
            for port in range(2):
                run.burst(port, start, burst, label=label)
        release = run.last_on(0).last_cycle + RELEASE_DELAY
        for port in range(2):
            run.hold(port, hold_from, release)

        # The next episode starts once the waiting packet is certainly
        # handed over, and its hold once every record is certainly released.
        earliest = release + ANALYSIS_FIXED + HOST_BOUND + 4 * MARGIN - burst.preamble_end
        hold_from = release + ANALYSIS_FIXED + 2 * HOST_BOUND + 2 * MARGIN
    run.twin(0)

    def failing(result):
        outcomes = [[packet.reported.outcome if packet.reported else None for packet in result.packets[port]]
                    for port in range(2)]
        drops = [len(result.drops[port]) for port in range(2)]
        passed = (outcomes[0] == outcomes[1] and len(outcomes[0]) == 3 * EPISODES and drops == [0, 0]
                  and decoder.OUTCOME_PASS not in outcomes[0])
        return passed, "outcomes %s, overruns %s" % (outcomes, drops)
    run.check("every packet fails alike on both ports, with no overrun", failing)

    def waited(result):
        delays = [packet.handover_min - packet.close_time for packet in result.packets[0]]
        waits = sum(1 for delay in delays if delay >= RELEASE_DELAY)
        return waits == EPISODES, "hand-over delays after the close %s" % delays
    run.check("the third packet of every episode waits for a slot", waited)
    return run
