#!/usr/bin/env python3
"""Floorplan generator for the levels of Gunwale-NMT.

Each partition outline is sized from its synthesized area, grown by the scan
swap and by placement repair, at its target utilization. The tile keeps the
width of floorplan.toml, and its height is the top's south band, the bank row,
the spine and the engine stacked. The engine leaves the top a column at the
west end for the link port buffers. The output is a make fragment with die and core, Tcl that
places macros and pins by querying the design, and plan.json for the check.
"""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
EPSILON = 1e-9


def snap_down(value, step):
    return round(math.floor(value / step + EPSILON) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - EPSILON) * step, 6)


def snap_near(value, step):
    return round(round(value / step) * step, 6)


def fmt(value):
    return f"{value:.3f}"


def write_if_changed(path, text):
    """Write a file only when its text changes, so that make restarts no layout for nothing."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def lef_size(platform_dir, macro):
    text = (Path(platform_dir) / "lef" / f"{macro}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def synth_figures(build, level, macro):
    """Logic area, flop count and macro area from the synthesis cell report."""
    report = Path(build) / level / "synth" / "cells.txt"
    if not report.exists():
        sys.exit(f"floorplan.py: {report} is missing; synthesize {level} first")
    total = None
    flops = 0
    macro_area = 0.0
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and total is None:
            total = float(fields[1])
        elif len(fields) == 3 and fields[0].isdigit() and fields[1] != "-":
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            if cell.startswith("DFFHQN"):
                flops += count
            if cell == macro:
                macro_area += area
    if total is None:
        sys.exit(f"floorplan.py: no cell total in {report}")
    return {"logic_area_um2": total - macro_area, "flops": flops, "macro_area_um2": macro_area}


class Tile:
    """Outlines of every level for one revision, with the derivation as notes."""

    def __init__(self, plan, build, variant, levels):
        self.notes = []
        grid, tile = plan["grid"], plan["tile"]
        self.margin = grid["core_margin_um"]
        self.wstep = grid["width_step_um"]
        self.hstep = grid["height_step_um"]
        self.row = grid["row_um"]
        self.width = snap_down(tile["width_um"], self.wstep)
        self.column = snap_near(tile["west_column_um"], self.wstep)
        self.band = snap_near(tile["south_band_um"], self.hstep)
        self.corner_strip = snap_near(tile["corner_strip_um"], self.hstep)

        self.bank_width = snap_down((self.width - 3 * tile["channel_um"]) / 4, self.wstep)
        channel = (self.width - 4 * self.bank_width) / 3
        self.bank_x = [snap_near(index * (self.bank_width + channel), self.wstep) for index in range(4)]
        self.channels = [round(self.bank_x[index + 1] - self.bank_x[index] - self.bank_width, 6)
                         for index in range(3)]
        self.channel = max(self.channels)
        self.bank_height = None
        self.engine_height_a = None
        self.figures = {}
        if "nmt_bank" in levels:
            self.bank_height = self.size(plan, build, "nmt_bank", self.bank_width,
                                         plan["nmt_bank"]["utilization"])
            self.bank_height = self.routed_size(plan, "nmt_bank", "base", self.bank_width,
                                                plan["nmt_bank"]["utilization"], self.hstep,
                                                self.bank_height)
        if "nmt_msg_engine" in levels:
            engine = plan["nmt_msg_engine"]
            # Upright SRAMs nearly span the engine's core, so rev B, the lower outline, is one SRAM
            # and a channel for the wires across them tall, and sets the width. Rev A keeps that
            # width at its own utilization.
            _, sram_height = lef_size(plan["platform_dir"], engine["macro"])
            self.engine_height_b = snap_up(sram_height + engine["sram_channel_um"] + 2 * self.margin, self.hstep)
            core_b = self.core_area(plan, build, "nmt_msg_engine", engine["utilization_revb"])
            self.engine_width = snap_up(core_b / (self.engine_height_b - 2 * self.margin) + 2 * self.margin,
                                        self.wstep)
            self.note(f"nmt_msg_engine rev B: an SRAM of {sram_height:.3f} um, a channel of {engine['sram_channel_um']} um and the margins give"
                      f" {fmt(self.engine_height_b)} um; at {engine['utilization_revb']:.0%} the core needs"
                      f" {core_b:.1f} um2, so the outline is {fmt(self.engine_width)} x"
                      f" {fmt(self.engine_height_b)} um")
            # Once rev B is routed, its routed area at that height sets the width instead, on the
            # width grid, since rev B cannot lose height and a width kept from the estimate leaves
            # its utilization wherever the repairs put the area.
            routed_b = engine.get("routed_area_um2", {}).get("revb")
            if routed_b is not None:
                self.engine_width = snap_near(routed_b / engine["utilization_revb"] / (self.engine_height_b - 2 * self.margin)
                                              + 2 * self.margin, self.wstep)
                self.note(f"nmt_msg_engine rev B: the routed layout has {routed_b:.1f} um2 of cells and macros;"
                          f" at {engine['utilization_revb']:.0%} and {fmt(self.engine_height_b)} um the width is"
                          f" {fmt(self.engine_width)} um")
            self.engine_height_a = self.size(plan, build, "nmt_msg_engine", self.engine_width,
                                             engine["utilization"])
            # Once routed, each revision's height comes from its routed area, on the row grid,
            # since the 0.54 um step alone moves the engine's utilization by 0.7 points.
            self.engine_height_a = self.routed_size(plan, "nmt_msg_engine", "base", self.engine_width,
                                                    engine["utilization"], self.row, self.engine_height_a)
            self.engine_height_b = self.routed_size(plan, "nmt_msg_engine", "revb", self.engine_width,
                                                    engine["utilization_revb"], self.row, self.engine_height_b)
            least = snap_up(sram_height + engine["sram_channel_um"] + 2 * self.margin, self.row)
            if self.engine_height_b < least:
                sys.exit(f"floorplan.py: rev B's engine of {fmt(self.engine_height_b)} um has no room for an"
                         f" SRAM and its channel ({fmt(least)} um)")
            self.strip = round(self.engine_height_a - self.engine_height_b, 6)
            self.engine_height = self.engine_height_b if variant == "revb" else self.engine_height_a
        if self.bank_height is not None and self.engine_height_a is not None:
            # the engine's origin keeps its M4 to M7 pins on the tile's tracks
            self.bank_y = self.band
            self.bank_top = round(self.bank_y + self.bank_height, 6)
            self.engine_x = self.column
            self.engine_y = snap_up(self.bank_top + tile["spine_um"], grid["block_y_step_um"])
            self.spine = round(self.engine_y - self.bank_top, 6)
            # the top's rows run up to its north edge, so the edge lies on a row boundary
            self.height_a = snap_up(self.engine_y + self.engine_height_a, self.row)
            self.height = snap_up(self.engine_y + self.engine_height, self.row)
            self.pin_ceiling = self.height_a * (1 - tile["pin_clear_pct"] / 100)
            self.note(f"tile: {fmt(self.width)} x {fmt(self.height)} um (rev A {fmt(self.height_a)},"
                      f" aspect {self.width / self.height_a:.2f} against {tile['aspect']}),"
                      f" spine {fmt(self.spine)} um, bank channels {', '.join(fmt(c) for c in self.channels)} um")
            self.note(f"top rows: a band of {fmt(self.band)} um under the banks, a column of"
                      f" {fmt(self.column)} um west of the engine and the north-east corner from"
                      f" {fmt(self.engine_x + self.engine_width)} um")
            self.note(f"rev B strip: {fmt(self.strip)} um off the north edge, {self.strip / self.height_a:.1%}"
                      f" of the tile's area")
            self.note(f"west and south pins below {fmt(self.pin_ceiling)} um, clear of the"
                      f" northmost {tile['pin_clear_pct']}% of rev A")
            self.note(f"a tile width of {fmt(self.width_for_aspect(plan))} um would give the"
                      f" aspect of {tile['aspect']}")

    def note(self, text):
        self.notes.append(text)

    def width_for_aspect(self, plan):
        """Tile width at which the stacked heights give the planned aspect."""
        tile = plan["tile"]
        bank_core = self.figures["nmt_bank"]["core_area_um2"]
        routed = plan["nmt_bank"].get("routed_area_um2", {}).get("base")
        if routed is not None:
            bank_core = routed / plan["nmt_bank"]["utilization"]

        def aspect(width):
            bank_width = (width - 3 * tile["channel_um"]) / 4 - 2 * self.margin
            height = (self.band + bank_core / bank_width + 2 * self.margin + tile["spine_um"]
                      + self.engine_height_a)
            return width / height

        low, high = 100.0, 1000.0
        for _ in range(60):
            middle = (low + high) / 2
            if aspect(middle) < tile["aspect"]:
                low = middle
            else:
                high = middle
        return low

    def placed_area(self, plan, build, level):
        settings = plan[level]
        figures = synth_figures(build, level, settings.get("macro"))
        scanned = figures["logic_area_um2"] + figures["flops"] * settings["scan_growth_per_flop_um2"]
        placed = scanned * (1 + settings["repair_growth"])
        figures.update(scanned_area_um2=round(scanned, 1), placed_area_um2=round(placed, 1))
        return figures

    def core_area(self, plan, build, level, utilization):
        figures = self.placed_area(plan, build, level)
        return (figures["placed_area_um2"] + figures["macro_area_um2"]) / utilization

    def size(self, plan, build, level, width, utilization):
        settings = plan[level]
        figures = self.placed_area(plan, build, level)
        core_area = self.core_area(plan, build, level, utilization)
        core_width = width - 2 * self.margin
        height = snap_up(core_area / core_width + 2 * self.margin, self.hstep)
        figures.update(core_area_um2=round(core_area, 1), width_um=width, height_um=height)
        self.figures[level] = figures
        self.note(f"{level}: logic {figures['logic_area_um2']:.1f} um2 and {figures['flops']} flops; scan"
                  f" {figures['scanned_area_um2']:.1f}; placed {figures['placed_area_um2']:.1f}"
                  f" (+{settings['repair_growth']:.0%}); macros {figures['macro_area_um2']:.1f};"
                  f" at {utilization:.0%} the core needs {core_area:.1f} um2, so the outline is"
                  f" {fmt(width)} x {fmt(height)} um")
        return height


    def routed_size(self, plan, level, variant, width, utilization, step, estimate):
        """Height from the cell area of the level's last routed layout, where the plan gives it."""
        routed = plan[level].get("routed_area_um2", {}).get(variant)
        if routed is None:
            return estimate
        core_width = width - 2 * self.margin
        height = snap_near(routed / utilization / core_width + 2 * self.margin, step)
        reached = routed / (core_width * (height - 2 * self.margin))
        self.figures.setdefault(level, {})[f"routed_area_um2_{variant}"] = routed
        self.note(f"{level} {variant}: the routed layout has {routed:.1f} um2 of cells and macros; at"
                  f" {utilization:.0%} the outline is {fmt(width)} x {fmt(height)} um, which that area"
                  f" fills to {reached:.1%} (the estimate above gave {fmt(estimate)} um)")
        return height


