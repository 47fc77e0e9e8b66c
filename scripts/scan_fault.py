#!/usr/bin/env python3
# =============================================================================
# scan_fault.py : netlist copy with one scan link damaged
# =============================================================================
"""Writes a copy of a netlist with one scan link fault, for the flush check.

Scan inputs are counted in the order of the netlist's ".SI(" connections.
--swap I J exchanges the nets on scan inputs I and J (two links swapped);
--reconnect I J puts scan input I on the net of scan input J (one SI
reconnected). Prints what changed. Exits 2 when the netlist has fewer scan
inputs than named, or the change leaves the text as it was.
"""
import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", nargs=2, type=int, metavar=("I", "J"))
    group.add_argument("--reconnect", nargs=2, type=int, metavar=("I", "J"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    links = list(SCAN_INPUT.finditer(text))
    first, second = args.swap or args.reconnect
    if max(first, second) >= len(links) or min(first, second) < 0 or first == second:
        print(f"scan fault: {len(links)} scan inputs, can't use {first} and {second}", file=sys.stderr)
        return 2
    nets = [link.group(1) for link in links]
    owners = []
    for link in (links[first], links[second]):
        start = text.rfind(";", 0, link.start()) + 1
        owners.append(" ".join(text[start:link.start()].split()[:2]))
    if args.swap:
        change = {first: nets[second], second: nets[first]}
        what = "swapped"
    else:
        change = {first: nets[second]}
        what = "reconnected"
    if all(nets[index] == net for index, net in change.items()):
        print("scan fault: the change leaves the netlist as it was", file=sys.stderr)
        return 2
    pieces = []
    last = 0
    for index in sorted(change):
        link = links[index]
        pieces.append(text[last:link.start()])
        pieces.append(f".SI({change[index]})")
        last = link.end()
    pieces.append(text[last:])
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    print(f"scan fault: {what}; scan input {first} ({owners[0]}) on {change.get(first, nets[first])}, "
          f"was {nets[first]}; scan input {second} ({owners[1]}) on {change.get(second, nets[second])}, "
          f"was {nets[second]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
