#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to its floorplan and scan targets.

The plan is the plan.json that floorplan.py wrote for the level; the layout is
a DEF of a placed stage. Every fault found is printed, and any fault, missing
input or unread section makes the check fail.
"""

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIDES = {"west", "east", "south", "north"}


class Layout:
    """The parts of a DEF that the check reads."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise SystemExit(f"check_floorplan.py: {path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ [^;]*?)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        for statement in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            if name:
                self.pins[unescape(name.group(1))] = {
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(1)) / self.dbu if place else None,
                    "y": int(place.group(2)) / self.dbu if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
        self.nets = {}
        for statement in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", statement)
            if name:
                terminals = [(unescape(inst), pin) for inst, pin in
                             re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
                self.nets[unescape(name.group(1))] = terminals

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"check_floorplan.py: the layout has no {name} section")
        return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\+?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def pin_side(layout, pin):
    x0, y0, x1, y1 = layout.die
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]),
                 "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    return min(distances, key=distances.get)


class Check:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, passed, fault):
        if condition:
            self.passed.append(passed)
        else:
            self.faults.append(fault)


def check_macros(check, plan, layout, sizes):
    expected = plan["macros"]
    placed = sorted(((name, values) for name, values in layout.components.items()
                     if values[0] in {slot["master"] for slot in expected}), key=lambda item: natural(item[0]))
    check.expect(len(placed) == len(expected), f"{len(placed)} macros",
                 f"macros: {len(placed)} placed, the plan has {len(expected)}")
    # slots are matched by position, whatever the instance names
    for slot in expected:
        match = [name for name, (master, x, y, orient) in placed
                 if master == slot["master"] and abs(x - slot["x"]) < 0.2 and abs(y - slot["y"]) < 0.2]
        if not match:
            check.faults.append(f"macro slot {slot['master']} at ({slot['x']}, {slot['y']}) is empty")
            continue
        master, x, y, orient = layout.components[match[0]]
        check.expect(def_orient(orient) == slot["orient"], f"{match[0]} {slot['orient']}",
                     f"macro {match[0]} is {def_orient(orient)}, the plan has {slot['orient']}"
                     f" (pins facing {slot['pin_side']})")
    x0, y0, x1, y1 = plan["core"] if plan["level"] != "gunwale_nmt" else plan["die"]
    for name, (master, x, y, orient) in placed:
        width, height = sizes.get(master, (0.0, 0.0))
        if def_orient(orient) in {"R90", "R270", "MXR90", "MYR90"}:
            width, height = height, width
        check.expect(x >= x0 - 1e-3 and y >= y0 - 1e-3 and x + width <= x1 + 1e-3 and y + height <= y1 + 1e-3,
                     f"{name} inside", f"macro {name} reaches outside the core")


def def_orient(orient):
    return {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX",
            "FW": "MXR90", "FE": "MYR90"}.get(orient, orient)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_utilization(check, plan, layout, sizes, growth):
    """The placed cells, grown by the plan's repair and tree growth, against the routed target.

    The target holds for the routed layout, and the tree, sizing and hold repair still add
    cells after placement: 17% in the gated bank of release 2.0, whose register groups each
    get a branch of their own.
    """
    if plan["utilization"] is None:
        return
    x0, y0, x1, y1 = plan["core"]
    core = (x1 - x0) * (y1 - y0)
    cells = 0.0
    macros = 0.0
    for master, *_ in layout.components.values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            width, height = sizes[master]
            if master.startswith("fake"):
                macros += width * height
            else:
                cells += width * height
    placed = (cells + macros) / core
    expected = (cells * (1 + growth) + macros) / core
    target = plan["utilization"]
    check.expect(abs(expected - target) <= 0.03,
                 f"utilization {placed:.1%} placed, {expected:.1%} with {growth:.0%} growth",
                 f"utilization {placed:.1%} placed, {expected:.1%} with {growth:.0%} growth, the target is"
                 f" {target:.0%} within 3 points")


