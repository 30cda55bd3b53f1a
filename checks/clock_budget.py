#!/usr/bin/env python3
"""Clock insertion and skew budgets"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session as session  # noqa: E402

# Specification, section Budgets, and the integration notes, section Clock
# latency
INSERTION = {"clk": 595.0, "cfg_clk": 714.0}
PARTITION_SKEW = 80.0
FLAT_SKEW = 100.0
STORE_ADVANCE = 30.0
CFG_OFFSET = 30.0
ENTRY = 200.0
ENTRY_TOLERANCE = 10.0
INSIDE = (180.0, 230.0)
# Judge the absolute arrivals at SS only, because they are slow-corner
# figures and the tree takes about half as long at FF. Skew and offsets are
# judged at every corner.
WINDOW_CORNERS = ("SS",)
EPSILON = 0.01


def ps(value):
    return f"{value:.1f} ps"


def clocked(sinks):
    return [sink for sink in sinks if sink.kind != "gate" and sink.clock != "unclocked"]


def check_clocks(tally, item, sinks):
    """Every clock pin reached by a clock, and every SRAM by clk alone."""
    unclocked = [sink for sink in sinks if sink.clock == "unclocked" and sink.kind != "gate"]
    figure = f"{len(unclocked)} pins" + (f", first {unclocked[0].pin}" if unclocked else "")
    tally.report(not unclocked, f"{item} clock pins without a clock", figure, "none")
    clocks = {}
    for sink in sinks:
        if sink.kind == "sram":
            clocks.setdefault(sink.pin, set()).add(sink.clock)
    wrong = sorted(pin for pin, names in clocks.items() if names != {"clk"})
    figure = f"{len(clocks) - len(wrong)} of {len(clocks)}"
    if wrong:
        figure += f", first off {wrong[0]} on {' and '.join(sorted(clocks[wrong[0]]))}"
    tally.report(bool(clocks) and not wrong, f"{item} SRAM clock pins on clk", figure, "all on clk alone")


def check_insertion(tally, corner, sinks):
    for clock, bound in INSERTION.items():
        own = [sink for sink in sinks if sink.clock == clock and sink.kind != "gate"]
        if not own:
            tally.report(False, f"{corner} {clock} insertion", "no sinks found", f"at most {bound:.0f} ps")
            continue
        last = max(own, key=lambda sink: sink.arrival)
        tally.report(last.arrival <= bound + EPSILON, f"{corner} {clock} insertion",
                     f"{ps(last.arrival)} at {last.pin}, over {len(own)} pins", f"at most {bound:.0f} ps")


def check_skew(tally, item, sinks, bound):
    if not sinks:
        tally.report(False, item, "no sinks found", f"at most {bound:.0f} ps")
        return
    skew, first, last = session.spread(sinks)
    tally.report(skew <= bound + EPSILON, item,
                 f"{ps(skew)}, {ps(first.arrival)} at {first.pin} to {ps(last.arrival)} at {last.pin}",
                 f"at most {bound:.0f} ps")


def check_no_advance(tally, item, sinks):
    """Every SRAM clock pin at or after the earliest flop beside it."""
    flops = [sink for sink in sinks if sink.kind == "flop"]
    srams = [sink for sink in sinks if sink.kind == "sram"]
    if not flops or not srams:
        tally.report(False, item, f"{len(srams)} SRAM clock pins and {len(flops)} flops found", "no advance")
        return
    earliest = min(flop.arrival for flop in flops)
    first = min(srams, key=lambda sink: sink.arrival)
    tally.report(first.arrival >= earliest - EPSILON, item,
                 f"earliest {ps(first.arrival)} at {first.pin}, {first.arrival - earliest:+.1f} ps from the "
                 f"earliest flop", "at or after the earliest flop")


def check_inside(tally, item, sinks):
    low, high = INSIDE
    first = min(sinks, key=lambda sink: sink.arrival)
    last = max(sinks, key=lambda sink: sink.arrival)
    ok = first.arrival >= low - EPSILON and last.arrival <= high + EPSILON
    tally.report(ok, item, f"{ps(first.arrival)} at {first.pin} to {ps(last.arrival)} at {last.pin}",
                 f"{low:.0f} to {high:.0f} ps")


def check_partition_alone(tally, corner, folder):
    sinks, _entries = session.read_arrivals(folder)
    check_clocks(tally, f"{corner} fdc_rx alone", sinks)
    tree = clocked(sinks)
    check_skew(tally, f"{corner} fdc_rx alone skew", tree, PARTITION_SKEW)
    check_no_advance(tally, f"{corner} fdc_rx alone SRAM clock pins", tree)
    if corner in WINDOW_CORNERS and tree:
        check_inside(tally, f"{corner} fdc_rx alone sinks after its clk pin", tree)


def check_flat(tally, corner, folder):
    sinks, entries = session.read_arrivals(folder)
    check_clocks(tally, f"{corner} flat", sinks)
    tree = clocked(sinks)
    check_insertion(tally, corner, tree)
    check_skew(tally, f"{corner} flat skew", tree, FLAT_SKEW)

    # Judge each partition copy
    for instance in session.PARTITIONS:
        own = [sink for sink in tree if session.partition_of(sink) == instance]
        check_skew(tally, f"{corner} {instance} skew", own, PARTITION_SKEW)
        check_no_advance(tally, f"{corner} {instance} SRAM clock pins", own)
        if corner in WINDOW_CORNERS:
            loads = [entry for entry in entries if entry.pin.startswith(instance + "/")]
            bound = f"{ENTRY:.0f} +/- {ENTRY_TOLERANCE:.0f} ps"
            if not loads:
                tally.report(False, f"{corner} {instance} clk pin", "no load of the clk pin found", bound)
                continue
            worst = max(loads, key=lambda entry: abs(entry.arrival - ENTRY))
            tally.report(abs(worst.arrival - ENTRY) <= ENTRY_TOLERANCE + EPSILON, f"{corner} {instance} clk pin",
                         f"{ps(worst.arrival)} at {worst.pin}", bound)

    # Judge the store SRAMs and cfg_clk flops against the top's clk flops
    top_flops = [sink for sink in tree
                 if sink.clock == "clk" and sink.kind == "flop" and session.partition_of(sink) is None]
    if not top_flops:
        tally.report(False, f"{corner} top clk flops", "none found", "the reference of the offsets")
        return
    mean = statistics.fmean(sink.arrival for sink in top_flops)
    stores = [sink for sink in tree if sink.cell == session.SRAMS["fdc_top"]]
    if stores:
        first = min(stores, key=lambda sink: sink.arrival)
        tally.report(first.arrival >= mean - STORE_ADVANCE - EPSILON, f"{corner} store SRAM clock pins",
                     f"earliest {ps(first.arrival)} at {first.pin}, {first.arrival - mean:+.1f} ps from the top "
                     f"clk flops' mean of {ps(mean)} ({len(stores)} pins)",
                     f"at most {STORE_ADVANCE:.0f} ps early")
    else:
        tally.report(False, f"{corner} store SRAM clock pins", "none found", f"at most {STORE_ADVANCE:.0f} ps early")
    configuration = [sink for sink in tree if sink.clock == "cfg_clk" and sink.kind == "flop"]
    if configuration:
        worst = max(configuration, key=lambda sink: abs(sink.arrival - mean))
        tally.report(abs(worst.arrival - mean) <= CFG_OFFSET + EPSILON, f"{corner} cfg_clk flops",
                     f"{ps(worst.arrival)} at {worst.pin}, {worst.arrival - mean:+.1f} ps from the top clk flops' "
                     f"mean of {ps(mean)} ({len(configuration)} pins)", f"within {CFG_OFFSET:.0f} ps")
    else:
        tally.report(False, f"{corner} cfg_clk flops", "none found", f"within {CFG_OFFSET:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    session.add_arguments(parser, "fdc_top judges both levels flat and the partition alone, fdc_rx only the latter")
    args = parser.parse_args()
    setups = [session.setup_from(args, session.PARTITION)]
    if args.level == "fdc_top":
        setups.insert(0, session.setup_from(args, "fdc_top"))
    print(f"clock budgets at {', '.join(args.corners)} with clk at {args.period:g} ps, sessions in "
          f"{', '.join(setup.out for setup in setups)}", flush=True)
    print(f"netlists {' '.join(setups[0].netlists)}, parasitics {setups[0].spef}", flush=True)

    tally = session.Tally()
    results = session.run_sessions([(setup, corner) for setup in setups for corner in args.corners], args.jobs)
    for setup in setups:
        check = check_flat if setup.level == "fdc_top" else check_partition_alone
        for corner in args.corners:
            result = results[(setup.level, corner)]
            name = "flat" if setup.level == "fdc_top" else "fdc_rx alone"
            if isinstance(result, Exception):
                tally.report(False, f"{corner} {name} session", str(result), "a finished session")
                continue
            try:
                session.check_period(tally, f"{corner} {name} clk period", result, args.period)
                check(tally, corner, result)
            except Exception as error:
                tally.report(False, f"{corner} {name} arrivals", f"unread ({type(error).__name__}: {error})",
                             "readable arrivals")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
