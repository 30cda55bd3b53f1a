"""Negative tests of the scan shift simulation"""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import layout  # noqa: E402

SCRIPT = os.path.join(ROOT, "checks", "scan_shift.py")


def placed_def(level):
    path = os.path.join(ROOT, "build", level, "5_place.def")
    if not os.path.exists(path):
        pytest.fail(f"placed DEF {path} is missing; place {level} first")
    return path


def run_shift(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout)
    lines = result.stdout.strip().splitlines()
    assert lines and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]), "no summary line"
    items = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (.*?): ", line)
        if match:
            items[match.group(2)] = match.group(1)
    return result.returncode, items


def test_cut_chain_fails(tmp_path):
    # Write the top's netlist and tie the input of chain 17 low
    netlist = tmp_path / "fdc_top.v"
    env = dict(os.environ, CHECK_DEF=placed_def("fdc_top"), CHECK_NETLIST=str(netlist),
               CHECK_LEFS=" ".join(os.path.abspath(os.path.join(ROOT, lef))
                                   for lef in layout.CELL_LEFS + layout.MACRO_LEFS["fdc_top"]))
    subprocess.run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit",
                    os.path.join(ROOT, "checks", "write_netlist.tcl")], env=env, cwd=ROOT, check=True,
                   capture_output=True, timeout=300)
    text = netlist.read_text()
    assert ".A(scan_in[17])" in text
    netlist.write_text(text.replace(".A(scan_in[17])", ".A(1'b0)"))

    code, items = run_shift("fdc_top", "--netlist", str(netlist), "--work", str(tmp_path / "run"))
    assert code != 0
    assert items.get("chain at scan_out[17]") == "FAIL"
    assert [item for item, state in items.items() if state == "FAIL"] == ["chain at scan_out[17]"]


def test_broken_trace_fails(tmp_path):
    text = open(placed_def("fdc_rx")).read()
    match = re.search(r"^    - (\S+) \([^;]* SI \)", text, re.M)
    start = text.index(match.group(0))
    end = text.index(";", start)
    text = text[:start] + re.sub(r" \( \S+ SI \)", "", text[start:end], count=1) + text[end:]
    broken = tmp_path / "fdc_rx.def"
    broken.write_text(text)

    code, items = run_shift("fdc_rx", "--def", str(broken), "--work", str(tmp_path / "run"))
    assert code != 0
    assert any(item.startswith("trace of scan_in[") and state == "FAIL" for item, state in items.items())


def test_short_scan_en_lead_fails(tmp_path):
    # Lower scan_en one clk period before the capture edge
    code, items = run_shift("fdc_rx", "--def", placed_def("fdc_rx"), "--scan-en-lead", "1",
                            "--work", str(tmp_path / "run"))
    assert code != 0
    assert [item for item, state in items.items() if state == "FAIL"] == ["scan_en before an edge"]
