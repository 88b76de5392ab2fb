#!/usr/bin/env python3
"""Hold a partition's utilization to its target within a band of points.

Utilization is the standard-cell and macro area over the core area, with fill
and decap cells left out, from the area file that the stage views write.
"""

import argparse
import re
import sys
from pathlib import Path

FIGURES = ("stdcell_area_um2", "macro_area_um2", "core_area_um2")


def read_areas(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        values[match.group(1)] = match.group(2)
    areas = {}
    for name in FIGURES:
        if name not in values:
            raise ValueError(f"{path} has no {name}")
        try:
            areas[name] = float(values[name])
        except ValueError:
            raise ValueError(f"{path}: {name} is '{values[name]}', not a number")
    if areas["core_area_um2"] <= 0:
        raise ValueError(f"{path}: the core area is {areas['core_area_um2']:g} um2")
    return areas, values.get("stage", "unknown stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--area", required=True, help="area file of the level's stage")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--band", type=float, default=0.5, help="points either side of the target")
    args = parser.parse_args()

    try:
        areas, stage = read_areas(args.area)
    except ValueError as error:
        print(f"FAULT {error}")
        print(f"UTILIZATION FAIL: {args.level} has no utilization")
        return 1

    used = areas["stdcell_area_um2"] + areas["macro_area_um2"]
    utilization = 100.0 * used / areas["core_area_um2"]
    low = args.target_pct - args.band
    high = args.target_pct + args.band
    print(f"utilization: {args.level} at {stage}, from {args.area}")
    print(f"{'cells':<8} {areas['stdcell_area_um2']:>10.1f} um2")
    print(f"{'macros':<8} {areas['macro_area_um2']:>10.1f} um2")
    print(f"{'core':<8} {areas['core_area_um2']:>10.1f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if not low <= utilization <= high:
        print(f"UTILIZATION FAIL: {args.level} is at {utilization:.2f}%, outside {low:g}% to {high:g}%")
        return 1
    print(f"UTILIZATION PASS: {args.level} is at {utilization:.2f}%, within {low:g}% to {high:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
