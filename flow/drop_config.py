#!/usr/bin/env python3
"""Write the top's drop configuration with each partition's power from its own drop run.

Sign-off's power table takes a hardened block's power as a number, and a run with power and ir
alone is not taken as the block's own run, so the figure is copied from each partition's report.
"""

import argparse
import json
import sys
from pathlib import Path


def partition_power(path):
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            raise ValueError(f"{path}: its {name} check is {status}, not pass")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise ValueError(f"{path}: power_mw is {power!r}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--include", required=True, help="the committed drop configuration of the top")
    parser.add_argument("--macro", action="append", required=True, help="MACRO=REPORT of a partition's drop run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f'include = "{args.include}"', "", "# written by flow/drop_config.py from the partitions' drop runs", "[power]"]
    for item in args.macro:
        macro, _, path = item.partition("=")
        try:
            power = partition_power(path)
        except (OSError, ValueError) as error:
            print(f"drop_config: {error}")
            return 1
        lines.append(f"macro_mw.{macro} = {power:.4f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
