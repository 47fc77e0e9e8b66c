#!/usr/bin/env python3
# =============================================================================
# cell_wrappers.py : threshold flavour wrappers over the kit's cell models
# =============================================================================
"""Writes a Verilog module for each cell of the other threshold flavours.

The kit ships behavioural models of its regular threshold (R) cells only. For
each model module NAME_ASAP7_75t_R found in the given files, this writes
NAME_ASAP7_75t_<flavour> for every flavour asked for, which instantiates the
R model on the same ports. The function of a cell does not depend on its
threshold flavour. Exits 2 when an input can't be read or holds no model.
"""
import argparse
import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);")
END = re.compile(r"^\s*endmodule\b")


def read_models(paths):
    """Cell names of the R flavour and their ports in order, with directions."""
    models = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as fault:
            raise SystemExit(f"cell wrappers: can't read {path}: {fault}") from None
        name = None
        for line in lines:
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                ports = [p.strip() for p in (header.group(3) or "").split(",") if p.strip()]
                models[name] = {"order": ports, "direction": {}}
                continue
            if name is None:
                continue
            declared = DIRECTION.match(line)
            if declared:
                for port in declared.group(2).split(","):
                    port = port.strip()
                    if port:
                        models[name]["direction"][port] = declared.group(1)
            elif END.match(line):
                missing = [p for p in models[name]["order"] if p not in models[name]["direction"]]
                if missing:
                    raise SystemExit(f"cell wrappers: {name} has no direction for {missing}")
                name = None
    if not models:
        raise SystemExit("cell wrappers: no cell models found")
    return models


def wrapper(name, flavour, model):
    """One wrapper module as text."""
    ports = model["order"]
    lines = []
    if ports:
        lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['direction'][port]} {port};")
        links = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {name}_ASAP7_75t_R u_cell ({links});")
    else:
        lines.append(f"module {name}_ASAP7_75t_{flavour};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    models = read_models(args.models)
    rule = "// " + "=" * 77
    text = [rule, f"// {args.output.split('/')[-1]} : flavour wrappers, written by scripts/cell_wrappers.py", rule,
            "`timescale 1ns/10ps"]
    for name in sorted(models):
        for flavour in args.flavours:
            text.append(wrapper(name, flavour, models[name]))
    with open(args.output, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"cell wrappers: {len(models)} cells, flavours {' '.join(args.flavours)}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
