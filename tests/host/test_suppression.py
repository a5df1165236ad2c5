import re

import numpy as np
import pytest

from model import fixed

RECORDS = 3
TOLERANCE = 0.006            # figures are printed to 0.01 dB


def received(samples):
    body = samples[:, fixed.PREFIX:, :].astype(np.int64)
    y_re, y_im = fixed.fft_rx(body[..., 0], body[..., 1])
    return y_re + 1j * y_im


def db(signal, residual, axis=None):
    return 10 * np.log10(np.sum(np.abs(signal) ** 2, axis=axis)
                         / np.sum(np.abs(residual) ** 2, axis=axis))


def synthetic(sample_tap=0, silent=(0,)):
    """Samples, canceled tones and the figures the program must print."""
    rng = np.random.default_rng(7)
    samples = rng.integers(-3000, 3000, size=(RECORDS, 1152, 2)).astype(np.int16)
    for r in silent:
        samples[r] = 0
    y = received(samples)
    gain = 10 ** (-(25 + 20 * np.arange(1024) / 1024) / 20)
    z = np.round(y * gain)
    tones = np.stack([z.real, z.imag], axis=-1)
    tones[list(silent)] = rng.integers(-500, 500, size=(len(silent), 1024, 2))
    tones = np.clip(tones, -32768, 32767).astype(np.int16)

    used = [r for r in range(RECORDS) if r not in silent]
    z = tones[..., 0].astype(float) + 1j * tones[..., 1]
    archive = dict(
        samples=samples, tones=tones,
        records=np.arange(RECORDS, dtype=np.int32),
        symbols=np.arange(100, 100 + RECORDS, dtype=np.int32),
        port=np.int32(1), sample_tap=np.int32(sample_tap), tone_tap=np.int32(0),
        trigger_enable=np.int32(2), post=np.int32(1), trace_records=np.int32(8),
        trace_status=np.uint32(0x23), trace_valid=np.uint32(RECORDS | (RECORDS - 1) << 16),
        trigger_record=np.uint32(1), trigger_symbol=np.uint32(101),
        last_symbol=np.uint32(100 + RECORDS - 1), trigger_seen=np.bool_(True))
    figures = {}
    if used:
        figures = dict(band=db(y[used], z[used]), tones=db(y[used], z[used], axis=0),
                       all_records=db(y, z),
                       with_prefix=db(received(np.roll(samples, 128, axis=1))[used], z[used],
                                      axis=0))
    return archive, figures, len(used)


def write(tmp_path, archive):
    path = tmp_path / "capture.npz"
    np.savez(path, **archive)
    return path


def test_suppression_figures(bench, tmp_path):
    archive, figures, used = synthetic()
    assert abs(figures["all_records"] - figures["band"]) > 0.1
    assert np.abs(figures["with_prefix"] - figures["tones"]).max() > 1.0

    result = bench.run("suppression", write(tmp_path, archive))
    assert result.status == 0
    lines = result.out.splitlines()
    numbers = [float(x) for x in re.findall(r"-?\d+\.\d+", lines[0])]
    assert any(abs(x - figures["band"]) < TOLERANCE for x in numbers), lines[0]
    assert re.search(rf"\b{used}\b", lines[0]) and re.search(r"\bB\b|\b1\b", lines[0])

    rows = [re.match(r"\s*(\d+)\s+(-?\d+\.\d+)\s*$", line) for line in lines[1:]]
    rows = [(int(m.group(1)), float(m.group(2))) for m in rows if m]
    assert [tone for tone, _ in rows] == list(range(1024))
    error = np.abs(np.array([value for _, value in rows]) - figures["tones"])
    assert error.max() < TOLERANCE


@pytest.mark.parametrize("case", ["sample_tap", "no_record_ran"])
def test_suppression_refuses_archive(bench, tmp_path, case):
    if case == "sample_tap":
        archive, _, _ = synthetic(sample_tap=1)
    else:
        archive, _, _ = synthetic(silent=range(RECORDS))
    result = bench.run("suppression", write(tmp_path, archive))
    assert result.status == 2
