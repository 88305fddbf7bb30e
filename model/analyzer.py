# ==========================================================================
# analyzer.py
# Transaction-level model of the two-port analyzer
# ==========================================================================

import math

import numpy as np

from model import decoder
from model import registers
from model.frontend import FrontEnd, REPEAT_SAMPLES, SYMBOL_SAMPLES

CORE_PERIOD_NS  = 8.51
RING_PERIOD     = 40.0 / CORE_PERIOD_NS
RENEW_CYCLES    = int(math.ceil(14 * RING_PERIOD)) + 10
FRAME_CYCLES    = 7 * RING_PERIOD
TRACE_SYMBOLS   = 24576
POWER_SAMPLES   = 256
CANDIDATES      = 4
POSITIONS       = 16
LAST_BASE       = POSITIONS - CANDIDATES
FIRST_SYMBOL    = 4
RETIME_REACH    = 3
SHORTENING_MAX  = 6

# margins of the certainty rules, in core cycles
CLEAR_ZONE      = 32
MARGIN          = 100
IDLE_MARGIN     = 64
ANALYSIS_FIXED  = 1000 + 2000
ANALYSIS_BYTE   = 24
HOST_RECORD     = 400
HOST_BOUND      = 4 * HOST_RECORD
STROBE_DELAY    = 11
TIE_COUNT_LIMIT = 255

# After a host reset port rises, the host side leaves reset within two host
# edges (20 ns) and the core's side within three more core edges, after which
# a waiting hand-over takes one edge.
HOST_EXIT       = 7

# The core sees a host reset at the third core edge after it begins, or the
# fourth when its synchronizer resolves late, and sends a hand-over again when
# it sees the reset within ten edges of the toggle. A reset that begins up to
# six cycles after the toggle therefore gets the record again, one that begins
# eight or more cycles after it loses the record.
RESEND_LEAD     = 6
LOSS_LEAD       = 8

CLOSE_LAST = 0
CLOSE_FULL = 1
CLOSE_IDLE = 2


