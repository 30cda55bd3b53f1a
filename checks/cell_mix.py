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
# Spare groups are placed by rule as well and are left out in the same way
# until a change uses them. A spare whose output has a load counts as a
# design cell.
SPARE = re.compile(r"^spare_\d\d_[a-z0-9_]+$")
SPARE_TIE = re.compile(r"^spare_\d\d_tie_lo$")
# A used spare buffer counts as a hold buffer. The group's buffers serve as
# hold delay or as a second driver, and the layout does not tell the two
# apart, so the check takes the larger hold figure.
SPARE_BUFFER = re.compile(r"^(BUF|HB)")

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
        self.spares = 0
        self.used_spares = 0
        self.spare_hold_cells = 0
        self.macros = 0

    def add(self, other, times=1):
        for name in vars(self):
            setattr(self, name, getattr(self, name) + times * getattr(other, name))


def used_spares(text, kinds, masters):
    """Spares whose output drives a pin. A group's own tie-low net counts only where it reaches a non-spare pin."""
    body = layout.section(text, "NETS")
    if body is None:
        raise layout.LayoutError("no NETS section")
    used = set()
    for words in (part.split() for part in body.split(";") if "spare_" in part):
        if words[0] != "-":
            raise layout.LayoutError(f"unparsed net {' '.join(words[:6])}")
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        drivers = []
        for name, pin in pins:
            if name in kinds:
                if pin not in masters[kinds[name]].pins:
                    raise layout.LayoutError(f"{name} ({kinds[name]}) has no pin {pin}")
                if masters[kinds[name]].pins[pin].direction == "OUTPUT":
                    drivers.append((name, pin))
        loads = [(name, pin) for name, pin in pins if (name, pin) not in drivers
                 and not (SPARE_TIE.match(words[1]) and SPARE.match(name))]
        if loads:
            used.update(name for name, _pin in drivers)
    return used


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

    # Find the spares in use
    components = []
    for words in layout.statements(body):
        if words[0] != "-" or len(words) < 3:
            raise layout.LayoutError(f"{def_file}: unparsed component {' '.join(words[:6])}")
        components.append((words[1], words[2]))
    kinds = {name: master_name for name, master_name in components if SPARE.match(name)}
    for master_name in kinds.values():
        if master_name not in masters:
            raise layout.LayoutError(f"{def_file}: no LEF for master {master_name}")
    try:
        used = used_spares(text, kinds, masters)
    except layout.LayoutError as error:
        raise layout.LayoutError(f"{def_file}: {error}") from None

    # Sort every component by kind
    mix = Mix()
    for name, master_name in components:
        master = masters.get(master_name)
        if master is None or master.width is None:
            raise layout.LayoutError(f"{def_file}: no LEF size for master {master_name}")
        if master.block:
            mix.macros += 1
            continue
        if PHYSICAL.match(master_name):
            mix.physical += 1
            continue
        spare = SPARE.match(name) is not None
        if spare:
            if name not in used:
                mix.spares += 1
                continue
            mix.used_spares += 1
        area = master.width * master.height
        mix.cells += 1
        mix.area += area
        if HOLD_BUFFER.match(name.replace("\\", "")) or (spare and SPARE_BUFFER.match(master_name)):
            mix.hold_cells += 1
            mix.hold_area += area
            mix.spare_hold_cells += spare
        if SLVT.search(master_name):
            mix.slvt += 1
    if not mix.cells:
        raise layout.LayoutError(f"{def_file}: no standard cells")
    return mix


def judge_hold(item, mix):
    share = 100.0 * mix.hold_area / mix.area
    report(share < HOLD_AREA, f"{item} hold buffers",
           f"{share:.1f}% of cell area ({mix.hold_cells} cells, {mix.spare_hold_cells} used spare buffers among "
           f"them, {mix.hold_area:.1f} of {mix.area:.1f} um2, {mix.used_spares} used spare cells counted as design "
           f"cells; {mix.spares} unused spare cells not counted)", f"under {HOLD_AREA:.0f}%")


def judge_slvt(item, mix):
    share = 100.0 * mix.slvt / mix.cells
    report(share <= SLVT_SHARE, f"{item} SLVT cells",
           f"{share:.1f}% of cells ({mix.slvt} of {mix.cells}, {mix.used_spares} used spare cells among them; "
           f"{mix.physical} taps and fill, {mix.spares} unused spare cells and {mix.macros} macros not counted)",
           f"at most {SLVT_SHARE:.0f}%")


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
