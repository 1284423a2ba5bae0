from dataclasses import dataclass, field
from enum import IntEnum

DATA_BITS = 256
CHECK_BITS = 16
CODEWORD_BITS = DATA_BITS + CHECK_BITS
BANKS = 16
COLUMNS = 64
DATA_MASK = (1 << DATA_BITS) - 1
CHECK_MASK = (1 << CHECK_BITS) - 1
BEAT_MASK = (1 << 128) - 1

CRC_POLY = 0x1021
POISON_SYNDROME = 0xFFFF
UNCORRECTABLE_PATTERN = 0x0003


class Severity(IntEnum):
    CLEAN = 0
    CORRECTED = 1
    UNCORRECTABLE = 2
    POISONED = 3


class Opcode(IntEnum):
    NOP = 0x0
    ACT = 0x1
    PRE = 0x2
    RD = 0x3
    WR = 0x4
    WRP = 0x5


class Violation(IntEnum):
    ILLEGAL = 0
    CCD = 1
    CLOSED = 2
    ACTOPEN = 3
    TRCD = 4
    FILL = 5
    TRP = 6
    TRAS = 7
    TWTR = 8
    CHANNEL = 9
    QUEUE = 10


COLUMN_COMMANDS = (Opcode.RD, Opcode.WR, Opcode.WRP)


# code

COLUMN_PAIRS = (
    (1, 2), (1, 3), (1, 4), (1, 5),
    (1, 6), (1, 7), (1, 8), (1, 9),
    (1, 10), (1, 11), (1, 12), (1, 13),
    (1, 14), (2, 4), (2, 5), (2, 6),
)


def rotate_left(value, amount):
    amount %= CHECK_BITS
    return ((value << amount) | (value >> (CHECK_BITS - amount))) & CHECK_MASK


