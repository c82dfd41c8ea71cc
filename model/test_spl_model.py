# ----------------------------------------------------------------------------
# test_spl_model.py: hand-worked cases for the reference model
# ----------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from spl_model import (Lane, PassConfig, Piece, RawPiece, Shot, Splitter,
                       configs_from_writes, pass_address, store_index,
                       REGISTER_GRID, REGISTER_WEIGHTS)

# Pitch 256, a field every four subfields. Dose 100 weighs 100 in the
# interior, 125 at a subfield edge and 150 at a field edge.
PLAIN = PassConfig(sf_shift=8, field_shift=10, weight_interior=32,
                   weight_subfield=40, weight_field=48)
HELD = PassConfig(sf_shift=8, field_shift=10, weight_interior=32,
                  weight_subfield=40, weight_field=48, min_width=16)


def piece(x, y, width, height, weighted_dose, shape=0, field_edge=False,
          subfield_edge=False, crossed=False, input_error=False, merged=False,
          released=False):
    return Piece(x, y, width, height, weighted_dose, shape, field_edge,
                 subfield_edge, crossed, input_error, merged, released)


def lane_after(config, *shots):
    lane = Lane(config)
    for shot in shots:
        lane.take_shot(shot)
    return lane


class Cutting(unittest.TestCase):

    def test_uncut(self):
        lane = lane_after(PLAIN, Shot(10, 20, 30, 40, 100))
        self.assertEqual(lane.sent, [piece(10, 20, 30, 40, 100)])
        self.assertEqual(lane.issued, [1])

    def test_cut_in_x(self):
        lane = lane_after(PLAIN, Shot(250, 20, 20, 40, 100))
        self.assertEqual(lane.sent, [
            piece(250, 20, 6, 40, 125, subfield_edge=True),
            piece(256, 20, 14, 40, 125, subfield_edge=True),
        ])
        self.assertEqual(lane.issued, [2])

    def test_cut_in_y(self):
        # v = 500 mod 256 = 244, cut at 500 + 256 - 244 = 512
        lane = lane_after(PLAIN, Shot(20, 500, 30, 40, 100))
        self.assertEqual(lane.sent, [
            piece(20, 500, 30, 12, 125, subfield_edge=True),
            piece(20, 512, 30, 28, 125, subfield_edge=True),
        ])

    def test_cut_both_ways_in_order(self):
        lane = lane_after(PLAIN, Shot(500, 760, 40, 20, 100))
        self.assertEqual(lane.sent, [
            piece(500, 760, 12, 8, 125, subfield_edge=True),
            piece(512, 760, 28, 8, 125, subfield_edge=True),
            piece(500, 768, 12, 12, 125, subfield_edge=True),
            piece(512, 768, 28, 12, 125, subfield_edge=True),
        ])
        self.assertEqual(lane.issued, [4])

    def test_exact_grid_lines_touch_without_cut(self):
        lane = lane_after(PLAIN,
                          Shot(226, 20, 30, 40, 100),
                          Shot(256, 20, 30, 40, 100),
                          Shot(20, 256, 30, 40, 100),
                          Shot(20, 216, 30, 40, 100))
        self.assertEqual(lane.sent, [
            piece(226, 20, 30, 40, 125, subfield_edge=True),
            piece(256, 20, 30, 40, 125, subfield_edge=True),
            piece(20, 256, 30, 40, 125, subfield_edge=True),
            piece(20, 216, 30, 40, 125, subfield_edge=True),
        ])
        self.assertEqual(lane.issued, [1, 1, 1, 1])

    def test_field_corner(self):
        # 1024 is the left edge of column 4, and 4 mod 4 = 0
        lane = lane_after(PLAIN, Shot(1020, 1020, 10, 10, 100))
        edge = dict(field_edge=True, subfield_edge=True)
        self.assertEqual(lane.sent, [
            piece(1020, 1020, 4, 4, 150, **edge),
            piece(1024, 1020, 6, 4, 150, **edge),
            piece(1020, 1024, 4, 6, 150, **edge),
            piece(1024, 1024, 6, 6, 150, **edge),
        ])

    def test_field_offset_moves_field_boundaries(self):
        # Field offset 5 is used modulo 4, so columns 1, 5, 9 start fields
        config = PassConfig(sf_shift=8, field_shift=10, field_offset_x=5,
                            weight_subfield=40, weight_field=48)
        lane = lane_after(config, Shot(250, 20, 20, 40, 100), Shot(1020, 20, 10, 40, 100))
        self.assertEqual(lane.sent, [
            piece(250, 20, 6, 40, 150, field_edge=True, subfield_edge=True),
            piece(256, 20, 14, 40, 150, field_edge=True, subfield_edge=True),
            piece(1020, 20, 4, 40, 125, subfield_edge=True),
            piece(1024, 20, 6, 40, 125, subfield_edge=True),
        ])

    def test_subfield_offset(self):
        # Boundaries at 16 + 256k, u = 260 - 16 = 244, cut at 272
        config = PassConfig(sf_shift=8, field_shift=10, sf_offset_x=16,
                            weight_subfield=40, weight_field=48)
        lane = lane_after(config, Shot(260, 20, 20, 40, 100))
        self.assertEqual(lane.sent, [
            piece(260, 20, 12, 40, 125, subfield_edge=True),
            piece(272, 20, 8, 40, 125, subfield_edge=True),
        ])

    def test_oversize_is_input_error(self):
        lane = lane_after(PLAIN,
                          Shot(250, 20, 256, 40, 100),
                          Shot(20, 250, 30, 256, 100),
                          Shot(250, 20, 300, 10, 100, shape=2))
        self.assertEqual(lane.sent, [
            piece(250, 20, 256, 40, 100, input_error=True),
            piece(20, 250, 30, 256, 100, input_error=True),
            piece(250, 20, 300, 10, 100, shape=2, input_error=True),
        ])
        self.assertEqual(lane.counters.errors, 3)
        self.assertEqual(lane.counters.crossed, 0)
        self.assertEqual(lane.issued, [1, 1, 1])

    def test_reserved_shape_is_input_error(self):
        lane = lane_after(PLAIN, *(Shot(250, 20, 20, 40, 100, shape=code) for code in (5, 6, 7)))
        self.assertEqual(lane.sent, [
            piece(250, 20, 20, 40, 100, shape=5, input_error=True),
            piece(250, 20, 20, 40, 100, shape=6, input_error=True),
            piece(250, 20, 20, 40, 100, shape=7, input_error=True),
        ])
        self.assertEqual(lane.counters.errors, 3)

    def test_crossed_triangle(self):
        lane = lane_after(PLAIN,
                          Shot(250, 20, 20, 40, 100, shape=2),
                          Shot(1020, 20, 10, 10, 100, shape=3),
                          Shot(226, 20, 30, 40, 100, shape=1))
        self.assertEqual(lane.sent, [
            piece(250, 20, 20, 40, 125, shape=2, subfield_edge=True, crossed=True),
            piece(1020, 20, 10, 10, 150, shape=3, field_edge=True,
                  subfield_edge=True, crossed=True),
            piece(226, 20, 30, 40, 125, shape=1, subfield_edge=True),
        ])
        self.assertEqual(lane.counters.crossed, 2)
        self.assertEqual(lane.issued, [1, 1, 1])


