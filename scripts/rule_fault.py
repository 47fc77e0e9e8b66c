#!/usr/bin/env python3
# =============================================================================
# rule_fault.py : top bench runs against each trigger rule
# =============================================================================
"""Reads the top bench's logs (tb/csu_top_tb.sv) from two sets of runs on
the vectors of tests/cases, which the model writes with the rising-edge
rule: one on the main line's RTL, where every run must pass with no error in
any phase, and one on a copy whose history register is stuck at 0, which is
the level rule of releases 1.0 and 1.1. There each phase must fail or pass
as the phase list that the model wrote beside the vectors says (differs:
errors in that phase; alike: none), and a run must fail exactly when one of
its phases differs. Run by make trigger-rule-fault (tools/trigger.mk).
Prints one line per run and phase, then PASS or FAIL. Exits 1 when an item
fails and 2 when a log or a phase list is missing or can't be read.
"""
import argparse
import re
import sys
from pathlib import Path

PHASE_LINE = re.compile(r"^BENCH phase (\d+): (\d+) errors$")
FAIL_LINE = re.compile(r"^BENCH FAIL test=\S+ phase=(\d+) (.*)$")


class InputFault(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_cases(path):
    """(phase, verdict, case) of each line of a phase list."""
    if not path.is_file():
        raise InputFault(f"no phase list {path}")
    cases = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("//"):
            continue
        fields = line.split(maxsplit=2)
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("alike", "differs"):
            raise InputFault(f"{path}: unread line '{line}'")
        cases.append((int(fields[0]), fields[1], fields[2]))
    if not cases:
        raise InputFault(f"{path}: no phases")
    return cases


def read_run(folder):
    """Exit code, last line, errors by phase and the first failure of each phase."""
    log = folder / "sim.log"
    code = folder / "exit"
    if not log.is_file() or not code.is_file():
        raise InputFault(f"no log or exit code in {folder}")
    lines = log.read_text(errors="replace").splitlines()
    errors = {}
    first = {}
    for line in lines:
        match = PHASE_LINE.match(line)
        if match:
            errors[int(match.group(1))] = int(match.group(2))
        match = FAIL_LINE.match(line)
        if match and int(match.group(1)) not in first:
            first[int(match.group(1))] = match.group(2)
    last = lines[-1] if lines else ""
    return int(code.read_text().strip() or "-1"), last, errors, first


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=Path, required=True, help="folder of the vectors and phase lists")
    parser.add_argument("--edge", type=Path, required=True, help="run folders on the main line's RTL")
    parser.add_argument("--level", type=Path, required=True,
                        help="run folders on the copy with the history register stuck at 0 (level rule)")
    parser.add_argument("runs", nargs="+", help="the bench's plusargs, one entry per run")
    args = parser.parse_args(argv)

    failed = 0
    differing = 0
    for plusargs in args.runs:
        name = run_name(plusargs)
        test = re.search(r"\+test=(\S+)", plusargs).group(1)
        cases = read_cases(args.cases / f"top_{test}_cases.txt")

        code, last, errors, _ = read_run(args.edge / name)
        bad = [number for number, _, _ in cases if errors.get(number) != 0]
        if code != 0 or last != "BENCH PASS" or bad:
            print(f"FAIL {name} on the main line's RTL: exit {code}, last line '{last}', phases without a "
                  f"clean count {bad}")
            failed += 1
        else:
            print(f"PASS {name} on the main line's RTL: {len(cases)} phases without error")

        code, last, errors, first = read_run(args.level / name)
        expect_fail = any(verdict == "differs" for _, verdict, _ in cases)
        for number, verdict, case in cases:
            if number not in errors:
                print(f"FAIL {name} phase {number} on the level rule: no error count ({case})")
                failed += 1
                continue
            seen = errors[number]
            if verdict == "differs":
                differing += 1
            if (seen > 0) == (verdict == "differs"):
                detail = f": {first[number]}" if seen else ""
                print(f"PASS {name} phase {number} {verdict} on the level rule, {seen} errors ({case}){detail}")
            else:
                print(f"FAIL {name} phase {number} {verdict} on the level rule, {seen} errors ({case})")
                failed += 1
        run_failed = code != 0 or last != "BENCH PASS"
        if run_failed != expect_fail:
            print(f"FAIL {name} on the level rule: exit {code}, last line '{last}', "
                  f"{'a failure' if expect_fail else 'a pass'} expected")
            failed += 1

    if differing == 0:
        print("FAIL no phase differs between the rules")
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'} rule fault: {differing} differing phases, {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except InputFault as fault:
        print(f"ERROR {fault}")
        sys.exit(2)
