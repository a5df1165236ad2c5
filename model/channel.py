import numpy as np

from model import fixed
from model.fixed import COVER, POINTS, PREFIX, SYMBOL, WINDOW_LEN

# LEVELS
# Powers in dB relative to the port's own transmitted power at the converter.
ECHO_DB = -10.0          # echo return loss 10 dB through the port's own coupler
CROSSTALK_DB = -30.0     # each neighbouring port, 20 dB below the echo
FAR_END_DB = -35.0       # upstream signal from the far end, 25 dB below the echo
NOISE_DB = -60.0         # thermal and converter noise floor

QAM_STEP = 1264          # 64-QAM, rms 2^13 like the pilot
PULSE_HALF = 12          # half length of the converter filter pulse in samples
FIRST_DELAY = 16         # bulk delay of the converters and coupler
LAST_DELAY = 104


# CHANNEL RESPONSES

def pulse(delay, length=POINTS):
    """Band-limited pulse at a fractional delay, Hann-tapered sinc of finite span."""
    n = np.arange(length)
    offset = n - delay
    taper = np.where(np.abs(offset) < PULSE_HALF,
                     0.5 + 0.5 * np.cos(np.pi * offset / PULSE_HALF), 0.0)
    return np.sinc(0.9 * offset) * taper


def multipath(rng, power_db, paths, spread):
    """One response: a main path at the bulk delay and weaker reflections that decay
    over the spread. The whole response stays inside the 128-sample window."""
    delays = np.concatenate([[rng.uniform(FIRST_DELAY, FIRST_DELAY + 8)],
                             rng.uniform(FIRST_DELAY + 4, LAST_DELAY, paths - 1)])
    gains = np.exp(-(delays - FIRST_DELAY) / spread)
    gains[1:] *= 0.5
    phases = np.exp(2j * np.pi * rng.uniform(0, 1, paths))
    taps = np.zeros(POINTS, dtype=complex)
    for delay, gain, phase in zip(delays, gains, phases):
        taps += gain * phase * pulse(delay)
    if np.any(taps[WINDOW_LEN:]):
        raise ValueError("response longer than the window")
    spectrum = np.fft.fft(taps)
    scale = 10 ** (power_db / 20) / np.sqrt(np.mean(np.abs(spectrum) ** 2))
    return taps * scale


def channel_set(seed):
    """Nine time responses h[p][q] (p receives, q transmits), shape (3, 3, 1024)."""
    rng = np.random.default_rng([0xC0A8, int(seed)])
    taps = np.zeros((3, 3, POINTS), dtype=complex)
    for p in range(3):
        for q in range(3):
            if p == q:
                taps[p, q] = multipath(rng, ECHO_DB, 6, 30.0)
            else:
                taps[p, q] = multipath(rng, CROSSTALK_DB, 4, 40.0)
    return taps


def step_responses(taps, step):
    """The nine responses after one channel step. A step either takes all nine
    responses of another channel set, or changes response (port, source) alone,
    to that of another set or by scale_db and phase_deg."""
    taps = taps.copy()
    if "port" not in step:
        if set(step) != {"symbol", "channel_set"}:
            raise ValueError(f"channel step {step} must give channel_set alone or port and source")
        return channel_set(step["channel_set"])
    p, q = step["port"], step.get("source")
    if p not in range(3) or q not in range(3):
        raise ValueError(f"channel step {step}: port and source are 0 to 2")
    if "channel_set" in step:
        if set(step) != {"symbol", "port", "source", "channel_set"}:
            raise ValueError(f"channel step {step} mixes a channel set with a scale")
        taps[p, q] = channel_set(step["channel_set"])[p, q]
    else:
        if not set(step) <= {"symbol", "port", "source", "scale_db", "phase_deg"}:
            raise ValueError(f"channel step {step} has an unknown key")
        gain = 10 ** (step.get("scale_db", 0.0) / 20) * np.exp(1j * np.pi * step.get("phase_deg", 0.0) / 180)
        taps[p, q] = taps[p, q] * gain
    return taps


def channel_responses(channel_seed, steps, count):
    """The responses in force from each step on, as (first_symbol, taps), the
    first of them from symbol 0."""
    responses = [(0, channel_set(channel_seed))]
    for step in sorted(steps, key=lambda item: item["symbol"]):
        if not 0 <= step["symbol"] < count:
            raise ValueError(f"channel step at symbol {step['symbol']} outside the stream")
        responses.append((step["symbol"], step_responses(responses[-1][1], step)))
    return responses


def pass_through(sent, pieces, total):
    """One response over the stream. Each piece (first_sample, taps) acts on the
    samples sent from first_sample until the next piece, so a symbol's tail
    stays with the response it was sent through."""
    if len(pieces) == 1:
        return np.convolve(sent, pieces[0][1][:WINDOW_LEN])[:total]
    out = np.zeros(total, dtype=complex)
    for index, (first, taps) in enumerate(pieces):
        stop = pieces[index + 1][0] if index + 1 < len(pieces) else total
        part = np.convolve(sent[first:stop], taps[:WINDOW_LEN])[:total - first]
        out[first:first + len(part)] += part
    return out


# BOARD SIGNALS

def qam64(rng, count=POINTS):
    levels = np.arange(-7, 8, 2) * QAM_STEP
    return (levels[rng.integers(0, 8, count)].astype(np.int64),
            levels[rng.integers(0, 8, count)].astype(np.int64))


