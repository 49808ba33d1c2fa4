# ============================================================================
# test_kme_model.py
# Unit tests of the Kyanite-ME reference model
# ============================================================================

import glob
import itertools
import os
import random
import tempfile
import unittest

import kme_model as km

LANES = 8


def settings(width=12, height=4, row=1, scale=256, land_scale=256, gmv0=km.ABSENT, gmv1=km.ABSENT,
             ref_base=0, ref_stride=256):
    return {"width": width, "height": height, "row": row, "scale": scale & 0x1FFF,
            "land_scale": land_scale & 0x1FFF, "gmv0": gmv0, "gmv1": gmv1,
            "ref_base": ref_base, "ref_stride": ref_stride}


def vector_word(x, y):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16


def neighbour(colocated=None, top=None):
    low = km.ABSENT if colocated is None else vector_word(*colocated)
    high = km.ABSENT if top is None else vector_word(*top)
    return low | high << 32


def temporal(x, y, cost, column, row):
    return vector_word(x, y) | cost << 32 | column << 48 | row << 56


def kinds(listed):
    return [kind for kind, _ in listed]


# ============================================================================
# Projection
# ============================================================================


class ProjectionTest(unittest.TestCase):

    def test_scale_rounding(self):
        self.assertEqual(km.scale(-64, 256), -64)
        self.assertEqual(km.scale(3, 384), 4)
        self.assertEqual(km.scale(-3, 384), -4)
        self.assertEqual(km.scale(1, 128), 0)
        self.assertEqual(km.scale(2, 128), 1)
        self.assertEqual(km.scale(-2, 128), -1)
        self.assertEqual(km.scale(100, -256), -100)
        self.assertEqual(km.scale(5, 205), 4)
        self.assertEqual(km.scale(-5, 205), -4)

    def test_scale_clips_to_16_bits(self):
        self.assertEqual(km.scale(32767, 4095), 32767)
        self.assertEqual(km.scale(-32768, 4095), -32768)
        self.assertEqual(km.scale(-32768, -4096), 32767)

    def test_scale_clips_at_factor_limits(self):
        self.assertEqual(km.scale(2100, 4095), 32767)
        self.assertEqual(km.scale(-2100, 4095), -32768)
        self.assertEqual(km.scale(2100, -4096), -32768)
        self.assertEqual(km.scale(-2100, -4096), 32767)
        self.assertEqual(km.scale(2047, 4095), 32744)

    def test_clipped_landing_dropped(self):
        # Wrapped to 16 bits, these motions would be 0 and land in place
        for vector, land_scale in (((4097, 0), 4095), ((-4097, 0), 4095), ((4096, 0), -4096),
                                   ((-32768, 0), -4096), ((0, 4097), 4095)):
            field = km.project([temporal(*vector, 1, 5, 1)], settings(land_scale=land_scale))
            self.assertEqual(field, {}, vector)

    def test_clipped_candidate_kept(self):
        field = km.project([temporal(3000, -2, 10, 5, 1)], settings(scale=4095, land_scale=1))
        self.assertEqual(field[5][:2], (32767, -32))
        field = km.project([temporal(3000, -2, 10, 5, 1)], settings(scale=-4096, land_scale=-1))
        self.assertEqual(field[5][:2], (-32768, 32))

    def test_motion_right_lands_right(self):
        # Stored (-64, 0) at scale 256 moves the block one block right
        field = km.project([temporal(-64, 0, 10, 5, 1)], settings())
        self.assertEqual(list(field), [6])
        self.assertEqual(field[6][:2], (-64, 0))

    def test_motion_left_lands_left(self):
        field = km.project([temporal(64, 0, 10, 5, 1)], settings())
        self.assertEqual(list(field), [4])

    def test_motion_down_lands_below(self):
        field = km.project([temporal(0, -64, 10, 5, 0)], settings(row=1))
        self.assertEqual(list(field), [5])
        field = km.project([temporal(0, -64, 10, 5, 1)], settings(row=1))
        self.assertEqual(field, {})

    def test_motion_up_lands_above(self):
        field = km.project([temporal(0, 64, 10, 5, 2)], settings(row=1))
        self.assertEqual(list(field), [5])

    def test_small_motion_stays(self):
        field = km.project([temporal(-31, 32, 10, 5, 1)], settings())
        self.assertEqual(list(field), [5])
        field = km.project([temporal(-32, 0, 10, 5, 1)], settings())
        self.assertEqual(list(field), [6])

    def test_land_scale_differs_from_scale(self):
        # SCALE doubles the candidate, LAND_SCALE moves the block one block
        field = km.project([temporal(-64, 0, 10, 5, 1)], settings(scale=512, land_scale=256))
        self.assertEqual(list(field), [6])
        self.assertEqual(field[6][:2], (-128, 0))

    def test_land_scale_half(self):
        field = km.project([temporal(-62, 0, 10, 5, 1)], settings(scale=256, land_scale=128))
        self.assertEqual(list(field), [5])
        self.assertEqual(field[5][:2], (-62, 0))
        field = km.project([temporal(-64, 0, 10, 5, 1)], settings(scale=256, land_scale=128))
        self.assertEqual(list(field), [6])

    def test_negative_scale(self):
        field = km.project([temporal(64, -8, 10, 5, 1)], settings(scale=-256, land_scale=256))
        self.assertEqual(list(field), [4])
        self.assertEqual(field[4][:2], (-64, 8))

    def test_landing_at_minus_one_dropped(self):
        field = km.project([temporal(64, 0, 1, 0, 0)], settings(width=256, height=2, row=0))
        self.assertEqual(field, {})

    def test_landing_at_width_dropped(self):
        field = km.project([temporal(-64, 0, 1, 255, 0)], settings(width=256, height=2, row=0))
        self.assertEqual(field, {})
        field = km.project([temporal(-64, 0, 1, 239, 0)], settings(width=240, height=2, row=0))
        self.assertEqual(field, {})

    def test_landing_at_both_ends_kept(self):
        records = [temporal(64, 0, 1, 1, 0), temporal(-64, 0, 1, 254, 0)]
        field = km.project(records, settings(width=256, height=2, row=0))
        self.assertEqual(sorted(field), [0, 255])

    def test_landing_in_band_row_only(self):
        field = km.project([temporal(0, 0, 1, 3, 0), temporal(0, 0, 1, 4, 2)], settings(row=1))
        self.assertEqual(field, {})

    def test_collision_by_cost(self):
        records = [temporal(-64, 0, 300, 5, 1), temporal(64, 0, 200, 7, 1)]
        for order in (records, records[::-1]):
            field = km.project(order, settings())
            self.assertEqual(field[6], (64, 0, 200, (1 << 8) | 7))

    def test_collision_by_source_index(self):
        # Row is the upper byte of the index, so row 0 column 9 beats row 1 column 0
        records = [temporal(0, -64, 50, 1, 1), temporal(0, 0, 50, 1, 2), temporal(64, 64, 50, 2, 3)]
        for order in itertools.permutations(records):
            field = km.project(list(order), settings(row=2))
            self.assertEqual(field[1], (0, -64, 50, (1 << 8) | 1))
        records = [temporal(-576, 0, 50, 0, 1), temporal(128, -64, 50, 11, 0)]
        for order in (records, records[::-1]):
            field = km.project(order, settings(row=1))
            self.assertEqual(field[9], (128, -64, 50, 11))

    def test_collision_order_independent(self):
        rng = random.Random(5)
        records = [temporal(rng.randint(-100, 100), 64 * (row - 1) + rng.randint(-31, 32), rng.randint(0, 1),
                            column, row) for column in range(12) for row in range(3)]
        reference = km.project(records, settings(row=1))
        self.assertGreater(len(reference), 4)
        for _ in range(20):
            rng.shuffle(records)
            self.assertEqual(km.project(records, settings(row=1)), reference)


