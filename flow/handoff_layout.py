"""DEF, LEF, layer map and GDS readers shared by the hand-off checks and the rev B pin comparison."""

import hashlib
import re
from pathlib import Path

# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


class LayoutError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise LayoutError(f"{path} is empty")
    return text


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def orient_box(orient, box):
    a, b, c, d = ORIENTATIONS[orient]
    x0, y0, x1, y1 = box
    xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
    return min(xs), min(ys), max(xs), max(ys)


class Def:
    """Die, pins with their shapes, components and wiring layers of a DEF, in its database units."""

    def __init__(self, path):
        text = read_text(path)
        self.path = path
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not design or not units or not die:
            raise LayoutError(f"{path} has no design name, units or rectangular die area")
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

        count, body = section(text, "PINS", path)
        self.pins = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            self.read_pin(statement)
        if len(self.pins) != count:
            raise LayoutError(f"{path} declares {count} pins and lists {len(self.pins)}")

        count, body = section(text, "COMPONENTS", path)
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ [^;]*?)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                body, re.M):
            self.components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        listed = len(re.findall(r"^\s*- ", body, re.M))
        if listed != count:
            raise LayoutError(f"{path} declares {count} components and lists {listed}")

        _, body = section(text, "NETS", path)
        self.wiring_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))

    def read_pin(self, statement):
        name = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if not name:
            raise LayoutError(f"{self.path}: cannot read the pin '{statement.strip()[:60]}'")
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if "POLYGON" in statement:
            raise LayoutError(f"{self.path}: pin {name.group(1)} has a polygon, which the checks do not read")
        ports = statement.split("+ PORT")[1:] or [statement]
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                               r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not rects:
                raise LayoutError(f"{self.path}: pin {name.group(1)} is not placed or has no shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                raise LayoutError(f"{self.path}: pin {name.group(1)} has the orientation {orient}")
            for layer, *corners in rects:
                x0, y0, x1, y1 = orient_box(orient, [int(value) for value in corners])
                shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        self.pins[name.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": sorted(shapes),
        }

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def placed_box(self, name, size):
        """The box that a component of the given width and height takes in the die."""
        _, x, y, orient = self.components[name]
        width, height = size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height


class Lef:
    """Macros of a LEF abstract: size, pins with their shapes and obstructions, in the given units."""

    KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SIZE", "PIN", "OBS", "END", "MACRO",
                "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT"}

    def __init__(self, path, units):
        text = read_text(path)
        self.path = path
        self.units = units
        self.macros = {}
        macro = pin = obs = None
        layer = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                continue
            if keyword.startswith("ANTENNA"):
                continue
            if keyword not in self.KEYWORDS:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            if keyword == "SIZE":
                macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
            elif keyword == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise LayoutError(f"{path}:{number}: macro {macro['name']} has its origin off (0, 0)")
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif keyword == "OBS":
                obs = macro["obs"]
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[2:] if words[1] == "MASK" else words[1:]
                box = tuple(self.dbu(value) for value in values[:4])
                if layer is None:
                    raise LayoutError(f"{path}:{number}: a rectangle without a layer")
                if obs is not None:
                    obs.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise LayoutError(f"{path}:{number}: a rectangle outside a pin or obstruction")
            elif keyword == "END" and len(words) > 1:
                if words[1] == macro["name"]:
                    for item in macro["pins"].values():
                        item["shapes"].sort()
                    self.macros[macro["name"]] = macro
                    macro = pin = obs = None
                elif pin is not None and words[1] in macro["pins"]:
                    pin = None
            elif keyword == "END" and obs is not None:
                obs = None
        if macro is not None:
            raise LayoutError(f"{path}: macro {macro['name']} has no END")
        if not self.macros:
            raise LayoutError(f"{path} holds no macro")

    def dbu(self, value):
        return round(float(value) * self.units)

    def macro(self, name):
        if name not in self.macros:
            raise LayoutError(f"{self.path} has no macro {name}")
        return self.macros[name]


def layer_map(lyt_path):
    """GDS layer and datatype of each name in the technology file's LEF/DEF map, such as M4.PIN."""
    text = read_text(lyt_path)
    entries = {}
    for match in re.finditer(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", match.group(1)):
            entries[name] = (int(layer), int(datatype))
    if "DIEAREA" not in entries:
        raise LayoutError(f"{lyt_path} maps no DIEAREA layer")
    return entries


def read_gds(path):
    import klayout.db as db
    if not Path(path).is_file():
        raise LayoutError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        raise LayoutError(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def gds_boxes(layout, cell, layer, units):
    """Rectangles of a cell's own shapes on one layer, in DEF units."""
    index = layout.find_layer(*layer)
    boxes = set()
    if index is None:
        return boxes
    for shape in cell.shapes(index).each():
        if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
            box = shape.dbbox()
            boxes.add(tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top)))
    return boxes


def gds_labels(layout, cell, layer, units):
    index = layout.find_layer(*layer)
    labels = []
    if index is None:
        return labels
    for shape in cell.shapes(index).each():
        if shape.is_text():
            position = shape.dtext.trans.disp
            labels.append((shape.text_string, round(position.x * units), round(position.y * units)))
    return labels


def cell_digest(layout, cell):
    """Digest of a cell and every cell below it, by name, distinct shapes and placements.

    The GDS merge stacks a second copy of a library cell's shapes where a partition brings
    the same cell, so repeated shapes count once.
    """
    digest = hashlib.sha256()
    indexes = sorted([cell.cell_index()] + list(cell.called_cells()), key=lambda index: layout.cell(index).name)
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                 layout.get_info(index).datatype))
    for index in indexes:
        item = layout.cell(index)
        digest.update(item.name.encode() + b"\n")
        for layer in layers:
            shapes = sorted({str(shape) for shape in item.shapes(layer).each()})
            if shapes:
                digest.update(f"{layout.get_info(layer)}\n".encode())
                digest.update("\n".join(shapes).encode())
        placements = sorted({f"{child.cell.name} {child.trans} {child.na} {child.nb} {child.a} {child.b}"
                             for child in item.each_inst()})
        digest.update("\n".join(placements).encode())
    return digest.hexdigest()


def gds_placements(layout, top, name, boundary, units):
    """Box and orientation of each placement of the named cell in the top cell, in DEF units."""
    import klayout.db as db
    cell = layout.cell(name)
    if cell is None:
        return None
    index = layout.find_layer(*boundary)
    outline = cell.dbbox_per_layer(index) if index is not None else db.DBox()
    if outline.empty():
        outline = cell.dbbox()
    placed = []
    for child in top.each_inst():
        if child.cell_index != cell.cell_index():
            continue
        if child.is_regular_array():
            raise LayoutError(f"{name} is placed as an array, which the checks do not read")
        transform = child.dcplx_trans
        box = transform * outline
        origin = transform * db.DPoint(0, 0)
        axes = [transform * db.DPoint(1, 0) - origin, transform * db.DPoint(0, 1) - origin]
        matrix = (round(axes[0].x), round(axes[1].x), round(axes[0].y), round(axes[1].y))
        orient = next((key for key, value in ORIENTATIONS.items() if value == matrix), str(matrix))
        placed.append((tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top)), orient))
    return sorted(placed)


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def box_text(box, units):
    return "(" + " ".join(microns(value, units) for value in box) + ")"
