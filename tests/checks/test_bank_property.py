"""Negative tests of the bank property check"""

import os
import shutil

from conftest import ROOT, run_script

READ_ENABLE = "& ~read_enable;"
DRAIN = "(occupancy != 2'd0) & ~read_enable"


def test_queue_mutants_proved_with_spaced_words(tmp_path):
    code, items = run_script("bank_property.py", "--rule", "spaced", "--work", str(tmp_path))
    assert code == 0
    assert [items[name][0] for name in ("traffic rule", "mutant 90", "mutant 95")] == ["PASS"] * 3
    assert "fails as expected" in items["mutant 95 without the rule"][1]


def test_mutant_seen_within_the_rule_fails(tmp_path):
    code, items = run_script("bank_property.py", "--mutant", "write while read", READ_ENABLE, "& read_enable;",
                             "--work", str(tmp_path))
    assert code == 1
    assert items["traffic rule"][0] == "PASS"
    state, text = items["write while read"]
    assert state == "FAIL" and text.startswith("counterexample")


def test_mutant_that_does_not_parse_fails(tmp_path):
    code, items = run_script("bank_property.py", "--mutant", "broken", READ_ENABLE, "& ~read_enable",
                             "--work", str(tmp_path))
    assert code == 1
    state, text = items["broken"]
    assert state == "FAIL" and "counterexample" not in text


def test_absent_text_fails(tmp_path):
    code, items = run_script("bank_property.py", "--mutant", "absent", "queued_data[head] <= 0;", "x",
                             "--work", str(tmp_path))
    assert code == 1
    assert items["mutants"][0] == "FAIL"


def test_missing_prover_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("PROPERTY_SBY", str(tmp_path / "none"))
    code, items = run_script("bank_property.py", "--work", str(tmp_path))
    assert code == 1
    state, text = items["traffic rule"]
    assert state == "FAIL" and "no prover command" in text


def test_bank_that_drains_late_fails(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    shutil.copy(os.path.join(ROOT, "rtl", "fdc_sram_1p_256x128.sv"), rtl)
    text = open(os.path.join(ROOT, "rtl", "fdc_bank.sv")).read()
    assert text.count(DRAIN) == 1

    # Write the queue head only when both entries are full
    (rtl / "fdc_bank.sv").write_text(text.replace(DRAIN, "(occupancy == 2'd2) & ~read_enable"))

    code, items = run_script("bank_property.py", "--rtl", str(rtl), "--work", str(tmp_path / "run"))
    assert code == 1
    state, text = items["traffic rule"]
    assert state == "FAIL" and text.startswith("counterexample")
