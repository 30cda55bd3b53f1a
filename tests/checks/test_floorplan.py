"""Negative tests of the floorplan check"""

import math
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import floorplan  # noqa: E402
import layout  # noqa: E402

SCRIPT = os.path.join(ROOT, "checks", "floorplan.py")
FILLER = "BUFx10_ASAP7_75t_R"


def placed_def(level):
    path = os.path.join(ROOT, "build", level, "5_place.def")
    if not os.path.exists(path):
        pytest.fail(f"placed DEF {path} is missing; place {level} first")
    return open(path).read()


def flow_settings(folder, rx_layer, top_layer):
    """A route script that sets the highest layer of each level as the flow does."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "route.tcl"), "w") as out:
        out.write(f"set top_layer [dict get {{fdc_rx {rx_layer} fdc_top {top_layer}}} $level]\n"
                  "set_routing_layers -signal M2-$top_layer -clock M4-$top_layer\n"
                  "detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer\n")
    return str(folder)


def run_check(level, def_text, folder, flow):
    code, items = run_check_figures(level, def_text, folder, flow)
    return code, {item: state for item, (state, _figure) in items.items()}


def run_check_figures(level, def_text, folder, flow, *options):
    """Run the check. Returns its exit code and {item: (PASS or FAIL, figure)}."""
    path = os.path.join(folder, f"{level}.def")
    with open(path, "w") as out:
        out.write(def_text)
    result = subprocess.run([sys.executable, SCRIPT, level, "--def", path, "--flow", flow, *options],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (.*?): (.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    lines = result.stdout.strip().splitlines()
    assert lines and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]), "no summary line"
    return result.returncode, items


def failed(items, pattern):
    return [item for item, state in items.items() if state == "FAIL" and re.search(pattern, item)]


def edit_component(text, name, change):
    """Apply change to the statement of one component."""
    pattern = re.compile(rf"^    - {re.escape(name)} .*;$", re.M)
    match = pattern.search(text)
    assert match, f"component {name} not found"
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def move_component(text, name, dx=0, dy=0):
    def change(line):
        return re.sub(r"\( (-?\d+) (-?\d+) \)",
                      lambda m: f"( {int(m.group(1)) + dx} {int(m.group(2)) + dy} )", line, count=1)
    return edit_component(text, name, change)


def turn_component(text, name, orient):
    return edit_component(text, name, lambda line: re.sub(r"\) \w+ ", f") {orient} ", line, count=1))


def edit_pin(text, name, rect, at):
    pattern = re.compile(rf"^    - {re.escape(name)} \+ NET .*?;$", re.M | re.S)
    match = pattern.search(text)
    assert match, f"pin {name} not found"
    block = re.sub(r"\+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", rf"+ LAYER \1 {rect}", match.group(0))
    block = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", f"+ PLACED {at} N", block)
    return text[:match.start()] + block + text[match.end():]


def pin_y(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    assert match, f"pin {name} not found"
    return int(match.group(2))


def edit_net(text, name, change):
    pattern = re.compile(rf"^    - {re.escape(name)} \(.*?;$", re.M | re.S)
    match = pattern.search(text)
    assert match, f"net {name} not found"
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def net_with(text, connection):
    match = re.search(rf"^    - (\S+) [^;]*{re.escape(connection)}", text, re.M)
    assert match, f"no net holds {connection}"
    return match.group(1)


def sram_names(text, master):
    return re.findall(rf"^    - (\S+) {master} ", text, re.M)


@pytest.fixture(scope="module")
def rx_baseline(tmp_path_factory):
    """The placed partition with a halo on each SRAM and its utilization on target."""
    folder = tmp_path_factory.mktemp("rx_baseline")
    text = placed_def("fdc_rx")
    for name in sram_names(text, "fakeram_256x128"):
        text = edit_component(text, name, lambda line: line if "HALO" in line else
                              line[:-1] + "+ HALO 1080 1080 1080 1080 ;")

    # Add unconnected cells until the utilization reaches the target
    masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS["fdc_rx"])
    design = layout.read_def(os.path.join(ROOT, "build", "fdc_rx", "5_place.def"))
    area = sum(masters[c.master].width * masters[c.master].height for c in design.components.values())
    x0, y0, x1, y1 = design.die
    deficit = 0.54 * (x1 - x0) * (y1 - y0) - area
    filler = masters[FILLER].width * masters[FILLER].height
    count = max(0, math.ceil(deficit / filler))
    extra = "".join(f"    - test_filler_{index} {FILLER} + PLACED ( 40000 {270 * (index % 600)} ) N ;\n"
                    for index in range(count))
    text = re.sub(r"^COMPONENTS (\d+) ;\n", lambda m: f"COMPONENTS {int(m.group(1)) + count} ;\n" + extra,
                  text, count=1, flags=re.M)
    flow = flow_settings(folder / "flow", "M6", "M7")
    return text, flow


@pytest.fixture(scope="module")
def top_baseline(tmp_path_factory):
    folder = tmp_path_factory.mktemp("top_baseline")
    flow = flow_settings(folder / "flow", "M6", "M7")
    return placed_def("fdc_top"), flow


def test_routed_partition_passes_layers(tmp_path):
    path = os.path.join(ROOT, "build", "fdc_rx", "final", "fdc_rx.def")
    if not os.path.exists(path):
        pytest.fail(f"routed DEF {path} is missing; finish fdc_rx first")
    text = open(path).read()
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check("fdc_rx", text, tmp_path, flow)
    assert items.get("signal wires above M6") == "PASS"
    nets = text.index("\nNETS ")
    routed = text[:nets] + re.sub(r"(\+ ROUTED )M\d ", r"\1M7 ", text[nets:], count=1)
    code, items = run_check("fdc_rx", routed, tmp_path, flow)
    assert code != 0 and failed(items, "^signal wires above M6$")


def test_rx_baseline_passes(rx_baseline, tmp_path):
    text, flow = rx_baseline
    code, items = run_check("fdc_rx", text, tmp_path, flow)
    assert code == 0 and not failed(items, ".")


def test_top_baseline_passes(top_baseline, tmp_path):
    text, flow = top_baseline
    code, items = run_check("fdc_top", text, tmp_path, flow)
    assert code == 0 and not failed(items, ".")


def test_missing_def_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "fdc_rx", "--def", str(tmp_path / "none.def")],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL read the layout" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


def test_low_utilization_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    kept = []
    for index, line in enumerate(text.splitlines(keepends=True)):
        cell = re.match(r"^    - \S+ (\w+)_ASAP7_75t_\w+ ", line)
        if cell and index % 2 and not cell.group(1).startswith("TAPCELL"):
            continue
        kept.append(line)
    code, items = run_check("fdc_rx", "".join(kept), tmp_path, flow)
    assert code != 0 and failed(items, "^utilization$")


def test_sram_off_the_edge_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    name = sram_names(text, "fakeram_256x128")[1]
    code, items = run_check("fdc_rx", move_component(text, name, dx=-2000), tmp_path, flow)
    assert code != 0 and failed(items, re.escape(layout_name(name)) + " flush with the core edge")


def test_sram_turned_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    name = sram_names(text, "fakeram_256x128")[0]
    code, items = run_check("fdc_rx", turn_component(text, name, "N"), tmp_path, flow)
    assert code != 0 and failed(items, re.escape(layout_name(name)) + " pin edge faces the centre")


def without_blockages(text):
    """The DEF with its placement blockages removed."""
    return re.sub(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES\n", "", text, flags=re.M | re.S)


def test_sram_without_keep_out_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    name = sram_names(text, "fakeram_256x128")[2]
    stripped = edit_component(without_blockages(text), name,
                              lambda line: re.sub(r" \+ HALO( -?\d+){4}", "", line))
    code, items = run_check("fdc_rx", stripped, tmp_path, flow)
    assert code != 0 and failed(items, re.escape(layout_name(name)) + " keep-out")


def test_blockage_counts_as_keep_out(rx_baseline, tmp_path):
    text, flow = rx_baseline
    name = sram_names(text, "fakeram_256x128")[2]
    stripped = edit_component(without_blockages(text), name,
                              lambda line: re.sub(r" \+ HALO( -?\d+){4}", "", line))
    # Ring the SRAM with one blockage wider than the keep-out on every side.
    x, y = (int(value) for value in re.search(
        rf"^    - {re.escape(name)} fakeram_256x128 .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    margin = 1200
    ring = (f"BLOCKAGES 1 ;\n    - PLACEMENT RECT ( {x - margin} {y - margin} ) "
            f"( {x + 16720 + margin} {y + 84000 + margin} ) ;\nEND BLOCKAGES\n")
    stripped = stripped.replace("\nNETS ", "\n" + ring + "NETS ", 1)
    code, items = run_check("fdc_rx", stripped, tmp_path, flow)
    assert items.get(f"{layout_name(name)} keep-out") == "PASS"


def test_port_on_another_edge_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    moved = edit_pin(text, "scan_out[3]", "( 0 -12 ) ( 84 12 )", "( 0 80004 )")
    code, items = run_check("fdc_rx", moved, tmp_path, flow)
    assert code != 0 and failed(items, "^signal ports on the south edge$")


def test_flow_routing_layer_fails(rx_baseline, tmp_path):
    text, _flow = rx_baseline
    flow = flow_settings(tmp_path / "flow", "M7", "M7")
    code, items = run_check("fdc_rx", text, tmp_path, flow)
    assert code != 0 and failed(items, "^highest routing layer in the flow$")


def test_wire_above_top_layer_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    routed = edit_net(text, "scan_in[0]", lambda net: net[:-1] + "+ ROUTED M7 ( 1000 1000 ) ( 1000 5000 ) ;")
    code, items = run_check("fdc_rx", routed, tmp_path, flow)
    assert code != 0 and failed(items, "^signal wires above M6$")


def test_broken_scan_net_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    buffer = re.search(r"^    - scan_in\[1\] \( PIN scan_in\[1\] \) \( (\S+) A \)", text, re.M).group(1)
    net = net_with(text, f"( {buffer} Y )")
    broken = edit_net(text, net, lambda statement: re.sub(r" \( \S+ SI \)", "", statement))
    code, items = run_check("fdc_rx", broken, tmp_path, flow)
    assert code != 0 and failed(items, r"^chain 1 from scan_in\[1\]") and failed(items, "^scan flops on no chain$")


def test_scan_enable_cut_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    net = net_with(text, " SE )")
    cut = edit_net(text, net, lambda statement: re.sub(r" \( \S+ SE \)", "", statement, count=1))
    code, items = run_check("fdc_rx", cut, tmp_path, flow)
    assert code != 0 and failed(items, "^scan_en reaches every scan enable$")


def test_top_outline_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    squat = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                   lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {int(m.group(2)) - 4000} ) ;", text, flags=re.M)
    code, items = run_check("fdc_top", squat, tmp_path, flow)
    assert code != 0 and failed(items, "^outline$")


def test_top_port_on_another_edge_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    moved = edit_pin(text, "spec_valid", "( -12 -120 ) ( 12 120 )", "( 100008 400776 )")
    code, items = run_check("fdc_top", moved, tmp_path, flow)
    assert code != 0 and failed(items, "^signal ports on the west edge$")


def test_top_port_order_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    first, second = pin_y(text, "out_valid"), pin_y(text, "spec_valid")
    swapped = edit_pin(text, "out_valid", "( -120 -12 ) ( 120 12 )", f"( 120 {second} )")
    swapped = edit_pin(swapped, "spec_valid", "( -120 -12 ) ( 120 12 )", f"( 120 {first} )")
    code, items = run_check("fdc_top", swapped, tmp_path, flow)
    assert code != 0 and failed(items, "^port order from south to north$")


def test_store_sram_turned_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    name = sram_names(text, "fakeregfile_128x64")[0]
    code, items = run_check("fdc_top", turn_component(text, name, "N"), tmp_path, flow)
    assert code != 0 and failed(items, r"^store pair 0 ")


def test_store_sram_out_of_row_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    name = sram_names(text, "fakeregfile_128x64")[3]
    code, items = run_check("fdc_top", move_component(text, name, dy=2160), tmp_path, flow)
    assert code != 0 and failed(items, "^store SRAMs in one row$")


def test_partition_turned_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    code, items = run_check("fdc_top", turn_component(text, "u_rx2", "N"), tmp_path, flow)
    assert code != 0 and failed(items, "^u_rx2 placement$") and failed(items, "^u_rx2 port edge against the band$")


def test_partition_off_the_band_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    code, items = run_check("fdc_top", move_component(text, "u_rx0", dy=2160), tmp_path, flow)
    assert code != 0 and failed(items, "^u_rx0 port edge against the band$")


def test_wide_channel_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    code, items = run_check("fdc_top", move_component(text, "u_rx3", dx=-8000), tmp_path, flow)
    assert code != 0 and failed(items, "^channel u_rx3 to the east die edge$")


def test_top_flow_routing_layer_fails(top_baseline, tmp_path):
    text, _flow = top_baseline
    flow = flow_settings(tmp_path / "flow", "M6", "M6")
    code, items = run_check("fdc_top", text, tmp_path, flow)
    assert code != 0 and failed(items, "^highest routing layer in the flow$")


def test_top_broken_scan_net_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    net = net_with(text, " SI )")
    broken = edit_net(text, net, lambda statement: re.sub(r" \( \S+ SI \)", "", statement, count=1))
    code, items = run_check("fdc_top", broken, tmp_path, flow)
    assert code != 0 and failed(items, r"^chain \d from scan_in\[1[6-9]\]")
    assert failed(items, "^scan flops on no chain$")


def scan_in_drives(text, port, master, pin):
    """Move one input of the first cell of a master, spares left out, onto the net of a scan_in port."""
    match = re.search(rf"^    - ((?!spare_)\S+) {master}\S* ", text, re.M)
    assert match, f"no {master} cell"
    connection = f"( {match.group(1)} {pin} )"
    return move_pin(text, connection, net_with(text, connection), port), f"{layout_name(match.group(1))}/{pin}"


def test_scan_in_to_a_flop_input_fails(rx_baseline, tmp_path):
    text, flow = rx_baseline
    changed, sink = scan_in_drives(text, "scan_in[1]", "SDFH", "D")
    code, items = run_check_figures("fdc_rx", changed, tmp_path, flow)
    assert code != 0
    state, figure = items["scan_in reaches only scan inputs"]
    assert state == "FAIL" and f"first scan_in[1] reaches {sink} " in figure


@pytest.mark.parametrize("master, pin", [("SDFH", "D"), ("NAND2", "A"), ("fakeregfile_128x64", "wdata_in[0]")])
def test_top_scan_in_to_a_functional_input_fails(master, pin, top_baseline, tmp_path):
    text, flow = top_baseline
    changed, sink = scan_in_drives(text, "scan_in[17]", master, pin)
    code, items = run_check_figures("fdc_top", changed, tmp_path, flow)
    assert code != 0
    state, figure = items["scan_in reaches only scan inputs"]
    assert state == "FAIL" and f"first scan_in[17] reaches {sink} " in figure
    assert items["scan_in reaches only scan inputs in the partition's DEF"][0] == "PASS"


def test_partition_scan_in_to_a_flop_input_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    changed, sink = scan_in_drives(placed_def("fdc_rx"), "scan_in[2]", "SDFH", "D")
    partition = tmp_path / "partition"
    partition.mkdir()
    (partition / "fdc_rx.def").write_text(changed)
    code, items = run_check_figures("fdc_top", text, tmp_path, flow, "--partition-def", str(partition / "fdc_rx.def"))
    assert code != 0
    assert items["scan_in reaches only scan inputs"][0] == "PASS"
    state, figure = items["scan_in reaches only scan inputs in the partition's DEF"]
    assert state == "FAIL" and f"first scan_in[2] reaches {sink} " in figure


def test_partition_chain_cut_fails(top_baseline, tmp_path):
    text, flow = top_baseline
    net = net_with(text, "( u_rx1 scan_in[1] )")
    cut = edit_net(text, net, lambda statement: statement.replace(" ( u_rx1 scan_in[1] )", ""))
    code, items = run_check("fdc_top", cut, tmp_path, flow)
    assert code != 0 and failed(items, r"^partition chain scan_in\[5\] through u_rx1")


def layout_name(name):
    return name.replace("\\", "")


def edit_nets(text, change):
    """Apply change to every net statement, and drop the nets left with no pin."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    nets = []
    for statement in re.findall(r"    - .*?;\n", text[start.end():end], re.S):
        statement = change(statement)
        if re.match(r"    - \S+ \(", statement):
            nets.append(statement)
    return text[:start.start()] + f"NETS {len(nets)} ;\n" + "".join(nets) + text[end:]


