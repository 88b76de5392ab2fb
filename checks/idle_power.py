#!/usr/bin/env python3
"""Compare the standard-cell power of the idle window with the sustained workload's.

The top bench's workload run is simulated on the netlists once whole, for the
window figures it prints, and once for each window with the design's pins
dumped. Each dump is read by a power session on the same netlists and
parasitics. Macro power (the SRAMs) is reported apart and left out of the
ratio. Given activity files stand in for the simulation. Each session also
writes the power of every leaf cell beside its report, for power_breakdown.py.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MIN_ANNOTATED_PCT = 95.0


def figures_of(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", text, re.M)}


def dump_end_ns(path):
    """Time of the last change in a VCD file, in ns; None when its header or its end is missing."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(path, "rb") as handle:
        head = handle.read(1 << 16).decode(errors="replace")
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 16)))
        tail = handle.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not stamps:
        return None
    return int(stamps[-1]) * int(scale.group(1)) * units[scale.group(2)]


def simulate(args, work, name, extra):
    files = work / "files.f"
    command = args.simulate.format(files=files.resolve(), top=args.bench_top, second="activity_dump",
                                   args=" ".join(args.plusarg + extra))
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    log = work / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise SystemExit(f"idle_power: the {name} run ended with status {result.returncode}; see {log}\n{tail}")
    return result.stdout


