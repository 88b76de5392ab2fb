#!/usr/bin/env python3
"""Hold one level's hand-off views to its routed layout and to each other."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import handoff_layout as layout_files  # noqa: E402
import netlist  # noqa: E402
from handoff_layout import LayoutError, box_text, microns  # noqa: E402

EDGES = ("west", "north", "south", "east")
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "group_path"}


class Check:
    def __init__(self):
        self.passed = []
        self.faults = []
        self.notes = []

    def expect(self, condition, passed, fault):
        if condition:
            self.passed.append(passed)
        else:
            self.faults.append(fault)

    def fault(self, text):
        self.faults.append(text)


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise LayoutError(f"{option} {value}: give KEY=PATH")
        result[key] = path
    return result


def sample(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def differences(*parts):
    """Join the named lists that are not empty, as in 'lacks b and adds c'."""
    return " and ".join(f"{verb} {len(names)} ({sample(names)})" for verb, names in parts if names)


def edge_of(die, box):
    x0, y0, x1, y1 = die
    touched = [edge for edge, hit in (("west", box[0] == x0), ("east", box[2] == x1),
                                      ("south", box[1] == y0), ("north", box[3] == y1)) if hit]
    return touched[0] if len(touched) == 1 else None


def check_outline(check, name, design, abstract, gds, boundary):
    units = design.units
    check.expect(design.design == name, f"the DEF's design is {name}", f"the DEF's design is {design.design}, not {name}")
    macro = abstract.macro(name)
    x0, y0, x1, y1 = design.die
    check.expect((x0, y0) == (0, 0), "the die starts at the origin", f"the die starts at ({x0}, {y0})")
    check.expect(macro["size"] == (x1 - x0, y1 - y0),
                 f"the LEF's size is the DEF's die, {microns(x1 - x0, units)} x {microns(y1 - y0, units)} um",
                 f"the LEF's size {box_text((0, 0) + tuple(macro['size'] or (0, 0)), units)}"
                 f" is not the DEF's die {box_text(design.die, units)}")
    top = gds.top_cell()
    check.expect(top.name == name, f"the GDS's top cell is {name}", f"the GDS's top cell is {top.name}, not {name}")
    outline = layout_files.gds_boxes(gds, top, boundary, units)
    check.expect(outline == {design.die}, "the GDS's die area is the DEF's",
                 f"the GDS's die area {sorted(box_text(box, units) for box in outline)}"
                 f" is not the DEF's {box_text(design.die, units)}")


def check_pins(check, name, design, abstract, gds, layers):
    units = design.units
    macro = abstract.macro(name)
    lef_pins = macro["pins"]
    lost = set(design.pins) - set(lef_pins)
    added = set(lef_pins) - set(design.pins)
    check.expect(not lost and not added, f"the LEF has the DEF's {len(design.pins)} pins",
                 "the LEF " + differences(("lacks", lost), ("adds", added)) + " pins of the DEF")

    differ = [pin for pin in set(design.pins) & set(lef_pins)
              if (design.pins[pin]["use"], design.pins[pin]["shapes"]) != (lef_pins[pin]["use"], lef_pins[pin]["shapes"])]
    check.expect(not differ, "every LEF pin has the DEF's use, layers and rectangles",
                 f"{len(differ)} LEF pins differ from the DEF in use, layer or rectangle, such as {sample(differ)}")

    uses = {pin["use"] for pin in lef_pins.values()}
    check.expect({"POWER", "GROUND"} <= uses, "the LEF has supply pins, power and ground",
                 f"the LEF's pins have the uses {sorted(uses)}, without both POWER and GROUND")

    off_edge = [pin for pin, item in design.signal_pins().items()
                if any(edge_of(design.die, box) is None for _, box in item["shapes"])]
    check.expect(not off_edge, "every signal pin lies on one edge of the die",
                 f"{len(off_edge)} signal pins lie on no single edge, such as {sample(off_edge)}")

    top = gds.top_cell()
    shapes = {}
    labels = {}
    missing = []
    unlabelled = []
    for pin, item in lef_pins.items():
        for layer, box in item["shapes"]:
            if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
                raise LayoutError(f"the layer map has no pin or label layer for {layer}")
            if layer not in shapes:
                shapes[layer] = layout_files.gds_boxes(gds, top, layers[f"{layer}.PIN"], units)
                labels[layer] = layout_files.gds_labels(gds, top, layers[f"{layer}.LABEL"], units)
            if box not in shapes[layer]:
                missing.append(pin)
        if not any(text == pin and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for layer, box in item["shapes"] for text, x, y in labels.get(layer, [])):
            unlabelled.append(pin)
    missing = set(missing)
    check.expect(not missing, "every LEF pin rectangle stands on the GDS's pin layers",
                 f"{len(missing)} LEF pins have rectangles that the GDS lacks, such as {sample(missing)}")
    check.expect(not unlabelled, "every LEF pin has its label in the GDS",
                 f"{len(unlabelled)} LEF pins have no label in the GDS, such as {sample(unlabelled)}")


def check_obstructions(check, name, design, abstract, gds):
    units = design.units
    macro = abstract.macro(name)
    obstructed = set(macro["obs"])
    bare = sorted(design.wiring_layers - obstructed)
    check.expect(not bare, f"the LEF obstructs every routed layer ({', '.join(sorted(design.wiring_layers))})",
                 f"the DEF routes on {', '.join(bare)}, which the LEF does not obstruct")

    # the grid's rails and straps stand centred on the die's edge, so the layout and its
    # obstructions reach a little past the outline; that reach is shown, and the obstructions
    # may go no further than the layout does
    extent = gds.top_cell().dbbox()
    layout_box = tuple(round(value * units) for value in (extent.left, extent.bottom, extent.right, extent.top))
    boxes = [box for boxes in macro["obs"].values() for box in boxes]
    if not boxes:
        check.fault("the LEF has no obstructions")
        return
    reach = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    check.expect(reach[0] >= layout_box[0] and reach[1] >= layout_box[1]
                 and reach[2] <= layout_box[2] and reach[3] <= layout_box[3],
                 f"the obstructions {box_text(reach, units)} stay within the GDS's extent {box_text(layout_box, units)}",
                 f"the obstructions {box_text(reach, units)} reach past the GDS's extent {box_text(layout_box, units)}")
    x0, y0, x1, y1 = design.die
    past = max(x0 - layout_box[0], y0 - layout_box[1], layout_box[2] - x1, layout_box[3] - y1, 0)
    if past:
        check.notes.append(f"the GDS and the obstructions reach {microns(past, units)} um past the die")


def check_pin_orders(check, design, files):
    units = design.units
    expected = {}
    for pin, item in design.signal_pins().items():
        if len(item["shapes"]) != 1:
            check.fault(f"signal pin {pin} has {len(item['shapes'])} shapes, and the pin order takes one")
            continue
        layer, box = item["shapes"][0]
        edge = edge_of(design.die, box)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        expected[pin] = (edge, layer, along)
    seen = {}
    wrong = []
    for edge in EDGES:
        if edge not in files:
            raise LayoutError(f"no pin-order file for the {edge} edge")
        with open(files[edge], newline="") as handle:
            rows = list(csv.DictReader(handle))
        if rows and set(rows[0]) != {"pin", "layer", "position_um", "order"}:
            raise LayoutError(f"{files[edge]} has the columns {sorted(rows[0])}")
        positions = []
        for row in rows:
            pin = row["pin"]
            seen[pin] = seen.get(pin, 0) + 1
            position = round(float(row["position_um"]) * units)
            positions.append((position, int(row["order"])))
            if expected.get(pin) is None or expected[pin][:2] != (edge, row["layer"]) \
                    or abs(expected[pin][2] - position) > 1:
                wrong.append(pin)
        orders = [order for _, order in sorted(positions)]
        check.expect(orders == list(range(1, len(rows) + 1)), f"{edge} edge: {len(rows)} pins in order",
                     f"{edge} edge: the orders do not count 1 to {len(rows)} along the edge")
    lost = set(expected) - set(seen)
    twice = [pin for pin, count in seen.items() if count > 1]
    check.expect(not lost and not twice, "every signal pin stands once in the pin orders",
                 "the pin orders " + differences(("lack", lost), ("repeat", twice)) + " signal pins")
    check.expect(not wrong, "the pin orders give each pin's edge, layer and position as the DEF does",
                 f"{len(wrong)} pin-order rows differ from the DEF, such as {sample(wrong)}")


def liberty_cells(path):
    """Pins by bit with their directions, and supply pins, of each cell of a Liberty file."""
    text = layout_files.read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    types = {}
    stack = []
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip()
            stack.append([group, name, {}])
            continue
        if match.group(3):
            if stack:
                stack[-1][2][match.group(3)] = match.group(4).strip()
            continue
        if not stack:
            raise LayoutError(f"{path}: a brace closes no group")
        group, name, attributes = stack.pop()
        parent = stack[-1] if stack else None
        if group == "type":
            types[name] = attributes
        elif group in ("pin", "bus", "pg_pin") and parent is not None:
            parent[2].setdefault("_members", []).append((group, name, attributes))
        elif group == "cell":
            pins = {}
            supplies = set()
            for kind, pin, values in attributes.get("_members", []):
                if kind == "pg_pin":
                    supplies.add(pin)
                elif kind == "pin":
                    pins[pin] = values.get("direction")
                else:
                    members = values.get("_members", [])
                    if not members:
                        bus_type = types.get(values.get("bus_type"))
                        if bus_type is None:
                            raise LayoutError(f"{path}: bus {pin} has no pins and no known type")
                        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                        step = 1 if last >= first else -1
                        members = [("pin", f"{pin}[{bit}]", {}) for bit in range(first, last + step, step)]
                    for _, bit, bit_values in members:
                        pins[bit] = bit_values.get("direction", values.get("direction"))
            cells[name] = {"pins": pins, "supplies": supplies}
    if stack:
        raise LayoutError(f"{path}: a group is not closed")
    return cells


def netlist_ports(path):
    text = layout_files.read_text(path)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", text, re.M):
        if high:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_liberty(check, name, views, plain_ports, power_ports):
    supplies = set(power_ports) - set(plain_ports)
    check.expect(supplies and set(plain_ports) <= set(power_ports),
                 f"the netlist with supply pins adds {', '.join(sorted(supplies))}",
                 "the netlist with supply pins does not add supply ports to the plain one")
    for corner, path in views.items():
        cells = liberty_cells(path)
        if set(cells) != {name}:
            check.fault(f"{corner}: the Liberty view holds the cells {sorted(cells)}, not {name} alone")
            continue
        pins = cells[name]["pins"]
        lost = set(plain_ports) - set(pins)
        added = set(pins) - set(plain_ports)
        check.expect(not lost and not added, f"{corner}: Liberty pins are the netlist's {len(plain_ports)} ports",
                     f"{corner}: the Liberty view " + differences(("lacks", lost), ("adds", added)) + " ports of the netlist")
        turned = [pin for pin in set(pins) & set(plain_ports) if pins[pin] != plain_ports[pin]]
        check.expect(not turned, f"{corner}: every Liberty pin has the netlist's direction",
                     f"{corner}: {len(turned)} Liberty pins differ in direction, such as {sample(turned)}")
        check.expect(cells[name]["supplies"] == supplies,
                     f"{corner}: Liberty supply pins are {', '.join(sorted(supplies))}",
                     f"{corner}: Liberty supply pins {sorted(cells[name]['supplies'])} differ from the netlist's")


def loaded_nets(path, name, cell_libraries):
    """Each net that has a load, as the set of names its bits go by."""
    directions = {}
    for cell, pins in netlist.liberty_cells(cell_libraries).items():
        directions[cell] = {pin: values["direction"] for pin, values in pins.items()}
    modules = netlist.read_netlists([path])
    if set(modules) != {name}:
        raise LayoutError(f"{path} holds the modules {sorted(modules)}, not {name} alone")
    flat = netlist.Flat(modules, name, directions)
    unknown = {instance.master for _, instance in flat.leaves
               if instance.master not in directions and instance.pins}
    if unknown:
        raise LayoutError(f"no Liberty pin directions for {sample(unknown)}")
    loaded = {flat.find(net) for net in flat.loads}
    module = modules[name]
    loaded |= {flat.find(bit) for bit in module.port_bits("output") + module.port_bits("inout")}
    groups = {}
    for key in list(flat.parent):
        groups.setdefault(flat.find(key), set()).add(key)
    return [groups[root] for root in loaded if not any(member.startswith("constant ") for member in groups[root])]


def spef_nets(path):
    """Names of the D_NETs of a SPEF file, with the name map applied and escapes taken off."""
    names = {}
    nets = []
    design = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                key = line.split()[1]
                nets.append(names.get(key, key).replace("\\", ""))
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                else:
                    in_map = False
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
    return design, nets


def check_parasitics(check, name, views, loaded):
    for corner, path in views.items():
        if not Path(path).is_file():
            raise LayoutError(f"{path} is missing")
        design, nets = spef_nets(path)
        check.expect(design == name, f"{corner}: the SPEF's design is {name}", f"{corner}: the SPEF's design is {design}")
        counts = {}
        for net in nets:
            counts[net] = counts.get(net, 0) + 1
        missing = []
        repeated = []
        for members in loaded:
            found = sum(counts.get(member, 0) for member in members)
            if found == 0:
                missing.append(min(members))
            elif found > 1:
                repeated.append(min(members))
        check.expect(not missing and not repeated,
                     f"{corner}: one D_NET for each of the {len(loaded)} loaded nets ({len(nets)} D_NETs)",
                     f"{corner}: the SPEF " + differences(("lacks a D_NET for", missing), ("repeats the D_NET of", repeated))
                     + " loaded nets")


def check_constraints(check, name, views):
    for mode, path in views.items():
        text = layout_files.read_text(path)
        commands = {}
        continued = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if continued or not words or words[0].startswith("#"):
                continued = line.endswith("\\")
                continue
            continued = line.endswith("\\")
            command = words[0]
            if command not in SDC_COMMANDS and not command.startswith("set_"):
                commands.setdefault(command, number)
        check.expect(not commands, f"{mode}: the SDC holds plain SDC commands alone",
                     f"{mode}: the SDC runs {', '.join(f'{command} (line {number})' for command, number in commands.items())}")
        check.expect(f"current_design {name}" in text and "create_clock" in text,
                     f"{mode}: the SDC names {name} and creates its clocks",
                     f"{mode}: the SDC does not name {name} or creates no clock")


def check_blocks(check, design, gds, boundary, blocks):
    units = design.units
    top = gds.top_cell()
    for block, path in blocks.items():
        own = layout_files.read_gds(path)
        own_cell = own.top_cell()
        if own_cell.name != block:
            raise LayoutError(f"{path}: the top cell is {own_cell.name}, not {block}")
        merged = gds.cell(block)
        if merged is None:
            check.fault(f"the GDS holds no cell {block}")
            continue
        shapes = sum(merged.shapes(layer).size() for layer in gds.layer_indexes())
        check.expect(shapes > 0 and layout_files.cell_digest(gds, merged) == layout_files.cell_digest(own, own_cell),
                     f"cell {block} holds {block}'s own GDS, {shapes} shapes at its level",
                     f"cell {block} in the GDS differs from {path}")
        placed = layout_files.gds_placements(gds, top, block, boundary, units)
        outline = own_cell.dbbox_per_layer(own.find_layer(*boundary)) if own.find_layer(*boundary) is not None else None
        if outline is None or outline.empty():
            raise LayoutError(f"{path} has no die area on the boundary layer")
        size = (round(outline.width() * units), round(outline.height() * units))
        expected = sorted((design.placed_box(instance, size), orient)
                          for instance, (master, _, _, orient) in design.components.items() if master == block)
        check.expect(expected and placed == expected,
                     f"{len(expected)} {block} placed in the GDS as the DEF places them",
                     f"{block} is placed {len(placed)} times in the GDS and {len(expected)} in the DEF,"
                     f" not at the same places")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="the level's design name")
    parser.add_argument("--label", help="name in the verdict line, such as nmt_bank-base")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=PATH")
    parser.add_argument("--pins", action="append", default=[], help="EDGE=PATH of a pin-order file")
    parser.add_argument("--cell-liberty", action="append", default=[], help="Liberty giving the cells' pin directions")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a block placed in this level")
    args = parser.parse_args()
    label = args.label or args.name

    check = Check()
    try:
        if not args.liberty or not args.spef or not args.sdc:
            raise LayoutError("give at least one Liberty view, SPEF and SDC")
        layers = layout_files.layer_map(args.lyt)
        design = layout_files.Def(args.layout)
        abstract = layout_files.Lef(args.lef, design.units)
        gds = layout_files.read_gds(args.gds)
        check_outline(check, args.name, design, abstract, gds, layers["DIEAREA"])
        check_pins(check, args.name, design, abstract, gds, layers)
        check_obstructions(check, args.name, design, abstract, gds)
        check_pin_orders(check, design, pairs(args.pins, "--pins"))
        check_blocks(check, design, gds, layers["DIEAREA"], pairs(args.block, "--block"))
        plain_ports = netlist_ports(args.netlist)
        check_liberty(check, args.name, pairs(args.liberty, "--liberty"), plain_ports, netlist_ports(args.power_netlist))
        check_parasitics(check, args.name, pairs(args.spef, "--spef"),
                         loaded_nets(args.netlist, args.name, args.cell_liberty))
        check_constraints(check, args.name, pairs(args.sdc, "--sdc"))
    except (LayoutError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        for line in check.passed:
            print(f"ok    {line}")
        for line in check.faults:
            print(f"FAULT {line}")
        print(f"HANDOFF VIEWS FAIL {label}: cannot check, {error}")
        return 2

    for line in check.passed:
        print(f"ok    {line}")
    for line in check.notes:
        print(f"note  {line}")
    for line in check.faults:
        print(f"FAULT {line}")
    verdict = "FAIL" if check.faults else "PASS"
    print(f"HANDOFF VIEWS {verdict} {label}: {len(check.passed)} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
