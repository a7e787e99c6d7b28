# ABOMEY-IQP closed-loop studies

from dataclasses import dataclass

import numpy as np

import closed_loop as cl
import vectors

LOOP_ITERATIONS = 40
TRUE_TOLERANCE = 1.0
CLIPPED_TOLERANCE = 2.0
MISALIGNMENTS = (0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.07, 0.1, 0.2)
MISALIGNMENT_SEEDS = (3, 4, 5)
PERMITTED_MISALIGNMENT = 0.02


@dataclass
class Result:
    study: str
    case: str
    tap_count: int
    step: int
    settle_iteration: int
    deviation: float
    passed: bool
    note: str = ""
    judged: bool = True


def random_case(name, rng, tap_count, step, phase=157.5, subclock=3, amplitude=96):
    gains = cl.loop_gains(rng.uniform(0.16, 0.22, 8), phase, subclock)
    images = vectors.random_images(rng, tap_count)
    return cl.LoopCase(name, gains, images.tolist(), step, tap_count,
                       streams=[cl.Stream(cl.RANDOM, amplitude) for _ in range(8)])


def mean_deviation(record, target, lanes=range(8)):
    """Largest distance of the mean active tap over the stable window from the target."""
    window = np.array(record["active"][-cl.STABLE_WINDOW:], dtype=np.float64).mean(axis=0)
    lanes = list(lanes)
    return float(np.abs(window[lanes] - target[lanes]).max())


def converge(case, seed, iterations=LOOP_ITERATIONS, image_sign=1, lanes=range(8), target=None,
             budget=True):
    """Run a case and judge it on settling, stability and distance from the target taps."""
    record = cl.run_loop(case, iterations, seed, image_sign=image_sign)
    _, settle_iteration, stable = cl.settle(record["active"])
    if target is None:
        target = cl.true_taps(case.images, case.tap_count)
    deviation = mean_deviation(record, target, lanes)
    passed = stable and deviation <= TRUE_TOLERANCE
    if budget:
        passed = passed and settle_iteration <= cl.BUDGET_ITERATIONS
    return record, settle_iteration, deviation, passed


def tone_target(case, lane):
    """Taps that a tone on the mirror stream can learn: the image's projection on the tone."""
    tap_count = case.tap_count
    stream = case.streams[7 - lane]
    theta = 2 * np.pi * stream.frequency / 65536
    images = np.asarray(case.images, dtype=np.float64)[lane, :tap_count]
    image = (images[:, 0] + 1j * images[:, 1]) / 128
    direction = np.exp(-1j * theta * np.arange(tap_count))
    learned = -direction * np.sum(np.conj(direction) * image) / tap_count
    target = np.zeros((8, tap_count, 2))
    target[lane, :, 0] = learned.real
    target[lane, :, 1] = learned.imag
    return target


