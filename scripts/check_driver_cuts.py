#!/usr/bin/env python3
"""Cuts on each planned clock driver's mcon and first via, in a routed DEF."""

import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "em"))
import check_em  # noqa: E402
import net_fix  # noqa: E402

PIN_LAYER = "li1"
PIN_CUT = "mcon"
FIRST_METAL = "met1"
FIRST_CUT = "via"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS")
NET_KEYS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK", "FREQUENCY")

REACH_UM = 5.0
Driver = collections.namedtuple("Driver", "net instance pin cell cuts rows")


class CutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Geometry

def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_rect(rect, orient):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def place_in_cell(rect, size, location, orient):
    """A cell rectangle (DEF units, from the cell's lower left) placed as a component."""
    outline = turn_rect((0, 0, size[0], size[1]), orient)
    return shift(turn_rect(rect, orient), location[0] - outline[0], location[1] - outline[1])


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_rect(start, end, width):
    half = width / 2
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    ext0 = half if ext0 is None else ext0
    ext1 = half if ext1 is None else ext1
    if y0 == y1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    raise CutError(f"diagonal wire from ({x0} {y0}) to ({x1} {y1})")


# Plan

def read_plan(path):
    header = None
    drivers = []
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t")]
            if header is None:
                header = fields
                missing = {"net", "driver", "cell", "cuts"} - set(header)
                if missing:
                    raise CutError(f"{path}: the header has no column {', '.join(sorted(missing))}")
                continue
            row = dict(zip(header, fields))
            if len(fields) != len(header) or "." not in row["driver"] or not re.fullmatch(r"\d+", row["cuts"]):
                raise CutError(f"{path} line {number}: unread line {text!r}")
            instance, pin = row["driver"].rsplit(".", 1)
            if not instance or not pin or int(row["cuts"]) < 1:
                raise CutError(f"{path} line {number}: unread line {text!r}")
            key = (plain(instance), plain(pin))
            if key in seen:
                raise CutError(f"{path} line {number}: driver {row['driver']} is planned twice")
            seen.add(key)
            rows = int(row["rows"]) if row.get("rows", "").isdigit() else int(row["cuts"])
            drivers.append(Driver(row["net"], instance, pin, row["cell"], int(row["cuts"]), rows))
    if not drivers:
        raise CutError(f"{path}: the plan names no driver")
    return drivers


# Cell views

def lef_origins(paths):
    origins = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 3 and words[0] == "ORIGIN":
                origins[macro] = (float(words[1]), float(words[2]))
    return origins


def pin_shapes(cells, origins, master, pin, location, orient, units):
    cell = cells.get(master)
    if cell is None or cell["size"] is None:
        raise CutError(f"no LEF view of {master}")
    # Shapes are moved by the macro's ORIGIN first, so that they count from
    # the lower left corner that the component's location places
    dx, dy = origins.get(master, (0.0, 0.0))
    size = (round(cell["size"][0] * units), round(cell["size"][1] * units))
    shapes = []
    for owner, layer, box in cell["shapes"]:
        if owner == ("pin", plain(pin)) and layer == PIN_LAYER:
            rect = (round((box[0] + dx) * units), round((box[1] + dy) * units),
                    round((box[2] + dx) * units), round((box[3] + dy) * units))
            shapes.append(place_in_cell(rect, size, location, orient))
    if not shapes:
        raise CutError(f"pin {pin} of {master} has no {PIN_LAYER} shape")
    return shapes


# DEF

def def_header(path):
    units = None
    sections = set()
    pattern = re.compile(r"(%s) \d+ ;" % "|".join(SECTIONS))
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                sections.add(match.group(1))
    if units is None:
        raise CutError("no UNITS line in the DEF")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise CutError(f"no {name} section in the DEF")
    return units, sections


