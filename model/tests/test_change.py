import hashlib

import numpy as np
import pytest

from model import cases, channel, fixed, report, subsystem
from model.fixed import POINTS, PREFIX, WINDOW_LEN
from model.subsystem import ScheduleError, control, track_counts
from model.tests.test_averaging import FIRSTS, blocks

ALL = 0b111
LOW, HIGH = -(1 << 17), (1 << 17) - 1
GAIN = fixed.CHANGE_GAIN_DEFAULT


# SUMS

def test_noise_sum_takes_the_taps_outside_the_window():
    h_re = np.full((3, POINTS), HIGH)
    h_im = np.full((3, POINTS), LOW)
    taps = POINTS - WINDOW_LEN
    assert fixed.noise_sum(h_re, h_im) == taps * 3 * (HIGH + (1 << 17))
    assert fixed.noise_sum(h_re, h_im) < 1 << 30

    # Taps 0 to 127 are never counted
    h_re[:, WINDOW_LEN:] = 0
    h_im[:, WINDOW_LEN:] = 0
    assert fixed.noise_sum(h_re, h_im) == 0
    h_re[1, WINDOW_LEN] = -5
    h_im[2, POINTS - 1] = 7
    assert fixed.noise_sum(h_re, h_im) == 12
    with pytest.raises(ValueError):
        fixed.noise_sum(np.full(POINTS, HIGH + 1), np.zeros(POINTS))


def test_distance_sums_at_their_bound():
    words = (3, POINTS)
    active = (np.full(words, LOW), np.full(words, HIGH))
    new = (np.full(words, HIGH), np.full(words, LOW))
    distance, reference = fixed.distance_sums(active, new, 2)
    # |N - A| is 2^18 - 1 in every word, both parts
    assert distance == 3 * POINTS * 2 * ((1 << 18) - 1)
    assert distance < 1 << 31
    assert reference == 3 * POINTS * ((1 << 17) + HIGH)

    distance, reference = fixed.distance_sums(new, active, 7)
    assert distance == 3 * POINTS * 2 * ((1 << 18) - 1)
    assert reference == 3 * POINTS * (HIGH + (1 << 17))


def test_distance_sums_on_small_words():
    active = (np.array([3, -4, 0]), np.array([0, 10, -1]))
    new = (np.array([1, -4, 5]), np.array([-2, 0, -1]))
    assert fixed.distance_sums(active, new, 3) == (2 + 0 + 5 + 2 + 10 + 0, 3 + 4 + 0 + 0 + 10 + 1)


def test_shift_zero_reads_no_active_word():
    new = (np.full(8, HIGH), np.full(8, LOW))
    assert fixed.distance_sums(None, new, 0) == (0, 0)
    assert fixed.distance_sums((np.zeros(8), np.zeros(8)), new, 0) == (0, 0)


# DECISION

# G E is a multiple of 16 in each, so 16 D = G E can be reached
@pytest.mark.parametrize("noise, gain", [(1000, GAIN), (112, 289), (16 * 12345, 1), (1 << 27, 511)])
def test_decision_at_the_threshold(noise, gain):
    edge = gain * noise // 16
    for distance in (edge - 1, edge, edge + 1):
        want = 16 * distance > gain * noise
        assert fixed.change_decision(distance, noise, gain, 2) == want
    assert not fixed.change_decision(edge, noise, gain, 2)
    assert fixed.change_decision(edge + 1, noise, gain, 2)


def test_decision_exact_equality():
    assert not fixed.change_decision(18000, 1000, 288, 3)
    assert fixed.change_decision(18001, 1000, 288, 3)
    assert not fixed.change_decision(17999, 1000, 288, 3)


@pytest.mark.parametrize("shift", [0, 1])
def test_no_decision_below_shift_two(shift):
    assert not fixed.change_decision((1 << 32) - 1, 1, GAIN, shift)
    assert fixed.change_decision((1 << 32) - 1, 1, GAIN, 2)


def test_gain_zero_turns_the_detector_off():
    assert not fixed.change_decision((1 << 32) - 1, 0, 0, 7)
    assert fixed.change_decision(1, 0, 1, 7)
    with pytest.raises(ValueError):
        fixed.change_decision(1, 1, 512, 2)


# COUNTS AND SHIFTS

# The runs of test_averaging: the decision falls between the tags of e + 8
# and e + 10.


