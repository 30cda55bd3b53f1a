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


def test_spares_are_not_counted(tmp_path):
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()
    path = tmp_path / "fdc_rx.def"
    path.write_text(text)
    _code, before = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))

    # Add a group's worth of SLVT cells named as spares, and as many named otherwise
    start, end = components(text)
    spares = "".join(f"    - spare_{group:02d}_inv2 INVx2_ASAP7_75t_SL + FIXED ( 0 0 ) N ;\n" for group in range(15))
    others = "".join(f"    - extra_{index} INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;\n" for index in range(15))
    count = int(start.group(1)) + 30
    path.write_text(text[:start.start()] + f"COMPONENTS {count} ;\n" + text[start.end():end] + spares + others
                    + text[end:])
    _code, after = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))

    old = slvt_counts(before)
    new = slvt_counts(after)
    assert new == [old[0] + 15, old[1] + 15, old[2], old[3] + 15]
    assert f"{old[3] + 15} unused spare cells not counted" in after["fdc_rx hold buffers"][1]


def slvt_counts(items):
    """SLVT cells, cells, used spares and unused spares of the SLVT figure."""
    match = re.search(r"\((\d+) of (\d+), (\d+) used spare cells among them; \d+ taps and fill, (\d+) unused spare",
                      items["fdc_rx SLVT cells"][1])
    assert match, "no counts in the SLVT figure"
    return [int(value) for value in match.groups()]


def test_used_spares_are_counted(tmp_path):
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()
    path = tmp_path / "fdc_rx.def"
    path.write_text(text)
    _code, before = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))

    # Add three SLVT spares: the first drives the second, whose output is open,
    # and a tie-low cell whose tie net reaches a design cell
    start, end = components(text)
    added = ("    - spare_90_inv2 INVx2_ASAP7_75t_SL + FIXED ( 0 0 ) N ;\n"
             "    - spare_90_buf2 BUFx2_ASAP7_75t_SL + FIXED ( 0 0 ) N ;\n"
             "    - spare_90_tielo TIELOx1_ASAP7_75t_SL + FIXED ( 0 0 ) N ;\n"
             "    - extra_load INVx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
    text = text[:start.start()] + f"COMPONENTS {int(start.group(1)) + 4} ;\n" + text[start.end():end] + added \
        + text[end:]
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    added = ("    - spare_90_used ( spare_90_inv2 Y ) ( spare_90_buf2 A ) + USE SIGNAL ;\n"
             "    - spare_90_tie_lo ( spare_90_tielo L ) ( spare_90_inv2 A ) ( extra_load A ) + USE SIGNAL ;\n")
    text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 2} ;\n" + added + text[nets.end():]
    path.write_text(text)
    _code, after = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))

    old = slvt_counts(before)
    new = slvt_counts(after)
    assert new == [old[0] + 2, old[1] + 3, old[2] + 2, old[3] + 1]
    assert f"{old[2] + 2} used spare cells counted as design cells" in after["fdc_rx hold buffers"][1]


def with_spare_buffers(text, count, master="BUFx2_ASAP7_75t_R"):
    """The DEF with a chain of count used spare buffers into one design cell."""
    start, end = components(text)
    added = "".join(f"    - spare_90_buf_{index} {master} + FIXED ( 0 0 ) N ;\n" for index in range(count))
    added += "    - extra_load INVx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
    text = text[:start.start()] + f"COMPONENTS {int(start.group(1)) + count + 1} ;\n" + text[start.end():end] \
        + added + text[end:]
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    added = "".join(f"    - spare_90_hop_{index} ( spare_90_buf_{index} Y ) ( spare_90_buf_{index + 1} A ) "
                    "+ USE SIGNAL ;\n" for index in range(count - 1))
    added += f"    - spare_90_end ( spare_90_buf_{count - 1} Y ) ( extra_load A ) + USE SIGNAL ;\n"
    return text[:nets.start()] + f"NETS {int(nets.group(1)) + count} ;\n" + added + text[nets.end():]


def hold_counts(items):
    """Hold cells and used spare buffers among them, of the partition's hold figure."""
    match = re.search(r"\((\d+) cells, (\d+) used spare buffers among them", items["fdc_rx hold buffers"][1])
    assert match, "no counts in the hold figure"
    return [int(value) for value in match.groups()]


def test_used_spare_buffer_is_a_hold_buffer(tmp_path):
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()
    path = tmp_path / "fdc_rx.def"
    path.write_text(text)
    _code, before = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))

    path.write_text(with_spare_buffers(text, 2))
    _code, after = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))
    old = hold_counts(before)
    assert hold_counts(after) == [old[0] + 2, old[1] + 2]


def test_used_spare_buffers_fail_the_hold_share(tmp_path):
    # Wire in a spare buffer for every three logic cells, which takes the
    # hold share over its bound only if they count as hold buffers
    text = open(built("build/fdc_rx/final/fdc_rx.def")).read()
    start, end = components(text)
    masters = re.findall(r"^    - \S+ (\S+)", text[start.end():end], re.M)
    count = sum(1 for master in masters if not PHYSICAL.match(master)) // 3
    path = tmp_path / "fdc_rx.def"
    path.write_text(with_spare_buffers(text, count, "BUFx4_ASAP7_75t_R"))

    code, items = run_script("cell_mix.py", "--level", "fdc_rx", "--rx-def", str(path))
    assert code != 0
    state, figure = items["fdc_rx hold buffers"]
    assert state == "FAIL" and f", {count} used spare buffers among them" in figure
    assert items["fdc_rx SLVT cells"][0] == "PASS"
