"""Bit-exact reference model of the Matheson-ACQ acquisition engine.

Needs Python 3.8 or later and numpy.
"""

import numpy as np

PHASES = 512
SLICES = 4
MARKER = 0xA5

OP_WRITE_REG = 0x1
OP_LOAD_CODE = 0x2
OP_START = 0x3
OP_ABORT = 0x4
OP_DUMP = 0x5
OP_STATUS = 0x6

REG_CODE = 0x00
REG_BASE = 0x01
REG_DWELL = 0x02
REG_FREQ = 0x04
REG_PHASE = 0x08
REG_WEIGHT = 0x10

RESET_REGISTERS = {
    REG_CODE: 0x0000_0FFB,
    REG_BASE: 0,
    REG_DWELL: 0,
    REG_FREQ + 0: 0, REG_FREQ + 1: 0, REG_FREQ + 2: 0, REG_FREQ + 3: 0,
    REG_PHASE + 0: 0, REG_PHASE + 1: 0, REG_PHASE + 2: 0, REG_PHASE + 3: 0,
    REG_WEIGHT + 0: 0x795B_B597,
    REG_WEIGHT + 1: 0x6A6A_A6A6,
    REG_WEIGHT + 2: 0x6AA6_6AA6,
}

TMBOC_BOC61_CHIPS = (0, 4, 6, 29)

COS_TABLE = (3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1, 0, 1, 2, 3)
SIN_TABLE = (0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1)

COHERENT_MIN = -32768
COHERENT_MAX = 32767
GRID_MAX = 2**32 - 1

KIND_PEAK = 0x1
KIND_GRID = 0x2
KIND_STATUS = 0x3
KIND_ABORT_DONE = 0x4

FLAG_FRAMING = 1 << 0
FLAG_REFUSED = 1 << 1
FLAG_LATE = 1 << 2
FLAG_OVERRUN = 1 << 3
FLAG_FE_RESET = 1 << 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    """Configuration registers as the engine sees them after a set of writes."""

    def __init__(self, writes=()):
        self.registers = dict(RESET_REGISTERS)
        for address, value in writes:
            self.write(address, value)

    def write(self, address, value):
        if address in self.registers:
            self.registers[address] = value & 0xFFFF_FFFF

    @property
    def code_length(self):
        return (self.registers[REG_CODE] & 0x3FFF) + 1

    @property
    def tmboc(self):
        return (self.registers[REG_CODE] >> 16) & 1

    @property
    def base(self):
        return self.registers[REG_BASE] & 0xFFFF

    @property
    def ncoh(self):
        return (self.registers[REG_DWELL] & 0xFFF) + 1

    @property
    def nnc(self):
        return ((self.registers[REG_DWELL] >> 12) & 0xFF) + 1

    @property
    def shift(self):
        return (self.registers[REG_DWELL] >> 20) & 0xF

    def freq(self, slice_index):
        return self.registers[REG_FREQ + slice_index]

    def phase(self, slice_index):
        return self.registers[REG_PHASE + slice_index]

    def weight_table(self, index):
        word = self.registers[REG_WEIGHT + index]
        return [signed(word >> (4 * j), 4) for j in range(8)]

    def start_allowed(self):
        return self.base < 4 * self.code_length


