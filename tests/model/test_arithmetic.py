# ============================================================================
# test_arithmetic.py
# Unit tests of the model arithmetic
# ============================================================================

import cmath
import math
import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import csi_model as model  # noqa: E402


def constant_covariance(value):
    return [value] * model.COV_ENTRIES


def steering_covariance(group, beam, amplitude):
    """Rank-one R(e, f) = A b_e conj(b_f), rounded to integers."""
    phases = model.phase_indices(group, beam)
    cov = []
    for e, f in model.COV_ORDER:
        value = amplitude * cmath.exp(2j * math.pi * (phases[e] - phases[f]) / 16)
        cov.append((round(value.real), round(value.imag)))
    return cov


# ----------------------------------------------------------------------------
# Twiddles and indices
# ----------------------------------------------------------------------------


class TwiddleTest(unittest.TestCase):
    SPECIFIED = [
        (1024, 0), (946, 392), (724, 724), (392, 946),
        (0, 1024), (-392, 946), (-724, 724), (-946, 392),
    ]

    def test_table_matches_specification(self):
        table = model.twiddle_table()
        self.assertEqual(table[:8], self.SPECIFIED)
        for k in range(8, 16):
            cosine, sine = self.SPECIFIED[k - 8]
            self.assertEqual(table[k], (-cosine, -sine))

    def test_table_is_rounded_cosine_and_sine(self):
        for k, (cosine, sine) in enumerate(model.twiddle_table()):
            self.assertEqual(cosine, round(1024 * math.cos(2 * math.pi * k / 16)))
            self.assertEqual(sine, round(1024 * math.sin(2 * math.pi * k / 16)))
            self.assertTrue(model.fits_signed(cosine, model.TWIDDLE_BITS))
            self.assertTrue(model.fits_signed(sine, model.TWIDDLE_BITS))

    def test_quarter_turn_is_exact(self):
        # The imaginary projection lane relies on w(k - 4) = -j w(k)
        for k in range(16):
            cosine, sine = model.twiddle(k)
            self.assertEqual(model.twiddle(k - 4), (sine, -cosine))


class IndexTest(unittest.TestCase):
    def test_beam_numbering(self):
        self.assertEqual(model.beam_components(1), (1, 0))
        self.assertEqual(model.beam_components(4), (0, 1))
        self.assertEqual(model.beam_indices(0, 1), (4, 0))
        self.assertEqual(model.beam_indices(0, 4), (0, 4))
        self.assertEqual(model.beam_indices(6, 9), (4 * 1 + 1, 4 * 2 + 2))

    def test_phase_index(self):
        self.assertEqual(model.phase_index(5, 6, 0), 0)
        self.assertEqual(model.phase_index(5, 6, 1), 6)
        self.assertEqual(model.phase_index(5, 6, 4), 5)
        self.assertEqual(model.phase_index(5, 6, 15), (5 * 3 + 6 * 3) % 16)

    def test_covariance_order(self):
        self.assertEqual(model.covariance_entry_elements(0), (0, 0))
        self.assertEqual(model.covariance_entry_elements(15), (0, 15))
        self.assertEqual(model.covariance_entry_elements(16), (1, 1))
        self.assertEqual(model.covariance_entry_elements(135), (15, 15))
        for index, (e, f) in enumerate(model.COV_ORDER):
            self.assertEqual(model.covariance_entry_index(e, f), index)

    def test_lane_schedule(self):
        self.assertEqual(model.search_lane_beam(5, 7, 16), (5, 7))
        self.assertEqual(model.search_lane_beam(5, 7, 8), (2, 15))
        job = model.projection_lane_job(3, 13, 16)
        self.assertEqual((job.subband, job.polarization, job.layer, job.beam_index, job.part), (1, 1, 1, 2, 1))
        job = model.projection_lane_job(7, 5, 8)
        self.assertEqual((job.subband, job.polarization, job.layer, job.beam_index, job.part), (1, 1, 1, 2, 1))
        self.assertEqual((model.search_passes(16), model.search_passes(8)), (16, 32))
        self.assertEqual((model.projection_passes(16), model.projection_passes(8)), (38, 76))
        self.assertEqual(model.report_latency(16), 3000)
        self.assertEqual(model.report_latency(8), 5784)
        with self.assertRaises(ValueError):
            model.report_latency(12)


# ----------------------------------------------------------------------------
# Beam power and group decision
# ----------------------------------------------------------------------------


