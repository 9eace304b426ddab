#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the report test cases into tests/cases
# ============================================================================

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import csi_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768
CASE_LINES = 347
BENCH_LANES = 16

# Both 8PSK boundaries pass through z and j z, and 13 divides its norm
BOUNDARY_POINT = (32768, 13573)

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------


def clamp16(value):
    return max(FULL_NEGATIVE, min(FULL_POSITIVE, value))


def quantize(value, scale):
    return clamp16(round(value.real * scale)), clamp16(round(value.imag * scale))


def gaussian(rng):
    return complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)


def primes_below(limit):
    sieve = bytearray([1]) * limit
    sieve[0:2] = b"\x00\x00"
    for n in range(2, math.isqrt(limit) + 1):
        if sieve[n]:
            sieve[n * n::n] = bytearray(len(sieve[n * n::n]))
    return [n for n in range(limit) if sieve[n]]


PRIMES_3_MOD_4 = [p for p in primes_below(46341) if p % 4 == 3]


def is_two_squares(n):
    """A sum of two squares has every prime 3 mod 4 to an even power."""
    if n <= 0:
        return n == 0
    for prime in PRIMES_3_MOD_4:
        if prime * prime > n:
            break
        power = 0
        while n % prime == 0:
            n //= prime
            power += 1
        if power % 2:
            return False
    while n % 2 == 0:
        n //= 2
    return n % 4 == 1


def two_squares(n):
    """(a, b) with a*a + b*b == n and a >= b >= 0, or None."""
    if not is_two_squares(n):
        return None
    a = math.isqrt(n)
    while True:
        rest = n - a * a
        b = math.isqrt(rest)
        if b * b == rest:
            return a, b
        a -= 1


def gaussian_divide(numerator, denominator):
    """Exact quotient of two Gaussian integers given as (re, im), or None."""
    a, b = numerator
    c, d = denominator
    norm = c * c + d * d
    re = a * c + b * d
    im = b * c - a * d
    if re % norm or im % norm:
        return None
    return re // norm, im // norm


def gaussian_multiply(left, right):
    a, b = left
    c, d = right
    return a * c - b * d, a * d + b * c


def rotate_entry(entry, quarter_turns):
    re, im = entry
    for _ in range(quarter_turns % 4):
        re, im = -im, re
    return re, im


# ----------------------------------------------------------------------------
# Steering vectors and covariance
# ----------------------------------------------------------------------------


def steering(m1, m2):
    return [cmath.exp(2j * math.pi * (m1 * n1 + m2 * n2) / 16) for n1 in range(4) for n2 in range(4)]


def grid_steering(group, beam):
    return [cmath.exp(2j * math.pi * phi / 16) for phi in model.phase_indices(group, beam)]


def transpose_element(element):
    n1, n2 = model.element_indices(element)
    return 4 * n2 + n1


def transposed_beam(group, beam):
    q1, q2 = model.group_indices(group)
    u1, u2 = model.beam_components(beam)
    return 4 * q2 + q1, 4 * u1 + u2


def empty_matrix():
    return [[0j] * model.ELEMENTS for _ in range(model.ELEMENTS)]


def add_outer(matrix, power, vector):
    for e in range(model.ELEMENTS):
        for f in range(model.ELEMENTS):
            matrix[e][f] += power * vector[e] * vector[f].conjugate()


def add_identity(matrix, power):
    for e in range(model.ELEMENTS):
        matrix[e][e] += power


def upper_triangle(matrix):
    return [matrix[e][f] for e, f in model.COV_ORDER]


def quantize_set(values, fraction):
    peak = max(max(abs(value.real), abs(value.imag)) for value in values)
    scale = fraction * FULL_POSITIVE / peak
    return [quantize(value, scale) for value in values]


def beam_covariance(components, noise, fraction, sign=1.0):
    """Quantized covariance of on-grid beams given as (power, group, beam)."""
    matrix = empty_matrix()
    for power, group, beam in components:
        add_outer(matrix, sign * power, grid_steering(group, beam))
    add_identity(matrix, sign * noise)
    return quantize_set(upper_triangle(matrix), fraction)


def symmetrize_transpose(cov):
    """Makes R(e, f) equal R(e', f') for transposed elements, exactly."""
    result = list(cov)
    for index, (e, f) in enumerate(model.COV_ORDER):
        e2 = transpose_element(e)
        f2 = transpose_element(f)
        flipped = e2 > f2
        partner = model.covariance_entry_index(min(e2, f2), max(e2, f2))
        if partner < index:
            re, im = result[partner]
            result[index] = (re, -im) if flipped else (re, im)
        elif partner == index and flipped:
            # R(e, f) with f the transpose of e pairs with itself conjugated, so it must be real
            result[index] = (result[index][0], 0)
    return result


# ----------------------------------------------------------------------------
# Random channel
# ----------------------------------------------------------------------------


@dataclass
class Channel:
    matrices: list


