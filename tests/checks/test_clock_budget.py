"""Negative tests of the clock budget check"""

import os
import sys

from conftest import ROOT, run_script

sys.path.insert(0, os.path.join(ROOT, "checks"))
import clock_budget  # noqa: E402
import timing_session  # noqa: E402

FLOP = "SDFHx1_ASAP7_75t_L"


def test_slowed_leaf_fails(slowed_partition):
    code, items = run_script("clock_budget.py", *slowed_partition)
    assert code != 0
    assert items["SS fdc_rx alone skew"][0] == "FAIL"
    assert items["SS fdc_rx alone sinks after its clk pin"][0] == "FAIL"
    assert items["SS fdc_rx alone SRAM clock pins"][0] == "PASS"


def flat_arrivals(path):
    """A flat tree that meets every budget but four."""
    lines = []
    for instance in timing_session.PARTITIONS:
        lines.append(f"entry {instance}/clkbuf_0_clk/A BUFx12f_ASAP7_75t_R 195.0 205.0")
        for index in range(4):
            lines.append(f"clk {instance}/flop_{index}/CLK {FLOP} {400 + 5 * index} {410 + 5 * index}")
        # The SRAM of u_rx2 is clocked ahead of its flops
        sram = 398.0 if instance == "u_rx2" else 410.0
        lines.append(f"clk {instance}/g_lane[0].u_bank.u_sram.u_macro/clk fakeram_256x128 {sram - 5} {sram + 5}")
    for index in range(4):
        lines.append(f"clk store.flop_{index}/CLK {FLOP} 415.0 425.0")
    # A store SRAM 35 ps and a cfg_clk flop 33 ps from the top flops' mean
    lines.append("clk store.sram_0/rclk fakeregfile_128x64 380.0 390.0")
    lines.append("clk store.sram_0/wclk fakeregfile_128x64 400.0 410.0")
    # A store SRAM hung on the cfg_clk tree
    lines.append("cfg_clk store.sram_1/rclk fakeregfile_128x64 410.0 420.0")
    lines.append(f"cfg_clk cfg.flop_0/CLK {FLOP} 448.0 458.0")
    lines.append(f"cfg_clk cfg.flop_1/CLK {FLOP} 420.0 430.0")
    lines.append("clk root.gate/CLK ICGx1_ASAP7_75t_R 10.0 12.0")
    path.write_text("\n".join(lines) + "\n")


def test_flat_offsets_fail(tmp_path):
    flat_arrivals(tmp_path / "arrivals.txt")
    tally = timing_session.Tally()
    clock_budget.check_flat(tally, "SS", str(tmp_path))
    failed = sorted(line.split(":")[0][5:] for line in tally.lines if line.startswith("FAIL"))
    assert failed == ["SS cfg_clk flops", "SS flat SRAM clock pins on clk", "SS store SRAM clock pins",
                      "SS u_rx2 SRAM clock pins"]
    assert tally.passed > 10


def test_missing_netlist_fails(tmp_path):
    code, items = run_script("clock_budget.py", "--rx-netlist", str(tmp_path / "none.v"), "--out", str(tmp_path))
    assert code != 0
    assert items["SS flat session"][0] == "FAIL" and items["SS fdc_rx alone session"][0] == "FAIL"


def test_missing_top_folder_fails(tmp_path):
    code, items = run_script("clock_budget.py", "--top-dir", str(tmp_path / "none"), "--rx-dir", str(tmp_path / "none"),
                             "--out", str(tmp_path))
    assert code != 0
    state, figure = items["SS flat session"]
    assert state == "FAIL" and str(tmp_path / "none" / "final" / "fdc_top.spef") in figure
    state, figure = items["SS fdc_rx alone session"]
    assert state == "FAIL" and str(tmp_path / "none" / "final" / "fdc_rx.v") in figure
