#!/usr/bin/env python3
# =============================================================================
# scan_trace.py : the top's scan chains traced from a netlist
# =============================================================================
"""Writes the top's chain report from its netlist, in the stitcher's format.

The stitcher writes the top's chain report at placement (chain, top flops,
fabric-clock flops, polarity). A metal-only change that puts a flop on a
chain does not stitch again, so this script reads the chains back from the
final netlist: from each tile's first scan input (u_tile_K/scan_in[0]) it
walks back through the scan flops (SI to the previous QN), the fabric
clock's lockup latch (scan_lockup_fclk_K, D to Q) and buffers (A to Y) to
the scan input port scan_in[K]. A flop before the lockup latch counts as a
fabric-clock flop. Every scan flop inverts (the kit's scan flop has only
QN), so a chain part inverts when it holds an odd number of them.

The chain must end on port scan_in[K]; a link driven by anything else (an
inverter, a gate, a second driver, an undriven net, another port) fails.
Pin directions come from the LEF files. Exits 1 when a chain can't be
traced and 2 when an input can't be read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import InputFault, read_lefs  # noqa: E402

TILE_NAME = "u_tile_{chain}"
LOCKUP_NAME = "scan_lockup_fclk_{chain}"
BUFFER = re.compile(r"^(BUF|HB)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")


class TraceFault(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def net_list(items):
    """Flattens a connection ({a, b} or a) into bits, most significant first."""
    bits = []
    for item in items:
        if item in ("{", "}", ","):
            continue
        bits.append(item)
    return bits


def read_netlist(path, top):
    """Ports and instances of module top: {port: direction},
    {instance: (cell, {pin: [nets, msb first]})}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputFault(f"can't read {path}: {error}")
    words = list(tokens(text))
    index = 0
    while index < len(words) and not (words[index] == "module" and words[index + 1] == top):
        index += 1
    if index >= len(words):
        raise InputFault(f"{path}: no module {top}")
    end = words.index("endmodule", index)
    body = words[index:end]
    # skip the header up to its ';'
    position = body.index(";") + 1
    ports = {}
    instances = {}
    while position < len(body):
        word = body[position]
        statement_end = body.index(";", position)
        statement = body[position:statement_end]
        position = statement_end + 1
        if word in ("input", "output", "inout"):
            names = [w for w in statement[1:] if w != "," and not w.startswith("[")]
            width = next((w for w in statement[1:] if w.startswith("[")), None)
            for name in names:
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word in ("wire", "assign", "supply0", "supply1"):
            if word == "assign":
                raise InputFault(f"{path}: assign statements are not read ({' '.join(statement)})")
            continue
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            raise InputFault(f"{path}: can't read instance {name} of {cell}")
        pins = {}
        cursor = 3
        while cursor < len(statement):
            if statement[cursor] == ".":
                pin = statement[cursor + 1]
                if statement[cursor + 2] != "(":
                    raise InputFault(f"{path}: {name}: pin {pin} without a connection")
                depth = 0
                items = []
                cursor += 2
                while True:
                    item = statement[cursor]
                    if item == "(":
                        depth += 1
                        if depth > 1:
                            items.append(item)
                    elif item == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        items.append(item)
                    else:
                        items.append(item)
                    cursor += 1
                pins[pin] = net_list(items)
            cursor += 1
        instances[name] = (cell, pins)
    return ports, instances


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def drivers_of(ports, instances, macros):
    """Map of net to its drivers: ("port", name) or (instance, pin)."""
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, []).append(("port", port))
    for name, (cell, pins) in instances.items():
        macro = macros.get(cell)
        if macro is None:
            raise InputFault(f"no LEF macro {cell} (instance {name})")
        for pin, nets in pins.items():
            if len(nets) == 1:
                bits = [(pin, nets[0])]
            else:
                bits = [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
            for bit_pin, net in bits:
                lef_pin = macro["pins"].get(bit_pin) or macro["pins"].get(bit_pin.replace("[", "\\[").replace("]", "\\]"))
                if lef_pin is None:
                    raise InputFault(f"{cell} has no pin {bit_pin} (instance {name})")
                if lef_pin["direction"] == "OUTPUT":
                    drivers.setdefault(net, []).append((name, bit_pin))
    return drivers


def pin_net(instances, name, pin):
    cell, pins = instances[name]
    base, _, bit = pin.partition("[")
    nets = pins.get(base)
    if nets is None:
        raise TraceFault(f"{name} has no connection on {base}")
    if bit:
        position = len(nets) - 1 - int(bit.rstrip("]"))
        if position < 0 or position >= len(nets):
            raise TraceFault(f"{name}/{pin} is out of its bus")
        return nets[position]
    if len(nets) != 1:
        raise TraceFault(f"{name}/{pin} is a bus")
    return nets[0]


def trace(chain, instances, drivers):
    """Top flops, fabric-clock flops of one chain, walking back from its tile."""
    tile = TILE_NAME.format(chain=chain)
    if tile not in instances:
        raise TraceFault(f"chain {chain}: no instance {tile}")
    net = pin_net(instances, tile, "scan_in[0]")
    flops = lead = 0
    in_lead = False
    seen = set()
    while True:
        if net in seen:
            raise TraceFault(f"chain {chain}: loop at net {net}")
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise TraceFault(f"chain {chain}: net {net} has {len(found)} drivers")
        name, pin = found[0]
        if name == "port":
            if pin != f"scan_in[{chain}]":
                raise TraceFault(f"chain {chain}: ends on port {pin}, not scan_in[{chain}]")
            return flops, lead
        cell, pins = instances[name]
        if "SI" in pins and pin == "QN":
            if in_lead:
                lead += 1
            else:
                flops += 1
            net = pin_net(instances, name, "SI")
        elif name == LOCKUP_NAME.format(chain=chain) and pin == "Q":
            if in_lead:
                raise TraceFault(f"chain {chain}: a second lockup latch")
            in_lead = True
            net = pin_net(instances, name, "D")
        elif BUFFER.match(cell) and pin == "Y":
            net = pin_net(instances, name, "A")
        else:
            raise TraceFault(f"chain {chain}: passes {name} ({cell}) through its pin {pin}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--top", default="csu_top", help="module to read")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--chains", type=int, required=True, help="chains expected")
    parser.add_argument("--output", required=True, help="chain report to write")
    args = parser.parse_args()
    try:
        _, macros = read_lefs(args.lef)
        ports, instances = read_netlist(args.netlist, args.top)
        drivers = drivers_of(ports, instances, macros)
    except InputFault as fault:
        print(f"scan trace: {fault}", file=sys.stderr)
        return 2

    rows = []
    faults = 0
    for chain in range(args.chains):
        try:
            flops, lead = trace(chain, instances, drivers)
        except TraceFault as fault:
            print(f"FAIL {fault}")
            faults += 1
            continue
        polarity = "inverting" if (flops + lead) % 2 else "true"
        rows.append("%-6d %8d %8d %-10s" % (chain, flops, lead, polarity))
        print(f"chain {chain}: {flops} top flops, {lead} fabric-clock flops, {polarity}")
    if faults:
        print(f"SCAN TRACE FAIL: {faults} of {args.chains} chains not traced")
        return 1
    with open(args.output, "w") as out:
        out.write("%-6s %8s %8s %-10s\n" % ("chain", "top", "fclk", "polarity"))
        for row in rows:
            out.write(row + "\n")
    print(f"SCAN TRACE PASS: {args.chains} chains written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
