#!/usr/bin/env python3
# ==========================================================================
# decoder_cases.py
# Decoder reference and case file for the unit bench
# ==========================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import decoder as project_decoder
from model import registers

BLOCK1_BITS = 37
BLOCK1_SYMBOLS = 296
START_METRIC = 96
TRACE_WORDS = 3072
TIE_LIMIT = 255

# the change order takes the lowest-numbered of equal least sums
TIE_RULE = {'lowest': False}


# --------------------------------------------------------------------------
# Coding
# --------------------------------------------------------------------------

def whitening_mask(channel, count):
    register = [1] + [(channel >> (5 - i)) & 1 for i in range(6)]
    mask = []
    for _ in range(count):
        out = register[6]
        mask.append(out)
        register = [register[6], register[0], register[1], register[2],
                    register[3] ^ register[6], register[4], register[5]]
    return mask


def crc24(bits, init):
    crc = init
    for x in bits:
        feedback = x ^ ((crc >> 23) & 1)
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= 0x00065B
    return crc


def encode(bits):
    state = (0, 0, 0)
    coded = []
    for u in bits:
        x2, x1, x0 = state
        coded.append(u ^ x2 ^ x1 ^ x0)
        coded.append(u ^ x1 ^ x0)
        state = (u, x2, x1)
    return coded


def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    return sum(b << i for i, b in enumerate(bits))


def map_symbols(coded, s2, amplitude):
    symbols = []
    for bit in coded:
        if s2:
            symbols.append(amplitude if bit else -amplitude)
        else:
            pattern = (1, 1, 0, 0) if bit else (0, 0, 1, 1)
            symbols.extend(amplitude if p else -amplitude for p in pattern)
    return symbols


# --------------------------------------------------------------------------
# Reference decoder, written from the block specification, section 6
# --------------------------------------------------------------------------

def costs_of(symbols, s2, offset, scale, count):
    costs = []
    for j in range(count):
        if s2:
            v = 8 * symbols[j] - offset
        else:
            v = symbols[4 * j] + symbols[4 * j + 1] - symbols[4 * j + 2] - symbols[4 * j + 3]
        t = (v * scale) >> 6
        costs.append((min(31, max(0, t)), min(31, max(0, -t))))
    return costs


def least_predecessor(sums, stats):
    return least_with_tie(sums, stats)[0]


def least_with_tie(sums, stats):
    below = [False] * 4
    for a in range(4):
        for b in range(a + 1, 4):
            difference = (sums[a] - sums[b]) % 1024
            stats['spread'] = max(stats['spread'], min(difference, 1024 - difference))
            if difference >= 512:
                below[b] = True
            elif difference != 0:
                below[a] = True
    minimal = [j for j in range(4) if not below[j]]
    assert minimal, 'no least sum'
    if len(minimal) > 1:
        stats['ties'] += 1
    return (min(minimal) if TIE_RULE['lowest'] else max(minimal)), len(minimal) > 1


def trellis_branches():
    # (state, predecessor number, predecessor, coded bits, u1, u2) of every branch
    result = []
    for p in range(8):
        p2, p1, p0 = (p >> 2) & 1, (p >> 1) & 1, p & 1
        for u1 in (0, 1):
            for u2 in (0, 1):
                a0 = u1 ^ p2 ^ p1 ^ p0
                a1 = u1 ^ p1 ^ p0
                m2, m1, m0 = u1, p2, p1
                b0 = u2 ^ m2 ^ m1 ^ m0
                b1 = u2 ^ m1 ^ m0
                s = (u2 << 2) | (u1 << 1) | p2
                result.append((s, 2 * p1 + p0, p, (a0, a1, b0, b1), u1, u2))
    return result


BRANCHES = trellis_branches()