def lef_pin_strip(platform_dir, macro):
    """Span in x of the signal pins on the macro's west edge."""
    text = (Path(platform_dir) / "lef" / f"{macro}.lef").read_text()
    spans = [(float(a), float(b)) for a, b in re.findall(
        r"USE SIGNAL ;.*?RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;", text, re.S)]
    return min(a for a, _ in spans), max(b for _, b in spans)


def lef_pin_centre_y(platform_dir, macro):
    """Height of the first signal pin's centre above the macro's lower edge."""
    text = (Path(platform_dir) / "lef" / f"{macro}.lef").read_text()
    low, high = re.search(r"USE SIGNAL ;.*?RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;", text, re.S).groups()
    return (float(low) + float(high)) / 2


def macro_row(y, platform_dir, macro, grid, down=False):
    """Lower edge of an SRAM row on the placer's macro grid, at or above y (at or below with down).

    place_macro puts the pins on their M4 tracks and moves the macro up to get there, so a row
    that is asked for between two grid positions ends up above its place. Each row is set on the
    grid here, so that the plan holds the placed position.
    """
    pitch = grid["m4_pitch_um"]
    phase = (grid["m4_offset_um"] - lef_pin_centre_y(platform_dir, macro)) % pitch
    snap = snap_down if down else snap_up
    return round(phase + snap(y - phase, pitch), 6)


