import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pms_model import (MASK64, OP_BITSWAP, OP_SRA, Page, Pms, axis_level, crc32_words,
                       header, map_data_symbol, map_sync_symbol, patch_beat, read_header,
                       scale, trellis_step, xorshift64)

# page of seven tones: b = 2, 2, 15, 0, 1, 3, 8
HAND_PATCHES = [(0, 0, 2, 32), (1, 1, 2, 1), (2, 2, 15, 4095), (3, 3, 0, 77),
                (4, 4, 1, 100), (5, 5, 3, 3), (6, 6, 8, 1)]

# d0 of tone 0 = 1, tone 1 = 0, tone 2 = 0x2a5b, tone 4 = 1, tone 5 = 0b11, tone 6 = 0
HAND_FRAME = 0x7A96D
HAND_LENGTH = 26

HAND_DATA_WORDS = [0x0080FF80, 0xFFFCFFFC, 0x28FD377C, 0x00000000,
                   0x00000190, 0x000C0006, 0xFFF8FFF9]


def hand_page():
    page = Page()
    for first, last, b, gain in HAND_PATCHES:
        for tone in range(first, last + 1):
            page.b[tone] = b
            page.g[tone] = gain
    return page


class ToneArithmetic(unittest.TestCase):
    def test_levels(self):
        self.assertEqual([axis_level(1, k) for k in range(2)], [-128, 128])
        self.assertEqual([axis_level(2, k) for k in range(4)], [-192, -64, 64, 192])
        self.assertEqual(axis_level(3, 0), -224)
        self.assertEqual(axis_level(3, 7), 224)
        self.assertEqual(axis_level(7, 0), -254)
        self.assertEqual(axis_level(8, 0), -255)
        self.assertEqual(axis_level(8, 128), 1)
        self.assertEqual(axis_level(8, 255), 255)
        self.assertEqual(axis_level(0, 0), 0)

    def test_scale_floors(self):
        self.assertEqual(scale(-240, 1), -8)
        self.assertEqual(scale(-240, 3), -23)
        self.assertEqual(scale(-208, 1), -7)
        self.assertEqual(scale(111, 4095), 14204)
        self.assertEqual(scale(82, 4095), 10493)
        self.assertEqual(scale(-128, 4095), -16380)
        self.assertEqual(scale(255, 4095), 32632)

    def test_trellis(self):
        self.assertEqual(trellis_step(0b0000, 1), (0, 0b1010))
        self.assertEqual(trellis_step(0b1010, 0), (0, 0b0101))
        self.assertEqual(trellis_step(0b0101, 1), (1, 0b0010))
        self.assertEqual(trellis_step(0b0010, 1), (0, 0b1011))
        self.assertEqual(trellis_step(0b1011, 0), (1, 0b1111))

    def test_data_tones(self):
        words = map_data_symbol(hand_page(), HAND_FRAME, HAND_LENGTH, 63)
        self.assertEqual(words[:7], HAND_DATA_WORDS)
        self.assertEqual(words[7:], [0] * 57)

    def test_bits_beyond_valid_read_zero(self):
        words = map_data_symbol(hand_page(), HAND_FRAME | (1 << 2), 2, 63)
        # tone 2 reads zeros: state 0b0101 gives parity 1, w = 1
        self.assertEqual(words[2], 0x81078187)
        self.assertEqual(words[1], 0xFFFCFFFC)

    def test_sync_tones(self):
        page = hand_page()
        plain = map_sync_symbol(page, 0, 0, 63)
        self.assertEqual(plain[:7], [0x00800080, 0x00040004, 0x3FFC3FFC, 0,
                                     0x01900190, 0x000C000C, 0x00040004])
        pilot_one = map_sync_symbol(page, 1, 0, 63)
        self.assertEqual(pilot_one[:5], [0xFF80FF80, 0xFFFCFFFC, 0xC004C004, 0, 0xFE70FE70])
        self.assertEqual(map_sync_symbol(page, 1, 1, 63), plain)
        self.assertEqual(map_sync_symbol(page, 0, 1, 63), pilot_one)
        self.assertEqual(map_sync_symbol(None, 1, 0, 63), [0] * 64)

    def test_page_word(self):
        self.assertEqual(hand_page().word(0), 0x0000_8001_3003_1064_004D_FFFF_2001_2020)
        self.assertEqual(hand_page().word(1), 0)

    def test_crc_and_source(self):
        words = [0x12345678, 0xFFFE0004, 0x0080FF80]
        crc = 0xFFFFFFFF
        for word in words:
            crc ^= word
            for _ in range(32):
                crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        self.assertEqual(crc32_words(words), crc ^ 0xFFFFFFFF)
        self.assertEqual(crc32_words([0]), 0x2144DF1C)
        self.assertEqual(crc32_words([0x12345678, 0xFFFE0004]), 0xF706BC71)
        self.assertEqual(xorshift64(0x9E3779B97F4A7C15), 0xDC1B77AE0BF34DAD)


def sra(line, count, patches, opcode=OP_SRA):
    beats = [header(opcode, line, count, len(patches))]
    beats += [patch_beat(*patch) for patch in patches]
    return beats


