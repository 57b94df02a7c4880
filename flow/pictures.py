# README pictures of a final layout (placement by unit, congestion of a new global route, clock trees), drawn with KLayout's Qt painter
import collections
import csv
import os
import re
import time

import pya

DATA = os.environ["DATA"]
IMAGES = os.environ["IMAGES"]
BUILD = os.environ["BUILD"]
CLOCKS = os.environ["CLOCKS"].split()
WIDTH = 1400
FONT = "DejaVu Sans"


# Layout data
class Layout:
    def __init__(self, path):
        self.macros = []
        self.cells = []
        self.nets = []
        self.pins = []
        self.wires = collections.defaultdict(list)
        self.buffers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        with open(path) as lines:
            for line in lines:
                kind, *fields = line.split()
                if kind == "net":
                    self.nets.append([int(field) for field in fields])
                elif kind in ("die", "core"):
                    setattr(self, kind, tuple(float(field) for field in fields))
                elif kind in ("macro", "cell"):
                    name, master, *box = fields
                    getattr(self, kind + "s").append((name.replace("\\", ""), master, tuple(float(value) for value in box)))
                elif kind == "pin":
                    name, layer, *box = fields
                    self.pins.append((name, layer, tuple(float(value) for value in box)))
                elif kind == "wire":
                    clock, depth, leaf, *segment = fields
                    self.wires[clock].append((int(depth), leaf == "1", tuple(float(value) for value in segment)))
                elif kind in ("buffer", "sink"):
                    clock, depth, name, *box = fields
                    getattr(self, kind + "s")[clock].append((int(depth), name.replace("\\", ""),
                                                             tuple(float(value) for value in box)))
                else:
                    raise ValueError(f"unknown line in {path}: {line.strip()}")


# Units by instance name
# The order matters: the assemblers and gearboxes sit inside the interleaver.
UNITS = [
    ("receivers", "u_receiver0..3", "#1f77b4", r"u_receiver\d+\."),
    ("lane buffers", "u_lane_buffer0..3", "#17becf", r"u_lane_buffer\d+\."),
    ("deskew", "u_deskew", "#9467bd", r"u_deskew\."),
    ("reorder", "u_reorder", "#e377c2", r"u_reorder\."),
    ("slot removal", "u_slot_remover", "#8c564b", r"u_slot_remover\."),
    ("distributor", "u_distributor", "#bcbd22", r"u_distributor\."),
    ("assemblers, payload queues", "u_assembler", "#2ca02c", r"u_interleaver\.g_instance\[\d+\]\.u_assembler\."),
    ("gearboxes", "u_gearbox", "#ff7f0e", r"u_interleaver\.g_instance\[\d+\]\.u_gearbox\."),
    ("interleaver, frame buffers", "u_interleaver", "#d62728", r"u_interleaver\."),
    ("configuration", "u_config", "#f2c80f", r"u_config\."),
    ("clock muxes, reset synchronizers", "", "#000000", r"u_(rx_clock_mux|core_clock_mux|lane_reset_sync|core_reset_sync)\d*\."),
    ("clock tree and repair buffers", "no unit", "#bdbdbd", r""),
]
NO_UNIT = len(UNITS) - 1
UNNAMED = re.compile(r"_\d+_|remap\d+")


def assign_units(layout):
    units = []
    unnamed = []
    for index, (name, master, box) in enumerate(layout.cells):
        if UNNAMED.fullmatch(name):
            units.append(None)
            unnamed.append(index)
            continue
        units.append(next(number for number, unit in enumerate(UNITS) if re.match(unit[3], name)))

    # Synthesis leaves most logic cells without a hierarchical name. Each such
    # cell takes the unit that most of its net neighbours belong to, in rounds
    # that spread out from the named registers. Buffers do not vote.
    neighbours = collections.defaultdict(list)
    for members in layout.nets:
        for member in members:
            if units[member] is None:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(50):
        found = {}
        for index in unnamed:
            if units[index] is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[index]
                                        if units[other] is not None and units[other] != NO_UNIT)
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        for index, unit in found.items():
            units[index] = unit
    left = sum(1 for index in unnamed if units[index] is None)
    for index in unnamed:
        if units[index] is None:
            units[index] = NO_UNIT
    return units, len(unnamed), left


