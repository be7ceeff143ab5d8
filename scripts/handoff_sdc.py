#!/usr/bin/env python3
"""Write the hand-off SDCs of one level, with the port budgets counted from measured clock arrivals."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import textwrap

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]\s*$")
PROCEDURES = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/signoff/")
MEAN = re.compile(r"^handoff_sdc: mean (\S+) (\S+) ps over (\d+) registers")
REFERENCE = re.compile(r"^handoff_sdc: reference (\S+) (\S+) rise (\S+) (\S+) fall (\S+) (\S+)")
DELAY_OPTIONS = {"-clock", "-reference_pin"}
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}


class SdcError(Exception):
    pass


def words(line):
    """Split a Tcl command line into words, keeping braces and brackets whole."""
    found = []
    word = ""
    depth = 0
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise SdcError("unbalanced braces or brackets in: %s" % line.strip())
    if word:
        found.append(word)
    return found


def logical_lines(lines):
    """Group continued lines; return (joined text, original lines) pairs."""
    grouped = []
    pending = []
    for line in lines:
        pending.append(line)
        if line.endswith("\\"):
            continue
        grouped.append((" ".join(part.rstrip("\\").strip() for part in pending), pending))
        pending = []
    if pending:
        grouped.append((" ".join(part.rstrip("\\").strip() for part in pending), pending))
    return grouped


def split_constraints(text, path):
    """Return the lines ahead of the helper's source line, and the rest without it."""
    lines = text.splitlines()
    sources = [index for index, line in enumerate(lines) if HELPER.match(line)]
    if len(sources) != 1:
        raise SdcError("%s: expected one line that sources the sign-off SDC procedures, found %d" % (path, len(sources)))
    head = lines[:sources[0]]
    for line in head:
        if PROCEDURES.search(line):
            raise SdcError("%s: a sign-off procedure is used ahead of its source line: %s" % (path, line.strip()))
    return head, lines[sources[0] + 1:]


def arrival_clocks(lines, path):
    """Map each variable set by at_mean_arrival to its clock."""
    found = {}
    for line in lines:
        match = ARRIVAL.match(line)
        if match:
            found[match.group(1)] = match.group(2)
        elif "at_mean_arrival" in line:
            raise SdcError("%s: at_mean_arrival used in a form this script does not rewrite: %s" % (path, line.strip()))
    if not found:
        raise SdcError("%s: no port budget counts from at_mean_arrival" % path)
    return found


def ps(value):
    return "%.3f" % value


def rewrite_delay(line, variables):
    """Rewrite one port delay that counts from an arrival variable; return the new lines."""
    indent = line[:len(line) - len(line.lstrip())]
    parts = words(line)
    command = parts[0]
    expanded = [part for part in parts if part.startswith("{*}$")]
    if command not in ("set_input_delay", "set_output_delay") or len(expanded) != 1:
        raise SdcError("only set_input_delay and set_output_delay may take the arrival: %s" % line.strip())
    variable = expanded[0][4:]
    if variable not in variables:
        raise SdcError("unknown arrival variable %s in: %s" % (variable, line.strip()))
    rest = [part for part in parts[1:] if part != expanded[0]]

    # Separate the delay value from the options and objects
    options = []
    positional = []
    for part in rest:
        if part in DELAY_OPTIONS:
            raise SdcError("%s is set by the arrival variable already: %s" % (part, line.strip()))
        if part.startswith("-") and not re.match(r"^-[\d.]", part):
            options.append(part)
        else:
            positional.append(part)
    if len(positional) != 2:
        raise SdcError("expected a delay and the ports in: %s" % line.strip())
    delay, objects = positional
    sides = [side for side in ("-max", "-min") if side in options]
    options = [option for option in options if option not in ("-max", "-min")]
    edge = "fall" if "-clock_fall" in options else "rise"

    # Count the delay from the arrival of that edge
    # An input adds the arrival and an output takes it off. The timer pairs
    # -max with the late arrival at a reference pin and -min with the early
    # one, and -clock_fall with the arrival of the falling edge.
    sign = "+" if command == "set_input_delay" else "-"
    rewritten = []
    for side in sides or ["-max", "-min"]:
        name = "%s_%s%s" % (variable, "fall_" if edge == "fall" else "", "late" if side == "-max" else "early")
        value = "[expr {%s %s $%s}]" % (delay, sign, name)
        rewritten.append(indent + " ".join([command, "-clock", variables[variable]] + options + [side, value, objects]))
    return rewritten, variable, edge


