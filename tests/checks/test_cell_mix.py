"""Negative tests of the cell mix check"""

import re

from conftest import built, run_script

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(text):
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    return start, end


def test_added_hold_buffers_fail(tmp_path):
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()

    # Add one hold-named buffer for every logic cell, which puts well over a
    # third of the cell area into hold buffers
    start, end = components(text)
    masters = re.findall(r"^    - \S+ (\S+)", text[start.end():end], re.M)
    added = sum(1 for master in masters if not PHYSICAL.match(master))
    extra = "".join(f"    - hold{900000 + index} BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;\n"
                    for index in range(added))
    count = int(start.group(1)) + added
    text = text[:start.start()] + f"COMPONENTS {count} ;\n" + text[start.end():end] + extra + text[end:]
    path = tmp_path / "fdc_rx.def"
    path.write_text(text)

    code, items = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))
    assert code != 0
    assert items["fdc_rx hold buffers"][0] == "FAIL"
    assert items["fdc_rx SLVT cells"][0] == "PASS"


def test_slvt_swap_fails(tmp_path):
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()

    # Move every logic cell of the RVT library to SLVT
    start, end = components(text)

    def swap(match):
        master = match.group(2)
        return match.group(0) if PHYSICAL.match(master) else f"{match.group(1)}{master[:-2]}_SL "

    body = re.sub(r"^(    - \S+ )(\S+_R) ", swap, text[start.end():end], flags=re.M)
    path = tmp_path / "fdc_rx.def"
    path.write_text(text[:start.end()] + body + text[end:])

    code, items = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))
    assert code != 0
    assert items["fdc_rx SLVT cells"][0] == "FAIL"


def test_missing_def_fails(tmp_path):
    code, items = run_script("cell_mix.py", "--top-def", str(tmp_path / "none.def"))
    assert code != 0
    assert items["fdc_top cells"][0] == "FAIL"