def clear_of_tracks(x, low, high, grid):
    """Nearest x at or east of x at which no M5 track crosses the pin strip [x+low, x+high]."""
    pitch, offset, margin = grid["m5_pitch_um"], grid["m5_offset_um"], 0.006
    for step in range(int(pitch * 1000)):
        candidate = round(x + step / 1000, 3)
        first = math.ceil((candidate + low - margin - offset) / pitch - EPSILON)
        if offset + first * pitch > candidate + high + margin + EPSILON:
            return candidate
    raise SystemExit("floorplan.py: no SRAM position keeps its pins off the M5 tracks")


def bank_macros(plan, tile, platform_dir):
    macro = plan["nmt_bank"]["macro"]
    width, height = lef_size(platform_dir, macro)
    gap = plan["nmt_bank"]["macro_gap_um"]
    # A track that crosses a pin lets the router drop its via right there, against the end of the
    # SRAM's own M4 supply bar, so each column stands where the tracks pass beside its pins.
    low, high = lef_pin_strip(platform_dir, macro)
    west = clear_of_tracks(tile.margin, width - high, width - low, plan["grid"])
    east = tile.bank_width - tile.margin - width
    if clear_of_tracks(east, low, high, plan["grid"]) != round(east, 3):
        raise SystemExit("floorplan.py: the east SRAM column has M5 tracks across its pins")
    lower = macro_row(tile.margin, platform_dir, macro, plan["grid"])
    upper = macro_row(snap_up(tile.margin + height + gap, tile.row), platform_dir, macro, plan["grid"])
    slots = [(west, lower, "MY"), (west, upper, "MY"), (east, lower, "R0"), (east, upper, "R0")]
    lines = [
        f"# four SRAMs in two columns at the south corners, pins facing the logic between them",
        f"set srams [macro_names {macro}]",
        "expect_count $srams 4 SRAMs",
    ]
    for index, (x, y, orient) in enumerate(slots):
        lines.append(f"place_macro -macro_name [lindex $srams {index}] -location {{{fmt(x)} {fmt(y)}}}"
                     f" -orientation {orient}")
    return lines, [{"master": macro, "x": x, "y": y, "orient": o, "pin_side": "east" if o == "MY" else "west"}
                   for x, y, o in slots]


