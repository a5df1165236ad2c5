import numpy as np

from model import cases, fixed, host_data
from model.fixed import POINTS, PREFIX, SYMBOL
from model.subsystem import LATEST_USE, Subsystem, run_training

ALL = 0b111


def test_coefficient_words_sign_extend_i_then_q():
    c_re = np.zeros(POINTS, dtype=np.int64)
    c_im = np.zeros(POINTS, dtype=np.int64)
    c_re[0], c_im[0] = -1, (1 << 17) - 1
    c_re[5], c_im[5] = -(1 << 17), 3
    words = host_data.coefficient_words(c_re, c_im)
    assert len(words) == 2048
    assert words[0] == 0xFFFFFFFF and words[1] == 0x0001FFFF
    assert words[10] == 0xFFFE0000 and words[11] == 3


def test_bin_words_round_and_saturate():
    y_re = np.array([6, -6, (1 << 17) - 1, -(1 << 17), 5], dtype=np.int64)
    y_im = np.array([1, 2, -1, -3, -2], dtype=np.int64)
    words = host_data.bin_words(y_re, y_im)
    high = ((words >> 16) ^ 0x8000) - 0x8000
    low = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    assert high.tolist() == [2, -1, 32767, -32768, 1]
    assert low.tolist() == [0, 1, 0, -1, 0]


def test_slot_words_carry_zero_prefix():
    x = np.arange(POINTS, dtype=np.int64)
    words = host_data.slot_words(x, -x)
    assert len(words) == SYMBOL
    assert not words[:PREFIX].any()
    assert words[PREFIX + 3] == (3 << 16 | 0xFFFD)


def test_tone_words_without_a_set_are_the_saturated_bins():
    rng = np.random.default_rng(3)
    bins = (rng.integers(-(1 << 17), 1 << 17, (1, 1, POINTS)), rng.integers(-(1 << 17), 1 << 17, (1, 1, POINTS)))
    tones = rng.integers(-3000, 3000, (2, 3, POINTS))
    y = np.zeros(SYMBOL, dtype=complex)
    lines = host_data.record_lines(0, 0, y, tones, bins, [], [0], ALL)
    tone0 = [words for s, p, stream, tap, version, words in lines if (stream, tap) == ("tone", 0)][0]
    want = host_data.pack(fixed.sat16(bins[0][0, 0]), fixed.sat16(bins[1][0, 0]))
    assert np.array_equal(tone0, want)


def test_down_port_records_zero_samples_only():
    y = np.ones(SYMBOL, dtype=complex)
    tones = np.ones((2, 3, POINTS), dtype=np.int64)
    lines = host_data.record_lines(4, 1, y, tones, None, [], [0], 0b101)
    assert [(stream, tap) for _, _, stream, tap, _, _ in lines] == [("sample", 0), ("sample", 1)]
    assert not any(words.any() for *_, words in lines)


def test_run_keeps_train_len_of_its_opening_symbol():
    schedule = [(0, 0)] * 30
    for offset in range(8):
        schedule[2 + offset] = (1, offset)
    lens = [4] * 3 + [8] * 27
    runs, discarded = run_training(schedule, [ALL] * 30, lens)
    assert runs == [(2, 5)] and discarded == []
    lens = [8] * 3 + [4] * 27
    runs, discarded = run_training(schedule, [ALL] * 30, lens)
    assert runs == [(2, 9)] and discarded == []


def test_train_len_writes_and_blocks():
    config = {"train_len": 4, "training": [{"first": 1, "count": 4}, {"first": 16, "count": 8, "train_len": 8}],
              "train_len_writes": [{"symbol": 15, "value": 8}]}
    schedule = cases.training_schedule(config, 30)
    assert [m for train, m in schedule[16:24]] == list(range(8))
    lens = cases.train_len_per_symbol(config, 30)
    assert lens[14] == 4 and lens[15] == 8 and lens[29] == 8
    runs, _ = run_training(schedule, [ALL] * 30, lens)
    assert runs == [(1, 4), (16, 23)]


def test_host_case_files(tmp_path):
    config = cases.load("host_regs")
    config["symbols"] = 18
    config["host"]["trace_ports"] = [2]
    result = cases.write_case(config, tmp_path)
    table = host_data.read_coefficients(tmp_path / "coefficients.txt")
    assert sorted(table) == [(1, p, q) for p in range(3) for q in range(3)]
    c_re, c_im = result["sets"][0]["coef"]
    assert np.array_equal(table[(1, 2, 1)], host_data.coefficient_words(c_re[2, 1], c_im[2, 1]))

    trace = host_data.read_trace(tmp_path / "trace.txt")
    assert {key[1] for key in trace} == {2}
    s = 15
    versions = Subsystem.candidates(s, result["sets"])
    assert {key[4] for key in trace if key[:4] == (s, 2, "tone", 0)} == set(versions)
    v = max(versions)
    zi, zq = result["outputs"][s][2][v]
    assert np.array_equal(trace[(s, 2, "tone", 0, v)], host_data.pack(zi, zq))


def test_held_set_extends_its_use_window():
    schedule = [(0, 0)] * 40
    for offset in range(4):
        schedule[1 + offset] = (1, offset)
    rng = np.random.default_rng(1)
    y = (rng.integers(-500, 500, (40, 3, SYMBOL)) + 1j * rng.integers(-500, 500, (40, 3, SYMBOL)))
    tones = rng.integers(-500, 500, (40, 2, 3, POINTS))
    plain = Subsystem(4).run(schedule, y, tones, [ALL] * 40)
    held = Subsystem(4).run(schedule, y, tones, [ALL] * 40, held={1: 30})
    assert plain["sets"][0]["latest"] == 4 + LATEST_USE
    assert held["sets"][0]["latest"] == 32
    assert 0 in Subsystem.candidates(31, held["sets"])
