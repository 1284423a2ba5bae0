import binascii
import random
import unittest
from itertools import combinations

import mdm_model as m
from mdm_model import Opcode, Severity, Violation


def command(opcode, bank=0, low=0):
    return opcode << 20 | bank << 16 | low


def flag(*names):
    return sum(1 << name for name in names)


class CodeTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(7)

    def test_columns(self):
        self.assertEqual(len(set(m.DATA_COLUMNS)), m.DATA_BITS)
        self.assertTrue(all(column.bit_count() == 3 for column in m.DATA_COLUMNS))
        self.assertTrue(all(mask.bit_count() == 48 for mask in m.ROW_MASKS))
        self.assertEqual(m.data_column(0), 0b111)
        self.assertEqual(m.data_column(16 * 13 + 1), 0b101 << 1 | 1 << 5)

    def test_clean(self):
        for _ in range(20):
            data = self.random.getrandbits(256)
            decoded = m.decode(data, m.encode(data))
            self.assertEqual(decoded.severity, Severity.CLEAN)
            self.assertEqual(decoded.data, data)

    def test_every_single_error_corrects(self):
        for _ in range(4):
            data = self.random.getrandbits(256)
            codeword = m.pack(data, m.encode(data))
            for bit in range(m.CODEWORD_BITS):
                decoded = m.decode(*m.unpack(m.inject(codeword, bit)))
                self.assertEqual(decoded.severity, Severity.CORRECTED, bit)
                self.assertEqual(decoded.data, data, bit)
                self.assertEqual(decoded.flipped, bit)

    def test_every_double_error_is_uncorrectable(self):
        data = self.random.getrandbits(256)
        codeword = m.pack(data, m.encode(data))
        for first, second in combinations(range(m.CODEWORD_BITS), 2):
            decoded = m.decode(*m.unpack(m.inject(codeword, first, second)))
            self.assertEqual(decoded.severity, Severity.UNCORRECTABLE, (first, second))

    def test_poison(self):
        data = self.random.getrandbits(256)
        decoded = m.decode(data, m.poison(m.encode(data)))
        self.assertEqual(decoded.syndrome, m.POISON_SYNDROME)
        self.assertEqual(decoded.severity, Severity.POISONED)
        self.assertEqual(decoded.data, data)

    def test_few_errors_never_look_poisoned(self):
        columns = m.DATA_COLUMNS + m.CHECK_COLUMNS
        for _ in range(20000):
            bits = self.random.sample(range(m.CODEWORD_BITS), self.random.randint(1, 5))
            value = 0
            for bit in bits:
                value ^= columns[bit]
            self.assertNotEqual(value, m.POISON_SYNDROME)

    def test_fill_status(self):
        data = self.random.getrandbits(256)
        expected = {
            Severity.CLEAN: Severity.CLEAN,
            Severity.CORRECTED: Severity.CLEAN,
            Severity.UNCORRECTABLE: Severity.UNCORRECTABLE,
            Severity.POISONED: Severity.POISONED,
        }
        for status, severity in expected.items():
            decoded = m.decode(data, m.stored_check(data, status))
            self.assertEqual(decoded.severity, severity)
            self.assertEqual(decoded.data, data)

    def test_writeback_status(self):
        data = self.random.getrandbits(256)
        check = m.encode(data)
        self.assertEqual(m.writeback_beat(data ^ 1 << 9, check), (data, Severity.CLEAN))
        self.assertEqual(m.writeback_beat(data ^ 3, check), (data ^ 3, Severity.UNCORRECTABLE))
        self.assertEqual(m.writeback_beat(data, ~check & 0xFFFF), (data, Severity.POISONED))


class CrcTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(11)

    def test_against_bit_serial(self):
        words = [0, m.DATA_MASK] + [1 << i for i in range(256)]
        words += [self.random.getrandbits(256) for _ in range(200)]
        for data in words:
            self.assertEqual(m.crc(data), m.crc_serial(data))

    def test_against_xmodem(self):
        for _ in range(50):
            data = self.random.getrandbits(256)
            self.assertEqual(m.crc(data), binascii.crc_hqx(data.to_bytes(32, "big"), 0))

    def test_corrected_word_identity(self):
        data = self.random.getrandbits(256)
        for bit in range(m.DATA_BITS):
            self.assertEqual(m.crc(data ^ 1 << bit), m.crc(data) ^ m.crc_bit(bit))

    def test_read_crc_covers_corrected_word(self):
        data = self.random.getrandbits(256)
        check = m.encode(data)
        for bit in range(m.CODEWORD_BITS):
            raw, stored = m.unpack(m.inject(m.pack(data, check), bit))
            result = m.read_codeword(raw, stored)
            self.assertEqual(result.data, data)
            self.assertEqual(result.crc, m.crc(data))

    def test_write_crc_order(self):
        beat0 = self.random.getrandbits(128)
        beat1 = self.random.getrandbits(128)
        self.assertEqual(m.write_crc(beat0, beat1), m.crc(beat1 << 128 | beat0))


class ChannelTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(3)
        self.channel = m.Channel()
        self.outputs = []
        self.flags = []

    def run_commands(self, script, cycles):
        beats = {}
        latency = self.channel.timing.write_latency
        for edge in range(cycles):
            self.outputs.append(None)
            self.flags.append(0)
        start = len(self.outputs) - cycles
        for edge in range(cycles):
            entry = script.get(edge)
            word = 0
            if entry is not None:
                word = entry[0]
                if len(entry) > 1:
                    data, crc_value = entry[1], entry[2]
                    beats[edge + latency] = (data & m.BEAT_MASK, 0)
                    beats[edge + latency + 1] = (data >> 128, crc_value)
            write_data, write_crc_value = beats.get(edge, (0, 0))
            output, flags = self.channel.step(word, write_data, write_crc_value)
            self.outputs[start + edge] = output
            self.flags[start + edge] = flags
        return start

    def open_bank(self, bank, row):
        self.channel.timing.trcd = 0
        self.run_commands({0: (command(Opcode.ACT, bank, row),)}, 200)

    def write_entry(self, opcode, bank, column, data, crc_value=None):
        if crc_value is None:
            crc_value = m.crc(data)
        return (command(opcode, bank, column), data, crc_value)

    def test_read_latency_and_beat_order(self):
        self.open_bank(2, 5)
        data = self.random.getrandbits(256)
        self.run_commands({0: self.write_entry(Opcode.WR, 2, 9, data)}, 40)
        for latency in (8, 12):
            self.channel.timing.read_latency = latency
            start = self.run_commands({0: (command(Opcode.RD, 2, 9),)}, 20)
            self.assertEqual(self.outputs[start + latency - 1], (0, 0, 0))
            self.assertEqual(self.outputs[start + latency], (data & m.BEAT_MASK, m.crc(data), Severity.CLEAN))
            self.assertEqual(self.outputs[start + latency + 1], (data >> 128, 0, 0))
            self.assertEqual(self.outputs[start + latency + 2], (0, 0, 0))

    def test_column_spacing(self):
        self.open_bank(0, 0)
        start = self.run_commands({0: (command(Opcode.RD, 0, 0),), 1: (command(Opcode.RD, 0, 1),),
                                   2: (command(Opcode.RD, 0, 2),)}, 20)
        self.assertEqual(self.flags[start + 1], flag(Violation.CCD))
        self.assertEqual(self.flags[start + 2], 0)

    def test_closed_and_filling(self):
        start = self.run_commands({0: (command(Opcode.RD, 3, 0),), 2: (command(Opcode.ACT, 4, 1),),
                                   4: (command(Opcode.RD, 4, 0),)}, 20)
        self.assertEqual(self.flags[start], flag(Violation.CLOSED))
        self.assertEqual(self.outputs[start + 8], (0, 0, Severity.UNCORRECTABLE))
        self.assertEqual(self.flags[start + 4], flag(Violation.TRCD, Violation.FILL))
        self.assertEqual(self.outputs[start + 12], (0, 0, Severity.UNCORRECTABLE))
        self.assertEqual(self.channel.counters["uncorrectable"], 2)

    def test_channel_timer(self):
        tfill = self.channel.timing.tfill
        start = self.run_commands({0: (command(Opcode.ACT, 0, 1),), 4: (command(Opcode.ACT, 4, 1),),
                                   4 + tfill * 2: (command(Opcode.ACT, 5, 1),)}, tfill * 2 + 8)
        self.assertEqual(self.flags[start + 4], flag(Violation.CHANNEL))
        self.assertEqual(self.flags[start + 4 + tfill * 2], 0)

    def test_write_crc_error_and_injection(self):
        self.open_bank(1, 1)
        self.channel.register_write(0x018, 7 | 300 << 16)
        self.channel.register_write(0x014, 1)
        data = self.random.getrandbits(256)
        self.run_commands({0: self.write_entry(Opcode.WR, 1, 0, data, m.crc(data) ^ 1),
                           2: self.write_entry(Opcode.WR, 1, 1, data)}, 40)
        self.assertEqual(self.channel.counters["write_crc"], 1)
        self.assertFalse(self.channel.inject_arm)
        start = self.run_commands({0: (command(Opcode.RD, 1, 0),), 2: (command(Opcode.RD, 1, 1),)}, 20)
        self.assertEqual(self.outputs[start + 8], (0, m.crc(0), Severity.CLEAN))
        self.assertEqual(self.outputs[start + 10], (data & m.BEAT_MASK, m.crc(data), Severity.CORRECTED))

    def test_poisoned_row_survives_writeback(self):
        self.open_bank(6, 77)
        data = self.random.getrandbits(256)
        self.run_commands({0: self.write_entry(Opcode.WRP, 6, 3, data),
                           2: self.write_entry(Opcode.WR, 6, 4, data)}, 40)
        self.channel.register_write(0x018, 0 | 1 << 16)
        self.channel.register_write(0x014, 3)
        self.run_commands({0: self.write_entry(Opcode.WR, 6, 5, data),
                           40: (command(Opcode.PRE, 6),), 42: (command(Opcode.ACT, 6, 77),)}, 600)
        start = self.run_commands({0: (command(Opcode.RD, 6, 3),), 2: (command(Opcode.RD, 6, 4),),
                                   4: (command(Opcode.RD, 6, 5),)}, 20)
        self.assertEqual(self.outputs[start + 8][2], Severity.POISONED)
        self.assertEqual(self.outputs[start + 10], (data & m.BEAT_MASK, m.crc(data), Severity.CLEAN))
        self.assertEqual(self.outputs[start + 12][2], Severity.UNCORRECTABLE)

    def test_read_after_write_order(self):
        self.open_bank(0, 0)
        latency = self.channel.timing.write_latency
        data = self.random.getrandbits(256)
        start = self.run_commands({0: self.write_entry(Opcode.WR, 0, 0, data),
                                   latency + 2: (command(Opcode.RD, 0, 0),)}, 40)
        self.assertEqual(self.flags[start + latency + 2], flag(Violation.TWTR))
        self.assertEqual(self.outputs[start + latency + 10][0], 0)
        start = self.run_commands({0: self.write_entry(Opcode.WR, 0, 1, data),
                                   latency + 3: (command(Opcode.RD, 0, 1),)}, 40)
        self.assertEqual(self.outputs[start + latency + 11][0], data & m.BEAT_MASK)

    def test_refused_write(self):
        data = self.random.getrandbits(256)
        start = self.run_commands({0: self.write_entry(Opcode.WR, 7, 0, data, 0x1234),
                                   2: (command(Opcode.ACT, 7, 0),),
                                   4: self.write_entry(Opcode.WR, 7, 0, data),
                                   6: (command(Opcode.RD, 7, 0),)}, 20)
        self.assertEqual(self.flags[start], flag(Violation.CLOSED))
        self.assertEqual(self.flags[start + 6], flag(Violation.TRCD, Violation.FILL))
        self.assertEqual(self.channel.counters["write_crc"], 1)
        self.assertIsNone(self.channel.banks[7].last_write)
        self.assertFalse(self.channel.banks[7].dirty)
        self.run_commands({0: (command(Opcode.PRE, 7),)}, 2)
        self.assertEqual(self.channel.register_read(0x020), (0, False))

    def test_channel_timer_saturates(self):
        self.channel = m.Channel(queue_depth=8)
        self.channel.timing.tfill = 0xFF
        script = {2 * i: (command(Opcode.ACT, i, 0),) for i in range(6)}
        start = self.run_commands(script, 12)
        self.assertEqual(self.channel.channel_timer, m.CHANNEL_TIMER_MAX - 2)
        self.assertEqual(self.flags[start + 10], flag(Violation.CHANNEL))

    def test_registers(self):
        channel = self.channel
        self.assertEqual(channel.register_read(0x000), (0x4D444D01, False))
        self.assertTrue(channel.register_write(0x004, 0x0000_0D08))
        self.assertEqual(channel.register_read(0x004), (0x0000_0408, False))
        self.assertFalse(channel.register_write(0x004, 0x0000_080C))
        self.assertEqual(channel.register_read(0x004), (0x0000_080C, False))
        self.assertFalse(channel.register_write(0x008, 0x0000_0011, strobe=0b0001))
        self.assertEqual(channel.register_read(0x008), (0x10_30_C0_11, False))
        self.assertTrue(channel.register_write(0x000, 0))
        self.assertTrue(channel.register_write(0x030, 0))
        self.assertTrue(channel.register_read(0x030)[1])
        channel.violations = 0x7FF
        channel.register_write(0x024, 0x5)
        self.assertEqual(channel.register_read(0x024), (0x7FA, False))
        channel.counters["corrected"] = m.COUNTER_MAX
        channel.count("corrected")
        self.assertEqual(channel.register_read(0x040), (m.COUNTER_MAX, False))
        channel.register_write(0x040, 0x1234)
        self.assertEqual(channel.register_read(0x040), (0, False))


if __name__ == "__main__":
    unittest.main()