def generate(template, path, arrivals, header):
    """Write the hand-off text of one mode at one corner."""
    head, tail = split_constraints(template, path)
    variables = arrival_clocks(tail, path)
    lines = list(header)
    lines.extend(head[1:] if head and head[0].startswith("#") else head)

    # Rewrite the port budgets
    body = []
    used = set()
    for joined, originals in logical_lines(tail):
        match = ARRIVAL.match(joined)
        expanded = re.search(r"\{\*\}\$(\w+)", joined)
        if match:
            body.append(("arrival", match.group(1)))
        elif expanded and expanded.group(1) in variables:
            rewritten, variable, edge = rewrite_delay(joined, variables)
            used.add((variable, edge))
            body.extend(("line", line) for line in rewritten)
        else:
            if PROCEDURES.search(joined):
                raise SdcError("%s: a sign-off procedure is left in: %s" % (path, joined.strip()))
            body.extend(("line", line) for line in originals)

    explained = False
    for kind, value in body:
        if kind == "line":
            lines.append(value)
            continue
        if not explained:
            lines.append("# Each budget counts from the arrival of its clock at the register nearest")
            lines.append("# the clock's mean arrival. Input delays add the late arrival to -max and")
            lines.append("# the early one to -min, and output delays take them off.")
            explained = True
        clock = variables[value]
        reference = arrivals[clock]
        lines.append("# %s at %s," % (clock, reference["pin"]))
        lines.append("# against a mean of %s ps over %d registers" % (ps(reference["mean"]), reference["registers"]))
        for edge in ("rise", "fall"):
            if (value, edge) not in used:
                continue
            infix = "fall_" if edge == "fall" else ""
            lines.append("set %s_%searly %s" % (value, infix, ps(reference[edge][0])))
            lines.append("set %s_%slate %s" % (value, infix, ps(reference[edge][1])))
    while lines and not lines[-1].strip():
        lines.pop()

    # Time the tree as routed
    lines.extend(["", "# Propagate the clocks",
                  "# The port delays count from the routed tree's arrival, timed early and",
                  "# late under on-chip variation as in sign-off.",
                  "set_propagated_clock [all_clocks]",
                  "set_operating_conditions -analysis_type on_chip_variation"])
    text = "\n".join(lines) + "\n"
    for line_number, line in enumerate(text.splitlines(), 1):
        if PROCEDURES.search(line) or re.match(r"^\s*source\s", line):
            raise SdcError("%s: line %d still uses the sign-off procedures: %s" % (path, line_number, line.strip()))
    return text


