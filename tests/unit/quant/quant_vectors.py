#!/usr/bin/env python3
# ============================================================================
# quant_vectors.py
# Stimulus and expected results for the quantizer testbench
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from math import isqrt
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import csi_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# File layout
# ----------------------------------------------------------------------------

# Line 0 holds the case count. Each case then takes CASE_LINES lines of
# 1024-bit words:
#   0       control: carrier [2:0], L [6:4], rank2 [8], psk8 [9], sbamp [10],
#           report_valid [12], no_cov [13], no_eig [14], q1 [17:16],
#           q2 [19:18], sel_beams [35:20]
#   1..38   coefficient store words 0..37
#   39      wb_power
#   40      expected i13 [5:0] and k1 [53:6]
#   41..78  expected subband fields of words 0..37
#   79      expected frame
CASE_LINES = 80
WORDS = 2 * model.SUBBANDS
COEF_MAX = model.COEF_MAX
COEF_MIN = model.COEF_MIN

# ----------------------------------------------------------------------------
# Coefficient construction
# ----------------------------------------------------------------------------


def clamp(value):
    return max(COEF_MIN, min(COEF_MAX, value))


def two_squares(target):
    """(a, b) with a^2 + b^2 == target and both within 16 bits, or None."""
    a = min(isqrt(target), COEF_MAX)
    while a >= 0 and a * a * 2 >= target:
        rest = target - a * a
        b = isqrt(rest)
        if b * b == rest and b <= COEF_MAX:
            return a, b
        a -= 1
    return None