def decider(changes):
    """decide() that reports the given changes per run and counts its calls."""
    calls = []

    def decide(record):
        calls.append(record["last"])
        change = changes.get(record["last"], (False,) * 3)
        return {"change": change, "dist": (len(calls),) * 3, "noise": (1,) * 3, "ref": (2,) * 3}
    return decide, calls


def tracked(changes, running=None, restarts=(), clears=(), held=None, firsts=FIRSTS, total=100, avg_shift=7):
    running = running or [ALL] * total
    flow = control(blocks(firsts, total), running, 4, restarts, clears, held)
    decide, calls = decider(changes)
    states = track_counts(flow["records"], running, restarts, clears, [avg_shift] * total, [GAIN] * total, decide)
    return flow["records"], states, calls


def test_change_restarts_only_its_port():
    records, states, calls = tracked({44: (True, False, False)})
    assert calls == [4, 24, 44, 64, 84]
    assert [r["shifts"] for r in records] == [(0, 0, 0), (1, 1, 1), (1, 1, 1), (0, 2, 2), (1, 2, 2)]
    assert [r["counts"] for r in records] == [(1, 1, 1), (2, 2, 2), (0, 3, 3), (1, 4, 4), (2, 5, 5)]
    assert records[3]["latched"] == (1, 0, 0)
    assert records[2]["change"] == (True, False, False)

    # Decision between the tags of 52 and 54
    assert states[51]["flags"] == (0, 0, 0) and states[51]["change_counts"] == (0, 0, 0)
    assert states[52]["flags"] == (None, 0, 0) and states[52]["change_counts"] == (None, 0, 0)
    assert states[53]["change_counts"] == (None, 0, 0) and states[53]["sums"] is None
    assert states[54]["flags"] == (1, 0, 0) and states[54]["change_counts"] == (1, 0, 0)
    assert states[54]["sums"] == {"dist": (3,) * 3, "noise": (1,) * 3, "ref": (2,) * 3}
    assert states[99]["change_counts"] == (1, 0, 0) and states[99]["counts"] == (2, 5, 5)


def test_change_on_every_port_and_the_next_set_whole():
    records, _, _ = tracked({44: (True,) * 3, 64: (False, True, False)})
    assert [r["shifts"] for r in records[2:]] == [(1, 1, 1), (0, 0, 0), (1, 0, 1)]
    assert [r["counts"] for r in records[2:]] == [(0, 0, 0), (1, 0, 1), (2, 1, 2)]


def test_change_counts_clear_and_survive_a_core_restart():
    # The decision on the run ending at 44 follows the clear at gap 50
    records, states, _ = tracked({24: (True, False, True), 44: (True, False, False)}, clears=[50], restarts=[70])
    assert states[49]["change_counts"] == (1, 0, 1)
    assert states[50]["change_counts"] == (0, 0, 0) and states[50]["counts"] == (0, 0, 0)
    assert states[54]["change_counts"] == (1, 0, 0) and states[99]["change_counts"] == (1, 0, 0)
    _, states, _ = tracked({24: (True, False, True), 44: (True, False, False)}, restarts=[70])
    assert states[69]["change_counts"] == (2, 0, 1) and states[70]["change_counts"] == (2, 0, 1)
    assert states[70]["sums"] == states[69]["sums"]


def test_change_count_saturates(monkeypatch):
    monkeypatch.setattr(subsystem, "COUNT_LIMIT", 2)
    _, states, _ = tracked({e: (True, False, False) for e in (4, 24, 44, 64)})
    assert states[99]["change_counts"] == (2, 0, 0)


def test_set_lost_before_its_decision_is_never_decided():
    records, states, calls = tracked({}, restarts=[27])
    assert records[1]["lost"] and calls == [4, 44, 64, 84]


def test_core_restart_near_a_held_decision_is_unsure():
    # Set 1 is held until symbol 40, its decision falls in gaps 13 and 14
    changes = {4: (True, False, False)}
    for gap, decided in ((10, False), (13, None), (20, True)):
        records, states, calls = tracked(changes, restarts=[gap], held={1: 40}, firsts=[1, 21, 61])
        assert records[0]["lost"]
        assert (4 in calls) == (decided is not False)
        want = {False: 0, None: None, True: 1}[decided]
        assert states[30]["change_counts"] == (want, 0, 0)
        assert (states[30]["sums"] is None) == (decided is None)


