import numpy as np

from model.gen_twiddle import twiddle_table

POINTS = 1024
PREFIX = 128
SYMBOL = POINTS + PREFIX
WINDOW_LEN = 128

SCALE_RX = 0b1010101010      # stages 2, 4, 6, 8, 10
SCALE_IFFT = 0b1111111111
SCALE_FFT = 0

COVER = np.array([[1, -1, 1, -1],
                  [1, 1, -1, -1],
                  [1, -1, -1, 1]], dtype=np.int64)

TW_RE, TW_IM = (np.asarray(part, dtype=np.int64) for part in twiddle_table())

_bits = np.arange(POINTS)
BITREV = np.zeros(POINTS, dtype=np.int64)
for _b in range(10):
    BITREV |= ((_bits >> _b) & 1) << (9 - _b)


# BASIC OPERATORS

def sat(v, width):
    low = -(1 << (width - 1))
    return np.clip(v, low, -low - 1)


def sat16(v):
    return sat(v, 16)


def sat18(v):
    return sat(v, 18)


def rnd(v, shift):
    v = np.asarray(v, dtype=np.int64)
    return (v + (1 << (shift - 1))) >> shift


def check_width(v, width, name):
    v = np.asarray(v)
    low = -(1 << (width - 1))
    if v.size and (v.min() < low or v.max() > -low - 1):
        raise ValueError(f"{name} exceeds {width} bits")


# RADIX-2^2 FFT

def _butterfly(ar, ai, br, bi, scaled, subtract):
    if subtract:
        sr, si = ar - br, ai - bi
    else:
        sr, si = ar + br, ai + bi
    if scaled:
        return sat18(rnd(sr, 1)), sat18(rnd(si, 1))
    return sat18(sr), sat18(si)


def _twiddle(re, im, e):
    wr, wi = TW_RE[e], TW_IM[e]
    return (sat18(rnd(re * wr - im * wi, 16)),
            sat18(rnd(re * wi + im * wr, 16)))


def fft_r22_rev(re, im, scale_mask, inverse=False):
    """Bit-reversed output: element j holds bin bitrev10(j), as the SDF emits it."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    shape = re.shape
    check_width(re, 18, "fft input")
    check_width(im, 18, "fft input")
    re = re.reshape(-1, POINTS)
    im = im.reshape(-1, POINTS)
    if inverse:
        im = sat18(-im)

    for i in range(5):
        length = POINTS >> (2 * i)
        quarter = length // 4
        first = bool(scale_mask >> (2 * i) & 1)
        second = bool(scale_mask >> (2 * i + 1) & 1)
        dr = re.reshape(re.shape[0], -1, 4, quarter)
        di = im.reshape(im.shape[0], -1, 4, quarter)
        x0r, x1r, x2r, x3r = (dr[:, :, j, :] for j in range(4))
        x0i, x1i, x2i, x3i = (di[:, :, j, :] for j in range(4))

        a0r, a0i = _butterfly(x0r, x0i, x2r, x2i, first, False)
        a2r, a2i = _butterfly(x0r, x0i, x2r, x2i, first, True)
        a1r, a1i = _butterfly(x1r, x1i, x3r, x3i, first, False)
        tr, ti = _butterfly(x1r, x1i, x3r, x3i, first, True)
        a3r, a3i = ti, sat18(-tr)

        b0r, b0i = _butterfly(a0r, a0i, a1r, a1i, second, False)
        b1r, b1i = _butterfly(a0r, a0i, a1r, a1i, second, True)
        b2r, b2i = _butterfly(a2r, a2i, a3r, a3i, second, False)
        b3r, b3i = _butterfly(a2r, a2i, a3r, a3i, second, True)

        if i < 4:
            n = np.arange(quarter) * (4 ** i)
            b1r, b1i = _twiddle(b1r, b1i, 2 * n)
            b2r, b2i = _twiddle(b2r, b2i, n)
            b3r, b3i = _twiddle(b3r, b3i, 3 * n)

        re = np.stack([b0r, b1r, b2r, b3r], axis=2).reshape(-1, POINTS)
        im = np.stack([b0i, b1i, b2i, b3i], axis=2).reshape(-1, POINTS)

    if inverse:
        im = sat18(-im)
    return re.reshape(shape), im.reshape(shape)


def fft_r22(re, im, scale_mask, inverse=False):
    re, im = fft_r22_rev(re, im, scale_mask, inverse)
    return re[..., BITREV], im[..., BITREV]


# UNIT FUNCTIONS

def fft_rx(y_re, y_im):
    check_width(y_re, 16, "fft_rx input")
    check_width(y_im, 16, "fft_rx input")
    return fft_r22(y_re, y_im, SCALE_RX)


def fft_rx_rev(y_re, y_im):
    return fft_r22_rev(y_re, y_im, SCALE_RX)


def correlate(Y, X0, m, M, acc=None):
    """Returns the new accumulators (re, im), each shaped (3, 1024)."""
    if M not in (4, 8, 16):
        raise ValueError("M must be 4, 8 or 16")
    y_re, y_im = (np.asarray(v, dtype=np.int64) for v in Y)
    sign = COVER[0, m % 4]
    p_re, p_im = (sign * np.asarray(v, dtype=np.int64) for v in X0)
    shift = 10 + int(M).bit_length() - 1

    pr = y_re * p_re + y_im * p_im
    pi = y_im * p_re - y_re * p_im
    t_re, t_im = rnd(pr, shift), rnd(pi, shift)

    codes = COVER[:, m % 4][:, None]
    new_re, new_im = codes * t_re, codes * t_im
    if m > 0:
        new_re = new_re + acc[0]
        new_im = new_im + acc[1]
    return sat18(new_re), sat18(new_im)


def denoise_inverse(acc_re, acc_im):
    """IFFT pass of one or more responses, before the window."""
    return fft_r22(acc_re, acc_im, SCALE_IFFT, inverse=True)


def window(h_re, h_im):
    h_re = np.array(h_re, dtype=np.int64)
    h_im = np.array(h_im, dtype=np.int64)
    h_re[..., WINDOW_LEN:] = 0
    h_im[..., WINDOW_LEN:] = 0
    return h_re, h_im


def denoise_time(acc_re, acc_im):
    """IFFT pass and window of one or more responses: the kept time taps."""
    return window(*denoise_inverse(acc_re, acc_im))


def denoise_forward(h_re, h_im):
    """Window and forward pass of IFFT frames: the new coefficients."""
    return fft_r22(*window(h_re, h_im), SCALE_FFT)


def denoise(acc):
    acc_re, acc_im = acc
    return denoise_forward(*denoise_inverse(acc_re, acc_im))


def cancel(Y, C, X, present):
    """Y is (re, im) of 1024 bins, C and X are (re, im) shaped (3, 1024)."""
    y_re, y_im = (np.asarray(v, dtype=np.int64) for v in Y)
    acc_re = y_re << 16
    acc_im = y_im << 16
    for q in range(3):
        if not present[q]:
            continue
        c_re, c_im = C[0][q], C[1][q]
        x_re, x_im = X[0][q], X[1][q]
        acc_re = acc_re - (c_re * x_re - c_im * x_im)
        acc_im = acc_im - (c_re * x_im + c_im * x_re)
    return sat16(rnd(acc_re, 16)), sat16(rnd(acc_im, 16))


def average(active, new, shift):
    """One component of W = A + rnd(N - A, s). With s = 0 the result is N and A is
    never read, so active may be None."""
    if not 0 <= shift <= 7:
        raise ValueError("averaging shift must be 0 to 7")
    new = np.asarray(new, dtype=np.int64)
    check_width(new, 18, "new coefficient")
    if shift == 0:
        return new.copy()
    active = np.asarray(active, dtype=np.int64)
    check_width(active, 18, "active coefficient")

    # N - A takes 19 bits and the rounding sum 20, so nothing here saturates.
    result = active + rnd(new - active, shift)
    if np.any(result < np.minimum(active, new)) or np.any(result > np.maximum(active, new)):
        raise AssertionError("averaged coefficient outside [A, N]")
    return result


# CHANNEL-CHANGE SUMS

SUM_BITS = 32
GAIN_BITS = 9
GAIN_FRACTION = 4
CHANGE_GAIN_DEFAULT = 288    # 18.0


def noise_sum(h_re, h_im):
    """E_p: |re| + |im| over taps WINDOW_LEN..1023 of IFFT frames as the engine
    delivers them, before the window. Every leading axis is summed, so a port's
    three frames (3, 1024) give its sum."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    check_width(h_re, 18, "IFFT output")
    check_width(h_im, 18, "IFFT output")
    total = int(np.abs(h_re[..., WINDOW_LEN:]).sum() + np.abs(h_im[..., WINDOW_LEN:]).sum())
    if total >= 1 << SUM_BITS:
        raise AssertionError("noise sum exceeds 32 bits")
    return total