class AmbiguousCase(Exception):
    pass


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def divide(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def word(value):
    return value & 0xFFFFFFFF


def measurements(total, deviation, slope, denominator, count, power, shift):
    offset = saturate32(divide(total << (shift + 12), count * power))
    spread = saturate32(divide(deviation << (shift + 12), count * power))
    inner = divide(slope << 27, denominator)
    drift = saturate32(divide(inner << (shift + 2), power))
    return offset, spread, drift, inner


# --------------------------------------------------------------------------
# Phase, symbol timing and ranking
# --------------------------------------------------------------------------

def choose_phase(counts):
    """Phase sample n* from the match counts of samples n0 to n0 + 7 (or the close)."""
    peak = max(counts.values())
    tops = sorted(n for n, value in counts.items() if value == peak)
    return (tops[0] + tops[-1]) // 2


def symbol_times(distance, first, close, limit=TRACE_SYMBOLS, retimes=()):
    """Samples t(k) of the stored symbols, up to the close or the full store.

    distance(n) is |m[n] - c| in any fixed scale. Each retime (x, n*_k, k)
    is a new peak at position k decided at sample x."""
    times = []
    moment = first
    accumulator = 0
    shortening = 0
    pending = sorted(retimes)
    while True:
        # new phase for the first symbol after x - 4
        if pending and moment > pending[0][0] - 4:
            decision, phase, position = pending.pop(0)
            offset = max(-RETIME_REACH, min(RETIME_REACH, len(times) - position * REPEAT_SAMPLES // SYMBOL_SAMPLES))
            target = phase + FIRST_SYMBOL + SYMBOL_SAMPLES * offset
            shortening = 0
            if target < decision - 3:
                moment = decision - 3
                shortening = min(SHORTENING_MAX, decision - 3 - target)
            elif target > decision + 11:
                moment = decision + 11
            else:
                moment = target
            accumulator = 0
        if moment > close:
            break
        times.append(moment)
        if len(times) == limit or moment + 1 > close:
            break

        error = distance(moment + 1) - distance(moment - 1)
        accumulator += (error > 0) - (error < 0)
        if accumulator >= 32:
            step = 9
            accumulator = 0
        elif accumulator <= -32:
            step = 7
            accumulator = 0
        else:
            step = 8
        moment += step - shortening
        shortening = 0
    return times


def retime_points(metrics, window_counts, phase, close, flagged=True):
    """Retimes (x, n*_k, k) of the new peaks among the positions taken.

    window_counts(k) gives M over samples n* + 64 k - 8 to n* + 64 k + 7."""
    # A last flag on x closes the burst in the cycle of the decision and
    # stops the retime. An idle close comes cycles after its last sample.
    last_decision = close - 1 if flagged else close
    points = []
    for position in range(1, len(metrics)):
        decision = phase + REPEAT_SAMPLES * position + 7
        if metrics[position] < max(metrics[:position]) or decision > last_decision:
            continue
        points.append((decision, choose_phase(window_counts(position)), position))
    return points


def candidate_window(metric_at, count):
    """Start b of the candidate window and M_k of each position taken, from the first count positions."""
    metrics = []
    peak = 0
    base = 0
    for k in range(min(count, POSITIONS)):
        metrics.append(metric_at(k))
        if metrics[k] >= metrics[peak]:
            peak = k
        base = min(LAST_BASE, max(0, peak - 1))
        if k == base + CANDIDATES - 1:
            break
    return base, metrics


def rank(candidates):
    return sorted(candidates, key=lambda candidate: (-candidate["metric"], candidate["q"]))


# --------------------------------------------------------------------------
# Packets and drops of one port
# --------------------------------------------------------------------------

class Packet:
    def __init__(self, port, n0, sync_cycle, config):
        self.port = port
        self.n0 = n0
        self.sync_cycle = sync_cycle
        self.config = config
        self.killed = False
        self.lost = False


class Drop:
    def __init__(self, port, n0, sync_cycle):
        self.port = port
        self.n0 = n0
        self.sync_cycle = sync_cycle


class Change:
    """A new configuration of one port, seen by the ring between two times."""

    def __init__(self, earliest, latest, values, origin):
        self.earliest = earliest
        self.latest = latest
        self.values = values
        self.origin = origin


# --------------------------------------------------------------------------
# One port
# --------------------------------------------------------------------------

class PortModel:
    def __init__(self, analyzer, port, samples, changes, segments, host_resets, holds):
        self.analyzer = analyzer
        self.port = port
        self.cycles = np.asarray(samples["cycle"], dtype=np.int64)
        self.sample_i = np.asarray(samples["i"], dtype=np.int64)
        self.sample_q = np.asarray(samples["q"], dtype=np.int64)
        self.last = np.asarray(samples["last"], dtype=np.int64)
        self.changes = sorted(changes, key=lambda change: change.earliest)
        self.segments = segments
        self.host_resets = host_resets
        self.holds = holds
        self.packets = []
        self.drops = []

    def fail(self, message):
        raise AmbiguousCase("port %d: %s" % (self.port, message))

    # ----------------------------------------------------------------------
    # Stretch between core resets
    # ----------------------------------------------------------------------

    def run(self):
        for start, stop, reset_end in self.segments:
            chosen = (self.cycles >= start) & (self.cycles < stop)
            self.run_segment(np.nonzero(chosen)[0], start, stop, reset_end)

    def run_segment(self, index, start, stop, reset_end):
        self.segment_stop = stop
        self.segment_cycles = self.cycles[index]
        self.segment_last = self.last[index]
        self.front = FrontEnd(self.sample_i[index], self.sample_q[index])
        count = len(index)
        self.zone = np.zeros(count + 1, dtype=np.int64)
        self.shift_marks = []
        self.overrun_cycles = []
        self.segment_packets = []
        self.busy_spans = []

        # configuration copy after a core reset
        self.config = registers.default_config()
        pending = []
        if reset_end is not None:
            earliest = reset_end + 3
            values = self.analyzer.ring_values_at(self.port, earliest)
            pending.append(Change(earliest, earliest + RENEW_CYCLES, values, "renewal after core reset"))
        pending += [change for change in self.changes if start <= change.latest and change.earliest < stop]
        pending.sort(key=lambda change: change.earliest)
        self.shift_marks.append((0, self.config.shift))
        self.doubts = []

        position = 0
        clear_from = 0
        while True:
            change = pending[0] if pending else None
            if change is not None:
                apply_from, apply_to = self.application(change)
                limit = apply_from
            else:
                limit = stop
            found = self.search(position, clear_from, limit)
            if found is None:
                if change is None:
                    break
                pending.pop(0)
                clear_from = self.apply(change, apply_from, apply_to, clear_from)
                position = max(position, int(np.searchsorted(self.segment_cycles, apply_from, side="left")))
                continue
            n0 = found
            sync_cycle = int(self.segment_cycles[n0])
            if change is not None and sync_cycle > apply_from - MARGIN:
                self.fail("sync at cycle %d lies near a configuration change applied from %d" % (sync_cycle, apply_from))
            if self.idle_at(sync_cycle):
                close = self.capture(n0, clear_from, sync_cycle)
            else:
                close = self.drop(n0, sync_cycle)
            if close is None:
                break
            position = close + 1
            clear_from = position
            close_time = self.close_time
            zone_stop = int(np.searchsorted(self.segment_cycles, close_time + CLEAR_ZONE, side="right"))
            self.zone[position:zone_stop] = 1

        self.finish_segment(stop)

    # ----------------------------------------------------------------------
    # Configuration changes
    # ----------------------------------------------------------------------

    def application(self, change):
        """Interval of core cycles within which the port takes the change."""
        earliest = change.earliest
        latest = change.latest + RENEW_CYCLES
        for packet in self.segment_packets:
            if packet.killed:
                continue
            if packet.handover_max + MARGIN < earliest:
                continue
            if packet.sync_cycle > latest + MARGIN:
                continue
            if packet.sync_cycle + MARGIN < earliest and latest + MARGIN < packet.handover_min:
                # the port takes it at the hand-over, after the burst's own last sample
                return packet.handover_min + 3, packet.handover_max + RENEW_CYCLES
            self.fail("configuration change (%s) between %d and %d meets the packet synced at %d"
                      % (change.origin, earliest, latest, packet.sync_cycle))
        for begin, end in self.busy_spans:
            if end + MARGIN >= earliest and begin <= latest + MARGIN:
                self.fail("configuration change (%s) meets a dropped burst" % change.origin)
        return earliest, latest

    def apply(self, change, apply_from, apply_to, clear_from):
        new = registers.PortConfig(change.values)
        if new.same(self.config):
            return clear_from
        first = int(np.searchsorted(self.segment_cycles, apply_from - 2, side="left"))
        after = int(np.searchsorted(self.segment_cycles, apply_to + 2, side="right"))
        if after > first:
            # Samples that arrive while the change lands may be taken under
            # either configuration, so they are marked as uncertain history.
            if self.config.enable and not new.enable:
                self.fail("samples at cycles %d to %d arrive while the port is disabled (%s)"
                          % (int(self.segment_cycles[first]), int(self.segment_cycles[after - 1]), change.origin))
            self.zone[first:after] = 1
            self.doubts.append((after - 1, min(self.config.sync_threshold, new.sync_threshold)))
        if new.shift != self.config.shift:
            self.shift_marks.append((first, new.shift))
        if new.enable and not self.config.enable:
            clear_from = max(clear_from, first)
        self.config = new
        return clear_from

    def shift_at(self, index):
        shift = self.shift_marks[0][1]
        for first, value in self.shift_marks:
            if index >= first:
                shift = value
        return shift

    def symbol_at(self, index):
        return self.front.symbol(index, self.shift_at(index))

    def timing_centre(self, phase):
        """2c: twice the centre of the timing error, O at n* in moving-sum units, O 2^(sh - 2)."""
        total = sum(self.symbol_at(phase - SYMBOL_SAMPLES * j) for j in range(8))
        return total << (self.shift_at(phase) - 2)

    # ----------------------------------------------------------------------
    # Sync search
    # ----------------------------------------------------------------------

    def search(self, position, clear_from, limit_cycle):
        stop = int(np.searchsorted(self.segment_cycles, limit_cycle, side="left"))
        if position >= stop or not self.config.enable:
            return None
        threshold = self.config.sync_threshold
        zone_sum = np.concatenate(([0], np.cumsum(self.zone)))
        chunk = 32768
        first = max(position, clear_from)
        while first < stop:
            last = min(stop, first + chunk)
            counts = self.front.match_counts(clear_from, first, last)
            window_low = np.maximum(np.arange(first, last) - 639, clear_from)
            uncertain = zone_sum[np.arange(first, last) + 1] - zone_sum[window_low]
            doubt = np.full(last - first, threshold, dtype=np.int64)
            for zone_last, zone_threshold in self.doubts:
                window = np.arange(first, last) <= zone_last + 639
                doubt[window] = np.minimum(doubt[window], zone_threshold)
            reached = np.nonzero(counts >= threshold)[0]
            doubtful = np.nonzero((uncertain > 0) & (counts + uncertain >= doubt))[0]
            hit = int(reached[0]) if len(reached) else None
            if len(doubtful) and (hit is None or int(doubtful[0]) <= hit):
                n = first + int(doubtful[0])
                self.fail("the match count at cycle %d depends on samples near a history clear"
                          % int(self.segment_cycles[n]))
            if hit is not None:
                return first + hit
            first = last
        return None

    def certain_counts(self, clear_from, indices):
        values = {}
        zone_sum = np.concatenate(([0], np.cumsum(self.zone)))
        for n in indices:
            low = max(n - 639, clear_from)
            if zone_sum[n + 1] - zone_sum[low] > 0:
                self.fail("the match count at sample %d depends on samples near a history clear" % n)
            values[n] = int(self.front.match_counts(clear_from, n, n + 1)[0])
        return values

    # ----------------------------------------------------------------------
    # Port state
    # ----------------------------------------------------------------------

    def pending_packet(self):
        for packet in reversed(self.segment_packets):
            if not packet.killed:
                return packet
        return None

    def idle_at(self, cycle):
        packet = self.pending_packet()
        if packet is None:
            return True
        if cycle >= packet.handover_max + MARGIN:
            return True
        if cycle > packet.close_time and cycle <= packet.handover_min - MARGIN:
            return False
        self.fail("sync at cycle %d may or may not find the packet synced at %d handed over "
                  "(hand-over between %d and %d)" % (cycle, packet.sync_cycle, packet.handover_min, packet.handover_max))

    def burst_end(self, n0):
        """Last sample of a burst opened at n0, its close code and close time.

        Returns None for a burst that a core reset ends before it closes.
        """
        count = len(self.segment_cycles)
        idle = self.config.idle_cycles
        flags = np.nonzero(self.segment_last[n0:] == 1)[0]
        end = n0 + int(flags[0]) if len(flags) else count - 1
        code = CLOSE_LAST if len(flags) else None
        if idle > 0:
            gaps = np.diff(self.segment_cycles[n0:end + 1])
            long_gaps = np.nonzero(gaps > idle)[0]
            stop = n0 + int(long_gaps[0]) if len(long_gaps) else end
            near = np.nonzero(np.abs(gaps[:stop - n0 + 1] - idle) <= IDLE_MARGIN)[0]
            if len(near):
                self.fail("a sample gap near IDLE_CYCLES after cycle %d"
                          % int(self.segment_cycles[n0 + int(near[0])]))
            if len(long_gaps):
                return stop, CLOSE_IDLE, int(self.segment_cycles[stop]) + idle
        if code == CLOSE_LAST:
            return end, CLOSE_LAST, int(self.segment_cycles[end])
        if idle > 0:
            close_time = int(self.segment_cycles[end]) + idle
            if close_time + IDLE_MARGIN < self.segment_stop:
                return end, CLOSE_IDLE, close_time
            if close_time - IDLE_MARGIN > self.segment_stop and self.segment_stop < self.analyzer.run_end:
                return None, None, None
            self.fail("the idle close of the burst at cycle %d meets the end of the run or a core reset"
                      % int(self.segment_cycles[n0]))
        if self.segment_stop < self.analyzer.run_end:
            return None, None, None
        self.fail("a burst opened at cycle %d never closes" % int(self.segment_cycles[n0]))

    # ----------------------------------------------------------------------
    # Dropped burst
    # ----------------------------------------------------------------------

    def drop(self, n0, sync_cycle):
        drop = Drop(self.port, n0, sync_cycle)
        self.drops.append(drop)
        self.overrun_cycles.append(sync_cycle)
        close, _, close_time = self.burst_end(n0)
        if close is None:
            return None
        drop.close_cycle = int(self.segment_cycles[close])
        self.busy_spans.append((sync_cycle, close_time))
        self.close_time = close_time
        return close

    # ----------------------------------------------------------------------
    # Accepted burst
    # ----------------------------------------------------------------------

    def capture(self, n0, clear_from, sync_cycle):
        config = self.config
        packet = Packet(self.port, n0, sync_cycle, config)
        self.segment_packets.append(packet)
        self.packets.append(packet)
        close, code, close_time = self.burst_end(n0)
        if close is None:
            packet.killed = True
            packet.handover_min = packet.handover_max = None
            return None

        # phase
        window_end = min(n0 + 7, close)
        counts = self.certain_counts(clear_from, range(n0, window_end + 1))
        phase = choose_phase(counts)
        packet.phase = phase

        # candidate window
        def metric_at(position):
            sample = phase + REPEAT_SAMPLES * position
            return self.certain_counts(clear_from, [sample])[sample]

        base, metrics = candidate_window(metric_at, (close - phase) // REPEAT_SAMPLES + 1)

        # symbol timing and the trace
        def window_counts(position):
            sample = phase + REPEAT_SAMPLES * position
            return self.certain_counts(clear_from, range(sample - 8, sample + 8))

        retimes = retime_points(metrics, window_counts, phase, close, flagged=code == CLOSE_LAST)
        centre = self.timing_centre(phase)
        moving = self.front.moving_sum
        times = symbol_times(lambda index: abs(2 * int(moving[index]) - centre), phase + FIRST_SYMBOL, close,
                             retimes=retimes)
        trace = [self.symbol_at(moment) for moment in times]
        # a full store on the flagged sample keeps the code of the last flag
        if len(trace) == TRACE_SYMBOLS and not (code == CLOSE_LAST and times[-1] == close):
            close = times[-1]
            code = CLOSE_FULL
            close_time = int(self.segment_cycles[close])
        packet.trace = trace
        packet.stored = len(trace)
        packet.close_index = close
        packet.close_code = code
        packet.close_cycle = int(self.segment_cycles[close])
        packet.close_time = close_time
        self.close_time = close_time

        # candidates
        candidates = []
        for q in range(CANDIDATES):
            position = base + q
            if position >= len(metrics):
                break
            sample = phase + REPEAT_SAMPLES * position
            offset = sum(self.symbol_at(sample - SYMBOL_SAMPLES * j) for j in range(8))
            candidates.append({"q": q, "word": position, "sample": sample, "offset": offset,
                               "metric": metrics[position]})
        packet.base = base
        packet.position_metrics = metrics
        packet.retimes = retimes
        packet.candidates = candidates
        packet.ranking = rank(candidates)

        # mean power
        power_stop = min(phase + POWER_SAMPLES, close)
        packet.power = int(self.front.power[phase + 1:power_stop + 1].sum()) // POWER_SAMPLES

        self.analyze(packet)
        self.schedule(packet)
        return close

    # ----------------------------------------------------------------------
    # Candidate loop, re-encoder and arithmetic
    # ----------------------------------------------------------------------

    def analyze(self, packet):
        config = packet.config
        tried = []
        for candidate in packet.ranking:
            result = decoder.decode_candidate(packet.trace, packet.stored, candidate["word"], candidate["offset"],
                                              config, self.analyzer.depth, self.analyzer.tie_rule)
            result.q = candidate["q"]
            result.metric = candidate["metric"]
            result.offset = candidate["offset"]
            tried.append(result)
            if result.outcome == decoder.OUTCOME_PASS:
                break
        packet.tried = tried
        packet.reported = tried[-1] if tried else None
        packet.ties_state0 = sum(result.ties_state0 for result in tried)
        packet.largest_difference = max([result.largest_difference for result in tried] + [0])
        packet.sums = None
        packet.results = None
        reported = packet.reported
        if reported is not None and reported.outcome == decoder.OUTCOME_PASS:
            total, deviation, slope, denominator, count = decoder.reencode_sums(
                packet.trace, reported.word, reported.coding_s2, reported.pdu, config)
            packet.sums = (total, deviation, slope, denominator, count)
            offset, spread, drift, inner = measurements(total, deviation, slope, denominator, count,
                                                        packet.power, config.shift)
            if abs(inner) >= (1 << 31):
                self.fail("the drift quotient NUM 2^27 / DEN of the packet synced at %d exceeds 32 bits"
                          % packet.sync_cycle)
            packet.results = (offset, spread, drift)
        decoded = [result.length for result in tried
                   if result.header_decoded and result.outcome != decoder.OUTCOME_TRUNCATED]
        packet.length_bound = max(decoded + [0])

    def schedule(self, packet):
        """Bounds of the hand-over and of the host's release of this record."""
        closing = packet.close_time
        slot_previous = None
        live = [other for other in self.segment_packets[:-1] if not other.killed and not other.lost]
        last_host_reset = max([start for start, end in self.host_resets if end < closing] + [-1])
        live = [other for other in live if other.handover_min + RESEND_LEAD >= last_host_reset]
        if len(live) >= 2:
            slot_previous = live[-2]
        analysis = ANALYSIS_FIXED + ANALYSIS_BYTE * packet.length_bound
        free_min = slot_previous.release_min if slot_previous else closing
        free_max = slot_previous.release_max if slot_previous else closing
        packet.handover_min = max(closing, free_min)
        packet.handover_max = max(closing, free_max) + analysis
        given = self.analyzer.handovers.get((self.port, closing))
        if given is not None:
            if packet.close_code != CLOSE_LAST or free_max > closing:
                self.fail("the packet synced at %d has a given hand-over but no last flag or no free slot"
                          % packet.sync_cycle)
            packet.handover_min = closing + given[0]
            packet.handover_max = closing + given[1]
        hold_end = 0
        for port, activate, end in self.holds:
            if port == self.port and activate <= packet.handover_min < end:
                hold_end = max(hold_end, end)
        packet.release_min = max(packet.handover_min, hold_end)
        previous_release = live[-1].release_max if live else 0
        release = max(packet.handover_max, previous_release) + HOST_BOUND
        for port, activate, end in self.holds:
            if port == self.port and activate <= release and end > packet.handover_min:
                release = max(release, end + HOST_BOUND)
        packet.release_max = release

        # A hand-over that falls in a host reset waits until the core's side
        # of the handshake has left it, and one that comes just before the
        # reset is sent again then.
        for start, end in self.host_resets:
            if start < packet.handover_min <= end:
                packet.handover_max = max(packet.handover_max, end + HOST_EXIT)
            if start - RESEND_LEAD <= packet.handover_min <= end:
                packet.release_min = max(packet.release_min, end)
                packet.release_max = max(packet.release_max, end + HOST_EXIT + HOST_BOUND)

    # ----------------------------------------------------------------------
    # Records
    # ----------------------------------------------------------------------

    def finish_segment(self, stop):
        for packet in self.segment_packets:
            if packet.killed:
                continue
            if stop < self.analyzer.run_end:
                if packet.handover_min > stop + MARGIN:
                    packet.killed = True
                    continue
                if packet.release_max + MARGIN > stop:
                    self.fail("core reset at %d meets the record of the packet synced at %d "
                              "(hand-over %d to %d, release by %d)"
                              % (stop, packet.sync_cycle, packet.handover_min, packet.handover_max, packet.release_max))
        for packet in self.segment_packets:
            if packet.sync_cycle + STROBE_DELAY + 5 >= stop and stop < self.analyzer.run_end:
                self.fail("core reset at %d cuts the sync strobe of sample cycle %d" % (stop, packet.sync_cycle))
        live = [packet for packet in self.segment_packets if not packet.killed]
        for number, packet in enumerate(live, start=1):
            packet.record_number = number
            packet.overruns = sum(1 for cycle in self.overrun_cycles if cycle < packet.handover_min)
            for cycle in self.overrun_cycles:
                if packet.close_time < cycle < packet.handover_max and cycle > packet.handover_min - MARGIN:
                    self.fail("overrun at %d may or may not precede the record of the packet synced at %d"
                              % (cycle, packet.sync_cycle))
            packet.words = record_words(packet, self.analyzer.change_order)


# --------------------------------------------------------------------------
# Record words
# --------------------------------------------------------------------------

def record_words(packet, change_order=False):
    words = [0] * 16
    reported = packet.reported
    outcome = reported.outcome if reported else decoder.OUTCOME_SHORT
    coding_s2 = 1 if (reported and reported.coding_s2 and outcome in
                      (decoder.OUTCOME_PASS, decoder.OUTCOME_CRC, decoder.OUTCOME_TRUNCATED)) else 0
    length = reported.length if (reported and reported.header_decoded) else 0
    q = reported.q if reported else 0
    words[0] = (outcome
                | coding_s2 << 3
                | packet.close_code << 4
                | q << 6
                | len(packet.candidates) << 8
                | len(packet.tried) << 11
                | length << 16)
    if reported and outcome != decoder.OUTCOME_SHORT:
        words[1] = reported.access_address
    words[2] = (packet.record_number & 0xFFFF) | (packet.overruns & 0xFFFF) << 16
    metric = reported.metric if reported else 0
    words[3] = (packet.stored & 0xFFFF) | (metric & 0x3FF) << 16
    outcomes = 0
    ranks = 0
    ranked = [candidate["q"] for candidate in packet.ranking]
    ranked += [q for q in range(CANDIDATES) if q not in ranked]
    for rank in range(CANDIDATES):
        code = packet.tried[rank].outcome if rank < len(packet.tried) else 0xF
        outcomes |= code << (4 * rank)
        ranks |= ranked[rank] << (2 * rank)
    words[4] = outcomes | ranks << 16 | packet.base << 24
    words[5] = packet.power & 0xFFFFFF
    words[6] = word(reported.offset) if reported else 0
    if packet.results is not None:
        total, deviation, _, _, count = packet.sums
        offset, spread, drift = packet.results
        words[7] = word(total)
        words[8] = word(deviation)
        words[9] = word(offset)
        words[10] = word(spread)
        words[11] = word(drift)
        words[12] = count
    if reported and reported.crc_reached:
        words[13] = reported.crc_received
    words[14] = packet.n0 & 0xFFFFFFFF

    # The change order's tie count is defined only where both blocks were
    # decoded to their last pair.
    if change_order and reported and outcome in (decoder.OUTCOME_PASS, decoder.OUTCOME_CRC):
        words[15] = min(reported.ties_state0, TIE_COUNT_LIMIT)
    return words


# --------------------------------------------------------------------------
# Both ports, ring, resets and host
# --------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.items = []
        self.reads = []
        self.packets = [[], []]
        self.drops = [[], []]
        self.end = 0
        self.change_order = False


class Analyzer:
    def __init__(self, depth=24, change_order=False):
        self.depth = depth
        self.change_order = change_order
        self.tie_rule = decoder.TIE_LOWEST if change_order else decoder.TIE_HIGHEST

    def ring_values_at(self, port, cycle):
        """Ring registers of a port at a core cycle; a ring reset clears them as it is asserted."""
        values = registers.reset_values()
        for event in self.ring_events:
            if event["kind"] == "reset":
                if event["time_min"] <= cycle:
                    values = registers.reset_values()
            elif event["kind"] == "w" and event["port"] == port:
                if event["time_max"] <= cycle:
                    values = dict(event["snapshot"])
                elif event["time_min"] <= cycle:
                    raise AmbiguousCase("ring write at %d lands while the core renews its copy" % event["cycle"])
        return values

    def ring_schedule(self, frames, resets):
        """Times at which each ring frame is taken, with the ring register snapshots."""
        registers_now = registers.RegisterFile()
        events = []
        start_min = -1e9
        start_max = -1e9
        ring_resets = sorted((c1, c2) for domain, c1, c2 in resets if domain == "ring")
        pending_resets = list(ring_resets)
        for cycle, kind, address, data in sorted(frames, key=lambda frame: frame[0]):
            while pending_resets and pending_resets[0][0] < cycle:
                c1, c2 = pending_resets.pop(0)
                if start_max + FRAME_CYCLES + 2 > c1:
                    raise AmbiguousCase("ring frame in flight at the ring reset at %d" % c1)
                registers_now.reset()
                events.append({"kind": "reset", "time_min": c1, "time_max": c2 + 3 * RING_PERIOD})
            first_min = max(cycle, start_min + FRAME_CYCLES)
            first_max = max(cycle, start_max + FRAME_CYCLES) + RING_PERIOD
            for c1, c2 in ring_resets:
                if first_min - 2 * RING_PERIOD < c2 + 3 * RING_PERIOD + 5 and first_max + FRAME_CYCLES > c1:
                    raise AmbiguousCase("ring frame at %d meets the ring reset at %d" % (cycle, c1))
            start_min, start_max = first_min, first_max
            event = {"kind": kind, "cycle": cycle, "address": address, "data": data,
                     "time_min": int(first_min + 5 * RING_PERIOD), "time_max": int(math.ceil(first_max + 5 * RING_PERIOD)),
                     "read_min": int(first_min + RING_PERIOD), "read_max": int(math.ceil(first_max + RING_PERIOD))}
            if kind == "w":
                port = registers_now.write(address, data)
                event["port"] = port
                if port is not None:
                    event["snapshot"] = dict(registers_now.ports[port])
            else:
                event["port"] = None
                event["registers"] = [dict(values) for values in registers_now.ports]
            events.append(event)
        for c1, c2 in pending_resets:
            events.append({"kind": "reset", "time_min": c1, "time_max": c2 + 3 * RING_PERIOD})
        return events

    def run(self, stimulus):
        result = Result()
        result.change_order = self.change_order
        self.run_end = stimulus.end
        self.ring_events = self.ring_schedule(stimulus.frames, stimulus.resets)
        self.handovers = {(port, last): (earliest, latest) for port, last, earliest, latest in stimulus.handovers}
        core_resets = sorted((c1, c2) for domain, c1, c2 in stimulus.resets if domain == "core")
        host_resets = sorted((c1, c2) for domain, c1, c2 in stimulus.resets if domain == "host")
        segments = []
        start = -(1 << 40)
        reset_end = None
        for c1, c2 in core_resets:
            segments.append((start, c1 + 1, reset_end))
            start = c2 + 3
            reset_end = c2
        segments.append((start, stimulus.end, reset_end))

        ports = []
        for port in range(2):
            changes = []
            for event in self.ring_events:
                if event["kind"] == "w" and event["port"] == port:
                    changes.append(Change(event["time_min"], event["time_max"], event["snapshot"],
                                          "ring write at %d" % event["cycle"]))
                elif event["kind"] == "reset":
                    changes.append(Change(event["time_min"], event["time_max"], registers.reset_values(),
                                          "ring reset"))
            model = PortModel(self, port, stimulus.samples[port], changes, segments, host_resets, stimulus.holds)
            model.run()
            ports.append(model)
            result.packets[port] = model.packets
            result.drops[port] = model.drops

        self.settle_host_resets(ports, host_resets, result)
        self.collect(ports, stimulus, result, core_resets)
        return result

    def settle_host_resets(self, ports, host_resets, result):
        self.lost_marks = []
        for c1, c2 in host_resets:
            for model in ports:
                lost = []
                for packet in model.packets:
                    if packet.killed or packet.lost:
                        continue
                    if packet.release_max + MARGIN < c1:
                        continue
                    if packet.handover_min > c2 + 3 * MARGIN:
                        continue

                    # handed over after the reset began, or just before it: the host gets it once the host
                    # side has left reset
                    if packet.handover_min + RESEND_LEAD >= c1:
                        continue
                    if packet.handover_max + LOSS_LEAD <= c1 and packet.release_min > c2 + MARGIN:
                        lost.append(packet)
                        continue
                    raise AmbiguousCase("host reset at %d meets the record of port %d synced at %d "
                                        "(hand-over %d to %d, release %d to %d)"
                                        % (c1, model.port, packet.sync_cycle, packet.handover_min, packet.handover_max,
                                           packet.release_min, packet.release_max))
                for packet in lost:
                    packet.lost = True
                self.lost_marks.append((c1, model.port, lost))

    def collect(self, ports, stimulus, result, core_resets):
        items = []
        for model in ports:
            for packet in model.packets:
                items.append((packet.sync_cycle, 0, ("sync", model.port, packet.sync_cycle)))
                if not packet.killed:
                    items.append((packet.handover_min, 1, ("record", model.port, packet)))
        for c1, port, lost in self.lost_marks:
            items.append((c1, 2, ("lost", port, len(lost), c1)))
        items.sort(key=lambda item: (item[0], item[1]))
        result.items = [item for _, _, item in items]

        # ring reads
        for event in self.ring_events:
            if event["kind"] != "r":
                continue
            address = event["address"]
            port, offset = registers.RegisterFile.decode(address)
            value = None
            if port is not None and offset in (registers.OFFSET_RECORDS, registers.OFFSET_OVERRUNS):
                value = self.counter_at(ports[port], offset, event["read_min"], event["read_max"], core_resets)
            else:
                file = registers.RegisterFile()
                file.ports = event["registers"]
                value = file.read(address, [0, 0], [0, 0])
            result.reads.append((event["cycle"], address, value))

        ends = [0]
        for model in ports:
            for packet in model.packets:
                if not packet.killed and not packet.lost:
                    ends.append(packet.release_max + MARGIN)
        result.end = max(ends)

    def counter_at(self, model, offset, earliest, latest, core_resets):
        earliest -= 5 * RING_PERIOD
        latest += 5 * RING_PERIOD
        since = max([c2 for c1, c2 in core_resets if c1 < latest] + [-(1 << 40)])
        for c1, c2 in core_resets:
            if c1 - MARGIN <= latest and c2 + MARGIN >= earliest:
                raise AmbiguousCase("counter read near the core reset at %d" % c1)
        if offset == registers.OFFSET_RECORDS:
            count = 0
            for packet in model.packets:
                if packet.killed or packet.sync_cycle < since:
                    continue
                if packet.handover_max + MARGIN < earliest:
                    count += 1
                elif packet.handover_min - MARGIN > latest:
                    continue
                else:
                    raise AmbiguousCase("RECORDS read between %d and %d meets a hand-over" % (earliest, latest))
            return count
        count = 0
        for drop in model.drops:
            if drop.sync_cycle < since:
                continue
            if drop.sync_cycle + MARGIN < earliest:
                count += 1
            elif drop.sync_cycle - MARGIN > latest:
                continue
            else:
                raise AmbiguousCase("OVERRUNS read between %d and %d meets an overrun" % (earliest, latest))
        return count
