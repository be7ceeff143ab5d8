#!/usr/bin/env python3
"""Run flat timing of the top and its banks in each mode and corner, and judge it."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# PLL configuration pins: 100 ps setup and 50 ps hold are in its Liberty, so
# any slack at or above zero meets them.
RESULT = re.compile(r"^flat_timing: result (\w+) (\w+) setup (\S+) ps hold (\S+) ps, (\d+) setup and (\d+) hold")
PIN = re.compile(r"^flat_timing: pin (\w+) (\w+) (\S+) setup (\S+) hold (\S+)")
FORWARD = re.compile(r"^flat_timing: forward (\w+) (.*)$")
PORTS = re.compile(r"^flat_timing: ports (\w+) (\w+) (\w+) setup (\S+) hold (\S+)$")
REFERENCE = re.compile(r"^flat_timing: reference (\w+) (\w+) (.*)$")
TAP = re.compile(r"^flat_timing: tap (\w+) (\w+) registers (\d+) skew (\S+) (\S+) shared (\S+) (\S+) pessimism (\S+)$")
GROUPS = ("scheduler", "events", "ring", "pll", "test")
# Groups counted from core_clk_out, whose flat slack must agree with the
# top's own, and how far in ps
PIN_GROUPS = ("scheduler", "events")
AGREEMENT_PS = 5.0


def run(args, mode, corner, own=False):
    """Time one mode at one corner; return the log's text, or None if the run failed."""
    stem = os.path.join(args.out, "%s_%s%s" % (mode, corner, "_own" if own else ""))
    log = stem + ".log"
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": stem,
        "FLAT_LIBS": os.environ["FLAT_LIBS_%s" % corner.upper()],
        "FLAT_SDC": os.environ["FLAT_SDC_%s" % mode.upper()],
        "FLAT_OWN": "1" if own else "0",
    })
    if own and args.own_sdc:
        env["FLAT_SDC"] = args.own_sdc
    if own:
        env["FLAT_BANK_VIEW"] = os.environ["FLAT_BANK_VIEW_%s" % corner.upper()]
    command = args.timer.replace("{log}", log)
    print("flat_timing: running %s at %s%s" % (mode, corner, ", banks as macros" if own else ""), flush=True)
    done = subprocess.run(shlex.split(command), env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.exists(log):
        return None
    with open(log) as stream:
        return stream.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs scripts/flat_timing.tcl, with {log} for its log")
    parser.add_argument("--out", required=True, help="folder for logs and path reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pll-only", action="store_true", help="judge the PLL configuration pins alone")
    parser.add_argument("--own-sdc", help="functional constraints of the run with the banks as macros, if not the same")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Check the inputs
    misses = []
    names = ["FLAT_TOP_SPEF", "FLAT_BANK_SPEF", "FLAT_TOP_NETLIST"]
    names += ["FLAT_BANK_VIEW_%s" % corner.upper() for corner in args.corners]
    for name in names:
        path = os.environ.get(name, "")
        if not os.path.exists(path):
            misses.append("%s (%s) is missing" % (name, path or "unset"))
    for path in os.environ.get("FLAT_NETLISTS", "").split():
        if not os.path.exists(path):
            misses.append("netlist %s is missing" % path)
    if misses:
        for miss in misses:
            print("  MISS  " + miss)
        print("flat_timing: FAIL, the inputs are not there")
        return 1

    # Time each mode at each corner
    rows = []
    pins = []
    forwards = []
    ports = {}
    own_ports = {}
    taps = []
    references = []
    for mode in args.modes:
        for corner in args.corners:
            text = run(args, mode, corner)
            found = [RESULT.match(line) for line in (text or "").splitlines()]
            found = [match for match in found if match]
            if not found:
                misses.append("%s %s did not run to the end" % (mode, corner))
                print("  MISS  %s at %s: no result in the log" % (mode, corner))
                continue
            _, _, setup, hold, setup_count, hold_count = found[-1].groups()
            rows.append((mode, corner, float(setup), float(hold), int(setup_count), int(hold_count)))
            for line in text.splitlines():
                forward = FORWARD.match(line)
                if forward:
                    forwards.append("%s: %s" % forward.groups())
                group = PORTS.match(line)
                if group:
                    ports[group.group(1, 2, 3)] = (float(group.group(4)), float(group.group(5)))
                reference = REFERENCE.match(line)
                if reference:
                    references.append("%s %s: %s" % reference.groups())
                tap = TAP.match(line)
                if tap:
                    taps.append(tap.groups())
                match = PIN.match(line)
                if match:
                    pins.append((match.group(1), match.group(2), match.group(3), float(match.group(4)), float(match.group(5))))

    # Time the pin-timed groups with the banks as macros
    if not args.pll_only and "func" in args.modes:
        for corner in args.corners:
            text = run(args, "func", corner, own=True)
            lines = (text or "").splitlines()
            if not any(RESULT.match(line) for line in lines):
                misses.append("func %s with the banks as macros did not run to the end" % corner)
                print("  MISS  func at %s, banks as macros: no result in the log" % corner)
                continue
            for line in lines:
                group = PORTS.match(line)
                if group:
                    own_ports[group.group(1, 2, 3)] = (float(group.group(4)), float(group.group(5)))

    # Judge the whole
    if not args.pll_only:
        print("flat timing, worst slack in ps")
        print("  %-6s %-6s %10s %10s %8s %8s" % ("mode", "corner", "setup", "hold", "misses", ""))
        for mode, corner, setup, hold, setup_count, hold_count in rows:
            ok = setup >= 0 and hold >= 0
            print("  %-6s %-6s %10.1f %10.1f %8d %8d  %s" % (mode, corner, setup, hold, setup_count, hold_count,
                                                             "ok" if ok else "MISS"))
            if not ok:
                misses.append("%s %s setup %.1f ps, hold %.1f ps" % (mode, corner, setup, hold))

        print("port groups, worst slack in ps")
        print("  %-10s %-6s %-6s %10s %10s" % ("group", "mode", "corner", "setup", "hold"))
        for group in GROUPS:
            for mode, corner, *_ in rows:
                if (mode, corner, group) not in ports:
                    misses.append("no slack of the %s ports in %s at %s" % (group, mode, corner))
                    print("  MISS  %s in %s at %s: not reported" % (group, mode, corner))
                    continue
                setup, hold = ports[(mode, corner, group)]
                print("  %-10s %-6s %-6s %10.1f %10.1f" % (group, mode, corner, setup, hold))

        print("references of the port budgets, flat and the top's own")
        for line in references:
            print("  " + line)

        print("pin-timed groups, flat against the banks as macros, worst slack in ps")
        print("  %-10s %-6s %-6s %10s %10s %10s %10s" % ("group", "mode", "corner", "setup", "own", "hold", "own"))
        for group in PIN_GROUPS:
            for corner in args.corners:
                key = ("func", corner, group)
                if "func" not in args.modes:
                    continue
                if key not in ports or key not in own_ports:
                    misses.append("no flat or own slack of the %s ports in func at %s" % (group, corner))
                    print("  MISS  %s in func at %s: not reported in both runs" % (group, corner))
                    continue
                (setup, hold), (own_setup, own_hold) = ports[key], own_ports[key]
                ok = abs(setup - own_setup) <= AGREEMENT_PS and abs(hold - own_hold) <= AGREEMENT_PS
                print("  %-10s %-6s %-6s %10.1f %10.1f %10.1f %10.1f  %s" % (
                    group, "func", corner, setup, own_setup, hold, own_hold, "ok" if ok else "MISS"))
                if not ok:
                    misses.append("%s at %s: flat and own slacks differ by more than %.0f ps" % (group, corner, AGREEMENT_PS))

        print("forwarded clock and its tap, skew of each port register to core_clk_out in ps")
        if "func" in args.modes and (not forwards or len(taps) < 4 * len(args.corners)):
            misses.append("no tap of core_clk_out reported")
            print("  MISS  no tap of core_clk_out in the func logs")
        for line in forwards:
            print("  " + line)
        print("  %-6s %-18s %9s %15s %17s %11s" % ("corner", "group", "registers", "skew", "shared to", "pessimism"))
        for corner, group, count, skew_low, skew_high, shared_low, shared_high, pessimism in taps:
            print("  %-6s %-18s %9s %7s %7s %8s %8s %11s" % (corner, group, count, skew_low, skew_high,
                                                          shared_low, shared_high, pessimism))

    print("PLL configuration pins, slack in ps")
    func_pins = [pin for pin in pins if pin[0] == "func"]
    for corner in args.corners:
        at_corner = [pin for pin in func_pins if pin[1] == corner]
        if not at_corner:
            misses.append("no PLL pin timing in func at %s" % corner)
            print("  MISS  func at %s: no PLL pin reported" % corner)
        for _, _, name, setup, hold in at_corner:
            ok = setup >= 0 and hold >= 0
            print("  %s  %s at %s: setup %.1f, hold %.1f" % ("ok  " if ok else "MISS", name, corner, setup, hold))
            if not ok:
                misses.append("%s at %s" % (name, corner))

    if misses:
        print("flat_timing: FAIL, %d misses" % len(misses))
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
