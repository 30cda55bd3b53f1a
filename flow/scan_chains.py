#!/usr/bin/env python3
"""Scan chain order by location"""

import argparse

BIN_HEIGHT = 5.0


def serpentine(flops, rising):
    """Order flops in bins of height BIN_HEIGHT, alternating direction along x."""
    bins = {}
    for flop in flops:
        bins.setdefault(int(flop[2] // BIN_HEIGHT), []).append(flop)
    order = []
    for turn, key in enumerate(sorted(bins, reverse=not rising)):
        order += sorted(bins[key], key=lambda flop: flop[1], reverse=turn % 2 == 1)
    return order


def chains(flops, count):
    """Split into count columns of equal size, each running up its west half and down its east half."""
    flops = sorted(flops, key=lambda flop: flop[1])
    result = []
    for chain in range(count):
        column = flops[chain * len(flops) // count:(chain + 1) * len(flops) // count]
        middle = len(column) // 2
        result.append(serpentine(column[:middle], True) + serpentine(column[middle:], False))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="lines of index, x and y in um")
    parser.add_argument("order", help="Tcl file with one list of indices a chain")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    flops = []
    for line in open(args.flops):
        index, x, y = line.split()
        flops.append((int(index), float(x), float(y)))
    result = chains(flops, args.chains)

    with open(args.order, "w") as out:
        out.write("set chain_order {\n")
        for chain in result:
            out.write("    {" + " ".join(str(flop[0]) for flop in chain) + "}\n")
        out.write("}\n")
    for number, chain in enumerate(result):
        length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(chain, chain[1:]))
        print(f"chain {number}: {len(chain)} flops, {length:.0f} um between flops")


if __name__ == "__main__":
    main()
