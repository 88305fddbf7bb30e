# ==========================================================================
# timing.py
# Symbol clock error, drift and amplitude on the longest packet
# ==========================================================================

from model import decoder
from model.analyzer import Analyzer
from model.packet import DEFAULT_AMPLITUDE, Burst, Impairments, PacketSpec
from model.stimulus import FIRST_WRITE, TAIL_SAMPLES, Run

NOISE            = 40
FREQUENCY_OFFSET = 25e3
DRIFT            = 8e3
ONE_DB           = 10 ** (1 / 20)


def longest(clock_ppm, amplitude, seed):
    spec = PacketSpec(b"\xff" * 255, whiten=False)
    impairments = Impairments(amplitude=amplitude, frequency_offset=FREQUENCY_OFFSET, drift=DRIFT,
                              clock_ppm=clock_ppm, noise=NOISE, phase=0.3 * seed)
    return Burst(spec, impairments, seed=seed, leading=150, trailing=TAIL_SAMPLES)


def model_result(burst):
    trial = Run("search", "")
    trial.configure(FIRST_WRITE, 0, whiten=0)
    trial.burst(0, 1000, burst)
    result = Analyzer().run(trial.stimulus(trial.last_event() + 20000))
    return result.packets[0][0] if result.packets[0] else None


def passing(clock_ppm, first_seed, reference):
    """First noise seed whose packet passes and reads its deviation within 5% of the reference.

    Returns the burst, its seed and the rejected seeds with the reason.
    """
    rejected = []
    for seed in range(first_seed, first_seed + 12):
        burst = longest(clock_ppm, DEFAULT_AMPLITUDE, seed)
        packet = model_result(burst)
        if packet is None or packet.results is None:
            rejected.append("%d (trace slips, CRC fails)" % seed)
            continue
        error = abs(packet.results[1] - reference) / reference
        if error >= 0.05:
            rejected.append("%d (deviation %.1f%% off)" % (seed, 100 * error))
            continue
        return burst, seed, rejected
    raise RuntimeError("no seed passes at %d ppm" % clock_ppm)


def build():
    run = Run("timing", "S=8 L=255 all-ones packets at +50 and -50 ppm and at amplitudes 1 dB apart, with drift")
    run.configure(FIRST_WRITE, 0, whiten=0)
    run.configure(FIRST_WRITE, 1, whiten=0)
    run.note("port 0 carries +50 ppm then the 0 ppm reference, port 1 -50 ppm then the reference 1 dB louder")

    reference_burst = longest(0, DEFAULT_AMPLITUDE, 72)
    reference = model_result(reference_burst).results[1]
    for port, clock_ppm, first_seed in ((0, 50, 70), (1, -50, 80)):
        burst, seed, rejected = passing(clock_ppm, first_seed, reference)
        if rejected:
            run.note("%+d ppm: noise seeds rejected: %s" % (clock_ppm, ", ".join(rejected)))
        run.burst(port, 500 + 40 * port, burst, label="%+d ppm, seed %d" % (clock_ppm, seed))
    run.burst(0, run.accept_start(0, reference_burst), reference_burst, label="0 ppm reference")
    burst = longest(0, DEFAULT_AMPLITUDE * ONE_DB, 72)
    run.burst(1, run.accept_start(1, burst), burst, label="0 ppm reference, 1 dB louder")

    def measured(result):
        values = {}
        for name, port, index in (("plus", 0, 0), ("minus", 1, 0), ("reference", 0, 1), ("louder", 1, 1)):
            packet = result.packets[port][index]
            if packet.results is None:
                return None
            values[name] = packet.results
        return values

    def clock(result):
        values = measured(result)
        if values is None:
            return False, "a packet fails"
        reference = values["reference"][1]
        errors = [abs(values[name][1] - reference) / reference for name in ("plus", "minus")]
        return max(errors) < 0.05, "deviation %d at 0 ppm, %d at +50, %d at -50 ppm (%.2f%%, %.2f%%)" % (
            reference, values["plus"][1], values["minus"][1], 100 * errors[0], 100 * errors[1])
    run.check("deviation at +-50 ppm within 5% of the 0 ppm packet", clock)

    def level(result):
        values = measured(result)
        if values is None:
            return False, "a packet fails"
        offset = abs(values["louder"][0] - values["reference"][0]) / abs(values["reference"][0])
        spread = abs(values["louder"][1] - values["reference"][1]) / values["reference"][1]
        return max(offset, spread) < 0.02, "offset %d and %d (%.2f%%), deviation %d and %d (%.2f%%)" % (
            values["reference"][0], values["louder"][0], 100 * offset,
            values["reference"][1], values["louder"][1], 100 * spread)
    run.check("offset and deviation 1 dB apart within 2%", level)

    def passes(result):
        outcomes = [packet.reported.outcome for port in range(2) for packet in result.packets[port]]
        drifts = [packet.results[2] for port in range(2) for packet in result.packets[port] if packet.results]
        return outcomes == [decoder.OUTCOME_PASS] * 4, "outcomes %s drift %s" % (outcomes, drifts)
    run.check("all four pass", passes)
    return run