class Weighting(unittest.TestCase):

    def test_weight_classes_and_truncation(self):
        # 7 x 33 = 231 >> 5 = 7, 4095 x 255 = 1,044,225 >> 5 = 32,632,
        # 31 x 1 = 31 >> 5 = 0
        config = PassConfig(sf_shift=8, field_shift=10, weight_interior=33,
                            weight_subfield=255, weight_field=1)
        lane = lane_after(config,
                          Shot(10, 20, 30, 40, 7),
                          Shot(256, 20, 30, 40, 4095),
                          Shot(1024, 20, 30, 40, 31))
        self.assertEqual([record.weighted_dose for record in lane.sent], [7, 32632, 0])

    def test_input_error_takes_interior_weight(self):
        config = PassConfig(sf_shift=8, field_shift=10, weight_interior=16,
                            weight_subfield=64, weight_field=96)
        lane = lane_after(config, Shot(1020, 1020, 300, 10, 100))
        self.assertEqual(lane.sent, [piece(1020, 1020, 300, 10, 50, input_error=True)])


class Index(unittest.TestCase):

    def test_folded_row_and_column_bit(self):
        # 0x56 ^ 0x68 ^ 0x48 ^ 0 = 0x76, and 0x7F ^ 0x7F ^ 0x7F ^ 0x7 = 0x78
        self.assertEqual(store_index(PLAIN, 10, 0x123456), 0x76)
        self.assertEqual(store_index(PLAIN, 300, 0x123456), 0xF6)
        self.assertEqual(store_index(PLAIN, 600, 0xFFFFFF), 0x78)
        self.assertEqual(store_index(PLAIN, 10, 149), 20)


