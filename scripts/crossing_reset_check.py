#!/usr/bin/env python3
"""Register access and Gray counts across resets, at several ring phases."""

import argparse
import os
import shlex
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v")
RTL_FILES = ("rlp_test_mux.sv", "rlp_reset_sync.sv", "rlp_sync.sv", "rlp_reset_control.sv",
             "rlp_gray_counter.sv", "rlp_core_registers.sv", "rlp_ring_unit.sv")
TIMEOUT = 300


def simulate(command, log, seed):
    """Run one seed, echo the bench's lines and return whether it passed."""
    passed = False
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(TIMEOUT, process.kill)
        timer.start()
        for line in process.stdout:
            stream.write(line)
            if line.startswith("crossing_reset"):
                print(f"seed {seed}: {line}", end="", flush=True)
                passed |= line.startswith("crossing_reset: PASS")
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        print(f"seed {seed}: crossing_reset: stopped after {TIMEOUT} s", flush=True)
        return False
    if status != 0:
        print(f"seed {seed}: crossing_reset: simulator exit {status}", flush=True)
    return status == 0 and passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", default="build/crossing_reset")
    parser.add_argument("--seeds", default="1,2", help="seeds, each giving the first ring phase")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # List the kit's cell models for the test muxes, then the RTL and the bench
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = [os.path.join(cells, name) for name in CELL_MODELS]
    files.append(os.path.join(ROOT, "tb/rlp_tb_pkg.sv"))
    files += [os.path.abspath(os.path.join(args.rtl, name)) for name in RTL_FILES]
    files.append(os.path.join(ROOT, "tb/crossing_reset_tb.sv"))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    print(f"crossing_reset: {len(files)} files from {args.rtl}", flush=True)

    # Simulate each seed
    command = os.environ.get("SIM_CHECK")
    if not command:
        print("crossing_reset: SIM_CHECK is not set, run through make (see tools/tools.mk)")
        return 1
    failed = []
    for seed in args.seeds.split(","):
        log = os.path.join(out, f"sim_{seed}.log")
        print(f"crossing_reset: seed {seed}, log in {os.path.relpath(log, ROOT)}", flush=True)
        if not simulate(shlex.split(command) + [file_list, "crossing_reset_tb", seed], log, seed):
            failed.append(seed)
    if failed:
        print(f"crossing_reset: FAIL on seeds {', '.join(failed)}")
        return 1
    print("crossing_reset: PASS on every seed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
