import os
import sys

import numpy as np

from fdxhost import archive, regmap
from fdxhost.errors import UsageError

try:
    from model import fixed
except ImportError:
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    from model import fixed

KEYS = ("samples", "tones", "symbols", "sample_tap", "tone_tap", "port")


def db(numerator, denominator):
    with np.errstate(divide="ignore", invalid="ignore"):
        return 10 * np.log10(numerator / denominator)


def ratios(samples, tones):
    """Power of Y and of Z per tone, summed over the records in which the port ran."""
    running = np.any(samples != 0, axis=(1, 2))
    if not running.any():
        return 0, None, None
    kept = samples[running].astype(np.int64)
    y_re, y_im = fixed.fft_rx(kept[:, fixed.PREFIX:, 0], kept[:, fixed.PREFIX:, 1])
    z = tones[running].astype(np.int64)
    received = np.sum(y_re ** 2 + y_im ** 2, axis=0, dtype=np.float64)
    canceled = np.sum(z[..., 0] ** 2 + z[..., 1] ** 2, axis=0, dtype=np.float64)
    return int(running.sum()), received, canceled


def run(path, out):
    data = archive.load(path, KEYS)
    if int(data["sample_tap"]) != 0 or int(data["tone_tap"]) != 0:
        raise UsageError(f"{path} was captured with sample tap {int(data['sample_tap'])} and tone tap "
                         f"{int(data['tone_tap'])}; capture with both taps 0")
    samples, tones = data["samples"], data["tones"]
    if samples.ndim != 3 or samples.shape[1:] != (regmap.SAMPLES, 2) \
            or tones.shape != (len(samples), regmap.TONES, 2):
        raise UsageError(f"{path} holds samples {samples.shape} and tones {tones.shape}, not records")

    used, received, canceled = ratios(samples, tones)
    if used == 0:
        raise UsageError(f"{path} has no record in which port {'ABC'[int(data['port'])]} ran")
    band = db(received.sum(), canceled.sum())
    print(f"port {'ABC'[int(data['port'])]}, {used} of {len(samples)} records, "
          f"band (tones 0 to {regmap.TONES - 1}): {band:.2f} dB", file=out)
    print("tone  dB", file=out)
    for tone, value in enumerate(db(received, canceled)):
        print(f"{tone:4d}  {value:.2f}", file=out)
