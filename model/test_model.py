# ============================================================================
# test_model.py : unit tests of the reference model and cases
# ============================================================================

import contextlib
import filecmp
import io
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASE_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
sys.path.insert(0, MODEL_DIR)

import gen_cases
import rfc_model as model


def flat_grid(width, height, value=0):
    return [[value] * width for _ in range(height)]


def block_of(luma, chroma_value=512, mv_x=0, mv_y=0, col=0, row=0, start=False):
    return model.Block([luma, flat_grid(8, 8, chroma_value), flat_grid(8, 8, chroma_value)],
                       col, row, mv_x, mv_y, start)


def random_components(rng, low, high):
    return [[[rng.randint(low, high) for _ in range(width)] for _ in range(height)]
            for _, width, height in model.COMPONENTS]


# ----------------------------------------------------------------------------
# Code words and order
# ----------------------------------------------------------------------------

class CodeWordTest(unittest.TestCase):

    def test_table_words(self):
        table = [(0, 0, "0"), (1, 0, "10"), (3, 0, "1111"), (4, 0, "111010"),
                 (0, 2, "000"), (5, 2, "1001")]
        for x, k, word in table:
            sign = "" if x == 0 else "0"
            self.assertEqual(model.code_word(x, k), word + sign, (x, k))
            if x:
                self.assertEqual(model.code_word(-x, k), word + "1", (-x, k))

    def test_length_and_round_trip(self):
        for k in range(model.K_MAX + 1):
            for x in range(-1023, 1024):
                word = model.code_word(x, k)
                self.assertEqual(len(word), model.code_length(x, k), (x, k))
                reader = model.BitReader(word)
                self.assertEqual(reader.value(k), x)
                self.assertEqual(reader.position, len(word))

    def test_longest_words(self):
        self.assertEqual(model.code_length(1023, 0), 23)
        self.assertEqual(model.code_length(1023, 7), 16)
        self.assertEqual(model.code_word(1023, 0), "111" + "0" * 9 + format(1021, "b") + "0")


class OrderTest(unittest.TestCase):

    def test_rise(self):
        self.assertEqual(model.next_order(2, 8), 3)
        self.assertEqual(model.next_order(2, 7), 2)

    def test_rise_stops_at_maximum(self):
        self.assertEqual(model.next_order(model.K_MAX, 1023), model.K_MAX)

    def test_fall(self):
        self.assertEqual(model.next_order(3, 3), 2)
        self.assertEqual(model.next_order(3, 4), 3)

    def test_floor_at_zero(self):
        self.assertEqual(model.next_order(0, 0), 0)
        self.assertEqual(model.next_order(1, 0), 0)

    def test_order_in_coded_paths(self):
        rng = random.Random(11)
        block = model.Block(random_components(rng, 0, 1023), mv_x=0, mv_y=0)
        for spc in (1, 2, 4):
            for capped in (False, True):
                stream = model.code_path(block, spc, 0, capped, trace=True)
                previous = None
                empty_units = 0
                for unit in stream.units:
                    if previous is None or unit.component != previous.component:
                        self.assertEqual(unit.order_in, model.K_START)
                    else:
                        self.assertEqual(unit.order_in, previous.order_out)
                    coded = [abs(v) for v in unit.values[:unit.coded]]
                    if coded:
                        self.assertEqual(unit.order_out, model.next_order(unit.order_in, max(coded)))
                    else:
                        empty_units += 1
                        self.assertEqual(unit.order_out, unit.order_in)
                    previous = unit
                if capped:
                    self.assertGreater(empty_units, 0)


# ----------------------------------------------------------------------------
# Direction and prediction
# ----------------------------------------------------------------------------

def reference_direction(gx, gy):
    if gy == 0:
        return model.DIR_180 if gx == 0 else model.DIR_90
    eta = Fraction(gx, gy)
    if eta > 4 or eta < -4:
        return model.DIR_90
    if 2 < eta <= 4:
        return model.DIR_67
    if Fraction(1, 2) < eta <= 2:
        return model.DIR_45
    if -4 <= eta <= -2:
        return model.DIR_112
    if -2 < eta <= -1:
        return model.DIR_135
    if -1 < eta <= Fraction(-1, 4):
        return model.DIR_157
    return model.DIR_180