# Drawing
def colour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def font(size, bold=False, family=FONT):
    result = pya.QFont(family)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def pen(text, width=1.0, style=None):
    result = pya.QPen(colour(text))
    result.setWidthF(width)
    if style is not None:
        result.setStyle(style)
    return result


def small_image(image):
    # The PNG is written with the 256 most frequent colours. The antialiased
    # leaf wires of the clock trees leave some 12,000 shades that no reader
    # sees, and they took that picture to 870 kB.
    counts = collections.Counter()
    for y in range(image.height()):
        for x in range(image.width()):
            counts[image.pixel(x, y)] += 1
    table = [value for value, number in counts.most_common(256)]
    return image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither)


class Picture:
    """A white image with the die at a fixed scale and margins around it."""

    def __init__(self, layout, left, top, right, bottom):
        self.layout = layout
        x0, y0, x1, y1 = layout.die
        self.scale = (WIDTH - left - right) / (x1 - x0)
        self.left = left
        self.top = top
        self.die_bottom = top + (y1 - y0) * self.scale
        self.height = int(self.die_bottom + bottom)
        self.image = pya.QImage(WIDTH, self.height, pya.QImage.Format_ARGB32)
        self.image.fill(0xffffffff)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def x(self, value):
        return self.left + (value - self.layout.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.layout.die[3] - value) * self.scale

    def rect(self, box):
        x0, y0, x1, y1 = box
        return pya.QRectF(self.x(x0), self.y(y1), (x1 - x0) * self.scale, (y1 - y0) * self.scale)

    def fill_boxes(self, boxes, fill, minimum=0.0):
        self.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        brush = pya.QBrush(colour(fill) if isinstance(fill, str) else fill)
        for x0, y0, x1, y1 in boxes:
            width = max(minimum, (x1 - x0) * self.scale)
            height = max(minimum, (y1 - y0) * self.scale)
            self.painter.fillRect(pya.QRectF(self.x(x0), self.y(y1), width, height), brush)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    def outline(self, box, line, fill=None):
        self.painter.setPen(line)
        self.painter.setBrush(pya.QBrush(colour(fill)) if fill else pya.QBrush())
        self.painter.drawRect(self.rect(box))

    def text(self, x, y, text, size, align="left", valign="middle", ink="#000000", bold=False, background=None,
             family=FONT):
        """Writes text at a pixel position; align and valign say which side of the text lies there."""
        self.painter.setFont(font(size, bold, family))
        lines = text.split("\n")
        metrics = pya.QFontMetricsF(font(size, bold, family))
        width = max(metrics.horizontalAdvance(line) for line in lines)
        height = metrics.lineSpacing() * len(lines)
        left = {"left": x, "center": x - width / 2, "right": x - width}[align]
        top = {"top": y, "middle": y - height / 2, "bottom": y - height}[valign]
        frame = pya.QRectF(left, top, width, height)
        if background:
            self.painter.fillRect(frame.adjusted(-3, -1, 3, 1), pya.QBrush(colour(background, 220)))
        self.painter.setPen(pen(ink))
        flags = {"left": pya.Qt.AlignLeft, "center": pya.Qt.AlignHCenter, "right": pya.Qt.AlignRight}[align]
        self.painter.drawText(frame, int(flags) | int(pya.Qt.AlignTop) | int(pya.Qt.TextDontClip), text)
        return frame

    def vertical_text(self, x, y, text, size, ink="#000000", family=FONT):
        """Writes text reading upwards, centred on a pixel position."""
        self.painter.save()
        self.painter.translate(x, y)
        self.painter.rotate(-90)
        self.text(0, 0, text, size, "center", "middle", ink, family=family)
        self.painter.restore()

    def title(self, heading, detail):
        self.text(self.left, 10, heading, 24, "left", "top", bold=True)
        self.text(self.left, 42, detail, 18, "left", "top", ink="#333333")

    def die_and_core(self, core=True):
        if core:
            self.outline(self.layout.core, pen("#777777", 1.0, pya.Qt.DashLine))
        self.outline(self.layout.die, pen("#000000", 2.0))

    def macros(self, fill=None, names=True, ink="#000000"):
        for name, master, box in self.layout.macros:
            self.outline(box, pen(ink, 1.6), fill)
            if names:
                self.macro_name(name, box, ink)

    def macro_name(self, name, box, ink):
        # Tall narrow macros get their name reading upwards in a narrow face,
        # one hierarchy level a line.
        parts = [part + "." for part in name.split(".")]
        parts[-1] = parts[-1][:-1]
        x0, y0, x1, y1 = box
        centre_x = self.x((x0 + x1) / 2)
        centre_y = self.y((y0 + y1) / 2)
        if y1 - y0 > 2 * (x1 - x0):
            self.vertical_text(centre_x, centre_y, "\n".join(parts), 14, ink, family=FONT + " Condensed")
        else:
            self.text(centre_x, centre_y, "\n".join(parts), 17, "center", "middle", ink)

    def save(self, path):
        self.painter.end()
        if not small_image(self.image).save(path, "PNG"):
            raise OSError(f"could not write {path}")
        print(f"wrote {path} ({WIDTH} x {self.height})")


