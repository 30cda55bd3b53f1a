"""Shared inputs of the timing check tests"""

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
# The specification's clk period, and one 500 ps shorter
PERIOD = 941
SHORT_PERIOD = 441
# A leaf of the partition's tree, slowed by a weak delay cell in its place
LEAF = re.compile(r"^(\s*)BUFx\w+_ASAP7_75t_R( clkbuf_leaf_10_clk )", re.M)
DELAY_CELL = "HB1xp67_ASAP7_75t_R"


def run_script(name, *args):
    """Run one check script. Returns its exit code and {item: PASS or FAIL}."""
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", name), *args], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    print(result.stdout)
    print(result.stderr)
    lines = result.stdout.strip().splitlines()
    assert lines and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]), "no summary line"
    items = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (.*?): (.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    return result.returncode, items


def built(path):
    path = os.path.join(ROOT, path)
    if not os.path.exists(path):
        pytest.fail(f"{path} is missing; route the level first")
    return path


@pytest.fixture(scope="session")
def slowed_partition(tmp_path_factory):
    """The routed partition at a shorter period and with one slowed clock leaf.

    The period reaches the constraints through the checks' own option. The
    timing and the clock tests share its session folder, so that the second
    script reuses the first one's session.
    """
    folder = tmp_path_factory.mktemp("slowed")

    # Put a delay cell in place of one leaf buffer
    netlist = open(built("build/fdc_rx/final/fdc_rx.v")).read()
    netlist, count = LEAF.subn(rf"\1{DELAY_CELL}\2", netlist)
    assert count == 1
    (folder / "fdc_rx.v").write_text(netlist)

    # Copy the parasitics beside the netlist, so that a rebuild of the
    # partition during the tests cannot pair them wrongly
    shutil.copy(built("build/fdc_rx/final/fdc_rx.spef"), folder / "fdc_rx.spef")

    return ["--level", "fdc_rx", "--corners", "SS", "--period", str(SHORT_PERIOD),
            "--rx-netlist", str(folder / "fdc_rx.v"), "--rx-spef", str(folder / "fdc_rx.spef"),
            "--out", str(folder / "out")]
