# ==========================================================================
# overrun.py
# Overruns while a packet waits, and a dropped all-ones payload
# ==========================================================================

from model import registers
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import CAPTURE_RATE, FIRST_WRITE, FULL_RATE, TAIL_SAMPLES, Run, random_payload

NOISE = 40


def build():
    run = Run("overrun", "overruns while a packet is in analysis, a dropped all-ones payload whose slot frees mid-packet")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Port 0: both slots held, a third packet waits, three overruns
    # ----------------------------------------------------------------------

    hold_start = 500
    start = 1000
    held = []
    for index in range(2):
        burst = Burst(PacketSpec(random_payload(50 + index, 2), coding_s2=True), Impairments(noise=NOISE),
                      seed=50 + index, leading=200, trailing=TAIL_SAMPLES)
        if index:
            start = run.accept_start(0, burst)
        held.append(run.burst(0, start, burst, label="record %d, held by the host" % (index + 1)))
    waiting_burst = Burst(PacketSpec(random_payload(52, 20)), Impairments(noise=NOISE, frequency_offset=9e3),
                          seed=52, leading=200, trailing=TAIL_SAMPLES)
    waiting = run.burst(0, run.accept_start(0, waiting_burst), waiting_burst,
                        label="S=8 L=20 that waits for a free slot")

    drops = []
    for index in range(2):
        burst = Burst(PacketSpec(random_payload(53 + index, 2), coding_s2=True), Impairments(noise=NOISE),
                      seed=53 + index, leading=200, trailing=TAIL_SAMPLES)
        drops.append(run.burst(0, run.after(0, 400), burst, label="overrun %d, dropped" % (index + 1)))
    run.read(drops[-1].last_cycle + 600, registers.OFFSET_OVERRUNS)
    run.read(drops[-1].last_cycle + 700, registers.OFFSET_RECORDS)

    ones = Burst(PacketSpec(b"\xff" * 100, whiten=False), Impairments(noise=NOISE), seed=55, leading=300,
                 trailing=TAIL_SAMPLES)
    dropped = run.burst(0, run.after(0, 1500), ones,
                        label="overrun 3: S=8 all-ones L=100, dropped while the held slot frees")
    run.hold(0, hold_start, dropped.preamble_cycle + 300)

    after = Burst(PacketSpec(random_payload(56, 6), coding_s2=True), Impairments(noise=NOISE), seed=56,
                  leading=200, trailing=TAIL_SAMPLES)
    final = run.burst(0, run.accept_start(0, after, length_bound=100), after, label="S=2 L=6 accepted after the drops")
    run.read(final.last_cycle + 12000, registers.OFFSET_OVERRUNS)
    run.read(final.last_cycle + 12100, registers.OFFSET_RECORDS)

    def waiting_record(result):
        packets = result.packets[0]
        packet = [packet for packet in packets if packet.sync_cycle >= waiting.first_cycle][0]
        overruns = packet.words[2] >> 16
        inside = [other for other in packets if dropped.first_cycle <= other.sync_cycle <= dropped.last_cycle]
        handed = [other for other in packets if dropped.preamble_cycle < other.handover_min and other.handover_max < dropped.last_cycle]
        return (overruns == 3 and not inside and len(handed) == 1 and handed[0] is packet
                and len(result.drops[0]) == 3), "overruns in record %d, syncs inside %d, hand-overs inside %d" % (
            overruns, len(inside), len(handed))
    run.check("the waiting packet counts three overruns and is the one record handed over inside the dropped burst",
              waiting_record)

    def image(result):
        """The dropped payload holds the preamble image, so the drop state is what keeps it quiet."""
        from model.frontend import FrontEnd
        front = FrontEnd(ones.sample_i, ones.sample_q)
        counts = front.match_counts(0, ones.preamble_end + 3000, len(ones))
        return int(counts.max()) >= 620, "largest match count inside the dropped payload %d" % int(counts.max())
    run.check("the dropped all-ones payload reaches the sync threshold many times over", image)

    # ----------------------------------------------------------------------
    # Port 1: the same at S=2, with the dropped burst at 8 Msample/s
    # ----------------------------------------------------------------------

    hold_start = 600
    start = 1500
    for index in range(2):
        burst = Burst(PacketSpec(random_payload(60 + index, 3)), Impairments(noise=NOISE), seed=60 + index,
                      leading=200, trailing=TAIL_SAMPLES)
        if index:
            start = run.accept_start(1, burst)
        run.burst(1, start, burst, label="record %d, held by the host" % (index + 1))
    burst = Burst(PacketSpec(random_payload(62, 30), coding_s2=True), Impairments(noise=NOISE), seed=62,
                  leading=200, trailing=TAIL_SAMPLES)
    run.burst(1, run.accept_start(1, burst), burst, label="S=2 L=30 that waits for a free slot")
    burst = Burst(PacketSpec(random_payload(63, 0), coding_s2=True), Impairments(noise=NOISE), seed=63,
                  leading=100, trailing=TAIL_SAMPLES)
    drop = run.burst(1, run.after(1, 300), burst, CAPTURE_RATE, label="overrun at 8 Msample/s, dropped")
    run.hold(1, hold_start, drop.last_cycle + 2000)
    burst = Burst(PacketSpec(random_payload(64, 9)), Impairments(noise=NOISE), seed=64, leading=200,
                  trailing=TAIL_SAMPLES)
    final = run.burst(1, run.accept_start(1, burst, length_bound=30) + 6000, burst, FULL_RATE,
                      label="S=8 L=9 accepted after the release")
    run.read(final.last_cycle + 12000, registers.PORT_STRIDE + registers.OFFSET_OVERRUNS)
    run.read(final.last_cycle + 12100, registers.PORT_STRIDE + registers.OFFSET_RECORDS)

    def port1(result):
        return len(result.drops[1]) == 1 and len(result.packets[1]) == 4, "drops %d packets %d" % (
            len(result.drops[1]), len(result.packets[1]))
    run.check("port 1: one overrun and four records", port1)
    return run