def read_vias(path, sections, tech_lef, tech_layers, units):
    tech_shapes, _ = net_fix.read_tech_vias(tech_lef, units)
    vias = {name: dict(shapes) for name, shapes in tech_shapes.items()}
    if "VIAS" in sections:
        for words in check_em.def_statements(path, "VIAS"):
            if words[0] != "-" or len(words) < 3:
                raise CutError(f"unread via {' '.join(words)}")
            name = words[1]
            text = " ".join(words)
            if "+ VIARULE " in text:
                # A cut pattern leaves cuts out of the array, which the
                # count from ROWCOL would not see, so such a via stops the check
                if "+ PATTERN " in text:
                    raise CutError(f"via {name} has a cut pattern, which is not read")
                for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                    if f"+ {key} " not in text:
                        raise CutError(f"generated via {name} has no {key}")
                vias[name] = dict(net_fix.generated_via_shapes(words, units))
            elif "+ RECT " in text and "+ POLYGON " not in text:
                shapes = collections.defaultdict(list)
                found = re.findall(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if len(found) != text.count("+ RECT "):
                    raise CutError(f"unread via {text}")
                for layer, *values in found:
                    x0, y0, x1, y1 = (int(value) for value in values)
                    shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                vias[name] = dict(shapes)
            else:
                raise CutError(f"unread via {text}")
    for name, shapes in vias.items():
        unknown = [layer for layer in shapes if layer not in tech_layers]
        if unknown:
            raise CutError(f"via {name} is on unknown layers {', '.join(unknown)}")
    return vias


def read_rules(path, sections):
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    for words in check_em.def_statements(path, "NONDEFAULTRULES"):
        if words[0] != "-":
            raise CutError(f"unread rule {' '.join(words[:6])}")
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words[:-3]):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3])
    return rules


def read_components(path):
    components = {}
    for words in check_em.def_statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise CutError(f"unread component {' '.join(words[:8])}")
        placement = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                point = words[index + 1:index + 6]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                    raise CutError(f"unread placement of {words[1]}: {' '.join(point)}")
                placement = ((int(point[1]), int(point[2])), point[4])
        key = plain(words[1])
        if key in components:
            raise CutError(f"component {words[1]} is named twice")
        components[key] = (words[1], words[2], placement)
    return components


def read_nets(path, wanted):
    nets = {}
    for words in check_em.def_statements(path, "NETS"):
        if words[0] != "-" or len(words) < 3:
            raise CutError(f"unread net {' '.join(words[:8])}")
        key = plain(words[1])
        if key in wanted:
            if key in nets:
                raise CutError(f"net {words[1]} is named twice")
            nets[key] = words
    return nets