def drop_instances(text, pattern):
    """The DEF without the components whose names match, and without their net pins."""
    name = re.compile(pattern)
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    kept = [line for line in text[start.end():end].splitlines(keepends=True)
            if not (line.startswith("    - ") and name.fullmatch(layout_name(line.split()[1])))]
    assert len(kept) < int(start.group(1)), f"no component matches {pattern}"
    text = text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[end:]
    return edit_nets(text, lambda statement: re.sub(
        r" \( (\S+) \S+ \)", lambda m: "" if name.fullmatch(layout_name(m.group(1))) else m.group(0), statement))


def def_name(name):
    """Pattern of an instance name as the DEF writes it, with or without escapes."""
    return "".join(rf"\\?{re.escape(char)}" if char in "[]" else re.escape(char) for char in name)


@pytest.mark.parametrize("level", ["fdc_rx", "fdc_top"])
def test_missing_spare_group_fails(level, tmp_path):
    text = drop_instances(placed_def(level), r"spare_05_\w+")
    assert "spare_05_" not in text
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures(level, text, tmp_path, flow)
    assert code != 0
    state, figure = items["spare groups"]
    assert state == "FAIL" and "group 05 missing" in figure
    state, figure = items["spare cells by kind"]
    assert state == "FAIL" and f"flop_0 {floorplan.SPARE_GROUPS[level] - 1}," in figure


