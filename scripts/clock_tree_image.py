#!/usr/bin/env python3
"""Draw the clock trees written by clock_tree_image.tcl as a PNG, with KLayout."""

import argparse
import collections
import math

import klayout.db as db
import klayout.lay as lay

# Colour ramp from the root to the leaves, dark enough to read on white
RAMP = [0x1F3D99, 0x2F7FD6, 0x17A6A0, 0x4CAF3A, 0xC9A000, 0xF07C1A, 0xD7301F, 0x8C1A6A]
GREY_FILL = 0xE4E4E4
GREY_FRAME = 0xA8A8A8
INK = 0x202020

MARGIN = 24
ROW = 22
TITLE_HEIGHT = 2 * ROW + 8


def read_data(path):
    data = {"macros": [], "cells": [], "wires": [], "ports": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "units":
                data["units"] = int(values[0])
            elif key == "die":
                data["die"] = db.Box(*(int(value) for value in values))
            elif key == "macro":
                data["macros"].append(db.Box(*(int(value) for value in values)))
            elif key == "port":
                data["ports"].append((values[0], int(values[1]), int(values[2])))
            elif key == "cell":
                level, clock, kind, x, y = values
                data["cells"].append((int(level), clock, kind, int(x), int(y)))
            elif key == "wire":
                data["wires"].append(tuple(int(value) for value in values))
    return data


def ramp(count):
    """Colours for count bands, the ramp's own while they suffice."""
    if count <= len(RAMP):
        return [RAMP[round(index * (len(RAMP) - 1) / max(count - 1, 1))] for index in range(count)]
    colours = []
    for index in range(count):
        position = index * (len(RAMP) - 1) / (count - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        mixed = 0
        for shift in (16, 8, 0):
            a = (RAMP[low] >> shift) & 0xFF
            b = (RAMP[low + 1] >> shift) & 0xFF
            mixed |= round(a + (b - a) * share) << shift
        colours.append(mixed)
    return colours


class Canvas:
    """Layout in database units, placed by pixel positions from the top left."""

    def __init__(self, units, origin_x, origin_y, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("clock_trees")
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.scale = scale
        self.styles = []
        self.labels = self.layer(0xFFFFFF)

    def x(self, px):
        return round(self.origin_x + px * self.scale)

    def y(self, py):
        return round(self.origin_y - py * self.scale)

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.top.shapes(index)

    def box(self, shapes, px0, py0, px1, py1):
        shapes.insert(db.Box(self.x(px0), self.y(py1), self.x(px1), self.y(py0)))

    def text(self, string, px, py):
        label = db.Text(string, db.Trans(db.Point(self.x(px), self.y(py))))
        label.halign = db.Text.HAlignLeft
        label.valign = db.Text.VAlignTop
        self.labels.insert(label)

    def save(self, path, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Labels are drawn last, on a white layer, which hides the dot that
        # marks each label's origin.
        for index, fill, frame, line_width, hollow in self.styles[1:] + self.styles[:1]:
            style = lay.LayerPropertiesNode()
            style.source = f"{index + 1}/0"
            style.fill_color = fill
            style.frame_color = frame
            style.width = line_width
            style.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        area = db.DBox(
            self.x(0) * self.layout.dbu,
            self.y(height) * self.layout.dbu,
            self.x(width) * self.layout.dbu,
            self.y(0) * self.layout.dbu,
        )
        # Oversampling 2 at resolution 1/3 draws the labels one and a half
        # times the screen font's size, smoothed.
        view.save_image_with_options(path, width, height, 0, 2, 1 / 3, area, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data")
    parser.add_argument("image")
    parser.add_argument("--name", default="coreg")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--band", type=int, default=0, help="levels per colour, 0 for at most 8 colours")
    args = parser.parse_args()
    if args.band < 0:
        parser.error("--band must be 0 or more")

    data = read_data(args.data)
    die = data["die"]
    cells = data["cells"]
    deepest = max(level for level, *_ in cells)
    band = args.band or math.ceil(deepest / len(RAMP))
    bands = [(first, min(first + band - 1, deepest)) for first in range(1, deepest + 1, band)]
    colours = ramp(len(bands))

    def band_of(level):
        return (max(level, 1) - 1) // band

    # Page
    die_px = args.width - 2 * MARGIN
    scale = die.width() / die_px
    die_height_px = round(die.height() / scale)
    legend_top = MARGIN + TITLE_HEIGHT + die_height_px + MARGIN
    canvas = Canvas(data["units"], die.left - MARGIN * scale, die.top + (MARGIN + TITLE_HEIGHT) * scale, scale)

    # Die and macros
    macros = canvas.layer(GREY_FILL, GREY_FRAME)
    for box in data["macros"]:
        macros.insert(box)
    canvas.layer(GREY_FILL, GREY_FRAME, width=2, hollow=True).insert(die)

    # Wires, the leaves first so that the trunk stays on top
    #
    # The nets from the ports are level 0 and take the first colour. Level -1
    # marks a clock net that no port reaches.
    half_width = round(0.75 * scale)
    wires = collections.defaultdict(list)
    for level, x0, y0, x1, y1 in data["wires"]:
        box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(half_width)
        wires[band_of(level) if level >= 0 else None].append(box)
    loose = wires.pop(None, [])
    shapes = canvas.layer(GREY_FRAME)
    for box in loose:
        shapes.insert(box)
    for index in sorted(wires, reverse=True):
        shapes = canvas.layer(colours[index])
        for box in wires[index]:
            shapes.insert(box)

    # Buffer and gate markers
    radius = round(4 * scale)
    counts = collections.Counter()
    markers = collections.defaultdict(list)
    gates = []
    for level, clock, kind, x, y in cells:
        if kind == "gate":
            gates.append((band_of(level), x, y))
            continue
        counts[band_of(level)] += 1
        markers[band_of(level)].append(db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 16))
    for index in sorted(markers, reverse=True):
        shapes = canvas.layer(colours[index], INK)
        for marker in markers[index]:
            shapes.insert(marker)
    side = round(7 * scale)
    for index, x, y in gates:
        canvas.layer(colours[index], INK, width=2).insert(db.Box(x - side, y - side, x + side, y + side))

    # Ports, one label for pins that stand close together
    ink = canvas.layer(INK)
    tip = round(8 * scale)
    groups = []
    for name, x, y in sorted(data["ports"], key=lambda port: port[1]):
        ink.insert(db.Polygon([db.Point(x, y + tip), db.Point(x - tip, y - tip), db.Point(x + tip, y - tip)]))
        if groups and x - groups[-1][1] < 60 * scale:
            groups[-1][0].append(name)
        else:
            groups.append(([name], x))
    for names, x in groups:
        canvas.text(", ".join(names), (x - canvas.origin_x) / scale + 16, MARGIN + TITLE_HEIGHT + die_height_px - ROW)

    # Title
    depth = collections.defaultdict(int)
    for level, clock, *_ in cells:
        depth[clock] = max(depth[clock], level)
    buffers = sum(counts.values())
    canvas.text(f"Clock trees of {args.name}", MARGIN, MARGIN)
    deepest_text = ", ".join(f"{clock} {value}" for clock, value in depth.items())
    canvas.text(
        f"{buffers:,} clock buffers and inverters, {len(gates)} clock gates. Deepest level {deepest_text}.",
        MARGIN,
        MARGIN + ROW,
    )

    # Levels
    canvas.text("Levels       Buffers", MARGIN + 36, legend_top)
    for index, (first, last) in enumerate(bands):
        py = legend_top + (index + 1) * ROW
        canvas.box(canvas.layer(colours[index]), MARGIN, py + 7, MARGIN + 24, py + 9)
        x, y = canvas.x(MARGIN + 12), canvas.y(py + 8)
        canvas.layer(colours[index], INK).insert(db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 16))
        levels = f"{first}" if first == last else f"{first} to {last}"
        canvas.text(f"{levels:<10} {counts[index]:>9,}", MARGIN + 36, py)

    # Key
    left = args.width // 2
    canvas.layer(GREY_FILL, INK, width=2).insert(
        db.Box(canvas.x(left), canvas.y(legend_top + 15), canvas.x(left + 13), canvas.y(legend_top + 2))
    )
    canvas.text("Clock gate, which counts as a level", left + 24, legend_top)
    notes = [
        "Circles are clock buffers and inverters. Level 1 is driven",
        "by the clock port, level 2 by a level 1 buffer, and so on.",
        "A wire takes the colour of its driver's level.",
        "The die and the SRAM macros are in grey.",
    ]
    if loose:
        notes.append("Grey wires are clock nets that no port reaches.")
    for row, note in enumerate(notes, 1):
        canvas.text(note, left, legend_top + row * ROW)

    # Scale bar
    bar_um = 500
    bar_px = bar_um * data["units"] / scale
    py = legend_top + (len(notes) + 1) * ROW + 12
    canvas.box(ink, left, py, left + bar_px, py + 3)
    canvas.text(f"{bar_um} um", left + bar_px + 12, py - 6)

    height = max(legend_top + (len(bands) + 1) * ROW, py + ROW) + MARGIN
    canvas.save(args.image, args.width, height)


if __name__ == "__main__":
    main()
