#!/usr/bin/env python3
"""Check that the hand-off SDCs stand alone and time the ports as the sign-off constraints do."""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 1.0
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
SIGNOFF_USE = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")
HANDOFF_NAME = re.compile(r"^(\w+?)_(ss|tt|ff)\.(\w+?)(\.budgets)?\.sdc$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(\S+)\s+(.*)$")
REFERENCE = re.compile(r"^check: reference (\S+) (\S+) rise (\S+) (\S+) fall (\S+) (\S+)$")
RUN_REFERENCE = re.compile(r"^check: run_reference (\S+) (\S+) rise (\S+) (\S+) fall (\S+) (\S+)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session(args, role, level, corner, sdc, out, run_pins=()):
    """Run one timing session; return its log text and exit code."""
    env = dict(os.environ)
    if run_pins:
        env["CHECK_RUN_PINS"] = "\n".join("%s\t%s" % pair for pair in run_pins)
    env.update({
        "CHECK_ROLE": role,
        "CHECK_SDC": sdc,
        "CHECK_OUT": out,
        "CHECK_LEVEL": level,
        "CHECK_LIBS": os.environ["CHECK_LIBS_%s_%s" % (level.upper(), corner.upper())],
        "CHECK_SPEF": os.path.join(args.handoff, level, "%s_%s.spef" % (level, corner)) if role != "signoff" else
                      os.path.join(args.signoff, level, "parasitics", "%s.spef" % CORNER_NAMES.get(corner, corner)),
        "CHECK_NETLIST": os.path.join(args.handoff, level, "%s.v" % level),
        "CHECK_DB": os.path.join(args.signoff, level, "layout", "final.odb"),
        "CHECK_HELPER": args.helper,
        "CHECK_ROOT": os.getcwd(),
    })
    timer = args.openroad if role == "signoff" else args.sta
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
    with open(out + ".log", "w") as stream:
        done = subprocess.run(shlex.split(timer) + [script], env=env, stdout=stream, stderr=subprocess.STDOUT)
    with open(out + ".log") as stream:
        return stream.read(), done.returncode


def read_slacks(path):
    """{(kind, name): (setup, hold)} with None for no path."""
    slacks = {}
    with open(path) as stream:
        for line in stream:
            kind, name, setup, hold = line.rstrip("\n").split("\t")
            slacks[(kind, name)] = tuple(None if value == "INF" else float(value) for value in (setup, hold))
    return slacks


def read_delays(path):
    """{(command, port, clock, clock edge, transition, side): (value, reference pin)} from write_sdc output."""
    delays = {}
    with open(path) as stream:
        for line in stream:
            match = DELAY.match(line.strip())
            if not match:
                continue
            command, value, rest = match.groups()
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", rest)
            port = re.search(r"\[get_ports \{(.+?)\}\]\s*$", rest)
            reference = re.search(r"-reference_pin \[get_pins \{(.+?)\}\]", rest)
            flags = set(re.findall(r"(?<!\S)-(\w+)", rest))
            edge = "fall" if "clock_fall" in flags else "rise"
            for transition in [name for name in ("rise", "fall") if name in flags] or ["rise", "fall"]:
                for side in [name for name in ("max", "min") if name in flags] or ["max", "min"]:
                    key = (command, port.group(1) if port else "?", clock.group(1) if clock else "", edge, transition, side)
                    delays[key] = (float(value), reference.group(1) if reference else None)
    return delays


def resolve(delays, references):
    """Count each delay with a reference pin from the clock's ideal edge instead, as the timer pairs them."""
    resolved = {}
    for key, (value, pin) in delays.items():
        command, port, clock, edge, transition, side = key
        if pin is None:
            resolved[key] = value
            continue
        arrival = references.get((clock, pin), {}).get(edge)
        if arrival is None:
            raise KeyError("no arrival of %s at %s" % (clock, pin))
        time = arrival[1] if side == "max" else arrival[0]
        resolved[key] = value + time if command == "set_input_delay" else value - time
    return resolved


def other_constraints(path):
    """write_sdc lines other than comments and port delays."""
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream if not line.startswith("#") and not DELAY.match(line.strip())]


