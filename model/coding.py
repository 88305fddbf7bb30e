# ==========================================================================
# coding.py
# Whitening, CRC-24, convolutional code and pattern mapping
# ==========================================================================

PREAMBLE_PATTERN = (0, 0, 1, 1, 1, 1, 0, 0)
PREAMBLE_REPEATS = 10
CRC_POLYNOMIAL   = 0x00065B
BLOCK1_BITS      = 37
BLOCK1_SYMBOLS   = 296


# --------------------------------------------------------------------------
# Bit helpers
# --------------------------------------------------------------------------

def int_to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def bits_to_int(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    return bytes(bits_to_int(bits[8 * i:8 * i + 8]) for i in range(len(bits) // 8))


# --------------------------------------------------------------------------
# Whitening
# --------------------------------------------------------------------------

def whitening_sequence(channel, count):
    register = [1] + [(channel >> (5 - i)) & 1 for i in range(6)]
    sequence = []
    for _ in range(count):
        out = register[6]
        sequence.append(out)
        register = [out,
                    register[0],
                    register[1],
                    register[2],
                    register[3] ^ out,
                    register[4],
                    register[5]]
    return sequence


def whiten(bits, channel):
    sequence = whitening_sequence(channel, len(bits))
    return [bit ^ mask for bit, mask in zip(bits, sequence)]


# --------------------------------------------------------------------------
# CRC-24
# --------------------------------------------------------------------------

def crc24(bits, init):
    register = init & 0xFFFFFF
    for bit in bits:
        feedback = bit ^ (register >> 23)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def crc_bits(value):
    return [(value >> (23 - i)) & 1 for i in range(24)]


def crc_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# --------------------------------------------------------------------------
# Convolutional code and pattern mapper
# --------------------------------------------------------------------------

def encode_step(state, bit):
    x2 = (state >> 2) & 1
    x1 = (state >> 1) & 1
    x0 = state & 1
    a0 = bit ^ x2 ^ x1 ^ x0
    a1 = bit ^ x1 ^ x0
    return a0, a1, (bit << 2) | (state >> 1)


def convolutional_encode(bits):
    state = 0
    coded = []
    for bit in bits:
        a0, a1, state = encode_step(state, bit)
        coded.append(a0)
        coded.append(a1)
    return coded


def map_symbols(coded, coding_s2):
    if coding_s2:
        return list(coded)
    symbols = []
    for bit in coded:
        symbols.extend((1, 1, 0, 0) if bit else (0, 0, 1, 1))
    return symbols


def block2_bit_count(length):
    return 8 * length + 43


def block2_symbol_count(length, coding_s2):
    return (2 if coding_s2 else 8) * block2_bit_count(length)


# --------------------------------------------------------------------------
# Packet framing
# --------------------------------------------------------------------------

def block1_bits(access_address, coding_indicator):
    return int_to_bits(access_address, 32) + int_to_bits(coding_indicator, 2) + [0, 0, 0]


def block2_bits(pdu, crc_init, whitening, channel, crc_flip=0):
    pdu_bits = bytes_to_bits(pdu)
    crc = crc24(pdu_bits, crc_init) ^ crc_flip
    protected = pdu_bits + crc_bits(crc)
    if whitening:
        protected = whiten(protected, channel)
    return protected + [0, 0, 0]


def packet_symbols(access_address, coding_s2, pdu, crc_init, whitening, channel,
                   coding_indicator=None, crc_flip=0, delay_bits=0):
    """Symbol values (0 or 1) from the first preamble symbol to the end of TERM2.

    delay_bits inserts that many coded zero bits at S=8 between the preamble
    and the access address, which moves the true start by whole candidates.
    """
    if coding_indicator is None:
        coding_indicator = 1 if coding_s2 else 0
    symbols = list(PREAMBLE_PATTERN) * PREAMBLE_REPEATS
    symbols += map_symbols(convolutional_encode([0] * delay_bits), False)
    symbols += map_symbols(convolutional_encode(block1_bits(access_address, coding_indicator)), False)
    block2 = block2_bits(pdu, crc_init, whitening, channel, crc_flip)
    symbols += map_symbols(convolutional_encode(block2), coding_s2)
    return symbols
