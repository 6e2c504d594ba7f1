from dataclasses import dataclass

# global registers
ID = 0x00
CONFIG = 0x01
CTRL = 0x02
CH_EN = 0x03
STATUS = 0x04
IRQ_STATUS = 0x05
IRQ_ENABLE = 0x06
FILL_MAX_CORE = 0x07
QPSK_LEVEL = 0x08
QAM_INNER = 0x09
QAM_OUTER = 0x0A
FILL_MAX_ENH = 0x0B
TBL_ADDR = 0x0C
TBL_I = 0x0D
TBL_Q = 0x0E

# channel registers, at CHANNEL_BASE + CHANNEL_STEP * c + offset
CHANNEL_BASE = 0x10
CHANNEL_STEP = 8
CH_MODE = 0
CH_GAIN = 1
CH_ALPHA = 2
CH_NR = 3
CH_NC = 4
CH_PI = 5
CH_STRIDE = 6
CH_SEED = 7

CHANNEL_WIDTHS = {CH_MODE: 1, CH_GAIN: 16, CH_ALPHA: 16, CH_NR: 13, CH_NC: 8, CH_PI: 2, CH_STRIDE: 13, CH_SEED: 16}
GEOMETRY = (CH_NR, CH_NC, CH_PI, CH_STRIDE, CH_SEED)

IRQ_OVF_CORE = 1 << 0
IRQ_OVF_ENH = 1 << 1
IRQ_ALIGN_ERR = 1 << 2
IRQ_CFG_REJECT = 1 << 3

ID_VALUE = 0x4B54
TABLE_SIZE = 256
POINTS_PER_CHANNEL = 64
OUT_MIN = -8192
OUT_MAX = 8191
FIFO_WORDS = 256
SOFT_RESET_CYCLES = 16

# the write side's fill runs ahead of the core side's mark by at most this many words
FILL_LAG = 6


def channel_register(channel, offset):
    return CHANNEL_BASE + CHANNEL_STEP * channel + offset


def capacity(n_ch):
    return 4096 * 4 // n_ch


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# seeds and frames

def lfsr_step(value):
    feedback = ((value >> 15) ^ (value >> 14) ^ (value >> 12) ^ (value >> 3)) & 1
    return ((value << 1) & 0xFFFF) | feedback


def frame_of(index, frames, size):
    return index * frames // size


