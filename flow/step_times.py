#!/usr/bin/env python3
"""Print how long each step of make signoff took, from its start and end lines."""

import sys


def main():
    starts, rows = {}, []
    for line in open(sys.argv[1]):
        label, stamp = line.strip().rsplit(",", 1)
        step, edge = label.rsplit(" ", 1)
        if edge == "start":
            starts[step] = int(stamp)
        elif step in starts:
            rows.append((starts[step], step, int(stamp) - starts[step]))
    origin = min(start for start, _, _ in rows) if rows else 0
    print(f"{'step':40s} {'starts at':>10s} {'minutes':>8s}")
    for start, step, seconds in sorted(rows):
        print(f"{step:40s} {(start - origin) / 60:10.1f} {seconds / 60:8.1f}")
    unfinished = sorted(set(starts) - {step for _, step, _ in rows})
    for step in unfinished:
        print(f"{step:40s} {'':>10s} {'no end':>8s}")
    return 1 if unfinished else 0


if __name__ == "__main__":
    sys.exit(main())
