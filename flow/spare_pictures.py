# Spare clusters and the metal revision over a build's final layout, drawn with KLayout's Qt painter
import collections
import os
import re
import time

import pya

WIDTH = 1400
FONT = "DejaVu Sans"
SPARE = re.compile(r"spare_(\d+)_(\d+)_(?:[a-z0-9]+_\d+|tie)")
ROTATED = {"E", "W", "FE", "FW"}

CELL_FILL = "#e3e3e3"
CLUSTER_FILL = "#5fb3b3"
CLUSTER_LINE = "#1d6e6e"
TAKEN = "#d7191c"
REWIRED = "#08306b"
DRIVER = "#4a90d9"
NEW_NET = "#b2182b"
BASE_NET = "#2166ac"
ROUTE = "#f5a65b"


class InputError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise InputError(f"{name} is not set")
    return value


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}") from None


def plain(name):
    """An instance name without DEF escapes and the register suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", ""))


def kind(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Cell sizes and pin directions
class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = collections.defaultdict(dict)
        for path in paths:
            macro = None
            pin = None
            with open_input(path, "LEF") as lines:
                for line in lines:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO":
                        macro = fields[1]
                        pin = None
                    elif macro is None:
                        continue
                    elif fields[0] == "END" and fields[1:] == [macro]:
                        macro = None
                    elif fields[0] == "SIZE" and pin is None:
                        self.sizes[macro] = (float(fields[1]), float(fields[3]))
                    elif fields[0] == "CLASS" and pin is None:
                        self.classes[macro] = " ".join(field for field in fields[1:] if field != ";")
                    elif fields[0] == "PIN":
                        pin = fields[1]
                    elif fields[0] == "DIRECTION" and pin:
                        self.directions[macro][pin] = fields[1]
        if not self.sizes:
            raise InputError("the LEF files hold no cell sizes")


# ECO record
class Record:
    def __init__(self, path):
        self.path = path
        self.functions = []
        self.connections = []
        self.rerouted = []
        self.layers = []
        self.left = {}
        section = None
        with open_input(path, "ECO record") as lines:
            for number, line in enumerate(lines, 1):
                text = line.strip()
                if not text:
                    continue
                if text.startswith("#"):
                    heading = text.lstrip("# ")
                    section = None
                    if heading.startswith("function"):
                        section = "functions"
                    elif heading.startswith("instance"):
                        section = "connections"
                    elif heading.startswith("nets rerouted"):
                        section = "rerouted"
                    elif heading.startswith("layers"):
                        self.layers = heading.partition(":")[2].split()
                    elif heading.startswith("spares left"):
                        section = "left"
                    continue
                fields = [field.strip() for field in text.split(" | ")]
                if section == "functions":
                    if len(fields) != 3:
                        raise InputError(f"{path}:{number}: a function line needs function | spare | cell: {text}")
                    self.functions.append(tuple(fields))
                elif section == "connections":
                    if len(fields) != 4:
                        raise InputError(f"{path}:{number}: a connection line needs instance | pin | net | was: {text}")
                    self.connections.append(tuple(fields))
                elif section == "rerouted":
                    self.rerouted.extend(text.split())
                elif section == "left":
                    if len(fields) != 2 or not fields[1].isdigit():
                        raise InputError(f"{path}:{number}: a spare count needs cell | count: {text}")
                    self.left[fields[0]] = int(fields[1])
        if not self.functions:
            raise InputError(f"the ECO record {path} has no function lines (function | spare | cell)")
        if not self.connections:
            raise InputError(f"the ECO record {path} has no connection lines (instance | pin | net | was)")


# Final DEF
# Only the nets named in the record are read in full. The rest of the NETS
# section is skipped line by line, which keeps a 90 MB DEF to a few seconds.
class Design:
    def __init__(self, path, library, nets):
        self.path = path
        self.unit = 1000.0
        self.die = None
        self.cells = {}
        self.macros = []
        self.ports = {}
        self.connections = {}
        self.wires = collections.defaultdict(list)
        rows = []
        section = None
        statement = []
        skipping = False
        with open_input(path, "DEF") as lines:
            for line in lines:
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                fields = line.split()
                if not fields:
                    continue
                if section is None:
                    if fields[0] == "UNITS":
                        self.unit = float(fields[3])
                    elif fields[0] == "DIEAREA":
                        values = [float(field) / self.unit for field in fields if re.fullmatch(r"-?\d+", field)]
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif fields[0] == "ROW":
                        rows.append(fields)
                    elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = fields[0]
                    continue
                if fields[0] == "END" and fields[1:] == [section]:
                    section = None
                    continue
                if section == "NETS" and not statement and fields[0] == "-" and fields[1] not in nets:
                    skipping = fields[-1] != ";"
                    continue
                statement.extend(fields)
                if fields[-1] == ";":
                    getattr(self, "read_" + section.lower())(statement, library)
                    statement = []
        if self.die is None or not self.cells:
            raise InputError(f"{path} has no DIEAREA or no placed COMPONENTS")
        self.core = self.core_area(rows, library)

    def number(self, text):
        return float(text) / self.unit

    def read_components(self, tokens, library):
        name, master = tokens[1], tokens[2]
        place = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
        if place is None:
            return
        if master not in library.sizes:
            raise InputError(f"{self.path}: {name} is a {master}, which none of the LEF files holds")
        width, height = library.sizes[master]
        if tokens[place + 5] in ROTATED:
            width, height = height, width
        x = self.number(tokens[place + 2])
        y = self.number(tokens[place + 3])
        box = (x, y, x + width, y + height)
        cell_class = library.classes.get(master, "")
        if cell_class == "BLOCK":
            self.macros.append((name, master, box))
        elif cell_class not in ("CORE SPACER", "CORE WELLTAP"):
            self.cells[name] = (master, box)

    def read_pins(self, tokens, library):
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
        place = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
        if place is not None:
            point = (self.number(tokens[place + 2]), self.number(tokens[place + 3]))
            self.ports[tokens[1]] = (direction, point)

    def read_nets(self, tokens, library):
        name = tokens[1]
        members = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            members.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        self.connections[name] = members

        # Routed wires
        layer = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE", "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                index += 2
                continue
            if token == "(" and layer:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else self.number(values[0])
                y = last[1] if values[1] == "*" else self.number(values[1])
                if last is not None and (x, y) != last:
                    self.wires[name].append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = end + 1
                continue
            index += 1

    def core_area(self, rows, library):
        if not rows:
            return self.die
        boxes = []
        for fields in rows:
            site = library.sizes.get(fields[2], (0.0, 0.0))
            x = self.number(fields[3])
            y = self.number(fields[4])
            count_x = int(fields[fields.index("DO") + 1])
            count_y = int(fields[fields.index("BY") + 1])
            step = fields.index("STEP") if "STEP" in fields else None
            step_x = self.number(fields[step + 1]) if step else site[0]
            step_y = self.number(fields[step + 2]) if step else site[1]
            boxes.append((x, y, x + count_x * (step_x or site[0]), y + max(count_y - 1, 0) * step_y + site[1]))
        return union(boxes)

    def centre_of(self, name):
        if name in self.cells:
            return centre(self.cells[name][1])
        return self.ports[name][1]


# Spares and the ECO's connections
class Revision:
    def __init__(self, design, library, record):
        self.design = design
        self.library = library
        self.record = record

        # Clusters
        self.clusters = collections.defaultdict(list)
        for name, (master, box) in design.cells.items():
            match = SPARE.fullmatch(name)
            if match:
                self.clusters[(int(match.group(1)), int(match.group(2)))].append(name)
        if not self.clusters:
            raise InputError(f"{design.path} holds no spare cells (spare_<column>_<row>_...)")
        self.cluster_boxes = {key: union(design.cells[name][1] for name in names)
                              for key, names in self.clusters.items()}

        # Taken spares
        self.functions = {}
        for function, spare, master in record.functions:
            if spare not in design.cells or not SPARE.fullmatch(spare):
                raise InputError(f"{record.path} takes {spare}, which is no spare cell in {design.path}")
            if design.cells[spare][0] != master:
                raise InputError(f"{record.path} gives {spare} as a {master}, {design.path} as a "
                                 f"{design.cells[spare][0]}")
            # The record writes instance names with the database's escapes
            self.functions[spare] = function.replace("\\", "")
        self.touched = sorted({self.cluster_of(spare) for spare in self.functions})

        # Connections, checked against the DEF's nets
        self.nets = collections.OrderedDict()
        for instance, pin, net, was in record.connections:
            if instance not in design.cells:
                raise InputError(f"{record.path} connects {instance}, which {design.path} does not place")
            if (instance, pin) not in design.connections.get(net, []):
                raise InputError(f"{design.path} does not match the record: {plain(instance)} {pin} is not on {net} "
                                 f"(is DEF the ECO's final DEF?)")
            self.nets.setdefault(net, []).append((instance, pin))

        # Flight lines from each net's driver to the loads the record names
        self.lines = []
        self.drivers = {}
        for net, ends in self.nets.items():
            driver = self.driver(net)
            if driver is None:
                print(f"eco pictures: {net} has no driver in {design.path}, so it gets no flight line")
                continue
            new = driver[0] in self.functions
            for instance, pin in ends:
                if (instance, pin) != driver:
                    self.lines.append((driver[0], instance, net, new))
            if not new:
                self.drivers[driver[0]] = (driver[1], net)
        self.rewired = sorted({instance for instance, pin, net, was in record.connections
                               if instance not in self.functions})
        self.new_nets = sorted({net for source, load, net, new in self.lines if new})

    def cluster_of(self, spare):
        match = SPARE.fullmatch(spare)
        return (int(match.group(1)), int(match.group(2)))

    def driver(self, net):
        for instance, pin in self.design.connections.get(net, []):
            if instance == "PIN":
                if pin in self.design.ports and self.design.ports[pin][0] == "INPUT":
                    return (pin, "")
                continue
            master = self.design.cells.get(instance, (None,))[0]
            if self.library.directions.get(master, {}).get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def spare_counts(self):
        """Spare cells by master: in the layout, taken, left, in the record's order where it has one."""
        layout = collections.Counter()
        for names in self.clusters.values():
            layout.update(self.design.cells[name][0] for name in names)
        taken = collections.Counter(self.design.cells[spare][0] for spare in self.functions)
        for master, left in self.record.left.items():
            if layout[master] - taken[master] != left:
                raise InputError(f"{self.record.path} leaves {left} of {master}, but {self.design.path} has "
                                 f"{layout[master]} spares of it and the record takes {taken[master]}")
        order = list(self.record.left) + sorted(master for master in layout if master not in self.record.left)
        return [(master, layout[master], taken[master]) for master in order if layout[master]]