class Trellis:
    def __init__(self, depth, stats):
        self.depth = depth
        self.stats = stats
        self.metric = [0] + [START_METRIC] * 7
        self.survivor = [[] for _ in range(8)]
        self.released = []
        self.pairs = 0
        self.state0_ties = []
        self.closing_tie = False

    def closing_path(self, cost_pair):
        # state 0 after a last pair whose second bit is the erasure
        sums = [None] * 4
        for p in range(4):
            p1, p0 = (p >> 1) & 1, p & 1
            a0 = p1 ^ p0
            a1 = p1 ^ p0
            sums[2 * p1 + p0] = (self.metric[p] + cost_pair[0][a0] + cost_pair[1][a1]) % 1024
        j, self.closing_tie = least_with_tie(sums, self.stats)
        return self.survivor[j] + [0, 0]

    def step(self, cost_pair):
        sums = [[None] * 4 for _ in range(8)]
        origin = [[None] * 4 for _ in range(8)]
        for s, j, p, coded, u1, u2 in BRANCHES:
            metric = (cost_pair[0][coded[0]] + cost_pair[1][coded[1]]
                      + cost_pair[2][coded[2]] + cost_pair[3][coded[3]])
            sums[s][j] = (self.metric[p] + metric) % 1024
            origin[s][j] = (p, u1, u2)
        metric = [0] * 8
        survivor = [None] * 8
        for s in range(8):
            j, tied = least_with_tie(sums[s], self.stats)
            if s == 0:
                self.state0_ties.append(tied)
            p, u1, u2 = origin[s][j]
            metric[s] = sums[s][j]
            survivor[s] = self.survivor[p] + [u1, u2]
        self.metric = metric
        self.survivor = survivor
        self.pairs += 1
        if self.pairs > self.depth // 2:
            start = len(self.released)
            self.released.extend(self.survivor[0][start:start + 2])

    def flushed(self, closing):
        return self.released + closing[len(self.released):]


def decode_block1(trace, c, depth, scale, stats):
    costs = costs_of(trace[c:c + BLOCK1_SYMBOLS + 16], False, 0, scale, 2 * (BLOCK1_BITS + 1))
    trellis = Trellis(depth, stats)
    pairs = (BLOCK1_BITS + 1) // 2
    for pair in range(pairs - 1):
        trellis.step(costs[4 * pair:4 * pair + 4])
    last = costs[4 * (pairs - 1):4 * pairs]
    bits = trellis.flushed(trellis.closing_path(last))[:BLOCK1_BITS]
    return bits, sum(trellis.state0_ties) + trellis.closing_tie


