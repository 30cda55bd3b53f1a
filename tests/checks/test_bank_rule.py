"""Negative tests of the response bank's traffic rule"""

import json
import os
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SIMULATOR = os.environ.get("PARTITION_SIM", os.path.join(ROOT, "tools", "hooks", "partition_sim.sh"))
BENCH_FILES = ["tb/macros/fakeram_256x128.v", "tb/fdc_ref_pkg.sv", "tb/fdc_rx_tb.sv"]
# The RTL instantiates the kit's clock gate cell, whose model comes from the
# platform. It goes first, so that its time unit holds for the RTL too.
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
CELL_MODELS = [os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
ASSERTION = "fdc_bank: response word into a full queue"
# Mutants that change a queue entry only when the bank is read with one or two words queued
QUEUE_MUTANTS = {
    "stray address bit": ("      queued_address[tail] <= write_address;\n",
                          "      queued_address[tail] <= write_address;\n"
                          "      queued_address[1][2] <= write_address[2];\n"),
    "data written every cycle": ("      queued_data[tail] <= write_data;\n    end\n",
                                 "    end\n    queued_data[tail] <= write_data;\n"),
}


def run_bench(folder, test, bank=None):
    """Run the partition testbench once. Returns the exit code and the output lines."""
    assert os.access(SIMULATOR, os.X_OK), f"no simulator hook at {SIMULATOR}"
    design = json.load(open(os.path.join(ROOT, "designs", "fdc_rx.json")))
    files = CELL_MODELS + [os.path.join(ROOT, name) for name in design["files"] + BENCH_FILES]
    if bank:
        files = [bank if os.path.basename(name) == "fdc_bank.sv" else name for name in files]
    listing = folder / f"{test}.f"
    listing.write_text("\n".join(files) + "\n")

    print(f"simulating +test={test} in {folder}")
    result = subprocess.run([SIMULATOR, str(listing), "fdc_rx_tb", f"+test={test}"], cwd=folder,
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    print(result.stderr)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def test_rule_edge_passes(tmp_path):
    code, lines = run_bench(tmp_path, "rule_edge")
    assert code == 0
    assert lines and lines[-1] == "BENCH PASS"
    assert not any(ASSERTION in line for line in lines)


def test_rule_break_fails_on_the_assertion(tmp_path):
    code, lines = run_bench(tmp_path, "rule_break")
    assert code != 0
    assert "BENCH PASS" not in lines
    assert any(ASSERTION in line for line in lines), "the bank's assertion did not report the fourth word"


@pytest.mark.parametrize("name", sorted(QUEUE_MUTANTS))
def test_rule_edge_catches_queue_mutant(tmp_path, name):
    old, new = QUEUE_MUTANTS[name]
    text = open(os.path.join(ROOT, "rtl", "fdc_bank.sv")).read()
    assert text.count(old) == 1
    bank = tmp_path / "fdc_bank.sv"
    bank.write_text(text.replace(old, new))

    code, lines = run_bench(tmp_path, "rule_edge", str(bank))
    assert code != 0 or "BENCH PASS" not in lines
    assert "BENCH FAIL" in lines