def random_channel(rng, paths=3, noise=0.1):
    path_list = []
    for path in range(paths):
        amplitude = 1.0 if path == 0 else rng.uniform(0.2, 0.8)
        m1 = rng.uniform(0.0, 16.0)
        m2 = rng.uniform(0.0, 16.0)
        delay = rng.uniform(0.0, 0.25)
        gains = [[amplitude * gaussian(rng) for _ in range(model.POLARIZATIONS)] for _ in range(2)]
        path_list.append((steering(m1, m2), delay, gains))

    matrices = []
    for subband in range(model.SUBBANDS):
        rows = []
        for receiver in range(2):
            row = []
            for port in range(model.PORTS):
                element, polarization = model.port_element(port)
                value = noise * gaussian(rng)
                for vector, delay, gains in path_list:
                    rotation = cmath.exp(-2j * math.pi * subband * delay)
                    value += gains[receiver][polarization] * rotation * vector[element].conjugate()
                row.append(value)
            rows.append(row)
        matrices.append(rows)
    return Channel(matrices)


def channel_covariance(channel, fraction):
    matrix = empty_matrix()
    for rows in channel.matrices:
        for row in rows:
            for polarization in range(model.POLARIZATIONS):
                part = row[16 * polarization:16 * polarization + 16]
                for e in range(model.ELEMENTS):
                    for f in range(model.ELEMENTS):
                        matrix[e][f] += part[e].conjugate() * part[f]
    return quantize_set(upper_triangle(matrix), fraction)


def hermitian_eigen(a, b, d):
    """Eigenpairs of [[a, b], [conj b, d]], largest first."""
    mean = (a + d) / 2.0
    spread = math.sqrt(((a - d) / 2.0) ** 2 + abs(b) ** 2)
    pairs = []
    for value in (mean + spread, mean - spread):
        if abs(b) > 1e-12 * max(abs(a), abs(d), 1.0):
            vector = (b, value - a)
        elif (a >= d) == (value == mean + spread):
            vector = (1.0, 0.0)
        else:
            vector = (0.0, 1.0)
        norm = math.sqrt(abs(vector[0]) ** 2 + abs(vector[1]) ** 2)
        pairs.append((value, (vector[0] / norm, vector[1] / norm)))
    return pairs


def channel_eigenvectors(channel, fraction):
    raw = []
    for rows in channel.matrices:
        gram = [[sum(rows[i][p] * rows[j][p].conjugate() for p in range(model.PORTS)) for j in range(2)] for i in range(2)]
        layers = []
        for value, (u0, u1) in hermitian_eigen(gram[0][0].real, gram[0][1], gram[1][1].real):
            vector = [rows[0][p].conjugate() * u0 + rows[1][p].conjugate() * u1 for p in range(model.PORTS)]
            norm = math.sqrt(sum(abs(entry) ** 2 for entry in vector)) or 1.0
            reference = vector[0] / abs(vector[0]) if abs(vector[0]) > 0 else 1.0
            layers.append([entry * reference.conjugate() / norm for entry in vector])
        raw.append(layers)

    peak = max(max(abs(entry.real), abs(entry.imag)) for layers in raw for layer in layers for entry in layer)
    scale = fraction * FULL_POSITIVE / peak
    return [[[quantize(entry, scale) for entry in layer] for layer in layers] for layers in raw]


def random_sets(rng):
    channel = random_channel(rng, paths=rng.randint(2, 4), noise=rng.uniform(0.05, 0.3))
    cov = channel_covariance(channel, rng.uniform(0.5, 0.98))
    eig = channel_eigenvectors(channel, rng.uniform(0.5, 0.98))
    return cov, eig


# ----------------------------------------------------------------------------
# Eigenvectors for chosen coefficients
# ----------------------------------------------------------------------------


def synthesize_polarization(group, chosen, targets, rng):
    """16 entries whose stored coefficients on the chosen beams equal targets."""
    vectors = [grid_steering(group, beam) for beam in chosen]
    indices = [model.beam_indices(group, beam) for beam in chosen]
    wanted = [complex(*target) for target in targets]
    real = [sum(wanted[b] * vectors[b][e] for b in range(len(chosen))) for e in range(model.ELEMENTS)]

    for attempt in range(60):
        entries = [(clamp16(round(value.real)), clamp16(round(value.imag))) for value in real]
        matched = True
        for b, (m1, m2) in enumerate(indices):
            acc_re = model.projection_accumulator(entries, m1, m2, 0)
            acc_im = model.projection_accumulator(entries, m1, m2, 1)
            got = (model.round_coefficient(acc_re), model.round_coefficient(acc_im))
            if got != tuple(targets[b]):
                matched = False
            residual = (wanted[b] * 16384 - complex(acc_re, acc_im)) / 16384
            for e in range(model.ELEMENTS):
                real[e] += residual * vectors[b][e]
        if matched:
            return entries
        if attempt >= 20:
            real = [value + 0.3 * gaussian(rng) for value in real]
    raise RuntimeError(f"no eigenvector entries reach coefficients {targets}")


def synthesize_eigenvectors(group, chosen, targets, rng):
    """eig[s][r][p] from targets[r][s][i] with i = b + L pol."""
    beams = len(chosen)
    eig = model.zero_eigenvectors()
    for subband in range(model.SUBBANDS):
        for layer in range(model.LAYERS):
            entries = []
            for polarization in range(model.POLARIZATIONS):
                wanted = [targets[layer][subband][b + beams * polarization] for b in range(beams)]
                entries += synthesize_polarization(group, chosen, wanted, rng)
            eig[subband][layer] = entries
    assert model.coefficients(eig, group, chosen) == targets
    return eig


