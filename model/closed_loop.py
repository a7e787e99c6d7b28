# ABOMEY-IQP closed-loop adaptation

from dataclasses import dataclass, field

import numpy as np

import iqp_model as iqp

CLOCKS_PER_ITERATION = 1650
CLOCK_BUDGET = 40000
BUDGET_ITERATIONS = CLOCK_BUDGET // CLOCKS_PER_ITERATION
STABLE_WINDOW = 10
LEAD_BLOCKS = 8
TRAIL_BLOCKS = 8

ZERO, RANDOM, TONE = 0, 1, 2


@dataclass
class Stream:
    kind: int = RANDOM
    amplitude: int = 128
    frequency: int = 0

    def generate(self, rng, start, count):
        if self.kind == ZERO:
            return np.zeros((count, 2), dtype=np.int64)
        if self.kind == RANDOM:
            return rng.integers(-self.amplitude, self.amplitude, size=(count, 2), dtype=np.int64)
        phase = 2 * np.pi * self.frequency * np.arange(start, start + count) / 65536
        tone = np.stack([np.rint(self.amplitude * np.cos(phase)),
                         np.rint(self.amplitude * np.sin(phase))], axis=1)
        return np.clip(tone, -128, 127).astype(np.int64)


@dataclass
class LoopCase:
    name: str
    gains: list
    images: list
    step: int
    tap_count: int
    streams: list = field(default_factory=lambda: [Stream() for _ in range(8)])
    start_active: list = None
    misalign: float = 0.0
    dark_noise: bool = False


def loop_gains(magnitudes, phase_degrees, subclock):
    """Q14 gains of a loop with a common phase and a sub-clock delay of subclock/8 clock."""
    gains = []
    for k in range(8):
        angle = np.deg2rad(phase_degrees) - 2 * np.pi * (k - 3.5) * subclock / 8
        value = magnitudes[k] * np.exp(1j * angle) * 16384
        gains.append((int(np.rint(value.real)), int(np.rint(value.imag))))
    return gains


def true_taps(images, tap_count):
    """Tap values in tap LSB that cancel the front-end image exactly."""
    images = np.asarray(images, dtype=np.float64)
    return -images[:, :tap_count, :] / 128


def generate_streams(streams, rng, start, count):
    samples = np.zeros((count, 8, 2), dtype=np.int64)
    for k, stream in enumerate(streams):
        samples[:, k, :] = stream.generate(rng, start, count)
    return samples


def misaligned_loopback(outputs, gains, images, shift):
    """Loopback whose composite stream is delayed by a fraction of a composite sample.

    The delay is applied to the unshifted composite with a windowed-sinc interpolator, so
    every band sees both a phase and leakage across the block boundary.
    """
    cr, ci = iqp.loopback_composite(outputs, gains, images)
    composite = (cr.astype(np.float64) + 1j * ci.astype(np.float64)).reshape(-1) / 2.0 ** 46
    index = np.arange(composite.size)

    # remove the 3.5-spacing shift, delay, then restore it
    rotation = np.exp(2j * np.pi * 3.5 * index / 8)
    physical = composite / rotation
    half_length = 32
    lags = np.arange(-half_length, half_length + 1)
    kernel = np.sinc(lags - shift) * np.kaiser(lags.size, 8.0)
    kernel /= kernel.sum()
    delayed = np.convolve(physical, kernel, mode="same")
    received = (delayed * rotation).reshape(cr.shape)

    blocks = np.zeros(cr.shape + (2,), dtype=np.int64)
    blocks[:, :, 0] = np.clip(np.rint(received.real), -128, 127)
    blocks[:, :, 1] = np.clip(np.rint(received.imag), -128, 127)
    return blocks


def run_loop(case, iterations, seed, image_sign=1):
    """Closed loop with fresh data every iteration. Returns the per-iteration record."""
    rng = np.random.default_rng(seed)
    tap_count = case.tap_count
    if case.start_active is None:
        active = [[[0, 0] for _ in range(tap_count)] for _ in range(8)]
    else:
        active = [[list(tap) for tap in lane[:tap_count]] for lane in case.start_active]
    shadow = iqp.run_start(active)
    images = image_sign * np.asarray(case.images, dtype=np.int64)

    record = {"active": [np.array(active)], "shadow": [np.array(shadow)], "low_signal": [],
              "band_peak": 0}
    sample = 0
    count = LEAD_BLOCKS + iqp.BLOCKS + TRAIL_BLOCKS
    for _ in range(iterations):
        x = generate_streams(case.streams, rng, sample, count)
        sample += count
        y = iqp.prefilter(x, active)

        if case.misalign:
            lb = misaligned_loopback(y, case.gains, images, case.misalign)
        else:
            lb = iqp.loopback(y, case.gains, images)
        if case.dark_noise:
            lb = np.clip(lb + rng.integers(-1, 2, size=lb.shape), -128, 127)

        window = slice(LEAD_BLOCKS, LEAD_BLOCKS + iqp.BLOCKS)
        shadow, active, low_signal, sums = iqp.iteration(x[window], lb[window], shadow,
                                                         case.step, tap_count)
        bands = iqp.channelizer(lb[window])
        record["band_peak"] = max(record["band_peak"], int(np.abs(bands).max()))
        record["active"].append(np.array(active))
        record["shadow"].append(np.array(shadow))
        record["low_signal"].append(low_signal)
    return record


def settle(active_history):
    """Settled taps, the iteration after which every tap stays within 1 LSB, and stability.

    Entry i of the history holds the active taps after i iterations (entry 0 is the start).
    The settled value of a component is the value it held most often over the last
    STABLE_WINDOW iterations (the later one on a tie).
    """
    history = np.array(active_history)
    window = history[-STABLE_WINDOW:]
    settled = np.zeros(history.shape[1:], dtype=np.int64)
    for position in np.ndindex(settled.shape):
        values = list(window[(slice(None),) + position])
        counts = {v: (values.count(v), max(i for i, u in enumerate(values) if u == v)) for v in values}
        settled[position] = max(counts, key=lambda v: counts[v])
    outside = np.any(np.abs(history - settled) > 1, axis=tuple(range(1, history.ndim)))
    late = np.nonzero(outside)[0]
    settle_iteration = int(late[-1]) + 1 if late.size else 0
    stable = settle_iteration <= len(history) - STABLE_WINDOW
    return settled, settle_iteration, stable


def settle_against(active_history, settled):
    """Iterations after which every tap stays within 1 LSB of a given settled value."""
    history = np.array(active_history)
    outside = np.any(np.abs(history - settled) > 1, axis=tuple(range(1, history.ndim)))
    late = np.nonzero(outside)[0]
    return int(late[-1]) + 1 if late.size else 0


def long_run_taps(shadow_history, start):
    """Active taps nearest the mean shadow taps from iteration start on."""
    mean = np.array(shadow_history[start:], dtype=np.float64).mean(axis=0) / 128
    return np.clip(np.rint(mean), -128, 127).astype(np.int64)