class DirectionTest(unittest.TestCase):

    def test_ratio_minus_five(self):
        self.assertEqual(model.direction_of(5, -1), model.DIR_90)
        self.assertEqual(model.direction_of(-10, 2), model.DIR_90)
        self.assertEqual(model.direction_of(-8, 2), model.DIR_112)

    def test_zero_gy_or_gx(self):
        self.assertEqual(model.direction_of(3, 0), model.DIR_90)
        self.assertEqual(model.direction_of(-3, 0), model.DIR_90)
        self.assertEqual(model.direction_of(0, 5), model.DIR_180)
        self.assertEqual(model.direction_of(0, 0), model.DIR_180)

    def test_table_boundaries(self):
        cases = [((4, 1), model.DIR_67), ((2, 1), model.DIR_45), ((1, 2), model.DIR_180),
                 ((3, 5), model.DIR_45), ((-2, 1), model.DIR_112), ((-1, 1), model.DIR_135),
                 ((-1, 4), model.DIR_157), ((-1, 5), model.DIR_180), ((-4, 1), model.DIR_112)]
        for (gx, gy), direction in cases:
            self.assertEqual(model.direction_of(gx, gy), direction, (gx, gy))

    def test_every_ratio_against_reference_table(self):
        for gx in range(-60, 61):
            for gy in range(-60, 61):
                self.assertEqual(model.direction_of(gx, gy), reference_direction(gx, gy), (gx, gy))

    def test_stronger_neighbour_chosen(self):
        rec = flat_grid(16, 16, 100)
        # left block LB has a vertical edge, top block TB a weaker horizontal one
        rec[2][2], rec[3][2] = 300, 300
        rec[2][4], rec[2][5] = 110, 110
        self.assertEqual(model.unit_direction(rec, 3, 4, 16), model.DIR_90)
        rec[2][2], rec[3][2] = 105, 105
        self.assertEqual(model.unit_direction(rec, 3, 4, 16), model.DIR_180)

    def test_equal_strength_takes_top(self):
        rec = flat_grid(16, 16, 100)
        rec[3][2] = 108
        rec[2][4], rec[2][5] = 108, 108
        self.assertEqual(model.direction_of(*model.edge_vector(100, 100, 108, 100)), model.DIR_135)
        self.assertEqual(model.unit_direction(rec, 3, 4, 16), model.DIR_180)


class PredictionTest(unittest.TestCase):

    def setUp(self):
        self.rec = [[10 * y + x for x in range(16)] for y in range(16)]

    def test_last_column_directions_45_and_67(self):
        rec = self.rec
        for direction in (model.DIR_45, model.DIR_67):
            self.assertEqual(model.predict(rec, 5, 15, 15, 16, direction), rec[4][15])
            self.assertEqual(model.predict(rec, 5, 15, 14, 16, direction), rec[4][15])
            self.assertEqual(model.predict(rec, 5, 7, 4, 8, direction), rec[4][7])
        self.assertEqual(model.predict(rec, 5, 14, 14, 16, model.DIR_45), rec[4][15])
        self.assertEqual(model.predict(rec, 5, 14, 14, 16, model.DIR_67),
                         (rec[4][14] + rec[4][15] + 1) >> 1)

    def test_last_column_unit_codes(self):
        # Rows 0 and 1 give TB a direction of 45 at the last column
        luma = flat_grid(16, 16, 500)
        luma[0][13] = luma[0][15] = 400
        for x in range(10, 16):
            luma[1][x] = luma[2][x] = 400
        for spc in (1, 2, 4):
            stream = model.code_path(block_of(luma), spc, 0, False, trace=True)
            last = [u for u in stream.units
                    if u.component == "Y" and u.y == 2 and u.x0 + spc == 16][0]
            self.assertEqual(last.direction, model.DIR_45)
            self.assertEqual(last.predictions[-1], luma[1][15])

    def test_first_row_and_column(self):
        rec = self.rec
        self.assertEqual(model.predict(rec, 0, 0, 0, 16, model.DIR_45), model.MID)
        self.assertEqual(model.predict(rec, 0, 5, 4, 16, model.DIR_45), rec[0][3])
        self.assertEqual(model.predict(rec, 3, 1, 0, 16, model.DIR_180), rec[2][1])

    def test_direction_table(self):
        rec = self.rec
        a, b, c, d = rec[5][3], rec[4][5], rec[4][4], rec[4][6]
        expected = {model.DIR_45: d, model.DIR_67: (b + d + 1) >> 1, model.DIR_90: b,
                    model.DIR_112: (b + c + 1) >> 1, model.DIR_135: c,
                    model.DIR_157: (a + c + 1) >> 1, model.DIR_180: a}
        for direction, value in expected.items():
            self.assertEqual(model.predict(rec, 5, 5, 4, 16, direction), value, direction)


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

