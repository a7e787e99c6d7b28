# ABOMEY-IQP bit-exact model

import numpy as np

BLOCKS = 768
FIRST_SUM_BLOCK = 2
TWIDDLE = 91
SHADOW_MIN = -16384
SHADOW_MAX = 16383
LOOP_TABLE = [(16384, 0), (11585, 11585), (0, 16384), (-11585, 11585),
              (-16384, 0), (-11585, -11585), (0, -16384), (11585, -11585)]


def rne_shift(value, shift):
    """value / 2**shift rounded half to even, for Python ints or int64 arrays."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    bump = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    if isinstance(bump, np.ndarray):
        return quotient + bump.astype(np.int64)
    return quotient + int(bump)


def saturate(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


# Pre-filter

def prefilter(samples, taps, valid=None, history=None):
    """Pre-filter output of every valid sample.

    samples: int array (N, 8, 2) of (I, Q) per stream. taps: (8, TAPS, 2) of (wr, wi),
    or (N, 8, TAPS, 2) for a tap set per sample. history: the last TAPS-1 valid samples
    before the first one, oldest first (zeros when omitted). Returns (N, 8, 2) with
    zeros on invalid rows.
    """
    samples = np.asarray(samples, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    count = samples.shape[0]
    tap_count = taps.shape[-2]
    if valid is None:
        valid = np.ones(count, dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    if history is None:
        history = np.zeros((tap_count - 1, 8, 2), dtype=np.int64)
    history = np.asarray(history, dtype=np.int64)[len(history) - (tap_count - 1):]
    if taps.ndim == 4:
        taps = taps[valid]

    # advance the delay line on valid samples only
    line = np.concatenate([history, samples[valid]])
    current = line[tap_count - 1:]
    mirror = line[:, ::-1, :]

    acc_re = 512 * current[:, :, 0]
    acc_im = 512 * current[:, :, 1]
    for t in range(tap_count):
        delayed = mirror[tap_count - 1 - t: len(mirror) - t]
        wr = taps[..., t, 0]
        wi = taps[..., t, 1]
        acc_re = acc_re + wr * delayed[:, :, 0] + wi * delayed[:, :, 1]
        acc_im = acc_im + wi * delayed[:, :, 0] - wr * delayed[:, :, 1]

    out = np.zeros_like(samples)
    out[valid, :, 0] = saturate(rne_shift(acc_re, 7), -512, 511)
    out[valid, :, 1] = saturate(rne_shift(acc_im, 7), -512, 511)
    return out


# Channelizer

def _check_width(values, bits=9):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    assert values.min() >= low and values.max() <= high, "channelizer value exceeds 9 bits"


def channelizer(blocks):
    """Bands X_k of loopback blocks (N, 8, 2) -> (N, 8, 2), 9-bit signed."""
    blocks = np.asarray(blocks, dtype=np.int64)
    sr = [blocks[:, j, 0] for j in range(8)]
    si = [blocks[:, j, 1] for j in range(8)]

    # stage 1
    ur = [None] * 8
    ui = [None] * 8
    for j in range(4):
        ur[j] = rne_shift(sr[j] + sr[j + 4], 1)
        ui[j] = rne_shift(si[j] + si[j + 4], 1)
        dr = sr[j] - sr[j + 4]
        di = si[j] - si[j + 4]
        if j == 0:
            ur[4], ui[4] = rne_shift(dr, 1), rne_shift(di, 1)
        elif j == 1:
            ur[5] = rne_shift(TWIDDLE * (dr + di), 8)
            ui[5] = rne_shift(TWIDDLE * (di - dr), 8)
        elif j == 2:
            ur[6], ui[6] = rne_shift(di, 1), rne_shift(-dr, 1)
        else:
            ur[7] = rne_shift(TWIDDLE * (di - dr), 8)
            ui[7] = rne_shift(-TWIDDLE * (dr + di), 8)
    for values in ur + ui:
        _check_width(values)

    # stage 2
    vr = [None] * 8
    vi = [None] * 8
    for b in (0, 4):
        for i in (0, 1):
            vr[b + i] = rne_shift(ur[b + i] + ur[b + i + 2], 1)
            vi[b + i] = rne_shift(ui[b + i] + ui[b + i + 2], 1)
            dr = ur[b + i] - ur[b + i + 2]
            di = ui[b + i] - ui[b + i + 2]
            if i == 0:
                vr[b + 2], vi[b + 2] = rne_shift(dr, 1), rne_shift(di, 1)
            else:
                vr[b + 3], vi[b + 3] = rne_shift(di, 1), rne_shift(-dr, 1)
    for values in vr + vi:
        _check_width(values)

    # stage 3
    yr = [None] * 8
    yi = [None] * 8
    for b in (0, 2, 4, 6):
        yr[b] = rne_shift(vr[b] + vr[b + 1], 1)
        yi[b] = rne_shift(vi[b] + vi[b + 1], 1)
        yr[b + 1] = rne_shift(vr[b] - vr[b + 1], 1)
        yi[b + 1] = rne_shift(vi[b] - vi[b + 1], 1)

    bands = np.zeros_like(blocks)
    for k in range(8):
        source = int(f"{k:03b}"[::-1], 2)
        bands[:, k, 0] = yr[source]
        bands[:, k, 1] = yi[source]
    _check_width(bands)
    return bands


def channelizer_float(blocks):
    """Reference X_k = (1/8) sum_j s_j exp(-2 pi i j k / 8)."""
    blocks = np.asarray(blocks, dtype=np.float64)
    composite = blocks[:, :, 0] + 1j * blocks[:, :, 1]
    return np.fft.fft(composite, axis=1) / 8


# Correlation sums

def correlation_sums(reference, bands, tap_count):
    """C_kt, B_kt, D_k and P_k over blocks 2..767 as Python ints.

    Complex sums are (re, im) tuples indexed [k][t]; D and P are indexed [k].
    """
    reference = np.asarray(reference, dtype=np.int64)
    bands = np.asarray(bands, dtype=np.int64)
    blocks = reference.shape[0]
    span = slice(FIRST_SUM_BLOCK, blocks)
    xr, xi = reference[:, :, 0], reference[:, :, 1]
    br, bi = bands[:, :, 0], bands[:, :, 1]

    sums = {"C": [], "B": [], "D": [], "P": []}
    for k in range(8):
        m = 7 - k
        c_row = []
        b_row = []
        for t in range(tap_count):
            mr = xr[FIRST_SUM_BLOCK - t: blocks - t, m]
            mi = xi[FIRST_SUM_BLOCK - t: blocks - t, m]
            c_row.append((int(np.sum(br[span, k] * mr - bi[span, k] * mi)),
                          int(np.sum(br[span, k] * mi + bi[span, k] * mr))))
            b_row.append((int(np.sum(xr[span, k] * mr - xi[span, k] * mi)),
                           int(np.sum(xr[span, k] * mi + xi[span, k] * mr))))
        sums["C"].append(c_row)
        sums["B"].append(b_row)
        sums["D"].append((int(np.sum(br[span, k] * xr[span, k] + bi[span, k] * xi[span, k])),
                          int(np.sum(bi[span, k] * xr[span, k] - br[span, k] * xi[span, k]))))
        sums["P"].append(int(np.sum(xr[span, k] ** 2 + xi[span, k] ** 2)))

    # every sum must fit the 40-bit accumulators
    limit = 1 << 39
    flat = [v for row in sums["C"] + sums["B"] for pair in row for v in pair]
    flat += [v for pair in sums["D"] for v in pair] + sums["P"]
    assert all(-limit <= v < limit for v in flat), "sum exceeds 40 bits"
    return sums


# Normalized update

def magnitude_bits(value):
    return value.bit_length() if value >= 0 else (~value).bit_length()


def normalize(values):
    shift = max(0, max(magnitude_bits(v) for v in values) - 15)
    return [v >> shift for v in values], shift


def rne_magnitude(value, shift):
    if shift >= 0:
        return min(value << shift, 32768)
    return rne_shift(value, -shift)


def band_ok(sums, k):
    m = 7 - k
    power = sums["P"][k]
    mirror_power = sums["P"][m]
    gain = sums["D"][k]
    return (power >= 16384 and mirror_power >= 16384
            and 32 * max(abs(gain[0]), abs(gain[1])) >= power)


def update(shadow, sums, step, tap_count, trace=None):
    """One normalized update. Returns the new shadow taps and LOW_SIGNAL bits.

    trace, if a list, receives (band, tap, component, scale shift, quotient, magnitude, negative,
    shadow before) for each component updated, where the scale shift is eu - ew - STEP, the quotient
    has 16 fraction bits and negative is True when the magnitude is added to the shadow tap.
    """
    shadow = [[list(component) for component in lane] for lane in shadow]
    low_signal = 0
    for k in range(8):
        m = 7 - k
        if not band_ok(sums, k):
            low_signal |= 1 << k
            continue

        # normalized gain, power and denominator
        [p], ep = normalize([sums["P"][k]])
        [pm], epm = normalize([sums["P"][m]])
        [dr, di], ed = normalize(list(sums["D"][k]))
        [v], ev = normalize([dr * dr + di * di])
        ev += 2 * ed
        [w], ew = normalize([v * pm])
        ew += ev + epm

        for t in range(tap_count):
            [cr, ci], ec = normalize(list(sums["C"][k][t]))
            [br, bi], eb = normalize(list(sums["B"][k][t]))

            # numerator C P - D B
            ar, ai = cr * p, ci * p
            ea = ec + ep
            gr = dr * br - di * bi
            gi = dr * bi + di * br
            eg = ed + eb
            e = max(ea, eg)
            nr = (ar >> (e - ea)) - (gr >> (e - eg))
            ni = (ai >> (e - ea)) - (gi >> (e - eg))
            [nr, ni], en = normalize([nr, ni])
            en += e

            # times conj(D), then divide by |D|^2 P_m
            ur = nr * dr + ni * di
            ui = ni * dr - nr * di
            [ur, ui], eu = normalize([ur, ui])
            eu += en + ed
            shift = 16 - step + eu - ew
            for c, x in enumerate((ur, ui)):
                ratio = (abs(x) << 16) // w
                magnitude = rne_magnitude(ratio, shift - 16)
                if trace is not None:
                    trace.append((k, t, c, shift - 16, ratio, magnitude, x < 0, shadow[k][t][c]))
                q = -magnitude if x < 0 else magnitude
                shadow[k][t][c] = saturate(shadow[k][t][c] - q, SHADOW_MIN, SHADOW_MAX)
    return shadow, low_signal


def swap(shadow):
    return [[[saturate(rne_shift(c, 7), -128, 127) for c in tap] for tap in lane] for lane in shadow]


def run_start(active):
    return [[[c * 128 for c in tap] for tap in lane] for lane in active]


def iteration(reference, loopback, shadow, step, tap_count, trace=None):
    """Channelizer, sums and update of one captured iteration."""
    bands = channelizer(loopback)
    sums = correlation_sums(reference, bands, tap_count)
    shadow, low_signal = update(shadow, sums, step, tap_count, trace)
    return shadow, swap(shadow), low_signal, sums


# Verification loopback

def loopback_composite(outputs, gains, images, history=None):
    """Exact composite c_j[n] (Q46 relative to lb) of the verification loopback.

    outputs: pre-filter outputs of valid samples (N, 8, 2). gains: 8 (gr, gi) in Q14.
    images: (8, 3, 2) in Q16. history: up to two earlier outputs, oldest first.
    Returns int64 arrays (N, 8) for the real and imaginary parts.
    """
    gains = np.asarray(gains, dtype=np.int64)
    images = np.asarray(images, dtype=np.int64)
    assert np.abs(gains).max() < 32768 and np.abs(images).max() < 32768
    outputs = np.asarray(outputs, dtype=np.int64)
    count = outputs.shape[0]
    if history is None:
        history = np.zeros((0, 8, 2), dtype=np.int64)
    pad = np.zeros((2, 8, 2), dtype=np.int64)
    line = np.concatenate([pad, np.asarray(history, dtype=np.int64), outputs])[-(count + 2):]
    mirror = line[:, ::-1, :]

    ar = outputs[:, :, 0] << 16
    ai = outputs[:, :, 1] << 16
    for t in range(3):
        delayed = mirror[2 - t: 2 - t + count]
        hr = images[:, t, 0]
        hi = images[:, t, 1]
        ar = ar + hr * delayed[:, :, 0] + hi * delayed[:, :, 1]
        ai = ai + hi * delayed[:, :, 0] - hr * delayed[:, :, 1]

    zr = ar * gains[:, 0] - ai * gains[:, 1]
    zi = ar * gains[:, 1] + ai * gains[:, 0]

    cr = np.zeros((count, 8), dtype=np.int64)
    ci = np.zeros((count, 8), dtype=np.int64)
    for j in range(8):
        for k in range(8):
            tr, ti = LOOP_TABLE[(j * k) % 8]
            cr[:, j] += zr[:, k] * tr - zi[:, k] * ti
            ci[:, j] += zr[:, k] * ti + zi[:, k] * tr
    return cr, ci


def loopback(outputs, gains, images, history=None):
    """lb_in blocks (N, 8, 2) of the verification loopback."""
    cr, ci = loopback_composite(outputs, gains, images, history)
    blocks = np.zeros(cr.shape + (2,), dtype=np.int64)
    blocks[:, :, 0] = saturate(rne_shift(cr, 46), -128, 127)
    blocks[:, :, 1] = saturate(rne_shift(ci, 46), -128, 127)
    return blocks
