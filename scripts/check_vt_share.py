#!/usr/bin/env python3
"""Share of SLVT cells at each level."""

import argparse
import os
import re
import sys

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    """Standard cells of a DEF by threshold flavour; macros, taps and fill are left out."""
    counts = {"SL": 0, "L": 0, "R": 0}
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        return None
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        match = FLAVOUR.search(master)
        if not match or master.startswith(NOT_COUNTED):
            continue
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF", help="each level and its final DEF")
    args = parser.parse_args()

    misses = 0
    for item in args.levels:
        level, _, path = item.partition("=")
        print("check_vt_share: %s from %s" % (level, path))
        if not path or not os.path.exists(path):
            print("  MISS  %s has no DEF to count" % level)
            misses += 1
            continue
        counts = count_cells(path)
        total = sum(counts.values()) if counts else 0
        if not total:
            print("  MISS  %s has no standard cells in %s" % (level, path))
            misses += 1
            continue
        share = 100.0 * counts["SL"] / total
        ok = share <= LIMIT_PCT
        print("  %s  %s: SLVT %.1f%% of %d cells (SLVT %d, LVT %d, RVT %d), at most %.0f%%"
              % ("ok  " if ok else "MISS", level, share, total, counts["SL"], counts["L"], counts["R"], LIMIT_PCT))
        misses += not ok

    if misses:
        print("check_vt_share: FAIL, %d misses" % misses)
        return 1
    print("check_vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
