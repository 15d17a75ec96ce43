import random

SUBCHANNELS = 3
WIRES = 4
SYMBOLS = 4

# Hadamard rows of the three subchannels
CODE = (
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)

# Coefficient indexes
INDEX_WEIGHT = 0x00
INDEX_OFFSET = 0x0C
INDEX_TAP = 0x10
INDEX_H1 = 0x1C
INDEX_TARGET = 0x20

ACC_MIN = -8192
ACC_MAX = 8191

FREEZE_WEIGHT = 0
FREEZE_OFFSET = 1
FREEZE_TAP = 2
FREEZE_H1 = 3
FREEZE_TARGET = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat10(value):
    if value > 511:
        return 511
    if value < -512:
        return -512
    return value


def coefficient(acc):
    return acc >> 8


def weight_index(s, i):
    return INDEX_WEIGHT + 4 * s + i


def tap_index(s, j):
    return INDEX_TAP + 4 * s + j


def used_indexes(ffe_taps):
    indexes = list(range(INDEX_WEIGHT, INDEX_TAP))
    for s in range(SUBCHANNELS):
        indexes += [tap_index(s, j) for j in range(ffe_taps)]
    indexes += [INDEX_H1 + s for s in range(SUBCHANNELS)]
    indexes += [INDEX_TARGET + s for s in range(SUBCHANNELS)]
    return sorted(indexes)


def reset_accumulators(ffe_taps):
    acc = {}
    for s in range(SUBCHANNELS):
        for i in range(WIRES):
            acc[weight_index(s, i)] = 8 * CODE[s][i] * 256 + 0x80
    for i in range(WIRES):
        acc[INDEX_OFFSET + i] = 0x80
    for s in range(SUBCHANNELS):
        for j in range(ffe_taps):
            acc[tap_index(s, j)] = 0x1080 if j == 1 else 0x80
        acc[INDEX_H1 + s] = 0x80
        acc[INDEX_TARGET + s] = 0x480
    return acc


def step_accumulator(acc, up, floor=None):
    """One sign-sign step, blocked at the 14-bit limits and at a floor."""
    if up:
        if acc < ACC_MAX:
            return acc + 1
        return acc
    if acc <= ACC_MIN:
        return acc
    if floor is not None and acc <= 256 * floor:
        return acc
    return acc - 1


def pack_inputs(fields):
    """Input vector word of one cycle, as in the verification section."""
    word = fields.get("adc_data", 0)
    word |= (fields.get("cfg_floor_main", 0) & 0x3F) << 96
    word |= (fields.get("cfg_floor_target", 0) & 0x3F) << 102
    word |= (fields.get("cfg_freeze", 0) & 0x1F) << 108
    word |= (fields.get("cfg_rate", 0) & 0xF) << 113
    word |= (fields.get("cfg_wdata", 0) & 0x3F) << 117
    word |= (fields.get("cfg_addr", 0) & 0x3F) << 123
    word |= (fields.get("cfg_write", 0) & 1) << 129
    word |= (fields.get("cfg_valid", 0) & 1) << 130
    word |= (fields.get("rst_n", 1) & 1) << 131
    return word


def pack_outputs(outputs, check):
    word = outputs["rx_data"] & 0xFFF
    word |= (outputs["rx_error"] & 7) << 12
    word |= (outputs["cfg_rdata"] & 0x3FFF) << 16
    word |= (outputs["cfg_ack"] & 1) << 30
    word |= (1 if check else 0) << 31
    return word


def pack_adc(samples):
    """samples[i][k] are signed 6-bit values of wire i, symbol k."""
    word = 0
    for i in range(WIRES):
        for k in range(SYMBOLS):
            word |= (samples[i][k] & 0x3F) << (6 * (4 * i + k))
    return word


