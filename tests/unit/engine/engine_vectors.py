#!/usr/bin/env python3
# ============================================================================
# engine_vectors.py
# Stimulus and expected results for the engine unit testbenches
# ============================================================================

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import csi_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# File layout
# ----------------------------------------------------------------------------

# Each case is a folder of hex files, one value a line:
#   case.hex       {eig_slot, cov_buffer, eig_found, cov_found, start_config[7:0]}
#   cov.hex        136 covariance entries in stream order, {im, re}
#   eig.hex        1216 eigenvector entries, subband, layer, port
#   powers.hex     256 beam powers in chain order (group, beam), 40 bits
#   select.hex     {q1[1:0], q2[1:0], sel_beams[15:0]}
#   project.hex    608 lane accumulators in chain order (subband, pol, job)
#   store.hex      38 coefficient store words, address 2 s + r
#   wideband.hex   16 wideband powers, index 8 r + i
# Select-only cases hold case.hex, powers.hex and select.hex. Collect-only
# cases hold case.hex, project.hex, store.hex and wideband.hex.

FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768
JOBS = 16


def hex_value(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_lines(path, values, bits):
    path.write_text("".join(hex_value(value, bits) + "\n" for value in values))


# ----------------------------------------------------------------------------
# Set builders
# ----------------------------------------------------------------------------


def clamp16(value):
    return max(FULL_NEGATIVE, min(FULL_POSITIVE, value))


def quantize(values, fraction):
    peak = max(max(abs(v.real), abs(v.imag)) for v in values) or 1.0
    scale = fraction * FULL_POSITIVE / peak
    return [(clamp16(round(v.real * scale)), clamp16(round(v.imag * scale))) for v in values]


def steering(m1, m2):
    return [cmath.exp(2j * math.pi * (m1 * n1 + m2 * n2) / 16) for n1 in range(4) for n2 in range(4)]


def channel_covariance(rng, paths, noise):
    """Upper triangle of a covariance of off-grid paths plus noise."""
    matrix = [[0j] * 16 for _ in range(16)]
    for _ in range(paths):
        power = rng.uniform(0.2, 1.0)
        vector = steering(rng.uniform(0, 16), rng.uniform(0, 16))
        for e in range(16):
            for f in range(16):
                matrix[e][f] += power * vector[e] * vector[f].conjugate()
    for e in range(16):
        matrix[e][e] += noise
    return quantize([matrix[e][f] for e, f in model.COV_ORDER], rng.uniform(0.3, 0.95))


def channel_eigenvectors(rng):
    eig = []
    for _ in range(model.SUBBANDS):
        layers = []
        for _ in range(model.LAYERS):
            values = []
            for _ in range(model.POLARIZATIONS):
                vector = [0j] * 16
                for _ in range(3):
                    gain = complex(rng.gauss(0, 1), rng.gauss(0, 1))
                    direction = steering(rng.uniform(0, 16), rng.uniform(0, 16))
                    vector = [v + gain * d for v, d in zip(vector, direction)]
                values += vector
            layers.append(quantize(values, rng.uniform(0.2, 1.0)))
        eig.append(layers)
    return eig


def uniform_set(rng, count):
    return [(rng.randint(FULL_NEGATIVE, FULL_POSITIVE), rng.randint(FULL_NEGATIVE, FULL_POSITIVE)) for _ in range(count)]


def uniform_eigenvectors(rng):
    return [[uniform_set(rng, model.PORTS) for _ in range(model.LAYERS)] for _ in range(model.SUBBANDS)]


def full_scale_covariance(group, beam, sign):
    """Entries at full scale with the signs that drive one beam power to the
    largest (sign 1) or smallest (sign -1) value."""
    m1, m2 = model.beam_indices(group, beam)
    cov = []
    for e, f in model.COV_ORDER:
        cosine, sine = model.twiddle(model.covariance_twiddle_index(m1, m2, e, f))
        re = FULL_POSITIVE if sign * cosine >= 0 else FULL_NEGATIVE
        im = FULL_NEGATIVE if sign * sine >= 0 else FULL_POSITIVE
        cov.append((re, im))
    return cov


def full_scale_eigenvectors(rng):
    return [
        [[rng.choice(((FULL_POSITIVE, FULL_NEGATIVE), (FULL_NEGATIVE, FULL_NEGATIVE), (FULL_NEGATIVE, FULL_POSITIVE)))
          for _ in range(model.PORTS)] for _ in range(model.LAYERS)]
        for _ in range(model.SUBBANDS)
    ]


def transpose_element(element):
    n1, n2 = model.element_indices(element)
    return 4 * n2 + n1


def symmetric_covariance(cov):
    """Copy entries so that R is unchanged by swapping n1 and n2.

    Beam (q1, q2, u1, u2) then has exactly the power of (q2, q1, u2, u1), so
    groups 4 q1 + q2 and 4 q2 + q1 tie, and so do transposed beams inside the
    groups with q1 = q2.
    """
    result = list(cov)
    for index, (e, f) in enumerate(model.COV_ORDER):
        te, tf = transpose_element(e), transpose_element(f)
        source = model.covariance_entry_index(min(te, tf), max(te, tf))
        if source < index:
            re, im = result[source]
            result[index] = (re, im) if te <= tf else (re, clamp16(-im))
    return result


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------


def config_of(beams_code, carrier, rank2=1):
    return model.Config(carrier=carrier, beams_code=beams_code, rank2=rank2)


def chain_projection(eig, selection, beams):
    """Lane results of every projection pass, including jobs with b >= L."""
    padded = selection.beams + [0] * (4 - beams)
    values = []
    for subband in range(model.SUBBANDS):
        for polarization in range(model.POLARIZATIONS):
            for job in range(JOBS):
                layer, beam_index, part = job // 8, (job % 8) // 2, job % 2
                m1, m2 = model.beam_indices(selection.group, padded[beam_index])
                vector = model.polarization_vector(eig, subband, layer, polarization)
                values.append(model.projection_accumulator(vector, m1, m2, part))
    return values


def store_words(coef, beams):
    words = []
    for subband in range(model.SUBBANDS):
        for layer in range(model.LAYERS):
            word = 0
            for index in range(2 * beams):
                re, im = coef[layer][subband][index]
                word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * index)
            words.append(word)
    return words


