# ==========================================================================
# stimulus.py
# Run builder: bursts, ring frames, resets and host holds
# ==========================================================================

import numpy as np

from model import registers
from model.analyzer import ANALYSIS_FIXED, ANALYSIS_BYTE, MARGIN

FULL_RATE    = "full"
CAPTURE_RATE = "8M"

# Samples that a burst carries after its packet's last one. The symbol
# timing alternates between the last sample of a symbol and the one after
# it, and trails a 50 ppm symbol clock by up to one more sample, so a burst
# that closes on its packet's last sample often loses the last symbol.
TAIL_SAMPLES = 3

# The first ring frame is sent well after the ring leaves reset, whose first
# two edges take no byte.
FIRST_WRITE = 50

# 8 Msample/s against the 117.5 MHz core clock: 16 samples every 235 cycles
CAPTURE_NUMERATOR   = 235
CAPTURE_DENOMINATOR = 16


def random_payload(seed, length):
    generator = np.random.default_rng(seed)
    return bytes(generator.integers(0, 256, length, dtype=np.int64).tolist())


def sample_cycles(start, count, rate):
    index = np.arange(count, dtype=np.int64)
    if rate == FULL_RATE:
        return start + index
    if rate == CAPTURE_RATE:
        return start + (index * CAPTURE_NUMERATOR) // CAPTURE_DENOMINATOR
    raise ValueError("unknown sample rate %r" % rate)


def cycles_for(count, rate):
    if rate == FULL_RATE:
        return count
    return (count * CAPTURE_NUMERATOR) // CAPTURE_DENOMINATOR


class Placement:
    def __init__(self, port, start, burst, rate, label):
        self.port = port
        self.start = start
        self.burst = burst
        self.rate = rate
        self.label = label
        self.cycles = sample_cycles(start, len(burst), rate)

    @property
    def first_cycle(self):
        return int(self.cycles[0])

    @property
    def last_cycle(self):
        return int(self.cycles[-1])

    @property
    def preamble_cycle(self):
        index = min(self.burst.preamble_end, len(self.burst) - 1)
        return int(self.cycles[index])


class Stimulus:
    def __init__(self, samples, frames, resets, holds, end, handovers=()):
        self.samples = samples
        self.frames = frames
        self.resets = resets
        self.holds = holds
        self.end = end
        self.handovers = list(handovers)


