#!/usr/bin/env python3
"""Writes a copy of a netlist in which two scan chains trade their ports.

scan_in[a] and scan_out[a] take the places of scan_in[b] and scan_out[b], so
both chains still shift, each from its new input to its new output. The two
chains are the first pair of equal recorded length, so that neither length
nor delay gives the swap away.
"""

import argparse
import re
import sys

RECORD_LINE = re.compile(r"^chain (\d+) domain \S+ length (\d+) first \S+ last \S+$")
PORT_BIT = re.compile(r"\b(scan_in|scan_out)\s*\[\s*(\d+)\s*\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("record")
    parser.add_argument("out")
    arguments = parser.parse_args()

    lengths = {}
    with open(arguments.record) as channel:
        for line in channel:
            match = RECORD_LINE.match(line.strip())
            if not match:
                print(f"scan_swap: cannot read {line.strip()!r} in {arguments.record}")
                return 1
            lengths[int(match.group(1))] = int(match.group(2))
    pairs = [(a, b) for a in sorted(lengths) for b in sorted(lengths) if a < b and lengths[a] == lengths[b]]
    if not pairs:
        print(f"scan_swap: no two chains of equal length in {arguments.record}")
        return 1
    a, b = pairs[0]

    with open(arguments.netlist) as channel:
        text = channel.read()

    found = {}

    def swap(match):
        index = int(match.group(2))
        if index not in (a, b):
            return match.group(0)
        found[(match.group(1), index)] = found.get((match.group(1), index), 0) + 1
        return f"{match.group(1)}[{b if index == a else a}]"

    swapped = PORT_BIT.sub(swap, text)
    missing = [f"{port}[{index}]" for port in ("scan_in", "scan_out") for index in (a, b)
               if (port, index) not in found]
    if missing:
        print(f"scan_swap: no reference to {', '.join(missing)} in {arguments.netlist}")
        return 1

    with open(arguments.out, "w") as channel:
        channel.write(swapped)
    print(f"swapped chains {a} {b}, {lengths[a]} flops each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