# Drawing
def colour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def pen(text, width=1.0, style=None, alpha=255):
    result = pya.QPen(colour(text, alpha))
    result.setWidthF(width)
    if style is not None:
        result.setStyle(style)
    return result


def text_width(text, size, bold=False):
    metrics = pya.QFontMetricsF(font(size, bold))
    return max(metrics.horizontalAdvance(line) for line in text.split("\n"))


class Canvas:
    def __init__(self, height):
        self.height = int(height)
        self.image = pya.QImage(WIDTH, self.height, pya.QImage.Format_ARGB32)
        self.image.fill(0xffffffff)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def text(self, x, y, text, size, align="left", valign="middle", ink="#000000", bold=False, background=None):
        self.painter.setFont(font(size, bold))
        metrics = pya.QFontMetricsF(font(size, bold))
        lines = text.split("\n")
        width = max(metrics.horizontalAdvance(line) for line in lines)
        height = metrics.lineSpacing() * len(lines)
        left = {"left": x, "center": x - width / 2, "right": x - width}[align]
        top = {"top": y, "middle": y - height / 2, "bottom": y - height}[valign]
        frame = pya.QRectF(left, top, width, height)
        if background:
            self.painter.fillRect(frame.adjusted(-3, -1, 3, 1), pya.QBrush(colour(background, 225)))
        self.painter.setPen(pen(ink))
        flags = {"left": pya.Qt.AlignLeft, "center": pya.Qt.AlignHCenter, "right": pya.Qt.AlignRight}[align]
        self.painter.drawText(frame, int(flags) | int(pya.Qt.AlignTop) | int(pya.Qt.TextDontClip), text)
        return frame

    def title(self, heading, detail):
        self.text(40, 10, heading, 24, "left", "top", bold=True)
        self.text(40, 42, detail, 18, "left", "top", ink="#333333")

    def line(self, x0, y0, x1, y1, ink, width=1.0, style=None, alpha=255):
        self.painter.setPen(pen(ink, width, style, alpha))
        self.painter.drawLine(pya.QLineF(x0, y0, x1, y1))

    def swatch(self, x, y, shape, ink):
        if shape == "line":
            self.line(x, y + 12, x + 26, y + 12, ink, 2.2)
        elif shape == "dot":
            self.painter.setPen(pen("#ffffff", 1.0))
            self.painter.setBrush(pya.QBrush(colour(ink)))
            self.painter.drawEllipse(pya.QRectF(x + 6, y + 5, 14, 14))
        else:
            self.painter.setPen(pen("#555555", 0.8))
            self.painter.setBrush(pya.QBrush(colour(ink)))
            self.painter.drawRect(pya.QRectF(x + 4, y + 3, 18, 18))

    def legend(self, entries, left, top, columns, width):
        """Swatches with labels in columns; entries are (shape, ink, label)."""
        rows = (len(entries) + columns - 1) // columns
        for number, (shape, ink, label) in enumerate(entries):
            column, row = divmod(number, rows)
            self.swatch(left + column * width, top + row * 28, shape, ink)
            self.text(left + column * width + 34, top + row * 28 + 12, label, 17, "left", "middle")
        return top + rows * 28

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise OSError(f"could not write {path}")
        print(f"wrote {path} ({WIDTH} x {self.height})")


