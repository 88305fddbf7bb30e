# ==========================================================================
# ring.py
# Register writes and reads, and their effect on packets
# ==========================================================================

from model import decoder
from model import registers
from model.packet import Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run, random_payload

NOISE       = 40
NEW_ADDRESS = 0x12345678
NEW_INIT    = 0xABCDEF
NEW_CHANNEL = 5

PORT1 = registers.PORT_STRIDE


def packet(seed, length, coding_s2=False, **fields):
    amplitude = fields.pop("amplitude", 1600)
    return Burst(PacketSpec(random_payload(seed, length), coding_s2=coding_s2, **fields),
                 Impairments(noise=NOISE, amplitude=amplitude, frequency_offset=6e3), seed=seed,
                 leading=200, trailing=TAIL_SAMPLES)


def read_all(run, cycle, base):
    for offset in range(0x0B):
        run.read(cycle + 40 * offset, base + offset)
    return cycle + 40 * 0x0B


def build():
    run = Run("ring", "register writes and reads, read-only and unlisted addresses, writes to a busy port")
    run.configure(FIRST_WRITE, 0)
    run.configure(FIRST_WRITE, 1, whiten=0, demap_scale=8)
    cycle = read_all(run, 400, 0)
    cycle = read_all(run, cycle, PORT1)
    for address in (0x20, 0x21, 0x2F, 0x7F):
        run.read(cycle, address)
        cycle += 40

    # ----------------------------------------------------------------------
    # Port 0: each register changes a packet
    # ----------------------------------------------------------------------

    labels = []
    burst = packet(80, 6)
    run.burst(0, 3000, burst, label="reset values")
    labels.append("reset values")

    cycle = run.idle_cycle(0)
    run.configure(cycle, 0, channel=NEW_CHANNEL, access_address=NEW_ADDRESS, crc_init=NEW_INIT)
    burst = packet(81, 10, access_address=NEW_ADDRESS, crc_init=NEW_INIT, channel=NEW_CHANNEL)
    run.burst(0, cycle + run.settle(3), burst, label="new address, CRC start and channel")

    cycle = run.idle_cycle(0)
    run.write(cycle, registers.OFFSET_SHIFT, 9)
    run.write(cycle, registers.OFFSET_SCALE, 40)
    run.write(cycle, registers.OFFSET_THRESHOLD, 0xFFFF0258)
    burst = packet(82, 10, amplitude=2000, access_address=NEW_ADDRESS, crc_init=NEW_INIT, channel=NEW_CHANNEL)
    run.burst(0, cycle + run.settle(3), burst, label="FREQ_SHIFT 9, DEMAP_SCALE 40, SYNC_THRESHOLD 600 from a wide write")

    # a write that lands while the port is busy waits for the hand-over
    burst = packet(83, 24, access_address=NEW_ADDRESS, crc_init=NEW_INIT, channel=NEW_CHANNEL)
    busy = run.burst(0, run.accept_start(0, burst), burst, label="busy port: the address write lands during it")
    run.write(busy.preamble_cycle + 3000, registers.OFFSET_ADDRESS, 0x8E89BED6)
    run.write(busy.preamble_cycle + 3000, registers.OFFSET_CRC_INIT, 0x555555)
    run.write(busy.preamble_cycle + 3000, registers.OFFSET_CTRL, registers.control_value(1, 1, 37))
    burst = packet(84, 8)
    run.burst(0, run.accept_start(0, burst, extra=2000), burst, label="takes the address written while busy")

    # disabled port
    cycle = run.idle_cycle(0)
    run.write(cycle, registers.OFFSET_CTRL, registers.control_value(0, 1, 37))
    burst = packet(85, 4)
    run.burst(0, cycle + run.settle(1), burst, label="port disabled: no sync")
    cycle = run.last_on(0).last_cycle + 500
    run.write(cycle, registers.OFFSET_CTRL, registers.control_value(1, 1, 37))
    run.write(cycle, registers.OFFSET_IDLE, 1000)
    run.write(cycle, registers.OFFSET_SHIFT, 8)
    run.write(cycle, registers.OFFSET_SCALE, 16)
    spec = PacketSpec(random_payload(86, 30))
    whole = Burst(spec, Impairments(noise=NOISE), seed=86, leading=200)
    cut = whole.packet_start + int(0.5 * whole.packet_samples)
    burst = Burst(spec, Impairments(noise=NOISE), seed=86, leading=200, truncate=cut, last_flag=False)
    run.burst(0, cycle + run.settle(4), burst, label="enabled again, IDLE_CYCLES 1000 closes a cut burst")

    cycle = run.idle_cycle(0, idle_cycles=1000)
    run.write(cycle, registers.OFFSET_RECORDS, 0x1234)
    run.write(cycle, registers.OFFSET_OVERRUNS, 0x1234)
    run.write(cycle, 0x07, 0x1234)
    run.write(cycle, 0x20, 0x1234)
    cycle = read_all(run, cycle + 400, 0)
    run.read(cycle, 0x20)

    def effects(result):
        packets = result.packets[0]
        if len(packets) != 6:
            return False, "%d packets" % len(packets)
        outcomes = [packet.tried[0].outcome for packet in packets]
        addresses = ["%08x" % packet.config.access_address for packet in packets]
        passed = (outcomes == [0, 0, 0, 0, 0, decoder.OUTCOME_TRUNCATED]
                  and addresses[3] == "%08x" % NEW_ADDRESS and addresses[4] == "8e89bed6"
                  and packets[2].config.sync_threshold == 600 and packets[2].config.freq_shift == 9
                  and packets[5].close_code == 2)
        return passed, "top outcomes %s addresses %s" % (outcomes, addresses)
    run.check("each write takes effect on the next packet, the busy write after the hand-over, none while disabled",
              effects)

    # ----------------------------------------------------------------------
    # Port 1: whitening off and a low demapper scale
    # ----------------------------------------------------------------------

    for index in range(3):
        burst = packet(90 + index, 5 + 7 * index, coding_s2=index % 2 == 1, whiten=False)
        start = 4000 if index == 0 else run.accept_start(1, burst)
        run.burst(1, start, burst, label="whitening off, DEMAP_SCALE 8")

    # finding 4: full-scale symbol frequencies, clean, at both codings
    cycle = run.idle_cycle(1)
    run.configure(cycle, 1, whiten=1, freq_shift=7, demap_scale=64)
    start = cycle + run.settle(3)
    for index in range(2):
        spec = PacketSpec(random_payload(95 + index, 16), coding_s2=index == 1)
        burst = Burst(spec, Impairments(amplitude=2000, noise=4), seed=95 + index, leading=200, trailing=TAIL_SAMPLES)
        if index:
            start = run.accept_start(1, burst)
        run.burst(1, start, burst, label="finding 4: full-scale symbols, FREQ_SHIFT 7, DEMAP_SCALE 64")
    cycle = read_all(run, run.idle_cycle(1) + 2000, PORT1)

    def port1(result):
        outcomes = [packet.reported.outcome for packet in result.packets[1]]
        return outcomes == [0] * 5, "outcomes %s" % outcomes
    run.check("port 1 passes with whitening off and at full scale", port1)

    def full_scale(result):
        details = []
        passed = True
        for packet in result.packets[1][3:]:
            saturated = sum(1 for value in packet.trace if value in (127, -128)) / len(packet.trace)
            details.append("%.0f%% of symbols at full scale, largest compared difference %d"
                           % (100 * saturated, packet.largest_difference))
            passed = passed and saturated > 0.5 and packet.largest_difference < 512
        return passed, "; ".join(details)
    run.check("finding 4: symbols at full scale decode with every compared difference below 512", full_scale)
    return run
