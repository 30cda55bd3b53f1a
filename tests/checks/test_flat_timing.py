"""Negative tests of the flat timing check"""

from conftest import run_script


def test_short_period_fails(slowed_partition):
    code, items = run_script("flat_timing.py", *slowed_partition)
    assert code != 0
    state, figure = items["SS setup WNS"]
    # The 400 ps cut alone brings the slack below -300 ps
    assert state == "FAIL" and float(figure.split()[0]) < -300
    assert items["SS setup TNS"][0] == "FAIL"
    assert items["SS skew"][0] == "FAIL"
    assert items["SS parasitics"][0] == "PASS"


def test_missing_parasitics_fail(tmp_path):
    code, items = run_script("flat_timing.py", "--top-spef", str(tmp_path / "none.spef"), "--out", str(tmp_path))
    assert code != 0
    assert items["SS session"][0] == "FAIL" and "none.spef" in items["SS session"][1]
    assert items["FF session"][0] == "FAIL"


def test_missing_top_folder_fails(tmp_path):
    code, items = run_script("flat_timing.py", "--top-dir", str(tmp_path / "none"), "--out", str(tmp_path))
    assert code != 0
    state, figure = items["SS session"]
    assert state == "FAIL" and str(tmp_path / "none" / "final" / "fdc_top.v") in figure