def frame_starts(size, frames):
    return [-(-f * size // frames) for f in range(frames)]


def fec_block_frame(block, frames, columns):
    return block * frames // columns


# read order

def read_index(n, rows, columns, stride, seeds):
    column, row = divmod(n, rows)
    block = (column - row) % columns
    return block * rows + (stride * row + seeds[block]) % rows


def read_order(rows, columns, stride, seeds):
    return [read_index(n, rows, columns, stride, seeds) for n in range(rows * columns)]


# mappers

def core_point(label, mod, qpsk_level, qam_inner, qam_outer):
    if mod == 0:
        i = -qpsk_level if label & 0b10 else qpsk_level
        q = -qpsk_level if label & 0b01 else qpsk_level
        return i, q
    magnitude_i = qam_outer if label & 0b10 else qam_inner
    magnitude_q = qam_outer if label & 0b01 else qam_inner
    i = -magnitude_i if label & 0b1000 else magnitude_i
    q = -magnitude_q if label & 0b0100 else magnitude_q
    return i, q


def enh_point(label, word):
    magnitude_i = word & 0x7FFF
    magnitude_q = (word >> 16) & 0x7FFF
    i = -magnitude_i if label & 0x80 else magnitude_i
    q = -magnitude_q if label & 0x40 else magnitude_q
    return i, q


def table_address(tag, label, n_ch=4):
    if n_ch == 2:
        tag &= 1
    return (tag << 6) | (label & 0x3F)


# combiner

def combine_steps(core, enh, gain, alpha):
    product = gain * enh
    total = core * 256 + (product >> 8)
    scaled = alpha * total
    out = (scaled + (1 << 23)) >> 24
    out = max(OUT_MIN, min(OUT_MAX, out))
    assert fits_signed(product, 32) and fits_signed(total, 25) and fits_signed(scaled, 41)
    return product, total, scaled, out


def combine(core, enh, gain, alpha):
    return combine_steps(core, enh, gain, alpha)[3]


# vector words

def core_word(fec_start, tag, label):
    return (int(fec_start) << 6) | (tag << 4) | (label & 0xF)


def enh_word(fec_start, tag, label):
    return (int(fec_start) << 10) | (tag << 8) | (label & 0xFF)


def spi_word(address, data):
    return ((address & 0x7F) << 16) | (data & 0xFFFF)


def output_word(frame_start, i, q):
    return (int(frame_start) << 28) | ((i & 0x3FFF) << 14) | (q & 0x3FFF)


def decode_output_word(word):
    return bool(word >> 28 & 1), signed(word >> 14, 14), signed(word, 14)


@dataclass(frozen=True)
class InputCell:
    fec_start: bool
    tag: int
    label: int

    @classmethod
    def from_core_word(cls, word):
        return cls(bool(word >> 6 & 1), word >> 4 & 3, word & 0xF)

    @classmethod
    def from_enh_word(cls, word):
        return cls(bool(word >> 10 & 1), word >> 8 & 3, word & 0xFF)


@dataclass(frozen=True)
class OutputCell:
    frame_start: bool
    i: int
    q: int

    def word(self):
        return output_word(self.frame_start, self.i, self.q)


@dataclass(frozen=True)
class Geometry:
    rows: int
    columns: int
    frames: int
    stride: int

    @property
    def size(self):
        return self.rows * self.columns

    def check(self, cap):
        problems = []
        if not 32 <= self.rows <= 4096:
            problems.append(f"NR {self.rows} outside 32 to 4096")
        if not 1 <= self.columns <= 255:
            problems.append(f"NC {self.columns} outside 1 to 255")
        if self.size > cap:
            problems.append(f"S {self.size} over {cap}")
        if self.size < 64 * self.frames:
            problems.append(f"S {self.size} under 64 x P_I")
        if not 1 <= self.stride < self.rows or gcd(self.stride, self.rows) != 1:
            problems.append(f"stride {self.stride} not coprime with NR {self.rows} in range")
        if problems:
            raise ValueError("; ".join(problems))


def write_fill_limit(mark):
    return min(FIFO_WORDS, mark + FILL_LAG)


def gcd(a, b):
    while b:
        a, b = b, a % b
    return a


class RegisterFile:
    def __init__(self, n_ch=4):
        self.n_ch = n_ch
        self.values = {}
        self.table = [None] * TABLE_SIZE
        self.irq_status = 0
        self.fills = {FILL_MAX_CORE: 0, FILL_MAX_ENH: 0}
        self.input_reset_left = 0

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.n_ch
        if address == IRQ_STATUS:
            return self.irq_status
        return self.values.get(address, 0)

    def channel(self, channel, offset):
        return self.values.get(channel_register(channel, offset), 0)

    def enabled(self, channel):
        return bool(self.values.get(CH_EN, 0) >> channel & 1)

    def geometry(self, channel):
        return Geometry(
            rows=self.channel(channel, CH_NR),
            columns=self.channel(channel, CH_NC),
            frames=self.channel(channel, CH_PI) + 1,
            stride=self.channel(channel, CH_STRIDE),
        )

    def cycle(self, core_fill, enh_fill):
        self.fills = {FILL_MAX_CORE: core_fill, FILL_MAX_ENH: enh_fill}
        if self.input_reset_left:
            self.input_reset_left -= 1
            return
        for address, fill in self.fills.items():
            self.values[address] = max(self.values.get(address, 0), fill)

    def write(self, address, data):
        data &= 0xFFFF
        if address == IRQ_STATUS:
            self.irq_status &= ~data
            return
        if address == CTRL:
            # in the idle model the input-path reset only holds the fill marks
            if data & 1:
                self.input_reset_left = SOFT_RESET_CYCLES
            return
        if address in self.fills:
            if not self.input_reset_left:
                self.values[address] = self.fills[address]
            return
        if address == CH_EN:
            self.values[address] = data & ((1 << self.n_ch) - 1)
            return
        if address == IRQ_ENABLE:
            self.values[address] = data & 0xF
            return
        if address in (QPSK_LEVEL, QAM_INNER, QAM_OUTER):
            self.values[address] = data & 0x7FFF
            return
        if address == TBL_ADDR:
            self.values[address] = data & 0xFF
            return
        if address == TBL_I:
            self.values[address] = data
            return
        if address == TBL_Q:
            self.values[address] = data
            table_address_value = self.values.get(TBL_ADDR, 0)
            self.table[table_address_value] = (data << 16) | self.values.get(TBL_I, 0)
            self.values[TBL_ADDR] = (table_address_value + 1) & 0xFF
            return
        if address >= CHANNEL_BASE:
            channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STEP)
            if channel >= self.n_ch:
                return
            if offset in GEOMETRY and self.enabled(channel):
                self.irq_status |= IRQ_CFG_REJECT
                return
            self.values[address] = data & ((1 << CHANNEL_WIDTHS[offset]) - 1)

    def irq(self):
        return bool(self.irq_status & self.values.get(IRQ_ENABLE, 0))


@dataclass
class ChannelCount:
    started: bool = False
    count: int = 0
    rows: int = 0
    size: int = 0


@dataclass(frozen=True)
class AlignedCell:
    tag: int
    index: int
    core_label: int
    enh_label: int


# cells that one layer may be popped alone in each direction of the hunt's search
WALK_LIMIT = 120


class LayerAligner:
    def __init__(self, registers):
        self.registers = registers
        self.locked = False
        self.errors = 0
        self.channels = [ChannelCount() for _ in range(registers.n_ch)]
        self.new_search()
        self.seen = set()
        self.checked = set()
        self.fresh = False

    def new_search(self):
        self.move_enh = False
        self.offset_failed = False
        self.walk = 0

    def confirmed(self):
        return bool(self.checked) and self.seen <= self.checked

    def stop(self, channel):
        self.channels[channel] = ChannelCount()

    def pairs(self, core_cells, enh_cells):
        core_position = 0
        enh_position = 0
        while core_position < len(core_cells) and enh_position < len(enh_cells):
            core = core_cells[core_position]
            enh = enh_cells[enh_position]
            lock_pair = not self.locked

            if self.locked:
                # a confirmed lock begins a new search from its own offset
                if self.confirmed() and not self.fresh:
                    self.new_search()
                    self.fresh = True
            else:
                # the search turns at each limit, before the next pop
                if not self.move_enh and self.walk > WALK_LIMIT:
                    self.move_enh = True
                    continue
                if self.move_enh and self.walk < -WALK_LIMIT:
                    self.move_enh = False
                    continue
                waiting, moving = (core, enh) if self.move_enh else (enh, core)
                if not waiting.fec_start:
                    core_position += 1
                    enh_position += 1
                    continue
                allowed = self.walk < 0 if self.move_enh else True
                if not (moving.fec_start and core.tag == enh.tag and allowed and not self.offset_failed):
                    if self.move_enh:
                        enh_position += 1
                        self.walk -= 1
                    else:
                        core_position += 1
                        self.walk += 1
                    self.offset_failed = False
                    continue
                self.locked = True
                self.fresh = False
                self.seen = set()
                self.checked = set()

            core_position += 1
            enh_position += 1
            failed = False
            for event in self.take(core, enh):
                if event == "error":
                    # an error bars the offset only under a lock that was not confirmed
                    failed = True
                    self.offset_failed = not self.fresh
                    self.fresh = False
                yield event
            # the lock's own pair confirms nothing
            if not lock_pair and not failed and core.tag < len(self.channels):
                self.seen.add(core.tag)
                if core.fec_start:
                    self.checked.add(core.tag)

    def take(self, core, enh):
        good = core.tag == enh.tag and core.fec_start == enh.fec_start
        state = self.channels[core.tag] if core.tag < len(self.channels) else ChannelCount()
        if good and state.started:
            good = core.fec_start == (state.count % state.rows == 0)

        # every channel starts again after an error, also one that stood between blocks,
        # because the hunt may have skipped some of its cells
        if not good:
            self.errors += 1
            self.locked = False
            for channel in range(len(self.channels)):
                self.channels[channel] = ChannelCount()
            yield "error"
            return

        if not self.registers.enabled(core.tag):
            return
        if not state.started:
            if not core.fec_start:
                return
            geometry = self.registers.geometry(core.tag)
            geometry.check(capacity(self.registers.n_ch))
            state.started = True
            state.count = 0
            state.rows = geometry.rows
            state.size = geometry.size

        yield AlignedCell(core.tag, state.count, core.label, enh.label)
        state.count = (state.count + 1) % state.size


class Datapath:
    def __init__(self, registers):
        self.registers = registers

    def cell(self, tag, core_label, enh_label):
        registers = self.registers
        core_i, core_q = core_point(
            core_label,
            registers.channel(tag, CH_MODE),
            registers.read(QPSK_LEVEL),
            registers.read(QAM_INNER),
            registers.read(QAM_OUTER),
        )
        address = table_address(tag, enh_label, registers.n_ch)
        word = registers.table[address]
        if word is None:
            raise ValueError(f"table entry {address:#04x} used before it was written")
        enh_i, enh_q = enh_point(enh_label, word)
        gain = registers.channel(tag, CH_GAIN)
        alpha = registers.channel(tag, CH_ALPHA)
        return combine(core_i, enh_i, gain, alpha), combine(core_q, enh_q, gain, alpha)


@dataclass(frozen=True)
class BlockRecord:
    seeds: list
    order: list


class InterleaverChannel:
    def __init__(self, channel, registers):
        self.channel = channel
        self.registers = registers
        self.seed_register = registers.channel(channel, CH_SEED)
        self.geometry = None
        self.first_cells = []
        self.cells = []
        self.frame_seeds = []
        self.output = []
        self.blocks = []
        self.discarded_blocks = 0
        self.written = 0

    def reload_seed(self):
        self.seed_register = self.registers.channel(self.channel, CH_SEED)

    def discard(self):
        if self.cells:
            self.discarded_blocks += 1
        self.cells = []
        self.frame_seeds = []

    def write(self, index, value):
        assert index == len(self.cells)
        if index == 0:
            self.geometry = self.registers.geometry(self.channel)
            self.first_cells = frame_starts(self.geometry.size, self.geometry.frames)
        geometry = self.geometry

        # a frame takes its seed when its first cell leaves the aligner, even if an
        # alignment error discards the block later
        if index in self.first_cells:
            self.frame_seeds.append(self.seed_register % geometry.rows)
            self.seed_register = lfsr_step(self.seed_register)
        self.cells.append(value)
        self.written += 1

        if index == geometry.size - 1:
            self.read_out(geometry)

    def read_out(self, geometry):
        seeds = [
            self.frame_seeds[fec_block_frame(k, geometry.frames, geometry.columns)]
            for k in range(geometry.columns)
        ]
        order = read_order(geometry.rows, geometry.columns, geometry.stride, seeds)
        first_cells = set(frame_starts(geometry.size, geometry.frames))
        for n, index in enumerate(order):
            i, q = self.cells[index]
            self.output.append(OutputCell(n in first_cells, i, q))
        self.blocks.append(BlockRecord(seeds=seeds, order=order))
        self.cells = []
        self.frame_seeds = []


class KholmModel:
    def __init__(self, n_ch=4):
        self.registers = RegisterFile(n_ch)
        self.aligner = LayerAligner(self.registers)
        self.datapath = Datapath(self.registers)
        self.channels = [InterleaverChannel(c, self.registers) for c in range(n_ch)]

    @property
    def n_ch(self):
        return self.registers.n_ch

    def write(self, address, data):
        before = [self.registers.enabled(c) for c in range(self.n_ch)]
        self.registers.write(address, data)
        for c in range(self.n_ch):
            if self.registers.enabled(c):
                continue
            if before[c]:
                self.aligner.stop(c)
                self.channels[c].discard()
            self.channels[c].reload_seed()

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)

    def stream(self, core_cells, enh_cells):
        for event in self.aligner.pairs(core_cells, enh_cells):
            if event == "error":
                self.registers.irq_status |= IRQ_ALIGN_ERR
                for channel in self.channels:
                    channel.discard()
                continue
            value = self.datapath.cell(event.tag, event.core_label, event.enh_label)
            self.channels[event.tag].write(event.index, value)

    def outputs(self):
        return [channel.output for channel in self.channels]


