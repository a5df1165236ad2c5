import struct

import numpy as np
import pytest

from standin import COEF_BASE, COEF_END, READ, coef_value, reads_of

KEYS = {"coef", "ports", "sources", "version", "bank", "kind", "held", "statuses"}


def coef_reads(skip, before=None, fate=None):
    return dict(match=reads_of(COEF_BASE, COEF_END), skip=skip, before=before, fate=fate)


def expected_set(set_id, ports=(0, 1, 2), sources=(0, 1, 2)):
    coef = np.zeros((len(ports), len(sources), 1024, 2), dtype=np.int64)
    tones = np.arange(1024)
    for i, p in enumerate(ports):
        for j, q in enumerate(sources):
            for part in (0, 1):
                coef[i, j, :, part] = [coef_value(set_id, p, q, int(k), part) for k in tones]
    return coef


def status_words(device):
    address = device.names["COEF_STATUS"]
    words = []
    for entry in device.executed(READ, "COEF_STATUS"):
        offset = 12 + address - entry.address
        words.append(struct.unpack_from(">I", entry.responses[0], offset)[0])
    return words


def load(path):
    with np.load(path, allow_pickle=False) as archive:
        return {key: archive[key] for key in archive.files}


def check_file(path, device, set_id, bank, kind, held, ports=(0, 1, 2), sources=(0, 1, 2)):
    saved = load(path)
    assert set(saved) == KEYS
    assert saved["coef"].dtype == np.int32 and saved["coef"].shape == (len(ports), len(sources),
                                                                       1024, 2)
    assert np.array_equal(saved["coef"], expected_set(set_id, ports, sources))
    assert saved["ports"].dtype == np.int32 and list(saved["ports"]) == list(ports)
    assert saved["sources"].dtype == np.int32 and list(saved["sources"]) == list(sources)
    assert saved["version"].dtype == np.int32
    assert saved["bank"].dtype == np.int32 and int(saved["bank"]) == bank
    assert str(saved["kind"]) == kind
    assert saved["held"].dtype == bool and bool(saved["held"]) == held
    assert saved["statuses"].dtype == np.uint32
    assert list(saved["statuses"]) == status_words(device)
    return saved


@pytest.fixture
def trained(device):
    device.make_ready()
    device.swap()
    return device


def test_whole_set_without_hold(bench, trained, tmp_path):
    out = tmp_path / "set.npz"
    result = bench.run("coef", "--out", out)
    assert result.status == 0
    saved = check_file(out, trained, 1, 1, "active", False)
    assert np.all(saved["version"] == 1)
    assert trained.written("HOLD") == []


def test_selected_response(bench, trained, tmp_path):
    out = tmp_path / "set.npz"
    result = bench.run("coef", "--out", out, "--port", "B", "--source", "C")
    assert result.status == 0
    check_file(out, trained, 1, 1, "active", False, (1,), (2,))

    for entry in trained.executed(READ):
        if COEF_BASE <= entry.address < COEF_END:
            assert entry.address - COEF_BASE >> 14 == 4 * 1 + 2


def test_swap_during_read_takes_hold_path(bench, trained, tmp_path):
    trained.on(**coef_reads(5, lambda unit, entry: unit.request_swap()))
    trained.on(**coef_reads(80, lambda unit, entry: unit.request_swap()))
    out = tmp_path / "set.npz"
    result = bench.run("coef", "--out", out)
    assert result.status == 0
    saved = check_file(out, trained, 2, 0, "active", True)
    assert np.all(saved["version"] == 2)
    assert trained.written("HOLD") == [1, 0]
    assert trained.values["HOLD"] == 0
    assert trained.version == 3


def forced_swap(unit, entry):
    # The swap request was taken before HOLD was sampled, so it finishes under HOLD.
    unit.make_ready()
    unit.swap()


def test_hold_found_set_is_left_set(bench, trained, tmp_path):
    trained.values["HOLD"] = 1
    trained.on(**coef_reads(5, forced_swap))
    out = tmp_path / "set.npz"
    result = bench.run("coef", "--out", out)
    assert result.status == 0
    check_file(out, trained, 2, 0, "active", True)
    assert 0 not in trained.written("HOLD")
    assert trained.values["HOLD"] == 1


ENDS_UNDER_HOLD = {
    "busy": (dict(fate="busy"), 1),
    "interrupt": (dict(before=lambda unit, entry: unit.interrupt()), 130),
    "coef_clear": (dict(before=lambda unit, entry: unit.coef_clear()), 5),
}


@pytest.mark.parametrize("found", [0, 1])
@pytest.mark.parametrize("end", sorted(ENDS_UNDER_HOLD))
def test_hold_restored_on_every_exit(bench, trained, tmp_path, found, end):
    trained.values["HOLD"] = found
    fault, status = ENDS_UNDER_HOLD[end]
    trained.on(**coef_reads(5, forced_swap))
    trained.on(**coef_reads(80, **fault))
    out = tmp_path / "set.npz"
    result = bench.run("coef", "--out", out)
    assert result.status == status
    assert not out.exists()
    assert trained.values["HOLD"] == found
    if found:
        assert 0 not in trained.written("HOLD")
    else:
        assert trained.written("HOLD") == [1, 0]


def test_shadow_ready_at_both_reads(bench, trained, tmp_path):
    trained.make_ready()
    out = tmp_path / "shadow.npz"
    result = bench.run("coef", "--out", out, "--bank", "shadow")
    assert result.status == 0
    saved = check_file(out, trained, 2, 0, "shadow", bool(trained.written("HOLD")))
    assert np.all(saved["version"] == 1)


@pytest.mark.parametrize("change", ["ready", "swap", "core_reset"])
def test_shadow_not_ready_at_both_reads_discarded(bench, trained, tmp_path, change):
    if change == "ready":
        action = lambda unit, entry: unit.make_ready()
    else:
        trained.make_ready()
        action = {"swap": lambda unit, entry: unit.swap(),
                  "core_reset": lambda unit, entry: unit.core_reset()}[change]
    trained.on(**coef_reads(3, action))
    out = tmp_path / "shadow.npz"
    result = bench.run("coef", "--out", out, "--bank", "shadow")
    assert result.status == 5
    assert not out.exists()
    assert trained.values["HOLD"] == 0


def test_shadow_writing_refused(bench, trained, tmp_path):
    trained.start_writing()
    out = tmp_path / "shadow.npz"
    result = bench.run("coef", "--out", out, "--bank", "shadow")
    assert result.status == 5
    assert not out.exists()