# The revision of the sources, and the one that swapping bits 0 to 2 gives
BUILT_REVISION = floorplan.rtl_revision(os.path.join(ROOT, "rtl"))
SWAPPED_REVISION = BUILT_REVISION ^ 0x07


def revision_line(value):
    return f"  localparam logic [7:0] REVISION = 8'h{value:02x};"


def test_revision_bit_on_the_wrong_cell_fails(tmp_path):
    assert BUILT_REVISION, "the test moves a bit from its tie-high cell"
    bit = (BUILT_REVISION & -BUILT_REVISION).bit_length() - 1
    text = placed_def("fdc_top")
    high = def_name(f"u_cfg.u_revision.g_bit[{bit}].u_high")
    low = def_name(f"u_cfg.u_revision.g_bit[{bit}].u_low")
    match = re.search(rf"^    - ({low}) ", text, re.M)
    assert match, "the placed top has no revision cells"
    low_written = match.group(1)

    # Free the tie-low cell's output, then move the bit's net from the tie-high cell to it
    text = edit_nets(text, lambda statement: re.sub(rf" \( {low} L \)", "", statement))
    moved = []
    text = edit_nets(text, lambda statement: re.sub(
        rf" \( {high} H \)", lambda m: moved.append(1) or f" ( {low_written} L )", statement))
    assert moved == [1]

    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_top", text, tmp_path, flow)
    assert code != 0
    state, figure = items[f"revision bit {bit}"]
    assert state == "FAIL" and figure.startswith("on u_low,")
    assert items["revision field"] == ("FAIL", f"8'h{BUILT_REVISION ^ (1 << bit):02x} (bound 8'h{BUILT_REVISION:02x})")
    assert all(items[f"revision bit {other}"][0] == "PASS" for other in range(8) if other != bit)


