import subprocess
import sys

import wrong_programs
from wrong_programs import CAUGHT_BY, FOLDER, PATCHES, ROOT

# Tests of the stand-in and of the checkers themselves, which carry their own bad inputs
OWN_EVIDENCE = ("test_standin.py::", "test_wrong_programs.py::", "test_request_time.py::",
                "test_regmap.py::test_doctored_table_is_caught",
                "test_regmap.py::test_register_missing_from_program_is_caught",
                "test_regmap.py::test_unparsed_table_line_fails")


def test_every_wrong_program_is_caught():
    results = wrong_programs.run_all(sorted(PATCHES))
    missed = [f"{name}: {test} {outcome}" for (name, test), outcome in sorted(results.items())
              if outcome != "FAILED"]
    assert missed == []


def test_every_test_has_a_wrong_program():
    listing = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only",
                              "-p", "no:cacheprovider", FOLDER], cwd=ROOT, capture_output=True,
                             text=True, timeout=60)
    collected = [line.removeprefix(FOLDER) for line in listing.stdout.splitlines() if "::" in line]
    assert len(collected) > 100, listing.stdout[-2000:]
    caught = {test for tests in CAUGHT_BY.values() for test in tests}
    unknown = caught - set(collected)
    assert unknown == set(), "listed tests that do not exist"
    uncovered = [test for test in collected if test not in caught and not test.startswith(OWN_EVIDENCE)]
    assert uncovered == []
