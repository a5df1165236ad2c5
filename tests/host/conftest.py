import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import standin  # noqa: E402
import wrong_programs  # noqa: E402
from bench import Bench  # noqa: E402


@pytest.fixture
def device():
    with standin.StandIn(trace_records=8) as unit:
        yield unit


@pytest.fixture
def bench(device, capsys, tmp_path):
    return Bench(device, capsys, tmp_path)


@pytest.fixture(autouse=True, scope="session")
def wrong_program():
    name = os.environ.get("FDX_WRONG_PROGRAM")
    if not name:
        yield None
        return
    undo = wrong_programs.apply(name)
    yield name
    undo()