class View:
    """A window of the layout in microns, drawn at a fixed scale from a pixel corner."""

    def __init__(self, canvas, window, left, top, scale):
        self.canvas = canvas
        self.painter = canvas.painter
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.right = left + (window[2] - window[0]) * scale
        self.bottom = top + (window[3] - window[1]) * scale

    def x(self, value):
        return self.left + (value - self.window[0]) * self.scale

    def y(self, value):
        return self.top + (self.window[3] - value) * self.scale

    def point(self, point):
        return (self.x(point[0]), self.y(point[1]))

    def rect(self, box, minimum=0.0):
        width = max(minimum, (box[2] - box[0]) * self.scale)
        height = max(minimum, (box[3] - box[1]) * self.scale)
        x, y = self.point(centre(box))
        return pya.QRectF(x - width / 2, y - height / 2, width, height)

    def inside(self, point):
        return self.window[0] <= point[0] <= self.window[2] and self.window[1] <= point[1] <= self.window[3]

    def clip(self, on=True):
        if on:
            self.painter.setClipRect(pya.QRectF(self.left, self.top, self.right - self.left, self.bottom - self.top))
        else:
            self.painter.setClipping(False)

    def boxes(self, boxes, fill, line=None, minimum=0.0):
        self.painter.setPen(line if line is not None else pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(colour(fill) if isinstance(fill, str) else fill))
        for box in boxes:
            self.painter.drawRect(self.rect(box, minimum))

    def background(self, design, outlines=False):
        self.clip()
        self.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        line = pen("#ffffff", 0.6) if outlines else None
        self.boxes((box for master, box in design.cells.values() if distance(box, self.window) == 0.0),
                   CELL_FILL, line)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setPen(pen("#777777", 1.0, pya.Qt.DashLine))
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(self.rect(design.core))
        for name, master, box in design.macros:
            self.painter.setPen(pen("#888888", 1.4))
            self.painter.setBrush(pya.QBrush(colour("#f6f6f6")))
            self.painter.drawRect(self.rect(box))
        self.painter.setPen(pen("#000000", 2.0))
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(self.rect(design.die))
        self.clip(False)

    def macro_names(self, design):
        # Narrow macros get their name reading upwards, and none where it
        # fits neither way.
        for name, master, box in design.macros:
            x, y = self.point(centre(box))
            frame = self.rect(box)
            text = ".\n".join(plain(name).split("."))
            lines = text.count("\n") + 1
            if text_width(text, 14) < frame.width - 6 and lines * 17 < frame.height - 6:
                self.canvas.text(x, y, text, 14, "center", "middle", ink="#666666")
            elif text_width(text, 13) < frame.height - 6 and lines * 16 < frame.width - 6:
                self.painter.save()
                self.painter.translate(x, y)
                self.painter.rotate(-90)
                self.canvas.text(0, 0, text, 13, "center", "middle", ink="#666666")
                self.painter.restore()

    def wires(self, segments, ink, width):
        self.clip()
        self.painter.setPen(pen(ink, width))
        for layer, x0, y0, x1, y1 in segments:
            self.painter.drawLine(pya.QLineF(self.x(x0), self.y(y0), self.x(x1), self.y(y1)))
        self.clip(False)


