#!/usr/bin/env python3
"""Spare cluster centres that cover the placed logic."""

import argparse
import sys

import numpy as np


def diamond_counts(counts, reach):
    """Cells within a Manhattan reach of each bin, by FFT convolution."""
    size = 2 * reach + 1
    kernel = np.zeros((size, size))
    for i in range(size):
        for j in range(size):
            if abs(i - reach) + abs(j - reach) <= reach:
                kernel[i, j] = 1.0
    shape = (counts.shape[0] + size - 1, counts.shape[1] + size - 1)
    full = np.fft.irfft2(np.fft.rfft2(counts, shape) * np.fft.rfft2(kernel, shape), shape)
    return np.rint(full[reach:reach + counts.shape[0], reach:reach + counts.shape[1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="file of cell centres, x y in um")
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um, Manhattan")
    parser.add_argument("--step", type=float, default=2.0, help="grid of candidate centres in um")
    args = parser.parse_args()

    points = np.loadtxt(args.cells, ndmin=2)
    if len(points) == 0:
        print("spare_sites: no cells", file=sys.stderr)
        return 1
    origin = points.min(axis=0)
    bins = np.floor((points - origin) / args.step).astype(int)
    shape = tuple(bins.max(axis=0) + 1)
    reach = int(args.radius // args.step) - 1

    # Pick centres greedily
    # Each round takes the grid point that covers the most cells still
    # uncovered, counted by bin, and then marks the cells that it covers by
    # their exact distance. Only bins that hold logic are candidates, so that
    # no cluster lands on a macro.
    occupied = np.zeros(shape, bool)
    occupied[bins[:, 0], bins[:, 1]] = True
    uncovered = np.ones(len(points), bool)
    centres = []
    while uncovered.any():
        counts = np.zeros(shape)
        np.add.at(counts, (bins[uncovered, 0], bins[uncovered, 1]), 1)
        cover = np.where(occupied, diamond_counts(counts, reach), -1)
        best = np.unravel_index(int(np.argmax(cover)), shape)
        centre = origin + (np.array(best) + 0.5) * args.step
        near = np.abs(points - centre).sum(axis=1) <= args.radius
        if not (near & uncovered).any():
            index = int(np.flatnonzero(uncovered)[0])
            centre = points[index]
            near = np.abs(points - centre).sum(axis=1) <= args.radius
        uncovered &= ~near
        centres.append(centre)

    # Drop centres that the others make redundant
    distance = np.stack([np.abs(points - c).sum(axis=1) for c in centres])
    keep = list(range(len(centres)))
    for index in sorted(keep, key=lambda k: (distance[k] <= args.radius).sum()):
        others = [k for k in keep if k != index]
        if others and (distance[others] <= args.radius).any(axis=0).all():
            keep = others

    print("spare_sites: %d cells, %d centres at a radius of %.1f um" % (len(points), len(keep), args.radius),
          file=sys.stderr)
    for index in keep:
        print("%.3f %.3f" % tuple(centres[index]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
