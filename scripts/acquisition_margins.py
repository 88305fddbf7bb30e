#!/usr/bin/env python3
# ==========================================================================
# acquisition_margins.py
# Sync threshold margins of the preamble acquisition
# ==========================================================================

import argparse
import collections
import copy
import hashlib
import math
import multiprocessing
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

THRESHOLDS   = (520, 530, 540, 550, 560, 570, 580, 590)
DEVIATIONS   = (0.9, 1.0, 1.1)
OFFSETS_KHZ  = (0, 60, 100, 120, 130, 135, 140, 145, 150)
HISTORIES    = ("quiet", "noisy")
WORST        = (0.9, 150)
BEFORE_THRESHOLDS = (590, 570)
OFFSET_LIMIT = 150.0e3
DRIFT_LIMIT  = 50.0e3
CLOCK_PPM    = 50.0
RECEIVER_NOISE = 30.0
LEADING      = (60, 800)
TRAILING     = (3, 8)
AMPLITUDE    = (1400.0, 2000.0)
LENGTHS      = 8
POSITIONS    = 16
WINDOW_LAST  = 12
CANDIDATES   = 4
REPEATS      = 10
NOISE_LEVELS = (30.0, 300.0)
NOISE_CHUNK  = 1 << 17
CHUNK        = 40
BURST_CYCLE  = 1000
RUN_TAIL     = 20000

# history cleared inside the next preamble
CLEARED_SPANS      = ((65, 128), (129, 192))
CLEARED_THRESHOLDS = (540, 590)
CLOSING_LEADING    = 200
CLOSING_TRAILING   = 4
CLOSING_GAP        = 40

# port armed over a coded body
BODY_LENGTH  = 255
BODY_CORNERS = (("quiet", None, None), ("quiet", 1.0, 0))

Outcome = collections.namedtuple("Outcome", "repeat residual address lost_present lost_window peak_offset "
                                            "phase_error analyzer_lost before_lost unretimed_lost")

model = {}


def load_model(root):
    digest = model_digest(root)
    sys.path.insert(0, root)
    from model import analyzer, decoder, frontend, packet, registers, stimulus
    model.update(analyzer=analyzer, decoder=decoder, frontend=frontend, packet=packet,
                 registers=registers, stimulus=stimulus)

    # reset configuration with the port enabled
    values = registers.reset_values()
    values[registers.OFFSET_CTRL] |= 1
    reference = analyzer.Analyzer()
    model.update(config=registers.PortConfig(values), depth=reference.depth, tie_rule=reference.tie_rule,
                 reset_threshold=values[registers.OFFSET_THRESHOLD], digest=digest)


def model_digest(root):
    digest = hashlib.sha1()
    folder = os.path.join(root, "model")
    for name in sorted(os.listdir(folder)):
        if name.endswith(".py"):
            with open(os.path.join(folder, name), "rb") as source:
                digest.update(name.encode() + source.read())
    return digest.hexdigest()[:12]


# --------------------------------------------------------------------------
# Test conditions
# --------------------------------------------------------------------------

def corners():
    """Fixed corners of index and offset, then draws over the whole tolerance range."""
    table = []
    for history in HISTORIES:
        for deviation in DEVIATIONS:
            for offset in OFFSETS_KHZ:
                table.append((history, deviation, offset))
        table.append((history, None, None))
    return table


