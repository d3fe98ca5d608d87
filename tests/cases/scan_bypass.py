#!/usr/bin/env python3
"""Writes a copy of a netlist in which one scan chain skips a flop.

The flop in the middle of the chain takes SI from the net that feeds its
predecessor's SI, so the chain is one flop shorter and of the other polarity
while it still shifts.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as channel:
        chains = json.load(channel)["chains"]
    entry = chains[arguments.chain]
    flops = entry.get("flops", [])
    if len(flops) < 3:
        print(f"scan_bypass: chain {arguments.chain} has {len(flops)} flops, too few to skip one")
        return 1
    middle = len(flops) // 2
    flop = flops[middle]
    skipped = flops[middle - 1]

    with open(arguments.netlist) as channel:
        text = channel.read()

    # the instance statement, by its name as written
    starts = [match.start() for match in re.finditer(r"(?<=\s)" + re.escape(flop["raw"]) + r"\s*\(", text)]
    if len(starts) != 1:
        print(f"scan_bypass: {len(starts)} statements for {flop['name']}")
        return 1
    end = text.index(";", starts[0])
    statement = text[starts[0]:end]
    pins = list(re.finditer(r"\.SI\s*\(([^()]*)\)", statement))
    if len(pins) != 1:
        print(f"scan_bypass: {flop['name']} has {len(pins)} SI pins")
        return 1
    pin = pins[0]
    changed = statement[:pin.start(1)] + skipped["si_raw"] + statement[pin.end(1):]
    broken = text[:starts[0]] + changed + text[end:]

    with open(arguments.out, "w") as channel:
        channel.write(broken)
    print(f"chain {arguments.chain}: {flop['name']} takes SI from {skipped['si']}, "
          f"skipping {skipped['name']} (flop {middle} of {len(flops)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