class Run:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.placements = []
        self.frames = []
        self.resets = []
        self.holds = []
        self.handovers = []
        self.twins = []
        self.notes = []
        self.checks = []

    # ----------------------------------------------------------------------
    # Traffic
    # ----------------------------------------------------------------------

    def burst(self, port, start, burst, rate=FULL_RATE, label=""):
        placement = Placement(port, int(start), burst, rate, label)
        self.placements.append(placement)
        return placement

    def last_on(self, port):
        placements = [placement for placement in self.placements if placement.port == port]
        return max(placements, key=lambda placement: placement.last_cycle) if placements else None

    def idle_cycle(self, port, length_bound=None, idle_cycles=4096):
        """First cycle at which the port is certainly idle after its last burst.

        The analysis bound takes the length of the last burst's packet unless
        a larger one is given, for misaligned candidates that decode longer.
        """
        previous = self.last_on(port)
        if previous is None:
            return 0
        closing = previous.last_cycle
        if not previous.burst.last_flag:
            closing += idle_cycles
        length = previous.burst.spec.length
        if length_bound is not None:
            length = max(length, length_bound)
        return closing + ANALYSIS_FIXED + ANALYSIS_BYTE * length + 2 * MARGIN

    def accept_start(self, port, burst, rate=FULL_RATE, length_bound=None, extra=0, idle_cycles=4096):
        """Earliest start at which the burst's sync certainly finds the port idle."""
        previous = self.last_on(port)
        if previous is None:
            return 1000 + extra
        ready = self.idle_cycle(port, length_bound, idle_cycles)
        lead = cycles_for(burst.preamble_end, rate)
        return max(ready - lead + 2 * MARGIN, previous.last_cycle + 200) + extra

    def after(self, port, gap):
        previous = self.last_on(port)
        return previous.last_cycle + gap

    # ----------------------------------------------------------------------
    # Ring, resets and host
    # ----------------------------------------------------------------------

    def write(self, cycle, address, data):
        self.frames.append((int(cycle), "w", address, data))

    def read(self, cycle, address):
        self.frames.append((int(cycle), "r", address, 0))

    def configure(self, cycle, port, enable=1, whiten=1, channel=37, access_address=None, crc_init=None,
                  sync_threshold=None, freq_shift=None, demap_scale=None, idle_cycles=None):
        base = registers.PORT_STRIDE * port
        self.write(cycle, base + registers.OFFSET_CTRL, registers.control_value(enable, whiten, channel))
        fields = ((registers.OFFSET_ADDRESS, access_address),
                  (registers.OFFSET_CRC_INIT, crc_init),
                  (registers.OFFSET_THRESHOLD, sync_threshold),
                  (registers.OFFSET_SHIFT, freq_shift),
                  (registers.OFFSET_SCALE, demap_scale),
                  (registers.OFFSET_IDLE, idle_cycles))
        for offset, value in fields:
            if value is not None:
                self.write(cycle, base + offset, value)

    @staticmethod
    def settle(writes):
        """Core cycles until a batch of ring writes has certainly landed."""
        return 40 * writes + 200

    def reset(self, domain, first, last):
        self.resets.append((domain, int(first), int(last)))

    def hold(self, port, activate, end):
        self.holds.append((port, int(activate), int(end)))

    def handover(self, placement, earliest, latest):
        """The burst's record is handed over earliest to latest core cycles after its last sample.

        For a packet whose analysis time is known from the RTL, so that an
        event can be placed a few cycles from its hand-over. The burst must
        close on its last flag and find a slot free. A host reset can still
        delay the hand-over.
        """
        self.handovers.append((placement.port, placement.last_cycle, int(earliest), int(latest)))

    def twin(self, first, last=None):
        """Both ports get the same samples and host actions from first to last (the end if None)."""
        self.twins.append((int(first), last))

    def note(self, text):
        self.notes.append(text)

    def check(self, description, function):
        """A property of the model's result that the run is built to show."""
        self.checks.append((description, function))

    # ----------------------------------------------------------------------
    # Stimulus
    # ----------------------------------------------------------------------

    def samples(self, port):
        placements = sorted((placement for placement in self.placements if placement.port == port),
                            key=lambda placement: placement.first_cycle)
        cycles = []
        values_i = []
        values_q = []
        flags = []
        for placement in placements:
            last = np.zeros(len(placement.burst), dtype=np.int64)
            if placement.burst.last_flag:
                last[-1] = 1
            cycles.append(placement.cycles)
            values_i.append(placement.burst.sample_i)
            values_q.append(placement.burst.sample_q)
            flags.append(last)
        if not cycles:
            empty = np.zeros(0, dtype=np.int64)
            return {"cycle": empty, "i": empty, "q": empty, "last": empty}
        merged = {"cycle": np.concatenate(cycles), "i": np.concatenate(values_i),
                  "q": np.concatenate(values_q), "last": np.concatenate(flags)}
        if np.any(np.diff(merged["cycle"]) <= 0):
            raise ValueError("run %s: bursts overlap on port %d" % (self.name, port))
        return merged

    def stimulus(self, end):
        return Stimulus([self.samples(0), self.samples(1)], list(self.frames), list(self.resets),
                        list(self.holds), int(end), self.handovers)

    def last_event(self):
        cycles = [placement.last_cycle for placement in self.placements]
        cycles += [frame[0] for frame in self.frames]
        cycles += [reset[2] for reset in self.resets]
        cycles += [hold[2] for hold in self.holds]
        cycles += [twin[1] for twin in self.twins if twin[1] is not None]
        return max(cycles + [0])
