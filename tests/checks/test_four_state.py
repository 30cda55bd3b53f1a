"""Negative tests of the four-state reset check"""

import os
import re
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "checks", "four_state.sh")
RELEASE_LOAD = "cfg_toggle <= ~release_edge & ~cfg_toggle;"


def run_four_state(*args, env=None):
    result = subprocess.run([SCRIPT, *args], cwd=ROOT, capture_output=True, text=True, timeout=900, env=env)
    print(result.stdout)
    lines = result.stdout.strip().splitlines()
    assert lines and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]), "no summary line"
    items = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (.*?): ", line)
        if match:
            items[match.group(2)] = match.group(1)
    return result.returncode, items


def test_rtl_passes(tmp_path):
    code, items = run_four_state("--work", str(tmp_path))
    assert code == 0 and items and all(state == "PASS" for state in items.values())


def test_divider_without_release_load_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    source = rtl / "fdc_clkrst.sv"
    text = source.read_text()
    assert RELEASE_LOAD in text
    source.write_text(text.replace(RELEASE_LOAD, "cfg_toggle <= ~cfg_toggle;"))

    code, items = run_four_state("--rtl", str(rtl), "--work", str(tmp_path / "run"))
    assert code != 0
    assert items.get("cfg_clk known after reset") == "FAIL"


def test_missing_simulator_fails(tmp_path):
    env = dict(os.environ, FOUR_STATE_SIM=str(tmp_path / "none"))
    code, items = run_four_state("--work", str(tmp_path), env=env)
    assert code != 0 and items.get("simulator") == "FAIL"
