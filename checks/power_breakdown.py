#!/usr/bin/env python3
"""Power of a top's workload and idle windows by level and by group, from the idle check's cell tables."""

import argparse
import json
import re
import sys
from pathlib import Path

WINDOWS = (("busy", "Workload window"), ("idle", "Idle window"))
HEADER = ["instance", "cell", "internal", "switching", "leakage", "total", "kind", "gated_by"]
KINDS = {"register", "clock_gate", "clock", "logic", "macro"}
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
ENGINE = "u_msg"

# the bank register groups that the release 2.0 gates take over, before and after gating
GATED_GROUPS = re.compile(r"^(u_queue\.entries\[|u_queue\.g_store\[\d+\]\.entry\b|u_queue\.held_entry\b"
                          r"|u_response\.entries\[|u_response\.g_store\[\d+\]\.entry\b)")

GROUPS = (("gated", "Gated bank registers"), ("registers", "Other registers"), ("clock", "Clock tree"),
          ("logic", "Logic"), ("sram", "SRAMs"))
COLUMNS = (("top", "gunwale_nmt own"), ("bank", "nmt_bank (4)"), ("bank_mean", "per bank"),
           ("engine", "nmt_msg_engine"), ("tile", "tile"))


class BreakdownError(Exception):
    pass


def level_of(name):
    """The level of a leaf cell's full name: the top's own cells have no hierarchy above them."""
    parts = re.split(r"(?<!\\)/", name, maxsplit=1)
    if len(parts) == 1:
        return "top", name
    if parts[0] in BANKS:
        return "bank", parts[1]
    if parts[0] == ENGINE:
        return "engine", parts[1]
    return None, name