def constraint_problems(text, log, returncode):
    """Lines of the SDC or of its reading that fail the check."""
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        if SIGNOFF_USE.search(line):
            problems.append("line %d uses the sign-off procedures: %s" % (number, line.strip()))
    reading = False
    for line in log.splitlines():
        if line.startswith("check: reading constraints"):
            reading = True
        elif line.startswith("check: constraints read"):
            reading = False
        elif reading and re.match(r"^(Warning|Error)", line):
            problems.append("while reading: %s" % line.strip())
        if line.startswith("check: error"):
            problems.append(line[len("check: "):])
    if returncode != 0 or "check: done" not in log:
        problems.append("the timing session did not finish (exit %d)" % returncode)
    return problems


def worst(slacks, kinds, index):
    values = [value[index] for key, value in slacks.items() if key[0] in kinds and value[index] is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else "%.2f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="the hand-off set")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl", help="sign-off's SDC procedures")
    parser.add_argument("--levels", nargs="+", default=["rlp_bank", "ingham_rlp"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--sta", default="sta -no_init -exit", help="plain timer, the script appended")
    parser.add_argument("--openroad", default="openroad -no_splash -no_init -threads 1 -exit",
                        help="sign-off's timer, the script appended")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", default="build/handoff_check")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    misses = []

    # Check the sign-off runs
    # Each must have judged the layout that the set hands off.
    for level in args.levels:
        report = os.path.join(args.signoff, level, "report.json")
        database = os.path.join(args.signoff, level, "layout", "final.odb")
        stream_file = os.path.join(args.handoff, level, "%s.gds" % level)
        if not os.path.exists(report) or not os.path.exists(database):
            misses.append("%s: no sign-off run in %s" % (level, os.path.join(args.signoff, level)))
            continue
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        judged = [value for key, value in inputs.items() if key.endswith("/%s/final.gds" % level)]
        if not os.path.exists(stream_file):
            misses.append("%s: %s is missing" % (level, stream_file))
        elif not judged or judged[0] != sha256(stream_file):
            misses.append("%s: the sign-off run judged another layout than %s" % (level, stream_file))
        else:
            print("check_handoff_sdc: %s sign-off run judged %s" % (level, stream_file))
    if misses:
        for miss in misses:
            print("  MISS  " + miss)
        print("check_handoff_sdc: FAIL, the sign-off runs do not match the set")
        return 1

    # List the files to read
    # Every SDC in a level's folder is read, so a leftover copy of the sign-off
    # constraints fails too.
    jobs = []
    for level in args.levels:
        folder = os.path.join(args.handoff, level)
        found = sorted(glob.glob(os.path.join(folder, "*.sdc")))
        for mode in args.modes:
            for corner in args.corners:
                jobs.append(("signoff", level, mode, corner, os.path.join(args.constraints, "%s.%s.sdc" % (level, mode))))
                path = os.path.join(folder, "%s_%s.%s.sdc" % (level, corner, mode))
                if path not in found:
                    misses.append("%s is missing" % path)
        for path in found:
            match = HANDOFF_NAME.match(os.path.basename(path))
            if not match or match.group(1) != level:
                jobs.append(("handoff", level, None, None, path))
            elif match.group(3) in args.modes and match.group(2) in args.corners:
                jobs.append(("budgets" if match.group(4) else "handoff", level, match.group(3), match.group(2), path))

    # Read the registers that the sign-off runs counted from
    # Each run's constraints as it held them name, for every port delay, the
    # register whose clock arrival the delay counts from.
    run_pins = {}
    for role, level, mode, corner, path in jobs:
        if role != "signoff":
            continue
        run_sdc = os.path.join(args.signoff, level, "timing", mode, CORNER_NAMES.get(corner, corner), "effective.sdc")
        if not os.path.exists(run_sdc):
            misses.append("%s: the sign-off run's %s is missing" % (path, run_sdc))
            continue
        pins = sorted({(key[2], pin) for key, (_, pin) in read_delays(run_sdc).items() if pin})
        if not pins:
            misses.append("%s: no port delay in %s counts from a register" % (path, run_sdc))
        run_pins[(level, mode, corner)] = pins

    # Run the sessions
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for role, level, mode, corner, path in jobs:
            stem = "%s_%s_%s_%s" % (role, level, mode or "any", corner or "ss")
            if role != "signoff" and mode is None:
                stem += "_" + re.sub(r"\W", "_", os.path.basename(path))
            out = os.path.join(args.work, stem)
            futures[pool.submit(session, args, "signoff" if role == "signoff" else "handoff",
                                level, corner or "ss", path, out,
                                run_pins.get((level, mode, corner), ()) if role == "signoff" else ())] = (
                role, level, mode, corner, path, out)
        print("check_handoff_sdc: %d timing sessions, %d at a time" % (len(futures), max(1, args.jobs)), flush=True)
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            role, level, mode, corner, path, out = futures[future]
            log, returncode = future.result()
            results[(role, level, mode, corner, path)] = (log, returncode, out)
            print("check_handoff_sdc: %d/%d timed %s under %s" % (count, len(futures), level, path), flush=True)

    # Judge each file
    rows = []
    for role, level, mode, corner, path in jobs:
        log, returncode, out = results[(role, level, mode, corner, path)]
        if role == "signoff":
            if returncode != 0 or "check: done" not in log:
                misses.append("%s: the sign-off constraints did not time, see %s.log" % (path, out))
                continue
            # Count from the arrival that the sign-off run itself counted from
            # This session repeats sign-off's procedures in a plain timer. Where
            # the two time the clock tree differently (a clock gate whose test
            # pin is held high passes no rising edge in a plain timer), the mean
            # arrival moves, and the arrivals compared here part.
            ours = {}
            theirs = {}
            for line in log.splitlines():
                if line.startswith("check: error"):
                    misses.append("%s at %s: %s" % (path, corner, line[len("check: "):]))
                for pattern, table in ((REFERENCE, ours), (RUN_REFERENCE, theirs)):
                    match = pattern.match(line)
                    if match:
                        table[match.group(1)] = (match.group(2), match.group(3, 4, 5, 6))
            expected = sorted({clock for clock, _ in run_pins.get((level, mode, corner), [])})
            for clock in expected:
                if clock not in ours or clock not in theirs:
                    misses.append("%s at %s: no arrival of %s at this session's or the sign-off run's register" % (
                        path, corner, clock))
                    continue
                gaps = [abs(float(a) - float(b)) for a, b in zip(ours[clock][1][:2], theirs[clock][1][:2])
                        if a != "-" and b != "-"]
                if len(gaps) != 2:
                    misses.append("%s at %s: no rising arrival of %s at %s or %s" % (
                        path, corner, clock, ours[clock][0], theirs[clock][0]))
                elif max(gaps) > TOLERANCE_PS:
                    misses.append("%s at %s: %s arrives %.3f ps apart at this session's register %s and at the "
                                  "sign-off run's %s" % (path, corner, clock, max(gaps), ours[clock][0], theirs[clock][0]))
                else:
                    print("check_handoff_sdc: %s %s %s %s within %.3f ps of the sign-off run's register %s" % (
                        level, mode, corner, clock, max(gaps), theirs[clock][0]))
            continue
        with open(path) as stream:
            text = stream.read()
        problems = constraint_problems(text, log, returncode)
        if mode is None:
            problems.append("the name does not tell the level, corner and mode")
        if problems:
            for problem in problems:
                misses.append("%s: %s" % (path, problem))
            continue
        reference_key = ("signoff", level, mode, corner, os.path.join(args.constraints, "%s.%s.sdc" % (level, mode)))
        reference_log, reference_code, reference_out = results[reference_key]
        if reference_code != 0 or "check: done" not in reference_log:
            continue

        # Compare the port delays as the timer holds them
        # A budget file must hold the same delays as the mode's own file.
        references = {}
        for line in reference_log.splitlines():
            match = REFERENCE.match(line)
            if match:
                clock, pin = match.group(1), match.group(2)
                values = [None if value == "-" else float(value) for value in match.group(3, 4, 5, 6)]
                references[(clock, pin)] = {"rise": values[0:2] if None not in values[0:2] else None,
                                            "fall": values[2:4] if None not in values[2:4] else None}
        try:
            expected_delays = resolve(read_delays(reference_out + ".effective.sdc"), references)
        except KeyError as error:
            misses.append("%s: %s" % (path, error))
            continue
        delays = {key: value for key, (value, _) in read_delays(out + ".effective.sdc").items()}
        only = sorted(set(expected_delays) ^ set(delays))
        if only:
            key = only[0]
            misses.append("%s: %d port delays are in only one of it and sign-off's, first %s on %s -clock %s" % (
                path, len(only), key[0], key[1], key[2]))
        gaps = sorted((abs(delays[key] - expected_delays[key]), key) for key in delays if key in expected_delays)
        delay_gap = gaps[-1][0] if gaps else 0.0
        over = [gap for gap in gaps if gap[0] > TOLERANCE_PS]
        if over:
            gap, key = over[-1]
            misses.append("%s: %d port delays differ from sign-off's, the largest by %.3f ps (%s -%s on %s)" % (
                path, len(over), gap, key[0], key[5], key[1]))
        if role == "budgets":
            print("check_handoff_sdc: %s holds sign-off's port delays, largest gap %.4f ps" % (path, delay_gap))
            continue

        # Compare the rest of the constraints as the timer holds them
        ours = other_constraints(out + ".effective.sdc")
        theirs = other_constraints(reference_out + ".effective.sdc")
        for line in [line for line in theirs if line not in ours][:5]:
            misses.append("%s: lacks sign-off's %s" % (path, line))
        for line in [line for line in ours if line not in theirs][:5]:
            misses.append("%s: adds %s" % (path, line))
        if ours != theirs and set(ours) == set(theirs):
            misses.append("%s: holds sign-off's other constraints in another order or number" % path)

        # Compare the slacks of every port and register input
        handoff = read_slacks(out + ".tsv")
        signoff = read_slacks(reference_out + ".tsv")
        unmatched = []
        gaps = []
        for key in sorted(set(handoff) | set(signoff)):
            pair = list(zip(handoff.get(key, (None, None)), signoff.get(key, (None, None))))
            if key not in handoff or key not in signoff or any((ours is None) != (theirs is None) for ours, theirs in pair):
                unmatched.append(key[1])
                continue
            for side, (ours, theirs) in zip(("setup", "hold"), pair):
                if ours is None:
                    continue
                # Equal slacks match, unconstrained (infinite) ones too
                gap = 0.0 if ours == theirs else abs(ours - theirs)
                if math.isnan(gap) or math.isinf(gap):
                    misses.append("%s: %s %s slack %s against sign-off's %s" % (path, key[1], side, ours, theirs))
                    continue
                gaps.append((gap, key[1], side, ours, theirs))
        if unmatched:
            misses.append("%s: %d pins are timed in only one of it and sign-off's, first %s" % (
                path, len(unmatched), unmatched[0]))
        gaps.sort()
        gap = gaps[-1][0] if gaps else 0.0
        over = [item for item in gaps if item[0] > TOLERANCE_PS]
        if over:
            _, pin, side, ours, theirs = over[-1]
            misses.append("%s: %d slacks differ from sign-off's, the largest at %s %s (%.3f ps against %.3f ps)" % (
                path, len(over), pin, side, ours, theirs))
        figures = [worst(table, kinds, index) for table in (handoff, signoff)
                   for kinds, index in ((("in",), 0), (("out",), 0), (("in",), 1), (("out",), 1))]
        rows.append((level, mode, corner, figures, gap, delay_gap))

    # Report the port slacks
    print("port slacks in ps, hand-off SDC against sign-off's constraints, both timed here")
    header = ("level", "mode", "corner", "setup in", "setup out", "hold in", "hold out", "largest gap")
    print("  %-10s %-5s %-6s %19s %19s %19s %19s %11s" % header)
    with open(os.path.join(args.work, "slacks.tsv"), "w") as stream:
        stream.write("\t".join(["level", "mode", "corner"] + ["%s %s" % (name, who) for who in ("handoff", "signoff")
                     for name in ("setup_in", "setup_out", "hold_in", "hold_out")] + ["slack_gap", "delay_gap"]) + "\n")
        rows.sort(key=lambda row: (args.levels.index(row[0]), args.modes.index(row[1]), args.corners.index(row[2])))
        for level, mode, corner, figures, gap, delay_gap in rows:
            pairs = ["%9s/%-9s" % (show(figures[index]), show(figures[index + 4])) for index in range(4)]
            print("  %-10s %-5s %-6s %s %11.4f" % (level, mode, CORNER_NAMES.get(corner, corner), " ".join(pairs),
                                                   max(gap, delay_gap)))
            stream.write("\t".join([level, mode, corner] + [show(value) for value in figures] +
                                   ["%.4f" % gap, "%.4f" % delay_gap]) + "\n")

    if misses:
        for miss in misses:
            print("  MISS  " + miss)
        print("check_handoff_sdc: FAIL, %d misses" % len(misses))
        return 1
    print("check_handoff_sdc: PASS, %d hand-off SDCs within %.0f ps of sign-off" % (len(rows), TOLERANCE_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