# ============================================================================
# Selection
# ============================================================================


class SelectionTest(unittest.TestCase):

    def test_round_to_integer_pel(self):
        values = {0: 0, 1: 0, 2: 1, 3: 1, 5: 1, 6: 2, -1: 0, -2: -1, -3: -1, -6: -2, -32768: -8192, 32767: 8192}
        for value, expected in values.items():
            self.assertEqual(km.round_pel(value), expected, value)

    def test_clamp_every_edge(self):
        setting = settings(width=3, height=3, row=0)
        self.assertEqual(km.clamp_candidate((-4000, -4000), 0, setting, LANES), (4, 4))
        setting = settings(width=3, height=3, row=2)
        self.assertEqual(km.clamp_candidate((4000, 4000), 2, setting, LANES), (-3, -3))
        setting = settings(width=3, height=3, row=1)
        self.assertEqual(km.clamp_candidate((4000, -4000), 0, setting, LANES), (29, -12))
        self.assertEqual(km.clamp_candidate((-4000, 4000), 2, setting, LANES), (-28, 13))

    def test_clamp_depends_on_lanes(self):
        setting = settings(width=3, height=3, row=0)
        self.assertEqual(km.clamp_candidate((4000, 0), 0, setting, 6), (30, 4))
        self.assertEqual(km.clamp_candidate((-4000, 0), 2, setting, 6), (-29, 4))
        self.assertEqual(km.clamp_candidate((4000, 0), 0, setting, 10), (28, 4))
        self.assertEqual(km.clamp_candidate((-4000, 0), 2, setting, 10), (-27, 4))

    def test_overlap_rule(self):
        setting = settings(width=12, height=4, row=1, gmv0=vector_word(4 * 8, 0), gmv1=vector_word(4 * 7, 4 * 7))
        listed = [(km.ZERO, (0, 0)), (km.GMV0_KIND, (32, 0)), (km.GMV1_KIND, (28, 28))]
        self.assertEqual(kinds_of(km.select(listed, 5, setting, LANES)), [km.ZERO, km.GMV0_KIND])
        listed = [(km.ZERO, (0, 0)), (km.GMV0_KIND, (0, 32)), (km.GMV1_KIND, (-28, -28))]
        self.assertEqual(kinds_of(km.select(listed, 5, setting, LANES)), [km.ZERO, km.GMV0_KIND])
        listed = [(km.ZERO, (0, 0)), (km.GMV0_KIND, (-28, 28))]
        self.assertEqual(kinds_of(km.select(listed, 5, setting, 6)), [km.ZERO, km.GMV0_KIND])

    def test_overlap_after_clamping(self):
        setting = settings(width=3, height=3, row=0)
        listed = [(km.ZERO, (0, 0)), (km.GMV0_KIND, (-400, -400))]
        self.assertEqual(kinds_of(km.select(listed, 0, setting, LANES)), [km.ZERO])

    def test_first_four_kept(self):
        listed = [(km.COLOCATED, (-160, 0)), (km.PROJECTED, (-80, 0)), (km.TOP, (80, 0)),
                  (km.TOP_RIGHT, (160, 0)), (km.ZERO, (0, 0))]
        kept = km.select(listed, 5, settings(), LANES)
        self.assertEqual(kinds_of(kept), [km.COLOCATED, km.PROJECTED, km.TOP, km.TOP_RIGHT])

    def test_candidate_order(self):
        setting = settings(gmv0=vector_word(4, 4), gmv1=vector_word(8, 8))
        neighbours = [neighbour((0, 0), (1, 1)) for _ in range(12)]
        field = {4: (2, 2, 0, 0)}
        listed = km.candidate_list(4, setting, neighbours, field, (3, 3))
        self.assertEqual(kinds(listed), [km.COLOCATED, km.PROJECTED, km.LEFT, km.TOP, km.TOP_RIGHT,
                                         km.ZERO, km.GMV0_KIND, km.GMV1_KIND])

    def test_absent_vector_code(self):
        setting = settings(gmv0=0x1234_8000, gmv1=vector_word(-32767, 0))
        neighbours = [neighbour(None, None)] * 12
        listed = km.candidate_list(4, setting, neighbours, {}, None)
        self.assertEqual(kinds(listed), [km.ZERO, km.GMV1_KIND])

    def test_left_absent_at_column_zero(self):
        listed = km.candidate_list(0, settings(), [], {}, (16, 16))
        self.assertEqual(kinds(listed), [km.ZERO])

    def test_top_right_absent_at_w240(self):
        neighbours = [neighbour((0, 0), (4 * column, 0)) for column in range(241)]
        listed = km.candidate_list(239, settings(width=240), neighbours, {}, None)
        self.assertNotIn(km.TOP_RIGHT, kinds(listed))
        listed = km.candidate_list(238, settings(width=240), neighbours, {}, None)
        self.assertEqual(dict(listed)[km.TOP_RIGHT], (4 * 239, 0))

    def test_no_wrap_at_w256(self):
        memory, beats = flat_picture(256, 2)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(256, 2))
        records = [neighbour(None, (-80, 0))] + [neighbour(None, None)] * 255 + [neighbour((80, 0), (-80, 0))]
        for number, data in enumerate(records):
            engine.seed(0, number == len(records) - 1, data)
        first = engine.blocks[0]
        last = engine.blocks[255]
        self.assertEqual(kinds_of(first["final"]), [km.TOP])
        self.assertEqual(kinds_of(last["final"]), [km.LEFT])
        self.assertNotIn(km.TOP_RIGHT, kinds_of(last["early"]))

    def test_absent_columns_of_short_band(self):
        neighbours = [neighbour((40, 0), (-40, 0)) for _ in range(5)]
        listed = km.candidate_list(4, settings(width=8), neighbours, {}, None)
        self.assertEqual(kinds(listed), [km.COLOCATED, km.TOP, km.ZERO])
        listed = km.candidate_list(5, settings(width=8), neighbours, {}, None)
        self.assertEqual(kinds(listed), [km.ZERO])

    def test_reserve_when_left_drops_early_windows(self):
        # Left (12, 12) drops top and top-right (6, 6), which had dropped
        # zero, GMV0 (12, 0) and GMV1 (0, 12), at LANES 9
        setting = settings(gmv0=vector_word(48, 0), gmv1=vector_word(0, 48))
        neighbours = [neighbour((160, 0), (24, 24)) for _ in range(12)]
        listed = km.candidate_list(4, setting, neighbours, {}, (48, 48))
        unleft = [item for item in listed if item[0] != km.LEFT]
        early = km.select(unleft, 4, setting, 9)
        final = km.select(listed, 4, setting, 9)
        self.assertEqual(kinds_of(early), [km.COLOCATED, km.TOP])
        self.assertEqual(kinds_of(km.reserve(listed, early, 4, setting, 9)),
                         [km.TOP_RIGHT, km.ZERO, km.GMV0_KIND, km.GMV1_KIND])
        self.assertEqual(kinds_of(final), [km.COLOCATED, km.LEFT, km.ZERO, km.GMV0_KIND])

    def test_reserve_clear_of_colocated_and_projected(self):
        setting = settings(gmv0=vector_word(8, 0), gmv1=vector_word(160, 0))
        neighbours = [neighbour((0, 0), (-160, 0)) for _ in range(12)]
        field = {4: (80, 0, 0, 0)}
        listed = km.candidate_list(4, setting, neighbours, field, (-80, 0))
        early = km.select([item for item in listed if item[0] != km.LEFT], 4, setting, LANES)
        # Zero and GMV0 overlap co-located, and top-right only top
        self.assertEqual(kinds_of(early), [km.COLOCATED, km.PROJECTED, km.TOP, km.GMV1_KIND])
        self.assertEqual(kinds_of(km.reserve(listed, early, 4, setting, LANES)), [km.TOP_RIGHT])
        self.assertEqual(km.reserve(listed, early, 0, setting, LANES), [])

    def test_final_set_within_early_set_and_reserve(self):
        rng = random.Random(5)
        for lanes in (6, 9, 10):
            for _ in range(3000):
                column = rng.randrange(1, 11)
                setting = settings(gmv0=vector_word(rng.randint(-60, 60), rng.randint(-60, 60)),
                                   gmv1=vector_word(rng.randint(-60, 60), rng.randint(-60, 60)))
                neighbours = [neighbour((rng.randint(-60, 60), rng.randint(-40, 40)),
                                        (rng.randint(-60, 60), rng.randint(-40, 40))) for _ in range(12)]
                field = {column: (rng.randint(-60, 60), rng.randint(-40, 40), 0, 0)} if rng.randrange(2) else {}
                left = (rng.randint(-60, 60), rng.randint(-40, 40))
                listed = km.candidate_list(column, setting, neighbours, field, left)
                early = km.select([item for item in listed if item[0] != km.LEFT], column, setting, lanes)
                spare = km.reserve(listed, early, column, setting, lanes)
                final = km.select(listed, column, setting, lanes)
                requested = set(early) | set(spare)
                self.assertTrue({entry for entry in final if entry[0] != km.LEFT} <= requested)


