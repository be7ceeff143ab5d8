#!/usr/bin/env python3
"""Four-state reset simulation of the top level and the bank."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v")
MACRO_MODELS = ("fakeram7_2048x39.sv", "fakeregfile_128x64.sv",
                "fakeram7_256x32.sv", "rlp_pll.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", default="build/reset_x")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Write the kit's RVT cell models with LVT and SLVT copies
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_file = os.path.join(out, "cells.v")
    with open(cell_file, "w") as output:
        for name in CELL_MODELS:
            with open(os.path.join(cells, name)) as stream:
                text = stream.read()
            output.write(text + "\n")
            copy = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            for flavour in ("_ASAP7_75t_L", "_ASAP7_75t_SL"):
                output.write(copy.replace("_ASAP7_75t_R", flavour) + "\n")

    # List the sources
    files = [cell_file]
    files += [os.path.join(ROOT, "models", name) for name in MACRO_MODELS]
    files += sorted(os.path.abspath(path) for path in glob.glob(os.path.join(args.rtl, "*.sv")))
    files.append(os.path.join(ROOT, "tb/reset_x_tb.sv"))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    print(f"reset_x: {len(files)} files from {args.rtl}", flush=True)

    # Simulate
    command = os.environ.get("SIM_CHECK")
    if not command:
        print("reset_x: SIM_CHECK is not set, run through make (see tools/tools.mk)")
        return 1
    command = shlex.split(command) + [file_list, "reset_x_tb", str(args.seed)]
    log = os.path.join(out, "sim.log")
    print(f"reset_x: simulating, log in {os.path.relpath(log, ROOT)}", flush=True)
    passed = False
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("reset_x"):
                print(line, end="", flush=True)
                passed |= line.startswith("reset_x: PASS")
        status = process.wait()
    if status != 0 or not passed:
        print(f"reset_x: FAIL (simulator exit {status}, see {os.path.relpath(log, ROOT)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