def draw_packet(corner, seed, index, length=None, coding_s2=None, trailing=None):
    history, deviation, offset_khz = corner
    generator = np.random.default_rng([seed, index])
    packet = model["packet"]

    drawn_s2 = bool(generator.integers(0, 2))
    drawn_length = int(generator.integers(0, LENGTHS))
    coding_s2 = drawn_s2 if coding_s2 is None else coding_s2
    length = drawn_length if length is None else length
    payload = bytes(generator.integers(0, 256, length).tolist())
    header = int(generator.integers(0, 256))
    spec = packet.PacketSpec(payload, header=header, coding_s2=coding_s2)

    if deviation is None:
        deviation = float(generator.uniform(0.9, 1.1))
        offset = float(generator.uniform(-OFFSET_LIMIT, OFFSET_LIMIT))
    else:
        offset = (1.0 if generator.integers(0, 2) else -1.0) * offset_khz * 1e3

    # drift keeps the carrier within the offset limit up to TERM2
    drift = float(generator.uniform(-DRIFT_LIMIT, DRIFT_LIMIT))
    drift = float(np.clip(offset + drift, -OFFSET_LIMIT, OFFSET_LIMIT)) - offset

    impairments = packet.Impairments(amplitude=float(generator.uniform(*AMPLITUDE)), frequency_offset=offset,
                                     drift=drift, deviation=deviation,
                                     clock_ppm=float(generator.uniform(-CLOCK_PPM, CLOCK_PPM)),
                                     phase=float(generator.uniform(0.0, 2.0 * math.pi)),
                                     timing=float(generator.uniform(0.0, 1.0)))
    noisy = history == "noisy"
    leading = int(generator.integers(LEADING[0], LEADING[1] + 1)) if noisy else 0
    drawn_trailing = int(generator.integers(TRAILING[0], TRAILING[1] + 1))
    trailing = drawn_trailing if trailing is None else trailing
    burst = packet.Burst(spec, impairments, seed=int(generator.integers(0, 1 << 31)), leading=leading,
                         trailing=trailing, filler_noise=RECEIVER_NOISE if noisy else 0.0)
    return burst


def repeat_end(burst, repeat):
    """Sample (fractional) at which preamble repeat r ends."""
    impairments = burst.impairments
    return burst.packet_start + 64.0 * repeat / (1.0 + impairments.clock_ppm * 1e-6) - impairments.timing


def repeat_of(burst, sample):
    """Preamble repeat whose end lies four samples before the given sample."""
    impairments = burst.impairments
    exact = (sample - 4 - burst.packet_start + impairments.timing) * (1.0 + impairments.clock_ppm * 1e-6) / 64.0
    whole = int(round(exact))
    return whole, abs(exact - whole)


# --------------------------------------------------------------------------
# Candidate window by the rule
# --------------------------------------------------------------------------

def peak_window(metrics):
    """Start b of the window and the peak position kpk, over the positions in the burst."""
    best = None
    peak = 0
    start = 0
    for k, value in enumerate(metrics):
        if best is None or value >= best:
            best = value
            peak = k
        start = min(WINDOW_LAST, max(0, peak - 1))
        if k >= start + CANDIDATES - 1:
            break
    return start, peak


# --------------------------------------------------------------------------
# The model's analyzer on one burst
# --------------------------------------------------------------------------

def analyzer_packets(placements, threshold):
    """The analyzer's packets on port 0 for bursts (start, burst, rate), only CTRL.ENABLE and the threshold written.

    Returns None when the model cannot settle the case."""
    stimulus = model["stimulus"]
    run = stimulus.Run("margins", "")
    written = None if threshold == model["reset_threshold"] else threshold
    run.configure(stimulus.FIRST_WRITE, 0, sync_threshold=written)
    for start, burst, rate in placements:
        run.burst(0, start, burst, rate=rate)
    try:
        result = model["analyzer"].Analyzer().run(run.stimulus(run.last_event() + RUN_TAIL))
    except model["analyzer"].AmbiguousCase:
        return None
    return result.packets[0]


def summary(packet):
    """Sync sample, phase, window start, peak position, outcome and trace word of one analyzer packet."""
    metrics = packet.position_metrics
    peak = max(k for k in range(len(metrics)) if metrics[k] == max(metrics))
    reported = packet.reported
    outcome = None if reported is None else reported.outcome
    word = None if reported is None else reported.word
    return packet.n0, packet.phase, packet.base, peak, outcome, word


def found_at(summaries, address):
    """The run gave one packet, and it passes from the trace word of its access address."""
    if summaries is None or len(summaries) != 1:
        return False
    _, _, _, _, outcome, word = summaries[0]
    return outcome == model["decoder"].OUTCOME_PASS and word == address


# --------------------------------------------------------------------------
# Design before the mend, emulated
# --------------------------------------------------------------------------

def address_decodes(front, phase, close, word, traces):
    """The model's decoder passes trace word `word` of a trace timed from n* alone, without a retime."""
    analyzer, decoder = model["analyzer"], model["decoder"]
    config = model["config"]
    if phase not in traces:
        times = analyzer.symbol_times(front.magnitude, phase + analyzer.FIRST_SYMBOL, close)
        traces[phase] = [front.symbol(moment, config.shift) for moment in times]
    trace = traces[phase]
    sample = phase + 64 * word
    offset = sum(front.symbol(sample - 8 * j, config.shift) for j in range(8))
    result = decoder.decode_candidate(trace, len(trace), word, offset, config, model["depth"], model["tie_rule"])
    return result.outcome == decoder.OUTCOME_PASS