def read_table(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing; run the top's idle power check first")
    cells = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
            name, cell, *values, kind, gate = fields
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power value is not a number") from None
            if any(value != value or value < 0 for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path} line {number}: a power value is negative or not a number")
            if kind not in KINDS:
                raise BreakdownError(f"{path} line {number}: unknown kind {kind}")
            level, local = level_of(name)
            if level is None:
                raise BreakdownError(f"{path} line {number}: cannot place {name} in a level")
            cells.append({"name": name, "local": local.replace("\\", ""), "level": level, "kind": kind,
                          "gate": gate, "leakage": leakage, "total": total})
    if not cells:
        raise BreakdownError(f"{path} lists no cells")
    return cells


def read_session_total(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing; run the top's idle power check first")
    try:
        groups = json.loads(path.read_text())
        return float(groups["Total"]["total"]), float(groups["Macro"]["total"]) + float(groups["Pad"]["total"])
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"cannot read the power report {path} ({error})") from None


# A cell's kind is the power session's: clock tree cells are those whose output the timing
# engine places in a clock's network, and a register's gate is found by walking that network.
def group_of(cell, gated_gates):
    if cell["kind"] == "macro":
        return "sram"
    if cell["kind"] == "register":
        if cell["level"] == "bank" and GATED_GROUPS.match(cell["local"]):
            return "gated"
        return "registers"
    if cell["kind"] == "clock_gate":
        return "gated" if cell["name"] in gated_gates else "clock"
    if cell["kind"] == "clock":
        return "clock"
    return "logic"


def breakdown(cells, path):
    """Sums in mW by group and column; a clock gate joins the gated groups when they are all it drives."""
    names = {cell["name"] for cell in cells}
    below = {}
    for cell in cells:
        if cell["gate"] == "-":
            continue
        if cell["gate"] not in names:
            raise BreakdownError(f"{path}: {cell['name']} is gated by {cell['gate']}, which the table lacks")
        gated = cell["level"] == "bank" and GATED_GROUPS.match(cell["local"]) is not None
        below.setdefault(cell["gate"], set()).add(gated)
    gated_gates = {gate for gate, kinds in below.items() if kinds == {True}}

    sums = {(group, column): 0.0 for group, _ in GROUPS + (("total", ""), ("leakage", "")) for column, _ in COLUMNS}
    for cell in cells:
        group = group_of(cell, gated_gates)
        for column in (cell["level"], "tile"):
            sums[(group, column)] += cell["total"] * 1e3
            sums[("total", column)] += cell["total"] * 1e3
            if group != "sram":
                sums[("leakage", column)] += cell["leakage"] * 1e3
    for group in [group for group, _ in GROUPS] + ["total", "leakage"]:
        sums[(group, "bank_mean")] = sums[(group, "bank")] / len(BANKS)
    return sums


def rows_of(sums):
    rows = []
    for group, label in GROUPS:
        rows.append([label] + [f"{sums[(group, column)]:.3f}" for column, _ in COLUMNS])
    rows.append(["Total"] + [f"{sums[('total', column)]:.3f}" for column, _ in COLUMNS])
    rows.append(["Standard cells"] + [f"{sums[('total', column)] - sums[('sram', column)]:.3f}" for column, _ in COLUMNS])
    rows.append(["Leakage (standard cells)"] + [f"{sums[('leakage', column)]:.3f}" for column, _ in COLUMNS])
    rows.append(["Leakage share of total (%)"] + [
        f"{100.0 * sums[('leakage', column)] / sums[('total', column)]:.2f}" if sums[("total", column)] > 0 else "-"
        for column, _ in COLUMNS])
    return rows


def text_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    return "\n".join(lines)


def rst_table(title, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    body = ["   " + "  ".join(cell.ljust(widths[index]) for index, cell in enumerate(row)).rstrip() for row in rows]
    head = "   " + "  ".join(cell.ljust(widths[index]) for index, cell in enumerate(header)).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, head, rule] + body + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="the idle check's work folder")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    parser.add_argument("--name", default="", help="the top and revision, for the tables' titles")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()

    work = Path(args.work)
    header = ["Group (mW)"] + [label for _, label in COLUMNS]
    tables = []
    standard = {}
    try:
        for role, label in WINDOWS:
            table = work / f"power_{role}.tsv"
            cells = read_table(table)
            session_total, session_macro = read_session_total(work / f"power_{role}.json")
            summed = sum(cell["total"] for cell in cells)
            if session_total <= 0:
                raise BreakdownError(f"{work / f'power_{role}.json'} gives a total of {session_total:g} W")
            apart = 100.0 * abs(summed - session_total) / session_total
            if apart > args.tolerance_pct:
                raise BreakdownError(f"{table} sums to {summed * 1e3:.3f} mW, {apart:.2f}% from the session's total"
                                     f" of {session_total * 1e3:.3f} mW, more than {args.tolerance_pct:g}%")
            sums = breakdown(cells, table)
            standard[role] = (sums[("total", "tile")] - sums[("sram", "tile")], (session_total - session_macro) * 1e3)
            title = f"{label}{', ' + args.name if args.name else ''}, {len(cells)} cells (mW)"
            rows = rows_of(sums)
            print(f"{title}; the cells' sum is {apart:.3f}% from the session's total")
            print(text_table(header, rows))
            print()
            tables.append(rst_table(title, header, rows))
    except BreakdownError as error:
        print(f"power_breakdown: {error}")
        print(f"POWER BREAKDOWN FAIL: {work.name}")
        return 1

    idle, idle_session = standard["idle"]
    busy, busy_session = standard["busy"]
    ratio = 100.0 * idle / busy
    print(f"idle standard-cell power {idle:.3f} mW, {ratio:.1f}% of the workload's {busy:.3f} mW"
          f" (the sessions' own reports: {idle_session:.3f} and {busy_session:.3f} mW)")
    print(f"FIGURE breakdown_idle_power_mw {idle:.3f}")
    print(f"FIGURE breakdown_idle_power_pct {ratio:.1f}")
    if args.rst:
        summary = (f"Idle standard-cell power is {idle:.3f} mW, {ratio:.1f}% of the workload window's"
                   f" {busy:.3f} mW.\n")
        Path(args.rst).write_text("\n".join(tables) + "\n" + summary)
        print(f"wrote {args.rst}")
    print(f"POWER BREAKDOWN PASS: {work.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