def wideband_list(powers):
    values = [0] * 16
    for layer in range(model.LAYERS):
        for index, power in enumerate(powers[layer]):
            values[8 * layer + index] = power
    return values


def select_word(q1, q2, chosen):
    beams = 0
    for index, beam in enumerate(chosen):
        beams |= beam << (4 * index)
    return q1 << 18 | q2 << 16 | beams


def case_word(config, cov_found, eig_found, cov_buffer, eig_slot):
    return eig_slot << 11 | cov_buffer << 10 | int(eig_found) << 9 | int(cov_found) << 8 | config.start_config()


def write_engine_case(folder, config, cov, eig, cov_found=True, eig_found=True, cov_buffer=0, eig_slot=0):
    seen_cov = cov if cov_found else model.zero_covariance()
    seen_eig = eig if eig_found else model.zero_eigenvectors()
    report = model.compute_report(seen_cov, seen_eig, config)
    selection = report.selection
    beams = config.beams
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "case.hex", [case_word(config, cov_found, eig_found, cov_buffer, eig_slot)], 12)
    write_lines(folder / "cov.hex", [model.pack_entry(entry) for entry in cov], 32)
    write_lines(folder / "eig.hex", [model.pack_entry(entry) for entry in model.eigenvector_entries(eig)], 32)
    write_lines(folder / "powers.hex", [p for row in selection.powers for p in row], 40)
    write_lines(folder / "select.hex", [select_word(selection.q1, selection.q2, selection.beams)], 20)

    projection = chain_projection(seen_eig, selection, beams)
    write_lines(folder / "project.hex", projection, 40)
    write_lines(folder / "store.hex", store_words(report.coef, beams), 256)
    write_lines(folder / "wideband.hex", wideband_list(report.powers), 37)
    return report


# ----------------------------------------------------------------------------
# Select-only and collect-only cases
# ----------------------------------------------------------------------------


def write_select_case(folder, config, powers):
    flat = [p for row in powers for p in row]
    group = model.winning_group(model.group_metrics(powers, config.beams))
    chosen = model.sorted_beams(powers[group], config.beams)
    q1, q2 = model.group_indices(group)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "case.hex", [case_word(config, True, True, 0, 0)], 12)
    write_lines(folder / "powers.hex", flat, 40)
    write_lines(folder / "select.hex", [select_word(q1, q2, chosen)], 20)
    return group, chosen


