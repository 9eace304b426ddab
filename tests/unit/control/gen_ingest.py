#!/usr/bin/env python3
# ============================================================================
# gen_ingest.py
# Stimulus and bank images for the ingest testbench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import csi_model as model  # noqa: E402

COV_SETS = 6
EIG_SETS = 4


def random_entry(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def covariance_words(cov):
    """Bank words of one buffer: entries 2w and 2w + 1, low entry in bits 31:0."""
    return [model.pack_entry(cov[2 * w]) | (model.pack_entry(cov[2 * w + 1]) << 32)
            for w in range(model.COV_ENTRIES // 2)]


def eigenvector_words(eig):
    """Bank words of one slot, layer 0 then layer 1, each at word 8 s + k."""
    words = []
    for layer in range(model.LAYERS):
        for subband in range(model.SUBBANDS):
            for group in range(model.PORTS // 4):
                word = 0
                for n in range(4):
                    word |= model.pack_entry(eig[subband][layer][4 * group + n]) << (32 * n)
                words.append(word)
    return words


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    cov_beats = []
    cov_words = []
    for _ in range(COV_SETS):
        cov = [random_entry(rng) for _ in range(model.COV_ENTRIES)]
        cov_beats += model.covariance_beats(cov)
        cov_words += covariance_words(cov)

    eig_beats = []
    eig_words = []
    for _ in range(EIG_SETS):
        eig = [[[random_entry(rng) for _ in range(model.PORTS)] for _ in range(model.LAYERS)]
               for _ in range(model.SUBBANDS)]
        eig_beats += model.eigenvector_beats(eig)
        eig_words += eigenvector_words(eig)

    write_hex(args.out / "cov_beats.hex", cov_beats, 32)
    write_hex(args.out / "cov_words.hex", cov_words, 16)
    write_hex(args.out / "eig_beats.hex", eig_beats, 32)
    write_hex(args.out / "eig_words.hex", eig_words, 32)


if __name__ == "__main__":
    main()