def test_change_gain_is_latched_like_avg_shift():
    total = 100
    gains = [GAIN] * 24 + [0] * 76
    flow = control(blocks(FIRSTS, total), [ALL] * total, 4)
    track_counts(flow["records"], [ALL] * total, [], [], [2] * total, gains, decider({})[0])
    assert [r["change_gain"] for r in flow["records"]] == [GAIN, 0, 0, 0, 0]
    gains = [GAIN] * 30 + [0] * 70
    flow = control(blocks([1, 21, 61], total), [ALL] * total, 4, held={1: 40})
    with pytest.raises(ScheduleError):
        track_counts(flow["records"], [ALL] * total, [], [], [2] * total, gains, decider({})[0])


# CHANNEL STEPS

# M = 4 runs every 16 symbols, the shortest period with a single answer
STEP_FIRSTS = list(range(1, 114, 16))


def stepped_case(steps, avg_shift=2, change_gain=GAIN):
    config = cases.load("smoke")
    config.update(symbols=120, train_len=4, training=[{"first": first, "count": 4} for first in STEP_FIRSTS],
                  avg_shift=avg_shift, change_gain=change_gain, channel_steps=steps, channel_set=2)
    return cases.run_case(config)


@pytest.fixture(scope="module")
def static_run():
    return stepped_case([])


def test_static_channel_makes_no_change(static_run):
    _, _, _, result = static_run
    sets = result["sets"]
    assert [entry["first"] for entry in sets] == STEP_FIRSTS
    assert not any(any(entry["change"]) for entry in sets)
    assert [entry["shifts"] for entry in sets][:5] == [(0,) * 3, (1,) * 3, (1,) * 3, (2,) * 3, (2,) * 3]
    for entry in sets:
        for p in range(3):
            assert entry["noise"][p] > 0
            assert (entry["dist"][p] > 0) == (entry["shifts"][p] > 0)
            if entry["shifts"][p] >= 2:
                assert 16 * entry["dist"][p] < GAIN * entry["noise"][p]


def detected_run(step):
    schedule, _, stream, result = stepped_case([step])
    return stream, result


@pytest.mark.parametrize("step, ports", [({"symbol": 72, "channel_set": 9}, (True,) * 3),
                                         ({"symbol": 69, "port": 1, "source": 1, "channel_set": 9},
                                          (False, True, False)),
                                         ({"symbol": 80, "port": 2, "source": 2, "scale_db": -3.0},
                                          (False, False, True))])
def test_step_detected_in_the_first_run_that_sees_it(static_run, step, ports):
    stream, result = detected_run(step)
    sets = result["sets"]
    seen = next(index for index, entry in enumerate(sets) if entry["last"] >= step["symbol"])
    assert sets[seen]["first"] == 81 and sets[seen]["shifts"] == (2, 2, 2)
    assert [entry["change"] for entry in sets[:seen]] == [(False,) * 3] * seen
    assert sets[seen]["change"] == ports
    assert not any(any(entry["change"]) for entry in sets[seen + 1:])
    static_sets = static_run[3]["sets"]
    for p in range(3):
        if ports[p]:
            assert sets[seen]["counts"][p] == 0 and sets[seen + 1]["shifts"][p] == 0
            assert sets[seen + 1]["counts"][p] == 1 and sets[seen + 2]["shifts"][p] == 1
        else:
            assert [entry["shifts"][p] for entry in sets] == [entry["shifts"][p] for entry in static_sets]
            assert [entry["counts"][p] for entry in sets] == [entry["counts"][p] for entry in static_sets]
    state = result["states"][-1]
    assert state["change_counts"] == tuple(int(value) for value in ports)
    # The last set is decided after the end, so the sums held are those of the one before
    assert state["sums"] == {key: sets[-2][key] for key in ("dist", "noise", "ref")}


