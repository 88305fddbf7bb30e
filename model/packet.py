# ==========================================================================
# packet.py
# LE Coded PHY packet generator with transmitter impairments
# ==========================================================================

import math

import numpy as np

from model import coding

SAMPLE_RATE     = 8.0e6
SYMBOL_RATE     = 1.0e6
DEVIATION_HZ    = 250.0e3
GAUSSIAN_BT     = 0.5
PULSE_SPAN      = 4
PULSE_STEPS     = 1024
FULL_SCALE      = 2047
DEFAULT_AMPLITUDE = 1600


def _pulse_table():
    alpha = math.pi * GAUSSIAN_BT * math.sqrt(2.0 / math.log(2.0))
    grid = np.arange(-PULSE_SPAN * PULSE_STEPS, PULSE_SPAN * PULSE_STEPS + 1) / PULSE_STEPS
    values = np.array([0.5 * (math.erf(alpha * (x + 0.5)) - math.erf(alpha * (x - 0.5))) for x in grid])
    return grid, values


PULSE_GRID, PULSE_VALUES = _pulse_table()


class PacketSpec:
    """What the transmitter sends, from the preamble to TERM2."""

    def __init__(self, payload=b"", header=0x02, coding_s2=False, access_address=0x8E89BED6,
                 crc_init=0x555555, whiten=True, channel=37, coding_indicator=None,
                 crc_flip=0, delay_bits=0, length=None, unmodulated=None):
        self.payload = bytes(payload)
        self.length = len(self.payload) if length is None else length
        self.header = header
        self.coding_s2 = coding_s2
        self.access_address = access_address
        self.crc_init = crc_init
        self.whiten = whiten
        self.channel = channel
        self.coding_indicator = coding_indicator
        self.crc_flip = crc_flip
        self.delay_bits = delay_bits
        self.unmodulated = unmodulated

    @property
    def pdu(self):
        return bytes([self.header & 0xFF, self.length & 0xFF]) + self.payload

    def symbols(self):
        symbols = coding.packet_symbols(self.access_address, self.coding_s2, self.pdu, self.crc_init,
                                        self.whiten, self.channel, self.coding_indicator, self.crc_flip,
                                        self.delay_bits)
        if self.unmodulated is None:
            return symbols

        # The information bits (first, count) of block 2 go out as the bare
        # carrier: symbol value 0.5 has no deviation, so every symbol
        # frequency there is zero and each decoder sum of a state ties.
        first, count = self.unmodulated
        block2 = (len(coding.PREAMBLE_PATTERN) * coding.PREAMBLE_REPEATS
                  + 8 * self.delay_bits + coding.BLOCK1_SYMBOLS)
        per_bit = 2 if self.coding_s2 else 8
        start = block2 + per_bit * first
        stop = block2 + per_bit * (first + count)
        if stop > len(symbols):
            raise ValueError("the unmodulated bits run past TERM2")
        return symbols[:start] + [0.5] * (stop - start) + symbols[stop:]


class Impairments:
    def __init__(self, amplitude=DEFAULT_AMPLITUDE, frequency_offset=0.0, drift=0.0, deviation=1.0,
                 clock_ppm=0.0, noise=0.0, phase=0.0, timing=0.0, interference=0.0, interference_start=0):
        self.amplitude = amplitude
        self.frequency_offset = frequency_offset
        self.drift = drift
        self.deviation = deviation
        self.clock_ppm = clock_ppm
        self.noise = noise
        self.phase = phase
        self.timing = timing
        self.interference = interference
        self.interference_start = interference_start


def frequency_track(symbols, impairments):
    """Instantaneous frequency in Hz at every sample of the packet."""
    levels = 2.0 * np.asarray(symbols, dtype=np.float64) - 1.0
    symbol_period = 1.0 / (SYMBOL_RATE * (1.0 + impairments.clock_ppm * 1e-6))
    duration = len(symbols) * symbol_period
    count = int(math.floor(duration * SAMPLE_RATE))
    times = (np.arange(count) + impairments.timing) / SAMPLE_RATE
    position = times / symbol_period
    nearest = np.floor(position).astype(np.int64)
    shaped = np.zeros(count)
    for step in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + step
        valid = (index >= 0) & (index < len(symbols))
        distance = position - (index + 0.5)
        contribution = np.interp(distance, PULSE_GRID, PULSE_VALUES)
        shaped += np.where(valid, levels[np.clip(index, 0, len(symbols) - 1)] * contribution, 0.0)
    frequency = DEVIATION_HZ * impairments.deviation * shaped
    frequency += impairments.frequency_offset + impairments.drift * times / max(duration, 1e-12)
    return frequency


def modulate(symbols, impairments, generator):
    frequency = frequency_track(symbols, impairments)
    phase = impairments.phase + 2.0 * math.pi * np.cumsum(frequency) / SAMPLE_RATE
    amplitude = impairments.amplitude
    in_phase = amplitude * np.cos(phase)
    quadrature = amplitude * np.sin(phase)
    if impairments.noise > 0:
        in_phase = in_phase + generator.normal(0.0, impairments.noise, len(phase))
        quadrature = quadrature + generator.normal(0.0, impairments.noise, len(phase))

    # interference from a given symbol on, which leaves the preamble to sync on
    first = min(len(phase), int(impairments.interference_start * SAMPLE_RATE / SYMBOL_RATE))
    if impairments.interference > 0 and first < len(phase):
        in_phase[first:] += generator.normal(0.0, impairments.interference, len(phase) - first)
        quadrature[first:] += generator.normal(0.0, impairments.interference, len(phase) - first)
    return quantize(in_phase), quantize(quadrature)


def quantize(values):
    return np.clip(np.rint(values), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def filler(count, kind, noise, generator):
    """Samples without a packet: silence, or noise of the given deviation."""
    if count <= 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    if kind == "silence" or noise <= 0:
        return np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)
    return (quantize(generator.normal(0.0, noise, count)),
            quantize(generator.normal(0.0, noise, count)))


class Burst:
    """Samples of one burst: leading filler, packet, trailing filler."""

    def __init__(self, spec, impairments=None, seed=1, leading=200, trailing=0, filler_kind="noise",
                 filler_noise=None, truncate=None, last_flag=True):
        self.spec = spec
        self.impairments = impairments or Impairments()
        generator = np.random.default_rng(seed)
        noise = self.impairments.noise if filler_noise is None else filler_noise
        lead_i, lead_q = filler(leading, filler_kind, noise, generator)
        packet_i, packet_q = modulate(spec.symbols(), self.impairments, generator)
        trail_i, trail_q = filler(trailing, filler_kind, noise, generator)
        self.packet_start = leading
        self.packet_samples = len(packet_i)
        self.sample_i = np.concatenate((lead_i, packet_i, trail_i))
        self.sample_q = np.concatenate((lead_q, packet_q, trail_q))
        if truncate is not None:
            self.sample_i = self.sample_i[:truncate]
            self.sample_q = self.sample_q[:truncate]
        self.last_flag = last_flag

    def __len__(self):
        return len(self.sample_i)

    @property
    def preamble_end(self):
        """Sample index at which the ten preamble repeats are complete."""
        return self.packet_start + 8 * len(coding.PREAMBLE_PATTERN) * coding.PREAMBLE_REPEATS