class QuantizerTest(unittest.TestCase):

    def test_source_2_prediction_3_step_3(self):
        self.assertEqual(model.quantize(2, 3, 3), (0, 3))

    def test_clamp_at_zero(self):
        self.assertEqual(model.quantize(0, 5, 3), (-1, 0))
        self.assertEqual(model.quantize(0, 3, 2), (-1, 0))

    def test_clamp_at_maximum(self):
        self.assertEqual(model.quantize(1023, 1019, 3), (1, 1023))
        self.assertEqual(model.quantize(1023, 1022, 1), (1, 1023))

    def test_error_and_range(self):
        for step in range(4):
            h = model.half_step(step)
            largest = 0
            for source in range(0, 1024, 3):
                for prediction in (0, 1, 2, 3, 5, 511, 512, 700, 1020, 1021, 1022, 1023):
                    q, r = model.quantize(source, prediction, step)
                    self.assertLessEqual(abs(source - r), h, (source, prediction, step))
                    self.assertTrue(0 <= r <= 1023)
                    largest = max(largest, abs(q))
            for source, prediction in ((1023, 0), (0, 1023)):
                largest = max(largest, abs(model.quantize(source, prediction, step)[0]))
            self.assertEqual(largest, model.XMAX[step])


# ----------------------------------------------------------------------------
# Sub-block cap
# ----------------------------------------------------------------------------

