"""The flat timing check passes on the good report and fails on every bad one."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_flat_timing.py")
CASES = os.path.join(ROOT, "tests", "cases", "flat_timing")


def run(case):
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, case)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_pass():
    code, output = run("pass.rpt")
    assert code == 0, output
    assert "worst: top -> u_slice3 +26.5 ps at FF" in output
    assert "flat timing: PASS" in output


@pytest.mark.parametrize("case, fault", [
    ("negative_hold.rpt", "top -> u_slice3 hold FF: -3.2 ps"),
    ("missing_pair.rpt", "no row for u_distributor -> u_slice2"),
    ("no_path.rpt", "u_slice1 -> u_distributor hold FF: no path"),
    ("unread_line.rpt", "not understood"),
    ("miscount.rpt", "counts 3 failing boundary checks, its rows 0"),
    ("absent.rpt", "No such file"),
])
def test_fail(case, fault):
    code, output = run(case)
    assert code == 1, output
    assert fault in output
    assert "flat timing: FAIL" in output
