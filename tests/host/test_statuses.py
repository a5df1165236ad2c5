import pytest

from fdxhost.errors import HostError
from fdxhost.protocol import Device

from bench import names_address
from standin import IN_RESET, READ, TRACE_BASE, WRITE, coef_address, reads_of, writes_of


def answered(device, status):
    return [entry for entry in device.program_requests() if entry.status == status]


def test_in_reset_retried_under_next_sequence(bench, device):
    device.on(reads_of(bench.address("TRAIN_LEN")), fate="in_reset", times=3)
    result = bench.run("get", "TRAIN_LEN", reset_retries=10)
    assert result.status == 0

    tries = [entry for entry in device.program_requests()
             if entry.address == bench.address("TRAIN_LEN")]
    assert [entry.status for entry in tries] == [IN_RESET] * 3 + [0]
    assert all(entry.outcome == "executed" for entry in tries)
    assert [entry.sequence for entry in tries] == [0, 1, 2, 3]


def test_domain_leaving_reset(bench, device):
    device.set_in_reset("core")
    device.on(reads_of(bench.address("HOLD")), skip=2,
              before=lambda unit, entry: unit.set_in_reset("core", False))
    result = bench.run("get", "HOLD", reset_retries=10)
    assert result.status == 0
    assert len(answered(device, IN_RESET)) == 2


def test_in_reset_limit_exit_1(bench, device):
    device.set_in_reset("core")
    result = bench.run("get", "HOLD", reset_retries=5)
    assert result.status == 1
    assert len(answered(device, IN_RESET)) == 5
    assert "IN_RESET" in result.err


def test_in_reset_write_checked(bench, device):
    device.on(writes_of(bench.address("HOLD")), fate="in_reset_applied")
    result = bench.run("set", "HOLD", 1)
    assert result.status == 0
    assert device.values["HOLD"] == 1

    first = answered(device, IN_RESET)[0]
    assert any(entry.index > first.index and entry.opcode == READ
               and entry.covers(bench.address("HOLD")) for entry in device.executed())


def test_busy_exit_1(bench, device):
    device.arm()
    result = bench.run("get", hex(TRACE_BASE))
    assert result.status == 1
    assert "BUSY" in result.err
    assert names_address(result.err, TRACE_BASE)


def test_bad_address_names_first_outside(bench, device):
    result = bench.run("get", "0x00C")
    assert result.status == 1
    assert "BAD_ADDRESS" in result.err
    assert names_address(result.err, 0x00C)


def test_bad_address_in_range_names_range_and_first_outside(device):
    with Device("127.0.0.1", device.port, timeout=0.05, retries=2) as host:
        with pytest.raises(HostError) as caught:
            host.read(0x254, 4)
    assert caught.value.exit_status == 1
    text = str(caught.value)
    assert "BAD_ADDRESS" in text
    assert names_address(text, 0x254) and names_address(text, 0x260)


def test_bad_address_in_map_names_range(device):
    start = coef_address(0, 1, 0, 16)
    device.on(reads_of(start), fate="bad_address")
    with Device("127.0.0.1", device.port, timeout=0.05, retries=2) as host:
        with pytest.raises(HostError) as caught:
            host.read(start, 256)
    assert caught.value.exit_status == 1
    text = str(caught.value)
    assert names_address(text, start) and names_address(text, start + 4 * 255)


def test_bad_request_exit_1_names_range(bench, device):
    device.on(reads_of(bench.address("AVG_SHIFT")), fate="bad_request")
    result = bench.run("get", "AVG_SHIFT")
    assert result.status == 1
    assert "BAD_REQUEST" in result.err
    assert names_address(result.err, bench.address("AVG_SHIFT"))


@pytest.mark.parametrize("fate", ["busy", "bad_address", "bad_request"])
def test_write_not_ok_is_no_success(bench, device, fate):
    device.on(writes_of(bench.address("AVG_SHIFT")), fate=fate)
    result = bench.run("set", "AVG_SHIFT", 2)
    assert result.status == 1
    assert "AVG_SHIFT" not in result.out
    assert [entry.opcode for entry in device.program_requests()].count(WRITE) == 1