def test_step_takes_effect_from_the_prefix_of_its_symbol():
    schedule = [(0, 0)] * 6
    step = {"symbol": 3, "port": 0, "source": 0, "channel_set": 5}
    before = channel.make_stream(4, 1, schedule)
    after = channel.make_stream(4, 1, schedule, steps=[step])
    taps = channel.channel_set(1)
    taps[0, 0] = channel.channel_set(5)[0, 0]
    other = channel.make_stream(4, 1, schedule, steps=[dict(step, symbol=0)])

    assert np.array_equal(after["y"][:3], before["y"][:3])
    assert np.array_equal(after["tones"], before["tones"])
    assert np.array_equal(after["other"], before["other"])
    assert np.array_equal(after["y"][:, 1:], before["y"][:, 1:])
    assert np.array_equal(other["responses"][1][1], taps)
    # The kept samples of symbols 3 on see the new response alone
    assert np.allclose(after["interference"][3:, :, PREFIX:], other["interference"][3:, :, PREFIX:], atol=1e-9)
    # The prefix of symbol 3 still carries symbol 2 through the old response
    assert not np.allclose(after["interference"][3, 0, :PREFIX], other["interference"][3, 0, :PREFIX])

    # Exactly the samples sent from the first prefix sample of symbol 3 on pass the new response
    sent = channel.time_symbol(after["tones"][:, 0, 0], after["tones"][:, 1, 0]).reshape(-1)
    sent[:3 * fixed.SYMBOL] = 0
    change = np.convolve(sent, (taps[0, 0] - channel.channel_set(1)[0, 0])[:WINDOW_LEN])[:sent.size]
    difference = (after["interference"][:, 0] - before["interference"][:, 0]).reshape(-1)
    assert np.allclose(difference, change, atol=1e-6)


@pytest.mark.parametrize("step", [{"symbol": 1, "port": 0, "channel_set": 2},
                                  {"symbol": 1, "port": 0, "source": 3, "scale_db": 1.0},
                                  {"symbol": 1, "port": 0, "source": 0, "channel_set": 2, "scale_db": 1.0},
                                  {"symbol": 9, "channel_set": 2}])
def test_bad_steps_are_refused(step):
    with pytest.raises(ValueError):
        channel.make_stream(1, 1, [(0, 0)] * 4, steps=[step])


# Digests of y and X of these cases' streams as release 1.1 made them
STREAM_DIGESTS = {
    "smoke": "0bfeda9182dbd4b362cba96a9fc3052ba0ea3f746b9ca7e46ffd5d89b0b15035",
    "tb_clockloss": "33158ad969d572c19a6bd726b0b20ecf989438e0c72a7f83cfedf113d4aae760",
}


@pytest.mark.parametrize("name", sorted(STREAM_DIGESTS))
def test_streams_without_steps_are_unchanged(name):
    config = cases.load(name)
    assert config["channel_steps"] == [] and config["change_gain"] == GAIN
    sent = config["symbols"] + config["tail_symbols"]
    board = [(0, 0)] + cases.training_schedule(config, sent) + [(0, 0)]
    stream = channel.make_stream(config["seed"], config["channel_set"], board, steps=cases.board_steps(config))
    digest = hashlib.sha256(np.ascontiguousarray(stream["y"]).tobytes()
                            + np.ascontiguousarray(stream["tones"]).tobytes()).hexdigest()
    assert digest == STREAM_DIGESTS[name]


def test_case_files_carry_the_gain_and_the_changes(tmp_path):
    config = cases.load("smoke")
    config.update(change_gain=200, change_gain_writes=[{"symbol": 10, "value": 0}])
    result = cases.write_case(config, tmp_path)
    text = (tmp_path / "case.txt").read_text().splitlines()
    assert "change_gain 200" in text and "change_gain_write 10 0" in text
    lines = (tmp_path / "changes.txt").read_text().splitlines()
    entry = result["sets"][0]
    assert lines[0].split() == [str(entry["version"])] + ["0"] * 3 + ["0"] * 3 + \
        [str(value) for value in entry["noise"]] + ["0"] * 3
    assert lines[-1].startswith(f"change {config['symbols'] - 1} 0 0 0 0 0 0 ")
    assert entry["change_gain"] == 200