def move_pin(text, pin, source, target):
    """Take one instance pin off the net source and put it on the net target."""
    text = edit_net(text, source, lambda statement: statement.replace(f" {pin}", "", 1))
    return edit_net(text, target, lambda statement: statement.replace(" (", f" {pin} (", 1))


def spare_clocked_by_tie(text):
    text = edit_nets(text, lambda statement: statement.replace(" ( spare_03_flop_0 CLK )", ""))
    return edit_net(text, "spare_03_tie_lo", lambda statement: statement.replace(" (", " ( spare_03_flop_0 CLK ) (", 1))


def spare_output_used(text):
    text = edit_net(text, "spare_03_tie_lo", lambda statement: statement.replace(" ( spare_03_buf2 A )", ""))
    text = text.replace("\nEND NETS", "\n    - spare_03_used ( spare_03_inv2 Y ) ( spare_03_buf2 A ) + USE SIGNAL ;"
                        "\nEND NETS", 1)
    return edit_nets(text, lambda statement: statement)


def spare_in_blockage(text):
    x0, y0, x1, y1 = (int(value) for value in re.search(
        r"^    - PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups())
    return edit_component(text, "spare_03_xor2", lambda line: re.sub(
        r"\( -?\d+ -?\d+ \)", f"( {(x0 + x1) // 2} {(y0 + y1) // 2} )", line, count=1))


SPARE_FAULTS = {
    "placed": (lambda text: edit_component(text, "spare_03_nand2_0", lambda line: line.replace("+ FIXED", "+ PLACED")),
               "spare cells FIXED", "not spare_03_nand2_0"),
    "out of its rows": (lambda text: move_component(text, "spare_03_xor2", dy=2700),
                        "spare groups in two abutting rows", "03 spans rows"),
    "in a blockage": (spare_in_blockage,
                      "spare cells clear of blockages and halos", "spare_03_xor2 in "),
    "on another tie": (lambda text: move_pin(text, "( spare_03_nand2_0 A )", "spare_03_tie_lo", "spare_04_tie_lo"),
                       "spare inputs on their own group's tie-low net", "spare_04_tie_lo also reaches spare_03_nand2_0/A"),
    "output used": (spare_output_used, "spare outputs with a load", "spare_03_inv2/Y on spare_03_used"),
    "clocked by a tie": (spare_clocked_by_tie, "spare flop clocks", "spare_03_flop_0 clocked by tie spare_03_tielo"),
}


@pytest.mark.parametrize("fault", SPARE_FAULTS)
def test_spare_fault_fails(fault, tmp_path):
    change, item, message = SPARE_FAULTS[fault]
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_rx", change(placed_def("fdc_rx")), tmp_path, flow)
    assert code != 0
    state, figure = items[item]
    assert state == "FAIL" and message in figure


def top_flops_moved_to_clk(text):
    text = edit_nets(text, lambda statement: re.sub(r" \( spare_\d\d_flop_1 CLK \)", "", statement))
    pins = "".join(f" ( spare_{group:02d}_flop_1 CLK )" for group in range(floorplan.SPARE_GROUPS["fdc_top"]))
    clock = net_with(text, "( spare_00_flop_0 CLK )")
    return edit_net(text, clock, lambda statement: statement.replace(" (", pins + " (", 1))


def top_flops_unclocked_but_one(text):
    return edit_nets(text, lambda statement: re.sub(r" \( spare_(0[1-9]|1\d|20)_flop_1 CLK \)", "", statement))


TOP_CLOCK_FAULTS = {
    "flop_1 on clk": (top_flops_moved_to_clk, " registers, 0 spare flops", "21 on the other clock"),
    "one flop_1 on cfg_clk": (top_flops_unclocked_but_one, "to 1 spare flops", "20 without a clock"),
}


@pytest.mark.parametrize("fault", TOP_CLOCK_FAULTS)
def test_spare_flop_distance_by_clock_fails(fault, tmp_path):
    change, distance, clocks = TOP_CLOCK_FAULTS[fault]
    text = placed_def("fdc_top")
    assert re.search(r"\( u_clkrst\.u_cfg_gate\.u_cell GCLK \)[^;]*\( spare_00_flop_1 CLK \)", text), \
        "the placed top has no flop_1 on cfg_clk"

    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_top", change(text), tmp_path, flow)
    assert code != 0
    state, figure = items["cfg_clk register to the nearest spare flop on cfg_clk"]
    assert state == "FAIL" and distance in figure
    if "max" in figure:
        assert float(re.search(r"max (\S+) um", figure).group(1)) > floorplan.SPARE_FLOP_DISTANCE
    state, figure = items["spare flop clocks"]
    assert state == "FAIL" and clocks in figure
    assert items["clk register to the nearest spare flop on clk"][0] == "PASS"
    assert items["register clocks traced to a root"][0] == "PASS"


def test_group_by_an_sram_fails(tmp_path):
    text = placed_def("fdc_rx")
    path = tmp_path / "placed.def"
    path.write_text(text)
    masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS["fdc_rx"])
    design = layout.read_def(str(path))
    groups, _odd = floorplan.spare_groups(design)
    box = floorplan.group_box(groups["03"], masters)
    srams = sorted(layout.placed_box(c, masters) for c in design.components.values()
                   if floorplan.SRAM_MASTERS.match(c.master))

    # Move group 03 to 2 um east of the west SRAM that is lowest, two rows at a time
    sram = srams[0]
    units = int(design.units)
    dx = round((sram[2] + 2.0 - box[0]) * units / 54) * 54
    dy = round((sram[1] + 5.0 - box[1]) * units / 540) * 540
    for kind in floorplan.SPARE_MIX:
        text = move_component(text, f"spare_03_{kind}", dx=dx, dy=dy)

    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_rx", text, tmp_path, flow)
    assert code != 0
    state, figure = items["spare groups clear of the SRAMs"]
    assert state == "FAIL" and "(group 03 to " in figure
    assert float(re.search(r"least gap (\S+) um", figure).group(1)) < floorplan.SPARE_SRAM_CLEARANCE


def revision_rtl(folder, line):
    """A copy of the register block's RTL with its REVISION line replaced."""
    os.makedirs(folder, exist_ok=True)
    source = open(os.path.join(ROOT, "rtl", floorplan.REVISION_SOURCE)).read()
    changed, count = re.subn(r"^.*\bREVISION = 8'h\w+;.*$", line, source, flags=re.M)
    assert count == 1, "no REVISION line in the RTL"
    (folder / floorplan.REVISION_SOURCE).write_text(changed)
    return str(folder)


def test_revision_is_read_from_the_rtl(tmp_path):
    flow = flow_settings(tmp_path / "flow", "M6", "M7")

    # Drop the value from the RTL
    rtl = revision_rtl(tmp_path / "none", "  localparam logic [7:0] REVISION_UNSET = 0;")
    code, items = run_check_figures("fdc_top", placed_def("fdc_top"), tmp_path, flow, "--rtl", rtl)
    assert code != 0
    state, figure = items["revision field"]
    assert state == "FAIL" and figure.startswith("no value from the RTL (0 values of REVISION")

    # Ask for another value than the layout holds
    rtl = revision_rtl(tmp_path / "other", revision_line(SWAPPED_REVISION))
    code, items = run_check_figures("fdc_top", placed_def("fdc_top"), tmp_path, flow, "--rtl", rtl)
    assert code != 0
    assert items["revision field"] == ("FAIL", f"8'h{BUILT_REVISION:02x} (bound 8'h{SWAPPED_REVISION:02x})")
    assert [bit for bit in range(8) if items[f"revision bit {bit}"][0] == "FAIL"] == [0, 1, 2]


def metal_change(text, folder, group="03", near=None, free=True):
    """The placed top after a change made by metal alone.

    A spare NAND2 of group takes two nets of the logic near group near and
    drives one gate input there in place of that input's own driver. The
    freed driver's inputs go onto the spare's tie-low net (unless free is
    False), and revision bits 0 to 2 move to the other cell of their pairs.
    Returns the DEF text and the names of the sink and the freed gate.
    """
    near = near or group
    path = os.path.join(folder, "base.def")
    with open(path, "w") as out:
        out.write(text)
    masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS["fdc_top"])
    design = layout.read_def(path)
    netlist = layout.Netlist(design, masters)
    spare = f"spare_{group}_nand2_0"
    groups, _odd = floorplan.spare_groups(design)
    cx, cy = floorplan.centre(floorplan.group_box(groups[near], masters))

    def distance(name):
        x, y = floorplan.centre(layout.placed_box(design.components[name], masters))
        return abs(x - cx) + abs(y - cy)

    def logic(name):
        return name != "PIN" and not name.startswith(("spare_", "u_cfg.u_revision")) and \
            re.match(r"^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\d", design.components[name].master)

    def inputs(name):
        return [pin for pin, info in masters[design.components[name].master].pins.items()
                if info.direction == "INPUT" and info.use == "SIGNAL"]

    # Find the nearest gate input whose driver can be freed alone
    sinks = []
    for net, pins in design.nets.items():
        drivers = [instance for instance, pin in pins if netlist.direction(instance, pin) == "OUTPUT"]
        loads = [(instance, pin) for instance, pin in pins if netlist.direction(instance, pin) == "INPUT"]
        if len(drivers) != 1 or len(loads) != 1 or not logic(drivers[0]) or not logic(loads[0][0]):
            continue
        if all(len(design.nets[netlist.net_of[(drivers[0], pin)]]) > 2 for pin in inputs(drivers[0])):
            sinks.append((distance(loads[0][0]), net, drivers[0], loads[0]))
    _distance, sink_net, freed, (sink, sink_pin) = min(sinks)
    sources = sorted((distance(instance), net) for net, pins in design.nets.items() if net != sink_net
                     for instance, pin in pins if netlist.direction(instance, pin) == "OUTPUT" and logic(instance)
                     and instance not in (freed, sink))
    tie = f"spare_{group}_tie_lo"

    # Rewire the spare and free the old driver
    text = edit_net(text, tie, lambda statement: re.sub(rf" \( {spare} [AB] \)", "", statement))
    text = edit_net(text, sources[0][1], lambda statement: statement.replace(" (", f" ( {spare} A ) (", 1))
    text = edit_net(text, sources[1][1], lambda statement: statement.replace(" (", f" ( {spare} B ) (", 1))
    text = edit_net(text, sink_net, lambda statement: statement.replace(f" ( {sink} {sink_pin} )", ""))
    text = text.replace("\nEND NETS", f"\n    - eco_y ( {spare} Y ) ( {sink} {sink_pin} ) + USE SIGNAL ;\nEND NETS", 1)
    if free:
        for pin in inputs(freed):
            text = edit_net(text, netlist.net_of[(freed, pin)],
                            lambda statement: statement.replace(f" ( {freed} {pin} )", "", 1))
            text = edit_net(text, tie, lambda statement: statement.replace(" (", f" ( {freed} {pin} ) (", 1))

    # Swap revision bits 0 to 2
    for bit in range(3):
        high = f" ( u_cfg.u_revision.g_bit\\[{bit}\\].u_high H )"
        low = f" ( u_cfg.u_revision.g_bit\\[{bit}\\].u_low L )"
        assert text.count(high) == 1 and text.count(low) == 1, f"revision pair {bit} not found"
        text = text.replace(high, " @").replace(low, high).replace(" @", low)
    return edit_nets(text, lambda statement: statement), sink, freed


