import argparse
import re
import sys
from collections import defaultdict

import numpy
import klayout.db as db
import klayout.lay as lay

# Sizes are given in pixels of a picture shown 450 pixels wide, as in the README, and scale with
# the width drawn.
DISPLAY_WIDTH = 450
TEXT_SIZES = (8, 7, 6)
LEGEND_TEXT = 8
CONDENSE = 0.8

UNIT_COLOURS = {
    "ingress": 0x4E79A7,
    "task_setup": 0xF28E2B,
    "task_lookup": 0x59A14F,
    "context_store": 0xE15759,
    "seq_check": 0xB07AA1,
    "r2t_scheduler": 0xD4A90A,
    "recovery": 0x76B7B2,
    "staging": 0xFF9DA7,
    "placement": 0x9C755F,
    "top": 0x17BECF,
}
SPARE_COLOURS = [0xBCBD22, 0x8C564B, 0x7F7F7F]

CLOCK_STYLES = {
    "trunk": (0xB00000, "Trunk, clk port to centre", 3.0, 1.4),
    "tree": (0x1F5FBF, "Tree buffers", 1.8, 0.45),
    "balance": (0x17A2B8, "Leaf balance buffers", 1.4, 0.3),
    "gate": (0x2CA02C, "Clock gates and copies", 1.0, 0.0),
    "gate_copy": (0x2CA02C, None, 1.0, 0.0),
    "split": (0xE0179A, "ECO split copies", 3.6, 0.0),
    "sram_buffer": (0xFF7F0E, "SRAM clock buffers", 2.4, 0.45),
}

# Layer groups, tint, opacity at full track use
ROUTE_GROUPS = [
    (("M6", "M7"), (0xE0, 0x70, 0x20), 0.6, "Wiring M6 and M7"),
]


def fail(message):
    print(f"picture_draw.py: {message}", file=sys.stderr)
    sys.exit(1)


# DUMP
def read_dump(path):
    dump = {"pins": [], "macros": [], "cells": defaultdict(list), "clock": [], "links": [],
            "layers": {}, "wires": defaultdict(list)}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the dump: {error}")
    if not lines:
        fail(f"{path} is empty")
    dbu = 1000.0
    for line in lines:
        kind, *fields = line.split()
        if kind == "design":
            dump["design"] = fields
        elif kind == "dbu":
            dbu = float(fields[0])
        elif kind == "die":
            dump["die"] = db.DBox(*(int(value) / dbu for value in fields))
        elif kind == "pin":
            dump["pins"].append((fields[0], db.DBox(*(int(value) / dbu for value in fields[1:]))))
        elif kind == "macro":
            dump["macros"].append((fields[0], db.DBox(*(int(value) / dbu for value in fields[2:]))))
        elif kind == "cell":
            dump["cells"][fields[0]].append([int(value) for value in fields[1:]])
        elif kind == "clock":
            dump["clock"].append((fields[0], int(fields[2]) / dbu, int(fields[3]) / dbu))
        elif kind == "link":
            dump["links"].append((fields[0], fields[3], *(int(fields[index]) / dbu for index in (1, 2, 4, 5))))
        elif kind == "layer":
            dump["layers"][fields[0]] = int(fields[1]) / dbu
        elif kind == "wire":
            dump["wires"][fields[0]].append([int(value) for value in fields[1:]])
    if "die" not in dump:
        fail(f"{path} has no die outline")
    if not dump["macros"]:
        fail(f"{path} has no macros")
    for group, boxes in dump["cells"].items():
        dump["cells"][group] = numpy.array(boxes, dtype=float) / dbu
    for layer, segments in dump["wires"].items():
        dump["wires"][layer] = numpy.array(segments, dtype=float) / dbu
    return dump