def run_name():
    run = os.environ.get("LAYOUT_RUN", "").strip()
    stamp = time.strftime("%Y-%m-%d", time.localtime(os.path.getmtime(os.environ["DEF"])))
    return f"{run}, final DEF of {stamp}" if run else f"final DEF of {stamp}"


# Ports
def port_group(name):
    lane = re.fullmatch(r"lane(\d+)_(data|valid)(\[\d+\])?|rxclk(\d+)", name)
    if lane:
        number = lane.group(1) or lane.group(4)
        return f"lane{number}_data, lane{number}_valid, rxclk{number}"
    if name.startswith("fec_"):
        return "FEC encoder: fec_data, fec_valid, fec_req"
    if name.startswith("cfg_"):
        return "configuration"
    if name.endswith("_rst_n"):
        return "resets"
    if name in ("core_clk", "scan_clk"):
        return "core_clk, scan_clk"
    if name.startswith("scan_"):
        return "scan"
    return name


def port_side(layout, box):
    x0, y0, x1, y1 = layout.die
    distances = {"south": box[1] - y0, "north": y1 - box[3], "west": box[0] - x0, "east": x1 - box[2]}
    return min(distances, key=distances.get)


CLOCK_PORTS = re.compile(r"core_clk|scan_clk|rxclk\d+")


def draw_ports(picture):
    layout = picture.layout
    groups = collections.defaultdict(list)
    for name, layer, box in layout.pins:
        side = port_side(layout, box)
        groups[(port_group(name), side)].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        clock = bool(CLOCK_PORTS.fullmatch(name))
        length = 12 if clock else 7
        line = pen("#d00000" if clock else "#333333", 2.0 if clock else 1.0)
        picture.painter.setPen(line)
        x = picture.x((box[0] + box[2]) / 2)
        y = picture.y((box[1] + box[3]) / 2)
        if side == "south":
            picture.painter.drawLine(pya.QLineF(x, picture.die_bottom, x, picture.die_bottom + length))
        elif side == "north":
            picture.painter.drawLine(pya.QLineF(x, picture.top, x, picture.top - length))
        elif side == "west":
            picture.painter.drawLine(pya.QLineF(picture.left, y, picture.left - length, y))
        else:
            right = picture.x(layout.die[2])
            picture.painter.drawLine(pya.QLineF(right, y, right + length, y))

    # Group labels
    # Labels beside the die are stacked apart where their groups lie close
    # together, with a leader to each group's bracket.
    beside = {"west": [], "east": []}
    for (label, side), points in groups.items():
        if side in ("south", "north"):
            low = picture.x(min(point[0] for point in points))
            high = picture.x(max(point[0] for point in points))
            y = picture.die_bottom + 16 if side == "south" else picture.top - 16
            picture.painter.setPen(pen("#333333", 1.2))
            picture.painter.drawLine(pya.QLineF(low, y, high, y))
            picture.text((low + high) / 2, y + (3 if side == "south" else -3), label, 17, "center",
                         "top" if side == "south" else "bottom")
        else:
            low = picture.y(max(point[1] for point in points))
            high = picture.y(min(point[1] for point in points))
            x = picture.left - 16 if side == "west" else picture.x(layout.die[2]) + 16
            picture.painter.setPen(pen("#333333", 1.2))
            picture.painter.drawLine(pya.QLineF(x, low, x, high))
            beside[side].append([(low + high) / 2, (low + high) / 2, label, x])
    for side, labels in beside.items():
        labels.sort()
        for _ in range(100):
            moved = False
            for upper, lower in zip(labels, labels[1:]):
                gap = lower[1] - upper[1]
                if gap < 22:
                    upper[1] -= (22 - gap) / 2
                    lower[1] += (22 - gap) / 2
                    moved = True
            if not moved:
                break
        away = -1 if side == "west" else 1
        for centre, y, label, x in labels:
            picture.painter.setPen(pen("#333333", 1.0))
            picture.painter.drawLine(pya.QLineF(x, centre, x + 10 * away, y))
            picture.text(x + 13 * away, y, label, 18, "right" if side == "west" else "left", "middle")


