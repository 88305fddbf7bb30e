# ==========================================================================
# decoder.py
# Candidate decoder: demapper, radix-4 Viterbi, framing, CRC
# ==========================================================================

from model import coding

OUTCOME_PASS      = 0
OUTCOME_ADDRESS   = 1
OUTCOME_CODING    = 2
OUTCOME_TRUNCATED = 3
OUTCOME_CRC       = 4
OUTCOME_SHORT     = 5

METRIC_MODULUS = 1024
METRIC_HALF    = 512
METRIC_START   = 96
COST_LIMIT     = 31

# predecessor taken among equal least sums
TIE_HIGHEST    = "highest"
TIE_LOWEST     = "lowest"


class AcsRangeError(Exception):
    pass


# --------------------------------------------------------------------------
# Trellis of two information bits per step
# --------------------------------------------------------------------------

def _build_transitions():
    table = []
    for state in range(8):
        u1 = (state >> 1) & 1
        u2 = (state >> 2) & 1
        branches = []
        for j in range(4):
            previous = ((state & 1) << 2) | j
            a0, a1, middle = coding.encode_step(previous, u1)
            b0, b1, following = coding.encode_step(middle, u2)
            if following != state:
                raise RuntimeError("trellis table is inconsistent")
            branches.append((previous, a0, a1, b0, b1))
        table.append((u1, u2, branches))
    return table


TRANSITIONS = _build_transitions()