@pytest.fixture(scope="module")
def metal_top(tmp_path_factory):
    folder = tmp_path_factory.mktemp("metal")
    text, sink, freed = metal_change(placed_def("fdc_top"), str(folder))
    rtl = revision_rtl(folder / "rtl", revision_line(SWAPPED_REVISION))
    flow = flow_settings(folder / "flow", "M6", "M7")
    return text, sink, freed, rtl, flow


def test_metal_change_passes(metal_top, tmp_path):
    text, _sink, freed, rtl, flow = metal_top
    code, items = run_check_figures("fdc_top", text, tmp_path, flow, "--eco", "--rtl", rtl)
    assert code == 0
    assert items["used spares"][1].startswith("1 used (1 nand2_0)")
    assert items["freed gates on tie-low nets"][1].startswith(f"1 cell ({layout_name(freed)})")
    assert "used by kind: nand2_0 1, tielo 1" in items["spare use"][1]
    assert items["spare cells of the chip"][1].startswith("1872 (4 x 384 + 336), 2 used, 1870 free")
    assert items["revision field"][1] == f"8'h{SWAPPED_REVISION:02x} (bound 8'h{SWAPPED_REVISION:02x})"


def test_metal_change_fails_as_a_base(metal_top, tmp_path):
    text, _sink, _freed, _rtl, flow = metal_top
    code, items = run_check_figures("fdc_top", text, tmp_path, flow)
    assert code != 0
    assert sorted(item for item, (state, _figure) in items.items() if state == "FAIL") == [
        "revision bit 0", "revision bit 1", "revision bit 2", "revision field",
        "spare inputs on their own group's tie-low net", "spare outputs with a load", "spare use"]


