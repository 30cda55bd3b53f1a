#!/usr/bin/env python3
"""Flat setup, hold and skew across both levels"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session as session  # noqa: E402

# Specification, section Budgets: skew in a partition and flat
SKEW = {"fdc_rx": 80.0, "fdc_top": 100.0}
# Allow a hundredth of a ps for rounding
EPSILON = 0.01
# A slack this large means that no path was timed
NO_PATHS = 1e6


def check_corner(tally, setup, corner, folder):
    figures = session.read_summary(folder)
    sinks, _entries = session.read_arrivals(folder)
    session.check_period(tally, f"{corner} clk period", folder, setup.period)

    # Judge the slack
    for name, item in (("setup_wns", "setup WNS"), ("hold_wns", "worst hold")):
        value = figures[name]
        if abs(value) >= NO_PATHS:
            tally.report(False, f"{corner} {item}", "no path timed", ">= 0 ps")
        else:
            tally.report(value >= -EPSILON, f"{corner} {item}", f"{value:.1f} ps", ">= 0 ps")
    tally.report(figures["setup_tns"] >= -EPSILON, f"{corner} setup TNS", f"{figures['setup_tns']:.1f} ps", "0 ps")
    tally.report(figures["hold_tns"] >= -EPSILON, f"{corner} hold TNS", f"{figures['hold_tns']:.1f} ps", "0 ps")

    # Judge the skew over every flop and SRAM clock pin of both clocks
    # Both clocks start at the clk pin, and the cfg_clk flops exchange data
    # with the clk flops, so they share one window.
    tree = [sink for sink in sinks if sink.kind != "gate" and sink.clock != "unclocked"]
    if not tree:
        tally.report(False, f"{corner} skew", "no flop or SRAM clock pin found", f"at most {SKEW[setup.level]:.0f} ps")
    else:
        skew, first, last = session.spread(tree)
        flops, _, _ = session.spread([sink for sink in tree if sink.kind == "flop"] or tree)
        clocks = ", ".join(sorted({sink.clock for sink in tree}))
        figure = (f"{skew:.1f} ps over {len(tree)} pins of {clocks}, {first.arrival:.1f} ps at {first.pin} to "
                  f"{last.arrival:.1f} ps at {last.pin}, flops alone {flops:.1f} ps")
        bound = SKEW[setup.level]
        tally.report(skew <= bound + EPSILON, f"{corner} skew", figure, f"at most {bound:.0f} ps")

    # Judge the parasitics
    count, names = figures["unannotated"]
    figure = "every driver with a load annotated" if not count else f"{count} drivers without, first {', '.join(names)}"
    tally.report(count == 0, f"{corner} parasitics", figure, "0 drivers without")

    write_spread(os.path.join(folder, "clock_spread.rpt"), tree)
    with open(os.path.join(folder, "result.txt"), "w") as out:
        out.write("\n".join(line for line in tally.lines if line.split()[1] == corner) + "\n")


def write_spread(path, sinks):
    """Write the arrival range of each clock, in each partition copy and in the top."""
    groups = {}
    for sink in sinks:
        place = session.partition_of(sink) or "top"
        groups.setdefault((sink.clock, place, sink.kind), []).append(sink.arrival)
    with open(path, "w") as out:
        out.write(f"{'clock':8} {'place':6} {'kind':5} {'pins':>6} {'earliest':>9} {'latest':>9} {'mean':>9} "
                  f"{'spread':>7}\n")
        for (clock, place, kind), arrivals in sorted(groups.items()):
            out.write(f"{clock:8} {place:6} {kind:5} {len(arrivals):6} {min(arrivals):9.1f} {max(arrivals):9.1f} "
                      f"{sum(arrivals) / len(arrivals):9.1f} {max(arrivals) - min(arrivals):7.1f}\n")


def main():
    parser = argparse.ArgumentParser()
    session.add_arguments(parser, "fdc_top times both levels flat, fdc_rx the partition alone")
    args = parser.parse_args()
    setup = session.setup_from(args, args.level)
    what = "both levels flat" if args.level == "fdc_top" else "fdc_rx alone"
    print(f"timing {what} at {', '.join(args.corners)} with clk at {args.period:g} ps, results in {setup.out}",
          flush=True)
    print(f"netlists {' '.join(setup.netlists)}, parasitics {setup.spef}", flush=True)

    tally = session.Tally()
    results = session.run_sessions([(setup, corner) for corner in args.corners], args.jobs)
    for corner in args.corners:
        result = results[(setup.level, corner)]
        if isinstance(result, Exception):
            tally.report(False, f"{corner} session", str(result), "a finished session")
            continue
        try:
            check_corner(tally, setup, corner, result)
        except Exception as error:
            tally.report(False, f"{corner} reports", f"unread ({type(error).__name__}: {error})", "readable reports")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
