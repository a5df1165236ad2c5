import hashlib

import numpy as np
import pytest

from model import cases, channel, fixed, host_data, report
from model.fixed import POINTS
from model.subsystem import ScheduleError, Subsystem, control, find_set, port_shift, track_counts

ALL = 0b111
LOW, HIGH = -(1 << 17), (1 << 17) - 1


def rounded_step(difference, shift):
    if shift == 0:
        return difference
    return (difference + (1 << (shift - 1))) // (1 << shift)


# AVERAGING STAGE

@pytest.mark.parametrize("shift", range(8))
def test_average_matches_integer_reference(shift):
    rng = np.random.default_rng(shift)
    active = rng.integers(LOW, HIGH + 1, 4096)
    new = rng.integers(LOW, HIGH + 1, 4096)
    got = fixed.average(active, new, shift)
    want = [a + rounded_step(n - a, shift) for a, n in zip(active.tolist(), new.tolist())]
    assert got.tolist() == want
    assert np.all(got >= np.minimum(active, new)) and np.all(got <= np.maximum(active, new))


@pytest.mark.parametrize("shift", range(8))
def test_average_at_the_extremes(shift):
    values = [LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH]
    active, new = np.meshgrid(values, values)
    got = fixed.average(active.ravel(), new.ravel(), shift)
    want = [a + rounded_step(n - a, shift) for a, n in zip(active.ravel().tolist(), new.ravel().tolist())]
    assert got.tolist() == want
    # The difference needs 19 bits and the rounding sum 20
    fixed.check_width(new - active, 19, "difference")
    if shift:
        fixed.check_width(new - active + (1 << (shift - 1)), 20, "rounding sum")


def test_average_overflow_case():
    # A 19-bit rounding sum would wrap to +65,536 here
    assert fixed.average(np.array([LOW]), np.array([HIGH]), 2).tolist() == [-65536]
    assert fixed.average(np.array([HIGH]), np.array([LOW]), 2).tolist() == [65535]
    assert fixed.average(np.array([LOW]), np.array([HIGH]), 7).tolist() == [LOW + 2048]


@pytest.mark.parametrize("shift", range(1, 8))
def test_average_rounds_ties_up(shift):
    half = 1 << (shift - 1)
    for base in (0, -5, 1000, LOW + half, HIGH - half):
        active = np.array([base, base])
        new = np.array([base - half, base + half])
        assert fixed.average(active, new, shift).tolist() == [base, base + 1]


def test_shift_zero_passes_new_without_active():
    new = np.array([LOW, -1, 0, HIGH])
    assert fixed.average(None, new, 0).tolist() == new.tolist()
    with pytest.raises(ValueError):
        fixed.average(new, new, 8)
    with pytest.raises(ValueError):
        fixed.average(new, np.array([HIGH + 1]), 1)


# SHIFTS AND COUNTS

def test_shift_sequence_after_a_restart():
    sequence = [port_shift(n, 7) for n in range(40)]
    assert sequence[:16] == [0, 1, 1, 2, 2, 2, 2] + [3] * 8 + [4]
    assert sequence[15:31] == [4] * 16 and sequence[31] == 5
    for limit in range(8):
        assert [port_shift(n, limit) for n in range(300)] == \
            [min(limit, int(np.floor(np.log2(n + 1)))) for n in range(300)]
    assert port_shift((1 << 32) - 1, 7) == 7


def blocks(firsts, total, length=4):
    schedule = [(0, 0)] * total
    for first in firsts:
        for m in range(length):
            schedule[first + m] = (1, m)
    return schedule


# Runs every 20 symbols: run k ends at e = 20k + 4, the denoiser starts in gap
# e + 1 and the swap falls in gaps e + 8 to e + 14.
FIRSTS = [1, 21, 41, 61, 81]


def flags_counts(state):
    return {"flags": state["flags"], "counts": state["counts"]}


def flow_of(running=None, restarts=(), clears=(), avg_shift=2, held=None, firsts=FIRSTS, total=100):
    running = running or [ALL] * total
    flow = control(blocks(firsts, total), running, 4, restarts, clears, held)
    shifts = avg_shift if isinstance(avg_shift, list) else [avg_shift] * total
    states = track_counts(flow["records"], running, restarts, clears, shifts)
    return flow["records"], states


