import argparse
import multiprocessing
import re
import sys
import time

import numpy
import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x0b0c0e

# planes from the bottom up: name, colour, opacity, and an exponent on the coverage that
# lifts sparse wires
CELL_PLANES = (
    ("filler", 0x16191d, 1.0, 1.0),
    ("logic", 0x5b6678, 1.0, 1.0),
)
WIRE_PLANES = (
    ("M1", 0x748ffc, 0.12, 1.0),
    ("M2", 0xff8787, 0.15, 1.0),
    ("M3", 0x8ce99a, 0.2, 1.0),
    ("M4", 0xff922b, 0.5, 1.0),
    ("M5", 0xcc5de8, 0.55, 1.0),
    ("M6", 0x22b8cf, 0.65, 1.0),
    ("M7", 0xffd43b, 1.0, 0.5),
)
SUPPLY_STRAP = (0xffffff, 0.08)
SUPPLY_EDGE = (0xffffff, 0.3)
MACRO = (0x868e96, 0.9)
MARK = 0xff2d55
FRAME = 0xffffff

# straps of the grid below M8 and every shape on M8 and M9
STRAP_METALS = ("M5", "M6", "M7")
SUPPLY_METALS = ("M8", "M9")
STRAP_WIDTH = 0.1


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a level's merged GDS with its cells and wires in colour.")
    parser.add_argument("gds")
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout .lyp")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for die and partitions")
    parser.add_argument("--partition", action="append", default=[], help="a partition's master")
    parser.add_argument("--name", action="append", default=[], help="INSTANCE=LABEL for a partition")
    parser.add_argument("--macro-lef", action="append", default=[], help="a macro's LEF, for its size")
    parser.add_argument("--filler-cells", default=r"(FILLER|DECAP|TAPCELL)", help="masters that hold no logic")
    parser.add_argument("--title", default="", help="text at the head of the legend")
    parser.add_argument("--mark", help="a file whose lines begin with the names of instances to mark")
    parser.add_argument("--png", action="append", nargs=2, metavar=("FILE", "WIDTH"), required=True)
    parser.add_argument("--jobs", type=int, default=1, help="processes that rasterize planes side by side")
    return parser.parse_args()


def platform_layers(lyp):
    view = lay.LayoutView()
    view.load_layer_props(lyp)
    layers = {}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = node.name.split()
        if len(words) >= 2 and words[-1] == "drawing":
            layers[words[-2]] = db.LayerInfo(node.source_layer, node.source_datatype)
        iterator.next()
    wanted = [name for name, *_ in WIRE_PLANES] + list(STRAP_METALS + SUPPLY_METALS) + ["BOUNDARY"]
    missing = [name for name in wanted if name not in layers]
    if missing:
        sys.exit(f"picture_gds: {lyp} names no drawing layer for {', '.join(missing)}")
    return layers


def read_def(path, masters, marked=frozenset()):
    # the header and COMPONENTS alone are read, since the top's DEF is large
    units = None
    die = None
    placed = []
    points = []
    inside = False
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.search(line)
                if match and match.group(2) in masters:
                    placed.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
                if match and match.group(1) in marked:
                    points.append(db.DPoint(int(match.group(3)) / units, int(match.group(4)) / units))
    if units is None or die is None or not inside:
        sys.exit(f"picture_gds: {path} lacks UNITS, DIEAREA or COMPONENTS")
    return db.DBox(*(value / units for value in die)), placed, points


def partition_boxes(layout, components, labels):
    boxes = []
    for name, master, x, y, orientation in components:
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            sys.exit(f"picture_gds: the GDS holds no layout of {master}, placed as {name}")
        size = cell.dbbox()
        width, height = (size.height(), size.width()) if orientation in ("E", "W", "FE", "FW") \
            else (size.width(), size.height())
        boxes.append((labels.get(name, name), db.DBox(x, y, x + width, y + height)))
    return boxes


def macro_boxes(layout, top, lef_paths):
    boxes = []
    for path in lef_paths:
        macro = None
        sizes = {}
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
        if not sizes:
            sys.exit(f"picture_gds: no macro size in {path}")
        for macro, outline in sizes.items():
            cell = layout.cell(macro)
            if cell is None:
                sys.exit(f"picture_gds: no instance of {macro} in {top.name}")
            iterator = top.begin_instances_rec()
            iterator.targets = [cell.cell_index()]
            while not iterator.at_end():
                boxes.append(iterator.dtrans() * iterator.inst_dtrans() * outline)
                iterator.next()
    return boxes


def split_cells(layout, boundary, filler_cells):
    # filler, decap and tap cells are drawn apart, so that the logic shows where it is placed
    source = layout.find_layer(boundary)
    if source is None:
        sys.exit(f"picture_gds: no cell boundaries on {boundary}")
    logic = layout.layer()
    filler = layout.layer()
    pattern = re.compile(filler_cells)
    for cell in layout.each_cell():
        if cell.is_leaf():
            target = filler if pattern.match(cell.name) else logic
            cell.shapes(target).insert(cell.shapes(source))
    return logic, filler