def spread(labels, pitch, low, high):
    """Moves label heights (desired, ...) apart by at least pitch, within low and high where they fit."""
    labels.sort(key=lambda label: label[0])
    heights = [label[0] for label in labels]
    for index in range(1, len(heights)):
        heights[index] = max(heights[index], heights[index - 1] + pitch)
    if heights and heights[-1] > high:
        heights[-1] = high
        for index in range(len(heights) - 2, -1, -1):
            heights[index] = min(heights[index], heights[index + 1] - pitch)
    if heights and heights[0] < low:
        heights[0] = low
        for index in range(1, len(heights)):
            heights[index] = max(heights[index], heights[index - 1] + pitch)
    return heights


def run_name():
    run = os.environ.get("LAYOUT_RUN", "").strip()
    stamp = time.strftime("%Y-%m-%d", time.localtime(os.path.getmtime(os.environ["DEF"])))
    return f"{run}, final DEF of {stamp}" if run else f"final DEF of {stamp}"


def layer_span(layers):
    if not layers:
        return "layers not recorded"
    return layers[0] if len(layers) == 1 else f"{layers[0]} to {layers[-1]}"


# Spare clusters over the placement
def draw_spares(revision, path):
    design = revision.design
    counts = revision.spare_counts()
    die_width = design.die[2] - design.die[0]
    scale = (WIDTH - 80) / die_width
    top = 120
    die_bottom = top + (design.die[3] - design.die[1]) * scale
    canvas = Canvas(die_bottom + 240)
    view = View(canvas, design.die, 40, top, scale)

    columns = max(column for column, row in revision.clusters) + 1
    rows = max(row for column, row in revision.clusters) + 1
    sizes = sorted({len(names) for names in revision.clusters.values()})
    size = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
    spares = sum(len(names) for names in revision.clusters.values())
    canvas.title(f"{BUILD} spare cells by cluster ({run_name()})",
                 f"{spares} spare cells in {len(revision.clusters)} clusters of {size} on a {columns} x {rows} grid "
                 f"({columns * rows - len(revision.clusters)} grid points left out). "
                 f"The metal revision takes {len(revision.functions)} of them in {len(revision.touched)} clusters.\n"
                 f"{len(design.cells):,} cells placed, as grey boxes, and {len(design.macros)} SRAM macros, "
                 f"core dashed. Clusters are named spare_<column>_<row>.")

    view.background(design)
    view.macro_names(design)

    # Clusters
    taken = collections.Counter(revision.cluster_of(spare) for spare in revision.functions)
    for key, box in sorted(revision.cluster_boxes.items()):
        touched = key in revision.touched
        view.boxes([box], colour(CLUSTER_FILL, 200), pen(TAKEN if touched else CLUSTER_LINE, 2.0 if touched else 1.0),
                   minimum=8.0)
        x, y = view.point(centre(box))
        frame = view.rect(box, 8.0)
        name = f"{key[0]}_{key[1]}" + (f": {taken[key]} taken" if touched else "")
        canvas.text(x, frame.top - 2, name, 13, "center", "bottom", ink=TAKEN if touched else CLUSTER_LINE,
                    bold=touched, background="#ffffff" if touched else None)
    view.boxes([design.cells[spare][1] for spare in revision.functions], TAKEN, pen("#ffffff", 0.5), minimum=5.0)

    # Legend
    bottom = canvas.legend([("box", CELL_FILL, "placed cell"),
                            ("box", CLUSTER_FILL, "spare cluster, bounding box of its cells (at least 8 px)"),
                            ("box", TAKEN, "spare cell taken by the metal revision (ECO record)")],
                           40, die_bottom + 20, 1, 700)

    # Spares by cell
    left = 40
    width = (WIDTH - 80 - 120) / max(len(counts), 1)
    top = bottom + 16
    header = ["cell", "in the layout", "taken", "left"]
    for row, label in enumerate(header):
        canvas.text(left, top + row * 24, label, 14, "left", "top", bold=row == 0)
    for number, (master, layout, used) in enumerate(counts):
        x = left + 120 + (number + 0.5) * width
        values = [kind(master), str(layout), str(used) if used else "", str(layout - used)]
        for row, value in enumerate(values):
            canvas.text(x, top + row * 24, value, 14, "center", "top", bold=row == 0 or (row == 2 and used > 0),
                        ink=TAKEN if row == 2 else "#000000")
    canvas.line(left, top + 21, WIDTH - 40, top + 21, "#999999", 0.8)
    canvas.save(path)