def run(writes, core_cells, enh_cells, n_ch=4):
    model = KholmModel(n_ch)
    model.apply(writes)
    model.stream(core_cells, enh_cells)
    return model


# hex files

def read_hex(path, terminator):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            if word == terminator:
                break
            words.append(word)
    return words


def write_hex(path, words, digits):
    terminator = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}X}\n")
        handle.write(f"{terminator:0{digits}X}\n")


def load_case(directory, n_ch=4):
    writes = [(word >> 16 & 0x7F, word & 0xFFFF) for word in read_hex(f"{directory}/spi.hex", 0xFFFFFF)]
    core_cells = [InputCell.from_core_word(w) for w in read_hex(f"{directory}/core.hex", 0xFF)]
    enh_cells = [InputCell.from_enh_word(w) for w in read_hex(f"{directory}/enh.hex", 0xFFF)]
    return writes, core_cells, enh_cells


def check_case(directory, n_ch=4):
    model = run(*load_case(directory, n_ch), n_ch=n_ch)
    mismatches = []
    for c, cells in enumerate(model.outputs()):
        expected = read_hex(f"{directory}/exp_c{c}.hex", 0xFFFFFFFF)
        produced = [cell.word() for cell in cells]
        if expected != produced:
            mismatches.append(c)
    return mismatches


if __name__ == "__main__":
    import sys

    failed = 0
    for directory in sys.argv[1:]:
        mismatches = check_case(directory)
        failed += bool(mismatches)
        print(f"{directory}: {'mismatch in channels ' + str(mismatches) if mismatches else 'matches'}")
    sys.exit(1 if failed else 0)