class Commands(unittest.TestCase):
    def setUp(self):
        self.pms = Pms(4095)

    def code(self, beats):
        return self.pms.send_command(beats).code or self.pms.outcomes[-1][1]

    def test_opcode(self):
        self.assertEqual(self.code([0x4 << 60]), 1)
        self.assertEqual(self.pms.cmd_status, 0x10)

    def test_framing(self):
        beats = sra(3, 1, [(0, 9, 4, 1), (10, 19, 4, 1)])
        self.assertEqual(self.code(beats[:2]), 2)
        self.assertEqual(self.code(beats + [0]), 2)
        self.assertEqual(self.pms.cmd_status, 0x23)

    def test_order(self):
        self.assertEqual(self.code(sra(1, 1, [(10, 19, 4, 1), (19, 30, 4, 1)])), 3)
        self.assertEqual(self.code(sra(1, 1, [(10, 9, 4, 1)])), 3)

    def test_count(self):
        self.assertEqual(self.code(sra(2, 0, [(0, 9, 4, 1)])), 4)
        self.assertEqual(self.code(sra(2, 257, [(0, 9, 4, 1)])), 4)

    def test_length(self):
        self.assertEqual(self.code(sra(4, 1, [(0, 4095, 15, 1)])), 5)
        self.assertEqual(self.pms.cmd_status, 0x54)
        self.assertEqual(self.pms.line_pending(), 0)
        self.assertEqual(self.code(sra(4, 256, [(0, 2047, 15, 1), (2048, 4095, 3, 1)])), 0)
        self.assertEqual(self.pms.lines[4].armed.length, 32768)

    def test_bitswap_length(self):
        self.assertEqual(self.code(sra(5, 1, [(0, 0, 2, 1)], OP_BITSWAP)), 6)
        self.assertEqual(self.code(sra(6, 1, [(0, 0, 1, 1)], OP_BITSWAP)), 6)
        self.assertEqual(self.code(sra(7, 1, [(0, 0, 0, 9)], OP_BITSWAP)), 0)

    def test_read_port(self):
        self.assertEqual(self.code([read_header(9, 5, 0, 0)]), 7)
        self.assertEqual(self.pms.cmd_status, 0x79)
        self.assertEqual(self.code([read_header(0, 4, 3, 0x1234)]), 0)


class Bearer(unittest.TestCase):
    def test_cutting_and_drops(self):
        pms = Pms(4095)
        pms.send_beat(2, 1)
        self.assertEqual(pms.lines[2].drop_count, 1)
        self.assertEqual([e[1] for e in pms.events], [])
        pms.send_command(sra(2, 1, [(0, 99, 1, 5)]))
        for _ in range(256):
            pms.strobe(compute=False)
        self.assertEqual(pms.line_bits(2), (1 << 16) | 100)
        pms.send_beat(2, MASK64)
        pms.send_beat(2, MASK64)
        self.assertEqual(pms.lines[2].frame.filled, 100)
        self.assertEqual(pms.lines[2].frame.bits, (1 << 100) - 1)
        pms.send_beat(2, 0)
        self.assertEqual(pms.lines[2].drop_count, 2)
        self.assertEqual([e[1] for e in pms.events], ["overrun"])

    def test_symbol_register(self):
        pms = Pms()
        self.assertEqual(pms.symbol_register(), 0x100)
        pms.strobe(compute=False)
        self.assertEqual(pms.symbol_register(), 0x10000)
        for _ in range(256):
            pms.strobe(compute=False)
        self.assertEqual(pms.symbol_register(), 0x10100)
        pms.strobe(compute=False)
        self.assertEqual(pms.symbol_register(), 0x20000)


class Commit(unittest.TestCase):
    def test_commit_pilot_and_invert(self):
        pms = Pms()
        self.assertTrue(pms.write_last_tone(64))
        pms.write_pilot(0, 0x0004)
        first = pms.send_command(sra(0, 1, HAND_PATCHES + [(100, 4095, 15, 9)]))
        self.assertEqual(pms.lines[0].armed.length, HAND_LENGTH)
        self.assertFalse(pms.write_last_tone(100))

        for _ in range(255):
            pms.strobe(compute=False)
        self.assertEqual(pms.lines[0].sync_invert, 1)
        self.assertEqual(pms.line_bits(0), 0)
        pms.strobe(compute=False)
        self.assertEqual(pms.line_bits(0), (1 << 16) | HAND_LENGTH)
        pms.send_beat(0, HAND_FRAME | (MASK64 << HAND_LENGTH & MASK64))

        sync = pms.strobe()
        self.assertTrue(sync.sync)
        self.assertEqual(sync.words[0], [0] * 65)
        symbol = pms.strobe()
        self.assertEqual((symbol.index, symbol.superframe), (0, 2))
        self.assertEqual(symbol.words[0][:7], HAND_DATA_WORDS)
        self.assertEqual(pms.commit_strobe(first), 258)
        self.assertEqual(pms.line_active(), 1)

        empty = pms.strobe()
        self.assertEqual(pms.lines[0].underrun_count, 1)
        self.assertEqual(empty.words[0][0], 0xFF80FF80)

        for _ in range(8):
            pms.strobe(compute=False)
        swap = pms.send_command(sra(0, 2, [(3, 3, 2, 77), (4, 4, 0, 100)], OP_BITSWAP))
        self.assertEqual(pms.outcomes[-1], (swap, 0))
        for _ in range(246):
            pms.strobe(compute=False)
        sync = pms.strobe()
        self.assertEqual((sync.strobe, sync.sync, sync.superframe), (514, True, 2))
        # pilot bit 2 is 1 and the flag inverts it back to +128
        self.assertEqual(sync.words[0][:7], [0x00800080, 0x00040004, 0x3FFC3FFC, 0,
                                             0x01900190, 0x000C000C, 0x00040004])
        pms.strobe(compute=False)
        self.assertEqual(pms.line_bits(0), HAND_LENGTH)
        pms.strobe(compute=False)
        self.assertEqual(pms.commit_strobe(swap), 516)
        self.assertEqual(pms.lines[0].page.b[3:5], [2, 0])


if __name__ == "__main__":
    unittest.main()
