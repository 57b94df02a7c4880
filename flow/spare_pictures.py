# Spare clusters and cell flavors over a build's final layout, drawn with KLayout's Qt painter
import collections
import os
import re
import time

import pya

WIDTH = 1400
FONT = "DejaVu Sans"
SPARE = re.compile(r"spare_(\d+)_(\d+)_(?:[a-z0-9]+_\d+|tie)")
FLAVOR = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)")
ROTATED = {"E", "W", "FE", "FW"}
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}

CELL_FILL = "#e3e3e3"
CLUSTER_FILL = "#5fb3b3"
CLUSTER_LINE = "#1d6e6e"
IN_USE = "#d7191c"
SLVT = "#d7191c"
LVT = "#2c7bb6"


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
    return name.replace("\\", "")


def kind(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def flavor(master):
    match = FLAVOR.fullmatch(master)
    return match.group(1) if match else None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def share(count, total):
    return f"{100.0 * count / total:.2f}%"


# Cell and site sizes
class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        for path in paths:
            macro = None
            pin = None
            with open_input(path, "LEF") as lines:
                for line in lines:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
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
        if not self.sizes:
            raise InputError("the LEF files hold no cell sizes")


# Final DEF
# Components are read in full. Of the nets only the pin lists of nets that
# touch a spare are kept, and the routed wires are skipped line by line.
class Design:
    def __init__(self, path, library):
        self.path = path
        self.unit = 1000.0
        self.die = None
        self.cells = {}
        self.physical = []
        self.macros = []
        self.spare_pins = collections.defaultdict(list)
        self.check_complete()

        rows = []
        section = None
        statement = []
        net = None
        listing = False
        with open_input(path, "DEF") as lines:
            for line in lines:
                if section == "NETS":
                    text = line.lstrip()
                    if text.startswith("- "):
                        net = text.split(None, 2)[1]
                        listing = True
                    elif text.startswith("END NETS"):
                        section = None
                        continue
                    elif not text.startswith("("):
                        listing = False
                    if listing and "spare_" in text:
                        self.read_pins(net, text.split())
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
                    elif fields[0] in ("COMPONENTS", "NETS"):
                        section = fields[0]
                    continue
                if fields[0] == "END" and fields[1:] == [section]:
                    section = None
                    continue
                statement.extend(fields)
                if fields[-1] == ";":
                    self.read_component(statement, library)
                    statement = []
        if self.die is None or not self.cells:
            raise InputError(f"{path} has no DIEAREA or no placed COMPONENTS")
        self.core = self.core_area(rows, library)

    def check_complete(self):
        # A DEF that the flow is still writing reads as a smaller layout, so
        # its last statement is checked before anything is drawn.
        try:
            with open(self.path, "rb") as data:
                data.seek(0, os.SEEK_END)
                data.seek(max(0, data.tell() - 4096))
                tail = data.read().decode("ascii", "replace")
        except OSError as error:
            raise InputError(f"cannot read the DEF {self.path}: {error.strerror}") from None
        if "END DESIGN" not in tail:
            raise InputError(f"{self.path} does not end with END DESIGN (is the flow still writing it?)")

    def number(self, text):
        return float(text) / self.unit

    def read_component(self, tokens, library):
        name, master = tokens[1], tokens[2]
        place = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
        if place is None:
            return
        if master not in library.sizes:
            raise InputError(f"{self.path}: {plain(name)} is a {master}, which none of the LEF files holds")
        width, height = library.sizes[master]
        if tokens[place + 5] in ROTATED:
            width, height = height, width
        x = self.number(tokens[place + 2])
        y = self.number(tokens[place + 3])
        box = (x, y, x + width, y + height)
        cell_class = library.classes.get(master, "")
        if cell_class == "BLOCK":
            self.macros.append((name, master, box))
        elif cell_class in PHYSICAL or cell_class.startswith("ENDCAP"):
            self.physical.append((master, box))
        else:
            self.cells[name] = (master, box)

    def read_pins(self, net, tokens):
        for index, token in enumerate(tokens[:-2]):
            if token == "(" and SPARE.fullmatch(tokens[index + 1]):
                self.spare_pins[tokens[index + 1]].append((tokens[index + 2], net))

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


# Spare clusters
# A spare is free while every pin it has in the NETS section sits on its
# cluster's tie net (spare_<column>_<row>_low) and its outputs stay open.
class Spares:
    def __init__(self, design):
        self.design = design
        self.clusters = collections.defaultdict(list)
        for name in design.cells:
            match = SPARE.fullmatch(name)
            if match:
                self.clusters[(int(match.group(1)), int(match.group(2)))].append(name)
        if not self.clusters:
            raise InputError(f"{design.path} holds no spare cells (spare_<column>_<row>_...)")
        self.boxes = {key: union(design.cells[name][1] for name in names) for key, names in self.clusters.items()}

        self.in_use = set()
        for key, names in self.clusters.items():
            tie = f"spare_{key[0]}_{key[1]}_low"
            for name in names:
                pins = design.spare_pins.get(name, [])
                if not pins or any(net != tie for pin, net in pins):
                    self.in_use.add(name)

    def count(self):
        return sum(len(names) for names in self.clusters.values())

    def masters(self):
        """Spare cells by master, in the layout and in use, the largest count first."""
        layout = collections.Counter()
        used = collections.Counter()
        for names in self.clusters.values():
            for name in names:
                master = self.design.cells[name][0]
                layout[master] += 1
                used[master] += name in self.in_use
        order = sorted(layout, key=lambda master: (-layout[master], master))
        return [(master, layout[master], used[master]) for master in order]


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


def small_image(image):
    # The PNG is written with the 256 most frequent colours. Antialiased
    # edges of small cells leave thousands of shades that no reader sees, and
    # they triple the file.
    counts = collections.Counter()
    for y in range(image.height()):
        for x in range(image.width()):
            counts[image.pixel(x, y)] += 1
    table = [value for value, number in counts.most_common(256)]
    return image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither)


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
        if shape == "ring":
            self.painter.setPen(pen(ink, 1.6))
            self.painter.setBrush(pya.QBrush())
            self.painter.drawEllipse(pya.QRectF(x + 5, y + 4, 16, 16))
        elif shape == "marked":
            self.painter.setPen(pen(ink, 1.6))
            self.painter.setBrush(pya.QBrush())
            self.painter.drawEllipse(pya.QRectF(x + 3, y + 2, 20, 20))
            self.painter.setPen(pen("#ffffff", 0.8))
            self.painter.setBrush(pya.QBrush(colour(ink)))
            self.painter.drawRect(pya.QRectF(x + 8.5, y + 7.5, 9, 9))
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
        if not small_image(self.image).save(path, "PNG"):
            raise OSError(f"could not write {path}")
        print(f"wrote {path} ({WIDTH} x {self.height})")