def data_column(i):
    a, b = COLUMN_PAIRS[i // 16]
    base = (1 << 0) | (1 << a) | (1 << b)
    return rotate_left(base, i % 16)


DATA_COLUMNS = tuple(data_column(i) for i in range(DATA_BITS))
CHECK_COLUMNS = tuple(1 << j for j in range(CHECK_BITS))
ROW_MASKS = tuple(
    sum(1 << i for i in range(DATA_BITS) if DATA_COLUMNS[i] >> j & 1)
    for j in range(CHECK_BITS)
)
SYNDROME_TO_BIT = {column: i for i, column in enumerate(DATA_COLUMNS)}
SYNDROME_TO_BIT.update({column: DATA_BITS + j for j, column in enumerate(CHECK_COLUMNS)})


def parity(value):
    return value.bit_count() & 1


def encode(data):
    data &= DATA_MASK
    check = 0
    for j, mask in enumerate(ROW_MASKS):
        check |= parity(data & mask) << j
    return check


def syndrome(data, check):
    return encode(data) ^ (check & CHECK_MASK)


def pack(data, check):
    return (check & CHECK_MASK) << DATA_BITS | (data & DATA_MASK)


def unpack(codeword):
    return codeword & DATA_MASK, codeword >> DATA_BITS & CHECK_MASK


def poison(check):
    return check ^ CHECK_MASK


def stored_check(data, status):
    check = encode(data)
    if status == Severity.POISONED:
        return poison(check)
    if status == Severity.UNCORRECTABLE:
        return check ^ UNCORRECTABLE_PATTERN
    return check


def inject(codeword, position0, position1=None):
    codeword ^= 1 << position0
    if position1 is not None:
        codeword ^= 1 << position1
    return codeword


@dataclass(frozen=True)
class Decoded:
    data: int
    severity: Severity
    syndrome: int
    flipped: int | None


def decode(data, check):
    data &= DATA_MASK
    value = syndrome(data, check)
    if value == 0:
        return Decoded(data, Severity.CLEAN, value, None)
    if value == POISON_SYNDROME:
        return Decoded(data, Severity.POISONED, value, None)
    bit = SYNDROME_TO_BIT.get(value)
    if bit is None:
        return Decoded(data, Severity.UNCORRECTABLE, value, None)
    if bit < DATA_BITS:
        data ^= 1 << bit
    return Decoded(data, Severity.CORRECTED, value, bit)


# crc

def crc_serial(data):
    state = 0
    for i in reversed(range(DATA_BITS)):
        feedback = (state >> 15 & 1) ^ (data >> i & 1)
        state = (state << 1) & CHECK_MASK
        if feedback:
            state ^= CRC_POLY
    return state


def polynomial_remainder(value, width):
    generator = (1 << 16) | CRC_POLY
    for i in reversed(range(16, width)):
        if value >> i & 1:
            value ^= generator << (i - 16)
    return value


def crc(data):
    return polynomial_remainder((data & DATA_MASK) << 16, DATA_BITS + 16)


CRC_BITS = tuple(crc(1 << i) for i in range(DATA_BITS))


def crc_bit(i):
    return CRC_BITS[i]


def corrected_crc(raw_data, decoded):
    value = crc(raw_data)
    if decoded.flipped is not None and decoded.flipped < DATA_BITS:
        value ^= crc_bit(decoded.flipped)
    return value


def write_crc(beat0, beat1):
    return crc((beat1 & BEAT_MASK) << 128 | (beat0 & BEAT_MASK))


# read response

@dataclass(frozen=True)
class ReadResult:
    data: int
    crc: int
    severity: Severity

    @property
    def beats(self):
        return self.data & BEAT_MASK, self.data >> 128 & BEAT_MASK


REFUSED_READ = ReadResult(0, 0, Severity.UNCORRECTABLE)


def read_codeword(data, check):
    decoded = decode(data, check)
    return ReadResult(decoded.data, corrected_crc(data, decoded), decoded.severity)


def writeback_beat(data, check):
    decoded = decode(data, check)
    if decoded.severity == Severity.CORRECTED:
        return decoded.data, Severity.CLEAN
    return decoded.data, decoded.severity


# registers

ID_VALUE = 0x4D444D01
READ_ONLY = (0x000, 0x020)
COUNTERS = {
    0x040: "corrected",
    0x044: "uncorrectable",
    0x048: "poisoned",
    0x04C: "write_crc",
    0x050: "violations",
}
WRITABLE_MASKS = {
    0x004: 0x0000_0F0F,
    0x008: 0xFFFF_FFFF,
    0x00C: 0x0000_FFFF,
    0x010: 0x0000_0FFF,
    0x014: 0x0000_0003,
    0x018: 0x01FF_01FF,
}
COUNTER_MAX = 0xFFFF_FFFF
CHANNEL_TIMER_MAX = 1023

# a read at edge m returns a write from edge n once m - n >= WL + 3
WRITE_TO_READ = 3
VIOLATION_MASK = (1 << 11) - 1


def strobe_mask(strobe):
    return sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)


@dataclass
class Timing:
    read_latency: int = 8
    write_latency: int = 4
    trcd: int = 0xC0
    trp: int = 0xC0
    tras: int = 0x30
    twtr: int = 0x10
    tfill: int = 0xA0
    twb: int = 0xE1


# bank and channel

@dataclass
class Bank:
    open: bool = False
    row: int = 0
    filling: bool = False
    dirty: bool = False
    last_activate: int | None = None
    last_precharge: int | None = None
    last_write: int | None = None
    columns: list = field(default_factory=lambda: [None] * COLUMNS)


@dataclass
class Transfer:
    write: bool
    bank: int
    row_address: int
    ready_at: int
    beats: list | None = None
    started_at: int | None = None
    done_at: int | None = None


@dataclass
class PendingWrite:
    edge: int
    bank: int
    column: int
    poisoned: bool
    store: bool
    latency: int
    beat0: int | None = None


