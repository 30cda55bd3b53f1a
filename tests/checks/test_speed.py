"""Negative tests of the faster-clock timing"""

import os
import subprocess
import sys

from conftest import PERIOD, ROOT

SCRIPT = os.path.join(ROOT, "flow", "speed_report.py")


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    return result


def copy_constraints(folder, *files):
    return run("constraints", "--present", "941", "--period", "833", "--out", str(folder / "out"), *files)


def test_other_period_fails(tmp_path):
    sdc = open(os.path.join(ROOT, "constraints", "fdc_top.sdc")).read()
    assert PERIOD in sdc
    (tmp_path / "fdc_top.sdc").write_text(sdc.replace(PERIOD, "func 940"))
    result = copy_constraints(tmp_path, str(tmp_path / "fdc_top.sdc"))
    assert result.returncode != 0
    assert "0 lines set a functional period of 941 ps" in result.stdout
    assert not (tmp_path / "out" / "fdc_top.sdc").exists()


def test_copy_keeps_budgets(tmp_path):
    files = [os.path.join(ROOT, "constraints", name) for name in ("fdc_rx.sdc", "fdc_top.sdc")]
    result = copy_constraints(tmp_path, *files)
    assert result.returncode == 0
    for source in files:
        copy = open(tmp_path / "out" / os.path.basename(source)).read()
        assert copy.count("{func 833 ") == 1
        assert "0.4 * $period" not in copy
    assert "0.4 * $present_period" in open(tmp_path / "out" / "fdc_rx.sdc").read()


def test_missing_session_fails(tmp_path):
    (tmp_path / "fdc_rx").mkdir()
    result = run("report", "--period", "833", "--levels", str(tmp_path), "--constraints", str(tmp_path),
                 "--out", str(tmp_path), "fdc_rx")
    assert result.returncode != 0
    assert "MISSING: the session did not finish" in open(tmp_path / "speed_timing.rpt").read()