def routing(words, via_metals):
    """Wires, patches and vias of a net: ('wire', layer, width, start, end),
    ('patch', layer, width, point, rect) and ('via', name, point, orient).
    Points are (x, y, extension or None)."""
    layer = width = last = None
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
            elif key in NET_KEYS:
                index += 3
            else:
                raise CutError(f"unread net attribute + {key}")
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            width = None
            last = None
            index += 2
            if words[index] == "TAPER":
                width = ("default",)
                index += 1
            elif words[index] == "TAPERRULE":
                width = ("rule", words[index + 1])
                index += 2
            elif re.fullmatch(r"\d+", words[index]):
                width = ("width", int(words[index]))
                index += 1
            if words[index] == "STYLE":
                raise CutError(f"wire style on {layer} is not read")
            continue
        if word == "MASK":
            index += 2
            continue
        if word in ("(", "VIRTUAL"):
            start = index + (word == "VIRTUAL")
            end = words.index(")", start)
            values = words[start + 1:end]
            if words[start] != "(" or len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise CutError(f"unread point {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if last is not None and word == "(":
                yield ("wire", layer, width, last, point)
            last = point
            index = end + 1
            continue
        if word == "RECT":
            values = words[index + 1:index + 7]
            if last is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                raise CutError(f"unread patch {' '.join(words[index:index + 7])}")
            yield ("patch", layer, width, last, tuple(int(value) for value in values[1:5]))
            index += 7
            continue
        if word == ";":
            return
        if word not in via_metals:
            raise CutError(f"via {word} has no definition")
        if last is None:
            raise CutError(f"via {word} has no point")
        orient = "N"
        if index + 1 < len(words) and words[index + 1] in ORIENTS:
            orient = words[index + 1]
            index += 1
        yield ("via", word, last, orient)
        metals = via_metals[word]
        if layer in metals and len(metals) == 2:
            layer = metals[1] if layer == metals[0] else metals[0]
        index += 1
    raise CutError(f"net {words[1]} does not end")


def net_shapes(words, vias, via_metals, rules, default_widths):
    """Metal rectangles of a net by layer, and its placed vias."""
    text = " ".join(words)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    if rule and rule.group(1) not in rules:
        raise CutError(f"net {words[1]} names the unknown rule {rule.group(1)}")
    net_widths = rules[rule.group(1)] if rule else {}

    def width_of(layer, width):
        if layer not in default_widths:
            raise CutError(f"net {words[1]} has a wire on unknown layer {layer}")
        if width is None:
            return net_widths.get(layer, default_widths[layer])
        if width[0] == "width":
            return width[1]
        if width[0] == "rule":
            if layer not in rules.get(width[1], {}):
                raise CutError(f"taper rule {width[1]} of {words[1]} has no width on {layer}")
            return rules[width[1]][layer]
        return default_widths[layer]

    metal = collections.defaultdict(list)
    placed = []
    for item in routing(words, via_metals):
        if item[0] == "wire":
            _, layer, width, start, end = item
            metal[layer].append(wire_rect(start, end, width_of(layer, width)))
        elif item[0] == "patch":
            _, layer, _, point, delta = item
            metal[layer].append((point[0] + min(delta[0], delta[2]), point[1] + min(delta[1], delta[3]),
                                 point[0] + max(delta[0], delta[2]), point[1] + max(delta[1], delta[3])))
        else:
            _, name, point, orient = item
            shapes = {layer: [shift(turn_rect(rect, orient), point[0], point[1]) for rect in rects]
                      for layer, rects in vias[name].items()}
            placed.append((name, (point[0], point[1]), shapes))
    return metal, placed


# The rule

def first_metal(seeds, metal, placed):
    """Every met1 rectangle of the net joined to the seeds through touching met1."""
    pending = list(seeds)
    reached = list(seeds)
    others = list(metal[FIRST_METAL]) + [rect for _, _, shapes in placed for rect in shapes.get(FIRST_METAL, ())]
    while pending:
        rect = pending.pop()
        left = []
        for other in others:
            if touching(rect, other):
                pending.append(other)
                reached.append(other)
            else:
                left.append(other)
        others = left
    return reached


def check_driver(driver, nets, components, cells, origins, vias, via_metals, rules, default_widths, units):
    # Plan against the DEF
    words = nets.get(plain(driver.net))
    if words is None:
        raise CutError(f"net {driver.net} is not in the DEF")
    component = components.get(plain(driver.instance))
    if component is None:
        raise CutError(f"driver {driver.instance} of {driver.net} is not in the DEF")
    _, master, placement = component
    if master != driver.cell:
        raise CutError(f"driver {driver.instance} is a {master} in the DEF and a {driver.cell} in the plan")
    if placement is None:
        raise CutError(f"driver {driver.instance} is not placed")
    if (plain(driver.instance), plain(driver.pin)) not in check_em.net_connections(words):
        raise CutError(f"pin {driver.instance}.{driver.pin} is not on net {driver.net}")
    if not any(word in ("ROUTED", "FIXED", "COVER") for word in words):
        raise CutError(f"net {driver.net} has no routing")

    # Vias on the pin and on its met1
    pins = pin_shapes(cells, origins, master, driver.pin, placement[0], placement[1], units)
    metal, placed = net_shapes(words, vias, via_metals, rules, default_widths)

    on_pin = [(point, shapes, name) for name, point, shapes in placed
              if any(net_fix.overlaps(cut, pin) for cut in shapes.get(PIN_CUT, ()) for pin in pins)]
    seeds = [rect for _, shapes, _ in on_pin for rect in shapes.get(FIRST_METAL, ())]
    reached = first_metal(seeds, metal, placed) if seeds else []
    first = [(point, shapes, name) for name, point, shapes in placed
             if any(net_fix.overlaps(cut, rect) for cut in shapes.get(FIRST_CUT, ()) for rect in reached)]

    # The first vias are those within reach of the pin's mcons, or the
    # nearest where the met1 runs further; vias beyond carry what lies
    # beyond them and are left to the EM check
    def distance(point):
        return min(abs(point[0] - mcon[0]) + abs(point[1] - mcon[1]) for mcon, _, _ in on_pin)
    if on_pin and first:
        near = [item for item in first if distance(item[0]) <= REACH_UM * units]
        first = near or [min(first, key=lambda item: distance(item[0]))]

    mcon_cuts = [(len(shapes[PIN_CUT]), point) for point, shapes, _ in on_pin]
    via_cuts = [(len(shapes[FIRST_CUT]), point) for point, shapes, _ in first]
    short = [(PIN_CUT, name, point, len(shapes[PIN_CUT])) for point, shapes, name in on_pin
             if len(shapes[PIN_CUT]) < driver.rows]
    short += [(FIRST_CUT, name, point, len(shapes[FIRST_CUT])) for point, shapes, name in first
              if len(shapes[FIRST_CUT]) < driver.rows]
    counts = [cuts for cuts, _ in mcon_cuts + via_cuts]
    # A net routed on met1 alone has no first via to count
    met1_only = not any(shapes.get(FIRST_CUT) for _, _, shapes in placed)
    fewest = min(counts) if mcon_cuts and (via_cuts or met1_only) else 0
    return {"driver": driver, "mcon": mcon_cuts, "via": via_cuts, "fewest": fewest,
            "below": fewest < driver.cuts, "short": short}


# Report

def describe(result, units):
    def cuts(found):
        if not found:
            return "none"
        return ", ".join(f"{count} at ({x / units:.3f} {y / units:.3f})" for count, (x, y) in sorted(found))
    driver = result["driver"]
    state = "below plan" if result["below"] else "ok"
    return (f"{state}: {driver.net} {driver.instance}.{driver.pin} planned {driver.cuts}, "
            f"mcon cuts {cuts(result['mcon'])}; via cuts {cuts(result['via'])}")


# Check

def check(args):
    units, sections = def_header(args.def_file)
    tech_layers, _, _ = check_em.read_tech_lef(args.tech_lef)
    for layer, kind in ((PIN_LAYER, "ROUTING"), (PIN_CUT, "CUT"), (FIRST_METAL, "ROUTING"), (FIRST_CUT, "CUT")):
        if tech_layers.get(layer, {}).get("type") != kind:
            raise CutError(f"the technology LEF has no {kind.lower()} layer {layer}")
    default_widths = {name: round(layer["width"] * units) for name, layer in tech_layers.items()
                      if layer["type"] == "ROUTING" and layer["width"]}

    drivers = read_plan(args.plan)
    vias = read_vias(args.def_file, sections, args.tech_lef, tech_layers, units)
    via_metals = {name: [layer for layer in shapes if tech_layers[layer]["type"] == "ROUTING"]
                  for name, shapes in vias.items()}
    rules = read_rules(args.def_file, sections)
    cells = net_fix.read_cell_shapes(args.cell_lef)
    origins = lef_origins(args.cell_lef)
    components = read_components(args.def_file)
    nets = read_nets(args.def_file, {plain(driver.net) for driver in drivers})
    return units, [check_driver(driver, nets, components, cells, origins, vias, via_metals, rules,
                                default_widths, units) for driver in drivers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="TSV of net, driver, cell and cuts")
    parser.add_argument("--report", required=True)
    parser.add_argument("--targets", help="write every element below the plan's rows as a list for net_fix.py")
    parser.add_argument("--below-plan-only", action="store_true",
                        help="list only the elements below the planned cuts, not those between them and the rows")
    args = parser.parse_args()

    # Any failure to read stops the check with exit 2, never a pass
    try:
        units, results = check(args)
    except Exception as error:
        message = f"driver cuts: ERROR: {error}"
        print(message)
        try:
            with open(args.report, "w") as stream:
                print(message, file=stream)
        except OSError:
            pass
        return 2

    # Summary
    below = [result for result in results if result["below"]]
    spread = collections.Counter(result["fewest"] for result in results)
    counts = ", ".join(f"{cuts} cut{'s' if cuts != 1 else ''} {spread[cuts]}"
                       for cuts in range(min(spread), max(spread) + 1))
    tail = [f"drivers by fewest cuts on the mcon and first vias: {counts}",
            f"driver cuts: {len(results)} drivers, {len(below)} below plan"]
    with open(args.report, "w") as stream:
        for result in results:
            print(describe(result, units), file=stream)
        print("\n".join(tail), file=stream)
    for result in below:
        print(describe(result, units))
    print("\n".join(tail))
    if args.targets:
        with open(args.targets, "w") as stream:
            bound = "cuts" if args.below_plan_only else "rows"
            stream.write(f"# Generated by scripts/check_driver_cuts.py: tree driver cuts below the plan's {bound}\n")
            stream.write("net\tdriver\tkind\tlayer\tname\twidth\tx\ty\tx1\ty1\tposition\tuse\tcuts\tmin_cuts\n")
            listed = 0
            for result in results:
                driver = result["driver"]
                for layer, name, (x, y), count in result["short"]:
                    if args.below_plan_only and count >= driver.cuts:
                        continue
                    position = f"{x / units:.3f}\t{y / units:.3f}"
                    stream.write(f"{driver.net}\t{driver.instance}.{driver.pin}\tvia\t{layer}\t{name}\t1\t{position}\t"
                                 f"{position}\tdriver\t100\t{driver.rows}\t{driver.cuts}\n")
                    listed += 1
        print(f"driver cuts: {listed} cuts listed below the plan's {bound}")
        return 0
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
