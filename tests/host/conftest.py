import os

import pytest

import standin
import wrong_programs
from bench import Bench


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