def input_on_another_tie(text, sink):
    text = edit_nets(text, lambda statement: statement.replace(" ( spare_03_nand2_0 B )", ""))
    return edit_net(text, "spare_04_tie_lo", lambda statement: statement.replace(" (", " ( spare_03_nand2_0 B ) (", 1))


def sink_input_tied(text, sink):
    pin = next(pin for pin in ("A", "A1", "A2", "B", "B1", "C") if f"( {sink} {pin} )" in text
               and not re.search(rf"- eco_y [^;]*\( {re.escape(sink)} {pin} \)", text))
    text = edit_nets(text, lambda statement: statement.replace(f" ( {sink} {pin} )", ""))
    return edit_net(text, "spare_03_tie_lo", lambda statement: statement.replace(" (", f" ( {sink} {pin} ) (", 1))


METAL_FAULTS = {
    "a used spare with every input tied": (lambda text, _sink: spare_output_used(text), "used spares",
                                           "spare_03_inv2 has every input tied"),
    "an input on another group's tie": (input_on_another_tie, "used spares", "spare_03_nand2_0/B on spare_04_tie_lo"),
    "a gate on a tie that still drives": (sink_input_tied, "freed gates on tie-low nets", " drives "),
}


@pytest.mark.parametrize("fault", METAL_FAULTS)
def test_metal_fault_fails(fault, metal_top, tmp_path):
    text, sink, _freed, rtl, flow = metal_top
    change, item, message = METAL_FAULTS[fault]
    code, items = run_check_figures("fdc_top", change(text, sink), tmp_path, flow, "--eco", "--rtl", rtl)
    assert code != 0
    state, figure = items[item]
    assert state == "FAIL" and message in figure