def budgets(text, header):
    """Keep the units, clocks, drive and load and port budgets of a mode's text."""
    paragraphs = [paragraph for paragraph in re.split(r"\n\s*\n", text.strip("\n"))]
    kept = []
    started = False
    for paragraph in paragraphs:
        first = paragraph.lstrip().splitlines()[0]
        if first.startswith("# Port budgets"):
            started = True
        if started or first.startswith("set_units") or first.startswith("# clk_") or first.startswith("# Drive and load"):
            kept.append(paragraph)
    result = "\n".join(header) + "\n\n" + "\n\n".join(kept) + "\n"
    if not re.search(r"^set_input_delay", result, re.M) or not re.search(r"^set_output_delay", result, re.M):
        raise SdcError("no port budgets found")
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def measure(args, mode, corner, clocks, head):
    """Run one timing session; return {clock: reference} or raise SdcError."""
    stem = os.path.join(args.work, "%s_%s" % (mode, corner))
    preamble = stem + ".head.sdc"
    with open(preamble, "w") as stream:
        stream.write("\n".join(head) + "\n")
    log = stem + ".log"
    env = dict(os.environ)
    env.update({
        "HANDOFF_LEVEL": args.level,
        "HANDOFF_NETLIST": args.netlist,
        "HANDOFF_SPEF": args.spef.replace("{corner}", corner),
        "HANDOFF_LIBS": os.environ["HANDOFF_LIBS_%s" % corner.upper()],
        "HANDOFF_SDC": preamble,
        "HANDOFF_CLOCKS": " ".join(sorted(set(clocks))),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(args.timer) + [script], env=env, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        text = stream.read()
    if done.returncode != 0 or "handoff_sdc: done" not in text:
        raise SdcError("%s at %s: the timing session failed, see %s" % (mode, corner, log))
    found = {}
    means = {}
    for line in text.splitlines():
        match = MEAN.match(line)
        if match:
            means[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = REFERENCE.match(line)
        if match:
            clock, pin = match.group(1), match.group(2)
            values = [float(value) for value in match.group(3, 4, 5, 6)]
            found[clock] = {"pin": pin, "rise": values[0:2], "fall": values[2:4],
                            "mean": means[clock][0], "registers": means[clock][1]}
    missing = set(clocks) - set(found)
    if missing:
        raise SdcError("%s at %s: no arrival reported for %s, see %s" % (mode, corner, " ".join(sorted(missing)), log))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="final database the netlist and parasitics come from")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} in the path")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--budgets", action="store_true", help="also write LEVEL_CORNER.MODE.budgets.sdc")
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for session logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(args.out, exist_ok=True)

    # Check the inputs
    inputs = [args.database, args.netlist] + [args.spef.replace("{corner}", corner) for corner in args.corners]
    inputs += [os.path.join(args.constraints, "%s.%s.sdc" % (args.level, mode)) for mode in args.modes]
    missing = [path for path in inputs if not os.path.exists(path)]
    missing += ["HANDOFF_LIBS_%s" % corner.upper() for corner in args.corners
                if not os.environ.get("HANDOFF_LIBS_%s" % corner.upper())]
    if missing:
        for path in missing:
            print("  MISS  %s" % path)
        print("handoff_sdc: FAIL, the inputs are not there")
        return 1
    database_sum = sha256(args.database)

    # Read each mode's constraints
    templates = {}
    try:
        for mode in args.modes:
            path = os.path.join(args.constraints, "%s.%s.sdc" % (args.level, mode))
            with open(path) as stream:
                text = stream.read()
            head, tail = split_constraints(text, path)
            templates[mode] = (path, text, head, arrival_clocks(tail, path))
    except SdcError as error:
        print("handoff_sdc: FAIL, %s" % error)
        return 1

    # Measure the arrivals, one session a mode and corner
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for mode, corner in jobs:
            path, text, head, variables = templates[mode]
            print("handoff_sdc: measuring %s %s at %s" % (args.level, mode, corner), flush=True)
            futures[pool.submit(measure, args, mode, corner, list(variables.values()), head)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                results[(mode, corner)] = future.result()
            except SdcError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print("  MISS  %s" % failure)
        print("handoff_sdc: FAIL, %d sessions failed" % len(failures))
        return 1

    # Write the files
    for mode, corner in jobs:
        path, text, head, variables = templates[mode]
        arrivals = results[(mode, corner)]
        title = "# %s %s at %s" % (args.level, MODE_NAMES.get(mode, mode + " mode"), CORNER_NAMES.get(corner, corner))
        provenance = textwrap.wrap(
            "Generated by scripts/handoff_sdc.py from %s and the final database %s (sha256 %s), timed with %s and %s. "
            "Generate it again whenever the layout changes." % (
                path, args.database, database_sum[:16], os.path.basename(args.netlist),
                os.path.basename(args.spef.replace("{corner}", corner))),
            width=76, break_long_words=False, break_on_hyphens=False)
        provenance = ["# " + line for line in provenance]
        try:
            output = generate(text, path, arrivals, [title] + provenance)
            files = {"%s_%s.%s.sdc" % (args.level, corner, mode): output}
            if args.budgets:
                budget_title = "# %s port budgets, %s mode at %s" % (args.level, mode, CORNER_NAMES.get(corner, corner))
                files["%s_%s.%s.budgets.sdc" % (args.level, corner, mode)] = budgets(output, [budget_title] + provenance)
        except SdcError as error:
            print("handoff_sdc: FAIL, %s" % error)
            return 1
        for name, content in files.items():
            target = os.path.join(args.out, name)
            with open(target + ".new", "w") as stream:
                stream.write(content)
            os.replace(target + ".new", target)
            print("handoff_sdc: wrote %s" % target)
        for clock, reference in sorted(arrivals.items()):
            print("handoff_sdc: %s %s at %s: %s at %.3f to %.3f ps (mean %.3f ps)" % (
                mode, clock, corner, reference["pin"], reference["rise"][0], reference["rise"][1], reference["mean"]))
    print("handoff_sdc: PASS, %d files for %s" % (len(jobs) * (2 if args.budgets else 1), args.level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