def test_unbroken_updates_count_up():
    records, states = flow_of(avg_shift=7)
    assert [r["shifts"] for r in records] == [(0,) * 3, (1,) * 3, (1,) * 3, (2,) * 3, (2,) * 3]
    assert [r["counts"] for r in records] == [(n,) * 3 for n in range(1, 6)]
    assert flags_counts(states[99]) == {"flags": (0, 0, 0), "counts": (5, 5, 5)}
    assert states[4]["flags"] == (1, 1, 1) and states[5]["flags"] == (0, 0, 0)


def test_restart_before_the_latch():
    running = [ALL] * 100
    running[39] = 0b101
    records, states = flow_of(running)
    assert records[2]["latched"] == (0, 1, 0)
    assert [r["shifts"] for r in records[2:]] == [(1, 0, 1), (2, 1, 2), (2, 1, 2)]
    assert [r["counts"] for r in records[2:]] == [(3, 1, 3), (4, 2, 4), (5, 3, 5)]
    assert states[39]["flags"] == (0, 1, 0)


def test_restart_between_latch_and_swap():
    # The set now swapped is used, and the next one is taken whole
    running = [ALL] * 100
    running[30] = 0b110
    records, states = flow_of(running)
    assert records[1]["shifts"] == (1, 1, 1)
    assert records[1]["counts"] == (0, 2, 2)
    assert records[2]["shifts"] == (0, 1, 1) and records[2]["counts"] == (1, 3, 3)


def test_restart_inside_the_swap_window_leaves_the_count_unknown():
    running = [ALL] * 100
    running[33] = 0b110
    records, states = flow_of(running)
    assert records[1]["counts"] == (None, 2, 2)
    assert records[2]["shifts"] == (0, 1, 1) and records[2]["counts"] == (1, 3, 3)
    assert states[33]["counts"] == (None,) * 3 and states[38]["counts"] == (None, 2, 2)
    # The tag of the last symbol of the window meets a swap in the gap before it
    running[33], running[38] = ALL, 0b110
    records, _ = flow_of(running)
    assert records[1]["counts"] == (None, 2, 2)
    running[38], running[39] = ALL, 0b110
    records, _ = flow_of(running)
    assert records[1]["counts"] == (2, 2, 2) and records[2]["counts"] == (1, 3, 3)
    running[39], running[31] = ALL, 0b110
    records, _ = flow_of(running)
    assert records[1]["counts"] == (0, 2, 2)


def test_coef_clear_restarts_every_port_and_the_versions():
    records, states = flow_of(clears=[50])
    assert [r["version"] for r in records] == [1, 2, 1, 2, 3]
    assert records[1]["clear"] == 50
    assert states[49]["counts"] == (2, 2, 2) and flags_counts(states[50]) == {"flags": (1, 1, 1), "counts": (0, 0, 0)}
    # Set 3 was latched before the clear, so it is averaged but counts from zero
    assert records[2]["shifts"] == (1, 1, 1) and records[2]["counts"] == (0, 0, 0)
    assert records[3]["shifts"] == (0, 0, 0) and records[3]["counts"] == (1, 1, 1)


def test_core_restart_loses_the_set_in_flight():
    records, _ = flow_of(restarts=[27])
    assert records[1]["lost"] and records[1]["version"] is None
    assert [r["version"] for r in records if not r["lost"]] == [1, 2, 3, 4]
    assert records[2]["shifts"] == (0, 0, 0) and records[2]["counts"] == (1, 1, 1)
    # Between runs it only sets the flags, so the counts hold
    records, states = flow_of(restarts=[40])
    assert flags_counts(states[40]) == {"flags": (1, 1, 1), "counts": (2, 2, 2)}
    assert records[2]["shifts"] == (0, 0, 0) and records[2]["counts"] == (1, 1, 1)


def test_core_restart_breaks_an_open_run():
    flow = control(blocks(FIRSTS, 100), [ALL] * 100, 4, restarts=[23])
    assert flow["discarded"] == [(21, 23)]
    assert [(r["first"], r["last"]) for r in flow["records"]] == [(1, 4), (41, 44), (61, 64), (81, 84)]


@pytest.mark.parametrize("gap", [25, 32, 38])
def test_core_restart_without_a_single_order_is_refused(gap):
    with pytest.raises(ScheduleError):
        control(blocks(FIRSTS, 100), [ALL] * 100, 4, restarts=[gap])


@pytest.mark.parametrize("gap", [25, 32, 38])
def test_coef_clear_without_a_single_order_is_refused(gap):
    with pytest.raises(ScheduleError):
        control(blocks(FIRSTS, 100), [ALL] * 100, 4, clears=[gap])