def engine_macros(plan, tile, platform_dir, variant):
    macro = plan["nmt_msg_engine"]["macro"]
    width, height = lef_size(platform_dir, macro)
    low, high = lef_pin_strip(platform_dir, macro)
    # SRAMs on the south edge leave the channel in the north; on the north edge the channel runs
    # along the south pins
    edge = plan["nmt_msg_engine"]["sram_edge"][variant]
    bottom = macro_row(tile.margin, platform_dir, macro, plan["grid"])
    if edge == "north":
        bottom = macro_row(tile.engine_height - tile.margin - height, platform_dir, macro, plan["grid"], down=True)
    slots = []
    for centre in plan["nmt_msg_engine"]["pair_centres"]:
        # the two halves stand back to back, exactly abutted, and both keep their pins off the tracks
        west = snap_near(centre * tile.engine_width - width, 0.054)
        while True:
            west = clear_of_tracks(west, low, high, plan["grid"])
            east = round(west + width, 3)
            if clear_of_tracks(east, width - high, width - low, plan["grid"]) == east:
                break
            west = round(west + 0.001, 3)
        slots += [(west, bottom, "R0"), (east, bottom, "MY")]
    lines = [
        "# six SRAMs upright, one queue a pair, the two halves back to back with their pins",
        "# facing the logic on either side",
        f"set srams [macro_names {macro}]",
        "expect_count $srams 6 SRAMs",
    ]
    for index, (x, y, orient) in enumerate(slots):
        lines.append(f"place_macro -macro_name [lindex $srams {index}] -location {{{fmt(x)} {fmt(y)}}}"
                     f" -orientation {orient}")
    return lines, [{"master": macro, "x": x, "y": y, "orient": o, "pin_side": "east" if o == "MY" else "west"}
                   for x, y, o in slots]