def transmitted_tones(rng, train, m):
    """X_q for q = 0..2 of one symbol as integer (re, im), each shaped (3, 1024)."""
    if train:
        p_re, p_im = fixed.pilot(m)
        codes = COVER[:, m % 4][:, None]
        return codes * p_re, codes * p_im
    data = [qam64(rng) for _ in range(3)]
    return np.stack([d[0] for d in data]), np.stack([d[1] for d in data])


def time_symbol(tones_re, tones_im):
    """(1/32) unnormalized IDFT, rounded, with the 128-sample prefix in front."""
    value = np.fft.ifft(tones_re + 1j * tones_im, axis=-1) * (POINTS / 32)
    value = np.floor(value.real + 0.5) + 1j * np.floor(value.imag + 0.5)
    return np.concatenate([value[..., -PREFIX:], value], axis=-1)


# RECEIVED STREAM

def make_stream(seed, channel_seed, schedule, far_end_db=FAR_END_DB, noise_db=NOISE_DB, steps=()):
    """Board and channel for a list of symbols (train, m).

    Returns a dict with the transmitted tones X (symbols, 2, 3, 1024), the received
    16-bit samples y (symbols, 3, 1152) as complex, and the float parts of y:
    interference (echo and crosstalk) and other (far end and noise). A level of
    None leaves that part out.

    steps change the channel from the first sample of a symbol's prefix on
    (step_responses). Samples sent before that sample keep the old response, so
    the prefix of the symbol still holds the old tail of the symbol before it,
    and its 1,024 kept samples see the new response alone. Steps draw nothing
    from the board's random numbers, so the rest of the stream is unchanged."""
    rng = np.random.default_rng([0xB0A2, int(seed)])
    count = len(schedule)
    responses = channel_responses(channel_seed, steps, count)
    taps = responses[0][1]

    tones = np.zeros((count, 2, 3, POINTS), dtype=np.int64)
    sent = np.zeros((3, count * SYMBOL), dtype=complex)
    for s, (train, m) in enumerate(schedule):
        x_re, x_im = transmitted_tones(rng, train, m)
        tones[s, 0], tones[s, 1] = x_re, x_im
        sent[:, s * SYMBOL:(s + 1) * SYMBOL] = time_symbol(x_re, x_im)

    # Linear convolution over the whole stream. The previous symbol falls inside the
    # prefix, so the kept samples see a circular convolution.
    total = count * SYMBOL
    interference = np.zeros((3, total), dtype=complex)
    for p in range(3):
        for q in range(3):
            pieces = [(0, taps[p, q])]
            for first, later in responses[1:]:
                if np.array_equal(later[p, q], pieces[-1][1]):
                    continue
                if pieces[-1][0] == first * SYMBOL:
                    pieces.pop()
                pieces.append((first * SYMBOL, later[p, q]))
            interference[p] += pass_through(sent[q], pieces, total)

    tx_power = (2 ** 13) ** 2
    far_amplitude = 0.0 if far_end_db is None else np.sqrt(tx_power * 10 ** (far_end_db / 10))
    far = np.zeros((3, total), dtype=complex)
    for s in range(count):
        f_re, f_im = (np.stack(part) for part in zip(*[qam64(rng) for _ in range(3)]))
        value = np.fft.ifft(f_re + 1j * f_im, axis=-1) * (POINTS / 32) * (far_amplitude / 2 ** 13)
        far[:, s * SYMBOL:(s + 1) * SYMBOL] = np.concatenate([value[:, -PREFIX:], value], axis=1)
    noise_amplitude = 0.0 if noise_db is None else np.sqrt(tx_power * 10 ** (noise_db / 10) / 2)
    noise = noise_amplitude * (rng.standard_normal((3, total)) + 1j * rng.standard_normal((3, total)))
    other = far + noise

    exact = interference + other
    y = (fixed.sat16(np.floor(exact.real + 0.5).astype(np.int64))
         + 1j * fixed.sat16(np.floor(exact.imag + 0.5).astype(np.int64)))
    shape = (3, count, SYMBOL)
    return {
        "taps": taps,
        "responses": responses,
        "tones": tones,
        "y": y.reshape(shape).transpose(1, 0, 2),
        "interference": interference.reshape(shape).transpose(1, 0, 2),
        "other": other.reshape(shape).transpose(1, 0, 2),
    }


# FLOATING-POINT REFERENCE

def float_bins(samples):
    """DFT / 32 of the kept samples, any leading shape."""
    return np.fft.fft(samples[..., PREFIX:], axis=-1) / 32


def float_estimate(bins, tones, first, M):
    """Float correlator and denoiser for the run of symbols first..first+M-1."""
    acc = np.zeros((3, 3, POINTS), dtype=complex)
    for s in range(first, first + M):
        m = s - first
        pilot = COVER[0, m % 4] * (tones[s, 0, 0] + 1j * tones[s, 1, 0])
        product = bins[s] * np.conj(pilot) / 2 ** 26
        for q in range(3):
            acc[:, q] += COVER[q, m % 4] * product / M
    time = np.fft.ifft(acc, axis=-1)
    time[..., WINDOW_LEN:] = 0
    return np.fft.fft(time, axis=-1)


def float_cancel(bins, coef, tones):
    x = tones[:, 0] + 1j * tones[:, 1]
    return bins - np.einsum("pqk,sqk->spk", coef, x)