@dataclass
class PendingRead:
    edge: int
    bank: int
    column: int
    refused: bool


class BackingStore:
    def __init__(self):
        self.rows = {}

    def load(self, row_address):
        beats = self.rows.get(row_address)
        if beats is None:
            return [(0, Severity.CLEAN)] * COLUMNS
        return list(beats)

    def store(self, row_address, beats):
        self.rows[row_address] = list(beats)


class Channel:
    """Cycle model of one channel at ck_dev edges, with the link timed in ck_dev cycles."""

    def __init__(self, store=None, queue_depth=4, readout_delay=16, readout_cycles=128,
                 fill_link_cycles=80, writeback_link_cycles=80):
        self.store = store if store is not None else BackingStore()
        self.queue_depth = queue_depth
        self.readout_delay = readout_delay
        self.readout_cycles = readout_cycles
        self.fill_link_cycles = fill_link_cycles
        self.writeback_link_cycles = writeback_link_cycles
        self.edge = -1
        self.transfers = []
        self.reset_dev()

    def reset_dev(self, sent_beats=0):
        # a write-back already on the link finishes with poisoned beats, since the link has no abort
        for transfer in self.transfers:
            if transfer.write and transfer.beats is not None and transfer.started_at <= self.edge:
                lost = [(0, Severity.POISONED)] * (COLUMNS - sent_beats)
                self.store.store(transfer.row_address, transfer.beats[:sent_beats] + lost)

        self.timing = Timing()
        self.row_base = 0
        self.inject_arm = False
        self.inject_two = False
        self.inject_position0 = 0
        self.inject_position1 = 0
        self.violations = 0
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.banks = [Bank() for _ in range(BANKS)]
        self.transfers = []
        self.link_free_at = self.edge + 1
        self.channel_timer = 0
        self.channel_load = 0
        self.last_column = None
        self.pending_writes = []
        self.pending_reads = []
        self.outputs = {}
        self.history = {}

    def reset_bs(self):
        self.transfers = []
        self.link_free_at = self.edge + 1

    # apb

    def register_read(self, address):
        if address == 0x000:
            return ID_VALUE, False
        if address == 0x004:
            return self.timing.read_latency | self.timing.write_latency << 8, False
        if address == 0x008:
            t = self.timing
            return t.trcd | t.trp << 8 | t.tras << 16 | t.twtr << 24, False
        if address == 0x00C:
            return self.timing.tfill | self.timing.twb << 8, False
        if address == 0x010:
            return self.row_base, False
        if address == 0x014:
            return int(self.inject_arm) | int(self.inject_two) << 1, False
        if address == 0x018:
            return self.inject_position0 | self.inject_position1 << 16, False
        if address == 0x020:
            filling = sum(1 << b for b, bank in enumerate(self.banks) if bank.filling)
            opened = sum(1 << b for b, bank in enumerate(self.banks) if bank.open)
            return filling | opened << 16, False
        if address == 0x024:
            return self.violations, False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], False
        return 0, True

    def register_write(self, address, value, strobe=0xF):
        if address in READ_ONLY:
            return True
        if address == 0x024:
            self.violations &= ~(value & strobe_mask(strobe) & VIOLATION_MASK)
            return False
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return False
        if address not in WRITABLE_MASKS:
            return True
        old, _ = self.register_read(address)
        mask = strobe_mask(strobe) & WRITABLE_MASKS[address]
        new = (old & ~mask) | (value & mask)
        if address == 0x004:
            read_latency = new & 0xF
            write_latency = new >> 8 & 0xF
            if not 8 <= read_latency <= 12 or not 2 <= write_latency <= 8:
                return True
            self.timing.read_latency = read_latency
            self.timing.write_latency = write_latency
        elif address == 0x008:
            self.timing.trcd = new & 0xFF
            self.timing.trp = new >> 8 & 0xFF
            self.timing.tras = new >> 16 & 0xFF
            self.timing.twtr = new >> 24 & 0xFF
        elif address == 0x00C:
            self.timing.tfill = new & 0xFF
            self.timing.twb = new >> 8 & 0xFF
        elif address == 0x010:
            self.row_base = new
        elif address == 0x014:
            self.inject_arm = bool(new & 1)
            self.inject_two = bool(new & 2)
        elif address == 0x018:
            self.inject_position0 = new & 0x1FF
            self.inject_position1 = new >> 16 & 0x1FF
        return False

    # cycle

    def step(self, command=0, write_data=0, write_crc_value=0):
        self.edge += 1
        self.advance_link()
        self.capture_write(write_data, write_crc_value)
        flags = self.decode(command)
        self.advance_channel_timer()
        if flags:
            self.violations |= flags
            self.count("violations")
        return self.drive(), flags

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def since(self, edge, limit):
        return edge is not None and self.edge - edge < limit

    def row_address(self, bank, row):
        return (self.row_base & 0xFFF) << 20 | bank << 16 | (row & 0xFFFF)

    def decode(self, command):
        opcode = command >> 20 & 0xF
        bank_index = command >> 16 & 0xF
        bank = self.banks[bank_index]
        flags = 0
        if opcode > Opcode.WRP:
            return 1 << Violation.ILLEGAL
        if opcode == Opcode.NOP:
            return 0

        if opcode in COLUMN_COMMANDS:
            if self.since(self.last_column, 2):
                return 1 << Violation.CCD
            self.last_column = self.edge
            column = command & 0x3F
            refused = False
            if not bank.open:
                flags |= 1 << Violation.CLOSED
                refused = True
            else:
                if self.since(bank.last_activate, self.timing.trcd):
                    flags |= 1 << Violation.TRCD
                if bank.filling:
                    flags |= 1 << Violation.FILL
                    refused = True
                if opcode == Opcode.RD and self.since(bank.last_write, self.timing.twtr):
                    flags |= 1 << Violation.TWTR
            if opcode == Opcode.RD:
                self.pending_reads.append(PendingRead(self.edge, bank_index, column, refused))
                return flags
            if not refused:
                bank.last_write = self.edge
                bank.dirty = True
            self.pending_writes.append(PendingWrite(self.edge, bank_index, column, opcode == Opcode.WRP,
                                                    not refused, self.timing.write_latency))
            return flags

        if opcode == Opcode.ACT:
            if bank.open:
                return 1 << Violation.ACTOPEN
            if self.since(bank.last_precharge, self.timing.trp):
                flags |= 1 << Violation.TRP
            if self.channel_timer:
                flags |= 1 << Violation.CHANNEL
            if self.queue_full():
                return flags | 1 << Violation.QUEUE
            bank.open = True
            bank.filling = True
            bank.dirty = False
            bank.row = command & 0xFFFF
            bank.last_activate = self.edge
            self.load_channel_timer(self.timing.tfill)
            self.transfers.append(Transfer(False, bank_index, self.row_address(bank_index, bank.row),
                                           self.edge))
            return flags

        if opcode == Opcode.PRE:
            if not bank.open:
                return 0
            if self.since(bank.last_activate, self.timing.tras):
                flags |= 1 << Violation.TRAS
            bank.open = False
            bank.filling = False
            bank.last_precharge = self.edge
            if bank.dirty:
                if self.queue_full():
                    flags |= 1 << Violation.QUEUE
                else:
                    self.load_channel_timer(self.timing.twb)
                    self.transfers.append(Transfer(True, bank_index,
                                                   self.row_address(bank_index, bank.row),
                                                   self.edge + self.readout_delay))
            bank.dirty = False
            return flags
        return flags

    def load_channel_timer(self, cycles):
        self.channel_load += cycles

    def advance_channel_timer(self):
        self.channel_timer = min(CHANNEL_TIMER_MAX, self.channel_timer + self.channel_load)
        self.channel_timer = max(0, self.channel_timer - 1)
        self.channel_load = 0

    def queue_full(self):
        return sum(1 for t in self.transfers if t.done_at is None or t.done_at > self.edge) >= self.queue_depth

    # link

    def advance_link(self):
        for transfer in self.transfers:
            if transfer.write and transfer.beats is None and self.edge >= transfer.ready_at:
                transfer.beats = self.snapshot(transfer.bank)
            if transfer.done_at is None:
                if transfer.write:
                    transfer.started_at = max(self.link_free_at, transfer.ready_at + self.readout_cycles)
                    transfer.done_at = transfer.started_at + self.writeback_link_cycles
                else:
                    transfer.started_at = max(self.link_free_at, transfer.ready_at)
                    transfer.done_at = transfer.started_at + self.fill_link_cycles
                self.link_free_at = transfer.done_at
            if transfer.done_at == self.edge:
                self.complete(transfer)
        self.transfers = [t for t in self.transfers if t.done_at > self.edge]

    def snapshot(self, bank_index):
        return [writeback_beat(*self.cell(bank_index, c)) for c in range(COLUMNS)]

    def complete(self, transfer):
        if transfer.write:
            self.store.store(transfer.row_address, transfer.beats)
            return
        bank = self.banks[transfer.bank]
        beats = self.store.load(transfer.row_address)
        if bank.open and bank.filling and bank.last_activate == transfer.ready_at:
            bank.columns = [(data, stored_check(data, status)) for data, status in beats]
            bank.filling = False

    def cell(self, bank_index, column):
        value = self.banks[bank_index].columns[column]
        if value is None:
            return 0, encode(0)
        return value

    # write path

    def capture_write(self, write_data, write_crc_value):
        for write in list(self.pending_writes):
            if self.edge == write.edge + write.latency:
                write.beat0 = write_data & BEAT_MASK
            elif self.edge == write.edge + write.latency + 1:
                self.pending_writes.remove(write)
                self.commit_write(write, write.beat0, write_data & BEAT_MASK, write_crc_value)

    def commit_write(self, write, beat0, beat1, write_crc_value):
        data = beat1 << 128 | beat0
        if write_crc(beat0, beat1) != write_crc_value & CHECK_MASK:
            self.count("write_crc")
            return
        if not write.store:
            return
        check = encode(data)
        if write.poisoned:
            check = poison(check)
        codeword = pack(data, check)
        if self.inject_arm:
            codeword ^= 1 << self.inject_position0
            if self.inject_two:
                codeword ^= 1 << self.inject_position1
            self.inject_arm = False
        key = (write.bank, write.column)
        visible = write.edge + write.latency + WRITE_TO_READ
        self.history.setdefault(key, []).append((visible, self.cell(*key)))
        self.banks[write.bank].columns[write.column] = unpack(codeword)

    # read path

    def drive(self):
        latency = self.timing.read_latency
        for read in list(self.pending_reads):
            if self.edge == read.edge + latency:
                self.pending_reads.remove(read)
                result = self.resolve_read(read)
                self.outputs[self.edge + 1] = (result.data >> 128, 0, 0)
                return (result.data & BEAT_MASK, result.crc, result.severity)
        return self.outputs.pop(self.edge, (0, 0, 0))

    def resolve_read(self, read):
        if read.refused:
            self.count("uncorrectable")
            return REFUSED_READ
        result = read_codeword(*self.value_at(read))
        name = {Severity.CORRECTED: "corrected", Severity.UNCORRECTABLE: "uncorrectable",
                Severity.POISONED: "poisoned"}.get(result.severity)
        if name:
            self.count(name)
        return result

    def value_at(self, read):
        key = (read.bank, read.column)
        value = self.cell(*key)
        for visible, previous in reversed(self.history.get(key, [])):
            if visible > read.edge:
                value = previous
        return value
