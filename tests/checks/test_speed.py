"""Negative tests of the faster-clock timing"""

import os
import subprocess
import sys

from conftest import ROOT

SCRIPT = os.path.join(ROOT, "flow", "speed_report.py")


def run(folder, period="833"):
    result = subprocess.run([sys.executable, SCRIPT, "--period", period, "--levels", str(folder),
                             "--constraints", os.path.join(ROOT, "constraints"), "--out", str(folder), "fdc_rx"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    return result


def test_missing_session_fails(tmp_path):
    (tmp_path / "fdc_rx").mkdir()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "MISSING: the session did not finish" in open(tmp_path / "speed_timing.rpt").read()


def test_session_at_another_period_fails(tmp_path):
    # Write a finished session whose constraints kept clk at 941 ps
    session = tmp_path / "fdc_rx"
    session.mkdir()
    (session / "done").write_text("")
    (session / "summary.txt").write_text("period clk 941\nsetup_wns 12.5\nsetup_tns 0\nfailing_endpoints 0\n"
                                         "unannotated 0\n")

    result = run(tmp_path)
    assert result.returncode != 0
    report = open(tmp_path / "speed_timing.rpt").read()
    assert "MISSING: clk was timed at 941 ps, not 833 ps" in report