def test_driver_left_on_the_logic_fails(tmp_path):
    text, _sink, freed = metal_change(placed_def("fdc_top"), str(tmp_path), free=False)
    rtl = revision_rtl(tmp_path / "rtl", revision_line(SWAPPED_REVISION))
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_top", text, tmp_path, flow, "--eco", "--rtl", rtl)
    assert code != 0
    state, figure = items["logic cells that drive nothing"]
    assert state == "FAIL" and figure.startswith(f"1, {layout_name(freed)} (")


def test_far_spare_fails(tmp_path):
    # Take the spare of the group farthest from the logic it connects
    text = placed_def("fdc_top")
    path = tmp_path / "placed.def"
    path.write_text(text)
    masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS["fdc_top"])
    groups, _odd = floorplan.spare_groups(layout.read_def(str(path)))
    centres = {group: floorplan.centre(floorplan.group_box(kinds, masters)) for group, kinds in groups.items()}
    far = max(centres, key=lambda group: abs(centres[group][0] - centres["03"][0])
              + abs(centres[group][1] - centres["03"][1]))
    text, _sink, _freed = metal_change(text, str(tmp_path), group=far, near="03")
    rtl = revision_rtl(tmp_path / "rtl", revision_line(SWAPPED_REVISION))
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    code, items = run_check_figures("fdc_top", text, tmp_path, flow, "--eco", "--rtl", rtl)
    assert code != 0
    state, figure = items["used spare to the cells it connects"]
    assert state == "FAIL" and f"(spare_{far}_nand2_0)" in figure
    assert float(re.search(r"max (\S+) um", figure).group(1)) > floorplan.SPARE_DISTANCE