def test_avg_shift_write_applies_after_its_symbol():
    shifts = [0] * 100
    shifts[24:] = [3] * 76
    records, _ = flow_of(avg_shift=shifts)
    assert [r["avg_shift"] for r in records] == [0, 3, 3, 3, 3]
    shifts = [0] * 100
    shifts[25:] = [3] * 75
    records, _ = flow_of(avg_shift=shifts)
    assert [r["avg_shift"] for r in records] == [0, 0, 3, 3, 3]
    assert records[1]["shifts"] == (0, 0, 0) and records[2]["shifts"] == (1, 1, 1)


def test_held_set_delays_the_latch():
    records, states = flow_of(held={1: 40}, firsts=[1, 21, 61])
    assert records[1]["latch"] == (25, 42) and records[1]["waits"]
    assert records[1]["shifts"] == (1, 1, 1) and records[1]["earliest"] == 32 and records[1]["latest"] == 55
    assert states[30]["flags"] == (None,) * 3 and states[42]["flags"] == (0, 0, 0)
    # A start that follows a swap late in a gap can fall after the next tag
    for symbol in (25, 30, 42):
        running = [ALL] * 100
        running[symbol] = 0b011
        with pytest.raises(ScheduleError):
            flow_of(running, held={1: 40}, firsts=[1, 21, 61])
    running[42], running[43] = ALL, 0b011
    records, _ = flow_of(running, held={1: 40}, firsts=[1, 21, 61])
    assert records[1]["latched"] == (0, 0, 0) and records[2]["latched"] == (0, 0, 1)
    for symbol in (30, 43):
        shifts = [2] * symbol + [3] * (100 - symbol)
        if symbol == 43:
            assert flow_of(avg_shift=shifts, held={1: 40}, firsts=[1, 21, 61])[0][1]["avg_shift"] == 2
        else:
            with pytest.raises(ScheduleError):
                flow_of(avg_shift=shifts, held={1: 40}, firsts=[1, 21, 61])


# SUBSYSTEM

def small_run(avg_shift, running=None, total=90, seed=5):
    schedule = blocks([1, 21, 41, 61], total)
    stream = channel.make_stream(seed, 2, [(0, 0)] + schedule)
    running = running or [ALL] * total
    result = Subsystem(4, avg_shift).run(schedule, stream["y"][1:], stream["tones"][1:], running)
    return result, stream["tones"][1:]


def test_lane_loss_restarts_only_that_port():
    running = [ALL] * 90
    running[39] = running[40] = 0b101
    result, tones = small_run(2, running)
    sets = result["sets"]
    assert [entry["shifts"] for entry in sets] == [(0, 0, 0), (1, 1, 1), (1, 0, 1), (2, 1, 2)]
    assert [entry["counts"] for entry in sets] == [(1, 1, 1), (2, 2, 2), (3, 1, 3), (4, 2, 4)]

    third, second = sets[2], sets[1]
    assert np.array_equal(third["coef"][0][1], third["new"][0][1])
    assert np.array_equal(third["coef"][1][1], third["new"][1][1])
    for p in (0, 2):
        for part in (0, 1):
            want = fixed.average(second["coef"][part][p], third["new"][part][p], 1)
            assert np.array_equal(third["coef"][part][p], want)
            assert not np.array_equal(third["coef"][part][p], third["new"][part][p])

    # The subtractor uses the averaged set
    s = sets[3]["latest"] + 1
    zi, zq = result["outputs"][s][0][4]
    bins = result["bins"]
    c = sets[3]["coef"]
    want = fixed.cancel((bins[0][s, 0], bins[1][s, 0]), (c[0][0], c[1][0]), (tones[s, 0], tones[s, 1]), [True] * 3)
    assert np.array_equal(zi, want[0]) and np.array_equal(zq, want[1])


def test_shift_zero_stores_the_new_estimate():
    result, _ = small_run(0)
    for entry in result["sets"]:
        acc = entry["acc"]
        coef = fixed.denoise((acc[0].reshape(9, POINTS), acc[1].reshape(9, POINTS)))
        assert np.array_equal(entry["coef"][0].reshape(9, POINTS), coef[0])
        assert np.array_equal(entry["coef"][1].reshape(9, POINTS), coef[1])
        assert entry["shifts"] == (0, 0, 0)


# Digests of expected.txt and sets.txt as release 1.0 wrote them
RELEASE_DIGESTS = {
    "full": ("c4bbf604fe0467fabc2ea2ff00778e119b7374cd40e36d44ef75de80e7718ad1",
             "13fb8a854da3ac306c5bc0b27ea7da6372308c1fecc1c46551604e004314aaa0"),
    "tb_portdown": ("739ff887c34bcce41a690ce679add4682d1971795962755a5eb9de63a26201c6",
                    "c6ac38988d9fbc00b1d80653e2fcd1f6713bf98f7807620d0827d126dbed9671"),
}