def decode_block2(trace, c, s2, offset, depth, scale, whiten, channel, stats, probe=False):
    # The decode runs on until the length byte has left the survivors. A
    # length whose block ends before that takes the header as released and
    # the rest from state 0's flush path kept at that end.
    start = c + BLOCK1_SYMBOLS
    max_pairs = 48 if probe else 4 * 255 + 22
    symbols_per_pair = 4 if s2 else 16
    costs = costs_of(trace[start:start + symbols_per_pair * (max_pairs + 8)], s2, offset, scale,
                     4 * (max_pairs + 8))
    mask = whitening_mask(channel, 16) if whiten else [0] * 16
    header_pair = depth // 2 + 8
    early_ends = [22 + 4 * i for i in range((header_pair - 22) // 4 + 1)] if header_pair >= 22 else []
    trellis = Trellis(depth, stats)
    kept = {}
    closing_ties = []
    end_pair = None
    pair = 0
    while True:
        # the bits that this pair would leave if it were the last one
        cost_pair = costs[4 * pair:4 * pair + 4]
        path = trellis.flushed(trellis.closing_path(cost_pair))
        closing_ties.append(trellis.closing_tie)
        trellis.step(cost_pair)
        pair += 1
        if pair in early_ends:
            kept[pair] = path
        if end_pair is None and len(trellis.released) >= 16:
            length = from_bits([trellis.released[b] ^ mask[b] for b in range(8, 16)])
            end_pair = 4 * length + 22
            if end_pair <= pair:
                stats['early_ends'] += 1
                if kept[end_pair][:16] != trellis.released[:16]:
                    stats['ambiguous'] += 1
            if probe:
                return None, end_pair, None
            if end_pair <= pair:
                stats['last_pair'] = (trellis.state0_ties[end_pair - 1], closing_ties[end_pair - 1])
                ties = sum(trellis.state0_ties[:end_pair - 1]) + closing_ties[end_pair - 1]
                return trellis.released[:16] + kept[end_pair][16:], end_pair, ties
        if end_pair is not None and pair == end_pair:
            stats['last_pair'] = (trellis.state0_ties[end_pair - 1], closing_ties[end_pair - 1])
            ties = sum(trellis.state0_ties[:end_pair - 1]) + closing_ties[end_pair - 1]
            return path, pair, ties


def reference(case, depth, stats):
    trace = case['trace']
    q = case['q']
    c = 8 * q
    k = case['stored']
    result = {'outcome': 0, 's2': 0, 'length': 0, 'address': 0, 'crc': 0, 'pdu': [], 'ties': -1}
    if c + BLOCK1_SYMBOLS > k:
        result['outcome'] = 5
        return result
    bits1, ties1 = decode_block1(trace, c, depth, case['scale'], stats)
    result['address'] = from_bits(bits1[:32])
    indicator = bits1[32] + 2 * bits1[33]
    if result['address'] != case['access_address']:
        result['outcome'] = 1
        return result
    if indicator >= 2:
        result['outcome'] = 2
        return result
    s2 = indicator == 1
    result['s2'] = int(s2)
    raw, _, ties2 = decode_block2(trace, c, s2, case['offset'], depth, case['scale'],
                                  case['whiten'], case['channel'], stats)
    mask = whitening_mask(case['channel'], len(raw)) if case['whiten'] else [0] * len(raw)
    bits = [b ^ m for b, m in zip(raw, mask)]
    length = from_bits(bits[8:16])
    result['length'] = length
    pdu_bits = 16 + 8 * length
    result['pdu'] = [from_bits(bits[8 * i:8 * i + 8]) for i in range(length + 2)]
    block2_bits = 8 * length + 43
    symbols2 = (2 if s2 else 8) * block2_bits
    if c + BLOCK1_SYMBOLS + symbols2 > k:
        result['outcome'] = 3
        return result
    received = 0
    for b in bits[pdu_bits:pdu_bits + 24]:
        received = (received << 1) | b
    result['crc'] = received
    result['outcome'] = 0 if received == crc24(bits[:pdu_bits], case['crc_init']) else 4
    result['ties'] = min(ties1 + ties2, TIE_LIMIT)
    return result


# --------------------------------------------------------------------------
# Case generation
# --------------------------------------------------------------------------

def packet_symbols(access_address, indicator, pdu, crc_init, whiten, channel, amplitude,
                   crc_error=False):
    block1 = to_bits(access_address, 32) + to_bits(indicator, 2) + [0, 0, 0]
    pdu_bits = []
    for byte in pdu:
        pdu_bits += to_bits(byte, 8)
    crc = crc24(pdu_bits, crc_init)
    if crc_error:
        crc ^= 1 << random.randrange(24)
    crc_bits = [(crc >> (23 - i)) & 1 for i in range(24)]
    data = pdu_bits + crc_bits
    if whiten:
        data = [b ^ m for b, m in zip(data, whitening_mask(channel, len(data)))]
    block2 = data + [0, 0, 0]
    s2 = indicator == 1
    return (map_symbols(encode(block1), False, amplitude)
            + map_symbols(encode(block2), s2, amplitude))


def clip(value):
    return max(-128, min(127, int(round(value))))


def make_case(kind, rng, length=None, indicator=None):
    q = rng.randrange(4)
    case = {
        'kind': kind,
        'q': q,
        'access_address': rng.getrandbits(32),
        'crc_init': rng.getrandbits(24),
        'whiten': rng.random() < 0.8,
        'channel': rng.randrange(40),
        'scale': rng.choice([16, 16, 8, 24, 40, 255, rng.randrange(1, 256)]),
        'offset_symbol': 0,
    }
    drawn_length = rng.choice([0, 0, 1, 2, 3, 4, 5, rng.randrange(6, 40)])
    drawn_indicator = rng.choice([0, 1])
    length = drawn_length if length is None else length
    indicator = drawn_indicator if indicator is None else indicator
    amplitude = rng.choice([40, 60, 90])
    noise = 0.0
    crc_error = False
    drift = rng.randrange(-6, 7)
    if kind == 'noisy':
        noise = rng.choice([20.0, 35.0, 50.0])
    if kind == 'crc':
        crc_error = True
    if kind == 'coding':
        indicator = rng.choice([2, 3])
    if kind == 'ties':
        case['scale'] = rng.choice([0, 1, 2])
        noise = 10.0
    if kind == 'long':
        length = rng.choice([120, 200, 255])
    if kind == 'header':
        length = rng.choice([0, 1, 2])
        indicator = 1
    pdu = [rng.getrandbits(8), length] + [rng.getrandbits(8) for _ in range(length)]
    symbols = packet_symbols(case['access_address'], indicator, pdu, case['crc_init'],
                             case['whiten'], case['channel'], amplitude, crc_error)
    trace = [clip(rng.gauss(0, 30)) for _ in range(8 * q)]
    trace += [clip(s + drift + rng.gauss(0, noise)) if noise else clip(s + drift) for s in symbols]
    if kind == 'header':
        # heavy noise over the header of an S=2 block 2, whose end then
        # falls near the pair where the header leaves the survivors
        for i in range(8 * q + BLOCK1_SYMBOLS, 8 * q + BLOCK1_SYMBOLS + 64):
            trace[i] = clip(trace[i] + rng.gauss(0, 120))
    trace += [clip(rng.gauss(drift, 40)) for _ in range(rng.randrange(0, 200))]
    if kind == 'address':
        case['access_address'] ^= 1 << rng.randrange(32)
    if kind == 'garbage':
        trace = [clip(rng.gauss(0, 50)) for _ in range(rng.randrange(400, 9000))]
    case['offset'] = 8 * drift + rng.randrange(-3, 4)
    stored = len(trace)
    if kind == 'truncated':
        stored = rng.randrange(8 * q + BLOCK1_SYMBOLS, len(symbols) + 8 * q)
    if kind == 'short':
        stored = rng.randrange(0, 8 * q + BLOCK1_SYMBOLS)
    stored = min(stored, 8 * TRACE_WORDS)
    case['stored'] = stored
    case['trace'] = trace[:stored]
    case['open_cycles'] = rng.choice([0, 0, 0, rng.randrange(1, 3000)])
    case['word_interval'] = rng.choice([1, 2, 8, 64])
    return case


def make_ambiguous_case(rng, depth):
    # Noise over the pairs after the length byte of an S=2 packet with L = 0
    # sometimes gives an early end whose flush path holds another header
    # than the one released. About one draw in a hundred does that.
    for _ in range(2000):
        case = make_case('clean', rng)
        case['kind'] = 'ambiguous'
        case['scale'] = 16
        case['offset'] = 0
        pdu = [rng.getrandbits(8), 0]
        symbols = packet_symbols(case['access_address'], 1, pdu, case['crc_init'],
                                 case['whiten'], case['channel'], 60)
        trace = [clip(rng.gauss(0, 30)) for _ in range(8 * case['q'])]
        trace += [clip(v) for v in symbols]
        trace += [clip(rng.gauss(0, 60)) for _ in range(200)]
        sigma = rng.choice([90, 150])
        first = 8 * case['q'] + BLOCK1_SYMBOLS + rng.randrange(14, 34)
        last = 8 * case['q'] + BLOCK1_SYMBOLS + rng.randrange(70, 104)
        for i in range(first, last):
            trace[i] = clip(trace[i] + rng.gauss(0, sigma))
        case['trace'] = trace
        case['stored'] = len(trace)
        stats = {'spread': 0, 'ties': 0, 'early_ends': 0, 'ambiguous': 0}
        decode_block2(trace + [0] * 40000, 8 * case['q'], True, 0, depth, 16, case['whiten'],
                      case['channel'], stats, probe=True)
        if stats['ambiguous']:
            break
    return case


def make_closing_case(rng, depth, length):
    # A decoded packet of length L whose last pair of block 2 ties at state
    # 0 in the closing comparison and not in the full one, or the reverse,
    # so that only the closing comparison gives its count. About one draw
    # in thirty does that.
    for _ in range(2000):
        case = make_case(rng.choice(['noisy', 'clean']), rng, length)
        case['kind'] = 'closing'
        padded = dict(case)
        padded['trace'] = case['trace'] + [0] * (8 * TRACE_WORDS + 20000 - len(case['trace']))
        stats = {'spread': 0, 'ties': 0, 'early_ends': 0, 'ambiguous': 0, 'last_pair': None}
        expected = reference(padded, depth, stats)
        if (expected['outcome'] in (0, 4) and expected['length'] == length
                and stats['last_pair'][0] != stats['last_pair'][1]):
            return case
    raise RuntimeError('no packet of L = %d ties differently in its closing comparison' % length)


def garbage_matched(case, depth, stats):
    # give a random trace the access address that it decodes to, so that its
    # block 2 runs on random symbols with a random length
    if 8 * case['q'] + BLOCK1_SYMBOLS <= case['stored']:
        trace = case['trace'] + [0] * 32
        bits1, _ = decode_block1(trace, 8 * case['q'], depth, case['scale'], stats)
        case['access_address'] = from_bits(bits1[:32])


def project_result(case, depth):
    # the project's reference model on the same candidate
    values = registers.reset_values()
    values[registers.OFFSET_CTRL] = (case['channel'] << 2) | (int(case['whiten']) << 1) | 1
    values[registers.OFFSET_ADDRESS] = case['access_address']
    values[registers.OFFSET_CRC_INIT] = case['crc_init']
    values[registers.OFFSET_SCALE] = case['scale']
    config = registers.PortConfig(values)
    rule = project_decoder.TIE_LOWEST if TIE_RULE['lowest'] else project_decoder.TIE_HIGHEST
    result = project_decoder.decode_candidate(case['trace'], case['stored'], case['q'], case['offset'],
                                              config, depth, rule)
    decoded = result.outcome in (0, 4)
    return {'outcome': result.outcome, 's2': int(result.coding_s2), 'length': result.length,
            'address': result.access_address, 'crc': result.crc_received if result.crc_reached else 0,
            'pdu': list(result.pdu) if decoded else [],
            'ties': min(result.ties_state0, TIE_LIMIT) if decoded else -1}


def write_case(out, case, expected):
    words = (case['stored'] + 7) // 8
    padded = case['trace'] + [0] * (8 * words - case['stored'])
    out.write('case %s %d %08x %06x %d %d %d %d %d %d %d %d\n' % (
        case['kind'], case['q'], case['access_address'], case['crc_init'], int(case['whiten']),
        case['channel'], case['scale'], case['offset'] & 0x7FF, case['stored'],
        case['open_cycles'], case['word_interval'], words))
    for w in range(words):
        value = 0
        for j in range(8):
            value |= (padded[8 * w + j] & 0xFF) << (8 * j)
        out.write('%016x\n' % value)
    out.write('expect %d %d %d %08x %06x %d %s %d\n' % (
        expected['outcome'], expected['s2'], expected['length'], expected['address'],
        expected['crc'], len(expected['pdu']), ' '.join('%02x' % b for b in expected['pdu']),
        expected['ties']))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--depth', type=int, default=32)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=120)
    parser.add_argument('--out', required=True)
    parser.add_argument('--change-order', action='store_true',
                        help='the lowest-numbered of equal least sums, as the ECO revision chooses')
    args = parser.parse_args()
    TIE_RULE['lowest'] = args.change_order

    rng = random.Random(args.seed)
    random.seed(args.seed)
    kinds = ['clean'] * 4 + ['noisy'] * 3 + ['crc', 'address', 'coding', 'truncated', 'short',
                                             'ties', 'header', 'garbage', 'garbage', 'garbage']
    stats = {'spread': 0, 'ties': 0, 'early_ends': 0, 'ambiguous': 0}
    outcomes = [0] * 6
    agreed = 0
    # Clean S=8 and S=2 packets of L = 0, 1 and 2 follow the drawn cases,
    # then packets of those lengths whose last pair ties differently in the
    # closing comparison. At the larger depths their block 2 ends before the
    # length byte is released.
    plan = [(kind, None, None) for kind in
            ('long' if index % 40 == 7 else kinds[index % len(kinds)] for index in range(args.count))]
    plan += [('clean', length, indicator) for indicator in (0, 1) for length in (0, 1, 2)]
    plan += [('closing', length, None) for length in (0, 1, 2)]
    with open(args.out, 'w') as out:
        for index, (kind, length, indicator) in enumerate(plan):
            if index < args.count and index % 40 == 23 and args.depth // 2 + 8 >= 22:
                case = make_ambiguous_case(rng, args.depth)
            elif kind == 'closing':
                case = make_closing_case(rng, args.depth, length)
            else:
                case = make_case(kind, rng, length, indicator)
            if kind in ('garbage', 'ties'):
                garbage_matched(case, args.depth, stats)
            padded = dict(case)
            padded['trace'] = case['trace'] + [0] * (8 * TRACE_WORDS + 20000 - len(case['trace']))
            expected = reference(padded, args.depth, stats)
            outcomes[expected['outcome']] += 1
            other = project_result(case, args.depth)
            mine = dict(expected)
            if mine['outcome'] not in (0, 4):
                mine['pdu'] = []
            assert mine == other, 'case %d (%s): %s against the project model %s' % (
                index, kind, mine, other)
            agreed += 1
            write_case(out, case, expected)
        out.write('end\n')
    assert stats['spread'] < 512, 'compared sums differ by %d' % stats['spread']
    print('cases %d outcomes %s largest spread %d ties %d early ends %d ambiguous %d' % (
        len(plan), outcomes, stats['spread'], stats['ties'], stats['early_ends'],
        stats['ambiguous']))
    print('project model agrees on %d cases' % agreed)


if __name__ == '__main__':
    main()