def study_dr1(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        for amplitude in (96, 128):
            rng = np.random.default_rng(2000 + 10 * tap_count + amplitude)
            case = random_case("dr1", rng, tap_count, vectors.BENCH_STEP, amplitude=amplitude)
            if amplitude == 96:
                _, settle_iteration, deviation, passed = converge(case, 1, image_sign=image_sign)
                note = "all streams random at 96"
            else:
                record = cl.run_loop(case, LOOP_ITERATIONS, 1, image_sign=image_sign)
                _, settle_iteration, stable = cl.settle(record["active"])
                deviation = mean_deviation(record, cl.true_taps(case.images, tap_count))
                passed = stable and settle_iteration <= cl.BUDGET_ITERATIONS and deviation <= CLIPPED_TOLERANCE
                note = "full scale, pre-filter saturates"
            results.append(Result("DR-1", f"random {amplitude}", tap_count, case.step, settle_iteration,
                                  deviation, passed, note))
    return results


def study_dr2(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        for subclock in range(8):
            for phase in (0, 90, 180, 270):
                rng = np.random.default_rng(3000 + 100 * tap_count + 10 * subclock + phase // 90)
                case = random_case("dr2", rng, tap_count, vectors.BENCH_STEP, phase, subclock)
                _, settle_iteration, deviation, passed = converge(case, subclock, image_sign=image_sign)
                results.append(Result("DR-2", f"r {subclock}, {phase} deg", tap_count, case.step,
                                      settle_iteration, deviation, passed))
    return results


def study_dr3(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        case = vectors.converge_cases(tap_count)[1]
        target = tone_target(case, 6)
        record, settle_iteration, deviation, passed = converge(case, 7, image_sign=image_sign, target=target)
        flagged = all(low == 0xBD for low in record["low_signal"])
        quiet = np.abs(np.array(record["active"])[:, [0, 2, 3, 4, 5, 7]]).max() == 0
        results.append(Result("DR-3", "tone 1, random 6", tap_count, case.step, settle_iteration, deviation,
                              passed and flagged and quiet, "lane 6 moves, lane 1 within 1 LSB of 0"))

        case.streams[6] = cl.Stream(cl.ZERO)
        record = cl.run_loop(case, 5, 7, image_sign=image_sign)
        held = np.abs(np.array(record["active"])).max() == 0
        flagged = all(low == 0xFF for low in record["low_signal"])
        results.append(Result("DR-3", "tone 1 alone", tap_count, case.step, 0, 0.0, held and flagged,
                              "every band flagged, no lane moves"))
    return results


def study_dr4(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        case = vectors.converge_cases(tap_count)[2]
        target = tone_target(case, 6) + tone_target(case, 1)

        # judge on settling only, because the clipped loopback shifts the taps from the linear projection
        record = cl.run_loop(case, LOOP_ITERATIONS, 9, image_sign=image_sign)
        _, settle_iteration, stable = cl.settle(record["active"])
        deviation = mean_deviation(record, target)
        passed = (stable and settle_iteration <= cl.BUDGET_ITERATIONS and record["band_peak"] >= 128
                  and deviation <= CLIPPED_TOLERANCE)
        results.append(Result("DR-4", "full-scale tone 1, tone 6", tap_count, case.step, settle_iteration,
                              deviation, passed, f"largest band {record['band_peak']}"))
    return results


def study_fraction_bits(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        for step, iterations in ((0, 40), (3, 120), (7, 900)):
            rng = np.random.default_rng(4000 + 10 * tap_count + step)
            case = random_case("fraction", rng, tap_count, step)
            images = np.array(case.images)
            images[:, 0, 0] = -64 * 128
            case.images = images.tolist()

            # judge on the distance from the true image, since a stall is the hazard here
            record = cl.run_loop(case, iterations, step, image_sign=image_sign)
            settled, settle_iteration, stable = cl.settle(record["active"])
            deviation = mean_deviation(record, cl.true_taps(case.images, tap_count))
            excursion = int(np.abs(np.array(record["active"][-cl.STABLE_WINDOW:]) - settled).max())
            note = f"largest excursion {excursion} LSB" + ("" if stable else ", not stable within 1 LSB")
            results.append(Result("Case 2", "tap 0 needs +64", tap_count, step, settle_iteration, deviation,
                                  deviation <= TRUE_TOLERANCE, note))
    return results


def study_low_signal(image_sign):
    results = []
    for tap_count in vectors.TAP_COUNTS:
        rng = np.random.default_rng(5000 + tap_count)
        start = rng.integers(-40, 41, size=(8, tap_count, 2)).tolist()

        case = random_case("dark", rng, tap_count, 0)
        case.gains = [(0, 0)] * 8
        case.dark_noise = True
        case.start_active = start
        record = cl.run_loop(case, 10, 1, image_sign=image_sign)
        held = all(np.array_equal(active, start) for active in record["active"])
        flagged = all(low == 0xFF for low in record["low_signal"])
        results.append(Result("Case 1", "dark loopback", tap_count, 0, 0, 0.0, held and flagged,
                              "every band flagged, taps held"))

        case = random_case("zero", rng, tap_count, vectors.BENCH_STEP)
        case.streams[3] = cl.Stream(cl.ZERO)
        case.start_active = start
        lanes = [0, 1, 2, 5, 6, 7]
        record, settle_iteration, deviation, passed = converge(case, 2, image_sign=image_sign, lanes=lanes)
        held = all(np.array_equal(active[[3, 4]], np.array(start)[[3, 4]]) for active in record["active"])
        flagged = all(low == 0x18 for low in record["low_signal"])
        results.append(Result("Case 1", "stream 3 zero", tap_count, case.step, settle_iteration, deviation,
                              passed and held and flagged, "lanes 3 and 4 held"))
    return results


def study_misalignment(image_sign, shifts=MISALIGNMENTS):
    results = []
    for shift in shifts:
        for sign in ((1,) if shift == 0 else (1, -1)):
            for tap_count in vectors.TAP_COUNTS:
                rows = []
                for seed in MISALIGNMENT_SEEDS:
                    rng = np.random.default_rng(6000 + 10 * seed + tap_count)
                    case = random_case("misalign", rng, tap_count, vectors.BENCH_STEP)
                    case.misalign = sign * shift
                    rows.append(converge(case, seed, image_sign=image_sign)[1:])
                settle_iteration = max(row[0] for row in rows)
                deviation = max(row[1] for row in rows)
                passed = all(row[2] for row in rows)
                results.append(Result("Case 5", f"{sign * shift:+.2f} sample", tap_count, vectors.BENCH_STEP,
                                      settle_iteration, deviation, passed,
                                      f"worst of {len(rows)} front ends", shift <= PERMITTED_MISALIGNMENT))
    return results


def permitted_misalignment(results):
    """Largest misalignment at which every sign and TAPS value still passes."""
    permitted = 0.0
    for shift in MISALIGNMENTS:
        rows = [r for r in results if r.study == "Case 5" and abs(float(r.case.split()[0])) == shift]
        if not all(r.passed for r in rows):
            break
        permitted = shift
    return permitted


def study_bench_replay(image_sign, seeds=range(8)):
    """Fresh realizations of each testbench case, judged against the taps in its vector file."""
    results = []
    for tap_count in vectors.TAP_COUNTS:
        for index, case in enumerate(vectors.converge_cases(tap_count)):
            reference = cl.run_loop(case, vectors.MODEL_ITERATIONS, 500 + 10 * tap_count + index)
            settled = cl.long_run_taps(reference["shadow"], vectors.BENCH_ITERATIONS)
            worst = 0
            for seed in seeds:
                record = cl.run_loop(case, vectors.BENCH_ITERATIONS, 100 + seed, image_sign=image_sign)
                worst = max(worst, cl.settle_against(record["active"], settled))
            passed = worst <= min(cl.BUDGET_ITERATIONS, vectors.BENCH_ITERATIONS - cl.STABLE_WINDOW)
            results.append(Result("Bench", f"converge_{case.name}", tap_count, case.step, worst, 0.0, passed,
                                  f"worst of {len(seeds)} runs, {worst * cl.CLOCKS_PER_ITERATION} clocks"))
    return results


STUDIES = [("DR-1 random streams", study_dr1, {}), ("DR-2 loop delay and phase", study_dr2, {}),
           ("DR-3 tone and image", study_dr3, {}), ("DR-4 full-scale tone", study_dr4, {}),
           ("Case 2 shadow fraction bits", study_fraction_bits, {}), ("Case 1 low signal", study_low_signal, {}),
           ("Testbench converge cases", study_bench_replay, {})]
STUDIES += [(f"Case 5 misalignment {shift:.2f}", study_misalignment, {"shifts": (shift,)})
            for shift in MISALIGNMENTS]