# --------------------------------------------------------------------------
# One packet
# --------------------------------------------------------------------------

def phase_error(burst, clean, phase, repeat):
    """n* less the middle of the plateau of M at that repeat with the history cleared at the packet."""
    leading = burst.packet_start
    low = int(round(repeat_end(burst, repeat))) + 4 - 32 - leading
    if low < 0 or low + 64 > len(clean):
        return None
    slot = clean[low:low + 64]
    tops = np.flatnonzero(slot == slot.max())
    return phase - (leading + low + (int(tops[0]) + int(tops[-1])) // 2)


def measure(burst, separate):
    frontend = model["frontend"]
    choose_phase = model["analyzer"].choose_phase
    close = len(burst) - 1
    leading = burst.packet_start
    front = frontend.FrontEnd(burst.sample_i, burst.sample_q)
    counts = front.match_counts(0, 0, front.count)
    stop = min(front.count, leading + 64 * (REPEATS + 2))
    clean = front.match_counts(leading, leading, stop) if leading else counts[:stop]

    # largest M near the end of each repeat, and the noise part at the aligned sample
    slot_peak = np.zeros(REPEATS, dtype=np.int64)
    noise_part = np.full(REPEATS - 1, np.nan)
    for repeat in range(1, REPEATS + 1):
        centre = int(round(repeat_end(burst, repeat))) + 4
        low, high = centre - 32, centre + 32
        slot_peak[repeat - 1] = counts[low:high].max()
        if repeat < REPEATS and leading >= 64 * (REPEATS - repeat):
            aligned = low + int(np.argmax(clean[low - leading:high - leading]))
            noise_part[repeat - 1] = counts[aligned] - clean[aligned - leading]

    # sync, phase and window by the rule
    rule = {}
    traces = {}
    decoded = {}
    for threshold in THRESHOLDS:
        reached = np.flatnonzero(counts >= threshold)
        if len(reached) == 0:
            rule[threshold] = None
            continue
        n0 = int(reached[0])
        phase = choose_phase({n: int(counts[n]) for n in range(n0, min(n0 + 7, close) + 1)})
        repeat, residual = repeat_of(burst, phase)
        address = REPEATS - repeat
        positions = [k for k in range(POSITIONS) if phase + 64 * k <= close]
        in_burst = address >= 0 and phase + 64 * address <= close
        start, peak = peak_window([int(counts[phase + 64 * k]) for k in positions])
        lost_present = not (in_burst and 0 <= address < CANDIDATES)
        lost_window = not (in_burst and start <= address < start + CANDIDATES)
        passes = False
        if not (lost_present and lost_window):
            if (phase, address) not in decoded:
                decoded[phase, address] = address_decodes(front, phase, close, address, traces)
            passes = decoded[phase, address]
        error = phase_error(burst, clean, phase, repeat) if 1 <= repeat <= REPEATS else None
        rule[threshold] = dict(n0=n0, phase=phase, repeat=repeat, residual=residual, address=address,
                               start=start, peak=peak, lost_present=lost_present, lost_window=lost_window,
                               passes=passes, error=error)

    # One analyzer run serves every threshold with the same sync sample,
    # since the threshold enters nothing after the sync.
    groups = {}
    for threshold in THRESHOLDS:
        key = None if rule[threshold] is None else rule[threshold]["n0"]
        groups.setdefault(key, []).append(threshold)
    compare = collections.Counter()
    found = {}
    for key, members in groups.items():
        chosen = model["reset_threshold"] if model["reset_threshold"] in members else members[0]
        packets = analyzer_packets([(BURST_CYCLE, burst, model["stimulus"].FULL_RATE)], chosen)
        compare["runs"] += 1
        if packets is None:
            compare["ambiguous"] += 1
            summaries = None
        else:
            summaries = [summary(packet) for packet in packets]
            expected = rule[chosen]
            if expected is None:
                compare["syncs differ"] += len(summaries) != 0
            elif len(summaries) != 1:
                compare["syncs differ"] += 1
            else:
                n0, phase, base, peak, _, _ = summaries[0]
                compare["sync sample differs"] += n0 != expected["n0"]
                compare["phase differs"] += phase != expected["phase"]
                compare["b differs"] += base != expected["start"]
                compare["kpk differs"] += peak != expected["peak"]
        for threshold in members:
            found[threshold] = rule[threshold] is not None and found_at(summaries, rule[threshold]["address"])
            if threshold != chosen and separate:
                alone = analyzer_packets([(BURST_CYCLE, burst, model["stimulus"].FULL_RATE)], threshold)
                compare["separate runs"] += 1
                compare["separate differs"] += (None if alone is None else [summary(p) for p in alone]) != summaries

    outcomes = []
    for threshold in THRESHOLDS:
        taken = rule[threshold]
        if taken is None:
            outcomes.append(Outcome(None, 0.0, None, True, True, None, None, True, True, True))
            continue
        outcomes.append(Outcome(taken["repeat"], taken["residual"], taken["address"], taken["lost_present"],
                                taken["lost_window"], taken["peak"] - taken["address"], taken["error"],
                                not found[threshold], taken["lost_present"] or not taken["passes"],
                                taken["lost_window"] or not taken["passes"]))
    return slot_peak, noise_part, outcomes, compare


def run_chunk(task):
    corner_index, corner, seed, first, count, separate = task
    rows = []
    for index in range(first, first + count):
        burst = draw_packet(corner, seed * 1000 + corner_index, index)
        rows.append((corner_index, burst.spec.coding_s2) + measure(burst, index < separate))
    return rows


# --------------------------------------------------------------------------
# History cleared inside the preamble
# --------------------------------------------------------------------------

def cleared_trial(task):
    """Burst A closes on sample c of packet B; B's remaining samples follow after the close."""
    span_index, seed, index = task
    packet, stimulus = model["packet"], model["stimulus"]
    generator = np.random.default_rng([seed, 29, span_index, index])
    low, high = CLEARED_SPANS[span_index]
    taken = int(generator.integers(low, high + 1))

    closing = packet.Burst(packet.PacketSpec(b""), packet.Impairments(amplitude=float(generator.uniform(*AMPLITUDE))),
                           seed=int(generator.integers(0, 1 << 31)), leading=CLOSING_LEADING,
                           trailing=CLOSING_TRAILING, filler_noise=RECEIVER_NOISE)
    target = draw_packet(("quiet", None, None), seed * 1000 + 900 + span_index, index, trailing=TRAILING[1])
    closing.sample_i = np.concatenate((closing.sample_i, target.sample_i[:taken]))
    closing.sample_q = np.concatenate((closing.sample_q, target.sample_q[:taken]))
    rest = copy.copy(target)
    rest.sample_i = target.sample_i[taken:]
    rest.sample_q = target.sample_q[taken:]
    rest.packet_start = target.packet_start - taken

    # The model cannot tell whether a sample within 32 cycles of a close
    # still enters the cleared history, so B's next sample comes 40 cycles
    # after A's last. The history takes valid samples only, so M is the same.
    rate = stimulus.CAPTURE_RATE
    first = stimulus.Placement(0, BURST_CYCLE, closing, rate, "")
    second_start = first.last_cycle + CLOSING_GAP
    front = model["frontend"].FrontEnd(np.concatenate((closing.sample_i, rest.sample_i)),
                                       np.concatenate((closing.sample_q, rest.sample_q)))
    results = []
    for threshold in CLEARED_THRESHOLDS:
        packets = analyzer_packets([(BURST_CYCLE, closing, rate), (second_start, rest, rate)], threshold)
        if packets is None:
            results.append(("ambiguous",))
            continue
        closing_found = [p for p in packets if p.sync_cycle <= first.last_cycle]
        later = [p for p in packets if p.sync_cycle > first.last_cycle]
        if len(closing_found) != 1:
            results.append(("A not single",))
            continue
        if not later:
            results.append(("no sync",))
            continue
        if len(later) > 1:
            results.append(("several syncs",))
            continue
        found = later[0]
        phase = found.phase - len(closing)
        repeat, _ = repeat_of(rest, phase)
        address = REPEATS - repeat
        n0, _, base, peak, outcome, word = summary(found)
        if address < 0:
            results.append(("after the address",))
            continue
        inside = base <= address < base + len(found.position_metrics[base:base + CANDIDATES])
        passed = outcome == model["decoder"].OUTCOME_PASS and word == address
        before = address < CANDIDATES and address_decodes(front, found.phase, found.close_index, address, {})
        results.append(("synced", address, base, peak, inside, address < CANDIDATES, passed, repeat, before))
    return span_index, taken, results


# --------------------------------------------------------------------------
# Port armed over a coded body
# --------------------------------------------------------------------------

def body_trial(task):
    corner_index, seed, index = task
    burst = draw_packet(BODY_CORNERS[corner_index], seed * 1000 + 800 + corner_index, index, length=BODY_LENGTH,
                        coding_s2=False)
    front = model["frontend"].FrontEnd(burst.sample_i, burst.sample_q)
    start = burst.preamble_end + 64
    counts = front.match_counts(start, start, front.count)
    return corner_index, int(counts.max())


# --------------------------------------------------------------------------
# Noise alone
# --------------------------------------------------------------------------

def noise_chunk(task):
    level, seed, index = task
    generator = np.random.default_rng([seed, int(level), index])
    history = model["frontend"].HISTORY_SAMPLES
    sample_i, sample_q = model["packet"].filler(NOISE_CHUNK + history - 1, "noise", level, generator)
    front = model["frontend"].FrontEnd(sample_i, sample_q)
    counts = front.match_counts(0, history - 1, front.count)
    levels = np.arange(320, 641)
    above = np.searchsorted(np.sort(counts), levels, side="left")
    return level, len(counts), int(counts.max()), float(counts.sum()), float((counts.astype(np.float64) ** 2).sum()), \
        len(counts) - above


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def quantile(values, fraction):
    return int(np.floor(np.quantile(values, fraction, method="lower"))) if len(values) else -1


def report(table, rows, noise, cleared, bodies, arguments, elapsed):
    lines = []
    say = lines.append
    reset = model["reset_threshold"]
    say("Acquisition margins of the preamble sync (model in %s, files %s)" % (arguments.model_root, model["digest"]))
    say("command: scripts/acquisition_margins.py %s" % " ".join(sys.argv[1:]))
    say("packets per corner %d, seed %d, workers %d, %.0f s" % (arguments.packets, arguments.seed, arguments.jobs,
                                                               elapsed))
    say("Clean standard packets, S=8 and S=2, L = 0 to 7, %d to %d LSB; offset sign, drift (carrier within "
        "150 kHz), clock within 50 ppm, carrier and sample phase drawn" % AMPLITUDE)
    say("quiet: history cleared at the packet's first sample; noisy: %d to %d samples of 30 LSB noise first"
        % LEADING)
    say("analyzer: the model's Analyzer on the one burst, only CTRL.ENABLE written (SYNC_THRESHOLD %d), "
        "and SYNC_THRESHOLD written for the other thresholds; lost unless it gives one packet that passes "
        "from the trace word of its access address" % reset)
    say("before*: the design before the mend, emulated here: candidates at n* + 64 q, symbol timing from n* "
        "without a retime, lost unless the model's decoder passes the address's trace word on that trace")
    say("unretimed*: the window at the peak of M by the rule on that same trace (the mend without the retime), "
        "emulated the same way")
    say("")

    corner_of = np.array([row[0] for row in rows])
    slot_peak = np.array([row[2] for row in rows])
    noise_part = np.array([row[3] for row in rows])
    outcomes = np.empty((len(rows), len(THRESHOLDS)), dtype=object)
    for number, row in enumerate(rows):
        for column, outcome in enumerate(row[4]):
            outcomes[number, column] = outcome
    noisy = np.array([table[c][0] == "noisy" for c in corner_of])
    worst = np.array([table[c][1] == WORST[0] and table[c][2] == WORST[1] for c in corner_of])

    def lost(mask, column, field):
        return sum(1 for outcome in outcomes[mask, column] if getattr(outcome, field))

    def corner_masks():
        for deviation in DEVIATIONS + (None,):
            for offset in (OFFSETS_KHZ if deviation is not None else (None,)):
                chosen = [c for c, corner in enumerate(table) if corner[1] == deviation and corner[2] == offset]
                yield ("%.3f" % (deviation / 2) if deviation else "any",
                       "%d kHz" % offset if offset is not None else "any", np.isin(corner_of, chosen))

    # M at repeat 10
    say("1. Largest M within 32 samples of the end of repeat 10 + 4 (both histories)")
    say("%-6s %-7s %7s %5s %5s %5s %5s %5s %6s %6s" % ("index", "offset", "packets", "min", "q0.1%", "q1%", "q5%",
                                                    "median", "quiet", "noisy"))
    for index, offset, mask in corner_masks():
        values = slot_peak[mask, REPEATS - 1]
        if not len(values):
            continue
        say("%-6s %-7s %7d %5d %5d %5d %5d %5d %6d %6d" % (
            index, offset, len(values), values.min(), quantile(values, 0.001), quantile(values, 0.01),
            quantile(values, 0.05), quantile(values, 0.5), slot_peak[mask & ~noisy, REPEATS - 1].min(),
            slot_peak[mask & noisy, REPEATS - 1].min()))
    say("")

    # crossing repeat and losses
    keys = ("<=5", "6", "7", "8", "9", "10", ">10", "none")

    def bin_of(repeat):
        if repeat is None:
            return "none"
        return "<=5" if repeat <= 5 else (">10" if repeat > 10 else str(repeat))

    fields = (("present", "lost_present"), ("window", "lost_window"), ("analyzer", "analyzer_lost"),
              ("before*", "before_lost"), ("unretimed*", "unretimed_lost"))
    for title, mask in (("all corners", np.ones(len(rows), dtype=bool)),
                        ("worst corner, index 0.45, 150 kHz", worst)):
        say("2. Sync repeat and lost packets, %s" % title)
        say("   present, window: address position outside n* + 64 q, q = 0..3, or outside b..b+3 by the rule, "
            "or no sync; analyzer, before*, unretimed*: lost after decoding")
        say("%-5s %-5s %7s " % ("T", "hist", "packets") + " ".join("%5s" % key for key in keys)
            + "  " + " ".join("%10s" % name for name, _ in fields))
        for column, threshold in enumerate(THRESHOLDS):
            for history, select in (("quiet", mask & ~noisy), ("noisy", mask & noisy)):
                counted = collections.Counter(bin_of(outcome.repeat) for outcome in outcomes[select, column])
                say("%-5d %-5s %7d " % (threshold, history, select.sum())
                    + " ".join("%5d" % counted.get(key, 0) for key in keys) + "  "
                    + " ".join("%10d" % lost(select, column, field) for _, field in fields))
        say("")

    # losses per corner
    say("3. Packets lost per corner and threshold (quiet + noisy): analyzer / before* / unretimed*")
    say("%-6s %-7s %7s " % ("index", "offset", "packets") + " ".join("%15d" % t for t in THRESHOLDS))
    for index, offset, mask in corner_masks():
        cells = ["%15s" % "/".join("%d" % lost(mask, column, field)
                                   for field in ("analyzer_lost", "before_lost", "unretimed_lost"))
                 for column in range(len(THRESHOLDS))]
        say("%-6s %-7s %7d " % (index, offset, mask.sum()) + " ".join(cells))
    say("")

    say("3b. Packets lost per corner (quiet + noisy): the model with the mend at %d against the design before "
        "the mend (before*) at %s" % (reset, " and ".join("%d" % t for t in BEFORE_THRESHOLDS)))
    say("%-6s %-7s %7s %9s %9s %9s " % ("index", "offset", "packets", "analyzer", "noisy", "window")
        + " ".join("%10s" % ("before*%d" % t) for t in BEFORE_THRESHOLDS))
    reset_column = THRESHOLDS.index(reset)
    for index, offset, mask in corner_masks():
        before = " ".join("%10d" % lost(mask, THRESHOLDS.index(t), "before_lost") for t in BEFORE_THRESHOLDS)
        say("%-6s %-7s %7d %9d %9d %9d %s" % (index, offset, mask.sum(), lost(mask, reset_column, "analyzer_lost"),
                                              lost(mask & noisy, reset_column, "analyzer_lost"),
                                              lost(mask, reset_column, "lost_window"), before))
    say("")

    # noise spread per slot
    say("4. Noise in the history: M(noisy) - M(cleared at the packet) at the aligned sample of repeat r")
    say("%-7s %7s %7s %7s %9s" % ("repeat", "packets", "mean", "std", "std/slot"))
    for repeat in range(1, REPEATS):
        values = noise_part[:, repeat - 1]
        values = values[~np.isnan(values)]
        if len(values) > 1:
            say("%-7d %7d %7.1f %7.1f %9.2f" % (repeat, len(values), values.mean(), values.std(ddof=1),
                                                values.std(ddof=1) / math.sqrt(REPEATS - repeat)))
    say("")

    # peak position margin
    say("5. Peak position kpk - kAA by the rule, noisy packets that synced inside the preamble")
    offsets = (-3, -2, -1, 0, 1, 2)
    for title, mask in (("worst corner", worst & noisy), ("all noisy", noisy)):
        say(title)
        say("%-5s %7s " % ("T", "synced") + " ".join("%6s" % ("%+d" % o if o else "0") for o in offsets)
            + " %6s %6s" % ("other", "r>=7"))
        for column, threshold in enumerate(THRESHOLDS):
            picked = outcomes[mask, column]
            differences = [outcome.peak_offset for outcome in picked
                           if outcome.repeat is not None and 1 <= outcome.repeat <= REPEATS]
            near = [sum(1 for d in differences if d == o) for o in offsets]
            late = sum(1 for outcome in picked if outcome.repeat is not None
                       and REPEATS - CANDIDATES < outcome.repeat <= REPEATS)
            say("%-5d %7d " % (threshold, len(differences)) + " ".join("%6d" % n for n in near)
                + " %6d %6d" % (len(differences) - sum(near), late))
    residuals = [outcome.residual for outcome in outcomes.ravel()]
    say("largest distance of n* - 4 from a repeat end: %.3f repeat" % max(residuals))
    say("")

    # phase error
    say("6. Phase error: n* less the middle of the plateau of M with the history cleared at the packet, "
        "packets that synced inside the preamble")
    errors = tuple(range(-4, 5))
    say("%-5s %-5s %7s " % ("T", "hist", "synced") + " ".join("%6s" % ("%+d" % e if e else "0") for e in errors)
        + " %6s" % "other")
    for column, threshold in enumerate(THRESHOLDS):
        for history, select in (("quiet", ~noisy), ("noisy", noisy)):
            found = [outcome.phase_error for outcome in outcomes[select, column] if outcome.phase_error is not None]
            near = [sum(1 for e in found if e == value) for value in errors]
            say("%-5d %-5s %7d " % (threshold, history, len(found)) + " ".join("%6d" % n for n in near)
                + " %6d" % (len(found) - sum(near)))
    say("")

    # noise alone
    say("7. Receiver noise alone (history full of noise)")
    say("%-6s %9s %6s %6s %6s " % ("noise", "samples", "mean", "std", "max")
        + " ".join("%5d" % t for t in THRESHOLDS))
    for level in NOISE_LEVELS:
        parts = [part for part in noise if part[0] == level]
        if not parts:
            continue
        count = sum(part[1] for part in parts)
        largest = max(part[2] for part in parts)
        mean = sum(part[3] for part in parts) / count
        std = math.sqrt(sum(part[4] for part in parts) / count - mean * mean)
        above = sum(part[5] for part in parts)
        say("%-6s %9d %6.1f %6.2f %6d " % ("%d LSB" % level, count, mean, std, largest)
            + " ".join("%5d" % above[t - 320] for t in THRESHOLDS))
        say("  samples at or above: " + ", ".join("%d: %d (normal fit %.3g)" % (
            level_m, above[level_m - 320], count * 0.5 * math.erfc((level_m - 0.5 - mean) / std / math.sqrt(2)))
            for level_m in (400, 420, 440, 460, 480)))
        say("  threshold above the largest M: " + ", ".join("%d: %d (%.1f std)" % (
            t, t - largest, (t - 0.5 - mean) / std) for t in THRESHOLDS))
    say("")

    # cleared history
    say("8. History cleared inside the preamble: burst A (S=8, L = 0, after %d samples of 30 LSB noise) closes on "
        "sample c of packet B, B's next sample %d cycles later, 8 Msample/s; B drawn as the tolerance box, quiet"
        % (CLOSING_LEADING, CLOSING_GAP))
    say("   synced: B syncs before its access address; after: B syncs after it; outside: address position "
        "outside b..b+3 (analyzer's b); outside q: outside n* + 64 q; passed: the analyzer passes B from its "
        "address's trace word; before*: the design before the mend, emulated as above, would pass it")
    say("%-9s %-5s %6s %6s %6s %6s %8s %9s %6s %7s %6s %s; %s" % ("c", "T", "trials", "synced", "none", "after",
                                                               "outside", "outside q", "passed", "before*",
                                                               "other", "kpk-kAA", "sync repeat"))
    for span_index, (low, high) in enumerate(CLEARED_SPANS):
        mine = [entry for entry in cleared if entry[0] == span_index]
        for column, threshold in enumerate(CLEARED_THRESHOLDS):
            results = [entry[2][column] for entry in mine]
            synced = [result for result in results if result[0] == "synced"]
            kinds = collections.Counter(result[0] for result in results)
            spread = collections.Counter(result[3] - result[1] for result in synced)
            repeats = collections.Counter(result[7] for result in synced)
            say("%-9s %-5d %6d %6d %6d %6d %8d %9d %6d %7d %6d %s; %s" % (
                "%d-%d" % (low, high), threshold, len(results), len(synced), kinds["no sync"],
                kinds["after the address"], sum(1 for result in synced if not result[4]),
                sum(1 for result in synced if not result[5]), sum(1 for result in synced if result[6]),
                sum(1 for result in synced if result[8]),
                len(results) - len(synced) - kinds["no sync"] - kinds["after the address"],
                ",".join("%+d:%d" % item for item in sorted(spread.items())) or "-",
                ",".join("%d:%d" % item for item in sorted(repeats.items())) or "-"))
    say("   other: the model could not settle the case, or A gave no single packet")
    say("")

    # coded body
    say("9. Port armed over a coded body: S=8, L = %d, history cleared one repeat into the access address, "
        "largest M over the rest of the packet" % BODY_LENGTH)
    for corner_index, name in enumerate(("tolerance box", "index 0.50, 0 kHz")):
        values = [value for chosen, value in bodies if chosen == corner_index]
        if not values:
            continue
        say("%s: %d packets, largest M min %d, median %d, max %d; packets reaching " % (
            name, len(values), min(values), int(np.median(values)), max(values))
            + ", ".join("%d: %d" % (t, sum(1 for value in values if value >= t)) for t in THRESHOLDS))
    say("")

    # script against the analyzer
    compare = collections.Counter()
    for row in rows:
        compare.update(row[5])
    say("10. Window by the rule against the model's analyzer: analyzer runs (one per distinct sync sample of a packet)")
    say("runs %d; the model could not settle %d; number of syncs differs %d; sync sample differs %d; phase n* "
        "differs %d; b differs %d; kpk differs %d" % (
            compare["runs"], compare["ambiguous"], compare["syncs differ"], compare["sync sample differs"],
            compare["phase differs"], compare["b differs"], compare["kpk differs"]))
    say("thresholds run on their own as well (first %d packets a corner): %d runs, %d differ from the shared run"
        % (arguments.separate, compare["separate runs"], compare["separate differs"]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sync threshold margins of the preamble acquisition.")
    parser.add_argument("--packets", type=int, default=300, help="packets per corner")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--noise-samples", type=int, default=1 << 21, help="noise-only samples per level")
    parser.add_argument("--separate", type=int, default=5,
                        help="packets a corner whose thresholds the analyzer also runs one by one")
    parser.add_argument("--cleared", type=int, default=1500, help="packets per span of the cleared history")
    parser.add_argument("--bodies", type=int, default=60, help="packets whose coded body the port is armed over")
    parser.add_argument("--model-root", default=ROOT, help="folder holding the model package")
    arguments = parser.parse_args()
    arguments.model_root = os.path.abspath(arguments.model_root)
    load_model(arguments.model_root)

    started = time.time()
    table = corners()
    tasks = []
    for corner_index, corner in enumerate(table):
        for first in range(0, arguments.packets, CHUNK):
            tasks.append((corner_index, corner, arguments.seed, first, min(CHUNK, arguments.packets - first),
                          arguments.separate))
    chunks = max(1, -(-arguments.noise_samples // NOISE_CHUNK))
    noise_tasks = [(level, arguments.seed, index) for level in NOISE_LEVELS for index in range(chunks)]
    cleared_tasks = [(span, arguments.seed, index) for span in range(len(CLEARED_SPANS))
                     for index in range(arguments.cleared)]
    body_tasks = [(corner, arguments.seed, index) for corner in range(len(BODY_CORNERS))
                  for index in range(arguments.bodies)]

    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.jobs) as pool:
        rows = [row for chunk in pool.imap(run_chunk, tasks) for row in chunk]
        noise = pool.map(noise_chunk, noise_tasks)
        cleared = pool.map(cleared_trial, cleared_tasks, chunksize=20)
        bodies = pool.map(body_trial, body_tasks)
    print(report(table, rows, noise, cleared, bodies, arguments, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