def check_keepouts(check, plan, layout, sizes, halo):
    macros = [(name, values) for name, values in layout.components.items()
              if values[0] in {slot["master"] for slot in plan["macros"]}]
    boxes = []
    for index, (name, (master, x, y, orient)) in enumerate(macros):
        for other, (other_master, ox, oy, other_orient) in macros[index + 1:]:
            ow, oh = sizes[other_master]
            if def_orient(other_orient) in {"R90", "R270", "MXR90", "MYR90"}:
                ow, oh = oh, ow
            mw, mh = sizes[master]
            if def_orient(orient) in {"R90", "R270", "MXR90", "MYR90"}:
                mw, mh = mh, mw
            check.expect(x + mw <= ox + 1e-3 or ox + ow <= x + 1e-3 or y + mh <= oy + 1e-3 or oy + oh <= y + 1e-3,
                         f"{name} apart from {other}", f"macros {name} and {other} overlap")
    margin = halo or 0.0
    for name, (master, x, y, orient) in macros:
        width, height = sizes[master]
        if def_orient(orient) in {"R90", "R270", "MXR90", "MYR90"}:
            width, height = height, width
        boxes.append((name, x - margin, y - margin, x + width + margin, y + height + margin))
    inside = []
    for name, (master, x, y, orient) in layout.components.items():
        if halo is None:
            break
        if master in sizes and not any(master == slot["master"] for slot in plan["macros"]):
            width, height = sizes[master]
            for macro, bx0, by0, bx1, by1 in boxes:
                if x < bx1 - 1e-3 and x + width > bx0 + 1e-3 and y < by1 - 1e-3 and y + height > by0 + 1e-3:
                    inside.append(f"{name} in the halo of {macro}")
                    break
    check.expect(not inside, "macro keep-outs clear" if halo else "macro keep-outs not judged before legalization",
                 f"{len(inside)} cells within {halo} um of a macro, such as {inside[:3]}")
    if plan["level"] == "gunwale_nmt":
        channels = plan["tile"]["channels"]
        check.expect(max(channels) <= 12.0, f"channels {channels}",
                     f"bank channels {channels} um, at most 12 um allowed")


def check_pins(check, plan, layout):
    x0, y0, x1, y1 = layout.die
    ceiling = plan["tile"].get("pin_ceiling")
    faults = len(check.faults)
    for name, pin in layout.pins.items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["x"] is None:
            check.faults.append(f"pin {name} is not placed")
            continue
        rule = next(rule for pattern, rule in plan["pins"].items() if fnmatch.fnmatchcase(name, pattern))
        side = pin_side(layout, pin)
        if side != rule["side"] or pin["layer"] not in rule["layers"]:
            check.faults.append(f"pin {name} on the {side} edge on {pin['layer']}, the plan has"
                                f" {rule['side']} on {'/'.join(rule['layers'])}")
            continue
        if "min" in rule and not rule["min"] - 0.1 <= pin["y"] - y0 <= rule["max"] + 0.1:
            check.faults.append(f"pin {name} at y {pin['y']:.3f} is outside the band"
                                f" {rule['min']}..{rule['max']}")
        if ceiling and plan["level"] == "gunwale_nmt" and side in {"west", "south"} and pin["y"] > ceiling:
            check.faults.append(f"pin {name} lies in the northmost strip above {ceiling}")
    if len(check.faults) == faults:
        check.passed.append(f"{len(layout.pins)} pins on their sides")


def check_layers(check, plan, settings, layout):
    top = settings.get("MAX_ROUTING_LAYER")
    check.expect(top == plan["max_routing_layer"], f"signals up to {top}",
                 f"MAX_ROUTING_LAYER is {top}, the plan has {plan['max_routing_layer']}")
    highest = max((LAYER_ORDER.index(pin["layer"]) for pin in layout.pins.values()
                   if pin["layer"] in LAYER_ORDER and pin["use"] == "SIGNAL"), default=0)
    check.expect(highest <= LAYER_ORDER.index(plan["max_routing_layer"]), "signal pins within the layers",
                 f"a signal pin lies on {LAYER_ORDER[highest]}, above {plan['max_routing_layer']}")