class CapTest(unittest.TestCase):

    def test_cap_rule(self):
        rng = random.Random(21)
        block = model.Block(random_components(rng, 0, 1023))
        for spc in (1, 2, 4):
            for step in range(4):
                stream = model.code_path(block, spc, step, True, trace=True)
                used = {}
                for unit in stream.units:
                    key = (unit.component, unit.y // 4, unit.x0 // 4)
                    self.assertEqual(unit.used, used.get(key, 0))
                    bound = model.code_length(model.XMAX[step], unit.order_in)
                    self.assertLessEqual(unit.used + unit.coded * bound, model.SUBBLOCK_BITS)
                    if unit.coded < spc:
                        self.assertGreater(unit.used + (unit.coded + 1) * bound,
                                           model.SUBBLOCK_BITS)
                        self.assertEqual(unit.values[unit.coded:], [0] * (spc - unit.coded))
                        self.assertEqual(unit.reconstructions[unit.coded:],
                                         unit.predictions[unit.coded:])
                    used[key] = unit.used + len(unit.bits)
                self.assertEqual(len(used), 24)
                self.assertLessEqual(max(used.values()), model.SUBBLOCK_BITS)
                self.assertLessEqual(stream.length, model.SLOT_BITS)

    def test_lossless_is_not_capped(self):
        rng = random.Random(22)
        block = model.Block(random_components(rng, 0, 1023))
        stream = model.code_path(block, 2, 0, False, trace=True)
        self.assertTrue(all(unit.coded == 2 for unit in stream.units))
        self.assertGreater(stream.length, 2 * model.SLOT_BITS)


# ----------------------------------------------------------------------------
# Edge estimator and step
# ----------------------------------------------------------------------------

class EdgeEstimatorTest(unittest.TestCase):

    def test_edge_between_groups_is_not_seen(self):
        luma = [[0 if y < 2 else 100 for x in range(16)] for y in range(16)]
        self.assertEqual(model.edge_energy(luma, -2048, -2048), (0, 0, 0))

    def test_edge_within_groups(self):
        luma = [[0 if y < 1 else 100 for x in range(16)] for y in range(16)]
        self.assertEqual(model.edge_energy(luma, 0, 16), (0, 320000, 160000))
        luma = [[0 if x < 5 else 100 for x in range(16)] for y in range(16)]
        self.assertEqual(model.edge_energy(luma, -3, 0), (320000, 0, 2812))

    def test_motion_weight(self):
        self.assertEqual(model.motion_weight(8), 64)
        self.assertEqual(model.motion_weight(-8), 64)
        self.assertEqual(model.motion_weight(9), 162)
        self.assertEqual(model.motion_weight(-2048), 2048 * 2048 * 2)

    def test_energy_clamp(self):
        luma = [[1023 * ((x ^ (y >> 1)) & 1) for x in range(16)] for y in range(16)]
        _, _, energy = model.edge_energy(luma, -2048, 2047)
        self.assertEqual(energy, (1 << 32) - 1)

    def test_step_thresholds(self):
        thresholds = (100, 200, 300)
        for energy, step in ((0, 0), (99, 0), (100, 1), (199, 1), (200, 2), (300, 3), (10 ** 9, 3)):
            self.assertEqual(model.step_of(energy, thresholds), step, energy)


# ----------------------------------------------------------------------------
# Header, slot and addresses
# ----------------------------------------------------------------------------

class AddressTest(unittest.TestCase):

    def test_split_at_4k(self):
        self.assertEqual(model.split_bursts(0x1FF0, 15), [(0x1FF0, 1), (0x2000, 14)])
        self.assertEqual(model.split_bursts(0x1F80, 8), [(0x1F80, 8)])
        self.assertEqual(model.split_bursts(0x1F80, 9), [(0x1F80, 8), (0x2000, 1)])
        self.assertEqual(model.split_bursts(0x1F10, 15), [(0x1F10, 15)])
        self.assertEqual(model.split_bursts(0x2000, 15), [(0x2000, 15)])

    def test_split_property(self):
        rng = random.Random(3)
        for _ in range(2000):
            address = rng.randrange(0, 1 << 40, 16)
            beats = rng.randint(1, 15)
            bursts = model.split_bursts(address, beats)
            self.assertEqual(sum(length for _, length in bursts), beats)
            self.assertLessEqual(len(bursts), 2)
            for start, length in bursts:
                self.assertEqual(start // 4096, (start + 16 * length - 1) // 4096)
            self.assertEqual(bursts[0][0], address)

    def test_addresses(self):
        index = model.block_index(7, 3, 480)
        self.assertEqual(index, 1447)
        self.assertEqual(model.slot_address(0xF0_0000_0000, index), 0xF0_0000_0000 + 240 * 1447)
        self.assertEqual(model.header_address(0x100, index), 0x100 + 4 * 1447)

    def test_header_and_slot(self):
        header = model.make_header(1234, True, 3, 2, True)
        self.assertEqual(header, 0x8001_BCD2)
        fields = model.header_fields(header)
        self.assertEqual((fields["length"], fields["lossy"], fields["step"], fields["mode"],
                          fields["limited"], fields["written"]), (1234, 1, 3, 2, 1, 1))
        slot = model.slot_of("1" + "0" * 6 + "11" + "0" * 120 + "1")
        self.assertEqual(slot[:3], [0x81, 0x80, 0x00])
        self.assertEqual(slot[16], 0x40)
        self.assertEqual(sum(1 for byte in slot[32:] if byte), 0)
        self.assertEqual(len(slot), 240)


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

class MapTest(unittest.TestCase):

    def test_region_mapping(self):
        self.assertEqual(model.region_of(0, 0, 6), 0)
        self.assertEqual(model.region_of(5, 1, 6), 2)
        self.assertEqual(model.region_of(0, 2, 6), 3)
        self.assertEqual(model.region_of(4, 2, 5), 5)
        self.assertEqual(model.region_of(479, 269, 480), 134 * 240 + 239)

    def test_lossy_region_limits_next_picture(self):
        rng = random.Random(7)
        config = model.Config(6, 0, 0x10000, (0x1000, 0x80000, 0x800000), 2)
        compressor = model.Compressor(config)
        noisy = random_components(rng, 0, 1023)
        first = compressor.process(model.Block(noisy, 0, 0, 500, 500, True))
        fields = model.header_fields(first.coded.header)
        self.assertEqual((fields["lossy"], fields["step"], fields["limited"]), (1, 3, 0))
        second = compressor.process(model.Block(noisy, 1, 1, 500, 500, True))
        other = compressor.process(model.Block(noisy, 2, 0, 500, 500, False))
        fields = model.header_fields(second.coded.header)
        self.assertEqual((fields["lossy"], fields["step"], fields["limited"]), (1, 0, 1))
        self.assertEqual(model.header_fields(other.coded.header)["step"], 3)
        # Region 0 is stored lossy again at l = 0, so it stays limited
        third = compressor.process(model.Block(noisy, 0, 0, 500, 500, True))
        self.assertEqual(model.header_fields(third.coded.header)["limited"], 1)

    def test_new_current_map_is_cleared(self):
        # The third picture writes into the map of the first, which must
        # be cleared, so the fourth picture is not limited.
        maps = model.DriftMaps()
        maps.start_picture()
        maps.update(0, 0, 6, True)
        maps.start_picture()
        self.assertTrue(maps.limit(1, 1, 6))
        maps.update(1, 1, 6, False)
        maps.start_picture()
        self.assertFalse(maps.limit(0, 0, 6))
        maps.update(0, 0, 6, False)
        maps.start_picture()
        self.assertFalse(maps.limit(0, 0, 6))

    def test_uncorrectable_word_written_back_as_ones(self):
        maps = model.DriftMaps()
        maps.start_picture()
        maps.update(0, 0, 6, True, model.inject_bits((1 << 31) | (4 << 8) | 0))
        self.assertEqual(maps.current[0].read()[1], "fatal")
        maps.update(2, 0, 6, False)
        self.assertEqual(maps.current[0].read(), (model.WORD_ONES, "clean"))
        self.assertIn(("current", 0, "fatal"), maps.events)
        maps.start_picture()
        for col, row in ((0, 0), (2, 0), (4, 0), (0, 2), (2, 2)):
            self.assertTrue(maps.limit(col, row, 6), (col, row))

    def test_uncorrectable_word_reads_as_ones(self):
        maps = model.DriftMaps()
        maps.start_picture()
        maps.update(0, 0, 6, False, model.inject_bits((1 << 31) | (33 << 8) | 35))
        maps.start_picture()
        self.assertTrue(maps.limit(4, 4, 6))
        self.assertIn(("previous", 0, "fatal"), maps.events)

    def test_single_bit_error_corrected(self):
        maps = model.DriftMaps()
        maps.start_picture()
        maps.update(0, 0, 6, True, model.inject_bits((1 << 31) | (0 << 8) | 0))
        maps.start_picture()
        self.assertTrue(maps.limit(0, 0, 6))
        self.assertFalse(maps.limit(2, 0, 6))
        self.assertIn(("previous", 0, "fixed"), maps.events)

    def test_injection_beyond_word(self):
        maps = model.DriftMaps()
        maps.start_picture()
        maps.update(0, 0, 6, True, model.inject_bits((1 << 31) | (50 << 8) | 39))
        self.assertEqual(maps.current[0].read(), (1, "clean"))

    def test_injection_unarmed(self):
        self.assertEqual(model.inject_bits((4 << 8) | 1), ())


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class DecoderTest(unittest.TestCase):

    def blocks(self):
        rng = random.Random(99)
        yield "random", model.Block(random_components(rng, 200, 800), mv_x=40, mv_y=-30)
        yield "flat", model.Block(gen_cases.uniform_block(0, 1023, 512))
        yield "noise", model.Block(random_components(rng, 0, 1023), mv_x=100, mv_y=100)
        for spc in (1, 2, 4):
            yield "maximum residual %d" % spc, model.Block(
                gen_cases.maximum_residual_components(spc))
        yield "maximum motion", model.Block(
            gen_cases.textured_components(rng, 500, 300, 40), mv_x=-2048, mv_y=-2048)
        yield "checkerboard", model.Block(
            [[[1023 * ((x + y) & 1) for x in range(width)] for y in range(height)]
             for _, width, height in model.COMPONENTS], mv_x=2047, mv_y=2047)

    def test_stored_and_candidate_streams(self):
        thresholds = (0x1000, 0x80000, 0x800000)
        for name, block in self.blocks():
            for spc in (1, 2, 4):
                for limited in (False, True):
                    coded = model.encode_block(block, spc, thresholds, limited)
                    faults = model.check_decode(block, coded.header, coded.slot)
                    self.assertEqual(faults, [], (name, spc, limited))
                    for stream in (coded.lossless, coded.lossy):
                        decoded = model.decode_stream(stream.bits, spc, stream.step, stream.capped)
                        self.assertEqual(decoded.length, stream.length)
                        self.assertEqual(decoded.reconstruction, stream.reconstruction)
                        self.assertEqual(decoded.coded, stream.coded)
                    self.assertLessEqual(coded.lossy.length, model.SLOT_BITS)

    def test_flat_block_is_lossless(self):
        coded = model.encode_block(model.Block(gen_cases.uniform_block(300)), 2, (0, 0, 0))
        self.assertEqual(model.header_fields(coded.header)["lossy"], 0)

    def test_maximum_residual_block(self):
        for spc in (1, 2, 4):
            block = model.Block(gen_cases.maximum_residual_components(spc))
            stream = model.code_path(block, spc, 0, False, trace=True)
            # Only the first unit of a component is predicted from MID
            residuals = [abs(v) for unit in stream.units for v in unit.values
                         if unit.y or unit.x0]
            self.assertEqual(residuals, [1023] * (384 - 3 * spc), spc)

    def test_faults_are_found(self):
        rng = random.Random(5)
        block = model.Block(random_components(rng, 400, 600))
        coded = model.encode_block(block, 2, (1, 2, 3))
        for position in (0, 37, model.header_fields(coded.header)["length"] - 1):
            slot = list(coded.slot)
            slot[position // 8] ^= 0x80 >> (position % 8)
            self.assertNotEqual(model.check_decode(block, coded.header, slot), [], position)
        slot = list(coded.slot)
        slot[239] = 1
        self.assertNotEqual(model.check_decode(block, coded.header, slot), [])
        self.assertNotEqual(model.check_decode(block, coded.header ^ 1, coded.slot), [])


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as lines:
        first = lines.readline()
        values = [int(line.split("//")[0], 16) for line in lines
                  if line.split("//")[0].strip()]
    return first, values


# Folders that hold every case of the bench runs
BENCH_FOLDERS = ("", "spc2")


def case_names():
    names = []
    for folder in ("", "spc2", "spc4"):
        directory = os.path.join(CASE_DIR, folder)
        for entry in sorted(os.listdir(directory)):
            if entry.endswith(".cfg.hex"):
                names.append(os.path.join(folder, entry[:-len(".cfg.hex")]))
    return names


def blocks_from_beats(beats):
    blocks = []
    for start in range(0, len(beats), 48):
        rows = []
        tag = beats[start] >> 128
        for beat in beats[start:start + 48]:
            data = beat & ((1 << 128) - 1)
            rows.append([(data >> (16 * i)) & 0x3FF for i in range(8)])
        luma = [rows[2 * y] + rows[2 * y + 1] for y in range(16)]

        def signed(value):
            return value - 4096 if value & 0x800 else value
        blocks.append(model.Block([luma, rows[32:40], rows[40:48]], tag & 0x1FF,
                                  (tag >> 9) & 0x1FF, signed((tag >> 18) & 0xFFF),
                                  signed((tag >> 30) & 0xFFF), bool((tag >> 42) & 1)))
    return blocks


def plain_files(directory):
    return sorted(name for name in os.listdir(directory)
                  if os.path.isfile(os.path.join(directory, name)))


class CaseFileTest(unittest.TestCase):

    def test_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--out", directory])
            compared = 0
            for folder in ("", "spc2", "spc4", "trace"):
                files = plain_files(os.path.join(directory, folder))
                self.assertEqual(files, plain_files(os.path.join(CASE_DIR, folder)), folder)
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(directory, folder), os.path.join(CASE_DIR, folder), files,
                    shallow=False)
                self.assertEqual(mismatch + errors, [], folder)
                compared += len(match)
            self.assertGreater(compared, 30)

    def test_stored_blocks_decode(self):
        names = case_names()
        self.assertEqual(len(names), 14)
        for name in names:
            path = os.path.join(CASE_DIR, name)
            first, config = read_hex(path + ".cfg.hex")
            self.assertTrue(first.startswith("// generated by python3 model/gen_cases.py"))
            self.assertEqual(len(config), 16, name)
            count = config[0]
            _, beats = read_hex(path + ".beats.hex")
            _, expect = read_hex(path + ".expect.hex")
            self.assertEqual((len(beats), len(expect)), (48 * count, count), name)
            blocks = blocks_from_beats(beats)
            for number, (block, line) in enumerate(zip(blocks, expect)):
                header = line >> 1920
                slot = [(line >> (1912 - 8 * i)) & 0xFF for i in range(240)]
                fields = model.header_fields(header)
                self.assertEqual(model.SPC_OF_MODE[fields["mode"]], config[7], name)
                self.assertEqual(model.check_decode(block, header, slot), [], (name, number))

    def test_cases_reach_their_targets(self):
        def headers(name):
            _, expect = read_hex(os.path.join(CASE_DIR, name + ".expect.hex"))
            return [model.header_fields(line >> 1920) for line in expect]

        for name in ("workload", "spc2/workload", "spc4/workload"):
            fields = headers(name)
            self.assertGreaterEqual(len(fields), 80)
            self.assertTrue(any(not f["lossy"] for f in fields))
            self.assertEqual({f["step"] for f in fields if f["lossy"]}, {0, 1, 2, 3}, name)

        for folder in BENCH_FOLDERS:
            self.assertTrue(any(f["limited"] for f in headers(os.path.join(folder, "pictures"))))
            self.assertTrue(any(f["limited"] for f in headers(os.path.join(folder, "ecc"))))

            stem = os.path.join(CASE_DIR, folder, "slots4k")
            _, config = read_hex(stem + ".cfg.hex")
            _, beats = read_hex(stem + ".beats.hex")
            splits = []
            for block, fields in zip(blocks_from_beats(beats), headers(os.path.join(folder, "slots4k"))):
                address = model.slot_address(config[2], model.block_index(block.col, block.row, config[1]))
                crosses = address // 4096 != (address + 239) // 4096
                splits.append((crosses, len(model.split_bursts(address, model.beats_of(fields["length"])))))
            self.assertIn((True, 1), splits, folder)
            self.assertIn((True, 2), splits, folder)

    def test_pictures_follow_map(self):
        for folder in BENCH_FOLDERS:
            with self.subTest(folder=folder):
                self.check_pictures(os.path.join(CASE_DIR, folder, "pictures"))

    def check_pictures(self, stem):
        _, config = read_hex(stem + ".cfg.hex")
        _, beats = read_hex(stem + ".beats.hex")
        _, expect = read_hex(stem + ".expect.hex")
        region_cols = (config[1] + 1) >> 1
        previous, current = set(), set()
        starts = 0
        kept = 0
        for block, line in zip(blocks_from_beats(beats), expect):
            fields = model.header_fields(line >> 1920)
            if block.start:
                previous, current = current, set()
                starts += 1
            region = (block.row >> 1) * region_cols + (block.col >> 1)
            self.assertEqual(fields["limited"], int(region in previous))
            if fields["limited"] and fields["lossy"]:
                self.assertEqual(fields["step"], 0)
                kept += 1
            if fields["lossy"]:
                current.add(region)
        self.assertEqual(starts, 3)
        self.assertGreater(kept, 0)

    def test_ecc_pictures(self):
        for folder in BENCH_FOLDERS:
            with self.subTest(folder=folder):
                self.check_ecc(os.path.join(CASE_DIR, folder, "ecc"))

    def check_ecc(self, stem):
        _, config = read_hex(stem + ".cfg.hex")
        _, beats = read_hex(stem + ".beats.hex")
        _, expect = read_hex(stem + ".expect.hex")
        self.assertEqual(config[8] >> 31, 1)
        picture = 0
        first = []
        for block, line in zip(blocks_from_beats(beats), expect):
            fields = model.header_fields(line >> 1920)
            picture += int(block.start)
            if picture == 1:
                first.append(fields["lossy"])
            if picture == 2:
                self.assertEqual(fields["limited"], 1)
                self.assertEqual(fields["step"], 0)
            if picture == 4:
                self.assertEqual(fields["limited"], 0)
                self.assertEqual((fields["lossy"], fields["step"]), (1, 3))
        self.assertEqual(first[0], 1)
        self.assertEqual(picture, 4)


class CaseReachTest(unittest.TestCase):

    def test_motion_at_doubling_limit(self):
        for folder in BENCH_FOLDERS:
            with self.subTest(folder=folder):
                self.check_doubling(os.path.join(CASE_DIR, folder, "stress"))

    def check_doubling(self, stem):
        _, config = read_hex(stem + ".cfg.hex")
        _, beats = read_hex(stem + ".beats.hex")
        _, expect = read_hex(stem + ".expect.hex")
        thresholds = tuple(config[4:7])
        reached = set()
        for number, (block, line) in enumerate(zip(blocks_from_beats(beats), expect)):
            components = (block.mv_x, block.mv_y)
            if 0 in components and 1 <= max(abs(block.mv_x), abs(block.mv_y)) <= 9:
                self.assertTrue(gen_cases.doubling_decides(block, thresholds), number)
                self.assertEqual(model.header_fields(line >> 1920)["lossy"], 1, number)
                value = block.mv_x + block.mv_y
                reached.add(("x" if block.mv_x else "y", value, number % 4))
        for axis in ("x", "y"):
            for value in (8, -8, 9, -9):
                self.assertEqual({lane for a, v, lane in reached if (a, v) == (axis, value)},
                                 {0, 1, 2, 3}, (axis, value))

    def test_chroma_unit_after_pause(self):
        # Blocks 8 and 16 of the mixed case go to lane 0 after every reset
        stem = os.path.join(CASE_DIR, "spc2", "mixed")
        _, beats = read_hex(stem + ".beats.hex")
        _, expect = read_hex(stem + ".expect.hex")
        blocks = blocks_from_beats(beats)
        units = [gen_cases.paused_unit(32 + 8 * index + 3, 2) for index in (0, 1)]
        self.assertEqual(units, [("Cb", 2, 4), ("Cr", 2, 6)])
        for number in (8, 16):
            fields = model.header_fields(expect[number] >> 1920)
            self.assertEqual(fields["lossy"], 1, number)
            for index, (name, width, height) in enumerate(model.COMPONENTS[1:]):
                samples = blocks[number].components[index + 1]
                self.assertTrue(gen_cases.top_left_decides(samples, width, height, 2, fields["step"],
                                                           units[index]), (number, name))

    def test_ecc_injection_before_last_block_of_first_picture(self):
        # The testbench also sends the ecc case with the injection armed only
        # before the last block of the first picture, and expects the same
        # blocks, with the double-bit error met in the previous map instead.
        for spc in (gen_cases.DESIGN_SPC, 2):
            with self.subTest(spc=spc):
                self.check_late_injection(gen_cases.ecc_case(spc))

    def check_late_injection(self, case):
        early, _ = gen_cases.run_case(case)
        last = next(n for n, block in enumerate(case.blocks) if n > 0 and block.start) - 1
        compressor = model.Compressor(model.Config(case.config.row_blocks, case.config.slot_base,
                                                   case.config.header_base, case.config.thresholds,
                                                   case.config.spc))
        late = []
        for number, block in enumerate(case.blocks):
            if number == last:
                compressor.inject = case.config.ecc_inject
            late.append(compressor.process(block))
        self.assertEqual([(r.coded.header, r.coded.slot) for r in late],
                         [(r.coded.header, r.coded.slot) for r in early])
        states = {(source, state) for source, _, state in compressor.maps.events}
        self.assertEqual(states, {("previous", "fatal")})
        self.assertTrue(any(model.header_fields(r.coded.header)["limited"] for r in late))


if __name__ == "__main__":
    unittest.main()