def test_partition_spares_through_the_hierarchy(tmp_path):
    flow = flow_settings(tmp_path / "flow", "M6", "M7")
    partition = tmp_path / "fdc_rx.def"
    partition.write_text(placed_def("fdc_rx"))
    code, items = run_check_figures("fdc_top", placed_def("fdc_top"), tmp_path, flow,
                                    "--partition-def", str(partition))
    assert code == 0
    assert items["spare cells of u_rx2 through the partition's DEF"][0] == "PASS"

    # Drop one group of the partition, which every placement then lacks
    partition.write_text(drop_instances(placed_def("fdc_rx"), r"spare_05_\w+"))
    code, items = run_check_figures("fdc_top", placed_def("fdc_top"), tmp_path, flow,
                                    "--partition-def", str(partition))
    assert code != 0
    for name in floorplan.PARTITIONS:
        state, figure = items[f"spare cells of {name} through the partition's DEF"]
        assert state == "FAIL" and figure.startswith("368 in 23 complete of 23 groups")
    state, figure = items["spare cells of the chip"]
    assert state == "FAIL" and figure.startswith("1808 (4 x 368 + 336)")

    # Give a layout of another design
    code, items = run_check_figures("fdc_top", placed_def("fdc_top"), tmp_path, flow,
                                    "--partition-def", os.path.join(ROOT, "build", "fdc_top", "5_place.def"))
    assert code != 0
    state, figure = items["spare cells through the hierarchy"]
    assert state == "FAIL" and "holds fdc_top, not fdc_rx" in figure


def test_metal_route_above_the_top_layer_fails(top_baseline, tmp_path):
    text, _flow = top_baseline
    flow = flow_settings(tmp_path / "flow", "M6", "M7")

    # Take the change's layer from a make setting, as the flow does
    (tmp_path / "eco").mkdir()
    (tmp_path / "eco" / "metal.mk").write_text("METAL_TOP_LAYER := M4\n")
    script = tmp_path / "flow" / "metal_route.tcl"
    script.write_text("set top_layer $::env(METAL_TOP_LAYER)\n"
                      "detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer\n")
    code, items = run_check_figures("fdc_top", text, tmp_path, flow)
    assert code == 0
    assert items["highest routing layer of the metal-only change"][1].startswith("M4 by -top_routing_layer")

    # Route the change above the top's layer, then from a setting that no make file gives
    (tmp_path / "eco" / "metal.mk").write_text("METAL_TOP_LAYER := M8\n")
    code, items = run_check_figures("fdc_top", text, tmp_path, flow)
    assert code != 0
    assert items["highest routing layer of the metal-only change"][0] == "FAIL"
    (tmp_path / "eco" / "metal.mk").unlink()
    code, items = run_check_figures("fdc_top", text, tmp_path, flow)
    assert code != 0
    state, figure = items["highest routing layer of the metal-only change"]
    assert state == "FAIL" and figure.startswith("$top_layer by ")