def legend(picture, entries, left, top, columns, width):
    """Swatches with labels in columns; entries are (fill, label)."""
    rows = (len(entries) + columns - 1) // columns
    for number, (fill, label) in enumerate(entries):
        column, row = divmod(number, rows)
        x = left + column * width
        y = top + row * 26
        picture.painter.setPen(pen("#555555", 0.8))
        picture.painter.setBrush(pya.QBrush(colour(fill)))
        picture.painter.drawRect(pya.QRectF(x, y + 3, 18, 18))
        picture.text(x + 26, y + 12, label, 18, "left", "middle")
    return top + rows * 26


# Placement
# Cells are summed into bins of six rows square, and each bin shows the unit
# with the most cell area in it, paler where the bin is less than half full.
# Single cells would be a pixel high at this scale.
BIN = 1.62
INSTANCE_TAGS = [("assembler {}", r"u_interleaver\.g_instance\[(\d+)\]\.u_assembler\."),
                 ("gearbox {}", r"u_interleaver\.g_instance\[(\d+)\]\.u_gearbox\.")]


def blend(fill, share):
    ink = colour(fill)
    share = max(0.0, min(1.0, share))
    return pya.QColor(round(255 - share * (255 - ink.red)), round(255 - share * (255 - ink.green)),
                      round(255 - share * (255 - ink.blue)))