class Store(unittest.TestCase):

    def test_sliver_merges_on_its_right(self):
        lane = lane_after(HELD, Shot(100, 20, 6, 40, 100))
        self.assertEqual(lane.sent, [])
        self.assertEqual(lane.entries[20], RawPiece(100, 20, 6, 40, 100))
        self.assertEqual(lane.states[-1].valid, 1 << 20)

        lane.take_shot(Shot(106, 20, 30, 40, 100))
        self.assertEqual(lane.sent, [piece(100, 20, 36, 40, 100, merged=True)])
        self.assertIsNone(lane.entries[20])
        self.assertEqual(lane.counters.merges, 1)

    def test_sliver_merges_on_its_left(self):
        lane = lane_after(HELD, Shot(200, 20, 6, 40, 100), Shot(170, 20, 30, 40, 100))
        self.assertEqual(lane.sent, [piece(170, 20, 36, 40, 100, merged=True)])

    def test_narrow_merge_is_written_back(self):
        lane = lane_after(HELD, Shot(100, 20, 4, 40, 100), Shot(104, 20, 5, 40, 100))
        self.assertEqual(lane.sent, [])
        self.assertEqual(lane.entries[20], RawPiece(100, 20, 9, 40, 100, merged=True))
        self.assertEqual(lane.counters.merges, 1)

        lane.take_shot(Shot(109, 20, 10, 40, 100))
        self.assertEqual(lane.sent, [piece(100, 20, 19, 40, 100, merged=True)])
        self.assertEqual(lane.counters.merges, 2)
        self.assertEqual(lane.counters.pieces, 1)

    def test_edge_sliver_merges_with_interior_piece(self):
        # The entry keeps the raw code, so the merge happens although the
        # two parts alone would weigh 125 and 100.
        lane = lane_after(HELD, Shot(252, 20, 20, 40, 100), Shot(240, 20, 12, 40, 100))
        self.assertEqual(lane.sent, [
            piece(256, 20, 16, 40, 125, subfield_edge=True),
            piece(240, 20, 16, 40, 125, subfield_edge=True, merged=True),
        ])

    def test_eviction(self):
        lane = lane_after(HELD, Shot(100, 20, 6, 40, 100), Shot(150, 20, 6, 40, 101))
        self.assertEqual(lane.sent, [piece(100, 20, 6, 40, 100, released=True)])
        self.assertEqual(lane.entries[20], RawPiece(150, 20, 6, 40, 101))
        self.assertEqual(lane.counters.releases, 1)

        # Row 149 folds to the same index
        lane.take_shot(Shot(200, 149, 8, 40, 101))
        self.assertEqual(lane.sent[-1], piece(150, 20, 6, 40, 101, released=True))
        self.assertEqual(lane.entries[20], RawPiece(200, 149, 8, 40, 101))

    def test_wide_piece_leaves_unmatched_entry(self):
        lane = lane_after(HELD, Shot(100, 20, 6, 40, 100), Shot(150, 20, 30, 40, 101))
        self.assertEqual(lane.sent, [piece(150, 20, 30, 40, 101)])
        self.assertEqual(lane.entries[20], RawPiece(100, 20, 6, 40, 100))

    def test_triangle_never_held_nor_merged(self):
        lane = lane_after(HELD,
                          Shot(300, 20, 4, 40, 100, shape=1),
                          Shot(100, 20, 6, 40, 100),
                          Shot(106, 20, 10, 40, 100, shape=4))
        self.assertEqual(lane.sent, [
            piece(300, 20, 4, 40, 100, shape=1),
            piece(106, 20, 10, 40, 100, shape=4),
        ])
        self.assertEqual(lane.entries[20], RawPiece(100, 20, 6, 40, 100))
        self.assertEqual(lane.counters.merges, 0)

    def test_access_counts(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100),
                          Shot(106, 20, 30, 40, 100),
                          Shot(10, 60, 30, 40, 100))
        self.assertEqual((lane.reads, lane.writes), (3, 2))