# Metal revision
PANEL_GAP = 40.0
PANEL_REACH = 15.0
ROW_HEIGHT = 700
STACKED_HEIGHT = 560
MAXIMUM_SCALE = 40.0
LABEL_SIZE = 15
LABEL_PITCH = 19


def panel_windows(revision, items):
    """Windows around the touched clusters and the base cells near them."""
    design = revision.design
    groups = [[key] for key in revision.touched]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                boxes = [revision.cluster_boxes[key] for key in groups[first]]
                others = [revision.cluster_boxes[key] for key in groups[second]]
                if distance(union(boxes), union(others)) <= PANEL_GAP:
                    groups[first] += groups.pop(second)
                    merged = True
                    break
            if merged:
                break
    windows = []
    for keys in groups:
        box = union(revision.cluster_boxes[key] for key in keys)
        near = [point for point in items if distance(box, (*point, *point)) <= PANEL_REACH]
        box = union([box] + [(*point, *point) for point in near])
        box = (max(design.die[0], box[0] - 1.5), max(design.die[1], box[1] - 1.5),
               min(design.die[2], box[2] + 1.5), min(design.die[3], box[3] + 1.5))
        windows.append((sorted(keys), box))
    windows.sort(key=lambda window: window[1][0])
    return windows


def inside(window, point):
    return window[0] <= point[0] <= window[2] and window[1] <= point[1] <= window[3]