def draw_placement(layout, path):
    units, unnamed, left = assign_units(layout)
    picture = Picture(layout, 200, 110, 20, 270)
    picture.title(f"{BUILD} placement by unit ({run_name()})",
                  f"{len(layout.cells):,} logic cells and {len(layout.macros)} SRAM macros; "
                  f"die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um, "
                  f"core dashed, ports in grey, clock ports in red")

    bins = collections.defaultdict(collections.Counter)
    for (name, master, box), unit in zip(layout.cells, units):
        x = int(((box[0] + box[2]) / 2 - layout.die[0]) / BIN)
        y = int(((box[1] + box[3]) / 2 - layout.die[1]) / BIN)
        bins[(x, y)][unit] += (box[2] - box[0]) * (box[3] - box[1])
    shades = collections.defaultdict(list)
    for (x, y), areas in bins.items():
        unit, area = areas.most_common(1)[0]
        shade = blend(UNITS[unit][2], 2 * sum(areas.values()) / (BIN * BIN))
        origin_x = layout.die[0] + x * BIN
        origin_y = layout.die[1] + y * BIN
        shades[shade.name()].append((origin_x, origin_y, origin_x + BIN, origin_y + BIN))
    for shade, boxes in shades.items():
        picture.fill_boxes(boxes, shade)

    # The clock muxes and reset synchronizers stand at their ports and would
    # vanish in their bins.
    clocking = UNITS.index(next(unit for unit in UNITS if unit[0].startswith("clock muxes")))
    picture.fill_boxes([box for (name, master, box), unit in zip(layout.cells, units) if unit == clocking],
                       UNITS[clocking][2], minimum=4.0)
    picture.die_and_core()
    picture.macros(fill="#f4f4f4")
    draw_ports(picture)

    # Instances of the units that come more than once away from the edges
    for tag, pattern in INSTANCE_TAGS:
        points = collections.defaultdict(list)
        for name, master, box in layout.cells:
            match = re.match(pattern, name)
            if match:
                points[match.group(1)].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        for number, members in sorted(points.items()):
            xs = sorted(point[0] for point in members)
            ys = sorted(point[1] for point in members)
            picture.text(picture.x(xs[len(xs) // 2]), picture.y(ys[len(ys) // 2]), tag.format(number), 17,
                         "center", "middle", background="#ffffff")

    counts = collections.Counter(units)
    entries = []
    for unit, (label, instance, fill, pattern) in enumerate(UNITS):
        names = f" ({instance})" if instance else ""
        entries.append((fill, f"{label}{names}: {counts[unit]:,}"))
    bottom = legend(picture, entries, 20, picture.die_bottom + 72, 2, 640)
    picture.text(20, bottom + 10,
                 f"Cell counts per unit. {unnamed:,} of the {len(layout.cells):,} cells have no hierarchical name "
                 f"and take the unit of most of their net neighbours ({left:,} found none).",
                 16, "left", "top", ink="#333333")
    picture.save(path)


# Congestion
RAMP = [(0, "#f4f6fb"), (30, "#dfe8f3"), (50, "#fff2b2"), (65, "#fed976"), (80, "#fd8d3c"), (90, "#e31a1c"),
        (100, "#67000d"), (100.5, "#3f007d")]


def ramp(value):
    if value >= RAMP[-1][0]:
        return colour(RAMP[-1][1])
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            a = colour(low_colour)
            b = colour(high_colour)
            return pya.QColor(round(a.red + share * (b.red - a.red)),
                              round(a.green + share * (b.green - a.green)),
                              round(a.blue + share * (b.blue - a.blue)))
    return colour(RAMP[0][1])


def draw_congestion(layout, path):
    gcells = []
    with open(os.path.join(DATA, "congestion.csv")) as table:
        for row in csv.DictReader(table):
            gcells.append(((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])),
                           float(row["value (%)"])))
    if not gcells:
        raise ValueError("congestion.csv holds no gcells")
    worst = max(value for box, value in gcells)
    over = sum(1 for box, value in gcells if value > 100)
    size = gcells[0][0][2] - gcells[0][0][0]

    with open(os.path.join(DATA, "route.txt")) as lines:
        settings = [line.split() for line in lines]
    bottom, top = next(fields[1:] for fields in settings if fields[0] == "layers")
    names = [fields[1] for fields in settings if fields[0] == "adjustment"]
    used = names[names.index(bottom):names.index(top) + 1]
    deratings = {float(fields[2]) for fields in settings if fields[0] == "adjustment" and fields[1] in used}
    derating = f"{100 * deratings.pop():.0f}% derating" if len(deratings) == 1 else "derating by layer"

    picture = Picture(layout, 40, 130, 40, 120)
    picture.title(f"{BUILD} global-route congestion ({run_name()})",
                  f"openroad's global router run again on the final placement with the flow's layer settings "
                  f"({bottom} to {top}, {derating}).\n"
                  f"Per {size:.2f} um gcell, the worse of horizontal and vertical: tracks taken by wires, "
                  f"the power grid, macros and the derating, over all tracks.")
    levels = collections.defaultdict(list)
    for box, value in gcells:
        levels[min(round(value), 101)].append(box)
    for level, boxes in levels.items():
        picture.fill_boxes(boxes, ramp(level))
    picture.die_and_core(core=False)
    picture.macros(names=False)

    # Colour scale
    top = picture.die_bottom + 36
    left = picture.left
    width = 600
    for step in range(width):
        picture.painter.fillRect(pya.QRectF(left + step, top, 1.0, 18), pya.QBrush(ramp(step * 110 / width)))
    picture.painter.setPen(pen("#555555", 0.8))
    picture.painter.setBrush(pya.QBrush())
    picture.painter.drawRect(pya.QRectF(left, top, width, 18))
    for value in range(0, 101, 20):
        x = left + value * width / 110
        picture.painter.setPen(pen("#555555", 0.8))
        picture.painter.drawLine(pya.QLineF(x, top + 18, x, top + 23))
        picture.text(x, top + 24, f"{value}%", 17, "center", "top")
    picture.text(left + width + 4, top + 9, "over 100%", 17, "left", "middle")
    picture.text(left + width + 130, top + 9,
                 f"worst gcell {worst:.0f}%, {over:,} of {len(gcells):,} gcells over 100%", 18, "left", "middle")
    picture.text(left + width + 130, top + 34,
                 "The macros block M1 to M4, so their areas read high.", 17, "left", "middle", ink="#333333")
    picture.save(path)


