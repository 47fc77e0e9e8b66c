#!/usr/bin/env python3
# =============================================================================
# def_splice.py : changed nets' routing spliced into a DEF
# =============================================================================
"""Replaces the NETS entries of the named nets in a base DEF by their
entries in a routed DEF, and leaves every other line of the base as it is.

Used by the trigger-edge ECO of the top: the base is the edited design with
release 1.1's wiring on every unchanged net, the routed DEF a scratch
session in which only the changed nets were signal nets. Each named net must
appear once in the NETS section of both files, with the same pins, and must
be routed in the routed DEF. Exits 1 when a net is missing, has other pins
or is unrouted, 2 when an input can't be read.
"""
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)\s")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputFault(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading the NETS section
# -----------------------------------------------------------------------------
def nets_section(lines, path):
    """First and last line index of the NETS section's entries."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS\s+\d+\s*;", line):
            start = index + 1
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise InputFault(f"{path}: no NETS section")
    return start, end


def entries(lines, start, end, path):
    """Map of net name to (first, last) line index of its entry."""
    found = {}
    index = start
    while index < end:
        match = ENTRY_START.match(lines[index])
        if not match:
            raise InputFault(f"{path}:{index + 1}: unparsed line in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise InputFault(f"{path}: net {match.group(1)} has no end")
        name = match.group(1)
        if name in found:
            raise InputFault(f"{path}: net {name} twice")
        found[name] = (first, index)
        index += 1
    return found


def pins_of(text):
    """The (instance, pin) pairs of an entry, up to its first '+'."""
    head = text.split("+", 1)[0]
    return sorted(PIN.findall(head))


def read(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        raise InputFault(f"can't read {path}: {error}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that routed the named nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--output", required=True, help="spliced DEF")
    args = parser.parse_args()
    try:
        base = read(args.base)
        routed = read(args.routed)
        names = [line.strip() for line in read(args.nets) if line.strip()]
        if not names:
            raise InputFault(f"{args.nets}: no net named")
        base_start, base_end = nets_section(base, args.base)
        routed_start, routed_end = nets_section(routed, args.routed)
        base_entries = entries(base, base_start, base_end, args.base)
        routed_entries = entries(routed, routed_start, routed_end, args.routed)
    except InputFault as fault:
        print(f"ERROR {fault}")
        return 2

    faults = 0
    replace = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            print(f"FAIL net {name}: not in the NETS section of {'the base' if name not in base_entries else 'the routed DEF'}")
            faults += 1
            continue
        first, last = base_entries[name]
        old = "".join(base[first:last + 1])
        first, last = routed_entries[name]
        new = "".join(routed[first:last + 1])
        if pins_of(old) != pins_of(new):
            print(f"FAIL net {name}: pins differ between the base and the routed DEF")
            faults += 1
            continue
        if "+ ROUTED" not in new:
            print(f"FAIL net {name}: not routed in {args.routed}")
            faults += 1
            continue
        replace[base_entries[name][0]] = (base_entries[name][1], routed[first:last + 1])
        print(f"net {name}: {last - first + 1} lines of wiring")
    if faults:
        return 1

    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, lines = replace[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(replace)} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