def random_entry(rng, magnitude):
    angle = rng.uniform(0.0, 2.0 * math.pi)
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))


def squares_split(total, parts, rng):
    """parts entries whose squared magnitudes add up to total."""
    entries = []
    left = total
    share = total / parts
    for _ in range(parts - 2):
        target = min(left, int(share * rng.uniform(0.6, 1.1)))
        while True:
            found = two_squares(target)
            if found:
                break
            target -= 1
        a, b = found
        entry = (a, b) if rng.random() < 0.5 else (b, a)
        entries.append(rotate_entry(entry, rng.randrange(4)))
        left -= target

    # The last two entries take the rest as a sum of four squares
    first = left // 2
    while True:
        found = two_squares(first)
        rest = two_squares(left - first) if found else None
        if found and rest:
            break
        first -= 1
    for a, b in (found, rest):
        entries.append(rotate_entry((a, b), rng.randrange(4)))
    rng.shuffle(entries)
    assert sum(model.magnitude_squared(entry) for entry in entries) == total
    return entries


# ----------------------------------------------------------------------------
# Case builders
# ----------------------------------------------------------------------------


@dataclass
class CaseSets:
    cov: list = None
    eig: list = None
    carrier: int = None


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def build_random(config, rng):
    cov, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_zero_sets(config, rng):
    report = model.compute_report(model.zero_covariance(), model.zero_eigenvectors(), config)
    expect(report.selection.group == 0, "zero sets select group 0")
    expect(report.selection.beams == list(range(config.beams)), "zero sets select the lowest beams")
    return CaseSets(model.zero_covariance(), model.zero_eigenvectors())


def full_scale_covariance(group, beam, sign):
    m1, m2 = model.beam_indices(group, beam)
    cov = []
    for index, (e, f) in enumerate(model.COV_ORDER):
        cosine, sine = model.twiddle(model.covariance_twiddle_index(m1, m2, e, f))
        re = FULL_POSITIVE if sign * cosine > 0 or (cosine == 0 and index % 2) else FULL_NEGATIVE
        im = FULL_NEGATIVE if sign * sine > 0 or (sine == 0 and index % 2 == 0) else FULL_POSITIVE
        cov.append((re, im))
    return cov


def build_cov_full_scale_max(config, rng):
    cov = full_scale_covariance(13, 7, 1)
    powers = model.beam_powers(cov)
    peak = powers[13][7]
    expect(peak == max(max(row) for row in powers), "target beam holds the largest power")
    expect(peak > 1 << 33, "full-scale power exceeds 2^33")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_cov_full_scale_min(config, rng):
    cov = full_scale_covariance(2, 9, -1)
    powers = model.beam_powers(cov)
    low = powers[2][9]
    expect(low == min(min(row) for row in powers), "target beam holds the lowest power")
    expect(low < -(1 << 33), "full-scale power is below -2^33")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_eig_full_scale(config, rng):
    group = 11
    chosen = [3, 6, 12, 13]
    cov = beam_covariance([(1.0, group, 3), (0.8, group, 6), (0.6, group, 12), (0.5, group, 13)], 0.05, 0.9)
    expect(model.select_beams(cov, 4).beams == chosen, "covariance selects the planned beams")

    eig = model.zero_eigenvectors()
    for subband in range(model.SUBBANDS):
        for layer in range(model.LAYERS):
            entries = []
            for polarization in range(model.POLARIZATIONS):
                if subband in (4, 11):
                    # Only element 0 is driven, so every beam sees acc = 1024 v, a rounding tie
                    tie = 8 + 16 * (subband + layer + 3 * polarization)
                    entries += [(tie, -tie)] + [(0, 0)] * 15
                    continue
                beam = chosen[(subband + layer + polarization) % 4]
                turn = cmath.exp(1j * math.pi / 4 * ((3 * subband + layer + 2 * polarization) % 8))
                for value in grid_steering(group, beam):
                    rotated = turn * value
                    re = 0 if abs(rotated.real) < 1e-9 else (FULL_POSITIVE if rotated.real > 0 else FULL_NEGATIVE)
                    im = 0 if abs(rotated.imag) < 1e-9 else (FULL_POSITIVE if rotated.imag > 0 else FULL_NEGATIVE)
                    entries.append((re, im))
            eig[subband][layer] = entries

    accumulators = model.projection_accumulators(eig, group, chosen)
    flat = [part for layer in accumulators for row in layer for pair in row for part in pair]
    expect(any(acc >= 32768 * 16384 - 8192 for acc in flat), "positive saturation")
    expect(any(acc < -32768 * 16384 - 8192 for acc in flat), "negative saturation")
    expect(any(acc % 16384 == 8192 for acc in flat), "rounding ties")
    return CaseSets(cov, eig)


