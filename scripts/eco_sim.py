#!/usr/bin/env python3
"""Directed simulation of a level's ECO netlist."""

import argparse
import os
import shlex
import subprocess
import sys

from scan_shift import MACRO_MODELS, ROOT, cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rlp_bank", "ingham_rlp"])
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, banks before the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the bench's checks miss, as on a netlist without the patch")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Write the file list
    models = os.path.join(out, "cells.v")
    cell_models(models)
    bench = os.path.join(ROOT, "eco", args.level, f"{args.level}_eco_tb.sv")
    files = [models] + [os.path.join(ROOT, "models", name) for name in MACRO_MODELS]
    files += [os.path.abspath(netlist) for netlist in args.netlist] + [bench]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # Simulate
    command = os.environ.get("SIM_CHECK")
    if not command:
        print("eco_sim: SIM_CHECK is not set, run through make (see tools/tools.mk)")
        return 1
    command = shlex.split(command) + [file_list, f"{args.level}_eco_tb", str(args.seed)]
    log = os.path.join(out, "sim.log")
    print(f"eco_sim: simulating {' '.join(args.netlist)}, log in {os.path.relpath(log, ROOT)}", flush=True)
    verdict = None
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("eco_sim"):
                print(line, end="", flush=True)
                if line.startswith("eco_sim: PASS"):
                    verdict = "pass"
                elif line.startswith("eco_sim: FAIL"):
                    verdict = "fail"
        status = process.wait()

    # Judge the run
    if args.expect_fail:
        if verdict == "fail":
            print(f"eco_sim: {args.level} PASS, the bench tells this netlist from the patched one")
            return 0
        print(f"eco_sim: {args.level} FAIL, the bench did not miss on this netlist (simulator exit {status})")
        return 1
    if verdict == "pass" and status == 0:
        print(f"eco_sim: {args.level} PASS")
        return 0
    print(f"eco_sim: {args.level} FAIL (simulator exit {status})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