def four_squares(target):
    """Two coefficients whose squared magnitudes add up to target."""
    # A multiple of 8 has only even parts, so split target / 4 and double
    if target > 0 and target % 4 == 0:
        return [(2 * a, 2 * b) for a, b in four_squares(target // 4)]
    for offset in range(target // 2 + 1):
        first = target // 2 + offset
        pair = two_squares(first)
        if pair is None:
            continue
        other = two_squares(target - first)
        if other is not None:
            return [pair, other]
    raise ValueError(f"no four-square split of {target}")


def nearest_two_squares(target, upward):
    """Sum of two squares nearest to target, at or above it or below it."""
    value = target
    while True:
        if 0 <= value <= 2 * COEF_MAX * COEF_MAX:
            pair = two_squares(value)
            if pair is not None:
                return pair
        value += 1 if upward else -1


def random_entry(rng, scale):
    return (clamp(int(rng.gauss(0, scale))), clamp(int(rng.gauss(0, scale))))


def saturated_entry(rng):
    return (rng.choice((COEF_MIN, COEF_MAX, COEF_MIN + 1)), rng.choice((COEF_MIN, COEF_MAX, 0)))


def zero_store(beams):
    return [[[(0, 0)] * (2 * beams) for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]


def random_store(rng, beams, saturate=False):
    store = []
    for _ in range(model.LAYERS):
        scales = [rng.choice((1, 30, 300, 3000, 12000, 30000)) * 2.0 ** -rng.randint(0, 7) for _ in range(2 * beams)]
        layer = []
        for _ in range(model.SUBBANDS):
            row = []
            for i in range(2 * beams):
                if saturate and rng.random() < 0.3:
                    row.append(saturated_entry(rng))
                else:
                    row.append(random_entry(rng, scales[i]))
            layer.append(row)
        store.append(layer)
    return store


# ----------------------------------------------------------------------------
# Boundary stores
# ----------------------------------------------------------------------------


def amplitude_boundary_store(rng, beams):
    """Wideband powers exactly on and one below the k1 decision levels."""
    store = zero_store(beams)
    for layer in range(model.LAYERS):
        scale = rng.choice((1, 2, 4, 64, 256))
        strongest_power = 32768 * scale * 64
        strongest = rng.randrange(2 * beams)
        targets = {}
        for i in range(2 * beams):
            if i == strongest:
                targets[i] = strongest_power
            else:
                n = rng.randrange(7)
                level = model.AMPLITUDE_THRESHOLD * scale * 64 // (1 << n)
                targets[i] = level - rng.choice((0, 1))
        if 2 * beams > 2 and rng.random() < 0.5:
            # A tie with the strongest at a higher index
            others = [i for i in range(2 * beams) if i > strongest]
            if others:
                targets[rng.choice(others)] = strongest_power
        for i, target in targets.items():
            subbands = rng.sample(range(model.SUBBANDS), 2)
            parts = four_squares(target)
            assert all(abs(value) <= COEF_MAX for entry in parts for value in entry)
            for subband, entry in zip(subbands, parts):
                sign_re = rng.choice((1, -1))
                sign_im = rng.choice((1, -1))
                store[layer][subband][i] = (sign_re * entry[0], sign_im * entry[1])
    return store


def border_entries(rng):
    """Coefficients on the 8PSK and QPSK borders against a real or imaginary c*."""
    a = rng.choice((1, 5, 1000, -1000, COEF_MAX, COEF_MIN))
    s = rng.choice((1, -1))
    return [
        (COEF_MIN, s * 13573),
        (s * 13573, COEF_MIN),
        (a, clamp(s * a)),
        (a, 0),
        (0, a),
        (0, 0),
        (COEF_MIN, COEF_MIN),
        (COEF_MIN, COEF_MAX),
    ]


def strongest_entries(rng):
    v = rng.choice((COEF_MIN, 1, -1, 3, -7, 12345, -20000, COEF_MAX))
    return [(v, 0), (0, v), (v, v), (v, clamp(-v)), (COEF_MIN, COEF_MIN), (COEF_MAX, COEF_MIN)]


def phase_boundary_store(rng, beams):
    """Border phases in chosen subbands under a dominant strongest index."""
    store = [[[random_entry(rng, 300) for _ in range(2 * beams)] for _ in range(model.SUBBANDS)] for _ in range(model.LAYERS)]
    for layer in range(model.LAYERS):
        strongest = rng.randrange(2 * beams)
        dominant = set(rng.sample(range(model.SUBBANDS), 9))
        for subband in range(model.SUBBANDS):
            if subband in dominant:
                store[layer][subband][strongest] = (COEF_MIN, COEF_MIN)
                continue
            store[layer][subband][strongest] = rng.choice(strongest_entries(rng))
            for i in range(2 * beams):
                if i != strongest and rng.random() < 0.4:
                    store[layer][subband][i] = rng.choice(border_entries(rng))
    return store


def subband_amplitude_store(rng, beams):
    """|c|^2 next to the k2 decision level of its own k1."""
    store = random_store(rng, beams)
    for layer in range(model.LAYERS):
        powers = model.wideband_powers(store)[layer]
        strongest = model.strongest_index(powers)
        k1 = model.wideband_amplitudes(powers)
        for subband in range(model.SUBBANDS):
            reference = store[layer][subband][strongest]
            reference_power = model.magnitude_squared(reference)
            for i in range(2 * beams):
                if i == strongest or k1[i] == 0 or rng.random() < 0.3:
                    continue
                shift = 15 + 7 - k1[i]
                level = model.AMPLITUDE_THRESHOLD * reference_power
                target = (level + (1 << shift) - 1) >> shift
                upward = rng.random() < 0.5
                if not upward:
                    target -= 1
                if target < 0 or target > 2 * COEF_MAX * COEF_MAX:
                    continue
                a, b = nearest_two_squares(target, upward)
                store[layer][subband][i] = (rng.choice((1, -1)) * a, rng.choice((1, -1)) * b)
    return store


def tie_store(rng, beams):
    """Equal wideband powers from rotated and conjugated copies."""
    store = random_store(rng, beams)
    for layer in range(model.LAYERS):
        source = rng.randrange(2 * beams)
        for i in range(2 * beams):
            if i == source or rng.random() < 0.3:
                continue
            kind = rng.randrange(3)
            for subband in range(model.SUBBANDS):
                re, im = store[layer][subband][source]
                if kind == 0:
                    store[layer][subband][i] = (re, -im if im != COEF_MIN else im)
                elif kind == 1:
                    store[layer][subband][i] = (im, re)
                else:
                    store[layer][subband][i] = (re, im)
    return store


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------


def expected_case(store, beams, rank2, psk8, sbamp, carrier, valid, no_cov, no_eig, group, chosen):
    powers = model.wideband_powers(store)
    strongest = [model.strongest_index(powers[r]) for r in range(model.LAYERS)]
    k1 = [model.wideband_amplitudes(powers[r]) for r in range(model.LAYERS)]
    order = [model.priority_order(k1[r], strongest[r]) for r in range(model.LAYERS)]
    rank = 2 if rank2 else 1

    i13 = strongest[0] | ((strongest[1] << 3) if rank2 else 0)
    k1_bits = 0
    for r in range(rank):
        k1_bits |= model.k1_field(k1[r]) << (24 * r)

    fields = []
    for word in range(WORDS):
        subband, layer = divmod(word, 2)
        if layer < rank:
            fields.append(model.subband_field(store[layer][subband], order[layer], k1[layer], beams, psk8, sbamp))
        else:
            fields.append(0)

    q1, q2 = group
    frame = 0
    frame = model.put_field(frame, "VALID", int(valid))
    frame = model.put_field(frame, "NO_COV", int(no_cov))
    frame = model.put_field(frame, "NO_EIG", int(no_eig))
    frame = model.put_field(frame, "CARRIER", carrier)
    frame = model.put_field(frame, "L", beams)
    frame = model.put_field(frame, "RANK2", rank2)
    frame = model.put_field(frame, "PSK8", psk8)
    frame = model.put_field(frame, "SBAMP", sbamp)
    if valid:
        frame = model.put_field(frame, "Q1", q1)
        frame = model.put_field(frame, "Q2", q2)
        frame = model.put_field(frame, "I12", model.combinatorial_index(chosen))
        for r in range(rank):
            frame = model.put_field(frame, f"I13_{r}", strongest[r])
            frame = model.put_field(frame, f"K1_{r}", model.k1_field(k1[r]))
            for subband in range(model.SUBBANDS):
                frame |= fields[2 * subband + r] << model.subband_field_offset(subband, r)
    return powers, i13, k1_bits, fields, frame


def store_words(store, beams, rng, garbage):
    words = []
    for word in range(WORDS):
        subband, layer = divmod(word, 2)
        value = 0
        for i in range(8):
            if i < 2 * beams:
                re, im = store[layer][subband][i]
            elif garbage:
                re, im = random_entry(rng, 20000)
            else:
                re, im = 0, 0
            assert COEF_MIN <= re <= COEF_MAX and COEF_MIN <= im <= COEF_MAX
            value |= (model.to_unsigned(re, 16) | (model.to_unsigned(im, 16) << 16)) << (32 * i)
        words.append(value)
    return words


def power_word(powers, beams, rng, garbage):
    value = 0
    for r in range(model.LAYERS):
        for i in range(8):
            if i < 2 * beams:
                power = powers[r][i]
            elif garbage:
                power = rng.getrandbits(37)
            else:
                power = 0
            value |= power << (37 * (8 * r + i))
    return value


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def count_borders(store, beams, rank2, tally):
    """Decisions of one case that sit exactly on a border."""
    powers = model.wideband_powers(store)
    for layer in range(2 if rank2 else 1):
        strongest = model.strongest_index(powers[layer])
        strongest_power = powers[layer][strongest]
        k1 = model.wideband_amplitudes(powers[layer])
        for i, power in enumerate(powers[layer]):
            if i == strongest:
                continue
            if power == powers[layer][strongest]:
                tally["wideband tie with the strongest"] += 1
            for n in range(7):
                if model.AMPLITUDE_SCALE * (1 << n) * power == model.AMPLITUDE_THRESHOLD * strongest_power:
                    tally["k1 on 23170"] += 1
        for subband in range(model.SUBBANDS):
            row = store[layer][subband]
            reference = row[strongest]
            for i in range(2 * beams):
                if i == strongest or k1[i] == 0:
                    continue
                x, y = model.relative_phase_products(row[i], reference)
                ax, ay = abs(x), abs(y)
                if model.PHASE_SCALE * ay == model.PHASE_THRESHOLD * ax and ax:
                    tally["8PSK on 13573 near the x axis"] += 1
                if model.PHASE_SCALE * ax == model.PHASE_THRESHOLD * ay and ay:
                    tally["8PSK on 13573 near the y axis"] += 1
                if ax == ay and ax:
                    tally["QPSK on |x| = |y|"] += 1
                if (x == 0) != (y == 0):
                    tally["on an axis"] += 1
                if max(ax, ay) == 1 << 31:
                    tally["product of 2^31"] += 1
                left = model.AMPLITUDE_SCALE * model.magnitude_squared(row[i]) * (1 << (7 - k1[i]))
                right = model.AMPLITUDE_THRESHOLD * model.magnitude_squared(reference)
                if right and abs(left - right) < (1 << (15 + 7 - k1[i])):
                    tally["k2 within one step of 23170"] += 1


def make_case(rng, kind, beams, rank2, psk8, sbamp, valid=True, garbage=False, tally=None):
    builders = {
        "zero": lambda: zero_store(beams),
        "random": lambda: random_store(rng, beams),
        "saturated": lambda: random_store(rng, beams, saturate=True),
        "amplitude": lambda: amplitude_boundary_store(rng, beams),
        "phase": lambda: phase_boundary_store(rng, beams),
        "subband": lambda: subband_amplitude_store(rng, beams),
        "tie": lambda: tie_store(rng, beams),
    }
    store = builders[kind]()
    if tally is not None:
        count_borders(store, beams, rank2, tally)
    carrier = rng.randrange(8)
    group = (rng.randrange(4), rng.randrange(4))
    chosen = sorted(rng.sample(range(16), beams))
    no_cov = False
    no_eig = False
    if not valid:
        no_cov = rng.random() < 0.6
        no_eig = not no_cov or rng.random() < 0.5
    powers, i13, k1_bits, fields, frame = expected_case(
        store, beams, rank2, psk8, sbamp, carrier, valid, no_cov, no_eig, group, chosen
    )
    sel_beams = 0
    for b, n in enumerate(chosen):
        sel_beams |= n << (4 * b)
    control = (
        carrier
        | (beams << 4)
        | (rank2 << 8)
        | (psk8 << 9)
        | (sbamp << 10)
        | (int(valid) << 12)
        | (int(no_cov) << 13)
        | (int(no_eig) << 14)
        | (group[0] << 16)
        | (group[1] << 18)
        | (sel_beams << 20)
    )
    lines = [control]
    lines += store_words(store, beams, rng, garbage)
    lines.append(power_word(powers, beams, rng, garbage))
    lines.append(i13 | (k1_bits << 6))
    lines += fields
    lines.append(frame)
    assert len(lines) == CASE_LINES
    return lines


def case_plan(rng, count):
    plan = []
    # Every configuration on zero, boundary and tie stores
    for beams in (2, 3, 4):
        for rank2 in (0, 1):
            for psk8 in (0, 1):
                for sbamp in (0, 1):
                    for kind in ("zero", "amplitude", "phase", "subband", "tie", "saturated"):
                        plan.append((kind, beams, rank2, psk8, sbamp, True, False))
    # Invalid reports and out-of-range slots
    for beams in (2, 3, 4):
        plan.append(("random", beams, 1, 1, 1, False, False))
        plan.append(("random", beams, rng.randrange(2), 1, rng.randrange(2), True, True))
    # Random stores
    for _ in range(count):
        plan.append(
            (
                rng.choice(("random", "random", "saturated", "phase", "subband", "amplitude", "tie")),
                rng.choice((2, 3, 4)),
                rng.randrange(2),
                rng.randrange(2),
                rng.randrange(2),
                rng.random() < 0.9,
                rng.random() < 0.2,
            )
        )
    return plan


def main():
    parser = argparse.ArgumentParser(description="Writes the quantizer testbench vectors.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40, help="random cases after the fixed ones")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected field bit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    plan = case_plan(rng, args.random)
    tally = Counter()
    lines = [len(plan)]
    for kind, beams, rank2, psk8, sbamp, valid, garbage in plan:
        lines += make_case(rng, kind, beams, rank2, psk8, sbamp, valid, garbage, tally)
    if args.corrupt:
        lines[1 + CASE_LINES * (len(plan) // 2) + 41 + 7] ^= 1 << 5

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"// generated by tests/unit/quant/quant_vectors.py --seed {args.seed}\n")
        for value in lines:
            handle.write(f"{value:0256x}\n")
    print(f"{len(plan)} cases written to {args.out}")
    for name in sorted(tally):
        print(f"  {tally[name]:6d}  {name}")


if __name__ == "__main__":
    main()