class RxdspTileModel:
    """Registers of the tile, advanced one clock edge per call of step()."""

    def __init__(self, ffe_taps=4, seed=None):
        if not 2 <= ffe_taps <= 4:
            raise ValueError("ffe_taps must be 2 to 4")
        self.taps = ffe_taps
        self.window = ffe_taps + 3
        self.rng = random.Random(seed)
        self.random_start = seed is not None
        self._start_state()

    # UNRESET STATE

    def _value(self, bits, is_signed=True):
        if not self.random_start:
            return 0
        value = self.rng.getrandbits(bits)
        return signed(value, bits) if is_signed else value

    def _array(self, shape, bits, is_signed=True):
        if len(shape) == 1:
            return [self._value(bits, is_signed) for _ in range(shape[0])]
        return [self._array(shape[1:], bits, is_signed) for _ in range(shape[0])]

    def _start_state(self):
        taps = self.taps
        window = self.window
        v = self._value
        a = self._array

        # input ports
        self.adc = a((WIRES, SYMBOLS), 6)
        self.cfg_valid = v(1, False)
        self.cfg_write = v(1, False)
        self.cfg_addr = v(6, False)
        self.cfg_wdata = v(6)
        self.rate = v(4, False)
        self.freeze = v(5, False)
        self.floor_target = v(6)
        self.floor_main = v(6)

        # comparator network
        self.product = a((SUBCHANNELS, WIRES, SYMBOLS), 13)
        self.comparator = a((SUBCHANNELS, SYMBOLS), 10)
        self.input_negative = [a((WIRES, SYMBOLS), 1, False) for _ in range(7)]

        # feed-forward equalizer
        self.hold = a((SUBCHANNELS, SYMBOLS), 10)
        self.tail = a((SUBCHANNELS, 2), 10)
        self.ffe_product = a((SUBCHANNELS, taps, SYMBOLS), 16)
        self.ffe_out = a((SUBCHANNELS, SYMBOLS), 10)
        self.window_negative = [a((SUBCHANNELS, window), 1, False) for _ in range(4)]

        # decision feedback equalizer
        self.slice_high = a((SUBCHANNELS, SYMBOLS), 1, False)
        self.slice_low = a((SUBCHANNELS, SYMBOLS), 1, False)
        self.slicer_input = a((SUBCHANNELS, SYMBOLS), 10)
        self.decision = a((SUBCHANNELS, SYMBOLS), 1, False)
        self.last_decision = a((SUBCHANNELS,), 1, False)
        self.decided_input = a((SUBCHANNELS, SYMBOLS), 10)

        # error slicer and regressors
        self.equalized = a((SUBCHANNELS,), 11)
        self.sample_decision = a((SUBCHANNELS,), 1, False)
        self.sample_previous = a((SUBCHANNELS,), 1, False)
        self.sample_input_negative = a((WIRES,), 1, False)
        self.sample_window_negative = a((SUBCHANNELS, taps), 1, False)
        self.sample_valid = v(1, False)
        self.error = a((SUBCHANNELS,), 1, False)
        self.update_decision = a((SUBCHANNELS,), 1, False)
        self.update_previous = a((SUBCHANNELS,), 1, False)
        self.update_input_negative = a((WIRES,), 1, False)
        self.update_window_negative = a((SUBCHANNELS, taps), 1, False)
        self.update_valid = v(1, False)

        # adaptation control
        self.count = v(15, False)
        self.slot = v(2, False)
        self.acc = {index: v(14) for index in used_indexes(taps)}

        # configuration response
        self.cfg_ack = v(1, False)
        self.cfg_rdata = v(14, False)

    # COEFFICIENTS

    def weight(self, s, i):
        return coefficient(self.acc[weight_index(s, i)])

    def offset(self, i):
        return coefficient(self.acc[INDEX_OFFSET + i])

    def tap(self, s, j):
        return coefficient(self.acc[tap_index(s, j)])

    def h1(self, s):
        return coefficient(self.acc[INDEX_H1 + s])

    def target(self, s):
        return coefficient(self.acc[INDEX_TARGET + s])

    def read_accumulator(self, index):
        return self.acc.get(index, 0) & 0x3FFF

    # PORTS

    def outputs(self):
        rx_data = 0
        rx_error = 0
        for s in range(SUBCHANNELS):
            for k in range(SYMBOLS):
                rx_data |= self.decision[s][k] << (4 * s + k)
            rx_error |= self.error[s] << s
        return {
            "rx_data": rx_data,
            "rx_error": rx_error,
            "cfg_ack": self.cfg_ack,
            "cfg_rdata": self.cfg_rdata,
            "scan_out": 0,
        }

    def step(self, inputs):
        """Apply one cycle's inputs and return the outputs of that cycle."""
        result = self.outputs()
        self._edge(inputs)
        return result

    # CLOCK EDGE

    def _edge(self, inputs):
        taps = self.taps
        reset = not inputs.get("rst_n", 1)
        adc_word = inputs.get("adc_data", 0)

        # comparator products
        product = [[[0] * SYMBOLS for _ in range(WIRES)] for _ in range(SUBCHANNELS)]
        input_negative = [[0] * SYMBOLS for _ in range(WIRES)]
        for i in range(WIRES):
            offset = self.offset(i)
            for k in range(SYMBOLS):
                u = self.adc[i][k] + offset
                input_negative[i][k] = 1 if u < 0 else 0
                for s in range(SUBCHANNELS):
                    product[s][i][k] = self.weight(s, i) * u

        # comparator sums
        comparator = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]
        for s in range(SUBCHANNELS):
            for k in range(SYMBOLS):
                total = sum(self.product[s][i][k] for i in range(WIRES))
                comparator[s][k] = sat10(total >> 2)

        # block hold and tap window
        hold = [row[:] for row in self.comparator]
        tail = [[self.hold[s][2], self.hold[s][3]] for s in range(SUBCHANNELS)]
        ffe_product = [[[0] * SYMBOLS for _ in range(taps)] for _ in range(SUBCHANNELS)]
        window_negative = [[0] * self.window for _ in range(SUBCHANNELS)]
        for s in range(SUBCHANNELS):
            # window position m holds c[n] of block symbol m - (taps - 2)
            window = self.tail[s][4 - taps:] + self.hold[s] + [self.comparator[s][0]]
            for m in range(self.window):
                window_negative[s][m] = 1 if window[m] < 0 else 0
            for j in range(taps):
                f = self.tap(s, j)
                for k in range(SYMBOLS):
                    ffe_product[s][j][k] = f * window[k + 1 - j + taps - 2]

        # tap sums
        ffe_out = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]
        for s in range(SUBCHANNELS):
            for k in range(SYMBOLS):
                total = sum(self.ffe_product[s][j][k] for j in range(taps))
                ffe_out[s][k] = sat10(total >> 4)

        # speculative slicers
        slice_high = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]
        slice_low = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]
        for s in range(SUBCHANNELS):
            level = 16 * self.h1(s)
            for k in range(SYMBOLS):
                y = self.ffe_out[s][k]
                slice_high[s][k] = 1 if y - level >= 0 else 0
                slice_low[s][k] = 1 if y + level >= 0 else 0

        # decision loop
        decision = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]
        last_decision = [0] * SUBCHANNELS
        for s in range(SUBCHANNELS):
            previous = self.decision[s][3]
            last_decision[s] = previous
            for k in range(SYMBOLS):
                if previous:
                    previous = self.slice_high[s][k]
                else:
                    previous = self.slice_low[s][k]
                decision[s][k] = previous
        if reset:
            decision = [[0] * SYMBOLS for _ in range(SUBCHANNELS)]

        # slot selection
        k = self.slot
        mask = (1 << self.rate) - 1
        strobe = 1 if (self.count & mask) == 0 else 0
        equalized = [0] * SUBCHANNELS
        sample_decision = [0] * SUBCHANNELS
        sample_previous = [0] * SUBCHANNELS
        sample_window_negative = [[0] * taps for _ in range(SUBCHANNELS)]
        for s in range(SUBCHANNELS):
            if k == 0:
                previous = self.last_decision[s]
            else:
                previous = self.decision[s][k - 1]
            level = 16 * self.h1(s)
            y = self.decided_input[s][k]
            equalized[s] = y - level if previous else y + level
            sample_decision[s] = self.decision[s][k]
            sample_previous[s] = previous
            for j in range(taps):
                sample_window_negative[s][j] = self.window_negative[3][s][k + 1 - j + taps - 2]
        sample_input_negative = [self.input_negative[6][i][k] for i in range(WIRES)]

        # error slicer
        error = [0] * SUBCHANNELS
        for s in range(SUBCHANNELS):
            level = 16 * self.target(s)
            e = self.equalized[s] - level if self.sample_decision[s] else self.equalized[s] + level
            error[s] = 1 if e < 0 else 0

        # accumulators
        acc = self.acc
        new_acc = dict(acc)
        if self.update_valid:
            self._update(new_acc)
        cfg_hit = self.cfg_valid and self.cfg_write and self.cfg_addr in acc
        if cfg_hit:
            new_acc[self.cfg_addr] = self.cfg_wdata * 256 + 0x80

        # configuration response
        if self.cfg_valid:
            cfg_ack = 1
            cfg_rdata = 0 if self.cfg_write else self.read_accumulator(self.cfg_addr)
        else:
            cfg_ack = 0
            cfg_rdata = self.cfg_rdata

        # REGISTER UPDATE

        self.update_decision = self.sample_decision
        self.update_previous = self.sample_previous
        self.update_input_negative = self.sample_input_negative
        self.update_window_negative = self.sample_window_negative
        self.update_valid = 0 if reset else self.sample_valid
        self.error = [0] * SUBCHANNELS if reset else error

        self.equalized = equalized
        self.sample_decision = sample_decision
        self.sample_previous = sample_previous
        self.sample_input_negative = sample_input_negative
        self.sample_window_negative = sample_window_negative
        self.sample_valid = 0 if reset else strobe

        self.decided_input = [row[:] for row in self.slicer_input]
        self.last_decision = last_decision
        self.decision = decision
        self.slicer_input = [row[:] for row in self.ffe_out]
        self.slice_high = slice_high
        self.slice_low = slice_low
        self.ffe_out = ffe_out
        self.ffe_product = ffe_product
        self.hold = hold
        self.tail = tail
        self.comparator = comparator
        self.product = product
        self.input_negative = [input_negative] + self.input_negative[:-1]
        self.window_negative = [window_negative] + self.window_negative[:-1]

        if reset:
            self.count = 0
            self.slot = 0
            self.acc = reset_accumulators(taps)
        else:
            self.count = (self.count + 1) & 0x7FFF
            self.slot = (self.slot + strobe) & 3
            self.acc = new_acc

        self.cfg_ack = 0 if reset else cfg_ack
        self.cfg_rdata = 0 if reset else cfg_rdata

        # input ports
        self.adc = [[signed(adc_word >> (6 * (4 * i + k)), 6) for k in range(SYMBOLS)] for i in range(WIRES)]
        self.cfg_write = inputs.get("cfg_write", 0) & 1
        self.cfg_addr = inputs.get("cfg_addr", 0) & 0x3F
        self.cfg_wdata = signed(inputs.get("cfg_wdata", 0), 6)
        self.cfg_valid = 0 if reset else inputs.get("cfg_valid", 0) & 1
        self.rate = inputs.get("cfg_rate", 0) & 0xF
        self.freeze = inputs.get("cfg_freeze", 0) & 0x1F
        self.floor_target = signed(inputs.get("cfg_floor_target", 0), 6)
        self.floor_main = signed(inputs.get("cfg_floor_main", 0), 6)

    # SIGN-SIGN UPDATE

    def _update(self, acc):
        """Steps of one update from the registered error bit and regressor signs."""
        taps = self.taps
        freeze = self.freeze
        error = self.error

        if not freeze >> FREEZE_WEIGHT & 1:
            for s in range(SUBCHANNELS):
                for i in range(WIRES):
                    index = weight_index(s, i)
                    up = error[s] ^ self.update_input_negative[i]
                    acc[index] = step_accumulator(self.acc[index], up)

        if not freeze >> FREEZE_OFFSET & 1:
            for i in range(WIRES):
                agree = 0
                for s in range(SUBCHANNELS):
                    weight_negative = 1 if self.weight(s, i) < 0 else 0
                    agree += 1 - (error[s] ^ weight_negative)
                index = INDEX_OFFSET + i
                acc[index] = step_accumulator(self.acc[index], agree < 2)

        if not freeze >> FREEZE_TAP & 1:
            for s in range(SUBCHANNELS):
                for j in range(taps):
                    index = tap_index(s, j)
                    up = error[s] ^ self.update_window_negative[s][j]
                    floor = self.floor_main if j == 1 else None
                    acc[index] = step_accumulator(self.acc[index], up, floor)

        if not freeze >> FREEZE_H1 & 1:
            for s in range(SUBCHANNELS):
                index = INDEX_H1 + s
                up = error[s] ^ self.update_previous[s]
                acc[index] = step_accumulator(self.acc[index], up)

        if not freeze >> FREEZE_TARGET & 1:
            for s in range(SUBCHANNELS):
                index = INDEX_TARGET + s
                up = error[s] ^ self.update_decision[s]
                acc[index] = step_accumulator(self.acc[index], up, self.floor_target)


