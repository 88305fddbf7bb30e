# ==========================================================================
# registers.py
# Ring registers and the core's configuration copy
# ==========================================================================

RING_NODE      = 0x31
IDENTIFIER     = 0xC0DE0001
PORT_STRIDE    = 0x10
IDENTIFIER_ADDRESS = 0x20

OFFSET_CTRL      = 0x0
OFFSET_ADDRESS   = 0x1
OFFSET_CRC_INIT  = 0x2
OFFSET_THRESHOLD = 0x3
OFFSET_SHIFT     = 0x4
OFFSET_SCALE     = 0x5
OFFSET_IDLE      = 0x6
OFFSET_RECORDS   = 0x8
OFFSET_OVERRUNS  = 0x9

# offset: (mask, reset value)
WRITABLE = {
    OFFSET_CTRL:      (0xFF,       (37 << 2) | (1 << 1)),
    OFFSET_ADDRESS:   (0xFFFFFFFF, 0x8E89BED6),
    OFFSET_CRC_INIT:  (0xFFFFFF,   0x555555),
    OFFSET_THRESHOLD: (0x3FF,      540),
    OFFSET_SHIFT:     (0xF,        8),
    OFFSET_SCALE:     (0xFF,       16),
    OFFSET_IDLE:      (0xFFFF,     4096),
}


class PortConfig:
    def __init__(self, values):
        control = values[OFFSET_CTRL]
        self.enable = control & 1
        self.whiten = (control >> 1) & 1
        self.channel = (control >> 2) & 0x3F
        self.access_address = values[OFFSET_ADDRESS]
        self.crc_init = values[OFFSET_CRC_INIT]
        self.sync_threshold = values[OFFSET_THRESHOLD]
        self.freq_shift = values[OFFSET_SHIFT]
        self.demap_scale = values[OFFSET_SCALE]
        self.idle_cycles = values[OFFSET_IDLE]
        self.values = dict(values)

    @property
    def shift(self):
        return 8 + self.freq_shift

    def same(self, other):
        return self.values == other.values


def reset_values():
    return {offset: reset for offset, (_, reset) in WRITABLE.items()}


def default_config():
    return PortConfig(reset_values())


class RegisterFile:
    def __init__(self):
        self.ports = [reset_values(), reset_values()]

    def reset(self):
        self.ports = [reset_values(), reset_values()]

    @staticmethod
    def decode(address):
        if address >= 2 * PORT_STRIDE:
            return None, None
        return address // PORT_STRIDE, address % PORT_STRIDE

    def write(self, address, data):
        """Apply a write; return the port whose configuration it changed, or None."""
        port, offset = self.decode(address)
        if port is None or offset not in WRITABLE:
            return None
        mask = WRITABLE[offset][0]
        self.ports[port][offset] = data & mask
        return port

    def read(self, address, records, overruns):
        if address == IDENTIFIER_ADDRESS:
            return IDENTIFIER
        port, offset = self.decode(address)
        if port is None:
            return 0
        if offset in WRITABLE:
            return self.ports[port][offset]
        if offset == OFFSET_RECORDS:
            return records[port] & 0xFFFF
        if offset == OFFSET_OVERRUNS:
            return overruns[port] & 0xFFFF
        return 0

    def config(self, port):
        return PortConfig(self.ports[port])


def control_value(enable=1, whiten=1, channel=37):
    return (channel << 2) | (whiten << 1) | enable