def test_report_detector_follows_the_subsystem():
    total = 5 * report.UPDATE_SYMBOLS
    schedule = [(1, s % 16) for s in range(total)]
    step = {"symbol": 4 * report.UPDATE_SYMBOLS + 1, "channel_set": 7}
    stream = channel.make_stream(3, 1, [(0, 0)] + schedule, steps=[step])
    result = subsystem.Subsystem(16, 2).run(schedule, stream["y"][1:], stream["tones"][1:], [ALL] * total)
    sets = result["sets"]
    assert [entry["change"] for entry in sets] == [(False,) * 3] * 4 + [(True,) * 3]
    stored = report.tracked_sets([(entry["new"], entry["noise"]) for entry in sets], 2, GAIN)
    for entry, mine in zip(sets, stored):
        assert mine["shifts"] == entry["shifts"] and mine["change"] == entry["change"]
        assert mine["dist"] == entry["dist"] and mine["ref"] == entry["ref"]
        assert np.array_equal(mine["coef"][0], entry["coef"][0]) and np.array_equal(mine["coef"][1], entry["coef"][1])


# REPORT FIGURES

def test_first_set_ratio_is_set_four_after_a_restart():
    jobs = report.first_set_job(0, 1)
    assert [job[:4] for job in jobs] == [(1001, 100000 * 1002 + 60000 + k, 4, -41.0) for k in range(4)]
    estimates = [report.new_estimate(job) for job in jobs]
    ratios, restarts = report.first_set_ratios((estimates, 4))
    assert restarts == {2: 0, 4: 0, 6: 0}

    # A from shifts 0, 1 and 1, then the distance of the fourth set at s_p = 2
    news = [(new[0].astype(np.int64), new[1].astype(np.int64)) for new, _ in estimates]
    active = news[0]
    for new in news[1:3]:
        active = tuple(fixed.average(active[part], new[part], 1) for part in (0, 1))
    for p in range(3):
        distance, _ = fixed.distance_sums((active[0][p], active[1][p]), (news[3][0][p], news[3][1][p]), 2)
        assert ratios[p] == distance / estimates[3][1][p]
        assert 14 < ratios[p] < GAIN / 16

    # A fourth run on another channel set restarts every port at every S
    changed = estimates[:3] + [report.new_estimate(report.estimate_job(1002, 5, 4))]
    ratios, restarts = report.first_set_ratios((changed, 4))
    assert restarts == {2: 3, 4: 3, 6: 3}
    assert min(ratios) > GAIN / 16


def test_ratio_histogram_bins():
    edges = np.arange(13.0, 18.5, 0.5)
    counts = report.ratio_histogram([12.9, 13.0, 13.49, 13.5, 17.99, 18.0, 19.0], edges)
    assert counts == [3, 1, 0, 0, 0, 0, 0, 0, 0, 1, 2]
    assert report.ratio_histogram([], edges) == [0] * 11


def synthetic_curve(changes, worst):
    """A step_curves entry with the given changes and worst port after the step."""
    before = [(False,) * 3] * report.SETTLE_UPDATES
    suppression = np.repeat(np.array(worst, dtype=float)[:, None], 3, axis=1)
    return {"changes": before + changes, "suppression": suppression}


def test_inside_outcome_rule():
    quiet = [(False,) * 3]
    port_a = [(True, False, False)]
    assert report.inside_outcome(synthetic_curve(port_a + quiet * 3, [-3, 41, 44, 45]), (0,)) == (1, 2, False, False)
    assert report.inside_outcome(synthetic_curve(quiet + port_a + quiet * 2, [-3, 20, 41, 44]), (0,)) == \
        (2, 3, False, False)

    # Detected too late, 40 dB too late, another port restarted
    assert report.inside_outcome(synthetic_curve(quiet * 2 + port_a + quiet, [-3, 20, 20, 41]), (0,))[3]
    assert report.inside_outcome(synthetic_curve(port_a + quiet * 3, [-3, 20, 20, 41]), (0,))[3]
    assert report.inside_outcome(synthetic_curve([(True, True, False)] + quiet * 3, [-3, 41, 44, 45]), (0,))[3]


def test_step_inside_a_run_mixes_the_two_channels():
    """With the same run seed, the later the new channel starts in the run,
    the farther the estimate lies from that of the new channel alone."""
    step = {"channel_set": 4}
    new = report.new_estimate(report.estimate_job(1, 11, steps=[dict(step, symbol=0)]))[0]
    distances = []
    for symbol in report.INSIDE_SYMBOLS:
        mixed = report.new_estimate(report.estimate_job(1, 11, steps=[dict(step, symbol=symbol)]))[0]
        distances.append(fixed.distance_sums(tuple(part.astype(np.int64) for part in new),
                                             tuple(part.astype(np.int64) for part in mixed), 2)[0])
    assert distances == sorted(distances) and distances[0] > 0
