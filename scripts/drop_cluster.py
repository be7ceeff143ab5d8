#!/usr/bin/env python3
"""Copy a DEF without one spare cluster, as a bad input for check_spares.py."""

import argparse
import glob
import os
import re
import sys

import numpy as np

from check_floorplan import read_def, read_lef_sizes


def weakest_cluster(def_file):
    """The cluster whose loss leaves the farthest logic cell worst off."""
    sizes = read_lef_sizes(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/lef/*.lef")))
    components = read_def(def_file)["components"]

    def centre(component):
        width, height = sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    clusters = {}
    logic = []
    for name, component in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append(centre(component))
        elif "_ASAP7_75t_" in component["master"] and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            logic.append(centre(component))
    cells = np.array(logic)
    numbers = sorted(clusters)
    reach = np.stack([np.max(np.abs(cells[:, None, 0] - np.array(clusters[n])[None, :, 0])
                             + np.abs(cells[:, None, 1] - np.array(clusters[n])[None, :, 1]), axis=1)
                      for n in numbers])
    worst = [np.delete(reach, i, 0).min(axis=0).max() for i in range(len(numbers))]
    best = int(np.argmax(worst))
    print("drop_cluster: without cluster %s the farthest logic cell is %.1f um from a whole cluster"
          % (numbers[best], worst[best]))
    return numbers[best]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cluster", default="weakest",
                        help="two-digit cluster number, or weakest for the one whose loss leaves the worst reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    cluster = weakest_cluster(args.def_file) if args.cluster == "weakest" else args.cluster
    prefix = "spare_%s_" % cluster

    # Drop the cluster's components
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    records = [r for r in body.split(";") if r.strip()]
    kept = [r for r in records if not re.match(r"\s*- %s\S+ " % prefix, r)]
    dropped = len(records) - len(kept)
    if dropped == 0:
        print("drop_cluster: no cell of cluster %s in %s" % (cluster, args.def_file))
        return 1
    text = head + "\nCOMPONENTS %d ;" % len(kept) + ";".join(kept) + ";\nEND COMPONENTS" + tail

    # Drop its pins from the nets
    text = re.sub(r"\( %s\S+ \S+ \)" % prefix, "", text)
    with open(args.out, "w") as stream:
        stream.write(text)
    print("drop_cluster: wrote %s without the %d cells of cluster %s" % (args.out, dropped, cluster))
    return 0


if __name__ == "__main__":
    sys.exit(main())