class BeamPowerTest(unittest.TestCase):
    def test_rank_one_broadside(self):
        # R = a 1 1^H gives 1024 * 16^2 * a on beam (0, 0) and zero on the rest of group 0
        powers = model.beam_powers(constant_covariance((100, 0)))
        self.assertEqual(powers[0][0], 1024 * 256 * 100)
        self.assertEqual(powers[0][1:], [0] * 15)

    def test_identity(self):
        cov = [(77, -5) if e == f else (0, 0) for e, f in model.COV_ORDER]
        powers = model.beam_powers(cov)
        self.assertEqual({power for row in powers for power in row}, {1024 * 16 * 77})

    def test_rank_one_steering(self):
        amplitude = 3000
        powers = model.beam_powers(steering_covariance(9, 6, amplitude))
        target = powers[9][6]
        self.assertAlmostEqual(target / (1024 * 256 * amplitude), 1.0, delta=0.003)
        for beam in range(16):
            if beam != 6:
                self.assertLess(abs(powers[9][beam]), target * 0.003)
        selection = model.select_beams(steering_covariance(9, 6, amplitude), 2)
        self.assertEqual(selection.group, 9)
        self.assertIn(6, selection.beams)

    def test_matches_full_hermitian_form(self):
        rng = random.Random(7)
        cov = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.COV_ENTRIES)]
        full = [[None] * 16 for _ in range(16)]
        for (e, f), (re, im) in zip(model.COV_ORDER, cov):
            full[e][f] = complex(re, im)
            full[f][e] = complex(re, -im)
        for e in range(16):
            full[e][e] = complex(full[e][e].real, 0)
        for group, beam in ((0, 0), (3, 11), (14, 5), (15, 15)):
            phases = model.phase_indices(group, beam)
            total = 0
            for e in range(16):
                for f in range(16):
                    cosine, sine = model.twiddle(phases[f] - phases[e])
                    product = complex(cosine, sine) * full[e][f]
                    total += int(product.real)
            self.assertEqual(model.beam_power(cov, group, beam), total)

    def test_range_check_raises(self):
        large = ((1 << 30, 0),) * 8
        with mock.patch.object(model, "TWIDDLE_HALF", large):
            with self.assertRaises(OverflowError):
                model.beam_power(constant_covariance((32767, 0)), 0, 0)
        with self.assertRaises(OverflowError):
            model.beam_power(constant_covariance((32768, 0)), 0, 0)

    def test_negative_powers_compare_signed(self):
        powers = [-5, -1, -3, 2] + [-100] * 12
        self.assertEqual(model.top_beams(powers, 2), [3, 1])
        self.assertEqual(model.group_metric(powers, 3), 2 - 1 - 3)


class GroupDecisionTest(unittest.TestCase):
    def test_beam_tie_goes_to_lower_index(self):
        powers = [0] * 16
        powers[9] = powers[4] = powers[12] = 50
        self.assertEqual(model.top_beams(powers, 2), [4, 9])
        self.assertEqual(model.sorted_beams(powers, 3), [4, 9, 12])

    def test_group_tie_goes_to_lower_index(self):
        metrics = [1, 7, 3, 7, 7] + [0] * 11
        self.assertEqual(model.winning_group(metrics), 1)
        self.assertEqual(model.winning_group([-9] * 16), 0)

    def test_combinatorial_index(self):
        # C(15 - n_b, L - b), zero where 15 - n_b < L - b
        self.assertEqual(model.combinatorial_index([0, 1, 2, 3]), 1365 + 364 + 78 + 12)
        self.assertEqual(model.combinatorial_index([12, 13, 14, 15]), 0)
        self.assertEqual(model.combinatorial_index([2, 4]), 78 + 11)
        self.assertEqual(model.combinatorial_index([1, 8]), 91 + 7)
        self.assertEqual(model.combinatorial_index([0, 15]), 105 + 0)
        self.assertEqual(model.combinatorial_index([1, 5, 9]), 364 + 45 + 6)
        self.assertEqual(model.combinatorial_index([13, 14, 15]), 0)


# ----------------------------------------------------------------------------
# Projection and rounding
# ----------------------------------------------------------------------------


class ProjectionTest(unittest.TestCase):
    def test_rounding_and_saturation(self):
        cases = {
            0: 0, 8191: 0, 8192: 1, -8192: 0, -8193: -1, 24576: 2, -24576: -1,
            32767 * 16384: 32767, 32768 * 16384 - 8193: 32767, 32768 * 16384 - 8192: 32767,
            40000 * 16384: 32767, -32768 * 16384: -32768, -32768 * 16384 - 8193: -32768,
            -50000 * 16384: -32768,
        }
        for acc, stored in cases.items():
            self.assertEqual(model.round_coefficient(acc), stored, acc)

    def test_element_zero_is_beam_independent(self):
        vector = [(160, -48)] + [(0, 0)] * 15
        for group, beam in ((0, 0), (7, 13), (15, 2)):
            m1, m2 = model.beam_indices(group, beam)
            self.assertEqual(model.projection_accumulator(vector, m1, m2, 0), 160 * 1024)
            self.assertEqual(model.projection_accumulator(vector, m1, m2, 1), -48 * 1024)

    def test_matches_complex_product(self):
        rng = random.Random(11)
        vector = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
        for group, beam in ((2, 3), (9, 14)):
            m1, m2 = model.beam_indices(group, beam)
            total = 0
            for element, (re, im) in enumerate(vector):
                cosine, sine = model.twiddle(model.phase_index(m1, m2, element))
                total += complex(cosine, -sine) * complex(re, im)
            self.assertEqual(model.projection_accumulator(vector, m1, m2, 0), int(total.real))
            self.assertEqual(model.projection_accumulator(vector, m1, m2, 1), int(total.imag))

    def test_steering_vector_projects_to_its_amplitude(self):
        group, beam = 5, 10
        phases = model.phase_indices(group, beam)
        vector = []
        for phi in phases:
            value = 2000 * cmath.exp(2j * math.pi * phi / 16) * complex(0.6, -0.8)
            vector.append((round(value.real), round(value.imag)))
        m1, m2 = model.beam_indices(group, beam)
        re = model.round_coefficient(model.projection_accumulator(vector, m1, m2, 0))
        im = model.round_coefficient(model.projection_accumulator(vector, m1, m2, 1))
        self.assertLessEqual(abs(re - 1200), 2)
        self.assertLessEqual(abs(im + 1600), 2)

    def test_coefficient_index_order(self):
        eig = model.zero_eigenvectors()
        eig[3][1][0] = (16 * 7, 0)
        eig[3][1][16] = (16 * 9, 0)
        coef = model.coefficients(eig, 4, [1, 6, 8])
        self.assertEqual(coef[1][3], [(7, 0)] * 3 + [(9, 0)] * 3)
        self.assertEqual(coef[0][3], [(0, 0)] * 6)


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------