class CodeMemory:
    """The 512 x 32 code memory, written by LOAD_CODE packets.

    No reset clears the words. ``loaded`` is cleared by a core reset and set by
    the first code word that an accepted LOAD_CODE writes after it.
    """

    def __init__(self):
        self.words = [0] * 512
        self.loaded = False

    def load(self, first_address, data):
        for offset, word in enumerate(data):
            self.words[(first_address + offset) % 512] = word & 0xFFFF_FFFF
        if len(data) != 0:
            self.loaded = True

    def core_reset(self):
        self.loaded = False

    def chip(self, index):
        return (self.words[index // 32] >> (index % 32)) & 1


def weights(config, code):
    """Weight w[m] for m = 0 .. 4L-1."""
    length = config.code_length
    cboc = config.weight_table(0)
    boc11 = config.weight_table(1)
    boc61 = config.weight_table(2)
    table = np.zeros(4 * length, dtype=np.int64)
    for chip_index in range(length):
        chip = code.chip(chip_index)
        if not config.tmboc:
            row = cboc
        elif chip_index % 33 in TMBOC_BOC61_CHIPS:
            row = boc61
        else:
            row = boc11
        for position in range(4):
            table[4 * chip_index + position] = row[2 * position + chip]
    return table


def sat6(value):
    return np.clip(value, -32, 31)


def wipe(samples_i, samples_q, freq, phase):
    """Carrier wipe-off of one slice over the samples of a dwell."""
    count = len(samples_i)
    theta = (phase + np.arange(count, dtype=np.uint64) * np.uint64(freq)) & np.uint64(0xFFFF_FFFF)
    k = (theta >> np.uint64(28)).astype(np.int64)
    cos = np.array(COS_TABLE, dtype=np.int64)[k]
    sin = np.array(SIN_TABLE, dtype=np.int64)[k]
    i = np.asarray(samples_i, dtype=np.int64)
    q = np.asarray(samples_q, dtype=np.int64)
    return sat6(i * cos + q * sin), sat6(q * cos - i * sin)


def round_shift(partial, shift):
    if shift == 0:
        return partial
    return (partial + (1 << (shift - 1))) >> shift


def envelope(coherent_i, coherent_q):
    magnitude_i = np.abs(coherent_i)
    magnitude_q = np.abs(coherent_q)
    return np.maximum(magnitude_i, magnitude_q) + np.minimum(magnitude_i, magnitude_q) // 2


def dwell_samples(config, taps):
    return taps * config.ncoh * config.nnc


def run_dwell(config, code, samples_i, samples_q, taps):
    """Grid G[slice][phase] after one dwell over the given samples."""
    count = dwell_samples(config, taps)
    if len(samples_i) != count or len(samples_q) != count:
        raise ValueError("a dwell takes %d samples" % count)
    table = weights(config, code)
    period = len(table)
    phases = np.arange(PHASES, dtype=np.int64)
    taps_index = np.arange(taps, dtype=np.int64)
    grid = np.zeros((SLICES, PHASES), dtype=np.int64)
    for slice_index in range(SLICES):
        wiped_i, wiped_q = wipe(samples_i, samples_q, config.freq(slice_index), config.phase(slice_index))
        noncoherent = np.zeros(PHASES, dtype=np.int64)
        for interval in range(config.nnc):
            coherent_i = np.zeros(PHASES, dtype=np.int64)
            coherent_q = np.zeros(PHASES, dtype=np.int64)
            for block_in_interval in range(config.ncoh):
                block = interval * config.ncoh + block_in_interval
                first = block * taps
                index = (config.base + first + taps_index[None, :] + phases[:, None]) % period
                block_weights = table[index]
                partial_i = block_weights @ wiped_i[first:first + taps]
                partial_q = block_weights @ wiped_q[first:first + taps]
                rounded_i = round_shift(partial_i, config.shift)
                rounded_q = round_shift(partial_q, config.shift)
                if block_in_interval == 0:
                    coherent_i = rounded_i
                    coherent_q = rounded_q
                else:
                    coherent_i = np.clip(coherent_i + rounded_i, COHERENT_MIN, COHERENT_MAX)
                    coherent_q = np.clip(coherent_q + rounded_q, COHERENT_MIN, COHERENT_MAX)
            energy = envelope(coherent_i, coherent_q)
            if interval == 0:
                noncoherent = energy
            else:
                noncoherent = np.minimum(noncoherent + energy, GRID_MAX)
        grid[slice_index] = noncoherent
    return grid


def peaks(row):
    """First and second peak of one slice: ((p1, g1), (p2, g2))."""
    row = np.asarray(row, dtype=np.int64)
    first = int(np.argmax(row))
    phases = np.arange(len(row))
    candidates = np.where(np.abs(phases - first) > 3, row, -1)
    second = int(np.argmax(candidates))
    return (first, int(row[first])), (second, int(row[second]))


def peak_word(slice_index, rank, phase, start, value):
    half = (start >> 16) & 0xFFFF if rank else start & 0xFFFF
    return (KIND_PEAK << 60) | (slice_index << 58) | (rank << 57) | (phase << 48) | (half << 32) | (value & 0xFFFF_FFFF)


def peak_words(grid, start):
    words = []
    for slice_index in range(SLICES):
        for rank, (phase, value) in enumerate(peaks(grid[slice_index])):
            words.append(peak_word(slice_index, rank, phase, start, value))
    return words


def grid_word(slice_index, phase, value):
    return (KIND_GRID << 60) | (slice_index << 58) | (phase << 48) | (value & 0xFFFF_FFFF)


def grid_words(grid):
    return [grid_word(s, p, int(grid[s][p])) for s in range(SLICES) for p in range(PHASES)]


def status_word(flags, state, count):
    return (KIND_STATUS << 60) | ((flags & 0x1F) << 40) | ((state & 0x7) << 36) | (count & 0xFFFF_FFFF)


def abort_done_word(cause, count):
    return (KIND_ABORT_DONE << 60) | ((cause & 1) << 32) | (count & 0xFFFF_FFFF)


def header(opcode, operand=0):
    return (MARKER << 24) | (opcode << 20) | operand


def write_reg_packet(address, value):
    return [header(OP_WRITE_REG, address & 0xFF), value & 0xFFFF_FFFF]


def load_code_packet(first_address, data):
    if not 1 <= len(data) <= 512:
        raise ValueError("a code packet holds 1 to 512 words")
    operand = ((len(data) - 1) << 9) | (first_address & 0x1FF)
    return [header(OP_LOAD_CODE, operand)] + [word & 0xFFFF_FFFF for word in data]


def start_packet(start):
    return [header(OP_START), start & 0xFFFF_FFFF]


def start_refused(config, code, busy=False):
    """A START consumed without effect, which sets REFUSED and never LATE."""
    return busy or not config.start_allowed() or not code.loaded


def start_is_late(start, count):
    return ((start - count) % 2**32) >= 2**31
