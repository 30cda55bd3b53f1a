"""Negative tests of the path class table"""

import os
import subprocess
import sys

from conftest import ROOT

SCRIPT = os.path.join(ROOT, "flow", "path_classes.py")
CASE = os.path.join(ROOT, "tests", "cases", "path_classes", "fdc_rx_833.rpt")


def run(report, period="833", level="fdc_rx", out=None):
    command = [sys.executable, SCRIPT, str(report), "--period", period, "--level", level]
    if out:
        command += ["--out", str(out)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    return result


def changed(tmp_path, old, new):
    """A copy of the case with one piece of text replaced."""
    text = open(CASE).read()
    assert old in text
    path = tmp_path / "paths.rpt"
    path.write_text(text.replace(old, new, 1))
    return path


def test_case_gives_the_table(tmp_path):
    result = run(CASE, out=tmp_path / "classes.rst")
    assert result.returncode == 0
    rows = [" ".join(line.split()) for line in open(tmp_path / "classes.rst")]
    assert "lane multiply 2 +23.9 ps 0 16 +129.7 ps 0" in rows
    assert "response bank queue from the ports 2 +131.6 ps 0 5 +19.2 ps 0" in rows
    assert "scan scan inputs of the flops 2 +301.9 ps 0 2 +16.3 ps 0" in rows


def test_missing_report_fails(tmp_path):
    result = run(tmp_path / "none.rpt")
    assert result.returncode != 0
    assert "FAIL path classes:" in result.stdout and "is missing" in result.stdout


def test_missing_hold_section_fails(tmp_path):
    text = open(CASE).read()
    path = tmp_path / "paths.rpt"
    path.write_text(text[:text.index("worst hold")])
    result = run(path)
    assert result.returncode != 0
    assert "has no worst hold line" in result.stdout


def test_section_without_end_fails(tmp_path):
    text = open(CASE).read()
    path = tmp_path / "paths.rpt"
    path.write_text(text[:text.index("end hold")])
    result = run(path)
    assert result.returncode != 0
    assert "section hold has no end line" in result.stdout


def test_unparsed_path_line_fails(tmp_path):
    path = changed(tmp_path, "25.54 13 ", "25.54 thirteen ")
    result = run(path)
    assert result.returncode != 0
    assert "unparsed path line" in result.stdout


def test_unparsed_header_line_fails(tmp_path):
    path = changed(tmp_path, "unannotated 0\n", "unannotated 0\nWarning: no parasitics for 3 nets\n")
    result = run(path)
    assert result.returncode != 0
    assert "unparsed line" in result.stdout


def test_short_section_fails(tmp_path):
    path = changed(tmp_path, "section setup 6", "section setup 7")
    result = run(path)
    assert result.returncode != 0
    assert "6 paths in section setup, 7 announced" in result.stdout


def test_other_period_fails(tmp_path):
    result = run(CASE, period="941")
    assert result.returncode != 0
    assert "clk was timed at 833 ps, not 941 ps" in result.stdout


def test_unannotated_driver_fails(tmp_path):
    path = changed(tmp_path, "unannotated 0", "unannotated 2")
    result = run(path)
    assert result.returncode != 0
    assert "2 loaded drivers have no parasitics" in result.stdout


def test_worst_slack_not_listed_fails(tmp_path):
    path = changed(tmp_path, "23.87 16 ", "24.87 16 ")
    result = run(path)
    assert result.returncode != 0
    assert "session worst 23.87 ps" in result.stdout


def test_failing_count_mismatch_fails(tmp_path):
    path = changed(tmp_path, "failing setup 0", "failing setup 3")
    result = run(path)
    assert result.returncode != 0
    assert "0 failing setup endpoints listed, session counts 3" in result.stdout


def test_other_level_fails(tmp_path):
    result = run(CASE, level="fdc_top")
    assert result.returncode != 0
    assert "timed fdc_rx, not fdc_top" in result.stdout


def test_level_without_final_files_fails(tmp_path):
    level = tmp_path / "fdc_rx"
    (level / "final").mkdir(parents=True)
    result = subprocess.run(["make", "--no-print-directory", "path-classes", f"CLASS_LEVEL_DIR={level}",
                             f"BUILD={tmp_path}/build"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    assert result.returncode != 0
    assert f"missing {level}/final/fdc_rx.v" in result.stdout