def record_activity(args, work):
    """Simulate the workload whole, then each window with its dump; return the two activity files."""
    scope = work / "activity_scope.svh"
    scope.write_text(f"`define ACTIVITY_SCOPE {args.bench_top}.{args.dut}\n`define ACTIVITY_DEPTH {args.depth}\n")
    sources = args.file + [str(scope), str(Path(__file__).resolve().parent / "activity_dump.sv")]
    for path in sources:
        if not Path(path).is_file():
            raise SystemExit(f"idle_power: {path} is missing")
    (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in sources) + "\n")

    whole = simulate(args, work, "workload", [])
    verdicts = [line.strip() for line in whole.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise SystemExit(f"idle_power: the workload run on the netlists did not pass ({verdicts[-1:] or 'no verdict'});"
                         f" see {work / 'workload.log'}")
    figures = figures_of(whole)
    windows = {}
    for role, names in (("busy", args.busy), ("idle", args.idle)):
        start, _, end = names.partition(":")
        if start not in figures or end not in figures:
            raise SystemExit(f"idle_power: the workload run printed no FIGURE {start} or {end}")
        if figures[end] <= figures[start]:
            raise SystemExit(f"idle_power: the {role} window {start} to {end} is empty")
        windows[role] = (figures[start], figures[end])

    activity = {}
    for role, (start, end) in windows.items():
        dump = work / f"{role}.vcd"
        text = simulate(args, work, role, [f"+activity_file={dump}", f"+activity_start_ns={start:g}",
                                           f"+activity_end_ns={end:g}"])
        if f"ACTIVITY {dump}" not in text or not dump.is_file():
            raise SystemExit(f"idle_power: the {role} run wrote no activity; see {work / role}.log")
        written = dump_end_ns(dump)
        if written is None or written < end - 1.0:
            raise SystemExit(f"idle_power: the {role} activity {dump} ends at {written} ns, before its window's end"
                             f" at {end:g} ns")
        for name, value in figures_of(text).items():
            if figures.get(name) != value:
                raise SystemExit(f"idle_power: the {role} run printed {name} {value:g}, the whole run {figures.get(name)}")
        activity[role] = dump
    print(f"windows: busy {args.busy.replace(':', ' to ')} = {windows['busy'][0]:g} to {windows['busy'][1]:g} ns,"
          f" idle {args.idle.replace(':', ' to ')} = {windows['idle'][0]:g} to {windows['idle'][1]:g} ns")
    return activity


def power(args, work, role, activity):
    out = work / f"power_{role}"
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(args.liberty), POWER_NETLISTS=" ".join(args.netlist), POWER_TOP=args.top,
                       POWER_SDC=args.sdc, POWER_MODE=args.mode, POWER_SPEF_TOP=args.spef or "",
                       POWER_SPEF_BLOCKS=" ".join(item.replace("=", " ", 1) for item in args.block_spef),
                       POWER_ACTIVITY=str(activity), POWER_SCOPE=args.scope, POWER_OUT=str(out))
    command = args.power.format(script=Path(__file__).resolve().parent / "power.tcl")
    result = subprocess.run(command, shell=True, env=environment, capture_output=True, text=True)
    (work / f"power_{role}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise SystemExit(f"idle_power: the {role} power session ended with status {result.returncode}\n{tail}")
    try:
        groups = json.loads(Path(f"{out}.json").read_text())
        totals = {name: float(groups[name]["total"]) for name in ("Sequential", "Combinational", "Clock", "Macro",
                                                                   "Pad", "Total")}
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"idle_power: cannot read the {role} power report {out}.json ({error})")
    if not Path(f"{out}.tsv").is_file():
        raise SystemExit(f"idle_power: the {role} power session wrote no cell table {out}.tsv")
    counts = {}
    for line in Path(f"{out}.annotation").read_text().splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise SystemExit(f"idle_power: cannot read the {role} activity annotation {out}.annotation")
    pins = sum(counts.values())
    annotated = 100.0 * (pins - counts["unannotated"]) / pins
    return totals, annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist and its partitions'")
    parser.add_argument("--spef", help="the top's parasitics")
    parser.add_argument("--block-spef", action="append", default=[], help="MODULE=SPEF for each partition")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro libraries of the corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--basis", default="", help="what the netlists and parasitics are, for the report")
    parser.add_argument("--power", required=True, help="power session command with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--limit-mw", type=float, help="the idle window's standard-cell power, at most")
    parser.add_argument("--scope", help="the design's scope in the activity files")
    parser.add_argument("--busy-activity", help="activity file of the workload window, in place of simulation")
    parser.add_argument("--idle-activity", help="activity file of the idle window, in place of simulation")
    parser.add_argument("--file", action="append", default=[], help="models, netlists and bench, in compile order")
    parser.add_argument("--bench-top", default="gunwale_nmt_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--depth", type=int, default=3, help="dump depth below the dut, down to partition cell pins")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--busy", default="workload_start_ns:workload_end_ns")
    parser.add_argument("--idle", default="idle_start_ns:idle_end_ns")
    parser.add_argument("--simulate", help="simulator command with {files}, {top}, {second} and {args}")
    parser.add_argument("--keep-activity", action="store_true")
    args = parser.parse_args()

    for path in args.netlist + args.liberty + [args.sdc] + ([args.spef] if args.spef else []) + [
            item.partition("=")[2] for item in args.block_spef]:
        if not Path(path).is_file():
            print(f"idle_power: {path} is missing")
            return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.busy_activity or args.idle_activity:
        if not (args.busy_activity and args.idle_activity and args.scope):
            print("idle_power: given activity needs --busy-activity, --idle-activity and --scope")
            return 1
        activity = {"busy": Path(args.busy_activity), "idle": Path(args.idle_activity)}
        for path in activity.values():
            if not path.is_file():
                print(f"idle_power: {path} is missing")
                return 1
        print(f"activity: {activity['busy']} (busy), {activity['idle']} (idle), as given")
    else:
        if not args.simulate or not args.file:
            print("idle_power: simulating the workload needs --simulate and --file")
            return 1
        args.scope = args.scope or f"{args.bench_top}/{args.dut}"
        activity = record_activity(args, work)

    results = {}
    for role in ("busy", "idle"):
        results[role] = power(args, work, role, activity[role])
        if not args.keep_activity and not (args.busy_activity or args.idle_activity):
            activity[role].unlink()

    print(f"netlists: {', '.join(args.netlist)}")
    print(f"basis: {args.basis or 'as given'}")
    print(f"{'window':<7} {'sequential':>10} {'combin.':>10} {'clock':>10} {'std cells':>10} {'macros':>10}"
          f" {'annotated':>10}  (mW)")
    standard = {}
    faults = []
    for role in ("busy", "idle"):
        totals, annotated = results[role]
        standard[role] = (totals["Total"] - totals["Macro"] - totals["Pad"]) * 1e3
        print(f"{role:<7} {totals['Sequential'] * 1e3:>10.3f} {totals['Combinational'] * 1e3:>10.3f}"
              f" {totals['Clock'] * 1e3:>10.3f} {standard[role]:>10.3f} {totals['Macro'] * 1e3:>10.3f}"
              f" {annotated:>9.1f}%")
        if annotated < MIN_ANNOTATED_PCT:
            faults.append(f"the {role} activity covers {annotated:.1f}% of the pins, under {MIN_ANNOTATED_PCT:g}%")
    if standard["busy"] <= 0:
        faults.append("the workload's standard-cell power is not positive")
        ratio = None
    else:
        ratio = 100.0 * standard["idle"] / standard["busy"]
        print(f"FIGURE idle_power_mw {standard['idle']:.3f}")
        print(f"FIGURE workload_power_mw {standard['busy']:.3f}")
        print(f"FIGURE idle_power_pct {ratio:.1f}")
        if ratio > args.limit_pct:
            faults.append(f"idle standard-cell power is {ratio:.1f}% of the workload's, more than {args.limit_pct:g}%")
        if args.limit_mw is not None and standard["idle"] > args.limit_mw:
            faults.append(f"idle standard-cell power is {standard['idle']:.3f} mW, more than {args.limit_mw:g} mW")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"IDLE POWER FAIL: {work.name}")
        return 1
    bound = f" and {args.limit_mw:g} mW" if args.limit_mw is not None else ""
    print(f"IDLE POWER PASS: {work.name}, {ratio:.1f}% of the workload's standard-cell power and"
          f" {standard['idle']:.3f} mW, at most {args.limit_pct:g}%{bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
