import argparse
import sys

import numpy
import klayout.db as db

from picture_gds import BACKGROUND, FRAME, colour, paint, pixel_mask, text_region, write_png

# usage over capacity, with the router's overflow above 1
RAMP = (
    (0.0, 0x0d1b2a),
    (0.5, 0x1b6ca8),
    (0.7, 0x2a9d8f),
    (0.8, 0xe9c46a),
    (0.9, 0xf4a261),
    (1.0, 0xe63946),
)
OVERFLOW = 0xff4dff
MINIMUM_FREE = 0.5
BLOCKED = 0x2b2f36


def parse_arguments():
    parser = argparse.ArgumentParser(description="Map and rank the global route's gcell congestion.")
    parser.add_argument("usage", help="gcell usage and capacity, as gcell_usage.tcl writes them")
    parser.add_argument("--report", required=True, help="reStructuredText tables for a run record")
    parser.add_argument("--png", action="append", nargs=2, metavar=("FILE", "WIDTH"), default=[])
    parser.add_argument("--name", action="append", default=[], help="INSTANCE=LABEL for a partition")
    parser.add_argument("--title", default="")
    parser.add_argument("--regions", type=int, default=12, help="regions listed")
    parser.add_argument("--window", type=float, default=5.0, help="side of a region in um")
    return parser.parse_args()


