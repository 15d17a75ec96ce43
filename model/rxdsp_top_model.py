"""Cycle-accurate, bit-exact model of the top's lane data path."""

SUBCHANNELS = 3
LANES = 16
HISTORY_MASK = (1 << 31) - 1
COUNT_MAX = 0xFFFF

# Checker fill levels
FILL_FULL = 32
FILL_ENABLE = 24

# Lane register offsets (word index inside the lane's window)
OFFSET_DESKEW = 0x00
OFFSET_PRBS_CTRL = 0x01
OFFSET_COUNT0 = 0x02
OFFSET_CAPTURE = 0x08


def prbs31_bits(state, count):
    """Return count bits of x^31 + x^28 + 1 from a 31-bit state, oldest bit first, and the new state."""
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & HISTORY_MASK
        bits.append(bit)
    return bits, state


def depth(lane):
    """Bus stages from the centre to a lane."""
    return 8 - lane if lane < 8 else lane - 7


def capture_wait(lane):
    """Cycles a lane holds a capture command before it copies."""
    return 8 - depth(lane)


class Checker:
    """One subchannel's PRBS31 checker and saturating counter."""

    def __init__(self):
        self.history = 0
        self.cycle_errors = 0
        self.count = 0

    def errors(self, bits, invert):
        history = self.history
        if invert:
            locked = history == HISTORY_MASK
        else:
            locked = history == 0
        if locked:
            return 4
        total = 0
        for k in range(4):
            predicted = ((history >> (30 - k)) ^ (history >> (27 - k)) ^ invert) & 1
            total += bits[k] ^ predicted
        return total

    def step(self, bits, enable, invert, counting, clear):
        errors = self.errors(bits, invert)
        count = min(self.count + self.cycle_errors, COUNT_MAX)
        if clear:
            self.cycle_errors = 0
            self.count = 0
        else:
            self.cycle_errors = errors if counting else 0
            self.count = count
        if enable:
            shifted = self.history << 4
            for k in range(4):
                shifted |= bits[k] << (3 - k)
            self.history = shifted & HISTORY_MASK


class Lane:
    """A lane from its tile's rx_data to its link_data, stepped once per lane clock edge."""

    def __init__(self):
        self.window = [0] * 9
        self.link = 0
        self.cycles = 0
        self.symbols = 0
        self.enable = 0
        self.invert = 0
        self.fill = 0
        self.checkers = [Checker() for _ in range(SUBCHANNELS)]
        self.captured = 0

    def aligned(self):
        newer = self.window[self.cycles]
        older = self.window[self.cycles + 1]
        word = 0
        for s in range(SUBCHANNELS):
            pair = (((newer >> (4 * s)) & 0xF) << 4) | ((older >> (4 * s)) & 0xF)
            word |= ((pair >> (4 - self.symbols)) & 0xF) << (4 * s)
        return word

    def counting(self):
        return self.enable and self.fill == FILL_FULL

    def read(self, offset):
        if offset == OFFSET_DESKEW:
            return (self.symbols << 4) | self.cycles
        if offset == OFFSET_PRBS_CTRL:
            return (self.invert << 1) | self.enable
        if OFFSET_COUNT0 <= offset < OFFSET_COUNT0 + SUBCHANNELS:
            return self.checkers[offset - OFFSET_COUNT0].count
        if offset == OFFSET_CAPTURE:
            return self.captured
        return 0

    def step(self, rx_data, lane_enable=1, write=None, capture=False):
        """Advance one edge. write is (offset, data) of a lane register write in this cycle."""
        clear = write is not None and write[0] == OFFSET_PRBS_CTRL and (write[1] >> 2) & 1
        counting = self.counting()

        for s, checker in enumerate(self.checkers):
            bits = [(self.link >> (4 * s + k)) & 1 for k in range(4)]
            checker_history = checker.history
            checker.step(bits, self.enable, self.invert, counting, clear)
            if s == 0 and capture:
                self.captured = checker_history

        if not lane_enable:
            self.fill = 0
        elif not self.enable:
            self.fill = FILL_ENABLE
        elif self.fill != FILL_FULL:
            self.fill += 1

        self.link = self.aligned()
        self.window = [rx_data & 0xFFF] + self.window[:8]

        if write is not None and write[0] == OFFSET_DESKEW:
            self.cycles = write[1] & 0x7
            self.symbols = (write[1] >> 4) & 0x3
        if write is not None and write[0] == OFFSET_PRBS_CTRL:
            self.enable = write[1] & 1
            self.invert = (write[1] >> 1) & 1
        return self.link