def check_chains(check, plan, layout, directions, settings):
    """Trace every chain from its scan input port to its scan output port."""
    masters = {name: values[0] for name, values in layout.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if master.startswith("DFFHQN")]
    check.expect(not plain, f"{len(scan_flops)} scan flops",
                 f"{len(plain)} flops were not swapped to scan flops, such as {plain[:3]}")

    loads = {}
    driver = {}
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            direction = directions.get((masters.get(inst), pin))
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def follow(net):
        """Next scan flop or scan output port behind a net, through buffers and inverters."""
        frontier, visited = [net], set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                flops = [t for t in loads.get(current, []) if t[0] in scan_flops and t[1] == "SI"]
                if flops:
                    return flops[0][0], None
                ends = [t for t in layout.nets.get(current, []) if t[0] == "PIN" and t[1].startswith("scan_out")]
                if ends:
                    return None, ends[0][1]
                following += [net_of.get((t[0], "Y")) for t in loads.get(current, [])
                              if masters[t[0]].startswith(("BUF", "INV", "HB"))]
            frontier = following
        return None, None

    chains = settings.get("SCAN_CHAINS", "").split()
    limit = int(settings.get("SCAN_MAX_FLOPS", "512"))
    expected_bits = []
    for index in range(0, len(chains), 3):
        clock, first, count = chains[index], int(chains[index + 1]), int(chains[index + 2])
        expected_bits += [(clock, bit) for bit in range(first, first + count)]
    check.expect(bool(expected_bits), "chains configured", "SCAN_CHAINS names no chain")

    seen = set()
    for clock, bit in expected_bits:
        net = next((n for n, terms in layout.nets.items() if ("PIN", f"scan_in[{bit}]") in terms), None)
        if net is None:
            check.faults.append(f"chain {bit}: scan_in[{bit}] drives nothing")
            continue
        length, last, end = 0, None, None
        flop, end = follow(net)
        while flop is not None:
            if flop in seen:
                check.faults.append(f"chain {bit}: {flop} is reached twice")
                break
            seen.add(flop)
            length += 1
            last = flop
            flop, end = follow(net_of.get((flop, "QN")))
        check.expect(end == f"scan_out[{bit}]", f"chain {bit} ends on its port",
                     f"chain {bit} from scan_in[{bit}] ends on {end or 'nothing'} after {length} flops")
        check.expect(0 < length <= limit, f"chain {bit}: {length} flops",
                     f"chain {bit} holds {length} flops, from 1 to {limit} allowed")
        if last is not None:
            check.expect(not re.search(r"(^|[./])stage1($|[^A-Za-z0-9_])", last),
                         f"chain {bit} ends on {last}",
                         f"chain {bit} ends on the synchronizer stage {last}")
    missing = scan_flops - seen
    check.expect(not missing, "every scan flop on a chain",
                 f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")


def check_kept_pins(check, layout, other_path):
    """Rev B keeps the west, south and east pins in place and the north pins in order."""
    other = Layout(other_path)
    moved = []
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL" or name not in other.pins:
            continue
        old = other.pins[name]
        side = pin_side(other, old)
        if side == "north":
            continue
        if (pin["x"], pin["y"], pin["layer"]) != (old["x"], old["y"], old["layer"]):
            moved.append(name)
    check.expect(not moved and set(layout.pins) == set(other.pins), "west, south and east pins in place",
                 f"{len(moved)} pins moved on the kept edges, such as {moved[:3]}")

    north = sorted((pin["x"], name) for name, pin in layout.pins.items()
                   if pin["use"] == "SIGNAL" and pin_side(layout, pin) == "north")
    old_north = sorted((pin["x"], name) for name, pin in other.pins.items()
                       if pin["use"] == "SIGNAL" and pin_side(other, pin) == "north")
    check.expect([name for _, name in north] == [name for _, name in old_north],
                 f"{len(north)} north pins in their order", "the north pins changed their order")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as partition views")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around macros in um")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent / "floorplan.toml"),
                        help="the floorplan settings, for each level's growth after placement")
    parser.add_argument("--same-pins-as", help="a DEF of the other revision, whose kept pins must not move")
    parser.add_argument("--legal", action="store_true",
                        help="the cells are legalized, so none may stand in a macro's keep-out")
    args = parser.parse_args()

    for path in (args.plan, args.layout, args.config):
        if not Path(path).exists():
            print(f"check_floorplan.py: {path} is missing")
            return 1
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef",
            platform / "fakeregfile_128x64.lef", platform / "fakeregfile_64x64.lef"] + args.lef
    plan = json.loads(Path(args.plan).read_text())
    layout = Layout(args.layout)
    settings = make_settings(args.config)
    common = Path(args.config).parent.parent / "common" / "config.mk"
    if common.exists():
        settings = {**make_settings(common), **settings}
    directions = lef_pin_directions(lefs)
    sizes = macro_sizes(lefs)

    check = Check()
    check_macros(check, plan, layout, sizes)
    floorplan = tomllib.loads(Path(args.settings).read_text())
    growth = floorplan.get(plan["level"], {}).get("repair_growth", 0.0)
    check_utilization(check, plan, layout, sizes, growth)
    check_keepouts(check, plan, layout, sizes, args.halo if args.legal else None)
    check_pins(check, plan, layout)
    check_layers(check, plan, settings, layout)
    check_chains(check, plan, layout, directions, settings)
    if args.same_pins_as:
        check_kept_pins(check, layout, args.same_pins_as)

    for line in check.passed:
        print(f"ok    {line}")
    for line in check.faults:
        print(f"FAULT {line}")
    print(f"{plan['level']}: {len(check.passed)} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