def kinds_of(kept):
    return [kind for kind, _, _ in kept]


# ============================================================================
# Search and result
# ============================================================================


def flat_picture(width, height, value=90):
    stride = 16 * width
    data = bytes([value]) * (stride * 16 * height)
    beats = [int.from_bytes(bytes([value]) * 16, "little")] * (16 * width * height)
    return km.Memory(0, data), beats


def registers(width, height, ref_base=0, stride=None, gmv0=km.ABSENT, gmv1=km.ABSENT, scale=256, land_scale=256):
    stride = 16 * width if stride is None else stride
    return [("write", km.GEOMETRY, height << 16 | width),
            ("write", km.REF_BASE, ref_base),
            ("write", km.REF_STRIDE, stride),
            ("write", km.SCALE, scale & 0x1FFF),
            ("write", km.LAND_SCALE, land_scale & 0x1FFF),
            ("write", km.GMV0, gmv0),
            ("write", km.GMV1, gmv1)]


def textured_picture(width, height, seed=3):
    rng = random.Random(seed)
    stride = 16 * width
    data = bytes(rng.randrange(256) for _ in range(stride * 16 * height))
    return data, stride


def block_from(data, stride, column, row, motion):
    beats = []
    for j in range(16):
        start = (16 * row + j + motion[1]) * stride + 16 * column + motion[0]
        beats.append(int.from_bytes(data[start:start + 16], "little"))
    return beats


