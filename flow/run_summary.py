#!/usr/bin/env python3
"""Print a runs.csv row for a level's reported stage."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        print("usage: run_summary.py RUN LEVEL REVISION STAGE", file=sys.stderr)
        return 2
    run, level, revision, stage = sys.argv[1:]
    build = Path("build/flow") / level
    summary = build / f"reports-{revision}" / stage / "summary.txt"
    if not summary.exists():
        print(f"run_summary.py: {summary} is missing", file=sys.stderr)
        return 1
    figures = dict(line.split(" ", 1) for line in summary.read_text().splitlines() if " " in line)
    logs = build / "logs" / "asap7" / level / revision
    reports = build / "reports" / "asap7" / level / revision
    overflow, drc = "-", "-"
    if stage.startswith(("5_", "6_")):
        # routed stages: global route overflow in tracks and the router's markers
        route_log = logs / "5_1_grt.log"
        if route_log.exists():
            found = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)",
                               route_log.read_text(), re.M)
            overflow = found[-1] if found else "-"
        # the router's count at the end of the last route, an ECO round's where there was one since
        route_logs = [log for log in [logs / "5_2_route.log", *sorted(logs.glob("eco_*.log"))] if log.exists()]
        counts = []
        for log in sorted(route_logs, key=lambda log: log.stat().st_mtime):
            found = re.findall(r"Number of violations = (\d+)", log.read_text())
            if found:
                counts.append(found[-1])
        if counts:
            drc = counts[-1]
    else:
        placement_log = logs / "3_3_place_gp.log"
        if placement_log.exists():
            found = re.findall(r"Final overflow: ([\d.]+)", placement_log.read_text())
            overflow = found[-1] if found else "-"
    area = float(figures["stdcell_area_um2"]) + float(figures["macro_area_um2"])
    # hold at the worse of the two corners
    hold = min(float(figures["hold_wns_ps"]), float(figures.get("hold_slow_ps", figures["hold_wns_ps"])))
    print(",".join([run, f"{level}-{revision}", stage, figures["setup_wns_ps"], figures["setup_tns_ps"],
                    f"{hold:.1f}", overflow, drc, f"{area:.1f}", figures["utilization_pct"],
                    figures["cells"], figures["slvt_pct"]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
