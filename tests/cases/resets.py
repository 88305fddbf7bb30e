# ==========================================================================
# resets.py
# Each reset alone in mid-traffic, then all three together
# ==========================================================================

from model import registers
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE        = 40
RESET_CYCLES = 19                       # 161.7 ns, the shortest length above 160 ns
PORT1        = registers.PORT_STRIDE

# Core cycles from the last sample of an S=2 L=2 packet with six samples
# after TERM2 to the edge that changes its hand-over toggle, as the RTL gives
# them; status_done follows three edges later. The model takes one cycle
# either way.
HANDOVER_CYCLES = 230
HANDOVER_SLACK  = 1

# Host resets of 19 to 23 core cycles (161.7 to 195.7 ns) begin this many
# core cycles before a hand-over, on the ports in turn. Bursts of the two
# ports start SPACING apart, so that each record is released well before the
# next reset.
LEADS          = list(range(2, 62, 2))
LEAD_RESETS    = [19, 20, 21, 22, 23]
SPACING        = 2200

# Host resets that begin this many core cycles after the hand-over toggle, on
# both ports. The core sees the first ones within ten edges of the toggle and
# hands the record over again after the reset. The later ones, held from the
# host until the reset has ended, lose the listed record. A lead of six or
# seven would leave the outcome to the peer synchronizer's resolution.
RESENT_LEADS   = [0, 1, 2, 3, 4, 5]
LOST_LEADS     = [20, 26, 33, 41]
LOST_HOLD      = 300


def packet(seed, length, coding_s2=True, trailing=TAIL_SAMPLES, truncate=None):
    return Burst(PacketSpec(random_payload(seed, length), header=seed & 0xFF, coding_s2=coding_s2),
                 Impairments(noise=NOISE, frequency_offset=(seed % 5 - 2) * 6e3), seed=seed, leading=200,
                 trailing=trailing, truncate=truncate)


def handover_packet(seed):
    return Burst(PacketSpec(random_payload(seed, 2), header=seed & 0xFF, coding_s2=True), Impairments(noise=NOISE),
                 seed=seed, leading=40, trailing=6)


def cut_by_reset(run, port, seed, length, after_preamble, label):
    """A full-rate burst with a reset after_preamble cycles past its preamble.

    Its samples go on through the reset and stop five samples after the
    first one taken, the third edge after the release.
    """
    whole = packet(seed, length, coding_s2=False)
    start = run.accept_start(port, whole)
    reset = start + whole.preamble_end + after_preamble
    keep = reset + RESET_CYCLES + 3 + 5 - start + 1
    burst = packet(seed, length, coding_s2=False, truncate=keep)
    return run.burst(port, start, burst, label=label), reset