def top_macros(tile):
    lines = ["# banks in a row above the top's south band, engine along the north edge east of the link column",
             "set banks [macro_names nmt_bank]",
             "expect_count $banks 4 banks"]
    slots = []
    for index in range(4):
        x = tile.bank_x[index]
        lines.append(f"place_macro -macro_name [lindex $banks {index}] -location {{{fmt(x)} {fmt(tile.bank_y)}}}"
                     f" -orientation R0 -exact")
        slots.append({"master": "nmt_bank", "x": x, "y": tile.bank_y, "orient": "R0", "pin_side": "north"})
    # The corner east of the engine took most of the spine's logic in a first placement, and the
    # crossbar wires then crowded the one way in. Only a strip along the north edge keeps rows
    # there, for the buffers of the core ports above it.
    east = round(tile.engine_x + tile.engine_width, 6)
    lines += ["# north-east corner left to the wires, bar a strip for the core port buffers",
              f"clear_rows {fmt(east)} {fmt(tile.engine_y)} {fmt(tile.width)}"
              f" {fmt(tile.height - tile.corner_strip)}"]
    lines += ["set engine [macro_names nmt_msg_engine]",
              "expect_count $engine 1 engine",
              f"place_macro -macro_name [lindex $engine 0] -location {{{fmt(tile.engine_x)} {fmt(tile.engine_y)}}}"
              f" -orientation R0 -exact"]
    slots.append({"master": "nmt_msg_engine", "x": tile.engine_x, "y": tile.engine_y, "orient": "R0",
                  "pin_side": "south"})
    # Between the engine and the north edge lies one M6 track, 0.18 um deep, against the die's
    # edge. The router jogged the core port wires along it and shorted neighbouring pins, so only
    # M7, which the pins are on, may run there.
    engine_top = round(tile.engine_y + tile.engine_height, 6)
    lines += ["# nothing under M7 between the engine and the north edge",
              f"block_wires {{M1 M2 M3 M4 M5 M6}} {fmt(tile.engine_x)} {fmt(engine_top)}"
              f" {fmt(tile.engine_x + tile.engine_width)} {fmt(tile.height)}"]
    return lines, slots


def link_band(tile, origin_y):
    # 260 link pins a layer need nearly every M6 track of the band, so it keeps only 0.3 um clear
    bottom = tile.engine_y + 0.3 - origin_y
    top = tile.pin_ceiling - 0.3 - origin_y
    return round(bottom, 3), round(top, 3)


