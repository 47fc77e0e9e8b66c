#!/usr/bin/env python3
# =============================================================================
# fifo_crossing.py : command FIFO crossing check over several seeds
# =============================================================================
"""Build tb/csu_cmd_fifo_cdc_tb.sv with the skew models of the synchronizers
around one source of the command FIFO, run it once per seed and report.

Each seed fixes the crossing skew and the flops' power-up values of its run,
and the seed modulo 3 picks the power-up (both clocks, fclk late, clk late).
The full runs go through every case of the bench; the power-up runs, many
more seeds, stop after the power-up and its traffic. A run passes when it
ends with CDC PASS and prints no CDC FAIL. Exits 0 when every run passes, 1 when one
fails, 2 when the build fails or a run ends without a verdict. With
--expect-fail the sense is turned: 0 when some run fails by a CDC FAIL line
and every run ended, 1 when all pass, 2 as before.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

BENCH = "tb/csu_cmd_fifo_cdc_tb.sv"
MODELS = ["tb/models/csu_sync_bits_skew.sv", "tb/models/csu_reset_sync_async_skew.sv"]


def build(folder, fifo, cell_model, cpus):
    command = ["taskset", "-c", cpus, "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/100fs", "--x-initial", "unique",
               "--top-module", "csu_cmd_fifo_cdc_tb", "-Mdir", os.path.join(folder, "obj"), "-o", "sim",
               cell_model, "rtl/csu_clock_gate.sv", *MODELS, fifo, BENCH]
    with open(os.path.join(folder, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(folder, seed, cpu, phases, full):
    log_path = os.path.join(folder, f"{'seed' if full else 'powerup'}_{seed}.log")
    command = ["taskset", "-c", cpu, os.path.join(folder, "obj", "sim"), f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2", f"+powerup={seed % 3}", f"+phases={phases}"]
    if not full:
        command += ["+edges=0", "+steps=0"]
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    lines = open(log_path).read().splitlines()
    fails = [line for line in lines if "CDC FAIL" in line]
    summary = next((line for line in lines if line.startswith("CDC cases")), None)
    ended = code == 0 and summary is not None and ("CDC PASS" in lines or "CDC FAIL" in lines)
    return seed, ended, not fails and "CDC PASS" in lines, summary, fails


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--fifo", required=True, help="source of csu_cmd_fifo")
    parser.add_argument("--folder", required=True, help="build and log folder")
    parser.add_argument("--cell-model", required=True, help="kit's sequential cell models (clock gate)")
    parser.add_argument("--cpus", default="14", help="cores, comma-separated or a range")
    parser.add_argument("--seeds", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--phases", type=int, default=32)
    parser.add_argument("--powerup-seeds", default="101-700", help="seeds of the power-up runs, a range")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for path in [args.fifo, args.cell_model, BENCH, *MODELS]:
        if not os.path.isfile(path):
            print(f"CROSSING CHECK: missing file {path}")
            return 2
    if not build(args.folder, args.fifo, args.cell_model, args.cpus):
        print(f"CROSSING CHECK: build failed, see {args.folder}/build.log")
        return 2

    cores = []
    for part in args.cpus.split(","):
        low, _, high = part.partition("-")
        cores += [str(c) for c in range(int(low), int(high or low) + 1)]
    seeds = [int(s) for s in args.seeds.split(",")]
    low, _, high = args.powerup_seeds.partition("-")
    powerup_seeds = list(range(int(low), int(high or low) + 1))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cores)) as pool:
        jobs = [pool.submit(run, args.folder, seed, cores[i % len(cores)], args.phases, True)
                for i, seed in enumerate(seeds)]
        jobs += [pool.submit(run, args.folder, seed, cores[i % len(cores)], args.phases, False)
                 for i, seed in enumerate(powerup_seeds)]
        results = [job.result() for job in jobs]

    unended = 0
    failed = 0
    for index, (seed, ended, passed, summary, fails) in enumerate(results):
        full = index < len(seeds)
        verdict = "no verdict" if not ended else ("pass" if passed else "fail")
        if full or verdict != "pass":
            kind = "seed" if full else "power-up seed"
            print(f"{kind} {seed} (power-up {seed % 3}): {verdict}; {summary or 'no summary line'}")
            for line in fails[:3]:
                print(f"  {line.strip()}")
        unended += not ended
        failed += ended and not passed
    print(f"{args.fifo}: {len(seeds)} full runs and {len(powerup_seeds)} power-up runs, "
          f"{failed} failed, {unended} without a verdict")
    if unended:
        return 2
    if args.expect_fail:
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
