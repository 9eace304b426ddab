# ============================================================================
# test_report.py
# Unit tests of stream beats, frame layout and registers
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import csi_model as model  # noqa: E402
import register_model  # noqa: E402


def random_sets(seed, scale=3000):
    rng = random.Random(seed)
    cov = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.COV_ENTRIES)]
    eig = [
        [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(model.PORTS)] for _ in range(model.LAYERS)]
        for _ in range(model.SUBBANDS)
    ]
    return cov, eig


def field(frame, lsb, width):
    return (frame >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# West stream
# ----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):
    def test_entry_positions(self):
        beat = model.entries_to_beats([(1, 2), (-1, -2), (0x1234, -32768), (32767, 0)])[0]
        self.assertEqual(beat & 0xFFFFFFFF, 0x00020001)
        self.assertEqual((beat >> 32) & 0xFFFFFFFF, 0xFFFEFFFF)
        self.assertEqual((beat >> 64) & 0xFFFFFFFF, 0x80001234)
        self.assertEqual(beat >> 96, 0x00007FFF)

    def test_round_trip(self):
        cov, eig = random_sets(3)
        cov_beats = model.covariance_beats(cov)
        eig_beats = model.eigenvector_beats(eig)
        self.assertEqual(len(cov_beats), model.COV_BEATS)
        self.assertEqual(len(eig_beats), model.EIG_BEATS)
        self.assertEqual(model.parse_covariance_beats(cov_beats), cov)
        self.assertEqual(model.parse_eigenvector_beats(eig_beats), eig)

    def test_eigenvector_beat_order(self):
        eig = model.zero_eigenvectors()
        eig[2][1][13] = (5, -6)
        beats = model.eigenvector_beats(eig)
        # Beat 16 s + 8 r + p div 4, entry p mod 4
        beat = beats[16 * 2 + 8 * 1 + 3]
        self.assertEqual(beat, model.pack_entry((5, -6)) << 32)
        self.assertEqual(sum(1 for value in beats if value), 1)


# ----------------------------------------------------------------------------
# Report frame
# ----------------------------------------------------------------------------


class FrameTest(unittest.TestCase):
    def test_config_register(self):
        config = model.Config(5, 3, 1, 0, 1)
        self.assertEqual(config.register(), 0x10135)
        self.assertEqual(model.Config.from_register(0x10135), config)
        self.assertEqual(config.beams, 4)
        self.assertEqual(config.start_config(), 0xBD)
        self.assertEqual(model.Config.from_register(0xFFFFFFFF).register(), 0x11137)
        self.assertEqual([model.beams_from_code(code) for code in range(4)], [2, 3, 4, 4])

    def test_header_fields(self):
        cov, eig = random_sets(5)
        config = model.Config(6, 1, 1, 1, 0)
        report = model.compute_report(cov, eig, config)
        frame = report.frame
        self.assertEqual(field(frame, 0, 3), 0b001)
        self.assertEqual(field(frame, 4, 3), 6)
        self.assertEqual(field(frame, 8, 3), 3)
        self.assertEqual(field(frame, 12, 3), 0b011)
        self.assertEqual(field(frame, 16, 2), report.selection.q1)
        self.assertEqual(field(frame, 18, 2), report.selection.q2)
        self.assertEqual(field(frame, 20, 11), report.selection.i12)
        self.assertEqual(field(frame, 32, 3), report.strongest[0])
        self.assertEqual(field(frame, 36, 3), report.strongest[1])
        for layer in range(2):
            for index in range(8):
                expected = report.k1[layer][index] if index < 6 else 0
                self.assertEqual(field(frame, 64 + 24 * layer + 3 * index, 3), expected)
        for subband in range(model.SUBBANDS):
            for layer in range(2):
                self.assertEqual(field(frame, 112 + 48 * subband + 24 * layer, 24), report.fields[layer][subband])
        self.assertEqual(model.words_frame(report.words), frame)
        self.assertEqual(report.words[0] & 0xFFFF, frame & 0xFFFF)

    def test_rank_one_clears_layer_one(self):
        cov, eig = random_sets(6)
        report = model.compute_report(cov, eig, model.Config(0, 2, 0, 1, 1))
        frame = report.frame
        self.assertEqual(field(frame, 36, 3), 0)
        self.assertEqual(field(frame, 88, 24), 0)
        for subband in range(model.SUBBANDS):
            self.assertEqual(field(frame, 112 + 48 * subband + 24, 24), 0)
        self.assertNotEqual(field(frame, 64, 24), 0)

    def test_invalid_report_keeps_header_only(self):
        cov, eig = random_sets(7)
        config = model.Config(3, 2, 1, 1, 1)
        for cov_found, eig_found, flags in ((False, True, 0b010), (True, False, 0b100), (False, False, 0b110)):
            report = model.compute_report(cov, eig, config, 16, cov_found, eig_found)
            self.assertEqual(report.frame >> 15, 0)
            self.assertEqual(field(report.frame, 0, 3), flags)
            self.assertEqual(field(report.frame, 4, 11), 3 | (4 << 4) | (0b111 << 8))

    def test_lanes_do_not_change_report(self):
        cov, eig = random_sets(8)
        config = model.Config(1, 0, 1, 0, 1)
        self.assertEqual(model.report_words(cov, eig, config, 8), model.report_words(cov, eig, config, 16))
        with self.assertRaises(ValueError):
            model.report_words(cov, eig, config, 24)

    def test_subband_layout_with_amplitude(self):
        # L = 4, K2 = 6: positions 1 to 5 carry {k2, c}, positions 6 and 7 a QPSK phase in two bits
        row = [(1000, 0), (0, 900), (-800, 0), (0, -700), (600, 600), (-500, 500), (0, 400), (300, 0)]
        k1 = [7, 6, 6, 6, 5, 5, 4, 4]
        order = model.priority_order(k1, 0)
        value = model.subband_field(row, order, k1, 4, 1, 1)
        slots = [(value >> (4 * slot)) & 0xF for slot in range(5)]
        expected_phases = [2, 4, 6, 1, 3]
        self.assertEqual([slot & 7 for slot in slots], expected_phases)
        self.assertEqual((value >> 20) & 3, 1)
        self.assertEqual((value >> 22) & 3, 0)

    def test_subband_layout_without_amplitude(self):
        row = [(1000, 0), (0, 900), (-800, 0), (0, -700), (600, 600), (-500, 500)]
        k1 = [7, 6, 6, 0, 5, 5]
        order = model.priority_order(k1, 0)
        value = model.subband_field(row, order, k1, 3, 1, 0)
        self.assertEqual([(value >> (3 * slot)) & 7 for slot in range(7)], [2, 4, 1, 3, 0, 0, 0])
        value = model.subband_field(row, order, k1, 3, 0, 0)
        self.assertEqual([(value >> (3 * slot)) & 7 for slot in range(7)], [1, 2, 0, 2, 0, 0, 0])


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        values = register_model.reset_values(16)
        self.assertEqual(values["ID"], 0x1001)
        self.assertEqual(register_model.reset_values(8)["ID"], 0x0801)
        for name in ("CTRL", "CONFIG", "STATUS", "IRQ_ENABLE", "COV_BUFFERS", "EIG_BUFFERS"):
            self.assertEqual(values[name], 0)

    def test_map(self):
        self.assertEqual(register_model.register("CONFIG").mask, 0x11137)
        self.assertEqual(register_model.register("STATUS").mask, 0x3F07)
        self.assertEqual(register_model.register("STATUS").field("STREAM_ERROR").lsb, 13)
        self.assertEqual(register_model.register("EIG_BUFFERS").mask, 0x1773)
        self.assertEqual(register_model.response(0x018), register_model.OKAY)
        self.assertEqual(register_model.response(0x01C), register_model.SLVERR)
        self.assertEqual(register_model.response(0x009), register_model.SLVERR)

    def test_byte_strobes(self):
        mask = register_model.register("CONFIG").mask
        self.assertEqual(register_model.write_rw(0, 0xFFFFFFFF, 0b0001, mask), 0x37)
        self.assertEqual(register_model.write_rw(0x37, 0, 0b0100, mask), 0x37)
        self.assertEqual(register_model.write_w1c(0x3F00, 0x0100, 0b0010), 0x3E00)
        self.assertEqual(register_model.write_w1c(0x3F00, 0x0100, 0b0001), 0x3F00)


if __name__ == "__main__":
    unittest.main()