def label_sides(window, entries, points, outer=None):
    """Labels go to the side of the window nearer their cell, or all to one outer side."""
    middle = (window[0] + window[2]) / 2
    sides = {"left": [], "right": []}
    for instance, text, ink in entries:
        side = outer or ("left" if points[instance][0] < middle else "right")
        sides[side].append((instance, text, ink))
    columns = {side: max((text_width(text, LABEL_SIZE) for instance, text, ink in labels), default=0) + 24
               for side, labels in sides.items() if labels}
    return sides, columns


def arrange(plans, points, top):
    """Places the panels at one scale in one row, or one under the other where that draws them much larger.

    In a row the first panel has its labels on the left and the last on the right, so that the windows
    can stand close together. Returns the scale, a (left, top, sides, columns) for each panel and the
    height below the panels."""
    width = WIDTH - 80
    spans = [(window[2] - window[0], window[3] - window[1]) for keys, window, entries in plans]
    tallest = max(height for span, height in spans)

    stacked_layout = [label_sides(window, entries, points) for keys, window, entries in plans]
    stacked = min(MAXIMUM_SCALE, STACKED_HEIGHT / tallest,
                  min((width - sum(columns.values())) / span
                      for (span, height), (sides, columns) in zip(spans, stacked_layout)))
    row = 0.0
    if len(plans) <= 3:
        outer = ["left"] + [None] * (len(plans) - 2) + ["right"] if len(plans) > 1 else [None]
        row_layout = [label_sides(window, entries, points, side)
                      for (keys, window, entries), side in zip(plans, outer)]
        labels = sum(sum(columns.values()) for sides, columns in row_layout)
        room = width - 40 * (len(plans) - 1) - labels
        row = min(MAXIMUM_SCALE, ROW_HEIGHT / tallest, room / sum(span for span, height in spans))

    panels = []
    if row >= 0.75 * stacked:
        used = labels + sum(span for span, height in spans) * row + 40 * (len(plans) - 1)
        left = 40 + (width - used) / 2
        for (span, height), (sides, columns) in zip(spans, row_layout):
            panels.append((left + columns.get("left", 0), top + 34, sides, columns))
            left += sum(columns.values()) + span * row + 40
        return row, panels, top + 34 + tallest * row + 40
    for (span, height), (sides, columns) in zip(spans, stacked_layout):
        used = sum(columns.values()) + span * stacked
        panels.append((40 + (width - used) / 2 + columns.get("left", 0), top + 34, sides, columns))
        top += 34 + height * stacked + 40
    return stacked, panels, top


