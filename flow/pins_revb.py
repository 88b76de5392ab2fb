#!/usr/bin/env python3
"""Compare the rev B top's pins and banks with rev A's, from their DEF, LEF abstracts and GDS."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_layout as layout_files  # noqa: E402
from handoff_layout import LayoutError, box_text  # noqa: E402

KEPT_EDGES = ("west", "south", "east")


def edge_of(die, box):
    x0, y0, x1, y1 = die
    for edge, hit in (("west", box[0] == x0), ("east", box[2] == x1), ("south", box[1] == y0), ("north", box[3] == y1)):
        if hit:
            return edge
    return None


def more(names, shown=1):
    return f" and {len(names) - shown} more" if len(names) > shown else ""


def compare_pins(source, units, die, base, revb, lines, faults):
    """Kept edges in place and north pins in order, for one kind of view (DEF or LEF)."""
    by_edge = {edge: [] for edge in KEPT_EDGES + ("north",)}
    for name, pin in base.items():
        edge = edge_of(die, pin["shapes"][0][1])
        if edge is None:
            faults.append(f"{source}: rev A pin {name} lies on no edge")
            continue
        by_edge[edge].append(name)

    for edge in KEPT_EDGES:
        kept = [name for name in by_edge[edge] if name in revb]
        moved = sorted(name for name in kept if revb[name]["shapes"] != base[name]["shapes"])
        if moved:
            name = moved[0]
            old_layer, old_box = base[name]["shapes"][0]
            new_layer, new_box = revb[name]["shapes"][0]
            faults.append(f"{edge} {source}: {len(moved)} of {len(kept)} pins moved, {name} {old_layer}"
                          f" {box_text(old_box, units)} -> {new_layer} {box_text(new_box, units)}{more(moved)}")
        else:
            lines.append(f"{edge} {source}: {len(kept)} pins in place")

    def order(pins, names):
        return [name for _, name in sorted(((shape[0][1][0] + shape[0][1][2]) / 2, name)
                                           for name, shape in ((name, pins[name]["shapes"]) for name in names))]

    kept = [name for name in by_edge["north"] if name in revb]
    old_order = order(base, kept)
    new_order = order(revb, kept)
    relayered = sorted(name for name in kept
                       if [layer for layer, _ in revb[name]["shapes"]] != [layer for layer, _ in base[name]["shapes"]])
    if old_order != new_order:
        place = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        faults.append(f"north {source}: order differs from place {place + 1},"
                      f" {old_order[place]} in rev A and {new_order[place]} in rev B")
    if relayered:
        faults.append(f"north {source}: {len(relayered)} pins changed layer, {relayered[0]}{more(relayered)}")
    if old_order == new_order and not relayered:
        lines.append(f"north {source}: {len(kept)} pins in order on their layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="the top's design name")
    parser.add_argument("--bank", required=True, help="the bank's cell name")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--revb-def", required=True)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--revb-lef", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--revb-gds", required=True)
    parser.add_argument("--bank-gds", required=True, help="the bank's own GDS, which both tops must hold")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        boundary = layout_files.layer_map(args.lyt)["DIEAREA"]
        base = layout_files.Def(args.base_def)
        revb = layout_files.Def(args.revb_def)
        if base.units != revb.units:
            raise LayoutError("the two DEFs have different units")
        units = base.units
        base_lef = layout_files.Lef(args.base_lef, units).macro(args.name)
        revb_lef = layout_files.Lef(args.revb_lef, units).macro(args.name)

        # pins, from the DEF and from the LEF abstract
        for source, old, new in (("DEF", base.pins, revb.pins), ("LEF", base_lef["pins"], revb_lef["pins"])):
            lost = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            if lost or added:
                faults.append(f"pins {source}: {len(lost)} lost{', ' + lost[0] + more(lost) if lost else ''},"
                              f" {len(added)} added{', ' + added[0] + more(added) if added else ''}")
            else:
                lines.append(f"pins {source}: {len(old)} in each, none added or lost")
            signal_old = {name: pin for name, pin in old.items() if pin["use"] not in ("POWER", "GROUND")}
            signal_new = {name: pin for name, pin in new.items() if pin["use"] not in ("POWER", "GROUND")}
            compare_pins(source, units, base.die, signal_old, signal_new, lines, faults)
            north = [name for name, pin in signal_new.items()
                     if name in signal_old and edge_of(base.die, signal_old[name]["shapes"][0][1]) == "north"
                     and edge_of(revb.die, pin["shapes"][0][1]) != "north"]
            if north:
                faults.append(f"north {source}: {len(north)} pins off rev B's north edge, {sorted(north)[0]}{more(north)}")

        # banks, from the DEF and from the GDS
        old_banks = {name: place[1:] for name, place in base.components.items() if place[0] == args.bank}
        new_banks = {name: place[1:] for name, place in revb.components.items() if place[0] == args.bank}
        if not old_banks:
            raise LayoutError(f"{args.base_def} places no {args.bank}")
        moved = sorted(name for name in set(old_banks) | set(new_banks) if old_banks.get(name) != new_banks.get(name))
        if moved:
            name = moved[0]
            def place(item):
                return "none" if item is None else f"({item[0] / units:g} {item[1] / units:g}) {item[2]}"
            faults.append(f"banks DEF: {name} at {place(old_banks.get(name))} in rev A,"
                          f" {place(new_banks.get(name))} in rev B{more(moved)}")
        else:
            lines.append(f"banks DEF: {len(old_banks)} {args.bank} at the same places and orientations")

        bank_layout = layout_files.read_gds(args.bank_gds)
        bank_cell = bank_layout.top_cell()
        if bank_cell.name != args.bank:
            raise LayoutError(f"{args.bank_gds}: the top cell is {bank_cell.name}, not {args.bank}")
        bank_digest = layout_files.cell_digest(bank_layout, bank_cell)
        placements = {}
        for revision, path in (("rev A", args.base_gds), ("rev B", args.revb_gds)):
            top = layout_files.read_gds(path)
            cell = top.cell(args.bank)
            if cell is None:
                faults.append(f"bank GDS: the {revision} top holds no cell {args.bank}")
                continue
            if layout_files.cell_digest(top, cell) != bank_digest:
                faults.append(f"bank GDS: the {revision} top's {args.bank} differs from {args.bank_gds}")
            placements[revision] = layout_files.gds_placements(top, top.top_cell(), args.bank, boundary, units)
        if len(placements) == 2:
            if placements["rev A"] != placements["rev B"]:
                old_place = [item for item in placements["rev A"] if item not in placements["rev B"]]
                new_place = [item for item in placements["rev B"] if item not in placements["rev A"]]
                def shown(items):
                    return f"{box_text(items[0][0], units)} {items[0][1]}{more(items)}" if items else "none"
                faults.append(f"banks GDS: {args.bank} at {shown(old_place)} in rev A only,"
                              f" at {shown(new_place)} in rev B only")
            else:
                lines.append(f"banks GDS: {len(placements['rev A'])} {args.bank} at the same places and orientations")
        if not any(line.startswith("bank GDS") for line in faults):
            lines.append(f"bank GDS: both tops hold the cell {args.bank} of {args.bank_gds}")
    except LayoutError as error:
        for line in lines:
            print(f"ok    {line}")
        for line in faults:
            print(f"FAULT {line}")
        print(f"REV B PINS FAIL: cannot compare, {error}")
        return 2

    for line in lines:
        print(f"ok    {line}")
    for line in faults:
        print(f"FAULT {line}")
    if faults:
        print(f"REV B PINS FAIL: {len(faults)} faults")
        return 1
    print("REV B PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