def wrapped_less(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_HALF


class Trellis:
    """Radix-4 add-compare-select with register-exchange survivors.

    Metrics are kept as exact integers; every comparison is made on the
    10-bit wrapped values as the hardware does, and the exact difference of
    every compared pair is checked to lie below 512.
    """

    def __init__(self, depth, tie_rule=TIE_HIGHEST):
        if tie_rule not in (TIE_HIGHEST, TIE_LOWEST):
            raise ValueError("unknown tie rule %r" % tie_rule)
        self.depth = depth
        self.tie_rule = tie_rule
        self.metrics = [0] + [METRIC_START] * 7
        self.survivors = [0] * 8
        self.length = 0
        self.released = []
        self.ties_state0 = 0
        self.largest_difference = 0

    def step(self, costs):
        (c0, c1, c2, c3) = costs
        new_metrics = [0] * 8
        new_survivors = [0] * 8
        for state in range(8):
            u1, u2, branches = TRANSITIONS[state]
            sums = []
            for previous, a0, a1, b0, b1 in branches:
                sums.append(self.metrics[previous] + c0[a0] + c1[a1] + c2[b0] + c3[b1])
            for j in range(4):
                for k in range(j + 1, 4):
                    difference = abs(sums[j] - sums[k])
                    if difference >= METRIC_HALF:
                        raise AcsRangeError("compared sums differ by %d at state %d" % (difference, state))
                    if difference > self.largest_difference:
                        self.largest_difference = difference
            wrapped = [value % METRIC_MODULUS for value in sums]
            chosen = -1
            for j in range(4):
                wins = True
                for k in range(4):
                    if k == j:
                        continue
                    if wrapped_less(wrapped[j], wrapped[k]):
                        continue
                    if wrapped[j] == wrapped[k] and (j > k) == (self.tie_rule == TIE_HIGHEST):
                        continue
                    wins = False
                    break
                if wins:
                    chosen = j
                    break
            if chosen < 0:
                raise AcsRangeError("no least sum at state %d" % state)
            if state == 0 and sum(1 for value in wrapped if value == wrapped[chosen]) > 1:
                self.ties_state0 += 1
            new_metrics[state] = sums[chosen]
            new_survivors[state] = (self.survivors[branches[chosen][0]] << 2) | (u1 << 1) | u2
        self.metrics = new_metrics
        self.survivors = new_survivors
        self.length += 2
        if self.length > self.depth:
            oldest = (self.survivors[0] >> (self.length - 2)) & 3
            self.released.append(oldest >> 1)
            self.released.append(oldest & 1)
            self.length -= 2
            mask = (1 << self.length) - 1
            self.survivors = [value & mask for value in self.survivors]

    def flush(self):
        for position in range(self.length - 1, -1, -1):
            self.released.append((self.survivors[0] >> position) & 1)
        self.length = 0
        self.survivors = [0] * 8


# --------------------------------------------------------------------------
# Demapper
# --------------------------------------------------------------------------

ERASURE = (0, 0)


def bit_cost(value, scale):
    scaled = (value * scale) >> 6
    return (min(COST_LIMIT, max(0, scaled)), min(COST_LIMIT, max(0, -scaled)))


class SymbolSource:
    """Trace symbols of one candidate, zero at and beyond the stored count."""

    def __init__(self, trace, stored):
        self.trace = trace
        self.stored = stored

    def symbol(self, index):
        if index >= self.stored or index >= len(self.trace):
            return 0
        return int(self.trace[index])


def coded_bit_costs(source, block_start, coded_index, coding_s2, offset, scale):
    if coding_s2:
        value = 8 * source.symbol(block_start + coded_index) - offset
    else:
        base = block_start + 4 * coded_index
        value = (source.symbol(base) + source.symbol(base + 1)
                 - source.symbol(base + 2) - source.symbol(base + 3))
    return bit_cost(value, scale)


def pair_costs(source, block_start, pair, coding_s2, offset, scale, erase_second):
    costs = [coded_bit_costs(source, block_start, 4 * pair + i, coding_s2, offset, scale) for i in range(2)]
    if erase_second:
        costs += [ERASURE, ERASURE]
    else:
        costs += [coded_bit_costs(source, block_start, 4 * pair + i, coding_s2, offset, scale) for i in range(2, 4)]
    return costs


def decode_block(source, block_start, bit_count, coding_s2, offset, scale, depth, tie_rule):
    trellis = Trellis(depth, tie_rule)
    pairs = (bit_count + 1) // 2
    for pair in range(pairs):
        erase = (bit_count % 2 == 1) and pair == pairs - 1
        trellis.step(pair_costs(source, block_start, pair, coding_s2, offset, scale, erase))
    trellis.flush()
    return trellis.released[:bit_count], trellis


# --------------------------------------------------------------------------
# Candidate
# --------------------------------------------------------------------------

class CandidateResult:
    def __init__(self, word):
        self.word = word
        self.outcome = OUTCOME_SHORT
        self.coding_s2 = False
        self.length = 0
        self.header_decoded = False
        self.access_address = 0
        self.crc_received = 0
        self.crc_reached = False
        self.pdu = b""
        self.symbols = 0
        self.ties_state0 = 0
        self.largest_difference = 0
        self.information_bits = 0

    def absorb(self, trellis):
        self.ties_state0 += trellis.ties_state0
        self.largest_difference = max(self.largest_difference, trellis.largest_difference)


def dewhiten(bits, config):
    if config.whiten:
        return coding.whiten(bits, config.channel)
    return list(bits)


def decode_candidate(trace, stored, word, offset, config, depth, tie_rule=TIE_HIGHEST):
    result = CandidateResult(word)
    start = 8 * word
    if start + coding.BLOCK1_SYMBOLS > stored:
        result.outcome = OUTCOME_SHORT
        return result
    source = SymbolSource(trace, stored)
    scale = config.demap_scale

    # block 1
    bits, trellis = decode_block(source, start, coding.BLOCK1_BITS, False, offset, scale, depth, tie_rule)
    result.absorb(trellis)
    result.information_bits += coding.BLOCK1_BITS
    result.access_address = coding.bits_to_int(bits[0:32])
    indicator = coding.bits_to_int(bits[32:34])
    if result.access_address != config.access_address:
        result.outcome = OUTCOME_ADDRESS
        return result
    if indicator >= 2:
        result.outcome = OUTCOME_CODING
        return result
    coding_s2 = indicator == 1
    result.coding_s2 = coding_s2

    # block 2 header, before its length is known
    block_start = start + coding.BLOCK1_SYMBOLS
    open_trellis = Trellis(depth, tie_rule)
    pair = 0
    while len(open_trellis.released) < 16:
        open_trellis.step(pair_costs(source, block_start, pair, coding_s2, offset, scale, False))
        pair += 1
    header_pairs = pair
    header = dewhiten(open_trellis.released[:16], config)
    length = coding.bits_to_int(header[8:16])
    result.length = length
    result.header_decoded = True
    bit_count = coding.block2_bit_count(length)
    symbol_count = coding.block2_symbol_count(length, coding_s2)
    result.symbols = symbol_count
    if block_start + symbol_count > stored:
        result.absorb(open_trellis)
        result.information_bits += 2 * header_pairs
        result.outcome = OUTCOME_TRUNCATED
        return result

    # block 2 in full
    pairs = (bit_count + 1) // 2
    if pairs > header_pairs:
        trellis = open_trellis
        for pair in range(header_pairs, pairs):
            erase = pair == pairs - 1
            trellis.step(pair_costs(source, block_start, pair, coding_s2, offset, scale, erase))
        trellis.flush()
        bits = trellis.released[:bit_count]
    else:
        # The block ends before its length byte leaves the survivors. The
        # header stays as released, and the rest is state 0's flush at the
        # block's last pair, whose second bit is the erasure.
        closed, trellis = decode_block(source, block_start, bit_count, coding_s2, offset, scale, depth, tie_rule)
        bits = open_trellis.released[:16] + closed[16:]
    result.absorb(trellis)
    result.information_bits += 2 * pairs

    # dewhitening and CRC
    protected = dewhiten(bits[:bit_count - 3], config)
    pdu_bits = protected[:16 + 8 * length]
    result.pdu = coding.bits_to_bytes(pdu_bits)
    result.crc_received = coding.crc_value(protected[16 + 8 * length:16 + 8 * length + 24])
    result.crc_reached = True
    if coding.crc24(pdu_bits, config.crc_init) != result.crc_received:
        result.outcome = OUTCOME_CRC
        return result
    result.outcome = OUTCOME_PASS
    return result


# --------------------------------------------------------------------------
# Re-encoder sums
# --------------------------------------------------------------------------

def reencode_sums(trace, word, coding_s2, pdu, config):
    bits = coding.block2_bits(pdu, config.crc_init, config.whiten, config.channel)
    ideal = coding.map_symbols(coding.convolutional_encode(bits), coding_s2)
    count = len(ideal)
    start = 8 * word + coding.BLOCK1_SYMBOLS
    total = 0
    deviation = 0
    slope = 0
    for k in range(count):
        value = int(trace[start + k])
        total += value
        deviation += value if ideal[k] else -value
        slope += (2 * k - count + 1) * value
    denominator = count * (count * count - 1) // 3
    return total, deviation, slope, denominator, count