def split_straps(layout, layers):
    # the grid's straps are far wider than any signal wire, so width alone parts them
    straps = layout.layer()
    for metal in STRAP_METALS:
        index = layout.find_layer(layers[metal])
        if index is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            wide = [shape for shape in shapes.each()
                    if (shape.is_path() and shape.dpath.width >= STRAP_WIDTH)
                    or (shape.is_box() and min(shape.dbox.width(), shape.dbox.height()) >= STRAP_WIDTH)]
            for shape in wide:
                cell.shapes(straps).insert(shape)
                shapes.erase(shape)
    return straps


def rasterize(region, die, dbu, width, height):
    pixel = die.width() / width / dbu
    origin = db.Point(round(die.left / dbu), round(die.bottom / dbu))
    area = numpy.array(region.rasterize(origin, db.Vector(round(pixel), round(pixel)), width, height),
                       dtype=numpy.float32)
    return numpy.clip(area[::-1] / round(pixel) ** 2, 0.0, 1.0)


# the layout and raster that forked workers share
shared = {}


def rasterize_plane(index):
    top = shared["layout"].top_cell()
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    return rasterize(region, shared["die"], shared["layout"].dbu, shared["width"], shared["height"])


def resample(coverage, width, height):
    # area average onto a coarser grid, so a small picture keeps the true density
    def weights(target, source):
        edges = numpy.linspace(0.0, source, target + 1)
        matrix = numpy.zeros((target, source), numpy.float32)
        for row in range(target):
            low, high = edges[row], edges[row + 1]
            for column in range(int(low), min(source, int(numpy.ceil(high)))):
                matrix[row, column] = min(high, column + 1) - max(low, column)
        return matrix / (source / target)
    return weights(height, coverage.shape[0]) @ coverage @ weights(width, coverage.shape[1]).T


def colour(value):
    return numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255], numpy.float32)


def paint(image, coverage, value, opacity):
    alpha = (opacity * coverage)[:, :, None]
    image *= 1.0 - alpha
    image += colour(value) * alpha


def text_region(text, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 0.01, height / generator.dheight())


def pixel_mask(region, width, height):
    # region in hundredths of a pixel, y upwards from the bottom row
    area = numpy.array(region.rasterize(db.Point(0, 0), db.Vector(100, 100), width, height), numpy.float32)
    return numpy.clip(area[::-1] / 10000.0, 0.0, 1.0)


def frames(boxes, die, width, height, thickness):
    scale = width / die.width()
    region = db.Region()
    for box in boxes:
        pixels = db.Box(round((box.left - die.left) * scale * 100), round((box.bottom - die.bottom) * scale * 100),
                        round((box.right - die.left) * scale * 100), round((box.top - die.bottom) * scale * 100))
        outer = db.Region(pixels)
        region += outer - outer.sized(-round(thickness * 100))
    return pixel_mask(region, width, height)


def labels(partitions, die, width, height, size):
    scale = width / die.width()
    plates = db.Region()
    texts = db.Region()
    margin = round(0.4 * size * 100)
    for label, box in partitions:
        glyphs = text_region(label.upper(), size)
        glyphs.move(round((box.left - die.left) * scale * 100) + 2 * margin - glyphs.bbox().left,
                    round((box.bottom - die.bottom) * scale * 100) + 2 * margin - glyphs.bbox().bottom)
        texts += glyphs
        plates += db.Region(glyphs.bbox().enlarged(margin, margin))
    return pixel_mask(plates, width, height), pixel_mask(texts, width, height)


def legend(width, size, title, marked):
    # swatches drawn as the picture draws them: cells and wires filled, the supply's edges, the
    # SRAMs framed
    entries = [("LOGIC", CELL_PLANES[1][1], None)]
    entries += [(name, value, None) for name, value, *_ in WIRE_PLANES]
    entries += [("SUPPLY", None, SUPPLY_EDGE[0]), ("SRAM", MACRO[0], FRAME)]
    if marked:
        entries += [("MARKED", MARK, None)]
    for text in ([title] if title else []) + [""]:
        for scale in (1.0, 0.9, 0.8, 0.7):
            image = legend_row(width, max(10, round(size * scale)), text, entries)
            if image is not None:
                return image
    return None


