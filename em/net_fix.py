#!/usr/bin/env python3
"""Release 1.3: more cuts and wider wires where a net is over its EM limit."""

import argparse
import collections
import math
import re
import sys

# Spacing between shapes of different nets, and cut to cut, in um (the
# kit's rules li.3, ct.2, m1.2, via.2 and m2.2)
SPACING = {"li1": 0.17, "mcon": 0.19, "met1": 0.14, "via": 0.17, "met2": 0.14}
CUT_LAYERS = {"mcon", "via"}
ROUTING_SPACING = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}

# Generated vias, from the kit's VIARULE ... GENERATE entries: cut size, cut
# pitch and the enclosure pairs of the two metals
RULES = {
    "mcon": {"rule": "L1M1_PR", "layers": ("li1", "mcon", "met1"), "cut": 0.17, "pitch": 0.36,
             "lower": (0.0, 0.0), "upper": (0.06, 0.03)},
    "via": {"rule": "M1M2_PR", "layers": ("met1", "via", "met2"), "cut": 0.15, "pitch": 0.32,
            "lower": (0.085, 0.055), "upper": (0.055, 0.085)},
}

# Cut share of an array, as the check counts it, and the margin we keep
ARRAY_SHARE = 1.25
TARGET_USE = 0.95
WIDE_RULE = "EM_WIDE"


class FixError(Exception):
    pass


# Geometry

def rect_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(rect, rects):
    """Whether the union of rects covers rect."""
    xs = sorted({rect[0], rect[2]} | {v for r in rects for v in (r[0], r[2]) if rect[0] < v < rect[2]})
    ys = sorted({rect[1], rect[3]} | {v for r in rects for v in (r[1], r[3]) if rect[1] < v < rect[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def wire_rect(p0, p1, width, extension=None):
    half = width // 2
    ext = half if extension is None else extension
    if p0[1] == p1[1]:
        return (min(p0[0], p1[0]) - ext, p0[1] - half, max(p0[0], p1[0]) + ext, p0[1] + half)
    return (p0[0] - half, min(p0[1], p1[1]) - ext, p0[0] + half, max(p0[1], p1[1]) + ext)


# Kit views

def read_tech_vias(path, units):
    vias = {}
    widths = {}
    via = layer = None
    current_layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = vias.setdefault(words[1], collections.defaultdict(list))
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            current_layer = words[1]
            continue
        if words[0] == "END":
            if via is not None:
                via = None
            elif len(words) == 2 and words[1] == current_layer:
                current_layer = None
            continue
        if via is not None and words[0] == "LAYER":
            layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias_rect = tuple(round(float(word) * units) for word in words[1:5])
            via[layer].append(vias_rect)
        elif current_layer and words[0] == "WIDTH" and current_layer not in widths and len(words) == 3:
            widths[current_layer] = round(float(words[1]) * units)
    return vias, widths


def read_cell_shapes(paths):
    """Pins and obstructions of each macro, in um."""
    cells = {}
    for path in paths:
        macro = owner = layer = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "shapes": []}
                cells[words[1]] = macro
                owner = layer = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and owner is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                owner = ("pin", words[1])
                layer = None
            elif words[0] == "OBS":
                owner = ("obs", None)
                layer = None
            elif words[0] == "END" and owner is not None and (len(words) == 1 and owner[0] == "obs"
                                                            or len(words) == 2 and words[1] == owner[1]):
                owner = None
            elif owner is not None and words[0] == "LAYER":
                layer = words[1]
            elif owner is not None and layer is not None and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != ";"]
                if words[0] == "RECT":
                    box = tuple(values[:4])
                else:
                    box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                macro["shapes"].append((owner, layer, box))
    return cells


def place(box, size, origin, orient, units):
    width, height = size
    x0, y0, x1, y1 = box
    corners = {"N": (x0, y0, x1, y1), "S": (width - x1, height - y1, width - x0, height - y0),
               "FN": (width - x1, y0, width - x0, y1), "FS": (x0, height - y1, x1, height - y0)}
    if orient not in corners:
        raise FixError(f"orientation {orient} is not handled")
    c = corners[orient]
    return (origin[0] + round(c[0] * units), origin[1] + round(c[1] * units),
            origin[0] + round(c[2] * units), origin[1] + round(c[3] * units))


# DEF

def split_sections(text):
    """The DEF as a list of (section name or None, text)."""
    parts = []
    pattern = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|SPECIALNETS|NETS) \d+ ;\n.*?^END \1\n",
                         re.S | re.M)
    last = 0
    for match in pattern.finditer(text):
        parts.append((None, text[last:match.start()]))
        parts.append((match.group(1), match.group(0)))
        last = match.end()
    parts.append((None, text[last:]))
    return parts


