#!/usr/bin/env python3
"""Summarize the partial-visit scene's runs (make rate-partial) over seeds.

Reads build/rate/<copy>/runs/partial_seed<N>.log and
partial_offset<K>_seed<N>.log and prints, for each copy and window placement,
the range over seeds of each window's samples a cycle, the worst window of each
run, and the largest difference between the copies in any window. A log
without a verdict or with a window line it cannot read fails the summary.
"""
import glob
import os
import re
import sys

WINDOW = re.compile(r"^window +(\d+) azimuth +(\d+) to +(\d+): ([0-9.]+) samples a cycle, "
                    r"port ([0-9.]+) beats a cycle, +([0-9.]+)% entries, +(\d+) bins closed of +([0-9.]+) entries$")
SCENE = re.compile(r"^FIGURE partial_samples_per_cycle ([0-9.]+)$")
NAME = re.compile(r"^partial_(?:offset(\d+)_)?seed(\d+)\.log$")


def read(path):
    windows = {}
    scene = None
    verdict = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("window "):
            match = WINDOW.match(line)
            if not match:
                sys.exit(f"{path}: unread window line: {line}")
            first, last = int(match.group(2)), int(match.group(3))
            windows[(first, last)] = (float(match.group(4)), float(match.group(5)), float(match.group(8)))
        elif SCENE.match(line):
            scene = float(SCENE.match(line).group(1))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    if verdict != "BENCH PASS" or scene is None or not windows:
        sys.exit(f"{path}: {verdict or 'no verdict'}, scene figure {scene}, {len(windows)} windows")
    return scene, windows


def main(rate_dir, copies):
    runs = {}
    for copy in copies:
        paths = glob.glob(os.path.join(rate_dir, copy, "runs", "partial_*seed*.log"))
        if not paths:
            sys.exit(f"{rate_dir}/{copy}/runs: no partial-visit logs")
        for path in sorted(paths):
            match = NAME.match(os.path.basename(path))
            if not match:
                continue
            offset, seed = int(match.group(1) or 0), int(match.group(2))
            runs[(copy, offset, seed)] = read(path)

    for copy in copies:
        for offset in sorted({o for c, o, s in runs if c == copy}):
            seeds = sorted(s for c, o, s in runs if c == copy and o == offset)
            print(f"{copy}, windows moved on by {offset} spokes, seeds {seeds[0]} to {seeds[-1]} ({len(seeds)} runs)")
            scenes = [runs[(copy, offset, s)][0] for s in seeds]
            print(f"  over the scene: {min(scenes):.3f} to {max(scenes):.3f}")
            spans = sorted(runs[(copy, offset, seeds[0])][1])
            for span in spans:
                values = [(runs[(copy, offset, s)][1][span], s) for s in seeds if span in runs[(copy, offset, s)][1]]
                if len(values) != len(seeds):
                    sys.exit(f"{copy}: window {span} missing in some runs")
                rates = sorted((v[0], s) for v, s in values)
                ports = [v[1] for v, s in values]
                bins = [v[2] for v, s in values]
                print(f"  azimuth {span[0]:3d} to {span[1]:3d}: {rates[0][0]:.3f} (seed {rates[0][1]}) to "
                      f"{rates[-1][0]:.3f} (seed {rates[-1][1]}), port {min(ports):.3f} to {max(ports):.3f}, "
                      f"bins {min(bins):.1f} to {max(bins):.1f} entries")
            worst = []
            for s in seeds:
                span, value = min(runs[(copy, offset, s)][1].items(), key=lambda item: item[1][0])
                worst.append((value[0], s, span))
            worst.sort()
            print(f"  worst window of each run: {worst[0][0]:.3f} to {worst[-1][0]:.3f}; lowest five:",
                  ", ".join(f"{v:.3f} at seed {s} (azimuth {a} to {b})" for v, s, (a, b) in worst[:5]))
            for limit in (1.2, 1.23):
                under = [s for v, s, span in worst if v < limit]
                print(f"  runs with a window under {limit}: {len(under)}" + (f" (seeds {', '.join(map(str, sorted(under)))})" if under else ""))
    if len(copies) == 2:
        first, second = copies
        biggest = 0.0
        for (copy, offset, seed), (scene, windows) in runs.items():
            if copy != first or (second, offset, seed) not in runs:
                continue
            other = runs[(second, offset, seed)][1]
            for span, value in windows.items():
                if span not in other:
                    sys.exit(f"window {span} of {first} missing in {second}")
                biggest = max(biggest, abs(value[0] - other[span][0]))
        print(f"largest difference between {first} and {second} in any window: {biggest:.3f}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: rate_partial_summary.py RATE_DIR COPY [COPY]")
    main(sys.argv[1], sys.argv[2:])
