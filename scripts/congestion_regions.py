#!/usr/bin/env python3
"""Tracks over the held-back share on the placed top, by region.

Usage: congestion_regions.py NAME=MARKERS [NAME=MARKERS ...]

MARKERS is the congestion report that the top's congestion check writes
(reports/congestion.txt.markers). Each marker's congestion is counted in the
region that holds its centre. Boxes are in um on the top's die. The sum must
equal the Total row of the congestion table beside it (congestion.txt).
"""

import re
import sys

REGIONS = [
    ("binner block", (800, 400, 1200, 800)),
    ("bin channel", (1200, 400, 2000, 600)),
    ("rest of the logic block", (400, 300, 1200, 1200)),
]
OTHER = "elsewhere"


def read(path):
    """(x, y, tracks) of each marker; fails on a marker without figures."""
    markers = []
    tracks = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                tracks = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if tracks is None:
                    sys.exit(f"congestion_regions: a box without congestion in {path}")
                x0, y0, x1, y1 = map(float, found.groups())
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2, tracks))
                tracks = None
    return markers


def total(path):
    """The last figure of the Total row of the table beside a markers file."""
    table = path[: -len(".markers")] if path.endswith(".markers") else ""
    try:
        with open(table) as handle:
            rows = [line.split() for line in handle if line.startswith("Total")]
    except OSError:
        sys.exit(f"congestion_regions: no congestion table beside {path}")
    if len(rows) != 1:
        sys.exit(f"congestion_regions: no single Total row in {table}")
    return int(rows[0][-1])


def region(x, y):
    for name, (x0, y0, x1, y1) in REGIONS:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return OTHER


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    names = [name for name, _ in REGIONS] + [OTHER, "total"]
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"congestion_regions: {argument} is not NAME=MARKERS")
        counts = dict.fromkeys(names, 0)
        for x, y, tracks in read(path):
            counts[region(x, y)] += tracks
            counts["total"] += tracks
        if counts["total"] != total(path):
            sys.exit(f"congestion_regions: {path} sums to {counts['total']}, its table to {total(path)}")
        columns.append((label, counts))
    width = max(len(name) for name in names)
    rule = "  ".join(["=" * width] + ["=" * max(8, len(label)) for label, _ in columns])
    print(rule)
    print("  ".join(["region".ljust(width)] + [label.rjust(max(8, len(label))) for label, _ in columns]))
    print(rule)
    for name in names:
        print("  ".join([name.ljust(width)] + [f"{counts[name]:,}".rjust(max(8, len(label))) for label, counts in columns]))
    print(rule)


if __name__ == "__main__":
    main()