class Closing(unittest.TestCase):

    def test_next_column_closes_only_old_parity(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100),
                          Shot(250, 60, 10, 40, 100),
                          Shot(300, 400, 30, 40, 100))
        state = lane.states[-1]
        self.assertEqual(state.valid, 1 << 20 | 1 << 60 | 1 << 188)
        self.assertEqual(state.pending, [20, 60])
        self.assertEqual(lane.sent, [piece(300, 400, 30, 40, 100)])

        lane.drain()
        self.assertEqual(lane.sent[1:], [
            piece(100, 20, 6, 40, 100, released=True),
            piece(250, 60, 6, 40, 125, subfield_edge=True, released=True),
        ])
        self.assertEqual(lane.entries[188], RawPiece(256, 60, 4, 40, 100, subfield_edge=True))

    def test_jump_closes_every_entry(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100),
                          Shot(300, 20, 6, 40, 100),
                          Shot(800, 400, 30, 40, 100))
        self.assertEqual(lane.states[1].pending, [20])
        self.assertEqual(lane.states[2].pending, [20, 148])

    def test_backward_column_closes_every_entry(self):
        lane = lane_after(HELD, Shot(300, 20, 6, 40, 100), Shot(100, 400, 30, 40, 100))
        self.assertEqual(lane.states[-1].pending, [148])

    def test_last_closes_and_clears_context(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100, last=True),
                          Shot(106, 20, 30, 40, 100))
        self.assertEqual(lane.states[0].pending, [20])
        self.assertEqual(lane.sent, [piece(106, 20, 30, 40, 100)])

        lane.drain()
        self.assertEqual(lane.sent[-1], piece(100, 20, 6, 40, 100, released=True))

    def test_reopened_column_stays_closed(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100),
                          Shot(300, 400, 30, 40, 100),
                          Shot(150, 400, 30, 40, 100),
                          Shot(106, 20, 30, 40, 100))
        self.assertEqual(lane.sent, [
            piece(300, 400, 30, 40, 100),
            piece(150, 400, 30, 40, 100),
            piece(106, 20, 30, 40, 100),
        ])
        self.assertEqual(lane.states[-1].pending, [20])

        # A sliver abutting the closed entry evicts it instead of merging
        lane.take_shot(Shot(94, 20, 6, 40, 100))
        self.assertEqual(lane.sent[-1], piece(100, 20, 6, 40, 100, released=True))
        self.assertEqual(lane.entries[20], RawPiece(94, 20, 6, 40, 100))
        self.assertEqual(lane.states[-1].pending, [])

    def test_sliver_at_left_edge_of_next_column_merges(self):
        lane = lane_after(HELD, Shot(250, 20, 10, 40, 100), Shot(260, 20, 30, 40, 100))
        self.assertEqual(lane.sent, [
            piece(256, 20, 34, 40, 125, subfield_edge=True, merged=True),
        ])
        self.assertEqual(lane.states[-1].pending, [20])

        lane.drain()
        self.assertEqual(lane.sent[-1],
                         piece(250, 20, 6, 40, 125, subfield_edge=True, released=True))

    def test_column_zero_follows_top_column(self):
        # s = 6 and an x offset of 40: the top column covers [0, 40)
        config = PassConfig(sf_shift=6, field_shift=9, sf_offset_x=40, min_width=10)
        lane = lane_after(config, Shot(33, 500, 12, 8, 5))
        self.assertEqual(lane.states[-1].valid, 1 << 119 | 1 << 247)
        self.assertEqual(lane.states[-1].pending, [])

        lane.take_shot(Shot(45, 500, 20, 8, 5))
        self.assertEqual(lane.sent, [
            piece(40, 500, 25, 8, 5, field_edge=True, subfield_edge=True, merged=True),
        ])
        self.assertEqual(lane.states[-1].pending, [247])

        lane.drain()
        self.assertEqual(lane.sent[-1],
                         piece(33, 500, 7, 8, 5, field_edge=True, subfield_edge=True, released=True))
        self.assertEqual(lane.valid, 0)

    def test_jump_over_the_wrap_closes_every_entry(self):
        config = PassConfig(sf_shift=6, field_shift=9, sf_offset_x=40, min_width=10)
        lane = lane_after(config, Shot(33, 500, 12, 8, 5), Shot(110, 900, 20, 8, 5))
        self.assertEqual(lane.states[-1].pending, [119, 247])

    def test_error_and_triangle_move_the_context(self):
        lane = lane_after(HELD, Shot(100, 20, 6, 40, 100), Shot(300, 400, 300, 10, 100))
        self.assertEqual(lane.states[-1].pending, [20])

        lane = lane_after(HELD, Shot(100, 20, 6, 40, 100), Shot(300, 400, 30, 10, 100, shape=3))
        self.assertEqual(lane.states[-1].pending, [20])

    def test_store_empty_after_last(self):
        lane = lane_after(HELD,
                          Shot(100, 20, 6, 40, 100),
                          Shot(250, 60, 10, 40, 100),
                          Shot(100, 90, 4, 40, 100, last=True))
        self.assertEqual(lane.states[-1].pending, [20, 60, 90, 188])

        lane.drain()
        self.assertEqual(lane.valid, 0)
        self.assertEqual(lane.counters.releases, 4)
        self.assertEqual(sorted((record.x, record.y) for record in lane.sent),
                         [(100, 20), (100, 90), (250, 60), (256, 60)])

    def test_flush_before_eviction_gives_same_pieces(self):
        shots = [Shot(100, 20, 6, 40, 100), Shot(800, 400, 30, 40, 100),
                 Shot(150, 20, 6, 40, 101, last=True)]
        evicting = lane_after(HELD, *shots)
        evicting.drain()

        flushing = lane_after(HELD, *shots[:2])
        flushing.flush_one()
        flushing.take_shot(shots[2])
        flushing.drain()
        self.assertEqual(sorted(evicting.sent, key=repr), sorted(flushing.sent, key=repr))


