#!/usr/bin/env python3
"""Hand-checked streams for the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spt_model import SptModel  # noqa: E402


def beat(sop=0, eop=0, cfg=0, flow=0, seq=0, length=0, data=0):
    return ((sop << 119) | (eop << 118) | (cfg << 117) | (flow << 107)
            | (seq << 75) | (length << 68) | data)


def cell(flow, seq, text):
    return [beat(1, 1, 0, flow, seq, len(text), int.from_bytes(text, "little"))]


def command(opcode, tag=0, index=0, immediate=0, data_beats=()):
    word = opcode | (tag << 8) | (index << 16) | (immediate << 32)
    length = 8 * (1 + len(data_beats))
    beats = [word] + list(data_beats)
    words = []
    for number, data in enumerate(beats):
        first = number == 0
        last = number == len(beats) - 1
        words.append(beat(int(first), int(last), int(first), 0, 0, length if first else 0, data))
    return words


def row(state, entries):
    row_bytes = bytes(entries + [0] * (32 - len(entries)))
    beats = [int.from_bytes(row_bytes[8 * n:8 * n + 8], "little") for n in range(4)]
    return command(3, index=state, data_beats=beats)


def setup():
    words = []
    for block in range(4):
        class_word = (1 << 5) if block == 1 else 0
        words += command(1, index=block,
                         data_beats=[(class_word >> (64 * n)) & ((1 << 64) - 1) for n in range(5)])

    # "AA" detector: byte 0x41 is class 1, every other byte class 0
    words += row(0, [0, 1])
    words += row(1, [0, 255])
    words += row(255, [0, 1])
    words += command(6, immediate=255)
    return words


class ModelTest(unittest.TestCase):

    def test_in_order_match(self):
        words = setup()
        words += command(8, index=3, immediate=100, data_beats=[0x100])
        words += cell(3, 100, b"xxAAxxxx")
        matches, rescans = SptModel().run(words)
        self.assertEqual(matches, [[9, 0x300000067FF00000]])
        self.assertEqual(rescans, [])

    def test_early_cell_resolved(self):
        words = setup()
        words += command(5, index=2, immediate=0x0100)
        words += command(8, index=4, immediate=200, data_beats=[0x100])
        words += cell(4, 208, b"Axxxxxxx")
        words += cell(4, 200, b"xxxxxxxA")
        words += command(9, tag=0x5A, index=4)
        matches, rescans = SptModel().run(words)
        self.assertEqual(matches, [[10, 0x4000000D0FF00000],
                                   [10, 0x5680000100000000D8]])
        self.assertEqual(rescans, [])

    def test_candidate_miss_rescan(self):
        words = setup()
        words += command(5, index=1, immediate=0)
        words += command(8, index=5, immediate=300, data_beats=[0x100])
        words += cell(5, 308, b"xxxxxxxx")
        words += cell(5, 300, b"xxxxxxxA")
        words += cell(5, 316, b"xxxxxxxx")
        words += command(10, tag=7)
        matches, rescans = SptModel().run(words)
        self.assertEqual(rescans, [0x14000004D004800])
        self.assertEqual(matches, [[10, 0x41C000000100000000]])

    def test_unarmed_rescan(self):
        words = setup()
        words += cell(9, 0x12345678, b"AAAAAAAA")
        matches, rescans = SptModel().run(words)
        self.assertEqual(rescans, [0x2448D159E003000])
        self.assertEqual(matches, [])


if __name__ == "__main__":
    unittest.main()