def legend_row(width, size, title, entries):
    height = round(2.2 * size)
    step = round(0.6 * size)
    baseline = round(0.6 * size * 100)
    fills = []
    edges = db.Region()
    texts = db.Region()
    x = step
    if title:
        glyphs = text_region(title.upper(), size)
        glyphs.move(x * 100 - glyphs.bbox().left, baseline - glyphs.bbox().bottom)
        texts += glyphs
        x += round(glyphs.bbox().width() / 100) + 3 * step
    for name, fill, edge in entries:
        box = db.Region(db.Box(x * 100, baseline, (x + size) * 100, baseline + size * 100))
        if fill is not None:
            fills.append((box, fill))
        if edge is not None:
            edges += box - box.sized(-max(100, size * 10))
        glyphs = text_region(name, size)
        glyphs.move((x + size + step // 2) * 100 - glyphs.bbox().left, baseline - glyphs.bbox().bottom)
        texts += glyphs
        x += size + step // 2 + round(glyphs.bbox().width() / 100) + 2 * step
    if x > width:
        return None
    image = numpy.empty((height, width, 3), numpy.float32)
    image[:] = colour(BACKGROUND)
    for box, fill in fills:
        paint(image, pixel_mask(box, width, height), fill, 1.0)
    paint(image, pixel_mask(edges, width, height), FRAME, 1.0)
    paint(image, pixel_mask(texts, width, height), 0xffffff, 1.0)
    return image


def write_png(image, path):
    height, width, _ = image.shape
    pixels = numpy.empty((height, width, 4), numpy.uint8)
    rounded = numpy.clip(image + 0.5, 0, 255).astype(numpy.uint8)
    pixels[:, :, 0] = rounded[:, :, 2]
    pixels[:, :, 1] = rounded[:, :, 1]
    pixels[:, :, 2] = rounded[:, :, 0]
    pixels[:, :, 3] = 255
    header = numpy.array([width, height], numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + pixels.tobytes()).write_png(path)


def main():
    arguments = parse_arguments()
    start = time.time()
    layers = platform_layers(arguments.layer_properties)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    marked = set()
    if arguments.mark:
        with open(arguments.mark) as mark_file:
            marked = {line.split()[0] for line in mark_file if line.strip()}
    die, components, points = read_def(arguments.def_file, set(arguments.partition), marked)
    if len(points) != len(marked):
        sys.exit(f"picture_gds: {arguments.def_file} places {len(points)} of the {len(marked)} instances to mark")
    names = dict(item.split("=", 1) for item in arguments.name)
    partitions = partition_boxes(layout, components, names)
    if arguments.partition and not partitions:
        sys.exit(f"picture_gds: {arguments.def_file} places no {', '.join(arguments.partition)}")
    macros = macro_boxes(layout, top, arguments.macro_lef)

    logic, filler = split_cells(layout, layers["BOUNDARY"], arguments.filler_cells)
    straps = split_straps(layout, layers)
    planes = [(filler, *CELL_PLANES[0][1:]), (logic, *CELL_PLANES[1][1:])]
    planes += [(layout.find_layer(layers[name]), *style) for name, *style in WIRE_PLANES]
    supply = db.Region()
    for metal in SUPPLY_METALS:
        index = layout.find_layer(layers[metal])
        if index is not None:
            supply += db.Region(top.begin_shapes_rec(index))
    macro_region = db.Region()
    for box in macros:
        macro_region += db.Region(box.to_itype(dbu))

    # every plane is rasterized once at the largest width, the smaller pictures are averaged from it
    sizes = sorted(((int(width), path) for path, width in arguments.png), reverse=True)
    full_width = sizes[0][0]
    full_height = round(full_width * die.height() / die.width())
    shared.update(layout=layout, die=die, width=full_width, height=full_height)
    indexes = [index for index, *_ in planes] + [straps]
    if arguments.jobs > 1:
        with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
            rasters = pool.map(rasterize_plane, indexes, chunksize=1)
    else:
        rasters = [rasterize_plane(index) for index in indexes]
    coverage = [(raster, *style) for raster, (_, *style) in zip(rasters, planes)]
    strap_coverage = rasters[-1]
    macro_coverage = rasterize(macro_region, die, dbu, full_width, full_height)
    print(f"picture_gds: {arguments.gds} rasterized at {full_width} pixels, {time.time() - start:.0f} s")

    for width, path in sizes:
        height = round(width * die.height() / die.width())
        scaled = (lambda plane: plane) if width == full_width else (lambda plane: resample(plane, width, height))
        image = numpy.empty((height, width, 3), numpy.float32)
        image[:] = colour(BACKGROUND)
        for plane, value, opacity, exponent in coverage:
            paint(image, scaled(plane) ** exponent, value, opacity)
        paint(image, scaled(strap_coverage), *SUPPLY_STRAP)
        supply_edges = supply - supply.sized(-round(die.width() / width / dbu))
        paint(image, rasterize(supply_edges, die, dbu, width, height), *SUPPLY_EDGE)
        paint(image, scaled(macro_coverage), *MACRO)
        paint(image, frames(macros, die, width, height, 1 + width // 1500), FRAME, 1.0)
        paint(image, frames([box for _, box in partitions], die, width, height, 2 + width // 1000), FRAME, 1.0)
        size = 14 + width / 100
        plates, texts = labels(partitions, die, width, height, size)
        paint(image, plates, 0x000000, 0.7)
        paint(image, texts, 0xffffff, 1.0)
        # marked cells as dots of a few pixels, since a cell is about one pixel wide
        dot = (2 + width // 400) * die.width() / width
        dots = db.Region()
        for point in points:
            dots.insert(db.DBox(point, point).enlarged(dot, dot).to_itype(dbu))
        paint(image, rasterize(dots, die, dbu, width, height), MARK, 1.0)
        key = legend(width, round(0.75 * size), arguments.title, bool(marked))
        if key is not None:
            image = numpy.concatenate([image, key])
        write_png(image, path)
        print(f"picture_gds: {path}, {width} x {image.shape[0]}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
