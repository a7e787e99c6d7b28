#!/usr/bin/env python3
# ABOMEY-IQP model checks, studies and vectors

import argparse
import filecmp
import multiprocessing
import os
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import closed_loop as cl
import iqp_model as iqp
import studies
import vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHANNELIZER_BOUND = 2.0
WORKERS = 4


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


def run_study(job):
    title, function, options, image_sign = job
    return title, function(image_sign, **options)


def print_results(title, results):
    worst_settle = max(r.settle_iteration for r in results)
    judged = "" if all(r.judged for r in results) else " (beyond the permitted error, not judged)"
    distance = ""
    if results[0].study != "Bench":
        distance = f", at most {max(r.deviation for r in results):.2f} LSB from target"
    print(f"{title}: {sum(r.passed for r in results)} of {len(results)} passed{judged}, settled after at "
          f"most {worst_settle} iterations{distance}")
    for r in results:
        if not r.passed or len(results) <= 12:
            distance = "" if r.study == "Bench" else f", {r.deviation:4.2f} LSB from target"
            print(f"  {r.case:28s} TAPS {r.tap_count} STEP {r.step} settled after {r.settle_iteration:3d}"
                  f"{distance}  {'pass' if r.passed else 'FAIL'}  {r.note}")


def run_studies(image_sign):
    jobs = [(title, function, options, image_sign) for title, function, options in studies.STUDIES]
    collected = []
    with multiprocessing.Pool(WORKERS) as pool:
        for title, results in pool.imap(run_study, jobs):
            print_results(title, results)
            collected += results
    permitted = studies.permitted_misalignment(collected)
    print(f"largest block misalignment that settles: {permitted:.2f} composite sample, "
          f"permitted {studies.PERMITTED_MISALIGNMENT:.2f}")
    return all(r.passed for r in collected if r.judged)


def main():
    parser = argparse.ArgumentParser(description="Run the model's checks and studies and write the vectors.")
    parser.add_argument("--check", action="store_true",
                        help="compare regenerated vectors with tests/cases instead of writing them")
    parser.add_argument("--no-studies", action="store_true", help="skip the closed-loop studies")
    parser.add_argument("--fault", choices=["image-sign"],
                        help="run the studies with the front-end image inverted, which must fail")
    arguments = parser.parse_args()

    results = [check_channelizer()]
    if arguments.check:
        results.append(compare_vectors())
    elif not arguments.fault:
        vectors.write_all(CASES)

    if not arguments.no_studies:
        print(f"closed-loop studies, {cl.CLOCKS_PER_ITERATION} clocks per iteration, budget "
              f"{cl.BUDGET_ITERATIONS} iterations")
        results.append(run_studies(-1 if arguments.fault else 1))

    failed = results.count(False)
    print(f"model: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
