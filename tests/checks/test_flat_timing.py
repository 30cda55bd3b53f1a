"""Negative tests of the flat timing check"""

import os
import sys

from conftest import PERIOD, ROOT, SHORT_PERIOD, run_script

sys.path.insert(0, os.path.join(ROOT, "checks"))
import timing_session  # noqa: E402

FASTER_PERIOD = 833


def test_short_period_fails(slowed_partition):
    code, items = run_script("flat_timing.py", *slowed_partition)
    assert code != 0
    assert items["SS clk period"] == ("PASS", f"clk {SHORT_PERIOD} ps (bound clk {SHORT_PERIOD} ps)")
    state, figure = items["SS setup WNS"]
    # The 500 ps cut alone brings the slack below -300 ps
    assert state == "FAIL" and float(figure.split()[0]) < -300
    assert items["SS setup TNS"][0] == "FAIL"
    assert items["SS skew"][0] == "FAIL"
    assert items["SS parasitics"][0] == "PASS"


def test_grade_reaches_the_session(tmp_path):
    # Time the partition at both grades in one folder, so that a result of
    # one grade would be reused for the other if the period were not part of
    # the session's digest
    options = ["--level", "fdc_rx", "--corners", "SS", "--out", str(tmp_path)]
    slack = {}
    for period in (PERIOD, FASTER_PERIOD):
        code, items = run_script("flat_timing.py", *options, "--period", str(period))
        assert items["SS clk period"] == ("PASS", f"clk {period} ps (bound clk {period} ps)")
        slack[period] = float(items["SS setup WNS"][1].split()[0])
    assert open(tmp_path / "fdc_rx" / "SS" / "session.log").read().count("clk period 833 ps") == 1

    # The 108 ps cut takes at least the 60% of it that a port path loses
    assert 0.6 * (PERIOD - FASTER_PERIOD) - 0.1 <= slack[PERIOD] - slack[FASTER_PERIOD] <= PERIOD - FASTER_PERIOD + 0.1


def test_session_at_another_period_fails(tmp_path):
    (tmp_path / "summary.txt").write_text("period clk 941\nperiod cfg_clk 1882\nsetup_wns 10\nsetup_tns 0\n"
                                          "hold_wns 5\nhold_tns 0\nunannotated 0\n")
    tally = timing_session.Tally()
    timing_session.check_period(tally, "SS clk period", str(tmp_path), FASTER_PERIOD)
    assert tally.lines == ["FAIL SS clk period: cfg_clk 1882 ps, clk 941 ps (bound clk 833 ps, cfg_clk 1666 ps)"]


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