def link_pin_lines(tile, origin_y):
    bottom, top = link_band(tile, origin_y)
    return [
        "# router links on the west edge, M4 and M6 in turn, clear of the north strip",
        "set links [port_names {link_*}]",
        f"place_pin_row [every_other $links 0] left M4 {{{{{fmt(bottom)} {fmt(top)}}}}}",
        f"place_pin_row [every_other $links 1] left M6 {{{{{fmt(bottom)} {fmt(top)}}}}}",
        "",
    ]


def write_level(args, plan, tile):
    level, out = args.level, Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    platform_dir = plan["platform_dir"]
    fixed_pins = ["source $::env(FLOW_DIR)/floorplan_util.tcl", ""]
    pin_constraints = ["source $::env(FLOW_DIR)/floorplan_util.tcl", ""]
    pins = {}

    if level == "nmt_bank":
        width, height = tile.bank_width, tile.bank_height
        macro_lines, macros = bank_macros(plan, tile, platform_dir)
        centre = tile.bank_width / 2
        pin_constraints += ["# scan ports at the middle of the south edge, over the top's band and its scan pins",
                            "set scan [port_names {scan_in* scan_out*}]",
                            f"set_io_pin_constraint -region bottom:{fmt(centre - 6.0)}-{fmt(centre + 6.0)}"
                            " -pin_names $scan",
                            "",
                            "# every other port on the north edge, facing the spine",
                            "set_io_pin_constraint -region top:* -pin_names [without [port_names *] $scan]"]
        pins = {"scan_in*": {"side": "south", "layers": ["M5"]},
                "scan_out*": {"side": "south", "layers": ["M5"]},
                "*": {"side": "north", "layers": ["M5"]}}
        utilization = plan["nmt_bank"]["utilization"]
        max_layer = "M6"
    elif level == "nmt_msg_engine":
        width, height = tile.engine_width, tile.engine_height
        macro_lines, macros = engine_macros(plan, tile, platform_dir, args.variant)
        fixed_pins += link_pin_lines(tile, tile.engine_y)
        middle = tile.width / 2 - tile.engine_x
        corner = plan["nmt_msg_engine"]["link_corner_um"]
        span = plan["nmt_msg_engine"]["crossbar_span_um"]
        pin_constraints += ["# scan ports and resets over the tile's middle channel, where the reset and scan",
                            "# pins of the tile are",
                            "set scan [port_names {scan_in* scan_out* rst_core_n rst_core_async_n}]",
                            f"set_io_pin_constraint -region bottom:{fmt(middle - 16.0)}-{fmt(middle + 16.0)}"
                            " -pin_names $scan",
                            "",
                            "# the engine's crossbar ports over the tile's middle, where the arbiters that all",
                            "# four banks reach stand",
                            "set crossbar [port_names {net_req_* net_rsp_* out_req_*}]",
                            f"set_io_pin_constraint -region bottom:{fmt(middle - span)}-{fmt(min(middle + span, width - tile.margin))}"
                            " -pin_names $crossbar",
                            "",
                            "# responses, counts, clock and reset on the south edge, clear of the corner where",
                            "# the link wires turn in",
                            "set others [without [port_names *] [concat $scan $crossbar [port_names {link_*}]]]",
                            f"set_io_pin_constraint -region bottom:{fmt(corner)}-{fmt(width - tile.margin)}"
                            " -pin_names $others"]
        # The top's M5 straps end at the engine's south edge. A pin beside a strap pair has no
        # straight M5 track down, and the jogs of two such neighbours on M4 broke the end-of-line
        # rules at the edge, so no pin stands over a pair.
        strap = plan["tile"]["m5_straps"]
        pair = 2 * strap["width_um"] + strap["spacing_um"]
        x = strap["offset_um"] - tile.engine_x
        while x < -strap["clearance_um"] - pair:
            x += strap["pitch_um"]
        pin_constraints += ["", "# nothing over the top's M5 strap pairs"]
        while x - strap["clearance_um"] < width:
            low = max(0.0, x - strap["clearance_um"])
            high = min(width, x + pair + strap["clearance_um"])
            pin_constraints.append(f"exclude_io_pin_region -region bottom:{fmt(low)}-{fmt(high)}")
            x += strap["pitch_um"]
        bottom, top = link_band(tile, tile.engine_y)
        pins = {"link_*": {"side": "west", "layers": ["M4", "M6"], "min": bottom, "max": top},
                "*": {"side": "south", "layers": ["M5"]}}
        utilization = plan["nmt_msg_engine"]["utilization" if args.variant != "revb" else "utilization_revb"]
        max_layer = "M6"
    else:
        width, height = tile.width, tile.height
        macro_lines, macros = top_macros(tile)
        fixed_pins += link_pin_lines(tile, 0.0)
        pad = 2.0
        middle = tile.width / 2
        centre = (middle - 3.0, middle + 3.0)
        centre_scan = [(middle - 16.0, middle - 4.0), (middle + 4.0, middle + 16.0)]
        scan_spans = []
        for index, x in enumerate(tile.bank_x):
            cx = x + tile.bank_width / 2
            scan_spans.append((cx - 6.0, cx + 6.0))
        taken = sorted(scan_spans + [(centre_scan[0][0], centre_scan[1][1])])
        rest_spans, start = [], pad
        for low, high in taken:
            rest_spans.append((start, low - 1.0))
            start = high + 1.0
        rest_spans.append((start, tile.width - pad))

        def spans(pairs):
            return "{" + " ".join(f"{{{fmt(a)} {fmt(b)}}}" for a, b in pairs) + "}"

        # A core port's pin reaches down to the engine's north edge: the least pin ended on
        # the only M6 track that the strip above the engine has clear of the die's edge in
        # rev B, and the router's via beside it broke the cut spacing.
        depth = round(tile.height - tile.engine_y - tile.engine_height, 3)
        size = f"{{0.032 {fmt(depth)}}}"
        # The M7 straps run up to the north edge. A pin on a track beside a strap pair can't run
        # south on M7 past the strap's wide-metal spacing, and its jog has no layer but M7 above
        # the engine, so the pins keep clear of the pairs.
        strap = plan["tile"]["m7_straps"]
        pair = 2 * strap["width_um"] + strap["spacing_um"]
        clear = strap["clearance_um"]
        columns = []
        x = strap["offset_um"]
        while x < tile.width:
            columns.append((x - clear, x + pair + clear))
            x += strap["pitch_um"]

        def off_straps(low, high):
            pieces, start = [], low
            for left, right in columns:
                if right <= start or left >= high:
                    continue
                if left > start:
                    pieces.append((start, left))
                start = max(start, right)
            if start < high:
                pieces.append((start, high))
            return pieces

        fixed_pins += [
            "# core ports on the north edge on M7, port 0 west of port 1, down to the engine,",
            "# clear of the M7 strap pairs",
            f"place_pin_row [port_names {{core0_*}}] top M7 {spans(off_straps(pad, middle - pad))} {size}",
            f"place_pin_row [port_names {{core1_*}}] top M7 {spans(off_straps(middle + pad, tile.width - pad))} {size}",
            "",
            "# clocks and resets enter at the centre of the south edge, over the middle channel",
            "set centre {clk_core clk_fabric rst_core_n rst_fabric_n}",
            f"place_pin_row $centre bottom M7 {spans([centre])}",
            "",
            "# the engine's and the top's own scan chains beside them, up the middle channel",
            f"place_pin_row [scan_port_names 64 26] bottom M7 {spans(centre_scan)}",
            "",
            "# each bank's scan chains under its own scan ports",
            "set bank_scan {}",
        ]
        for index, span in enumerate(scan_spans):
            fixed_pins.append(f"place_pin_row [scan_port_names {16 * index} 16] bottom M7 {spans([span])}")
            fixed_pins.append(f"lappend bank_scan {{*}}[scan_port_names {16 * index} 16]")
        fixed_pins += [
            "",
            "# bus, interrupt, test and the other scan ports on M7 between them, over the banks",
            "set south [without [port_names {ahb_* irq scan_* test_mode}] [concat $bank_scan [scan_port_names 64 26]]]",
            f"place_pin_row $south bottom M7 {spans(rest_spans)}",
            "",
        ]
        bottom, top = link_band(tile, 0.0)
        pins = {"link_*": {"side": "west", "layers": ["M4", "M6"], "min": bottom, "max": top},
                "core*": {"side": "north", "layers": ["M7"]},
                "*": {"side": "south", "layers": ["M7"]}}
        utilization = None
        max_layer = "M7"

    die = [0.0, 0.0, width, height]
    core = [tile.margin, tile.margin, round(width - tile.margin, 6), round(height - tile.margin, 6)]
    if level == "gunwale_nmt":
        core = list(die)

    level_settings = ""
    if level == "nmt_msg_engine":
        level_settings = f"export PDN_M6_STRAP_UM = {fmt(plan[level]['m6_strap_um'][args.variant])}\n"
    if level == "gunwale_nmt":
        level_settings = (f"export CLOCK_ROOT = {fmt(tile.width / 2)}"
                          f" {fmt(tile.bank_top + tile.spine / 2)}\n")
    texts = {
        "floorplan.mk": f"export DIE_AREA = {' '.join(fmt(v) for v in die)}\n"
                        f"export CORE_AREA = {' '.join(fmt(v) for v in core)}\n" + level_settings,
        "macros.tcl": "\n".join(["source $::env(FLOW_DIR)/floorplan_util.tcl", ""] + macro_lines) + "\n",
        "pins.tcl": "\n".join(fixed_pins) + "\n",
        "pin_constraints.tcl": "\n".join(pin_constraints) + "\n",
    }
    for name, text in texts.items():
        write_if_changed(out / name, text)

    record = {
        "level": level, "variant": args.variant, "die": die, "core": core,
        "utilization": utilization, "macros": macros, "pins": pins,
        "max_routing_layer": max_layer, "notes": tile.notes, "figures": tile.figures,
        "tile": {"width": tile.width, "bank_width": tile.bank_width, "channels": tile.channels,
                 "bank_x": tile.bank_x},
        # make restarts the layout when plan.json changes, so it carries the other files' digests
        "files": {name: hashlib.sha256(text.encode()).hexdigest() for name, text in texts.items()},
    }
    if hasattr(tile, "engine_y"):
        record["tile"].update(height=tile.height, height_a=tile.height_a, engine_y=tile.engine_y,
                              engine_x=tile.engine_x, engine_width=tile.engine_width, bank_y=tile.bank_y,
                              column=tile.column, band=tile.band,
                              spine=tile.spine, pin_ceiling=round(tile.pin_ceiling, 3),
                              strip=tile.strip, bank_height=tile.bank_height,
                              engine_height=tile.engine_height)
    write_if_changed(out / "plan.json", json.dumps(record, indent=2) + "\n")
    write_if_changed(out / "derivation.txt", "\n".join(tile.notes) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["nmt_bank", "nmt_msg_engine", "gunwale_nmt"])
    parser.add_argument("--variant", default="base", choices=["base", "revb"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--plan", default=str(FLOW_DIR / "floorplan.toml"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = tomllib.loads(Path(args.plan).read_text())
    plan["platform_dir"] = args.platform_dir
    needed = {"nmt_bank": ["nmt_bank"],
              "nmt_msg_engine": ["nmt_bank", "nmt_msg_engine"],
              "gunwale_nmt": ["nmt_bank", "nmt_msg_engine"]}[args.level]
    tile = Tile(plan, args.build, args.variant, needed)
    write_level(args, plan, tile)
    print("\n".join(tile.notes))


if __name__ == "__main__":
    main()
