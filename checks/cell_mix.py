#!/usr/bin/env python3
"""Hold-buffer area and SLVT share of the routed levels"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ("fdc_rx", "fdc_top")
PARTITION_COPIES = 4

# Specification, section Budgets
HOLD_AREA = 10.0
SLVT_SHARE = 32.0

# Hold repair names each buffer it inserts hold<N>
HOLD_BUFFER = re.compile(r"^hold\d+$")
SLVT = re.compile(r"_SL$")
# Taps, fill and decaps hold no logic and are placed by rule, not by
# synthesis or repair. They are left out of both figures, which raises
# each share. Tie cells stay in, because synthesis chooses their Vt.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

passed = 0
failed = 0


def report(ok, item, figure, bound):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {figure} (bound {bound})", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


class Mix:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.hold_cells = 0
        self.hold_area = 0.0
        self.slvt = 0
        self.physical = 0
        self.macros = 0

    def add(self, other, times=1):
        for name in vars(self):
            setattr(self, name, getattr(self, name) + times * getattr(other, name))


def read_mix(level, def_file, masters):
    if not os.path.exists(def_file):
        raise layout.LayoutError(f"missing DEF {def_file}")
    text = open(def_file).read()
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match or match.group(1) != level:
        raise layout.LayoutError(f"{def_file} holds {match.group(1) if match else 'no design'}, not {level}")
    body = layout.section(text, "COMPONENTS")
    if body is None:
        raise layout.LayoutError(f"{def_file}: no COMPONENTS section")

    # Sort every component by kind
    mix = Mix()
    for words in layout.statements(body):
        if words[0] != "-" or len(words) < 3:
            raise layout.LayoutError(f"{def_file}: unparsed component {' '.join(words[:6])}")
        name, master_name = words[1], words[2]
        master = masters.get(master_name)
        if master is None or master.width is None:
            raise layout.LayoutError(f"{def_file}: no LEF size for master {master_name}")
        if master.block:
            mix.macros += 1
            continue
        if PHYSICAL.match(master_name):
            mix.physical += 1
            continue
        area = master.width * master.height
        mix.cells += 1
        mix.area += area
        if HOLD_BUFFER.match(name.replace("\\", "")):
            mix.hold_cells += 1
            mix.hold_area += area
        if SLVT.search(master_name):
            mix.slvt += 1
    if not mix.cells:
        raise layout.LayoutError(f"{def_file}: no standard cells")
    return mix


def judge_hold(item, mix):
    share = 100.0 * mix.hold_area / mix.area
    report(share < HOLD_AREA, f"{item} hold buffers",
           f"{share:.1f}% of cell area ({mix.hold_cells} cells, {mix.hold_area:.1f} of {mix.area:.1f} um2)",
           f"under {HOLD_AREA:.0f}%")


def judge_slvt(item, mix):
    share = 100.0 * mix.slvt / mix.cells
    report(share <= SLVT_SHARE, f"{item} SLVT cells",
           f"{share:.1f}% of cells ({mix.slvt} of {mix.cells}; {mix.physical} taps and fill and "
           f"{mix.macros} macros not counted)", f"at most {SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rx-def", default=os.path.join(ROOT, "build/fdc_rx/final/fdc_rx.def"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build/fdc_top/final/fdc_top.def"))
    parser.add_argument("--level", choices=LEVELS, help="judge one level alone (default both and the whole design)")
    args = parser.parse_args()
    files = {"fdc_rx": args.rx_def, "fdc_top": args.top_def}

    mixes = {}
    for level in [args.level] if args.level else LEVELS:
        print(f"reading {files[level]}", flush=True)
        try:
            masters, _layers = layout.read_lefs(layout.CELL_LEFS + [
                os.path.join(ROOT, lef) for lef in layout.MACRO_LEFS[level]])
            mixes[level] = read_mix(level, files[level], masters)
        except (layout.LayoutError, OSError, ValueError, IndexError) as error:
            report(False, f"{level} cells", f"unread ({error})", "a readable routed DEF")
            continue
        judge_hold(level, mixes[level])
        judge_slvt(level, mixes[level])

    # Count the top with its four partition copies
    if len(mixes) == len(LEVELS):
        whole = Mix()
        whole.add(mixes["fdc_top"])
        whole.add(mixes["fdc_rx"], PARTITION_COPIES)
        judge_slvt(f"whole design (fdc_top and {PARTITION_COPIES} fdc_rx)", whole)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