# SYMBOL-RATE FAST PATH

def comparator_stream(samples, weights, offsets):
    """Comparator outputs c[n] of one subchannel for fixed W and O.

    samples is a numpy array of wire samples, shape (4, n). The arithmetic is
    that of stages 1 and 2.
    """
    import numpy

    total = numpy.zeros(samples.shape[1], dtype=numpy.int64)
    for i in range(WIRES):
        total += weights[i] * (samples[i].astype(numpy.int64) + offsets[i])
    return numpy.clip(total >> 2, -512, 511)


def adapt_symbol_rate(comparator, tap_accumulators, target_accumulator, floor_target, floor_main, updates):
    """Sign-sign adaptation of one subchannel's FFE taps and target level.

    Each update trains on the next symbol of the comparator stream, with W, O
    and h1 frozen and h1 at 0, and with the coefficients of the update before
    it. It leaves out only the pipeline delay between the use of a coefficient
    and its update, which is far shorter than the 256 updates that change a
    coefficient by one. Returns the final accumulators and counts.
    """
    taps = len(tap_accumulators)
    acc_taps = list(tap_accumulators)
    acc_target = target_accumulator
    c = [int(v) for v in comparator]
    negative = [1 if v < 0 else 0 for v in c]
    lowest_target = acc_target >> 8
    lowest_main = acc_taps[1] >> 8
    disagree = 0
    decisions = []
    for n in range(taps - 2, taps - 2 + updates):
        total = 0
        for j in range(taps):
            total += (acc_taps[j] >> 8) * c[n + 1 - j]
        y = sat10(total >> 4)
        d = 1 if y >= 0 else 0
        level = 16 * (acc_target >> 8)
        error = 1 if (y - level if d else y + level) < 0 else 0
        if negative[n] == d:
            disagree += 1
        decisions.append(d)

        acc_target = step_accumulator(acc_target, error ^ d, floor_target)
        for j in range(taps):
            floor = floor_main if j == 1 else None
            acc_taps[j] = step_accumulator(acc_taps[j], error ^ negative[n + 1 - j], floor)
        lowest_target = min(lowest_target, acc_target >> 8)
        lowest_main = min(lowest_main, acc_taps[1] >> 8)
    return {
        "taps": acc_taps,
        "target": acc_target,
        "lowest_target": lowest_target,
        "lowest_main": lowest_main,
        "disagree": disagree,
        "decisions": decisions,
    }
