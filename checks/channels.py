#!/usr/bin/env python3
"""Measure the channels between the partitions placed in a top's DEF and hold them to the limit.

Each partition instance takes its outline from its module's abstract (the
SIZE of its LEF macro), turned by its orientation. Two partitions face each
other across a channel where their outlines overlap along one axis and no
other partition lies between them. The gap between the two modules named as
the spine is reported apart and not held to the channel limit.
"""

import argparse
import re
import sys
from pathlib import Path

TURNED = {"E", "W", "FE", "FW"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if not size:
                raise ValueError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(path, modules):
    """Placed instances of the given modules: name, module, status, and origin in microns."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    instances = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in modules:
            continue
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        status = place.group(1) if place else "UNPLACED"
        origin = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        instances.append((words[1], words[2], status, origin))
    return instances


def overlap(a_low, a_high, b_low, b_high):
    return min(a_high, b_high) - max(a_low, b_low)


def gaps(boxes):
    """Pairs of outlines facing each other across empty space, with the axis and width of the gap."""
    found = []
    names = sorted(boxes)
    for axis, across in ((0, 1), (1, 0)):
        for first in names:
            for second in names:
                a, b = boxes[first], boxes[second]
                if a[axis + 2] > b[axis] or first == second:
                    continue
                if overlap(a[across], a[across + 2], b[across], b[across + 2]) <= 0:
                    continue
                low = max(a[across], b[across])
                high = min(a[across + 2], b[across + 2])
                blocked = any(
                    other not in (first, second)
                    and boxes[other][axis] < b[axis] and boxes[other][axis + 2] > a[axis + 2]
                    and overlap(boxes[other][across], boxes[other][across + 2], low, high) > 0
                    for other in names)
                if not blocked:
                    found.append((first, second, "x" if axis == 0 else "y", b[axis] - a[axis + 2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="abstract of each partition")
    parser.add_argument("--spine", help="LOWER:UPPER, the two modules whose gap is the spine")
    parser.add_argument("--max-um", type=float, required=True)
    args = parser.parse_args()

    faults = []
    for path in [args.layout] + args.lef:
        if not Path(path).is_file():
            print(f"FAULT {path} is missing")
            print(f"CHANNELS FAIL: {args.level} has no channels measured")
            return 1
    spine = set(args.spine.split(":")) if args.spine else set()
    try:
        sizes = read_sizes(args.lef)
        modules = set(sizes) | spine
        instances = read_instances(args.layout, modules)
    except ValueError as error:
        print(f"FAULT {error}")
        print(f"CHANNELS FAIL: {args.level} has no channels measured")
        return 1

    boxes = {}
    modules_of = {}
    for name, module, status, origin in instances:
        if module not in sizes:
            faults.append(f"{name} is a {module}, which no abstract gives")
            continue
        if origin is None:
            faults.append(f"{name} ({module}) is not placed")
            continue
        x, y, orientation = origin
        width, height = sizes[module]
        if orientation in TURNED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        modules_of[name] = module
    if len(boxes) < 2:
        faults.append(f"{len(boxes)} partitions placed in {args.layout}, too few for a channel")

    print(f"channels: {args.level} from {args.layout}")
    print(f"{'instance':<12} {'module':<16} {'x_um':>9} {'y_um':>9} {'width':>8} {'height':>8}")
    for name in sorted(boxes):
        box = boxes[name]
        print(f"{name:<12} {modules_of[name]:<16} {box[0]:>9.3f} {box[1]:>9.3f} {box[2] - box[0]:>8.3f}"
              f" {box[3] - box[1]:>8.3f}")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a[0], a[2], b[0], b[2]) > 0 and overlap(a[1], a[3], b[1], b[3]) > 0:
                faults.append(f"{first} and {second} overlap")

    widest = None
    spine_widths = []
    print(f"{'kind':<8} {'from':<10} {'to':<10} {'width_um':>8}  axis")
    for first, second, axis, width in sorted(gaps(boxes), key=lambda item: (item[2], item[0], item[1])):
        if spine and {modules_of[first], modules_of[second]} == spine:
            spine_widths.append(width)
            print(f"{'spine':<8} {first:<10} {second:<10} {width:>8.2f}  {axis}")
            continue
        print(f"{'channel':<8} {first:<10} {second:<10} {width:>8.2f}  {axis}")
        if width > args.max_um:
            faults.append(f"the channel between {first} and {second} is {width:.2f} um, more than {args.max_um:g} um")
        widest = width if widest is None else max(widest, width)

    if widest is None and not faults:
        faults.append("no plain channel lies between the partitions")
    if widest is not None:
        print(f"FIGURE channel_max_um {widest:.2f}")
    if spine_widths:
        print(f"FIGURE spine_min_um {min(spine_widths):.2f}")
    elif spine:
        faults.append(f"no spine between {' and '.join(sorted(spine))}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHANNELS FAIL: {args.level}")
        return 1
    print(f"CHANNELS PASS: {args.level}, the widest plain channel is {widest:.2f} um, at most {args.max_um:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