def statements(section_text):
    body = section_text.split("\n", 1)[1].rsplit("END ", 1)[0]
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(current)
            current = []


def generated_via_shapes(words, units):
    text = " ".join(words)

    def numbers(key, count):
        match = re.search(r"\+ " + key + r"((?: -?\d+){%d})" % count, text)
        return [int(value) for value in match.group(1).split()] if match else None

    cut = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = numbers("ROWCOL", 2) or [1, 1]
    origin = numbers("ORIGIN", 2) or [0, 0]
    offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    rows, columns = rowcol
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    shapes = collections.defaultdict(list)
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut[0] + spacing[0]) + origin[0]
            y = -height // 2 + row * (cut[1] + spacing[1]) + origin[1]
            shapes[layers[1]].append((x, y, x + cut[0], y + cut[1]))
    array = (-width // 2 + origin[0], -height // 2 + origin[1], width // 2 + origin[0], height // 2 + origin[1])
    bottom = (array[0] - enclosure[0] + offset[0], array[1] - enclosure[1] + offset[1],
              array[2] + enclosure[0] + offset[0], array[3] + enclosure[1] + offset[1])
    top = (array[0] - enclosure[2] + offset[2], array[1] - enclosure[3] + offset[3],
           array[2] + enclosure[2] + offset[2], array[3] + enclosure[3] + offset[3])
    shapes[layers[0]].append(bottom)
    shapes[layers[2]].append(top)
    return shapes


def walk_routing(words, start):
    """Items of a net's routing: wire, via and patch, each with its layer."""
    layer = None
    taper = None
    last = None
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            taper = None
            last = None
            index += 2
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                taper = ("width", int(words[index]))
                index += 1
            if index < len(words) and words[index] == "TAPER":
                taper = ("TAPER",)
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                taper = ("TAPERRULE", words[index + 1])
                index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) != 2:
                raise FixError(f"unread point {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                yield ("wire", layer, taper, last, (x, y))
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            yield ("patch", layer, taper, last, tuple(int(value) for value in words[index + 2:end]))
            index = end + 1
            continue
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if key in ("SHAPE", "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                index += 3
                continue
            raise FixError(f"unread net attribute + {key}")
        if word == ";":
            return
        yield ("via", layer, taper, last, word)
        index += 1


def emit_routing(items):
    lines = []
    for number, item in enumerate(items):
        kind, layer, taper = item[:3]
        head = ("+ ROUTED " if number == 0 else "NEW ") + layer
        if taper and taper[0] == "TAPER":
            head += " TAPER"
        elif taper and taper[0] == "TAPERRULE":
            head += " TAPERRULE " + taper[1]
        if kind == "wire":
            (x0, y0), (x1, y1) = item[3], item[4]
            lines.append(f"{head} ( {x0} {y0} ) ( {x1} {y1} )")
        elif kind == "via":
            x, y = item[3]
            lines.append(f"{head} ( {x} {y} ) {item[4]}")
        else:
            x, y = item[3]
            lines.append(f"{head} ( {x} {y} ) RECT ( {' '.join(str(value) for value in item[4])} )")
    return "      " + "\n      ".join(lines)


# The fix

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True, help="elements over their limits, from the EM check")
    parser.add_argument("--plan", required=True, help="the edits, for em/apply_fix.tcl")
    parser.add_argument("--out", help="the edited DEF, for comparison")
    parser.add_argument("--displace", help="let other nets' routing give way, and list those nets here")
    parser.add_argument("--unfixed", help="list the nets with an element not fixed here, rather than fail")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    tech_vias, default_widths = read_tech_vias(args.tech_lef, units)
    cells = read_cell_shapes(args.cell_lef)
    parts = split_sections(text)
    sections = {name: body for name, body in parts if name}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise FixError(f"no {name} section in the DEF")

    via_shapes = {name: dict(shapes) for name, shapes in tech_vias.items()}
    for statement in statements(sections["VIAS"]):
        words = statement.split()
        via_shapes[words[1]] = dict(generated_via_shapes(words, units))
    rules = {}
    for statement in statements(sections["NONDEFAULTRULES"]):
        words = statement.split()
        rules[words[1]] = {words[i + 1]: int(words[i + 3]) for i, word in enumerate(words)
                           if word == "LAYER" and words[i + 2] == "WIDTH"}

    # Targets
    targets = collections.defaultdict(list)
    with open(args.targets) as stream:
        header = None
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            targets[row["net"]].append(row)
    if not targets:
        raise FixError("no target in the list")

    window = 4 * units
    bucket = 2 * units

    def cells_of(rect):
        for bx in range(math.floor(rect[0] / bucket), math.floor(rect[2] / bucket) + 1):
            for by in range(math.floor(rect[1] / bucket), math.floor(rect[3] / bucket) + 1):
                yield bx, by

    wanted = set()
    for rows in targets.values():
        for row in rows:
            x, y = round(float(row["x"]) * units), round(float(row["y"]) * units)
            wanted.update(cells_of((x - window, y - window, x + window, y + window)))

    # Every shape near a target, with its owner
    shapes = collections.defaultdict(list)

    def add_shape(layer, rect, owner, movable=False):
        if layer not in SPACING:
            return
        for cell in cells_of(rect):
            if cell in wanted:
                shapes[(layer, cell)].append((rect, owner, movable))

    net_statements = {}
    connections = {}
    for statement in statements(sections["NETS"]):
        words = statement.split()
        name = words[1]
        net_statements[name] = statement
        index = 2
        while index < len(words) and words[index] == "(":
            connections[(words[index + 1], words[index + 2])] = name
            index += 4
        start = next((i for i, word in enumerate(words) if word in ("ROUTED", "FIXED")), None)
        if start is None:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        net_widths = rules.get(rule.group(1), {}) if rule else {}
        # Clock nets never give way, since their drivers' rows would go too
        movable = bool(args.displace) and name not in targets and "+ USE CLOCK" not in statement
        for item in walk_routing(words, start):
            kind, layer, taper = item[:3]
            if kind == "wire":
                if taper and taper[0] == "TAPERRULE":
                    width = rules[taper[1]][layer]
                elif taper and taper[0] == "TAPER":
                    width = default_widths[layer]
                else:
                    width = net_widths.get(layer, default_widths.get(layer, 0))
                add_shape(layer, wire_rect(item[3], item[4], width), name, movable)
            elif kind == "via":
                # A via onto li1 stands on a cell's pin, so a new route of
                # its net comes back to the same place: it never gives way
                on_pin = "li1" in via_shapes[item[4]]
                for via_layer, rects in via_shapes[item[4]].items():
                    for rect in rects:
                        add_shape(via_layer, shift(rect, *item[3]), (name, item[3]) if via_layer in CUT_LAYERS
                                  else name, movable and not on_pin)
            else:
                add_shape(layer, shift(item[4], *item[3]), name, movable)

    for statement in statements(sections["SPECIALNETS"]):
        words = statement.split()
        name = words[1]
        layer = width = None
        last = None
        if "ROUTED" not in words:
            continue
        index = words.index("ROUTED")
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width, last = words[index + 1], int(words[index + 2]), None
                index += 3
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    add_shape(layer, wire_rect(last, (x, y), width), name)
                last = (x, y)
                index = end + 1
                continue
            if word == "+" and words[index + 1] == "RECT":
                values = [int(words[index + k]) for k in (4, 5, 8, 9)]
                add_shape(words[index + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3])), name)
                index += 11
                continue
            if word == "+" and words[index + 1] in ("SHAPE", "USE", "MASK"):
                index += 3
                continue
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if re.fullmatch(r"[A-Za-z_][\w.]*", word) and last is not None and word in via_shapes:
                for via_layer, rects in via_shapes[word].items():
                    for rect in rects:
                        add_shape(via_layer, shift(rect, *last), name)
            index += 1

    driver_pins = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        key = "PLACED" if "PLACED" in words else "FIXED" if "FIXED" in words else None
        if key is None:
            continue
        at = words.index(key)
        origin = (int(words[at + 2]), int(words[at + 3]))
        cell = cells.get(words[2])
        if cell is None:
            raise FixError(f"no LEF view of {words[2]}")
        outline = place((0, 0) + cell["size"], cell["size"], origin, words[at + 5], units)
        if not any(cell_key in wanted for cell_key in cells_of(outline)):
            continue
        for (kind, pin), layer, box in cell["shapes"]:
            rect = place(box, cell["size"], origin, words[at + 5], units)
            if kind == "pin":
                owner = connections.get((words[1], pin))
                if owner is None:
                    owner = {"VPWR": "VDD", "VPB": "VDD", "VGND": "VSS", "VNB": "VSS"}.get(pin, f"{words[1]}/{pin}")
                driver_pins.setdefault((words[1], pin), []).append((layer, rect))
            else:
                owner = f"{words[1]}/obstruction"
            add_shape(layer, rect, owner)

    # Nets whose routing gives way to the new shapes, to be routed again
    displaced = set()

    def conflicts(net, new_shapes, replaced_cut=None, moved=None, near=None):
        for layer, rect in new_shapes:
            space = round(SPACING[layer] * units)
            for cell in cells_of((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space)):
                for other, owner, movable in shapes.get((layer, cell), ()):
                    if movable and (overlaps(rect, other) or rect_distance(rect, other) < space):
                        moved.add(owner[0] if isinstance(owner, tuple) else owner)
                        continue
                    if layer in CUT_LAYERS:
                        if other == replaced_cut or other == rect:
                            continue
                        if rect_distance(rect, other) < space or overlaps(rect, other):
                            return f"{layer} cut {rect_distance(rect, other) / units:.3f} um from {owner}"
                    elif owner != net and (overlaps(rect, other) or rect_distance(rect, other) < space):
                        return f"{layer} {rect_distance(rect, other) / units:.3f} um from {owner}"
                    elif owner == net and 0 < rect_distance(rect, other) < space:
                        if near is not None and layer not in CUT_LAYERS:
                            near.append((layer, rect, other))
                            continue
                        return f"{layer} {rect_distance(rect, other) / units:.3f} um from its own net"
        return None

    # Wider pieces take one rule, at the widest width any of them needs
    wide_widths = {}
    for rows in targets.values():
        for row in rows:
            if row["kind"] == "wire":
                old_width = round(float(row["width"]) * units)
                need = old_width * float(row["use"]) / 100 / TARGET_USE
                width = max(int(math.ceil(need / 10.0)) * 10, old_width + 10)
                wide_widths[row["layer"]] = max(wide_widths.get(row["layer"], 0), width)

    # Fixes, net by net
    new_vias = {}
    edits = collections.defaultdict(dict)
    report = []
    unfixed = []
    for net, rows in sorted(targets.items()):
        if net not in net_statements:
            raise FixError(f"net {net} is not in the DEF")
        words = net_statements[net].split()
        driver_instance = driver_pin = None
        for row in rows:
            if row.get("driver"):
                driver_instance, driver_pin = row["driver"].rsplit(".", 1)
        items_by_key = {}
        for row in rows:
            use = float(row["use"]) / 100
            x, y = round(float(row["x"]) * units), round(float(row["y"]) * units)
            if row["kind"] == "via":
                cut_layer = row["layer"]
                rule = RULES.get(cut_layer)
                if rule is None:
                    raise FixError(f"no rule to double a {cut_layer} cut on {net}")
                cuts = max(2, int(row.get("cuts") or 2))
                while use * ARRAY_SHARE / cuts > TARGET_USE:
                    cuts += 1
                key = ("via", cut_layer, (x, y))
                if key in edits[net]:
                    continue
                cut = round(rule["cut"] * units)
                pitch = round(rule["pitch"] * units)
                old_name = row["name"]
                old_cut = shift(via_shapes[old_name][cut_layer][0], x, y)
                # A planned row may fall back to fewer cuts, down to the plan
                fewest = int(row.get("min_cuts") or cuts)
                for cuts in range(cuts, min(fewest, cuts) - 1, -1):
                    layouts = [(1, cuts), (cuts, 1)] + ([(2, 2)] if cuts <= 4 else [])
                    # Rows that give way may also stand a few nm across the old
                    # cut, since the router's cut can sit off the bar's middle
                    shifts = [0] + ([sign * step for step in (5, 10, 15, 20, 30) for sign in (1, -1)]
                                    if args.displace else [])
                    candidates = []
                    for rows_count, columns in layouts:
                        if rows_count * columns < cuts:
                            continue
                        for column_at, row_at, across in ((c, r, a) for c in range(columns) for r in range(rows_count)
                                                          for a in shifts):
                                for lower in (rule["lower"], rule["lower"][::-1]):
                                    for upper in (rule["upper"], rule["upper"][::-1]):
                                        width = columns * cut + (columns - 1) * (pitch - cut)
                                        height = rows_count * cut + (rows_count - 1) * (pitch - cut)
                                        origin = (width // 2 - cut // 2 - column_at * pitch + (across if columns == 1 else 0),
                                                  height // 2 - cut // 2 - row_at * pitch + (across if columns > 1 else 0))
                                        words_via = ["-", "x", "+", "VIARULE", rule["rule"], "+", "CUTSIZE", str(cut),
                                                     str(cut), "+", "LAYERS", *rule["layers"], "+", "CUTSPACING",
                                                     str(pitch - cut), str(pitch - cut), "+", "ENCLOSURE",
                                                     *(str(round(v * units)) for v in lower + upper), "+", "ROWCOL",
                                                     str(rows_count), str(columns), "+", "ORIGIN", str(origin[0]),
                                                     str(origin[1])]
                                        candidates.append((rows_count, columns, origin, lower, upper, words_via))
                    chosen = None
                    reasons = collections.Counter()
                    for rows_count, columns, origin, lower, upper, words_via in candidates:
                        shapes_via = generated_via_shapes(words_via, units)
                        new_shapes = [(layer, shift(rect, x, y)) for layer, rects in shapes_via.items() for rect in rects]
                        if cut_layer == "mcon":
                            # The cuts must stand on the driver's own li1
                            pin_li1 = [rect for layer, rect in driver_pins.get((driver_instance, driver_pin), [])
                                       if layer == "li1"]
                            li1 = [rect for layer, rect in new_shapes if layer == "li1"]
                            if not all(covered(rect, pin_li1) for rect in li1):
                                reasons["li1 of the pin too small"] += 1
                                continue
                            new_shapes = [(layer, rect) for layer, rect in new_shapes if layer != "li1"]
                        moved = set()
                        near = [] if args.displace else None
                        problem = conflicts(net, new_shapes, old_cut, moved, near)
                        # A gap to the net's own metal under the spacing is
                        # filled with a patch over both, if that fits
                        fills = []
                        pending = list(near or []) if not problem else []
                        while pending and not problem:
                            layer, rect, other = pending.pop()
                            box = (min(rect[0], other[0]), min(rect[1], other[1]),
                                   max(rect[2], other[2]), max(rect[3], other[3]))
                            more = []
                            problem = conflicts(net, [(layer, box)], old_cut, moved, more)
                            if problem or len(fills) > 8:
                                problem = f"fill: {problem or 'too many gaps'}"
                                break
                            fills.append((layer, box))
                            pending.extend(more)
                        if problem:
                            reasons[problem] += 1
                            continue
                        # Prefer the smallest added metal outside the old via's own
                        added = 0
                        for layer, rect in new_shapes:
                            if layer in CUT_LAYERS:
                                continue
                            old = [shift(r, x, y) for r in via_shapes[old_name].get(layer, [])]
                            area = (rect[2] - rect[0]) * (rect[3] - rect[1])
                            for other in old:
                                ix = max(0, min(rect[2], other[2]) - max(rect[0], other[0]))
                                iy = max(0, min(rect[3], other[3]) - max(rect[1], other[1]))
                                area -= ix * iy
                            added += area
                        if chosen is None or (rows_count * columns, len(moved), len(fills), added) < chosen[0]:
                            chosen = ((rows_count * columns, len(moved), len(fills), added), rows_count, columns,
                                      origin, lower, upper, words_via, new_shapes, moved, fills)
                    if chosen is not None:
                        break
                if chosen is None:
                    unfixed.append((net, row, f"no room for {cuts} cuts: " +
                                    ", ".join(f"{k} {v}" for k, v in reasons.most_common())))
                    continue
                _, rows_count, columns, origin, lower, upper, words_via, new_shapes, moved, fills = chosen
                displaced.update(moved)
                for layer, box in fills:
                    edits[net][("patch", layer, (x, y), (box[0] - x, box[1] - y, box[2] - x, box[3] - y))] = True
                    add_shape(layer, box, net)
                via_name = (f"em_{rule['rule']}_{rows_count}x{columns}_{origin[0]}_{origin[1]}_"
                            + "_".join(str(round(v * units)) for v in lower + upper)).replace("-", "m")
                words_via[1] = via_name
                # An earlier edit of the same layout may have defined it
                if via_name not in via_shapes:
                    new_vias[via_name] = (" ".join(words_via), [
                        rule["rule"], cut, cut, pitch - cut, pitch - cut, *rule["layers"],
                        *(round(v * units) for v in lower + upper), rows_count, columns, origin[0], origin[1]])
                edits[net][key] = via_name
                for layer, rect in new_shapes:
                    add_shape(layer, rect, (net, (x, y)) if layer in CUT_LAYERS else net)
                report.append(f"EM: {net} {old_name} at ({x / units:.3f}, {y / units:.3f}) {row['position']} "
                              f"{use * 100:.1f}% becomes {via_name}, {rows_count * columns} cuts, "
                              f"{use * ARRAY_SHARE / (rows_count * columns) * 100:.1f}%")
            else:
                layer = row["layer"]
                old_width = round(float(row["width"]) * units)
                width = wide_widths[layer]
                p0 = (x, y)
                p1 = (round(float(row["x1"]) * units), round(float(row["y1"]) * units))
                key = ("wire", layer, tuple(sorted((p0, p1))))
                moved = set()
                problem = conflicts(net, [(layer, wire_rect(p0, p1, width))], moved=moved)
                displaced.update(moved if not problem else ())
                if problem:
                    unfixed.append((net, row, f"no room for a {width / units:.2f} um wire: {problem}"))
                    continue
                edits[net][key] = width
                add_shape(layer, wire_rect(p0, p1, width), net)
                report.append(f"EM: {net} {layer} ({p0[0] / units:.3f}, {p0[1] / units:.3f})-"
                              f"({p1[0] / units:.3f}, {p1[1] / units:.3f}) {row['position']} {use * 100:.1f}% "
                              f"widened from {old_width / units:.2f} to {width / units:.2f} um")

    # The nets again, with the edits
    touched = set()
    new_nets = []
    plan = []
    for statement in statements(sections["NETS"]):
        words = statement.split()
        name = words[1]
        if not edits.get(name):
            new_nets.append(statement)
            continue
        start = next(i for i, word in enumerate(words) if word in ("ROUTED", "FIXED"))
        items = []
        done = set()
        for item in walk_routing(words, start):
            kind, layer, taper = item[:3]
            if kind == "via":
                key = ("via", next((c for c, r in RULES.items() if item[4] in via_shapes and c in via_shapes[item[4]]),
                                   None), item[3])
                if key in edits[name]:
                    items.append(("via", layer, taper, item[3], edits[name][key]))
                    done.add(key)
                    continue
            elif kind == "wire":
                p0, p1 = item[3], item[4]
                pieces = [key for key in edits[name] if key[0] == "wire" and key[1] == layer]
                cuts = sorted({point for key in pieces for point in key[2]
                               if (p0[0] == p1[0] == point[0] and min(p0[1], p1[1]) <= point[1] <= max(p0[1], p1[1]))
                               or (p0[1] == p1[1] == point[1] and min(p0[0], p1[0]) <= point[0] <= max(p0[0], p1[0]))}
                              | {p0, p1}, key=lambda point: abs(point[0] - p0[0]) + abs(point[1] - p0[1]))
                for a, b in zip(cuts, cuts[1:]):
                    key = ("wire", layer, tuple(sorted((a, b))))
                    if key in edits[name]:
                        items.append(("wire", layer, ("TAPERRULE", WIDE_RULE), a, b))
                        done.add(key)
                    else:
                        items.append(("wire", layer, taper, a, b))
                continue
            items.append(item)
        for key in edits[name]:
            if key[0] == "patch":
                items.append(("patch", key[1], None, key[2], key[3]))
                done.add(key)
        missing = set(edits[name]) - done
        if missing:
            raise FixError(f"{name}: {len(missing)} edits found no place in the routing: {sorted(missing)[:3]}")
        attributes = re.findall(r"\+ (?:USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", statement)
        connection_text = statement[:statement.index("+")].rstrip()
        new_nets.append(connection_text + " " + " ".join(attributes) + "\n" + emit_routing(items) + " ;\n")
        touched.add(name)
        plan.append(f"net {name}")
        for item in items:
            kind, layer, taper = item[:3]
            style = "net" if not taper else "taper" if taper[0] == "TAPER" else "rule"
            rule_name = taper[1] if style == "rule" else "-"
            if kind == "wire":
                plan.append(f"wire {layer} {style} {rule_name} {item[3][0]} {item[3][1]} {item[4][0]} {item[4][1]}")
            elif kind == "via":
                plan.append(f"via {layer} {style} {rule_name} {item[3][0]} {item[3][1]} {item[4]}")
            else:
                plan.append(f"patch {layer} {style} {rule_name} {item[3][0]} {item[3][1]} "
                            + " ".join(str(value) for value in item[4]))
        plan.append("end")

    def rebuild(name, entries):
        return f"{name} {len(entries)} ;\n" + "".join(entries) + f"END {name}\n"

    via_entries = list(statements(sections["VIAS"])) + [f"    {new_vias[name][0]} ;\n" for name in sorted(new_vias)]
    rule_entries = list(statements(sections["NONDEFAULTRULES"]))
    if wide_widths:
        # A rule names every routing layer, the others at their defaults
        rule_entries.append(f"    - {WIDE_RULE}\n" + "".join(
            f"      + LAYER {layer} WIDTH {wide_widths.get(layer, default_widths[layer])} "
            f"SPACING {round(space * units)}\n" for layer, space in ROUTING_SPACING.items()) + "    ;\n")
    output = []
    for name, body in parts:
        if name == "VIAS":
            output.append(rebuild("VIAS", via_entries))
        elif name == "NONDEFAULTRULES":
            output.append(rebuild("NONDEFAULTRULES", rule_entries))
        elif name == "NETS":
            output.append(rebuild("NETS", new_nets))
        else:
            output.append(body)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("".join(output))
    header = [f"define_via {name} " + " ".join(str(value) for value in new_vias[name][1]) for name in sorted(new_vias)]
    if wide_widths:
        header += [f"define_rule {WIDE_RULE} {layer} {wide_widths.get(layer, default_widths[layer])} "
                   f"{round(space * units)}" for layer, space in ROUTING_SPACING.items()]
    with open(args.plan, "w") as stream:
        stream.write("\n".join(header + plan) + "\n")

    if args.unfixed:
        with open(args.unfixed, "w") as stream:
            stream.write("".join(f"{net}\t{row['layer']}\t{row['x']}\t{row['y']}\n" for net, row, _ in unfixed))
    if args.displace:
        with open(args.displace, "w") as stream:
            stream.write("".join(f"{name}\n" for name in sorted(displaced)))
        report.append(f"EM: {len(displaced)} nets give way and are routed again")
    for line in report:
        print(line)
    for net, row, reason in unfixed:
        print(f"EM: NOT FIXED {net} {row['kind']} {row['layer']} at ({row['x']}, {row['y']}) {row['position']} "
              f"{row['use']}%: {reason}")
    print(f"EM: {len(report)} elements fixed on {len(touched)} nets, {len(unfixed)} not fixed, "
          f"{len(new_vias)} new vias, wide rule {dict((k, v / units) for k, v in wide_widths.items())}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FixError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"EM: FAILED: {error}")
        sys.exit(1)