def build_tie_beams(config, rng):
    group = 5
    components = [(1.0, group, 0), (0.5, group, 6), (0.5, group, 9), (0.2, group, 3), (0.2, group, 12)]
    cov = symmetrize_transpose(beam_covariance(components, 0.03, 0.9))
    powers = model.beam_powers(cov)
    selection = model.select_beams(cov, config.beams)
    expect(powers[group][6] == powers[group][9], "beams 6 and 9 tie")
    expect(powers[group][3] == powers[group][12], "beams 3 and 12 tie")
    expect(selection.group == group and selection.beams == [0, 6], "lower beam wins the tie")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_tie_groups(config, rng):
    components = []
    for power, beam in ((1.0, 5), (0.6, 10), (0.3, 3), (0.2, 12)):
        components.append((power, 6, beam))
        components.append((power, *transposed_beam(6, beam)))
    cov = symmetrize_transpose(beam_covariance(components, 0.04, 0.85))
    selection = model.select_beams(cov, config.beams)
    metrics = selection.metrics
    expect(metrics[6] == metrics[9], "groups 6 and 9 tie")
    expect(metrics[6] == max(metrics) and selection.group == 6, "lower group wins the tie")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_tie_wideband(config, rng):
    group = 14
    chosen = [1, 7, 11]
    cov = beam_covariance([(1.0, group, 1), (0.7, group, 7), (0.5, group, 11)], 0.05, 0.9)
    expect(model.select_beams(cov, 3).beams == chosen, "covariance selects the planned beams")

    targets = [[[None] * 6 for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    plans = (
        {"strong": (2, 4), "pairs": ((1, 5), (0, 3))},
        {"strong": (0, 5), "pairs": ((2, 3), (1, 4))},
    )
    for layer, plan in enumerate(plans):
        for subband in range(model.SUBBANDS):
            row = targets[layer][subband]
            first, second = plan["strong"]
            row[first] = random_entry(rng, rng.uniform(7000, 9000))
            row[second] = rotate_entry(row[first], 1 + subband % 3)
            for index, (left, right) in enumerate(plan["pairs"]):
                row[left] = random_entry(rng, rng.uniform(2000, 3000) if index == 0 else rng.uniform(700, 1100))
                row[right] = rotate_entry(row[left], subband % 4)

    eig = synthesize_eigenvectors(group, chosen, targets, rng)
    report = model.compute_report(cov, eig, config)
    expect(report.strongest == [2, 0], "lower index of equal wideband power is strongest")
    expect(report.powers[0][2] == report.powers[0][4], "layer 0 wideband tie")
    expect(report.powers[1][0] == report.powers[1][5], "layer 1 wideband tie")
    return CaseSets(cov, eig)


def boundary_strongest():
    """c0 of norm 13 and the strongest c* with c0 conj(c*) = z."""
    z = BOUNDARY_POINT
    for c0 in ((3, 2), (2, 3), (3, -2), (2, -3)):
        quotient = gaussian_divide(z, c0)
        if quotient is not None:
            return c0, (quotient[0], -quotient[1])
    raise RuntimeError("no divisor of norm 13")


def phase_candidates_exact(c0, scale):
    results = []
    for turn in range(4):
        results.append(rotate_entry((c0[0] * scale, c0[1] * scale), turn))
    base = (c0[0] * scale, c0[1] * scale)
    results.append((base[0], base[1] + 1))
    results.append((base[0], base[1] - 1))
    quarter = rotate_entry(base, 1)
    results.append((quarter[0] + 1, quarter[1]))
    results.append((quarter[0] - 1, quarter[1]))
    return results


def phase_candidates_axes(direction, magnitude):
    scale = max(1, round(magnitude / math.hypot(*direction)))
    results = []
    for multiplier in ((1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1), (-1, -1), (1, -1), (0, 0)):
        results.append(gaussian_multiply(direction, (multiplier[0] * scale, multiplier[1] * scale)))
    diagonal = gaussian_multiply(direction, (scale, scale))
    results.append((diagonal[0] + 1, diagonal[1]))
    results.append((diagonal[0], diagonal[1] + 1))
    return results


def build_phase_boundary(config, rng, group, chosen, strongest, directions, exact):
    beams = len(chosen)
    components = [(1.0 - 0.15 * b, group, beam) for b, beam in enumerate(chosen)]
    cov = beam_covariance(components, 0.05, 0.9)
    expect(model.select_beams(cov, beams).beams == chosen, "covariance selects the planned beams")

    c0, strong_exact = boundary_strongest()
    targets = [[[None] * (2 * beams) for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    for layer in range(model.LAYERS):
        for subband in range(model.SUBBANDS):
            row = targets[layer][subband]
            if exact and subband % 2 == 0:
                row[strongest[layer]] = strong_exact
                candidates = phase_candidates_exact(c0, rng.randint(600, 1400))
            else:
                direction, multiple = directions[subband % len(directions)]
                row[strongest[layer]] = (direction[0] * multiple, direction[1] * multiple)
                candidates = phase_candidates_axes(direction, rng.randint(1500, 3500))
            others = [i for i in range(2 * beams) if i != strongest[layer]]
            for position, index in enumerate(others):
                row[index] = candidates[(3 * subband + position + 5 * layer) % len(candidates)]

    eig = synthesize_eigenvectors(group, chosen, targets, rng)
    report = model.compute_report(cov, eig, config)
    expect(report.strongest == list(strongest), "planned strongest coefficients")

    hits = {"y=0": 0, "x=0": 0, "ay=ax": 0, "tan": 0}
    for layer in range(model.LAYERS):
        for row in report.coef[layer]:
            for index, entry in enumerate(row):
                if index == strongest[layer]:
                    continue
                x, y = model.relative_phase_products(entry, row[strongest[layer]])
                hits["y=0"] += y == 0
                hits["x=0"] += x == 0
                hits["ay=ax"] += abs(x) == abs(y)
                hits["tan"] += 32768 * abs(y) == 13573 * abs(x) or 32768 * abs(x) == 13573 * abs(y)
    for key, count in hits.items():
        if key != "tan" or exact:
            expect(count > 0, f"phase boundary {key} reached")
    return CaseSets(cov, eig)


def build_phase_boundary_8psk(config, rng):
    directions = (((1, 0), 9800), ((4, 3), 1900), ((-3, 5), 1650))
    return build_phase_boundary(config, rng, 3, [0, 5, 10, 15], (0, 6), directions, True)


def build_phase_boundary_qpsk(config, rng):
    directions = (((1, 0), 9800), ((4, 3), 1900), ((5, -12), 760), ((0, 1), 9500))
    return build_phase_boundary(config, rng, 8, [2, 4, 9], (1, 3), directions, False)


def build_k1_boundary(config, rng):
    group = 12
    chosen = [4, 6, 8, 13]
    cov = beam_covariance([(1.0, group, 4), (0.9, group, 6), (0.7, group, 8), (0.6, group, 13)], 0.05, 0.9)
    expect(model.select_beams(cov, 4).beams == chosen, "covariance selects the planned beams")

    scale = 64
    strongest = (3, 4)
    strongest_power = (1 << 21) * scale
    targets = [[[None] * 8 for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    plan = []
    for layer in range(model.LAYERS):
        others = [i for i in range(8) if i != strongest[layer]]
        rng.shuffle(others)
        powers = {strongest[layer]: strongest_power}
        for n, index in enumerate(others):
            # Layer 0 sits exactly on 32768 2^n P = 23170 P*, layer 1 one below it
            powers[index] = 23170 * (1 << (6 - n)) * scale - layer
            plan.append((layer, index, 7 - n - layer))
        for index, power in powers.items():
            for subband, entry in enumerate(squares_split(power, model.SUBBANDS, rng)):
                targets[layer][subband][index] = entry

    eig = synthesize_eigenvectors(group, chosen, targets, rng)
    report = model.compute_report(cov, eig, config)
    expect(report.strongest == list(strongest), "planned strongest coefficients")
    for layer, index, amplitude in plan:
        expect(report.k1[layer][index] == amplitude, f"k1 of layer {layer} coefficient {index}")
    return CaseSets(cov, eig)


def tight_amplitude_pair(k1, sign, near, rng):
    """(|c|^2, |c*|^2) with 32768 2^(7-k1) |c|^2 - 23170 |c*|^2 = 2 sign d, d smallest.

    d = 1 is reachable only below the threshold. Above it d = 3 is the least,
    because |c*|^2 would have to be 3 mod 4 for d = 1 and 6 mod 8 for d = 2.
    """
    factor = 1 << (14 + 7 - k1)
    inverse = pow(11585, -1, factor)
    for distance in range(1, 9):
        offset = sign * distance
        residue = (-offset * inverse) % factor
        first = near // factor + rng.randrange(1000)
        for step in range(first, first + 4000):
            strongest_power = residue + factor * step
            power = (11585 * strongest_power + offset) // factor
            if two_squares(power) and two_squares(strongest_power):
                assert factor * power - 11585 * strongest_power == offset
                return power, strongest_power
    raise RuntimeError("no pair near the k2 threshold")


def nearest_amplitude(strongest_power, k1, sign):
    """|c|^2 closest to the k2 threshold, meeting it (sign 1) or not (sign -1)."""
    factor = 32768 << (7 - k1)
    threshold = 23170 * strongest_power
    power = -(-threshold // factor) if sign > 0 else (threshold - 1) // factor
    while not two_squares(power):
        power += sign
    return power


def build_k2_boundary(config, rng):
    group = 7
    chosen = [0, 3, 12]
    cov = beam_covariance([(1.0, group, 0), (0.8, group, 3), (0.6, group, 12)], 0.05, 0.9)
    expect(model.select_beams(cov, 3).beams == chosen, "covariance selects the planned beams")

    plans = (
        {"strongest": 2, "k1": {0: 7, 4: 6, 5: 5, 1: 3, 3: 1}},
        {"strongest": 5, "k1": {3: 6, 0: 6, 1: 4, 2: 2, 4: 0}},
    )
    ratios = {4: 0.105, 3: 0.052, 2: 0.026, 1: 0.014, 0: 0.002}
    threshold_subbands = range(17)
    fill_subbands = (17, 18)
    targets = [[[None] * 6 for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    checks = []

    for layer, plan in enumerate(plans):
        strongest = plan["strongest"]
        k1 = plan["k1"]
        ordered = sorted(k1, key=lambda i: (-k1[i], i))
        amplitude_indices = ordered[:model.subband_amplitude_count(3) - 1]

        # Subbands at the k2 threshold, one coefficient at the tightest pair
        for subband in threshold_subbands:
            row = targets[layer][subband]
            tight = amplitude_indices[subband % 3]
            tight_sign = 1 if (subband // 3) % 2 == 0 else -1
            power, strongest_power = tight_amplitude_pair(k1[tight], tight_sign, 60_000_000, rng)
            row[strongest] = rotate_entry(two_squares(strongest_power), rng.randrange(4))
            row[tight] = rotate_entry(two_squares(power), rng.randrange(4))
            checks.append((layer, subband, tight, int(tight_sign > 0)))
            for index in amplitude_indices:
                if index == tight:
                    continue
                sign = 1 if (subband + index) % 2 == 0 else -1
                power = nearest_amplitude(strongest_power, k1[index], sign)
                row[index] = rotate_entry(two_squares(power), rng.randrange(4))
                checks.append((layer, subband, index, int(sign > 0)))
            for index in ordered[3:]:
                row[index] = random_entry(rng, math.sqrt(ratios[k1[index]] * strongest_power))

        # Threshold subbands alone would leave P on a k1 boundary, so two
        # subbands move every amplitude coefficient into the middle of its bin
        for subband in fill_subbands:
            row = targets[layer][subband]
            row[strongest] = random_entry(rng, math.sqrt(rng.uniform(5.5e7, 6.5e7)))
            for index in ordered[3:]:
                row[index] = random_entry(rng, math.sqrt(ratios[k1[index]] * model.magnitude_squared(row[strongest])))
        strongest_total = sum(model.magnitude_squared(targets[layer][s][strongest]) for s in range(model.SUBBANDS))
        for index in amplitude_indices:
            share = 0.8 if k1[index] == 7 else 2.0 ** (k1[index] - 7)
            partial = sum(model.magnitude_squared(targets[layer][s][index]) for s in threshold_subbands)
            fill = max(0.0, share * strongest_total - partial) / len(fill_subbands)
            for subband in fill_subbands:
                targets[layer][subband][index] = random_entry(rng, math.sqrt(fill))

    eig = synthesize_eigenvectors(group, chosen, targets, rng)
    report = model.compute_report(cov, eig, config)
    for layer, plan in enumerate(plans):
        expect(report.strongest[layer] == plan["strongest"], f"strongest of layer {layer}")
        for index, amplitude in plan["k1"].items():
            expect(report.k1[layer][index] == amplitude, f"k1 of layer {layer} coefficient {index}")
    for layer, subband, index, k2 in checks:
        row = report.coef[layer][subband]
        got = model.subband_amplitude(row[index], row[plans[layer]["strongest"]], report.k1[layer][index])
        expect(got == k2, f"k2 of layer {layer} subband {subband} coefficient {index}")
    return CaseSets(cov, eig)


def build_negative_definite(config, rng):
    matrix = empty_matrix()
    for power in (1.0, 0.6, 0.3):
        add_outer(matrix, -power, steering(rng.uniform(0, 16), rng.uniform(0, 16)))
    add_identity(matrix, -0.4)
    cov = quantize_set(upper_triangle(matrix), 0.9)
    powers = model.beam_powers(cov)
    expect(max(max(row) for row in powers) < 0, "every beam power is negative")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def unsigned_decision(powers, beams):
    """Group and beams that a design comparing 40-bit values unsigned would pick."""
    metrics = []
    chosen = []
    for row in powers:
        unsigned = [model.to_unsigned(power, model.ACC_BITS) for power in row]
        top = sorted(range(model.GROUP_BEAMS), key=lambda u: (-unsigned[u], u))[:beams]
        chosen.append(sorted(top))
        metrics.append(sum(unsigned[u] for u in top) % (1 << model.ACC_BITS))
    group = min(range(model.GROUPS), key=lambda g: (-metrics[g], g))
    return group, chosen[group]


def build_indefinite_covariance(config, rng):
    cov = beam_covariance([(1.0, 10, 5), (0.8, 10, 6), (0.6, 10, 9)], -8.0, 0.9)
    selection = model.select_beams(cov, config.beams)
    expect(selection.group == 10 and selection.beams == [5, 6, 9], "the group of the positive beams wins")
    expect(min(selection.metrics) < 0 < max(selection.metrics), "group metrics of both signs")
    wrong = unsigned_decision(selection.powers, config.beams)
    expect(wrong != (selection.group, selection.beams), "an unsigned compare decides otherwise")
    _, eig = random_sets(rng)
    return CaseSets(cov, eig)


def build_missing_cov(config, rng):
    _, eig = random_sets(rng)
    return CaseSets(None, eig)


def build_missing_eig(config, rng):
    cov, _ = random_sets(rng)
    return CaseSets(cov, None)


def build_wrong_carrier(config, rng):
    cov, eig = random_sets(rng)
    return CaseSets(cov, eig, carrier=(config.carrier + 5) % 8)


def build_beam_numbering(config, rng):
    group = 6
    strong = 4 * 1 + 0
    weak = 4 * 0 + 2
    cov = beam_covariance([(1.0, group, strong), (0.55, group, weak)], 0.05, 0.9)
    selection = model.select_beams(cov, 2)
    expect(selection.group == group and selection.beams == [2, 4], "beams (u1, u2) = (2, 0) and (0, 1)")
    transposed = sorted(4 * (u % 4) + u // 4 for u in selection.beams)
    expect(model.combinatorial_index(transposed) != selection.i12, "transposed numbering changes i1,2")

    targets = [[[None] * 4 for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    for layer in range(model.LAYERS):
        for subband in range(model.SUBBANDS):
            row = targets[layer][subband]
            row[0] = random_entry(rng, 9000)
            row[1] = random_entry(rng, 1200)
            row[2] = random_entry(rng, 4200)
            row[3] = random_entry(rng, 300)
    eig = synthesize_eigenvectors(group, selection.beams, targets, rng)
    return CaseSets(cov, eig)


# ----------------------------------------------------------------------------
# Case table
# ----------------------------------------------------------------------------


@dataclass
class Case:
    name: str
    purpose: str
    config: model.Config
    seed: int
    builder: object


def random_cases():
    cases = []
    index = 0
    for beams in (2, 3, 4):
        for rank2 in (0, 1):
            for psk8 in (0, 1):
                for sbamp in (0, 1):
                    code = {2: 0, 3: 1, 4: 2 + index % 2}[beams]
                    name = f"random_l{beams}_r{rank2 + 1}_{'8psk' if psk8 else 'qpsk'}{'_sb' if sbamp else ''}"
                    purpose = (
                        f"Channel of a few off-grid paths plus noise, rank {rank2 + 1}, L = {beams}, "
                        f"{'8PSK' if psk8 else 'QPSK'}, subband amplitude {'on' if sbamp else 'off'}, "
                        f"carrier {index % 8}."
                    )
                    config = model.Config(index % 8, code, rank2, psk8, sbamp)
                    cases.append(Case(name, purpose, config, 1000 + index, build_random))
                    index += 1
    return cases


CORNER_CASES = [
    Case("zero_sets", "All-zero covariance and eigenvectors, so every comparison is a tie and the lowest index wins.",
         model.Config(2, 2, 1, 1, 1), 2001, build_zero_sets),
    Case("cov_full_scale_max", "Full-scale covariance entries that drive one beam to its largest possible power.",
         model.Config(5, 1, 1, 0, 1), 2002, build_cov_full_scale_max),
    Case("cov_full_scale_min", "Full-scale covariance entries that drive one beam to its most negative power.",
         model.Config(6, 3, 0, 1, 0), 2003, build_cov_full_scale_min),
    Case("eig_full_scale", "Full-scale eigenvectors that saturate the 16-bit rounding both ways, and exact rounding ties.",
         model.Config(1, 2, 1, 1, 1), 2004, build_eig_full_scale),
    Case("tie_beams", "Equal beam powers inside the winning group at the top-L boundary, so the lower beam wins.",
         model.Config(3, 0, 1, 0, 0), 2005, build_tie_beams),
    Case("tie_groups", "Two groups with equal metrics, transposes of each other, so the lower group wins.",
         model.Config(4, 2, 1, 1, 1), 2006, build_tie_groups),
    Case("tie_wideband", "Equal wideband powers for the strongest coefficient and equal k1 within the priority order.",
         model.Config(7, 1, 1, 1, 1), 2007, build_tie_wideband),
    Case("phase_boundary_8psk", "Relative phases on the 8PSK decision lines (x = 0, y = 0, 32768 ay = 13573 ax) and next to them.",
         model.Config(0, 3, 1, 1, 0), 2008, build_phase_boundary_8psk),
    Case("phase_boundary_qpsk", "Relative phases on the QPSK decision lines (ay = ax, x = 0, y = 0) and next to them.",
         model.Config(5, 1, 1, 0, 0), 2009, build_phase_boundary_qpsk),
    Case("k1_boundary", "Wideband powers exactly on each k1 threshold in layer 0 and one below it in layer 1.",
         model.Config(2, 2, 1, 1, 1), 2010, build_k1_boundary),
    Case("k2_boundary", "Subband powers at the closest reachable points on both sides of the k2 threshold.",
         model.Config(6, 1, 1, 0, 1), 2011, build_k2_boundary),
    Case("negative_definite", "Negative-definite covariance, so every beam power is negative and compared signed.",
         model.Config(7, 0, 0, 1, 1), 2012, build_negative_definite),
    Case("indefinite_covariance", "Covariance with positive and negative beam powers, where an unsigned compare picks another group.",
         model.Config(1, 1, 1, 0, 0), 2013, build_indefinite_covariance),
    Case("missing_cov", "No covariance set loaded, so the report is invalid with NO_COV.",
         model.Config(4, 1, 1, 1, 1), 2014, build_missing_cov),
    Case("missing_eig", "No eigenvector set loaded, so the report is invalid with NO_EIG.",
         model.Config(0, 2, 0, 0, 0), 2015, build_missing_eig),
    Case("wrong_carrier", "Both sets sent on another carrier than CONFIG.CARRIER, so both are missing.",
         model.Config(1, 0, 1, 1, 0), 2016, build_wrong_carrier),
    Case("beam_numbering", "Chosen beams (u1, u2) = (2, 0) and (0, 1), which a transposed beam numbering reports differently.",
         model.Config(2, 0, 0, 1, 0), 2017, build_beam_numbering),
]


def all_cases():
    return random_cases() + CORNER_CASES


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def case_lines(case):
    rng = random.Random(case.seed)
    sets = case.builder(case.config, rng)
    carrier = case.config.carrier if sets.carrier is None else sets.carrier
    cov_loaded = sets.cov is not None
    eig_loaded = sets.eig is not None
    cov_found = cov_loaded and carrier == case.config.carrier
    eig_found = eig_loaded and carrier == case.config.carrier

    report = model.compute_report(sets.cov, sets.eig, case.config, BENCH_LANES, cov_found, eig_found)

    header = case.config.register()
    header |= int(cov_loaded) << 32
    header |= int(eig_loaded) << 33
    header |= carrier << 36
    header |= BENCH_LANES << 40

    lines = [header]
    lines += model.covariance_beats(sets.cov) if cov_loaded else [0] * model.COV_BEATS
    lines += model.eigenvector_beats(sets.eig) if eig_loaded else [0] * model.EIG_BEATS
    for pair in range(model.REPORT_WORDS // 2):
        lines.append(report.words[2 * pair] | (report.words[2 * pair + 1] << 64))
    assert len(lines) == CASE_LINES
    return lines, report


def banner(marker, name, description):
    rule = marker + " " + "=" * (78 - len(marker))
    return [rule, f"{marker} {name}", f"{marker} {description}", rule]


def case_text(case, lines):
    text = banner("//", f"{case.name}.hex", "Generated by model/gen_cases.py, do not edit")
    text.append(f"// {case.purpose}")
    text += [f"{value:032x}" for value in lines]
    return "\n".join(text) + "\n"


def index_text(cases):
    text = banner("//", "index.txt", "Generated by model/gen_cases.py, do not edit")
    text += [case.name for case in cases]
    return "\n".join(text) + "\n"


README_HEAD = """\
==========================
Report test cases
==========================

Each case is one file, ``<name>.hex``, that the testbench loads with
``$readmemh`` into ``logic [127:0] mem [0:346]``. Lines that begin with
``//`` are comments, here and in ``index.txt``, which lists one case name a
line. Every other line is one 128-bit word of 32 hexadecimal
digits, most significant digit first. The files, ``index.txt`` and this
description are written by ``model/gen_cases.py`` from fixed seeds, and the
expected reports come from the reference model in ``model/csi_model.py``.
A change goes into the generator, which is then run again.

1. Layout
=========

The words of a case file are listed in the following table.

========= ================== =========================================================
Line      Bits               Content
========= ================== =========================================================
0         31:0               CONFIG value to write before START
0         32                 1 if the case sends a covariance set
0         33                 1 if the case sends an eigenvector set
0         38:36              carrier on which the sets are sent
0         47:40              LANES of the expected report (16)
1 - 34                       covariance beats in stream order, zero if not sent
35 - 338                     eigenvector beats in stream order, zero if not sent
339 - 346 63:0               expected report word 2k on line 339 + k
339 - 346 127:64             expected report word 2k + 1 on line 339 + k
========= ================== =========================================================

All other header bits are zero. The report does not depend on LANES, so the
same file holds for LANES = 8, and the field is kept for the testbench to
check against. A beat carries entry n in bits [32n+31:32n] with the imaginary
part in the upper 16 bits, exactly as it is driven on ``est_data``.

2. Running a case
=================

A case assumes that the engine holds no earlier set for its carrier and no
eigenvector slot tagged with it, so the testbench applies a core reset
before each case, or at least before ``missing_cov``, ``missing_eig`` and
``wrong_carrier``. It then sends the covariance set (kind 0) and the
eigenvector set (kind 1) on the header's carrier where their bits are set,
writes CONFIG, writes START, and compares the sixteen words on the east
stream with lines 339 to 346.

3. Cases
========

The cases are listed in the order of ``index.txt``.

"""


def readme_text(cases):
    text = banner("..", "README.rst", "Generated by model/gen_cases.py, do not edit")
    body = README_HEAD
    width = max(len(case.name) for case in cases) + 4
    rule = "=" * width + " " + "=" * max(len(case.purpose) for case in cases)
    body += rule + "\n" + "Case".ljust(width) + " Purpose\n" + rule + "\n"
    for case in cases:
        body += f"``{case.name}``".ljust(width) + " " + case.purpose + "\n"
    body += rule + "\n"
    return "\n".join(text) + "\n\n" + body


def generate(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    cases = all_cases()
    names = [case.name for case in cases]
    if len(set(names)) != len(names):
        raise ValueError("duplicate case names")
    for case in cases:
        lines, _ = case_lines(case)
        (directory / f"{case.name}.hex").write_text(case_text(case, lines))
    (directory / "index.txt").write_text(index_text(cases))
    (directory / "README.rst").write_text(readme_text(cases))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the report test cases.")
    parser.add_argument("directory", nargs="?", default=str(CASE_DIR))
    arguments = parser.parse_args(argv)
    cases = generate(arguments.directory)
    print(f"{len(cases)} cases written to {arguments.directory}")


if __name__ == "__main__":
    main()