class WidebandTest(unittest.TestCase):
    def test_strongest_tie_goes_to_lower_index(self):
        self.assertEqual(model.strongest_index([5, 9, 2, 9]), 1)
        self.assertEqual(model.strongest_index([0, 0, 0, 0]), 0)

    def test_k1_thresholds(self):
        strongest = 32768 * 64
        for n in range(7):
            on = 23170 * (1 << (6 - n))
            self.assertEqual(model.wideband_amplitude(on, strongest), 7 - n)
            self.assertEqual(model.wideband_amplitude(on - 1, strongest), 6 - n)
        self.assertEqual(model.wideband_amplitude(strongest, strongest), 7)
        self.assertEqual(model.wideband_amplitude(0, strongest), 0)
        self.assertEqual(model.wideband_amplitudes([0, 0, 0, 0]), [7, 7, 7, 7])

    def test_priority_order(self):
        k1 = [3, 7, 5, 5, 0, 7]
        self.assertEqual(model.priority_order(k1, 1), [1, 5, 2, 3, 0, 4])
        self.assertEqual(model.subband_amplitude_count(2), 4)
        self.assertEqual(model.subband_amplitude_count(3), 4)
        self.assertEqual(model.subband_amplitude_count(4), 6)

    def test_k2_threshold(self):
        # 32768 * 72 = 2359296 and 23170 * 101 = 2340170, so |c|^2 = 72 meets |c*|^2 = 101 at k1 = 7
        self.assertEqual(model.subband_amplitude((6, 6), (10, 1), 7), 1)
        self.assertEqual(model.subband_amplitude((6, 5), (10, 1), 7), 0)
        self.assertEqual(model.subband_amplitude((3, 3), (10, 1), 5), 1)
        self.assertEqual(model.subband_amplitude((0, 0), (0, 0), 3), 1)


class PhaseTest(unittest.TestCase):
    def test_8psk_points(self):
        points = {
            (1, 0): 0, (1, 1): 1, (0, 1): 2, (-1, 1): 3,
            (-1, 0): 4, (-1, -1): 5, (0, -1): 6, (1, -1): 7,
            (0, 0): 0,
            (32768, 13573): 0, (32768, 13574): 1, (32768, -13573): 0, (32768, -13574): 7,
            (-32768, 13573): 4, (-32768, 13574): 3, (-32768, -13573): 4,
            (13573, 32768): 2, (13574, 32768): 1, (-13573, 32768): 2, (-13574, 32768): 3,
            (13573, -32768): 6, (-13573, -32768): 6, (-13574, -32768): 5,
        }
        for (x, y), expected in points.items():
            self.assertEqual(model.phase_8psk(x, y), expected, (x, y))

    def test_qpsk_points(self):
        points = {
            (1, 0): 0, (0, 1): 1, (-1, 0): 2, (0, -1): 3, (0, 0): 0,
            (5, 5): 0, (-5, 5): 2, (-5, -5): 2, (5, -5): 0,
            (5, 6): 1, (-5, 6): 1, (5, -6): 3, (-5, -6): 3,
        }
        for (x, y), expected in points.items():
            self.assertEqual(model.phase_qpsk(x, y), expected, (x, y))

    def test_relative_phase_products(self):
        self.assertEqual(model.relative_phase_products((3, 4), (1, 0)), (3, 4))
        self.assertEqual(model.relative_phase_products((3, 4), (0, 1)), (4, -3))
        self.assertEqual(model.relative_phase_products((-32768, -32768), (-32768, -32768)), (1 << 31, 0))
        self.assertEqual(model.phase((0, 5), (2, 0), True), 2)
        self.assertEqual(model.phase((0, 5), (2, 0), False), 1)


if __name__ == "__main__":
    unittest.main()
