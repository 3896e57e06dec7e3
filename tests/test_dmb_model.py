#!/usr/bin/env python3
"""Hand-worked cases for the reference model: python3 tests/test_dmb_model.py"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dmb_model as dmb  # noqa: E402


def px(x, y):
    return (x * 16, y * 16)


def loaded_model(slot, child_bounds, root):
    model = dmb.Model()
    words = [dmb.bound_word(child_bounds)] * dmb.WORDS
    for offset in range(0, dmb.WORDS, 3):
        chunk = words[offset:offset + 3]
        model.packet(dmb.load_packet(slot, offset, chunk, root if offset == 0 else None))
    return model


class SingleTriangle(unittest.TestCase):

    def test_inside_one_tile(self):
        # 100..110 px lies in tile 3 on both axes, no displacement
        model = loaded_model(0, [(0, 0)] * 4, (-5, 7))
        outcome = model.packet(dmb.triangle_packet((px(100, 100), px(110, 100), px(100, 110)), (0, 0), 0x1234, 0))
        self.assertEqual(outcome.binning.records, [0x448D0183000007FB])
        self.assertEqual(outcome.binning.passes, 1)

    def test_root_straddles_children_do_not(self):
        # the root bound moves the box 16 px either way, so it crosses x = 96 px; child c moves by c to c + 1 px
        model = loaded_model(1, [(c, c + 1) for c in range(4)], (-16, 16))
        outcome = model.packet(dmb.triangle_packet((px(100, 100), px(110, 100), px(100, 110)), (16, 0), 0x1234, 1))
        self.assertEqual(sorted(outcome.binning.records), [
            0x448D018320000100,
            0x448D018320080201,
            0x448D018320100302,
            0x448D018320180403,
        ])
        self.assertEqual(outcome.binning.passes, 5)
        self.assertEqual(outcome.binning.refined, 1)

    def test_corner_point_two_by_two(self):
        # a point on the corner of tiles (1..2, 1..2), every node spreads 4 px either way
        model = loaded_model(2, [(-4, 4)] * 4, (-4, 4))
        outcome = model.packet(dmb.triangle_packet((px(64, 64),) * 3, (16, 16), 7, 2))
        result = outcome.binning
        self.assertEqual(result.refined, 341)
        self.assertEqual(result.emitted, 1024)
        self.assertEqual(result.passes, 1365)
        self.assertEqual(len(result.records), 4096)
        self.assertEqual(len(set(result.records)), 4096)
        tiles = {(dmb.field(r, 32, 7), dmb.field(r, 39, 7)) for r in result.records}
        self.assertEqual(tiles, {(1, 1), (2, 1), (1, 2), (2, 2)})
        self.assertTrue(all(dmb.field(r, 29, 3) == 5 for r in result.records))

    def test_three_by_three_leaf_passes(self):
        # bound -4..12 at 64/16 px per unit spreads the point from 48 to 112 px, tiles 1 to 3
        model = loaded_model(3, [(-4, 12)] * 4, (-4, 12))
        outcome = model.packet(dmb.triangle_packet((px(64, 64),) * 3, (64, 64), 9, 3))
        self.assertEqual(outcome.binning.passes, 341 + 1024 * 4)
        self.assertEqual(len(outcome.binning.records), 1024 * 9)

    def test_path_field_order(self):
        # level-1 child 2 sits in bits 1:0 and level-2 child 1 in bits 3:2
        model = dmb.Model()
        record = dmb.tile_record(0, 0, 2 | 1 << 2, 2, 0, 0, 0)
        self.assertEqual(dmb.field(record, 19, 10), 6)
        self.assertEqual(dmb.word_offset(2, 9), 14)
        self.assertEqual(dmb.word_offset(4, 255), 340)
        self.assertFalse(model.resident[0])


class ScreenAndCulling(unittest.TestCase):

    def setUp(self):
        self.model = loaded_model(0, [(0, 0)] * 4, (0, 0))
        self.model.packet(dmb.config_packet(4, 2))

    def test_culled_off_screen(self):
        # the screen is 128 x 64 px
        outcome = self.model.packet(dmb.triangle_packet((px(200, 10), px(210, 10), px(200, 20)), (0, 0), 1, 0))
        self.assertEqual(outcome.binning.records, [])
        self.assertEqual(outcome.binning.culled, 1)
        self.assertEqual(outcome.binning.passes, 0)

    def test_clamped_at_right_edge(self):
        # x 120..140 px clamps to 120..128 - 1/512 px, all in tile 3
        outcome = self.model.packet(dmb.triangle_packet((px(120, 10), px(140, 10), px(120, 20)), (0, 0), 1, 0))
        self.assertEqual([(dmb.field(r, 32, 7), dmb.field(r, 39, 7)) for r in outcome.binning.records], [(3, 0)])

    def test_clamped_below_zero(self):
        # a negative bound pulls the box left of the screen, which clamps it into tile 0
        model = loaded_model(0, [(0, 0)] * 4, (-8, 0))
        outcome = model.packet(dmb.triangle_packet((px(4, 4), px(20, 4), px(4, 20)), (16, 16), 1, 0))
        self.assertEqual(len(outcome.binning.records), 1)
        self.assertEqual(outcome.binning.records[0] & 0xFF, 0xF8)


class PacketsAndRegisters(unittest.TestCase):

    def test_load_bounds(self):
        model = dmb.Model()
        model.packet(dmb.load_packet(4, 339, [11, 12, 13]))
        self.assertEqual(model.words[4][339], 11)
        self.assertEqual(model.words[4][340], 12)
        self.assertFalse(model.resident[4])
        model.packet(dmb.load_packet(6, 0, [5, 5, 5], (1, 2)))
        model.packet(dmb.load_packet(7, 0, [], (1, 2)))
        self.assertEqual(model.register(dmb.REG_RESIDENT), 0)
        model.packet(dmb.load_packet(4, 0, [], (1, 2)))
        self.assertEqual(model.register(dmb.REG_RESIDENT), 0x10)
        self.assertEqual(model.root[4], (1, 2))

    def test_drop_and_counters(self):
        model = loaded_model(0, [(0, 0)] * 4, (0, 0))
        triangle = dmb.triangle_packet((px(100, 100), px(110, 100), px(100, 110)), (0, 0), 3, 0)
        self.assertTrue(model.packet(triangle | 1 << 128).dropped)
        self.assertTrue(model.packet(triangle | 6 << 128).dropped)
        model.packet(triangle)
        self.assertEqual(model.register(dmb.REG_TRIANGLES), 1)
        self.assertEqual(model.register(dmb.REG_DROPPED), 2)
        self.assertIsNone(model.register(dmb.REG_RECORDS))
        marker = model.packet(dmb.batch_end_packet(0xBEEF)).expectation
        self.assertEqual(marker.record, 0xEFBBC00000000001)
        self.assertEqual(model.register(dmb.REG_RECORDS), 1)
        response = model.packet(dmb.read_packet(dmb.REG_CONFIG, 0x55)).expectation
        self.assertEqual(response.record, 0x8015400100007F7F)
        model.reset()
        self.assertEqual(model.register(dmb.REG_RESIDENT), 0)
        self.assertTrue(model.packet(triangle).dropped)

    def test_config_reads_back_without_early_emit(self):
        model = dmb.Model()
        model.packet(dmb.config_packet(10, 20, early_emit_size=9) | 0xFFFF << 20)
        self.assertEqual(model.register(dmb.REG_CONFIG), 0x1309)

    def test_load_after_triangle_uses_old_root(self):
        model = loaded_model(5, [(0, 0)] * 4, (1, 1))
        triangle = dmb.triangle_packet((px(100, 100), px(110, 100), px(100, 110)), (0, 0), 3, 5)
        first = model.packet(triangle).binning.records[0]
        model.packet(dmb.load_packet(5, 0, [], (2, 2)))
        second = model.packet(triangle).binning.records[0]
        self.assertEqual((first & 0xFFFF, second & 0xFFFF), (0x0101, 0x0202))

    def test_unread_word_is_an_error(self):
        model = dmb.Model()
        model.packet(dmb.load_packet(0, 0, [], (-16, 16)))
        with self.assertRaises(ValueError):
            model.packet(dmb.triangle_packet((px(100, 100), px(110, 100), px(100, 110)), (16, 0), 1, 0))

    def test_ignored_types(self):
        model = loaded_model(0, [(0, 0)] * 4, (0, 0))
        for kind in (0, 6, 15):
            self.assertIsNone(model.packet(kind << 252 | 0x123456).expectation)
        self.assertEqual(model.register(dmb.REG_CONFIG), 0x7F7F)

    def test_hash_is_splitmix(self):
        self.assertEqual(dmb.record_hash(0), 0)
        self.assertNotEqual(dmb.record_hash(1), dmb.record_hash(2))


if __name__ == "__main__":
    unittest.main()
