#!/usr/bin/env python3
"""Scan chain order by location"""

import argparse
import itertools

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


def columns(flops, count):
    """Split into count columns of equal size, each running up its west half and down its east half."""
    flops = sorted(flops, key=lambda flop: flop[1])
    result = []
    for chain in range(count):
        column = flops[chain * len(flops) // count:(chain + 1) * len(flops) // count]
        middle = len(column) // 2
        result.append(serpentine(column[:middle], True) + serpentine(column[middle:], False))
    return result


def distance(point, flop):
    return abs(point[0] - flop[1]) + abs(point[1] - flop[2])


def nearest(point, flops, taken):
    return min((flop for flop in flops if flop[0] not in taken), key=lambda flop: distance(point, flop))


def chains(flops, count, ports=None):
    """Order the flops into count chains.

    With port locations, each chain starts at the free flop nearest its
    scan_in and ends at the one nearest its scan_out, and the columns go to
    the chains, each in the direction that keeps the hops from and to these
    end flops shortest.
    """
    if not ports:
        return columns(flops, count)

    # Take the end flops
    taken = set()
    heads, tails = [], []
    for scan_in, scan_out in ports:
        head = nearest(scan_in, flops, taken)
        taken.add(head[0])
        tail = nearest(scan_out, flops, taken)
        taken.add(tail[0])
        heads.append(head)
        tails.append(tail)

    # Give each chain a column and a direction
    middles = columns([flop for flop in flops if flop[0] not in taken], count)
    best = None
    for order in itertools.permutations(range(count)):
        cost = 0
        directions = []
        for chain, column in enumerate(order):
            path = middles[column]
            forward = distance(heads[chain][1:], path[0]) + distance(tails[chain][1:], path[-1])
            backward = distance(heads[chain][1:], path[-1]) + distance(tails[chain][1:], path[0])
            directions.append(forward <= backward)
            cost += min(forward, backward)
        if best is None or cost < best[0]:
            best = (cost, order, directions)
    _cost, order, directions = best
    result = []
    for chain, column in enumerate(order):
        path = middles[column] if directions[chain] else middles[column][::-1]
        result.append([heads[chain]] + path + [tails[chain]])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="lines of index, x and y in um")
    parser.add_argument("order", help="Tcl file with one list of indices a chain")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--ports", help="lines of chain, scan_in x and y, scan_out x and y in um")
    args = parser.parse_args()

    flops = []
    for line in open(args.flops):
        index, x, y = line.split()
        flops.append((int(index), float(x), float(y)))
    ports = None
    if args.ports:
        ports = {}
        for line in open(args.ports):
            chain, in_x, in_y, out_x, out_y = line.split()
            ports[int(chain)] = ((float(in_x), float(in_y)), (float(out_x), float(out_y)))
        if sorted(ports) != list(range(args.chains)):
            raise SystemExit(f"scan_chains: ports of chains {sorted(ports)}, expected 0 to {args.chains - 1}")
        ports = [ports[chain] for chain in range(args.chains)]
    result = chains(flops, args.chains, ports)

    with open(args.order, "w") as out:
        out.write("set chain_order {\n")
        for chain in result:
            out.write("    {" + " ".join(str(flop[0]) for flop in chain) + "}\n")
        out.write("}\n")
    for number, chain in enumerate(result):
        length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(chain, chain[1:]))
        ends = ""
        if ports:
            ends = f", {distance(ports[number][0], chain[0]):.1f} um from scan_in, " \
                   f"{distance(ports[number][1], chain[-1]):.1f} um to scan_out"
        print(f"chain {number}: {len(chain)} flops, {length:.0f} um between flops{ends}")


if __name__ == "__main__":
    main()