def build():
    run = Run("resets", "each reset alone in mid-traffic, all three together at the minimum length")
    run.note("resets last %d core cycles; samples run through each core reset, and the first one taken is "
             "the third edge after the release" % RESET_CYCLES)
    run.note("then host resets of 19 to 23 cycles begin 2 to 60 cycles before the hand-over of S=2 L=2 records, "
             "which come %d cycles after their last sample" % HANDOVER_CYCLES)
    run.note("then host resets begin 0 to 5 cycles after such a hand-over, which is sent again after the reset, "
             "and 20 to 41 cycles after it while the host holds the port, which loses the record")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1)
    checks = {}

    # ----------------------------------------------------------------------
    # Core reset alone, in the middle of a port 0 burst
    # ----------------------------------------------------------------------

    run.burst(0, 1000, packet(150, 6), label="before the core reset")
    run.burst(1, 1500, packet(151, 4), label="before the core reset")
    victim, core_reset = cut_by_reset(run, 0, 152, 30, 5000, "S=8 L=30, cut by the core reset")
    run.reset("core", core_reset, core_reset + RESET_CYCLES)
    run.read(core_reset + 400, registers.OFFSET_RECORDS)
    checks["core"] = (victim, core_reset)

    start = victim.last_cycle + 1000
    run.burst(0, start, packet(153, 8), label="first record after the core reset")
    run.burst(1, start + 900, packet(154, 5), label="first record after the core reset")

    # ----------------------------------------------------------------------
    # Host reset alone, with one record of port 0 held and port 1 receiving
    # ----------------------------------------------------------------------

    held = packet(155, 3)
    held_place = run.burst(0, run.accept_start(0, held), held, label="handed over, held, lost to the host reset")
    host_reset = held_place.last_cycle + 7000
    run.hold(0, held_place.first_cycle + 3000, host_reset + 2000)
    receiving = packet(156, 20, coding_s2=False)
    run.burst(1, host_reset - 9000, receiving, label="S=8 L=20 received across the host reset")
    run.reset("host", host_reset, host_reset + RESET_CYCLES)
    run.burst(0, host_reset + 3000, packet(157, 2), label="first record after the host reset")

    # ----------------------------------------------------------------------
    # Ring reset alone, while port 0 receives
    # ----------------------------------------------------------------------

    long_burst = packet(158, 25, coding_s2=False)
    busy = run.burst(0, run.accept_start(0, long_burst), long_burst, label="S=8 L=25 received across the ring reset")
    ring_reset = busy.preamble_cycle + 4000
    run.reset("ring", ring_reset, ring_reset + RESET_CYCLES)
    run.read(ring_reset + 200, registers.OFFSET_CTRL)
    run.read(ring_reset + 240, registers.OFFSET_RECORDS)
    disabled = packet(159, 4)
    late = run.burst(0, run.accept_start(0, disabled, extra=1000), disabled,
                     label="after the ring reset reached the idle port: ENABLE 0, no sync")
    cycle = late.last_cycle + 500
    run.configure(cycle, 0)
    run.configure(cycle, 1)
    run.burst(0, cycle + run.settle(2), packet(160, 7), label="enabled again")
    run.burst(1, cycle + run.settle(2) + 700, packet(161, 6), label="enabled again")

    # ----------------------------------------------------------------------
    # All three together at the minimum length, during a port 1 burst
    # ----------------------------------------------------------------------

    victim1, together = cut_by_reset(run, 1, 162, 30, 6000, "S=8 L=30, cut by all three resets")
    for domain in ("core", "host", "ring"):
        run.reset(domain, together, together + RESET_CYCLES)
    cycle = victim1.last_cycle + 300
    run.configure(cycle, 0)
    run.configure(cycle, 1)
    run.read(cycle + 300, PORT1 + registers.OFFSET_RECORDS)
    run.burst(0, cycle + run.settle(3), packet(163, 9), label="first record after all three resets")
    run.burst(1, cycle + run.settle(3) + 500, packet(164, 3, coding_s2=False), label="first record after all three")

    # ----------------------------------------------------------------------
    # Host resets that begin 2 to 60 core cycles before a hand-over
    # ----------------------------------------------------------------------

    sweep_start = max(run.accept_start(port, handover_packet(700)) for port in range(2))
    swept = []
    for index, lead in enumerate(LEADS):
        port = index % 2
        placement = run.burst(port, sweep_start + SPACING * index, handover_packet(700 + index),
                              label="S=2 L=2, host reset %d cycles before its hand-over" % lead)
        run.handover(placement, HANDOVER_CYCLES - HANDOVER_SLACK, HANDOVER_CYCLES + HANDOVER_SLACK)
        first = placement.last_cycle + HANDOVER_CYCLES - lead
        last = first + LEAD_RESETS[index % len(LEAD_RESETS)]
        run.reset("host", first, last)
        swept.append((placement, first, last))
    cycle = max(placement.last_cycle for placement, _, _ in swept) + SPACING
    run.read(cycle, registers.OFFSET_RECORDS)
    run.read(cycle, PORT1 + registers.OFFSET_RECORDS)

    # ----------------------------------------------------------------------
    # Host resets that begin 0 to 41 core cycles after a hand-over
    # ----------------------------------------------------------------------

    following = []
    leads = [(lead, True) for lead in RESENT_LEADS] + [(lead, False) for lead in LOST_LEADS]
    index = 0
    for lead, resent in leads:
        for port in range(2):
            label = "S=2 L=2, host reset %d cycles after its hand-over, %s" % (
                lead, "sent again" if resent else "held and lost")
            placement = run.burst(port, cycle + SPACING * (index + 1), handover_packet(800 + index), label=label)
            run.handover(placement, HANDOVER_CYCLES - HANDOVER_SLACK, HANDOVER_CYCLES + HANDOVER_SLACK)
            first = placement.last_cycle + HANDOVER_CYCLES + lead
            last = first + LEAD_RESETS[index % len(LEAD_RESETS)]
            run.reset("host", first, last)
            if not resent:
                run.hold(port, placement.last_cycle, last + LOST_HOLD)
            following.append((placement, first, resent))
            index += 1
    cycle = max(placement.last_cycle for placement, _, _ in following) + SPACING
    run.read(cycle, registers.OFFSET_RECORDS)
    run.read(cycle, PORT1 + registers.OFFSET_RECORDS)

    def core(result):
        victim_packets = [packet for packet in result.packets[0]
                          if victim.first_cycle <= packet.sync_cycle <= victim.last_cycle]
        after = [packet for packet in result.packets[0] if packet.sync_cycle > core_reset]
        killed = victim_packets and victim_packets[0].killed
        return (killed and after and after[0].record_number == 1), "cut packet lost %s, next record number %s" % (
            bool(killed), after[0].record_number if after else None)
    run.check("the core reset loses the packet in capture and restarts the record count", core)

    def host(result):
        lost = [item for item in result.items if item[0] == "lost"]
        return [(item[1], item[2]) for item in lost[:2]] == [(0, 1), (1, 0)], "lost marks %s" % (
            [(item[1], item[2]) for item in lost])
    run.check("the host reset loses exactly the held record of port 0", host)

    def ring(result):
        disabled_packets = [packet for packet in result.packets[0]
                            if late.first_cycle <= packet.sync_cycle <= late.last_cycle]
        kept = [packet for packet in result.packets[0] if busy.first_cycle <= packet.sync_cycle <= busy.last_cycle]
        return (not disabled_packets and kept and kept[0].reported.outcome == 0), \
            "syncs while disabled %d, packet across the ring reset outcome %s" % (
                len(disabled_packets), kept[0].reported.outcome if kept else None)
    run.check("the ring reset disables the port after its current packet, which still passes", ring)

    def all_three(result):
        victims = [packet for packet in result.packets[1]
                   if victim1.first_cycle <= packet.sync_cycle <= victim1.last_cycle]
        after = [packet for port in range(2) for packet in result.packets[port]
                 if together < packet.sync_cycle < sweep_start]
        return (victims and victims[0].killed and len(after) == 2
                and all(packet.record_number == 1 for packet in after)), "after the resets %s" % (
            [(packet.port, packet.record_number, packet.reported.outcome) for packet in after])
    run.check("all three resets lose the port 1 packet and both ports start again", all_three)

    def across(result):
        within = 0
        for placement, first, last in swept:
            found = [packet for packet in result.packets[placement.port]
                     if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle]
            if not found or found[0].killed or found[0].lost or found[0].handover_min <= first:
                return False, "the record of the burst at %d is not handed over after its reset" % placement.first_cycle
            if found[0].handover_min <= last:
                within += 1
        lost = sum(item[2] for item in result.items if item[0] == "lost" and swept[0][1] <= item[3] <= swept[-1][1])
        return lost == 0 and within >= 8, "%d lost, %d of %d hand-overs inside their reset" % (lost, within, len(swept))
    run.check("a record handed over after a host reset began reaches the host, eight or more of them inside it",
              across)

    def following_resets(result):
        outcomes = []
        for placement, first, resent in following:
            found = [packet for packet in result.packets[placement.port]
                     if placement.first_cycle <= packet.sync_cycle <= placement.last_cycle]
            if not found or found[0].killed or found[0].lost == resent:
                return False, "the record of the burst at %d is %s" % (
                    placement.first_cycle, "missing" if not found or found[0].killed else
                    "lost" if resent else "kept")
            lost = [item[2] for item in result.items if item[0] == "lost" and item[1] == placement.port
                    and item[3] == first]
            outcomes.append(lost == [0 if resent else 1])
        return all(outcomes), "%d of %d resets lose exactly the expected records" % (sum(outcomes), len(outcomes))
    run.check("a host reset up to five cycles after a hand-over gets the record again, from twenty on it is lost",
              following_resets)
    return run