class SearchTest(unittest.TestCase):

    def test_positions_per_lanes(self):
        for lanes, count in ((6, 48), (8, 64), (10, 80)):
            positions = km.search_positions(lanes)
            self.assertEqual(len(positions), count)
            self.assertEqual(min(dx for dx, _ in positions), -(lanes // 2))
            self.assertEqual(max(dx for dx, _ in positions), lanes - 1 - lanes // 2)
            self.assertEqual(sorted({dy for _, dy in positions}), list(range(-4, 4)))

    def test_window_words(self):
        setting = settings(width=4, height=2, row=0, ref_base=0x1000, ref_stride=128)
        words = km.window_words(0, setting, 4, 4, LANES)
        self.assertEqual(len(words), 23)
        self.assertEqual(words[0], 0x1000)
        self.assertEqual(words[1], 0x1080)
        words = km.window_words(3, setting, -3, 4, LANES)
        self.assertEqual(words[:2], [0x1020, 0x1080 + 0x20])
        words = km.window_words(1, setting, 0, 4, LANES)
        self.assertEqual(words[:2], [0x1000, 0x1020])
        self.assertEqual(len(words), 46)

    def test_tie_break_order(self):
        keys = [km.order_key(10, 0, 0), km.order_key(9, 40, 40), km.order_key(9, 4, -8),
                km.order_key(9, -8, 4), km.order_key(9, 8, -4), km.order_key(9, -4, -8)]
        self.assertEqual(sorted(keys)[0], km.order_key(9, -4, -8))
        self.assertLess(km.order_key(9, 4, -8), km.order_key(9, -8, 4))
        self.assertLess(km.order_key(9, -8, 4), km.order_key(9, 8, 4))
        self.assertLess(km.order_key(9, -4, 0), km.order_key(9, 4, 0))
        self.assertLess(km.order_key(9, 0, -4), km.order_key(9, 0, 4))
        self.assertLess(km.order_key(9, 4, 0), km.order_key(9, 0, 8))

    def test_tie_break_in_flat_window(self):
        memory, beats = flat_picture(4, 4)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(4, 4, gmv0=vector_word(4 * 20, 4 * 9)) + [("seed", 0, 1, neighbour(None, None))])
        first = km.unpack_result(engine.results[0])
        self.assertEqual((first["x"], first["y"], first["sad"], first["kind"], first["searched"]),
                         (0, 0, 0, km.ZERO, 2))
        second = km.unpack_result(engine.results[1])
        self.assertEqual((second["x"], second["y"], second["sad"], second["kind"]), (0, 0, 0, km.LEFT))

    def test_tie_break_in_periodic_window(self):
        # Period two in both directions gives SAD 0 at every odd offset
        pattern = ((10, 60), (110, 160))
        rows = [[pattern[r % 2][c % 2] for c in range(23)] for r in range(23)]
        current = [[rows[3 + j][5 + i] for i in range(16)] for j in range(16)]
        best = km.search_block(current, [(km.ZERO, 0, 0)], [rows], LANES)
        self.assertEqual(best, ((0, 8, -4, -4), km.ZERO))
        best = km.search_block(current, [(km.TOP, 3, 2)], [rows], LANES)
        self.assertEqual(best, ((0, 4, -4, 0), km.TOP))
        best = km.search_block(current, [(km.TOP, 2, 3)], [rows], LANES)
        self.assertEqual(best, ((0, 4, 0, -4), km.TOP))

    def test_lowest_sad_wins_across_candidates(self):
        data, stride = textured_picture(8, 4)
        memory = km.Memory(0, data)
        beats = [0] * (16 * 8) + block_from(data, stride, 0, 1, (20, 6)) + [0] * (16 * 7)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(8, 4, gmv1=vector_word(4 * 18, 4 * 8)))
        for column in range(8):
            engine.seed(0, column == 7, neighbour(None, None))
        engine.seed(0, 1, neighbour((-4, 4), (4 * 30, 0)))
        fields = km.unpack_result(engine.results[8])
        self.assertEqual((fields["x"], fields["y"], fields["sad"], fields["kind"], fields["searched"]),
                         (80, 24, 0, km.GMV1_KIND, 3))

    def test_result_record_fields(self):
        word = km.pack_result(-12, 36, 65280, 255, km.GMV1_KIND, 4, True)
        self.assertEqual(word, 0x67FF_FF00_0024_FFF4)
        self.assertEqual(km.unpack_result(word), {"x": -12, "y": 36, "sad": 65280, "column": 255,
                                                  "kind": km.GMV1_KIND, "searched": 4, "error": 1})
        self.assertEqual(km.pack_result(4, -4, 1, 3, km.LEFT, 1, False), 0x0A03_0001_FFFC_0004)


# ============================================================================
# Engine, registers and read errors
# ============================================================================


class EngineTest(unittest.TestCase):

    def test_reset_values_and_masks(self):
        memory, beats = flat_picture(2, 2)
        engine = km.Engine(memory, beats, LANES)
        expected = {km.CTRL: 0, km.STATUS: 1, km.GEOMETRY: 0x0087_00F0, km.REF_BASE: 0,
                    km.REF_STRIDE: 0xF00, km.SCALE: 0x100, km.LAND_SCALE: 0x100, km.GMV0: 0x8000,
                    km.GMV1: 0x8000, km.BLOCK_COUNT: 0, km.BAND: 0, 0x2C: 0, 0xFC: 0}
        for address, value in expected.items():
            self.assertEqual(engine.read(address), value, hex(address))
        for address in expected:
            engine.write(address, 0xFFFF_FFFF)
        written = {km.CTRL: 1, km.STATUS: 1, km.GEOMETRY: 0x01FF_01FF, km.REF_BASE: 0xFFFF_FFE0,
                   km.REF_STRIDE: 0xFFE0, km.SCALE: 0x1FFF, km.LAND_SCALE: 0x1FFF, km.GMV0: 0xFFFF_FFFF,
                   km.GMV1: 0xFFFF_FFFF, km.BLOCK_COUNT: 0, km.BAND: 0, 0x2C: 0, 0xFC: 0}
        for address, value in written.items():
            self.assertEqual(engine.read(address), value, hex(address))

    def test_band_row_sequence(self):
        memory, beats = flat_picture(2, 3)
        engine = km.Engine(memory, beats * 2, LANES)
        engine.run(registers(2, 3))
        rows = []
        for band in range(5):
            if band == 3:
                engine.write(km.GEOMETRY, 2 << 16 | 2)
            engine.seed(0, 1, neighbour(None, None))
            rows.append(engine.blocks[-1]["row"])
            self.assertEqual(engine.read(km.BAND), [1, 2, 0, 1, 0][band])
        self.assertEqual(rows, [0, 1, 2, 0, 1])

    def test_shadow_set_taken_at_first_seed(self):
        memory, beats = flat_picture(4, 4)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(4, 4, gmv0=vector_word(64, 64)))
        engine.seed(0, 0, neighbour(None, None))
        engine.write(km.GMV0, vector_word(-64, -64))
        engine.write(km.GEOMETRY, 3 << 16 | 4)
        engine.seed(0, 1, neighbour(None, None))
        self.assertEqual([block["settings"]["gmv0"] for block in engine.blocks], [vector_word(64, 64)] * 4)
        self.assertEqual(engine.blocks[0]["final"][-1], (km.GMV0_KIND, 16, 16))
        self.assertEqual(engine.read(km.BAND), 1)
        engine.seed(0, 1, neighbour(None, None))
        self.assertEqual(engine.blocks[4]["settings"]["gmv0"], vector_word(-64, -64))
        self.assertEqual(engine.blocks[4]["settings"]["height"], 3)
        self.assertEqual(engine.read(km.BAND), 2)

    def test_read_error_zero_pixels_and_flag(self):
        # Word 0 of rows 0 to 22 answers SLVERR, so its pixels read as zero
        data, stride = textured_picture(4, 2)
        errors = [0] * (len(data) // 32)
        for row in range(23):
            errors[row * stride // 32] = 1
        memory = km.Memory(0, data, errors)
        beats = [0] * (16 * 4)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(4, 2) + [("seed", 0, 1, neighbour(None, None)), ("wait", 4)])
        results = [km.unpack_result(word) for word in engine.results]
        self.assertEqual([result["error"] for result in results[:3]], [1, 1, 1])
        self.assertEqual([result["sad"] for result in results[:2]], [0, 0])
        self.assertNotEqual(results[2]["sad"], 0)
        # Left of column 1 overlaps its held zero window, which is dropped
        self.assertEqual(engine.read(km.STATUS), 7)
        engine.write(km.STATUS, 1)
        self.assertEqual(engine.read(km.STATUS), 7)
        engine.write(km.STATUS, 2)
        self.assertEqual(engine.read(km.STATUS), 5)
        engine.write(km.STATUS, 4)
        self.assertEqual(engine.read(km.STATUS), 1)

    def test_sticky_status_bit(self):
        self.assertEqual(km.sticky(0, 1, 0), 1)
        self.assertEqual(km.sticky(1, 0, 1), 0)
        self.assertEqual(km.sticky(1, 0, 0), 1)
        self.assertEqual(km.sticky(0, 0, 0), 0)
        # A set in the cycle of a clear wins
        self.assertEqual(km.sticky(0, 1, 1), 1)
        self.assertEqual(km.sticky(1, 1, 1), 1)

    def test_held_kinds(self):
        colocated = (km.COLOCATED, 8, 4)
        top = (km.TOP, -8, 4)
        zero = (km.ZERO, 0, 12)
        gmv0 = (km.GMV0_KIND, 0, 40)
        gmv1 = (km.GMV1_KIND, 0, 60)
        self.assertEqual(km.held_kinds(0, [colocated, zero, gmv0], []), set())
        self.assertEqual(km.held_kinds(2, [colocated, zero, gmv0], [gmv1]),
                         {km.ZERO, km.GMV0_KIND, km.GMV1_KIND})
        # Open sets hold the first early window, and the last of four
        self.assertEqual(km.held_kinds(2, [top, zero, gmv0], [gmv1]), {km.TOP, km.GMV1_KIND})
        self.assertEqual(km.held_kinds(2, [top, zero, gmv0, gmv1], []), {km.TOP, km.GMV1_KIND})

    def drop_frame(self, error_word=None):
        # Motion alternates by column, so left, co-located and zero are apart
        # and the final set keeps GMV0 and drops GMV1 after column 0.
        width, height = 6, 6
        data, stride = textured_picture(width, height, seed=7)
        errors = [0] * (len(data) // 32)
        if error_word is not None:
            errors[error_word] = 1
        motions = [(12, 6), (-12, 6)]
        beats = []
        for column in range(width):
            beats += block_from(data, stride, column, 0, motions[column % 2])
        engine = km.Engine(km.Memory(0, data, errors), beats, LANES)
        ops = registers(width, height, gmv0=vector_word(0, 160), gmv1=vector_word(0, 240))
        for column in range(width):
            motion = motions[column % 2]
            ops.append(("seed", 0, 1 if column == width - 1 else 0,
                        neighbour((4 * motion[0], 4 * motion[1]), None)))
        engine.run(ops + [("wait", width)])
        return engine

    def test_drop_error_from_dropped_window(self):
        # Left of column 5 is clamped onto zero, so that column keeps GMV1
        clean = self.drop_frame()
        for block in clean.blocks[1:5]:
            final_kinds = {kind for kind, _, _ in block["final"]}
            self.assertIn(km.GMV1_KIND, block["held"] - final_kinds)
        self.assertIn(km.GMV1_KIND, {kind for kind, _, _ in clean.blocks[5]["final"]})

        # Word 1 of row 70 lies in the GMV1 windows of columns 1 to 4 only
        engine = self.drop_frame(70 * 3 + 1)
        self.assertEqual(engine.results, clean.results)
        self.assertEqual(engine.read(km.STATUS), 5)
        engine.write(km.STATUS, 2)
        self.assertEqual(engine.read(km.STATUS), 5)
        engine.write(km.STATUS, 4)
        self.assertEqual(engine.read(km.STATUS), 1)

    def test_word_of_kept_and_dropped_windows(self):
        # Word 2 of row 70 lies in the dropped GMV1 windows of columns 3 and
        # 4 and in the kept one of column 5
        clean = self.drop_frame()
        engine = self.drop_frame(70 * 3 + 2)
        flags = [km.unpack_result(word)["error"] for word in engine.results]
        self.assertEqual(flags, [0, 0, 0, 0, 0, 1])
        self.assertEqual(engine.read(km.STATUS), 7)
        engine.write(km.STATUS, 4)
        self.assertEqual(engine.read(km.STATUS), 3)
        self.assertNotEqual(engine.results[5], clean.results[5])

    def test_drop_error_set_wins_over_clear(self):
        memory, beats = flat_picture(2, 2)
        engine = km.Engine(memory, beats, LANES)
        engine.status_cycle(drop_error_set=1, clear=0x4)
        self.assertEqual(engine.read(km.STATUS), 5)
        engine.status_cycle(clear=0x4)
        self.assertEqual(engine.read(km.STATUS), 1)
        engine.status_cycle(read_error_set=1, drop_error_set=1, clear=0x6)
        self.assertEqual(engine.read(km.STATUS), 7)

    def test_resets_and_status(self):
        memory, beats = flat_picture(2, 2)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(2, 2, gmv0=vector_word(4, 4)) + [("seed", 0, 1, neighbour(None, None)), ("wait", 2)])
        engine.status_cycle(read_error_set=1, drop_error_set=1)

        # The register port reset keeps every register
        engine.register_port_reset()
        self.assertEqual(engine.read(km.STATUS), 7)
        self.assertEqual(engine.read(km.GMV0), vector_word(4, 4))
        self.assertEqual(engine.read(km.BLOCK_COUNT), 2)

        engine.core_reset()
        self.assertEqual(engine.read(km.STATUS), 1)
        self.assertEqual(engine.read(km.GMV0), km.ABSENT)
        self.assertEqual(engine.read(km.BLOCK_COUNT), 0)
        self.assertEqual(engine.read(km.BAND), 0)

    def test_status_needs_quiet_point(self):
        memory, beats = flat_picture(2, 2)
        engine = km.Engine(memory, beats, LANES)
        engine.run(registers(2, 2))
        engine.seed(0, 1, neighbour(None, None))
        with self.assertRaises(km.ModelError):
            engine.read(km.BLOCK_COUNT)
        engine.run([("wait", 2)])
        self.assertEqual(engine.read(km.BLOCK_COUNT), 2)

    def test_request_outside_memory_fails(self):
        memory = km.Memory(0, bytes(32 * 32 * 16))
        with self.assertRaises(km.ModelError):
            memory.word_index(32 * 32 * 16)
        with self.assertRaises(km.ModelError):
            memory.word_index(-1)

    def test_ops_encoding(self):
        ops = [("write", km.GMV0, 0x1234_8000), ("seed", 1, 1, 0xFEDC_BA98_7654_3210),
               ("seed", 0, 0, 5), ("wait", 36), ("read", km.BAND, 3), ("end",)]
        for op in ops:
            self.assertEqual(km.decode_op(km.encode_op(op)), op)
        self.assertEqual(km.encode_op(("seed", 1, 0, 0)), 0x02 << 88 | 1 << 64)
        self.assertEqual(km.encode_op(("seed", 0, 1, 0)), 0x02 << 88 | 1 << 65)
        self.assertEqual(km.encode_op(("write", km.GMV1, 7)), 0x01 << 88 | km.GMV1 << 32 | 7)

    def test_lanes_from_rtl(self):
        with tempfile.TemporaryDirectory() as root:
            self.assertEqual(km.default_lanes(root), 8)
            os.makedirs(os.path.join(root, "rtl"))
            with open(os.path.join(root, "rtl", "kyanite_me.sv"), "w") as handle:
                handle.write("module kyanite_me #(\n  parameter int LANES = 10\n) ();\nendmodule\n")
            self.assertEqual(km.default_lanes(root), 10)


# ============================================================================
# Case files
# ============================================================================


class CaseFilesTest(unittest.TestCase):

    def test_cases_match_model(self):
        directories = sorted(glob.glob(os.path.join(km.ROOT, "tests", "cases", "*")))
        self.assertGreaterEqual(len(directories), 10)
        for directory in directories:
            with self.subTest(case=os.path.basename(directory)):
                self.assertEqual(km.check_case(directory), [])


if __name__ == "__main__":
    unittest.main()