class View:
    """The die in microns, drawn at a fixed scale from a pixel corner."""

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

    def rings(self, points, ink, radius, width=1.6):
        self.painter.setPen(pen(ink, width))
        self.painter.setBrush(pya.QBrush())
        for point in points:
            x, y = self.point(point)
            self.painter.drawEllipse(pya.QRectF(x - radius, y - radius, 2 * radius, 2 * radius))

    def background(self, design):
        self.clip()
        self.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        self.boxes((box for master, box in design.cells.values() if overlaps(box, self.window)), CELL_FILL)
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


def run_name():
    run = os.environ.get("LAYOUT_RUN", "").strip()
    stamp = time.strftime("%Y-%m-%d", time.localtime(os.path.getmtime(os.environ["DEF"])))
    return f"{run}, final DEF of {stamp}" if run else f"final DEF of {stamp}"


def die_view(design, top, bottom):
    """A canvas with the whole die across its width, and the view onto it."""
    scale = (WIDTH - 80) / (design.die[2] - design.die[0])
    die_bottom = top + (design.die[3] - design.die[1]) * scale
    canvas = Canvas(die_bottom + bottom)
    return canvas, View(canvas, design.die, 40, top, scale)


# Spare clusters over the placement
def draw_spares(spares, path):
    design = spares.design
    masters = spares.masters()
    canvas, view = die_view(design, 120, 220)

    columns = max(column for column, row in spares.clusters) + 1
    rows = max(row for column, row in spares.clusters) + 1
    sizes = sorted({len(names) for names in spares.clusters.values()})
    size = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
    if spares.in_use:
        used = {key for key, names in spares.clusters.items() if any(name in spares.in_use for name in names)}
        state = f"{len(spares.in_use)} of them are in use, in {len(used)} clusters."
    else:
        state = "None is in use."
    canvas.title(f"{BUILD} spare cells by cluster ({run_name()})",
                 f"{spares.count()} spare cells in {len(spares.clusters)} clusters of {size} on a {columns} x {rows} "
                 f"grid, {columns * rows - len(spares.clusters)} grid points over macros left out. {state}\n"
                 f"{len(design.cells):,} cells placed, as grey boxes, and {len(design.macros)} SRAM macros, "
                 f"core dashed. Clusters are named spare_<column>_<row>.")

    view.background(design)
    view.macro_names(design)

    # Clusters
    for key, box in sorted(spares.boxes.items()):
        used = sum(1 for name in spares.clusters[key] if name in spares.in_use)
        view.boxes([box], colour(CLUSTER_FILL, 200), pen(IN_USE if used else CLUSTER_LINE, 2.0 if used else 1.0),
                   minimum=8.0)
        x, y = view.point(centre(box))
        frame = view.rect(box, 8.0)
        name = f"{key[0]}_{key[1]}" + (f": {used} in use" if used else "")
        canvas.text(x, frame.top - 2, name, 13, "center", "bottom", ink=IN_USE if used else CLUSTER_LINE,
                    bold=bool(used), background="#ffffff" if used else None)
    view.boxes([design.cells[name][1] for name in spares.in_use], IN_USE, pen("#ffffff", 0.5), minimum=5.0)

    # Legend
    bottom = canvas.legend([("box", CELL_FILL, "placed cell"),
                            ("box", CLUSTER_FILL, "spare cluster, bounding box of its cells (at least 8 px)"),
                            ("box", IN_USE, f"spare cell in use, with a pin off its cluster's tie net: "
                                            f"{len(spares.in_use)}")],
                           40, view.bottom + 20, 1, 900)

    # Spares by cell
    left = 40
    width = (WIDTH - 80 - 120) / max(len(masters), 1)
    top = bottom + 16
    for row, label in enumerate(["cell", "in the layout", "in use", "free"]):
        canvas.text(left, top + row * 24, label, 14, "left", "top", bold=row == 0)
    for number, (master, count, used) in enumerate(masters):
        x = left + 120 + (number + 0.5) * width
        values = [kind(master), str(count), str(used), str(count - used)]
        for row, value in enumerate(values):
            canvas.text(x, top + row * 24, value, 14, "center", "top", bold=row == 0 or (row == 2 and used > 0),
                        ink=IN_USE if row == 2 and used else "#000000")
    canvas.line(left, top + 21, WIDTH - 40, top + 21, "#999999", 0.8)
    canvas.save(path)


