# =============================================================================
# view_check.py : timing views ordered fast, typical, slow
# =============================================================================
"""Holds the tile's timing views to the order of their corners.

For every output pin, the largest clock-to-output delay of each view must
rise from the fast view to the slow one. Setup constraints are not held to
it: an input's setup is its data delay less the clock's, and either may
shrink more from one corner to the next. Exits 1 on a pin out of order, or
when a view has no clock-to-output arc at all.

    python3 view_check.py FAST.lib [TYPICAL.lib ...] SLOW.lib
"""
import re
import sys


def groups(text, start=0):
    """Yield (head, body) of the brace groups directly inside text[start:]."""
    depth = 0
    head_start = start
    body_start = None
    head = ""
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            if depth == 0:
                head = text[head_start:index].strip()
                head = head.split(";")[-1].strip()
                body_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield head, text[body_start:index]
                head_start = index + 1
        elif char == ";" and depth == 0:
            head_start = index + 1


def largest(body, kinds):
    """Largest number in the values() of the named table groups."""
    best = None
    for head, table in groups(body):
        kind = head.split("(")[0].strip()
        if kind not in kinds:
            continue
        found = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not found:
            continue
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", found.group(1))]
        if numbers:
            top = max(numbers)
            best = top if best is None else max(best, top)
    return best


def arcs(path):
    """{(pin, "clock_to_output"): largest value} of the clocked output arcs."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = {}

    def walk(body):
        for head, inner in groups(body):
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", head)
            if match:
                pin = match.group(2)
                for timing_head, timing in groups(inner):
                    if timing_head.startswith("pin"):
                        walk("pin_wrap {" + timing_head + "{" + timing + "}}")
                        continue
                    if not timing_head.startswith("timing"):
                        continue
                    kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing)
                    kind = kind.group(1) if kind else "combinational"
                    if kind in ("rising_edge", "falling_edge"):
                        value = largest(timing, ("cell_rise", "cell_fall"))
                        key = (pin, "clock_to_output")
                    else:
                        continue
                    if value is not None:
                        found[key] = max(found.get(key, value), value)
            else:
                walk(inner)

    walk(text)
    return found


def main(paths):
    if len(paths) < 2:
        print(__doc__)
        return 2
    views = [arcs(path) for path in paths]
    faults = 0
    for path, view in zip(paths, views):
        outputs = len(view)
        print(f"view check: {path}: {outputs} clock-to-output arcs")
        if outputs == 0:
            print(f"FAIL {path} has no clock-to-output arc")
            faults += 1
    for key in sorted(set.intersection(*(set(view) for view in views))):
        values = [view[key] for view in views]
        if any(later <= earlier for earlier, later in zip(values, values[1:])):
            faults += 1
            if faults <= 20:
                print(f"FAIL {key[0]} {key[1]}: " + " ".join(f"{value:.1f}" for value in values))
    for key in sorted(set.union(*(set(view) for view in views)) - set.intersection(*(set(view) for view in views))):
        faults += 1
        print(f"FAIL {key[0]} {key[1]} is missing from some view")
    checked = len(set.intersection(*(set(view) for view in views)))
    print(f"view check: {checked} arcs in order of the corners, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