def draw_revision(revision, path):
    design = revision.design
    record = revision.record

    # What gets a marker and a label
    labels = []
    for spare, function in revision.functions.items():
        labels.append((spare, f"{function} ({kind(design.cells[spare][0])})", TAKEN))
    for instance in revision.rewired:
        labels.append((instance, plain(instance), REWIRED))
    for instance, (pin, net) in revision.drivers.items():
        if instance not in revision.rewired:
            labels.append((instance, f"{plain(instance)} {pin}".strip(), DRIVER))
    points = {instance: design.centre_of(instance) for instance, text, ink in labels}
    windows = panel_windows(revision, [points[instance] for instance, text, ink in labels
                                       if instance not in revision.functions])

    # Overview placement
    die_width = design.die[2] - design.die[0]
    scale = (WIDTH - 80) / die_width
    top = 120
    overview_bottom = top + (design.die[3] - design.die[1]) * scale

    # Detail panels
    plans = [(keys, window, [entry for entry in labels if inside(window, points[entry[0]])])
             for keys, window in windows]
    detail, panels, cursor = arrange(plans, points, overview_bottom + 60)
    canvas = Canvas(cursor + 160)

    names = [chr(ord("A") + number) for number in range(len(windows))]
    boxes = f"Box {names[0]} is" if len(names) == 1 else f"Boxes {', '.join(names[:-1])} and {names[-1]} are"
    rerouted = len(record.rerouted) if record.rerouted else len(revision.nets)
    taps = len({net for source, load, net, new in revision.lines if not new})
    canvas.title(f"{BUILD} metal revision on spare cells ({run_name()})",
                 f"{len(revision.functions)} spare cells in {len(revision.touched)} clusters carry the new function, "
                 f"with {len(revision.new_nets)} new nets and {taps} base nets taken to spare inputs. "
                 f"The ECO reroutes {rerouted} nets on {layer_span(record.layers)}.\n"
                 f"Flight lines run from each net's driver to the loads that the ECO record connects. "
                 f"{boxes} drawn larger below.")

    overview = View(canvas, design.die, 40, top, scale)
    views = [overview]
    for (keys, window, entries), (left, panel_top, sides, columns) in zip(plans, panels):
        views.append(View(canvas, window, left, panel_top, detail))

    route = [segment for net in revision.new_nets for segment in design.wires.get(net, [])]
    for number, view in enumerate(views):
        panel = number > 0
        view.background(design, outlines=panel)
        if not panel:
            view.macro_names(design)
        view.clip()

        # Clusters and spares
        for key, names_in_cluster in revision.clusters.items():
            if panel:
                view.boxes([design.cells[name][1] for name in names_in_cluster], colour(CLUSTER_FILL, 170),
                           pen(CLUSTER_LINE, 0.6))
            else:
                view.boxes([revision.cluster_boxes[key]], colour(CLUSTER_FILL, 170), pen(CLUSTER_LINE, 0.8),
                           minimum=6.0)
        view.wires(route, ROUTE, 2.2 if panel else 1.4)
        view.clip()

        # Flight lines
        for source, load, net, new in revision.lines:
            x0, y0 = view.point(design.centre_of(source))
            x1, y1 = view.point(design.centre_of(load))
            canvas.line(x0, y0, x1, y1, NEW_NET if new else BASE_NET, 1.8 if panel else 1.3, alpha=220)

        # Markers
        minimum = 0.0 if panel else 6.0
        view.boxes([design.cells[spare][1] for spare in revision.functions], TAKEN, pen("#ffffff", 0.8), minimum)
        view.boxes([design.cells[instance][1] for instance in revision.rewired], REWIRED, pen("#ffffff", 0.8),
                   minimum)
        canvas.painter.setPen(pen("#ffffff", 0.8))
        canvas.painter.setBrush(pya.QBrush(colour(DRIVER)))
        for instance in revision.drivers:
            if instance not in revision.rewired:
                x, y = view.point(points[instance])
                canvas.painter.drawEllipse(pya.QRectF(x - 4, y - 4, 8, 8))
        view.clip(False)

    # Panel frames on the overview, labels away from the panels
    for name, (keys, window) in zip(names, windows):
        frame = overview.rect(window)
        canvas.painter.setPen(pen("#000000", 1.4, pya.Qt.DashLine))
        canvas.painter.setBrush(pya.QBrush())
        canvas.painter.drawRect(frame)
        canvas.text(frame.left - 4, frame.top - 2, name, 20, "right", "bottom", bold=True, background="#ffffff")
    for instance, text, ink in labels:
        point = points[instance]
        if any(inside(window, point) for keys, window in windows):
            continue
        x, y = overview.point(point)
        east = point[0] > (design.die[0] + design.die[2]) / 2
        canvas.text(x + (-8 if east else 8), y, text, LABEL_SIZE, "right" if east else "left", "middle", ink=ink,
                    background="#ffffff")

    # Panel labels
    for name, view, (keys, window, entries), (left, panel_top, sides, columns) in zip(names, views[1:], plans, panels):
        clusters = ", ".join(f"{column}_{row}" for column, row in keys)
        word = "cluster" if len(keys) == 1 else "clusters"
        canvas.text(view.left - columns.get("left", 0), view.top - 30,
                    f"{name}: {word} {clusters}, x {window[0]:.0f} to {window[2]:.0f} um, "
                    f"y {window[1]:.0f} to {window[3]:.0f} um", 17, "left", "top", bold=True)
        canvas.painter.setPen(pen("#000000", 1.0))
        canvas.painter.setBrush(pya.QBrush())
        canvas.painter.drawRect(pya.QRectF(view.left, view.top, view.right - view.left, view.bottom - view.top))
        for side, entries in sides.items():
            wanted = [(view.point(points[instance])[1], instance, text, ink) for instance, text, ink in entries]
            heights = spread(wanted, LABEL_PITCH, view.top + 8, view.bottom - 8)
            for height, (desired, instance, text, ink) in zip(heights, wanted):
                x, y = view.point(points[instance])
                edge = view.left - 6 if side == "left" else view.right + 6
                canvas.line(edge, height, x, y, ink, 0.8, alpha=200)
                canvas.text(edge + (-4 if side == "left" else 4), height, text, LABEL_SIZE,
                            "right" if side == "left" else "left", "middle", ink=ink)

    # Legend
    entries = [("box", TAKEN, "spare cell taken, with its function (ECO record) and cell"),
               ("box", CLUSTER_FILL, "spare cluster, and its untaken cells in the panels"),
               ("box", REWIRED, "base cell whose pin the ECO moves to a new net (ECO record)"),
               ("dot", DRIVER, "driver of a base net that the ECO also takes to a spare (DEF)"),
               ("line", NEW_NET, "flight line of a new net, from its spare driver to each load"),
               ("line", BASE_NET, "flight line of a base net to the spare input it now drives"),
               ("line", ROUTE, "routed wires of the new nets (DEF)"),
               ("box", CELL_FILL, "other placed cells")]
    canvas.legend(entries, 40, cursor, 2, 660)
    canvas.save(path)


def main():
    global BUILD
    BUILD = setting("BUILD")
    images = setting("IMAGES")
    record = Record(setting("RECORD"))
    library = Library(setting("LEF").split())
    wanted = {net for instance, pin, net, was in record.connections}
    design = Design(setting("DEF"), library, wanted)
    revision = Revision(design, library, record)
    os.makedirs(images, exist_ok=True)
    draw_spares(revision, os.path.join(images, "spares.png"))
    draw_revision(revision, os.path.join(images, "metal_revision.png"))


# KLayout crashes on a painter left open by an error, so the error is printed
# and the process ends at once.
try:
    main()
except InputError as error:
    print(f"eco pictures: {error}")
    os._exit(1)
except Exception:
    import traceback
    traceback.print_exc()
    os._exit(1)
