#!/usr/bin/env python3
# ABOMEY-IQP model checks and vectors

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqp_model as iqp
import vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHANNELIZER_BOUND = 2.0


def check_channelizer():
    rng = np.random.default_rng(2)
    blocks = np.concatenate([vectors.channelizer_blocks(rng), rng.integers(-128, 128, size=(100000, 8, 2))])
    exact = iqp.channelizer_float(blocks)
    bands = iqp.channelizer(blocks)
    error = max(np.abs(bands[:, :, 0] - exact.real).max(), np.abs(bands[:, :, 1] - exact.imag).max())
    passed = error <= CHANNELIZER_BOUND
    print(f"channelizer against the float DFT: largest error {error:.3f} LSB, bound {CHANNELIZER_BOUND} "
          f"-> {'pass' if passed else 'FAIL'}")
    return passed


def compare_vectors():
    with tempfile.TemporaryDirectory() as scratch:
        vectors.write_all(scratch)
        names = sorted(os.listdir(scratch))
        match, mismatch, errors = filecmp.cmpfiles(scratch, CASES, names, shallow=False)
    stale = mismatch + errors
    for name in stale:
        print(f"  {name} differs from the committed file")
    print(f"vectors: {len(match)} of {len(names)} committed files match the model")
    return not stale


def main():
    parser = argparse.ArgumentParser(description="Run the model's checks and write the testbench vectors.")
    parser.add_argument("--check", action="store_true",
                        help="compare regenerated vectors with tests/cases instead of writing them")
    arguments = parser.parse_args()

    results = [check_channelizer()]
    if arguments.check:
        results.append(compare_vectors())
    else:
        vectors.write_all(CASES)

    failed = results.count(False)
    print(f"model: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