# DRAWING
class Picture:
    def __init__(self, dump):
        self.dump = dump
        die = dump["die"]
        self.margin = die.width() * 0.012
        self.scale = (die.width() + 2 * self.margin) / DISPLAY_WIDTH
        self.extent = die.enlarged(self.margin, self.margin)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.images = []

    def style(self, colour, fill=True, frame=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, colour, fill, colour if frame is None else frame))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, x0, y0, x1, y1, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))

    def outline(self, layer, box, width):
        corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
        self.top.shapes(layer).insert(db.DPath(corners, width))

    def text_region(self, lines, pixels):
        height = pixels * self.scale / 0.7
        region = db.Region()
        for row, text in enumerate(lines):
            glyphs = self.font.text(text, self.layout.dbu, height)
            glyphs.move(-glyphs.bbox().width() // 2, -round(row * 1.45 * pixels * self.scale / self.layout.dbu))
            region += glyphs
        region = region.transformed(db.IMatrix2d(CONDENSE, 0, 0, 1))
        box = region.bbox()
        return region.moved(-box.center().x, -box.center().y)

    def text(self, layer, lines, pixels, x, y, vertical=False):
        region = self.text_region(lines, pixels)
        if vertical:
            region = region.transformed(db.Trans.R90)
        self.top.shapes(layer).insert(region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def left_text(self, layer, text, pixels, x, y):
        region = self.text_region([text], pixels)
        box = region.bbox()
        self.top.shapes(layer).insert(region.moved(round(x / self.layout.dbu) - box.left, round(y / self.layout.dbu)))

    def fits(self, lines, pixels, vertical, box):
        size = self.text_region(lines, pixels).bbox()
        length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        return size.width() * self.layout.dbu <= 0.9 * length and size.height() * self.layout.dbu <= 0.9 * across

    def macro_labels(self, layer):
        for name, box in self.dump["macros"]:
            parts = [part for part in name.replace("\\", "").split("/")[1:] if part != "ram"]
            short = re.sub(r"\[(\d+)\]", r" \1", " ".join(parts)).replace("g_", "").replace(".ram", "")
            short = short.replace(".", " ").replace("_", " ").upper()
            unit = name.split("/")[0].upper()
            tall = box.height() > box.width()
            candidates = [(lines, pixels, vertical) for lines in ([unit, short], [short]) for pixels in TEXT_SIZES
                          for vertical in (tall, not tall)]
            lines, pixels, vertical = next((candidate for candidate in candidates if self.fits(*candidate, box)),
                                           ([short], TEXT_SIZES[-1], tall))
            self.text(layer, lines, pixels, box.center().x, box.center().y, vertical)

    def legend(self, entries):
        text_layer = self.style(0x202020)
        pixel = self.scale
        swatch = LEGEND_TEXT * pixel
        row_height = 1.8 * swatch
        widths = [self.text_region([label], LEGEND_TEXT).bbox().width() * self.layout.dbu + 2.6 * swatch
                  for layer, label in entries]
        room = self.extent.width() - 2 * self.margin
        for columns in (4, 3, 2, 1):
            rows = -(-len(entries) // columns)
            column_widths = [max(widths[column * rows:(column + 1) * rows]) for column in range(columns)
                             if widths[column * rows:(column + 1) * rows]]
            if sum(column_widths) <= room:
                break
        x = self.extent.left + self.margin
        top = self.extent.bottom - 0.3 * row_height
        for column, column_width in enumerate(column_widths):
            for row, (layer, label) in enumerate(entries[column * rows:(column + 1) * rows]):
                y = top - (row + 1) * row_height
                self.box(layer, db.DBox(x, y, x + swatch, y + swatch))
                self.left_text(text_layer, label, LEGEND_TEXT, x + 1.5 * swatch, y + 0.5 * swatch)
            x += column_width
        design, variant, database = self.dump["design"]
        caption_y = top - rows * row_height - 0.9 * row_height
        self.left_text(text_layer, f"{design} {variant} {database}", LEGEND_TEXT - 2,
                       self.extent.left + self.margin, caption_y)
        self.extent = db.DBox(self.extent.left, caption_y - 0.8 * row_height, self.extent.right, self.extent.top)

    def image(self, rgb, box):
        height, width, _ = rgb.shape
        image = lay.Image()
        channels = [rgb[:, :, channel].ravel().astype(float).tolist() for channel in range(3)]
        image.set_data(width, height, *channels)
        image.pixel_width = box.width() / width
        image.pixel_height = box.height() / height
        image.trans = db.DCplxTrans(1, 0, False, db.DVector(box.left, box.bottom))
        image.min_value = 0.0
        image.max_value = 255.0
        self.images.append(image)

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
        for number, colour, fill, frame in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0 if fill else 1
            view.insert_layer(view.end_layers(), properties)
        for image in self.images:
            view.insert_image(image)
        view.max_hier()
        height = round(width * self.extent.height() / self.extent.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, self.extent, False)


def lighter(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    return sum(int(255 - 0.55 * (255 - channel)) << shift for channel, shift in zip(channels, (16, 8, 0)))


def unit_colours(groups):
    colours = {}
    spare = iter(SPARE_COLOURS)
    for group in sorted(groups, key=lambda name: list(UNIT_COLOURS).index(name) if name in UNIT_COLOURS else 99):
        colours[group] = UNIT_COLOURS[group] if group in UNIT_COLOURS else next(spare, 0x7F7F7F)
    return colours


def draw_macros(picture, fill, frame, text_colour):
    fill_layer = picture.style(fill, True, frame)
    for name, box in picture.dump["macros"]:
        picture.box(fill_layer, box)
    picture.macro_labels(picture.style(text_colour))
    return fill_layer


def draw_die(picture):
    layer = picture.style(0x000000)
    picture.outline(layer, picture.dump["die"], 0.6 * picture.scale)


# PLACEMENT
def draw_placed(dump, path, width):
    cells = dump["cells"]
    units = unit_colours(group for group in cells if group not in ("clock", "hold", "repair"))
    picture = Picture(dump)
    entries = []
    buffer_layer = picture.style(0xBDBDBD)
    for group in ("hold", "repair"):
        for box in cells.get(group, []):
            picture.box(buffer_layer, db.DBox(*box))
    for unit, colour in units.items():
        layer = picture.style(colour)
        for box in cells[unit]:
            picture.box(layer, db.DBox(*box))
        entries.append((layer, unit if unit != "top" else "top level"))
    clock_layer = picture.style(0x303030)
    for box in cells.get("clock", []):
        picture.box(clock_layer, db.DBox(*box))
    entries.append((buffer_layer, "hold, repair, port buffers"))
    entries.append((clock_layer, "clock tree and gates"))
    entries.append((draw_macros(picture, 0xEEEEEE, 0x505050, 0x202020), "SRAM macros"))
    draw_die(picture)
    pin_layer = picture.style(0x000000)
    for name, box in dump["pins"]:
        picture.box(pin_layer, box.enlarged(0.5 * picture.scale, 0.5 * picture.scale))
    entries.append((pin_layer, "pins"))
    picture.legend(entries)
    picture.save(path, width)


# CLOCK TREE
def draw_clock_tree(dump, path, width):
    picture = Picture(dump)
    draw_macros(picture, 0xF2F2F2, 0xA0A0A0, 0x909090)
    draw_die(picture)
    flop_layer = picture.style(0xC8C8C8)
    dot = 0.35 * picture.scale
    for kind, sink, x0, y0, x1, y1 in dump["links"]:
        if sink == "flop":
            picture.box(flop_layer, db.DBox(x1 - dot, y1 - dot, x1 + dot, y1 + dot))
    leaf_layers = {kind: picture.style(lighter(colour)) for kind, (colour, label, marker, line) in CLOCK_STYLES.items()}
    line_layers = {kind: picture.style(colour) for kind, (colour, label, marker, line) in CLOCK_STYLES.items()}
    for driver in ("balance", "tree", "sram_buffer", "trunk"):
        line = CLOCK_STYLES[driver][3] * picture.scale
        for kind, sink, x0, y0, x1, y1 in dump["links"]:
            if kind.replace("port", "trunk") != driver or sink == "flop":
                continue
            if sink in ("tree", "trunk"):
                picture.line(line_layers[driver], x0, y0, x1, y1, line)
            else:
                picture.line(leaf_layers[driver], x0, y0, x1, y1, 0.6 * line)
    sram_layer = picture.style(0x000000)
    layers = {kind: picture.style(colour) for kind, (colour, label, marker, line) in CLOCK_STYLES.items()}
    for kind, sink, x0, y0, x1, y1 in dump["links"]:
        if sink == "sram":
            picture.box(sram_layer, db.DBox(x1, y1, x1, y1).enlarged(0.8 * picture.scale))
    for drawn in ("gate", "gate_copy", "balance", "tree", "split", "sram_buffer", "trunk"):
        marker = 0.5 * CLOCK_STYLES[drawn][2] * picture.scale
        for kind, x, y in dump["clock"]:
            if kind == drawn:
                picture.box(layers[kind], db.DBox(x - marker, y - marker, x + marker, y + marker))
    for name, box in dump["pins"]:
        if name == "clk":
            picture.text(layers["trunk"], ["CLK"], LEGEND_TEXT, box.center().x - 4 * LEGEND_TEXT * picture.scale,
                         box.center().y - 1.2 * LEGEND_TEXT * picture.scale)
    counts = defaultdict(int)
    for kind, x, y in dump["clock"]:
        counts["gate" if kind == "gate_copy" else kind] += 1
    entries = [(layers[kind], f"{label} ({counts[kind]})") for kind, (colour, label, marker, line) in CLOCK_STYLES.items()
               if label]
    flops = sum(1 for link in dump["links"] if link[1] == "flop")
    entries.append((flop_layer, f"Flops ({flops})"))
    entries.append((sram_layer, "SRAM clock pins"))
    picture.legend(entries)
    picture.save(path, width)


# ROUTING
def density(boxes, die, step):
    columns = int(numpy.ceil(die.width() / step))
    rows = int(numpy.ceil(die.height() / step))
    grid = numpy.zeros((rows, columns))
    if len(boxes):
        x = numpy.clip(((boxes[:, 0] + boxes[:, 2]) / 2 - die.left) // step, 0, columns - 1).astype(int)
        y = numpy.clip(((boxes[:, 1] + boxes[:, 3]) / 2 - die.bottom) // step, 0, rows - 1).astype(int)
        numpy.add.at(grid, (y, x), (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))
    return grid / (step * step)


def track_use(segments, pitch, die, step):
    columns = int(numpy.ceil(die.width() / step))
    rows = int(numpy.ceil(die.height() / step))
    horizontal = numpy.zeros((rows, columns + 1))
    vertical = numpy.zeros((rows + 1, columns))
    if len(segments):
        x0 = numpy.clip((numpy.minimum(segments[:, 0], segments[:, 2]) - die.left) / step, 0, columns)
        x1 = numpy.clip((numpy.maximum(segments[:, 0], segments[:, 2]) - die.left) / step, 0, columns)
        y0 = numpy.clip((numpy.minimum(segments[:, 1], segments[:, 3]) - die.bottom) / step, 0, rows)
        y1 = numpy.clip((numpy.maximum(segments[:, 1], segments[:, 3]) - die.bottom) / step, 0, rows)
        flat = y0 == y1
        row = numpy.minimum(y0[flat].astype(int), rows - 1)
        numpy.add.at(horizontal, (row, x0[flat].astype(int)), 1.0)
        numpy.add.at(horizontal, (row, x1[flat].astype(int)), -1.0)
        column = numpy.minimum(x0[~flat].astype(int), columns - 1)
        numpy.add.at(vertical, (y0[~flat].astype(int), column), 1.0)
        numpy.add.at(vertical, (y1[~flat].astype(int), column), -1.0)
    wires = numpy.cumsum(horizontal, axis=1)[:, :columns] + numpy.cumsum(vertical, axis=0)[:rows, :]
    return wires * pitch / step


def smooth(grid, radius):
    reach = max(1, round(radius))
    padded = numpy.pad(grid, reach, mode="edge")
    window = numpy.cumsum(numpy.cumsum(numpy.pad(padded, ((1, 0), (1, 0))), axis=0), axis=1)
    span = 2 * reach + 1
    rows, columns = grid.shape
    total = (window[span:span + rows, span:span + columns] - window[:rows, span:span + columns]
             - window[span:span + rows, :columns] + window[:rows, :columns])
    return total / (span * span)


def draw_routed(dump, path, width):
    die = dump["die"]
    picture = Picture(dump)
    cell_boxes = numpy.concatenate([boxes for boxes in dump["cells"].values() if len(boxes)])
    step = float(numpy.min(cell_boxes[:, 3] - cell_boxes[:, 1]))
    cells = numpy.clip(smooth(density(cell_boxes, die, step), 1.0 / step) / 0.8, 0, 1)
    rgb = numpy.ones(cells.shape + (3,)) * (1.0 - 0.45 * cells)[:, :, None]
    macro_box = numpy.zeros(cells.shape, dtype=bool)
    for name, box in dump["macros"]:
        macro_box[int((box.bottom - die.bottom) / step):int(numpy.ceil((box.top - die.bottom) / step)),
                  int((box.left - die.left) / step):int(numpy.ceil((box.right - die.left) / step))] = True
    rgb[macro_box] = 0.93
    entries = []
    for layers, tint, opacity, label in ROUTE_GROUPS:
        use = sum(track_use(dump["wires"].get(layer, numpy.zeros((0, 4))), dump["layers"].get(layer, step), die, step)
                  for layer in layers) / len(layers)
        alpha = opacity * numpy.clip(smooth(use, 1.0 / step) / 0.5, 0, 1)
        colour = numpy.array(tint) / 255.0
        rgb = rgb * (1 - alpha[:, :, None] * (1 - colour))
        swatch = picture.style(int("%02X%02X%02X" % tuple(int(64 + 0.75 * value) for value in tint), 16))
        entries.append((swatch, label))
    rows, columns = cells.shape
    picture.image(numpy.round(rgb * 255), db.DBox(die.left, die.bottom, die.left + columns * step, die.bottom + rows * step))
    cell_swatch = picture.style(0x9A9A9A)
    entries.insert(0, (cell_swatch, "Cell density"))
    frame = picture.style(0x303030, False)
    for name, box in dump["macros"]:
        picture.outline(frame, box, 0.6 * picture.scale)
    entries.append((picture.style(0xEDEDED, True, 0x303030), "SRAM macros"))
    picture.macro_labels(picture.style(0x101010))
    draw_die(picture)
    picture.legend(entries)
    picture.save(path, width)


def main():
    parser = argparse.ArgumentParser(description="Draws the placement, clock tree and routing pictures from "
                                     "the dump of picture_dump.tcl.")
    parser.add_argument("dump")
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--suffix", default="", help="added to each file name, before .png")
    arguments = parser.parse_args()
    dump = read_dump(arguments.dump)
    if not dump["wires"]:
        print("picture_draw.py: the database has no signal wires, so the routed picture shows placement only")
    for name, draw in (("placed", draw_placed), ("clock_tree", draw_clock_tree), ("routed", draw_routed)):
        draw(dump, f"{arguments.folder}/{name}{arguments.suffix}.png", arguments.width)


if __name__ == "__main__":
    main()