# Clock trees
# Each tree is drawn in three weights: the nets above the last buffer level,
# the nets that feed the last level, and the leaf nets to the clock pins.
CLOCK_COLOURS = [("#0b3d91", "#3f78c8", "#a9c4ea"), ("#a3140a", "#e0533f", "#f4b4a8"),
                 ("#1e6b30", "#4fa060", "#b5dcbc"), ("#5c2a7a", "#9260b0", "#d2bde0")]


def draw_clock_trees(layout, path):
    picture = Picture(layout, 120, 110, 40, 110)
    picture.title(f"{BUILD} clock trees ({run_name()})",
                  "routed clock nets from the clock port to the clock pins, heavier towards the root; "
                  "squares are tree cells, dots clock pins")
    picture.fill_boxes((box for name, master, box in layout.cells), "#ededed")
    picture.die_and_core(core=False)
    picture.macros(fill="#f7f7f7", ink="#777777")

    entries = []
    for clock, (trunk_ink, branch_ink, leaf_ink) in zip(CLOCKS, CLOCK_COLOURS):
        feeding = max((depth for depth, leaf, segment in layout.wires[clock] if not leaf), default=0)
        picture.painter.setPen(pya.QPen(pya.Qt.NoPen))
        picture.painter.setBrush(pya.QBrush(colour(leaf_ink)))
        for depth, name, box in layout.sinks[clock]:
            x = picture.x((box[0] + box[2]) / 2)
            y = picture.y((box[1] + box[3]) / 2)
            picture.painter.drawEllipse(pya.QRectF(x - 1.5, y - 1.5, 3, 3))
        for width, ink, chosen in ((0.8, leaf_ink, lambda depth, leaf: leaf),
                                   (1.4, branch_ink, lambda depth, leaf: not leaf and depth == feeding),
                                   (3.0, trunk_ink, lambda depth, leaf: not leaf and depth < feeding)):
            picture.painter.setPen(pen(ink, width))
            for depth, leaf, (x0, y0, x1, y1) in layout.wires[clock]:
                if chosen(depth, leaf):
                    picture.painter.drawLine(pya.QLineF(picture.x(x0), picture.y(y0), picture.x(x1), picture.y(y1)))
        picture.painter.setPen(pen("#ffffff", 0.8))
        for depth, name, box in layout.buffers[clock]:
            size = 5 if depth == feeding else 9
            picture.painter.setBrush(pya.QBrush(colour(branch_ink if depth == feeding else trunk_ink)))
            x = picture.x((box[0] + box[2]) / 2)
            y = picture.y((box[1] + box[3]) / 2)
            picture.painter.drawRect(pya.QRectF(x - size / 2, y - size / 2, size, size))
        last_level = sum(1 for depth, name, box in layout.buffers[clock] if depth == feeding)
        entries.append((trunk_ink, f"{clock}: {len(layout.buffers[clock])} tree cells ({last_level} of them on the "
                                   f"last level, small squares), {len(layout.sinks[clock]):,} clock pins"))

        # Port
        for name, layer, box in layout.pins:
            if name == clock:
                x = picture.x((box[0] + box[2]) / 2)
                y = picture.y((box[1] + box[3]) / 2)
                side = port_side(layout, box)
                picture.painter.setPen(pen("#000000", 1.2))
                picture.painter.setBrush(pya.QBrush(colour(trunk_ink)))
                picture.painter.drawEllipse(pya.QRectF(x - 6, y - 6, 12, 12))
                if side == "west":
                    picture.text(x - 10, y, clock, 18, "right", "middle", ink=trunk_ink, bold=True)
                elif side == "south":
                    picture.text(x, y + 9, clock, 18, "center", "top", ink=trunk_ink, bold=True)
                else:
                    picture.text(x, y - 9, clock, 18, "center", "bottom", ink=trunk_ink, bold=True)
    legend(picture, entries, picture.left, picture.die_bottom + 40, 1, 1000)
    picture.save(path)


def main():
    layout = Layout(os.path.join(DATA, "layout.txt"))
    os.makedirs(IMAGES, exist_ok=True)
    draw_placement(layout, os.path.join(IMAGES, "placement.png"))
    draw_congestion(layout, os.path.join(IMAGES, "congestion.png"))
    draw_clock_trees(layout, os.path.join(IMAGES, "clock_trees.png"))


# KLayout crashes on a painter left open by an error, so the error is printed
# and the process ends at once.
try:
    main()
except Exception:
    import traceback
    traceback.print_exc()
    os._exit(1)