def distance_sums(active, new, shift):
    """(D_p, R_p) of one port: |N - A| and |A| summed over re and im of its words.
    active and new are (re, im) pairs of any equal shape (three responses of
    1,024 tones in the design). With shift 0 the active bank is not read and
    both sums stay 0, so active may be None."""
    if not 0 <= shift <= 7:
        raise ValueError("averaging shift must be 0 to 7")
    if shift == 0:
        return 0, 0
    distance = reference = 0
    for part in (0, 1):
        a = np.asarray(active[part], dtype=np.int64)
        n = np.asarray(new[part], dtype=np.int64)
        check_width(a, 18, "active coefficient")
        check_width(n, 18, "new coefficient")
        distance += int(np.abs(n - a).sum())
        reference += int(np.abs(a).sum())
    if distance >= 1 << SUM_BITS or reference >= 1 << SUM_BITS:
        raise AssertionError("distance or reference sum exceeds 32 bits")
    return distance, reference


def change_decision(distance, noise, gain, shift):
    """change_p = s_p >= 2 and G != 0 and 16 D_p > G E_p. gain is the 9-bit
    CHANGE_GAIN value (four fraction bits), so the 41-bit product G E_p is
    compared with D_p shifted by the fraction bits."""
    if not 0 <= gain < 1 << GAIN_BITS:
        raise ValueError("CHANGE_GAIN must be 0 to 511")
    if not (0 <= distance < 1 << SUM_BITS and 0 <= noise < 1 << SUM_BITS):
        raise ValueError("sums are 32-bit unsigned")
    return shift >= 2 and gain != 0 and (distance << GAIN_FRACTION) > gain * noise


# TRAINING PILOT

def pilot(m):
    """P_m(k) for k = 0..1023: one of 2^13, j 2^13, -2^13, -j 2^13 per tone."""
    phase = np.random.default_rng([0xD1AB, int(m)]).integers(0, 4, POINTS)
    re = np.choose(phase, [1, 0, -1, 0]) << 13
    im = np.choose(phase, [0, 1, 0, -1]) << 13
    return re.astype(np.int64), im.astype(np.int64)
