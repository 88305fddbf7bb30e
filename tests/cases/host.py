# ==========================================================================
# host.py
# Host back-pressure, polling after releases and quick records
# ==========================================================================

from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE = 40


def short_burst(seed, length, coding_s2=True):
    return Burst(PacketSpec(random_payload(seed, length), header=seed & 0xFF, coding_s2=coding_s2),
                 Impairments(noise=NOISE, frequency_offset=(seed % 7 - 3) * 5e3), seed=seed, leading=150,
                 trailing=TAIL_SAMPLES)


def build():
    run = Run("host", "host back-pressure with both slots full, polling after each release, quick records")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)

    # ----------------------------------------------------------------------
    # Both ports held: two records each fill the slots, a third waits
    # ----------------------------------------------------------------------

    ends = []
    for port in range(2):
        start = 1000 + 700 * port
        for index in range(3):
            burst = short_burst(100 + 10 * port + index, index)
            if index:
                start = run.accept_start(port, burst)
            run.burst(port, start, burst, label="held phase, packet %d" % (index + 1))
        ends.append(run.last_on(port).last_cycle)
    release = max(ends) + 3000
    run.hold(0, 500, release)
    run.hold(1, 500, release)

    # ----------------------------------------------------------------------
    # Records as fast as the port accepts, read as they come
    # ----------------------------------------------------------------------

    for port in range(2):
        first = True
        for index in range(4):
            burst = short_burst(200 + 10 * port + index, index % 3, coding_s2=index % 2 == 0)
            start = run.accept_start(port, burst)
            if first:
                start = max(start, release + 12000 + 500 * port)
                first = False
            run.burst(port, start, burst, label="quick record %d" % (index + 1))

    # ----------------------------------------------------------------------
    # Port 1 held while port 0 goes on
    # ----------------------------------------------------------------------

    begin = max(run.last_on(0).last_cycle, run.last_on(1).last_cycle) + 8000
    for index in range(4):
        burst = short_burst(300 + index, 1)
        start = begin if index == 0 else run.accept_start(1, burst)
        run.burst(1, start, burst, label="port 1 held, packet %d" % (index + 1))
    for index in range(4):
        burst = short_burst(400 + index, 2, coding_s2=False)
        start = begin + 300 if index == 0 else run.accept_start(0, burst)
        run.burst(0, start, burst, label="port 0 flowing, packet %d" % (index + 1))
    hold_end = run.last_on(1).last_cycle + 25000
    run.hold(1, begin - 2000, hold_end)
    burst = short_burst(500, 0)
    run.burst(1, hold_end + 9000, burst, label="port 1 after its release")

    def counts(result):
        totals = [len(result.packets[port]) for port in range(2)]
        passes = sum(1 for port in range(2) for packet in result.packets[port] if packet.reported.outcome == 0)
        drops = [len(result.drops[port]) for port in range(2)]
        return totals == [11, 11] and passes == 22 and drops == [0, 1], "records %s passes %d overruns %s" % (
            totals, passes, drops)
    run.check("all records pass, and the fourth packet that port 1 meets while held is an overrun", counts)

    def waited(result):
        delays = []
        for port in range(2):
            third = result.packets[port][2]
            delays.append(third.handover_min - third.close_time)
        return all(delay > 1000 for delay in delays), "third packets wait at least %s cycles" % delays
    run.check("the third packet of each port waits for a slot", waited)
    return run
