import numpy as np

from model import fixed
from model.fixed import POINTS, PREFIX, SYMBOL
from model.subsystem import find_set

COEF_WORDS = 2 * POINTS                  # I and Q word per tone
SAMPLE_WORDS = SYMBOL
TONE_WORDS = POINTS
RECORD_WORDS = SAMPLE_WORDS + TONE_WORDS


# WORD FORMATS

def pack(high, low):
    """Trace word: I in [31:16] and Q in [15:0], each 16-bit."""
    high = np.asarray(high, dtype=np.int64)
    low = np.asarray(low, dtype=np.int64)
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def coefficient_words(c_re, c_im):
    """Readback words of one response: I then Q of every tone, 18-bit values
    sign-extended to 32 bits."""
    fixed.check_width(c_re, 18, "coefficient")
    fixed.check_width(c_im, 18, "coefficient")
    words = np.empty(COEF_WORDS, dtype=np.int64)
    words[0::2] = np.asarray(c_re, dtype=np.int64) & 0xFFFFFFFF
    words[1::2] = np.asarray(c_im, dtype=np.int64) & 0xFFFFFFFF
    return words


def sample_words(y):
    """Sample tap 0: y_p(n) of one symbol, complex 16-bit, 1,152 samples."""
    return pack(np.real(y).astype(np.int64), np.imag(y).astype(np.int64))


def slot_words(x_re, x_im):
    """Sample tap 1: the X_p slots of one symbol. Prefix slots carry zero, as on
    the lanes."""
    re = np.zeros(SYMBOL, dtype=np.int64)
    im = np.zeros(SYMBOL, dtype=np.int64)
    re[PREFIX:] = x_re
    im[PREFIX:] = x_im
    return pack(re, im)


def bin_words(y_re, y_im):
    """Tone tap 1: Y_p(k) rounded by two bits and saturated to 16 bits."""
    return pack(fixed.sat16(fixed.rnd(y_re, 2)), fixed.sat16(fixed.rnd(y_im, 2)))


def tone_words(z_re, z_im):
    """Tone tap 0: Z_p(k)."""
    return pack(z_re, z_im)


# CASE FILES

def write_coefficients(path, sets):
    """One line per set, port and source: v p q and the 2,048 readback words of the
    stored (averaged) set."""
    with open(path, "w") as text:
        for entry in sets:
            c_re, c_im = entry["coef"]
            for p in range(3):
                for q in range(3):
                    words = coefficient_words(c_re[p, q], c_im[p, q])
                    text.write(f"{entry['version']} {p} {q} " + " ".join(f"{w:08x}" for w in words) + "\n")


def record_lines(s, p, y, tones, bins, sets, versions, mask):
    """Trace words of symbol s for port p, every tap and every set version that
    may be active. Version 0 is the canceller output while no set is valid, which
    subtracts nothing."""
    lines = []
    own = bool(mask >> p & 1)
    if own:
        lines.append((s, p, "sample", 0, 0, sample_words(y)))
        lines.append((s, p, "sample", 1, 0, slot_words(tones[0, p], tones[1, p])))
    else:
        zero = np.zeros(SYMBOL, dtype=np.int64)
        lines.append((s, p, "sample", 0, 0, zero))
        lines.append((s, p, "sample", 1, 0, zero))
        return lines
    y_re, y_im = bins[0][s, p], bins[1][s, p]
    lines.append((s, p, "tone", 1, 0, bin_words(y_re, y_im)))
    present = [bool(mask >> q & 1) for q in range(3)]
    for version in versions:
        if version == 0:
            z_re, z_im = fixed.cancel((y_re, y_im), (np.zeros((3, POINTS), np.int64),) * 2,
                                      (tones[0], tones[1]), [False] * 3)
        else:
            c_re, c_im = find_set(sets, s, version)["coef"]
            z_re, z_im = fixed.cancel((y_re, y_im), (c_re[p], c_im[p]), (tones[0], tones[1]), present)
        lines.append((s, p, "tone", 0, version, tone_words(z_re, z_im)))
    return lines


def write_trace(path, result, y, tones, running, ports, candidates):
    """One line per symbol, port, stream, tap and version: s p stream tap v words."""
    with open(path, "w") as text:
        for s in range(len(y)):
            versions = candidates(s, result["sets"])
            for p in ports:
                for s_, p_, stream, tap, version, words in record_lines(
                        s, p, y[s, p], tones[s], result["bins"], result["sets"], versions, running[s]):
                    text.write(f"{s_} {p_} {stream} {tap} {version} " + " ".join(f"{w:08x}" for w in words) + "\n")


# READERS

def read_coefficients(path):
    table = {}
    for line in open(path):
        fields = line.split()
        v, p, q = (int(x) for x in fields[:3])
        table[(v, p, q)] = np.array([int(x, 16) for x in fields[3:]], dtype=np.int64)
    return table


def read_trace(path, ports=None):
    table = {}
    for line in open(path):
        head = line.split(" ", 5)
        s, p = int(head[0]), int(head[1])
        if ports is not None and p not in ports:
            continue
        key = (s, p, head[2], int(head[3]), int(head[4]))
        table[key] = np.array([int(x, 16) for x in head[5].split()], dtype=np.int64)
    return table
