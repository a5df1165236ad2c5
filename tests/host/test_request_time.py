import request_time


def test_request_time_measured():
    figures = request_time.measure(20)
    assert set(figures) == {256, 1}
    for total, standin, rest, processor in figures.values():
        assert 0 < standin < total and 0 < rest < total and processor > 0