# Cell flavors
# Fill, decap and tap cells are left out of the share. The SLVT ones among
# them still get a ring, since the share alone would hide them.
def draw_flavors(design, path):
    counts = collections.Counter(flavor(master) for master, box in design.cells.values())
    total = len(design.cells)
    physical = collections.Counter(flavor(master) for master, box in design.physical)
    others = total - counts["R"] - counts["L"] - counts["SL"]
    canvas, view = die_view(design, 120, 190)

    canvas.title(f"{BUILD} SLVT and LVT cells ({run_name()})",
                 f"{counts['SL']:,} SLVT cells ({share(counts['SL'], total)}) and {counts['L']:,} LVT cells "
                 f"({share(counts['L'], total)}) of {total:,} cells, the rest RVT"
                 + (f" or of no flavor ({others:,})" if others else "") + ".\n"
                 "LVT cells are drawn at least 2.5 px, SLVT cells as 9 px squares in a ring.")

    view.background(design)
    view.macro_names(design)
    slvt = [box for master, box in design.cells.values() if flavor(master) == "SL"]
    lvt = [box for master, box in design.cells.values() if flavor(master) == "L"]
    slvt_physical = [box for master, box in design.physical if flavor(master) == "SL"]

    view.clip()
    view.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    view.boxes(lvt, LVT, minimum=2.5)
    view.painter.setRenderHint(pya.QPainter.Antialiasing, True)
    view.rings([centre(box) for box in slvt_physical], SLVT, 5.0, 1.2)
    view.rings([centre(box) for box in slvt], SLVT, 10.0)
    view.boxes(slvt, SLVT, pen("#ffffff", 0.8), minimum=9.0)
    view.clip(False)

    bottom = canvas.legend([("marked", SLVT, f"SLVT cell (_ASAP7_75t_SL): {counts['SL']:,}, "
                                             f"{share(counts['SL'], total)} of the cells"),
                            ("box", LVT, f"LVT cell (_ASAP7_75t_L): {counts['L']:,}, {share(counts['L'], total)}"),
                            ("box", CELL_FILL, f"RVT cell (_ASAP7_75t_R): {counts['R']:,}, "
                                               f"{share(counts['R'], total)}"),
                            ("ring", SLVT, f"SLVT fill or decap cell: {physical['SL']:,}")],
                           40, view.bottom + 20, 1, 900)
    canvas.text(40, bottom + 10,
                f"Fill, decap and tap cells are left out of the counts, as in the SLVT check of the sign-off run "
                f"({len(design.physical):,} in the layout, {physical['L']:,} of them LVT and {physical['SL']:,} SLVT).",
                16, "left", "top", ink="#333333")
    canvas.save(path)
    return counts, total


def main():
    global BUILD
    BUILD = setting("BUILD")
    images = setting("IMAGES")
    library = Library(setting("LEF").split())
    design = Design(setting("DEF"), library)
    spares = Spares(design)
    os.makedirs(images, exist_ok=True)
    draw_spares(spares, os.path.join(images, "spares.png"))
    counts, total = draw_flavors(design, os.path.join(images, "threshold_voltages.png"))
    print(f"spare pictures: {spares.count()} spare cells in {len(spares.clusters)} clusters, "
          f"{len(spares.in_use)} in use; {counts['SL']} SLVT ({share(counts['SL'], total)}) and "
          f"{counts['L']} LVT ({share(counts['L'], total)}) of {total} cells")


# KLayout crashes on a painter left open by an error, so the error is printed
# and the process ends at once.
try:
    main()
except InputError as error:
    print(f"spare pictures: {error}")
    os._exit(1)
except Exception:
    import traceback
    traceback.print_exc()
    os._exit(1)