class Dispatch(unittest.TestCase):

    def test_ideal_cycles_and_done_counts(self):
        # Lane 0 holds the two left pieces of 12 and the sliver of the
        # second shot, so only two of its pieces count as done.
        wide = PassConfig(sf_shift=12, field_shift=16)
        splitter = Splitter([HELD, wide])
        splitter.accept(Shot(500, 760, 40, 20, 100))
        splitter.accept(Shot(100, 20, 6, 40, 100))
        self.assertEqual(splitter.ideal_cycles, [4, 1])
        self.assertEqual(splitter.done, [(2, 1), (2, 2)])
        self.assertEqual(splitter.counter_words(), [2, 2, 0, 0, 0, 0, 2, 0, 0, 0, 0])


class Registers(unittest.TestCase):

    def test_reset_values(self):
        config = configs_from_writes([])[0]
        self.assertEqual((config.sf_shift, config.field_shift), (12, 16))
        self.assertEqual((config.weight_interior, config.weight_subfield,
                          config.weight_field, config.min_width), (32, 32, 32, 0))

    def test_grid_out_of_range_is_dropped(self):
        writes = [(pass_address(1, REGISTER_GRID), 0x0A05),
                  (pass_address(1, REGISTER_GRID), 0x0503),
                  (pass_address(1, REGISTER_WEIGHTS), 0xFF302820)]
        config = configs_from_writes(writes)[1]
        self.assertEqual((config.sf_shift, config.field_shift), (5, 10))
        self.assertEqual((config.weight_interior, config.weight_subfield,
                          config.weight_field), (0x20, 0x28, 0x30))


class Packing(unittest.TestCase):

    def test_shot_record(self):
        shot = Shot(0x123456, 0xABCDEF, 0x1111, 0x2222, 0x333, shape=5, last=True)
        self.assertEqual(shot.pack(), 0xD333_2222_1111_ABCDEF_123456)
        self.assertEqual(Shot.unpack(shot.pack()), shot)

    def test_piece_record(self):
        record = piece(1, 2, 3, 4, 0x7FFF, shape=7, field_edge=True,
                       crossed=True, merged=True, released=True)
        self.assertEqual(record.pack(), 0xD7FFFF_0004_0003_000002_000001)

    def test_entry_layout(self):
        entry = RawPiece(1, 2, 3, 4, 0xABC, subfield_edge=True, merged=True)
        self.assertEqual(entry.pack_entry(), 0x5ABC_0004_0003_000002_000001)


if __name__ == "__main__":
    unittest.main()