@pytest.mark.parametrize("name", sorted(RELEASE_DIGESTS))
def test_shift_zero_is_bit_exact_with_release(name, tmp_path):
    config = cases.load(name)
    _, _, _, result = cases.run_case(config)
    cases.write_expected(tmp_path / "expected.txt", result, config["symbols"])
    sets = "".join(f"{e['version']} {e['first']} {e['last']} {e['earliest']} {e['latest']}\n"
                   for e in result["sets"])
    digest = hashlib.sha256((tmp_path / "expected.txt").read_bytes()).hexdigest()
    assert (digest, hashlib.sha256(sets.encode()).hexdigest()) == RELEASE_DIGESTS[name]


def test_full_case_averages_its_second_set():
    config = cases.load("full")
    config["avg_shift"] = 2
    _, _, _, result = cases.run_case(config)
    first, second = result["sets"]
    assert second["shifts"] == (1, 1, 1)
    assert np.array_equal(first["coef"][0], first["new"][0])
    assert not np.array_equal(second["coef"][0], second["new"][0])


def test_counts_file_and_coefficients(tmp_path):
    result, _ = small_run(2)
    cases.write_counts(tmp_path / "counts.txt", result, 90)
    assert (tmp_path / "counts.txt").read_text().splitlines() == [
        "1 0 0 0 1 1 1", "2 1 1 1 2 2 2", "3 1 1 1 3 3 3", "4 2 2 2 4 4 4", "restart 89 0 0 0 4 4 4"]
    host_data.write_coefficients(tmp_path / "coefficients.txt", result["sets"])
    table = host_data.read_coefficients(tmp_path / "coefficients.txt")
    c_re, c_im = result["sets"][3]["coef"]
    assert np.array_equal(table[(4, 1, 2)], host_data.coefficient_words(c_re[1, 2], c_im[1, 2]))

    running = [ALL] * 90
    running[33] = 0b110
    result, _ = small_run(2, running)
    cases.write_counts(tmp_path / "counts.txt", result, 34)
    lines = (tmp_path / "counts.txt").read_text().splitlines()
    assert lines[1] == "2 1 1 1 - 2 2" and lines[-1] == "restart 33 1 0 0 - - -"


def test_case_with_clear_and_restart(tmp_path):
    config = cases.load("smoke")
    config.update(symbols=60, training=[{"first": 1, "count": 4}, {"first": 21, "count": 4},
                                        {"first": 41, "count": 4}],
                  avg_shift=3, coef_clears=[{"symbol": 30}], restarts=[{"symbol": 50}])
    result = cases.write_case(config, tmp_path)
    assert [e["version"] for e in result["sets"]] == [1, 1]
    assert result["lost"] == [(41, 44)]
    text = (tmp_path / "case.txt").read_text().splitlines()
    assert "avg_shift 3" in text and "coef_clear 30" in text and "restart 50" in text
    assert (tmp_path / "counts.txt").read_text().splitlines() == [
        "1 0 0 0 1 1 1", "1 1 1 1 0 0 0", "restart 59 1 1 1 0 0 0"]
    # NO_COEF from the clear until the second set may be in use
    assert Subsystem.candidates(29, result["sets"]) == [1]
    assert Subsystem.candidates(30, result["sets"]) == [0]
    assert Subsystem.candidates(32, result["sets"]) == [0, 1]
    assert Subsystem.candidates(39, result["sets"]) == [1]
    assert find_set(result["sets"], 35, 1) is result["sets"][1]
    assert find_set(result["sets"], 29, 1) is result["sets"][0]


def test_report_averaging_follows_the_subsystem():
    total = 3 * report.UPDATE_SYMBOLS
    schedule = [(1, s % 16) for s in range(total)]
    stream = channel.make_stream(7, 1, [(0, 0)] + schedule)
    result = Subsystem(16, 2).run(schedule, stream["y"][1:], stream["tones"][1:], [ALL] * total)
    assert [entry["shifts"] for entry in result["sets"]] == [(0,) * 3, (1,) * 3, (1,) * 3]
    news = [entry["new"] for entry in result["sets"]]
    stored = list(report.stored_sets(news, 2))
    assert len(stored) == 3
    for entry, coef in zip(result["sets"], stored):
        assert np.array_equal(entry["coef"][0], coef[0]) and np.array_equal(entry["coef"][1], coef[1])