def write_collect_case(folder, config, projection):
    beams = config.beams
    accumulators = [[[None] * (2 * beams) for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    position = 0
    for subband in range(model.SUBBANDS):
        for polarization in range(model.POLARIZATIONS):
            for job in range(JOBS):
                layer, beam_index, part = job // 8, (job % 8) // 2, job % 2
                if beam_index < beams:
                    index = model.coefficient_index(beam_index, polarization, beams)
                    pair = accumulators[layer][subband][index] or [0, 0]
                    pair[part] = projection[position]
                    accumulators[layer][subband][index] = pair
                position += 1
    coef = model.coefficients_from_accumulators(accumulators)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "case.hex", [case_word(config, True, True, 0, 0)], 12)
    write_lines(folder / "project.hex", projection, 40)
    write_lines(folder / "store.hex", store_words(coef, beams), 256)
    write_lines(folder / "wideband.hex", wideband_list(model.wideband_powers(coef)), 37)


def tie_powers(rng):
    """Beam powers from a small alphabet, so beams and groups tie often."""
    return [[rng.choice((-3, -1, 0, 2, 5, 5, 7)) * (1 << rng.choice((0, 33))) for _ in range(16)] for _ in range(16)]


def wide_powers(rng):
    return [[rng.randint(-(1 << 34) + 1, (1 << 34) - 1) for _ in range(16)] for _ in range(16)]


def group_tie_powers(rng):
    """Equal metrics in two groups that are not group 0."""
    powers = [[rng.randint(0, 1 << 20) for _ in range(16)] for _ in range(16)]
    shuffled = list(range(16))
    rng.shuffle(shuffled)
    high = [1 << 33, (1 << 33) - 5, 1 << 32, 7]
    for group in (9, 4):
        for slot, beam in enumerate(shuffled[:4]):
            powers[group][beam] = high[slot]
        rng.shuffle(shuffled)
    return powers


def stale_list_powers(rng):
    """A winning group whose beam 1 is weaker than the previous group's beams.

    Beam 1 of group 7 is compared while the list still holds group 6, so only
    the correction for the new group keeps it among the chosen beams.
    """
    powers = [[rng.randint(0, 1000) for _ in range(16)] for _ in range(16)]
    powers[6] = [1 << 20] * 16
    powers[7][0] = 1 << 30
    powers[7][1] = 1 << 19
    return powers


def rounding_projection(rng):
    """Accumulators at rounding ties, the saturation edges and random values."""
    edges = [
        8192, -8192, 8191, -8193, 16384 + 8192, -16384 - 8192,
        32767 * 16384 + 8191, 32767 * 16384 + 8192, -32768 * 16384 - 8192, -32768 * 16384 - 8193,
        (1 << 34) - 1, -(1 << 34), (1 << 39) - 1 - 8192, -(1 << 39),
    ]
    values = []
    for _ in range(model.SUBBANDS * model.POLARIZATIONS * JOBS):
        if rng.random() < 0.3:
            values.append(rng.choice(edges))
        else:
            values.append(rng.randint(-(1 << 30), 1 << 30))
    return values


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------


def engine_cases(out, seed):
    rng = random.Random(seed)
    written = []

    def case(name, config, cov, eig, **kwargs):
        report = write_engine_case(out / name, config, cov, eig, **kwargs)
        written.append((name, report.selection.group, report.selection.beams))

    case("channel_l4", config_of(2, 3), channel_covariance(rng, 3, 0.05), channel_eigenvectors(rng), cov_buffer=1, eig_slot=1)
    case("channel_l3", config_of(1, 6), channel_covariance(rng, 2, 0.1), channel_eigenvectors(rng), eig_slot=1)
    case("channel_l2", config_of(0, 0), channel_covariance(rng, 4, 0.02), channel_eigenvectors(rng), cov_buffer=1)
    case("uniform_l4", config_of(3, 7), uniform_set(rng, 136), uniform_eigenvectors(rng))
    case("full_scale_l4", config_of(2, 5), full_scale_covariance(13, 7, 1), full_scale_eigenvectors(rng), cov_buffer=1)
    case("full_scale_low", config_of(1, 2), full_scale_covariance(2, 9, -1),
         uniform_eigenvectors(rng), eig_slot=1)
    case("symmetric_l3", config_of(1, 1), symmetric_covariance(channel_covariance(rng, 3, 0.05)), channel_eigenvectors(rng))
    case("zero_l4", config_of(2, 4), model.zero_covariance(), uniform_eigenvectors(rng))
    case("no_cov_l3", config_of(1, 3), channel_covariance(rng, 3, 0.05), channel_eigenvectors(rng), cov_found=False)
    case("no_eig_l4", config_of(2, 6), channel_covariance(rng, 3, 0.05), channel_eigenvectors(rng), eig_found=False, cov_buffer=1)
    case("no_both_l2", config_of(0, 7), uniform_set(rng, 136), uniform_eigenvectors(rng), cov_found=False, eig_found=False)
    return written


def unit_cases(out, seed):
    rng = random.Random(seed + 1)
    for code in range(4):
        write_select_case(out / f"select_ties_{code}", config_of(code, 0), tie_powers(rng))
        write_select_case(out / f"select_wide_{code}", config_of(code, 0), wide_powers(rng))
        write_select_case(out / f"select_group_tie_{code}", config_of(code, 0), group_tie_powers(rng))
        write_select_case(out / f"select_stale_{code}", config_of(code, 0), stale_list_powers(rng))
    for code in range(3):
        write_collect_case(out / f"collect_round_{code}", config_of(code, 0), rounding_projection(rng))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "rtl_engine" / "cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    written = engine_cases(args.out, args.seed)
    unit_cases(args.out, args.seed)
    for name, group, chosen in written:
        print(f"{name}: group {group} beams {chosen}")


if __name__ == "__main__":
    main()