def read_usage(path):
    layers = []
    capacity = {}
    usage = {}
    blocks = []
    straps = []
    header = {}
    with open(path) as usage_file:
        for number, line in enumerate(usage_file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "source":
                header[key] = words[1:]
            elif key in ("units", "die", "grid_x", "grid_y"):
                header[key] = [float(word) for word in words[1:]]
            elif key == "layer":
                layers.append((words[1], words[2], float(words[3])))
                capacity[words[1]] = []
                usage[words[1]] = []
            elif key in ("capacity", "usage") and layers:
                (capacity if key == "capacity" else usage)[layers[-1][0]].append([float(word) for word in words[1:]])
            elif key == "block":
                box = [float(word) for word in words[3:7]]
                blocks.append((words[1].replace("\\", ""), words[2], box, words[7:]))
            elif key == "strap":
                straps.append((words[1], [float(word) for word in words[2:6]]))
            else:
                sys.exit(f"congestion_map: {path}:{number}: unknown line '{key}'")
    missing = [key for key in ("units", "die", "grid_x", "grid_y") if key not in header]
    if missing or not layers:
        sys.exit(f"congestion_map: {path} lacks {', '.join(missing) or 'layers'}")
    units = header["units"][0]
    die = [value / units for value in header["die"]]
    edges_x = numpy.array(header["grid_x"] + [header["die"][2]]) / units
    edges_y = numpy.array(header["grid_y"] + [header["die"][3]]) / units
    shape = (len(edges_y) - 1, len(edges_x) - 1)
    for name, *_ in layers:
        for table in (capacity, usage):
            table[name] = numpy.array(table[name], dtype=numpy.float64)
            if table[name].shape != shape:
                sys.exit(f"congestion_map: {path}: {name} has {table[name].shape} gcells, the grid {shape}")
    blocks = [(name, master, [value / units for value in box], blocked) for name, master, box, blocked in blocks]
    layers = [(name, direction, pitch / units) for name, direction, pitch in layers]
    straps = [(layer, [value / units for value in box]) for layer, box in straps]
    return header.get("source", ["?"])[0], die, edges_x, edges_y, layers, capacity, usage, blocks, straps


def overlap(edges, low, high):
    first = max(0, int(numpy.searchsorted(edges, low, side="right")) - 1)
    last = min(len(edges) - 1, int(numpy.searchsorted(edges, high, side="left")))
    span = edges[first:last + 1]
    lengths = numpy.clip(numpy.minimum(span[1:], high) - numpy.maximum(span[:-1], low), 0.0, None)
    return slice(first, last), lengths, numpy.diff(span)


def taken_tracks(edges_x, edges_y, layers, shapes):
    # tracks that supply wires and obstructions take in each gcell, counted across the layer's
    # direction and weighted by the share of the gcell's length that they run through
    tracks = {name: numpy.zeros((len(edges_y) - 1, len(edges_x) - 1)) for name, *_ in layers}
    pitches = {name: (direction, pitch) for name, direction, pitch in layers}
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in pitches:
            continue
        direction, pitch = pitches[layer]
        columns, across_x, width = overlap(edges_x, x0, x1)
        rows, across_y, height = overlap(edges_y, y0, y1)
        if direction == "HORIZONTAL":
            tracks[layer][rows, columns] += numpy.outer(across_y / pitch, across_x / width)
        else:
            tracks[layer][rows, columns] += numpy.outer(across_y / height, across_x / pitch)
    return tracks


def open_gcells(layers, capacity, tracks):
    # where supply wires or a partition or macro leave under half of a layer's tracks, too
    # few are left to judge, so that layer is left out of the gcell
    return {name: (capacity[name] > 0) & (capacity[name] - tracks[name] >= MINIMUM_FREE * capacity[name])
            for name, *_ in layers}


def ratios(layers, capacity, usage, masks):
    stack = []
    for name, *_ in layers:
        ratio = numpy.full(capacity[name].shape, numpy.nan)
        mask = masks[name]
        ratio[mask] = usage[name][mask] / capacity[name][mask]
        stack.append(ratio)
    return numpy.array(stack)


def ramp(values):
    image = numpy.empty(values.shape + (3,), numpy.float32)
    image[:] = colour(BLOCKED)
    known = ~numpy.isnan(values)
    points = [point for point, _ in RAMP]
    for channel in range(3):
        stops = [colour(value)[channel] for _, value in RAMP]
        image[known, channel] = numpy.interp(values[known], points, stops)
    image[known & (values > 1.0)] = colour(OVERFLOW)
    return image


def draw_map(path, width, die, edges_x, edges_y, worst, blocks, names, title):
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    scale = width / (die[2] - die[0])
    columns = numpy.clip(numpy.searchsorted(edges_x, die[0] + (numpy.arange(width) + 0.5) / scale) - 1,
                         0, len(edges_x) - 2)
    rows = numpy.clip(numpy.searchsorted(edges_y, die[3] - (numpy.arange(height) + 0.5) / scale) - 1,
                      0, len(edges_y) - 2)
    image = ramp(worst)[rows[:, None], columns[None, :]]

    outlines = db.Region()
    plates = db.Region()
    texts = db.Region()
    size = 14 + width / 100
    margin = round(0.4 * size * 100)
    thickness = 2 + width // 1000
    for name, _, (x0, y0, x1, y1), _ in blocks:
        box = db.Region(db.Box(round((x0 - die[0]) * scale * 100), round((y0 - die[1]) * scale * 100),
                               round((x1 - die[0]) * scale * 100), round((y1 - die[1]) * scale * 100)))
        outlines += box - box.sized(-thickness * 100)
        if name in names:
            glyphs = text_region(names[name].upper(), size)
            glyphs.move(box.bbox().left + 2 * margin - glyphs.bbox().left,
                        box.bbox().bottom + 2 * margin - glyphs.bbox().bottom)
            texts += glyphs
            plates += db.Region(glyphs.bbox().enlarged(margin, margin))
    paint(image, pixel_mask(outlines, width, height), FRAME, 1.0)
    paint(image, pixel_mask(plates, width, height), 0x000000, 0.7)
    paint(image, pixel_mask(texts, width, height), 0xffffff, 1.0)
    write_png(numpy.concatenate([image, colour_bar(width, round(0.75 * size), title)]), path)


def colour_bar(width, size, title):
    # a line of text, the ramp with its marks below it, and the keys for overflow and blocked gcells
    caption = "WORST LAYER USAGE / CAPACITY"
    if title:
        caption = f"{title.upper()}    {caption}"
    while size > 10 and text_region(caption, size).bbox().width() / 100 > width - 2 * size:
        size -= 1
    step = round(0.6 * size)
    height = round(4.4 * size)
    image = numpy.empty((height, width, 3), numpy.float32)
    image[:] = colour(BACKGROUND)
    texts = db.Region()
    glyphs = text_region(caption, size)
    glyphs.move(step * 100 - glyphs.bbox().left, round(3.2 * size * 100) - glyphs.bbox().bottom)
    texts += glyphs

    keys = []
    for label, value in (("OVERFLOW", OVERFLOW), ("BLOCKED", BLOCKED)):
        glyphs = text_region(label, 0.8 * size)
        keys.append((glyphs, value, size + step // 2 + round(glyphs.bbox().width() / 100)))
    bar = width - 2 * step - sum(span + 2 * step for _, _, span in keys)
    top = round(1.4 * size)
    image[top:top + size, step:step + bar] = ramp(numpy.linspace(0.0, 1.0, bar))[None, :, :]
    for value in (0.0, 0.5, 0.8, 1.0):
        glyphs = text_region(f"{value:g}", 0.8 * size)
        x = min(max(step + round(value * (bar - 1)), step + glyphs.bbox().width() // 200),
                step + bar - glyphs.bbox().width() // 200)
        glyphs.move(x * 100 - glyphs.bbox().center().x, (height - top - size - round(0.25 * size)) * 100
                    - glyphs.bbox().top)
        texts += glyphs
    x = step + bar + 2 * step
    for glyphs, value, span in keys:
        image[top:top + size, x:x + size] = colour(value)
        glyphs.move((x + size + step // 2) * 100 - glyphs.bbox().left,
                    (height - top - size) * 100 - glyphs.bbox().bottom)
        texts += glyphs
        x += span + 2 * step
    paint(image, pixel_mask(texts, width, height), 0xffffff, 1.0)
    return image


def location(x0, y0, x1, y1, blocks):
    for name, _, (left, bottom, right, top), _ in blocks:
        if left <= x0 and x1 <= right and bottom <= y0 and y1 <= top:
            return f"over {name}"
        if x0 < right and left < x1 and y0 < top and bottom < y1:
            return f"edge of {name}"
    return "top"


def local_mean(values, half):
    # mean over the square of side 2 half + 1 around each gcell, from a summed-area table
    table = numpy.pad(values, ((1, 0), (1, 0))).cumsum(axis=0).cumsum(axis=1)
    rows, columns = values.shape
    low_y = numpy.clip(numpy.arange(rows) - half, 0, rows)
    high_y = numpy.clip(numpy.arange(rows) + half + 1, 0, rows)
    low_x = numpy.clip(numpy.arange(columns) - half, 0, columns)
    high_x = numpy.clip(numpy.arange(columns) + half + 1, 0, columns)
    total = (table[high_y][:, high_x] - table[low_y][:, high_x] - table[high_y][:, low_x] + table[low_y][:, low_x])
    area = numpy.outer(high_y - low_y, high_x - low_x)
    return total / area


def regions(layers, capacity, usage, masks, stack, edges_x, edges_y, blocks, count, window):
    worst = numpy.nanmax(numpy.where(numpy.isnan(stack), -1.0, stack), axis=0)
    pitch = float(numpy.median(numpy.diff(edges_x)))
    half = max(1, round(window / pitch / 2))
    found = []
    score = worst + 0.01 * local_mean(numpy.maximum(worst, 0.0), half)
    while len(found) < count and score.max() > 0:
        y, x = numpy.unravel_index(numpy.argmax(score), score.shape)
        rows = slice(max(0, y - half), y + half + 1)
        columns = slice(max(0, x - half), x + half + 1)
        shares = []
        overflows = 0
        for index, (name, *_) in enumerate(layers):
            mask = masks[name][rows, columns]
            if mask.any():
                shares.append(usage[name][rows, columns][mask].sum() / capacity[name][rows, columns][mask].sum())
                overflows += int((stack[index][rows, columns] > 1.0).sum())
            else:
                shares.append(None)
        layer = layers[int(numpy.nanargmax(stack[:, y, x]))][0]
        box = (edges_x[columns.start], edges_y[rows.start],
               edges_x[min(columns.stop, len(edges_x) - 1)], edges_y[min(rows.stop, len(edges_y) - 1)])
        found.append((box, worst[y, x], layer, overflows, shares,
                      location(edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1], blocks)))
        score[max(0, y - 2 * half):y + 2 * half + 1, max(0, x - 2 * half):x + 2 * half + 1] = -1.0
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def percent(value):
    return "--" if value is None else f"{100 * value:.0f}%"


def main():
    arguments = parse_arguments()
    source, die, edges_x, edges_y, layers, capacity, usage, blocks, straps = read_usage(arguments.usage)
    names = dict(item.split("=", 1) for item in arguments.name)
    obstructions = [(layer, box) for _, _, box, blocked in blocks for layer in blocked]
    tracks = taken_tracks(edges_x, edges_y, layers, straps + obstructions)
    opened = open_gcells(layers, capacity, tracks)

    # The taken tracks come off both sides, which keeps every overflow an overflow. A gcell that
    # overflows where little is left stays in with its whole tracks, so that every overflow of the
    # router is counted.
    masks = {}
    for name, *_ in layers:
        overflow = (capacity[name] > 0) & (usage[name] > capacity[name])
        masks[name] = opened[name] | overflow
        capacity[name] = numpy.where(opened[name], numpy.clip(capacity[name] - tracks[name], 0.0, None), capacity[name])
        usage[name] = numpy.where(opened[name], numpy.clip(usage[name] - tracks[name], 0.0, None), usage[name])
    stack = ratios(layers, capacity, usage, masks)
    with numpy.errstate(all="ignore"):
        worst = numpy.where(numpy.isnan(stack).all(axis=0), numpy.nan,
                            numpy.nanmax(numpy.where(numpy.isnan(stack), -1.0, stack), axis=0))

    layer_rows = []
    for index, (name, direction, _) in enumerate(layers):
        mask = masks[name]
        total_capacity = capacity[name][mask].sum()
        total_usage = usage[name][mask].sum()
        ratio = stack[index][mask]
        layer_rows.append((name, direction.lower(), f"{mask.sum()}", f"{total_capacity:.0f}", f"{total_usage:.0f}",
                           percent(total_usage / total_capacity if total_capacity else None),
                           f"{(ratio > 0.9).sum()}", f"{(ratio > 1.0).sum()}",
                           percent(ratio.max() if ratio.size else None)))
    found = regions(layers, capacity, usage, masks, stack, edges_x, edges_y, blocks,
                    arguments.regions, arguments.window)
    region_rows = []
    for number, (box, ratio, layer, overflows, shares, where) in enumerate(found, 1):
        region_rows.append([f"{number}", f"{box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}", where,
                            percent(ratio), layer, f"{overflows}"] + [percent(share) for share in shares])

    text = [
        f"Gcell usage against capacity of each routing layer in the global route of {source}.",
        "Usage is the router's own count, which takes in the tracks that it holds back on each layer",
        "and those of blockages, so above 100% is its overflow. The supply's rails and straps are taken",
        "off both sides. A layer is left out of a gcell where a partition, a macro or the supply leaves",
        "it under half of its tracks, unless the gcell overflows. Regions are squares around the worst",
        "gcells that remain.",
        "",
        "Layers",
        "",
        table(("Layer", "Direction", "Open gcells", "Capacity", "Usage", "Share", "Over 90%", "Over 100%", "Worst"),
              layer_rows),
        "",
        "Most congested regions",
        "",
        table(["", "Region (um)", "Where", "Worst", "Layer", "Over 100%"] + [name for name, *_ in layers],
              region_rows),
    ]
    with open(arguments.report, "w") as report:
        report.write("\n".join(text) + "\n")
    print("\n".join(text))

    for path, width in arguments.png:
        draw_map(path, int(width), die, edges_x, edges_y, worst, blocks, names, arguments.title)
        print(f"congestion_map: {path}")


if __name__ == "__main__":
    main()
