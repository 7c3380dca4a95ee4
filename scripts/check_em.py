#!/usr/bin/env python3
"""Electromigration check of a routed layout at 100 C."""

import argparse
import collections
import csv
import fnmatch
import math
import re
import sys

import em_tree

BOLTZMANN_EV = 8.617333262e-5
KIT_KELVIN = 363.15
HOT_KELVIN = 373.15
ACTIVATION_EV = 1.2
EXPONENT = 2.0
SUPPLY_VOLTS = 1.95
TYPICAL_VOLTS = 1.8
LEAKAGE_ALLOWANCE = 1.05
CORE_PERIOD_S = 12.0e-9
GLITCH_FACTOR = 3.0
ARRAY_SHARE = 1.25
CELL_FEED_LAYERS = {"met1", "met1-met2", "met2-met3", "met3-met4"}


class CheckError(Exception):
    pass


def derating(exponent):
    return math.exp(-(ACTIVATION_EV / (exponent * BOLTZMANN_EV)) * (1.0 / KIT_KELVIN - 1.0 / HOT_KELVIN))


# Technology LEF: layers, limits and via definitions

def read_tech_lef(path):
    layers = {}
    vias = {}
    layer = via = None
    order = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None, "dc": None, "ac": None,
                     "area_cap": 0.0, "edge_cap": 0.0}
            layers[words[1]] = layer
            order.append(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = {"layers": [], "cuts": 0}
            vias[words[1]] = via
            layer = None
        elif words[0] == "END":
            if via is not None and len(words) == 2 and words[1] in vias:
                via = None
            elif layer is not None and len(words) == 2 and words[1] == layer["name"]:
                layer = None
        elif via is not None and words[0] == "LAYER":
            via["layers"].append(words[1])
            via["current"] = words[1]
        elif via is not None and words[0] == "RECT":
            if layers.get(via.get("current"), {}).get("type") == "CUT":
                via["cuts"] += 1
        elif layer is not None:
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and layer["width"] is None and len(words) == 3:
                layer["width"] = float(words[1])
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layer["dc"] = float(words[2])
            elif words[:2] == ["ACCURRENTDENSITY", "RMS"]:
                layer["ac"] = float(words[2])
            elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layer["area_cap"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                layer["edge_cap"] = float(words[1])
    return layers, order, vias


def limits_at_100c(layers, order):
    factor = derating(EXPONENT)
    limits = {}
    previous_metal = None
    for name in order:
        layer = layers[name]
        if layer["type"] == "ROUTING":
            if layer["dc"] is not None or layer["ac"] is not None:
                if layer["dc"] is None or layer["ac"] is None:
                    raise CheckError(f"layer {name} has only one of its DC and AC limits")
                limits[name] = {"dc": layer["dc"] * factor, "ac": layer["ac"] * factor,
                                "unit": "mA/um", "ratio": layer["ac"] / layer["dc"]}
            previous_metal = name
        elif layer["type"] == "CUT" and layer["dc"] is not None:
            below = limits.get(previous_metal)
            if below is None:
                # mcon sits on li1, which has no figure, so it takes met1's ratio
                below = {"ratio": next(layers[m]["ac"] / layers[m]["dc"] for m in order
                                       if layers[m]["type"] == "ROUTING" and layers[m]["ac"])}
            limits[name] = {"dc": layer["dc"] * factor, "ac": layer["dc"] * factor * below["ratio"],
                            "unit": "mA/cut"}
    return limits


# DEF

def def_statements(path, section):
    inside = False
    text = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if not inside:
        raise CheckError(f"no {section} section")
    raise CheckError(f"{section} section does not end")


def read_def(path, tech_vias, tech_layers):
    units = None
    vias = {name: (via["layers"], via["cuts"]) for name, via in tech_vias.items()}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            break
    if units is None:
        raise CheckError("no UNITS line in the DEF")
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        text = " ".join(words)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if not match:
            raise CheckError(f"via {name} has no LAYERS")
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        vias[name] = ([match.group(1), match.group(2), match.group(3)], cuts)
    rules = {}
    for words in def_statements(path, "NONDEFAULTRULES"):
        if words[0] == "-":
            rule = rules.setdefault(words[1], {})
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rule[words[index + 1]] = int(words[index + 3]) / units
    return units, vias, rules


def via_metals(vias, tech_layers):
    return {name: [layer for layer in layers if tech_layers.get(layer, {}).get("type") == "ROUTING"]
            for name, (layers, _) in vias.items()}


def via_cut_layer(layers, tech_layers):
    cuts = [name for name in layers if tech_layers.get(name, {}).get("type") == "CUT"]
    if len(cuts) != 1:
        raise CheckError(f"via layers {layers} hold no single cut layer")
    return cuts[0]


def route_tokens(words, start, via_metals):
    """Walk a net's routing from words[start:], giving ('wire', layer, p0, p1,
    width or None), ('box', layer, rectangle) and ('via', name, point)."""
    layer = width = None
    last = None
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            width = None
            last = None
            index += 2
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            elif index < len(words) and words[index] == "TAPER":
                # A taper takes the layer's default width, not the net's rule
                width = "taper"
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                width = ("rule", words[index + 1])
                index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"unread point {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                yield ("wire", layer, last, (x, y), width)
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            index = end + 1
            continue
        if word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            last = (int(values[0]), int(values[1]))
            index = end + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif key in ("SHAPE", "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "STYLE", "MASK"):
                index += 3
            elif key == "RECT":
                layer = words[index + 2]
                values = [words[index + 4], words[index + 5], words[index + 8], words[index + 9]]
                x0, y0, x1, y1 = (int(value) for value in values)
                yield ("box", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                last = None
                index += 11
            else:
                raise CheckError(f"unread net attribute + {key}")
            continue
        if word == ";":
            return
        yield ("via", word, last)
        metals = via_metals.get(word, ())
        if layer in metals and len(metals) == 2:
            layer = metals[1] if layer == metals[0] else metals[0]
        index += 1


# Supply

def special_geometry(path, units, vias, tech_layers):
    wires = collections.defaultdict(list)
    placed_vias = collections.defaultdict(list)
    for words in def_statements(path, "SPECIALNETS"):
        if words[0] != "-":
            continue
        net = words[1]
        start = words.index("+")
        for item in route_tokens(words, start, via_metals(vias, tech_layers)):
            if item[0] == "box":
                _, layer, box = item
                width = min(box[2] - box[0], box[3] - box[1])
                wires[(net, layer)].append((box, width / units, box[2] - box[0] > box[3] - box[1]))
            elif item[0] == "wire":
                _, layer, (x0, y0), (x1, y1), width = item
                if width is None:
                    raise CheckError(f"special wire of {net} on {layer} has no width")
                half = width / 2
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                horizontal = y0 == y1 and x0 != x1
                wires[(net, layer)].append((box, width / units, horizontal))
            elif item[0] == "via":
                _, name, point = item
                if name not in vias:
                    raise CheckError(f"special via {name} of {net} has no definition")
                layers, cuts = vias[name]
                metals = [name for name in layers if tech_layers[name]["type"] == "ROUTING"]
                placed_vias[(net, tuple(metals))].append((point, name, cuts))
    return wires, placed_vias


def macro_outlines(path, macro_sizes, units):
    outlines = []
    for words in def_statements(path, "COMPONENTS"):
        if words[0] == "-" and words[2] in macro_sizes and ("FIXED" in words or "PLACED" in words):
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            orient = words[at + 4]
            width, height = macro_sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x, y, x + width * units, y + height * units))
    return outlines


def macro_instances(path, macro_sizes):
    return {words[1].replace("\\", "") for words in def_statements(path, "COMPONENTS")
            if words[0] == "-" and words[2] in macro_sizes}


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def check_supply(args, units, tech_layers, vias, limits, report, shortest_slew):
    wires, placed_vias = special_geometry(args.def_file, units, vias, tech_layers)
    outlines = macro_outlines(args.def_file, read_macro_sizes(args.macro_lef), units)
    scale = SUPPLY_VOLTS / TYPICAL_VOLTS * LEAKAGE_ALLOWANCE
    crest = math.sqrt(4 * CORE_PERIOD_S / (3 * shortest_slew))
    bucket = 20 * units

    for net in args.supply:
        index = collections.defaultdict(list)
        for (wire_net, layer), items in wires.items():
            if wire_net != net:
                continue
            for box, width, horizontal in items:
                for bx in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                    for by in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                        index[(layer, bx, by)].append((box, width, horizontal))
        # Vias of one crossing, within 2 um of each other, form a group. The
        # solver may join them into one connection, so a group's current is
        # the sum of its connections and is shared among all its cuts.
        via_index = collections.defaultdict(list)
        groups = []
        for (via_net, metals), items in placed_vias.items():
            if via_net != net:
                continue
            for point, name, cuts in sorted(items):
                near = [item for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for item in via_index[(metals, point[0] // bucket + dx, point[1] // bucket + dy)]
                        if abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]) <= 2 * units]
                joined = {item[3] for item in near}
                if joined:
                    group = min(joined)
                    for other in joined - {group}:
                        if groups[other] is not groups[group]:
                            groups[group]["vias"] += groups[other]["vias"]
                            groups[other] = groups[group]
                else:
                    group = len(groups)
                    groups.append({"vias": [], "amps": 0.0, "metals": metals})
                groups[group]["vias"].append((point, name, cuts))
                via_index[(metals, point[0] // bucket, point[1] // bucket)].append((point, name, cuts, group))

        path = f"{args.signoff}/ir/{net}.current.csv"
        rows = 0
        left_out = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or "Current" not in header[6]:
                raise CheckError(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    raise CheckError(f"{path}: unread line {row}")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(value) * units) for value in (row[1], row[2], row[4], row[5]))
                amps = abs(float(row[6])) * scale
                rows += 1
                if layer0 == layer1:
                    mid = ((x0 + x1) / 2, (y0 + y1) / 2)
                    horizontal = y0 == y1 and x0 != x1
                    found = [(width, wire_horizontal) for box, width, wire_horizontal
                             in index[(layer0, int(mid[0] // bucket), int(mid[1] // bucket))]
                             if box[0] <= mid[0] <= box[2] and box[1] <= mid[1] <= box[3]]
                    if not found:
                        if any(o[0] <= mid[0] <= o[2] and o[1] <= mid[1] <= o[3] for o in outlines):
                            left_out += 1
                            continue
                        raise CheckError(f"{net} segment on {layer0} at {mid[0] / units:.2f} "
                                         f"{mid[1] / units:.2f} lies on no supply wire")
                    along = [width for width, wire_horizontal in found if wire_horizontal == horizontal]
                    width = max(along) if along else max(width for width, _ in found)
                    where = f"{layer0} ({x0 / units:.2f}, {y0 / units:.2f})-({x1 / units:.2f}, {y1 / units:.2f})"
                    report.add("supply", net, layer0, "avg", f"{net} {where} w={width:g}",
                               amps * 1e3 / width, limits[layer0]["dc"])
                    if layer0 in CELL_FEED_LAYERS:
                        report.add("supply", net, layer0, "rms", f"{net} {where} w={width:g}",
                                   amps * crest * 1e3 / width, limits[layer0]["ac"])
                else:
                    metals = (layer0, layer1)
                    point = (x0, y0)
                    # The solver's via nodes sit on each layer's own grid, so the
                    # via stands where the lower node's x meets the upper node's y
                    # or near one of the nodes
                    points = [(x0, y0), (x1, y1), (x0, y1), (x1, y0)]
                    candidates = [item for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                                  for item in via_index[(metals, x0 // bucket + dx, y0 // bucket + dy)]]
                    distance = lambda item: min(abs(item[0][0] - x) + abs(item[0][1] - y) for x, y in points)
                    near = min(candidates, key=distance) if candidates else None
                    if near is None or distance(near) > units:
                        raise CheckError(f"{net} via {layer0}-{layer1} at {x0 / units:.2f} "
                                         f"{y0 / units:.2f} has no via in the DEF")
                    groups[near[3]]["amps"] += amps
        seen = set()
        for group in groups:
            if id(group) in seen or not group["amps"]:
                continue
            seen.add(id(group))
            cuts = sum(item[2] for item in group["vias"])
            (x, y), name, _ = min(group["vias"])
            cut_layer = via_cut_layer(vias[name][0], tech_layers)
            share = ARRAY_SHARE if cuts > 1 else 1.0
            per_cut = group["amps"] * 1e3 / cuts * share
            where = f"{net} {name} x{cuts} in {len(group['vias'])} vias at ({x / units:.2f}, {y / units:.2f})"
            report.add("supply", net, cut_layer, "avg", where, per_cut, limits[cut_layer]["dc"])
            if "-".join(group["metals"]) in CELL_FEED_LAYERS:
                report.add("supply", net, cut_layer, "rms", where, per_cut * crest, limits[cut_layer]["ac"])
        if rows == 0:
            raise CheckError(f"{path} holds no segment")
        report.note(f"supply {net}: {rows} segments and vias, {left_out} inside macros left out")


# Signal and clock nets

def read_spef_caps(path):
    names = {}
    ground = collections.defaultdict(float)
    coupling = collections.defaultdict(float)
    section = None
    net = None
    units = {"PF": 1.0, "FF": 1e-3}
    scale = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * units[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                section = None
            elif key == "*CAP":
                section = "cap"
            elif key in ("*CONN", "*RES", "*END", "*PORTS"):
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "cap":
                if len(words) == 3:
                    ground[net] += float(words[2]) * scale
                elif len(words) == 4:
                    coupling[net] += float(words[3]) * scale
                else:
                    raise CheckError(f"{path}: unread capacitance line {line.strip()}")
    if scale is None or not ground:
        raise CheckError(f"{path}: no capacitance read")
    return ground, coupling


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        # The file ends with the code that applies the rates to the timer
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise CheckError(f"{path}: unread line {line.strip()[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        rates[name] = float(match.group(2))
    if not rates:
        raise CheckError(f"{path}: no activity read")
    return rates


def read_net_table(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "slew_ns", "pin_cap_pf", "cell", "input_slew_ns"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}: unread line {line.strip()}")
            name, driver, slew, pin_cap, cell, input_slew = fields
            nets[name.replace("\\", "")] = (driver.replace("\\", ""), float(slew) if slew else None, float(pin_cap),
                                            cell, float(input_slew) if input_slew else None)
    return nets


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise CheckError("unbalanced braces in the Liberty")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def read_transitions(path, cells):
    """Output transition tables of the named cells: {(cell, pin): [(in, load, values)]}."""
    text = open(path).read()
    tables = {}
    for cell in cells:
        match = re.search(r'cell \("?' + re.escape(cell) + r'"?\) \{', text)
        if not match:
            continue
        body = text[match.start():group_end(text, match.start())]
        for pin_match in re.finditer(r'\n\s*pin \("?([^")]+)"?\) \{', body):
            pin_body = body[pin_match.start():group_end(body, pin_match.start())]
            if not re.search(r'direction : "?output"?', pin_body):
                continue
            found = []
            for table in re.finditer(r"(rise|fall)_transition \(", pin_body):
                table_body = pin_body[table.start():group_end(pin_body, table.start())]
                numbers = {}
                for key in ("index_1", "index_2", "values"):
                    field = re.search(key + r'\s*\(([^)]*)\)', table_body)
                    if not field:
                        raise CheckError(f"{cell}/{pin_match.group(1)}: transition table without {key}")
                    numbers[key] = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", field.group(1))]
                width = len(numbers["index_2"])
                rows = [numbers["values"][i:i + width] for i in range(0, len(numbers["values"]), width)]
                if len(rows) != len(numbers["index_1"]):
                    raise CheckError(f"{cell}/{pin_match.group(1)}: transition table of the wrong size")
                found.append((numbers["index_1"], numbers["index_2"], rows))
            if found:
                tables[(cell, pin_match.group(1))] = found
    return tables


def interpolate(axis, value):
    """Index and fraction for linear interpolation, extrapolating at both ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value < axis[i + 1]),
                                           len(axis) - 2)))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def fastest_transition(tables, input_slew, load):
    """The driver's fastest output transition, in ns, into load pF."""
    best = None
    for index_1, index_2, rows in tables:
        i, fi = interpolate(index_1, input_slew)
        j, fj = interpolate(index_2, load)
        row = [rows[i][k] * (1 - fi) + rows[min(i + 1, len(rows) - 1)][k] * fi for k in range(len(index_2))]
        value = row[j] * (1 - fj) + row[min(j + 1, len(row) - 1)] * fj
        best = value if best is None else min(best, value)
    return best


def read_pin_table(path):
    pins = collections.defaultdict(dict)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "instance", "pin", "cap_pf"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}: unread line {line.strip()}")
            net, instance, pin, cap = fields
            pins[net.replace("\\", "")][(instance.replace("\\", ""), pin.replace("\\", ""))] = float(cap)
    return pins


def net_connections(words):
    """The ( instance pin ) pairs of a NETS statement, PIN for a port."""
    pairs = []
    index = 2
    while index < len(words) and words[index] == "(":
        pairs.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
        index += 4
    return pairs


def check_signals(args, units, tech_layers, vias, rules, limits, report, whole_report, clock_rate, detail):
    detail_above = args.detail_above / 100.0
    spefs = [read_spef_caps(path) for path in args.spef]
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    table = read_net_table(args.nets)
    pin_caps = read_pin_table(args.pins)
    transitions = read_transitions(args.liberty, {cell for _, _, _, cell, _ in table.values() if cell})
    cells = em_tree.read_cell_pins(args.cell_lef + args.macro_lef)
    placed = em_tree.read_placements(def_statements, args.def_file)
    ports = em_tree.read_port_shapes(def_statements, args.def_file)
    # The macros' unloaded outputs read 1 ps, which no cell drives
    macros = macro_instances(args.def_file, read_macro_sizes(args.macro_lef))
    slews = [slew for driver, slew, pin_cap, _, _ in table.values()
             if slew and pin_cap > 0 and driver.rsplit(".", 1)[0] not in macros]
    if not slews:
        raise CheckError("no driver transition in the net table")
    shortest = min(slews)

    def layer_weight(layer, width):
        data = tech_layers.get(layer, {})
        return data.get("area_cap", 0.0) * width + 2 * data.get("edge_cap", 0.0)

    def pin_shapes(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise CheckError(f"port {pin} has no shape in the DEF")
            return ports[pin]
        if instance not in placed:
            raise CheckError(f"instance {instance} is not placed")
        master, origin, orient = placed[instance]
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            raise CheckError(f"no LEF view of {master}")
        return [(layer, em_tree.place_rect(rect, cell["size"], origin, orient, units))
                for layer, rect in cell["pins"].get(pin, ())]

    counts = collections.Counter()
    positions = collections.Counter()
    metals_of_vias = via_metals(vias, tech_layers)
    for words in def_statements(args.def_file, "NETS"):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        text = " ".join(words)
        kind = "clock" if "+ USE CLOCK" in text else "signal"
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        widths = rules.get(rule.group(1), {}) if rule else {}
        if name not in table:
            raise CheckError(f"net {name} is not in the net table")
        driver, slew, pin_cap, cell, input_slew = table[name]
        if slew is None:
            slew = shortest
            counts["no transition"] += 1
        rate = activity.get(driver)
        if rate is None:
            rate = clock_rate
            counts["no activity"] += 1
        if kind == "signal":
            rate *= GLITCH_FACTOR
        ground = max(spef[0].get(name, 0.0) for spef in spefs)
        coupling = 2 * max(spef[1].get(name, 0.0) for spef in spefs)
        wire_cap = ground + coupling
        if "ROUTED" not in words and "FIXED" not in words:
            counts["unrouted"] += 1
            continue
        counts[kind] += 1

        # Routing
        wires = []
        placed_vias = []
        start = next(i for i, word in enumerate(words) if word in ("ROUTED", "FIXED"))
        for item in route_tokens(words, start, metals_of_vias):
            if item[0] == "wire":
                _, layer, p0, p1, width = item
                if layer not in tech_layers or tech_layers[layer]["type"] != "ROUTING":
                    raise CheckError(f"wire of {name} on unknown layer {layer}")
                if width == "taper":
                    width_um = tech_layers[layer]["width"]
                elif isinstance(width, tuple):
                    if layer not in rules.get(width[1], {}):
                        raise CheckError(f"taper rule {width[1]} of {name} has no width on {layer}")
                    width_um = rules[width[1]][layer]
                elif width:
                    width_um = width / units
                else:
                    width_um = widths.get(layer, tech_layers[layer]["width"])
                wires.append((layer, p0, p1, width_um))
            elif item[0] == "via":
                _, via_name, point = item
                if via_name not in vias:
                    raise CheckError(f"via {via_name} on {name} has no definition")
                layers, cuts = vias[via_name]
                metals = metals_of_vias[via_name]
                if len(metals) != 2 or point is None:
                    raise CheckError(f"via {via_name} on {name} is not read")
                placed_vias.append((via_name, point, metals[0], metals[1], via_cut_layer(layers, tech_layers), cuts))

        # Loads and the driver
        pins = {}
        net_pins = pin_caps.get(name, {})
        for instance, pin in net_connections(words):
            key = f"{instance}.{pin}" if instance != "PIN" else pin
            pins[key] = (net_pins.get((instance, pin), 0.0), pin_shapes(instance, pin))
        if driver and driver not in pins:
            raise CheckError(f"driver {driver} of {name} is not among its connections")
        whole = wire_cap + pin_cap
        # Coupling is not placed along the net, so every element takes all of it
        leftover = max(0.0, whole - wire_cap - sum(cap for key, (cap, _) in pins.items() if key != driver))
        elements, summary, _ = em_tree.build_tree(wires, placed_vias, pins, driver or None, ground,
                                                  coupling + leftover, layer_weight, units)
        driver_tables = transitions.get((cell, driver.rsplit(".", 1)[-1])) if cell else None
        if driver_tables is None:
            counts["drivers without a transition table"] += 1
        if not summary["rooted"]:
            counts["driver not on the tree"] += 1
        if summary["unattached"]:
            counts["pins not on the tree"] += len(summary["unattached"])
        if summary["loops"]:
            counts["nets with loops"] += 1
        if summary["through_pins"]:
            counts["nets routed through a pin"] += 1

        # Currents
        scale = SUPPLY_VOLTS * 1e-12 * 1e3
        whole_factor = math.sqrt(4 * rate / (3 * slew * 1e-9))
        for element in elements:
            if element.layer not in limits:
                continue
            charge = whole if element.whole else element.charge
            # A branch charged from the driver's pin may see a faster edge
            # than the whole net's, as fast as the driver into its own load
            edge = slew
            if not element.whole and driver_tables:
                edge = min(slew, max(0.001, fastest_transition(driver_tables, input_slew or 0.0, charge)))
            rms_factor = math.sqrt(4 * rate / (3 * edge * 1e-9))
            positions[element.position] += 1
            x, y = element.p0[1:]
            x1, y1 = element.p1[1:]
            if element.kind == "wire":
                where = (f"{name} {element.layer} w={element.width:g} at ({x / units:.2f}, {y / units:.2f}) "
                         f"{element.position}")
                divisor = element.width
            else:
                where = (f"{name} {element.name} x{element.width} at ({x / units:.2f}, {y / units:.2f}) "
                         f"{element.position}")
                divisor = element.width / (ARRAY_SHARE if element.width > 1 else 1.0)
            for measure, factor, factor_whole in (("rms", rms_factor, whole_factor), ("avg", rate, rate)):
                limit = limits[element.layer]["ac" if measure == "rms" else "dc"]
                value = charge * scale * factor / divisor
                value_whole = whole * scale * factor_whole / divisor
                report.add(kind, name, element.layer, measure, where, value, limit)
                whole_report.add(kind, name, element.layer, measure, where, value_whole, limit)
                if detail and max(value_whole, value) > limit * detail_above:
                    detail.write(f"{name}\t{kind}\t{element.kind}\t{element.layer}\t{element.name}\t"
                                 f"{element.width:g}\t{x / units:.3f}\t{y / units:.3f}\t{x1 / units:.3f}\t"
                                 f"{y1 / units:.3f}\t{element.position}\t"
                                 f"{measure}\t{limit:.4f}\t{value_whole:.4f}\t{value:.4f}\t"
                                 f"{value_whole / limit * 100:.1f}\t{value / limit * 100:.1f}\n")
    report.note("nets: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    report.note("judged elements by position: " + ", ".join(f"{key} {value}" for key, value in sorted(positions.items())))
    report.note(f"shortest cell output transition at the fast corner {shortest * 1e3:.1f} ps")
    if counts["clock"] == 0 or counts["signal"] == 0:
        raise CheckError("no clock or no signal net read from the DEF")
    return shortest


# Report

class Report:
    def __init__(self, keep_failures=True):
        self.worst = {}
        self.failures = []
        self.notes = []
        self.keep_failures = keep_failures

    def add(self, kind, item, layer, measure, where, value, limit):
        use = value / limit
        key = (kind, layer, measure)
        if key not in self.worst or use > self.worst[key][0]:
            self.worst[key] = (use, value, limit, where)
        if use > 1.0 and self.keep_failures:
            self.failures.append((use, kind, item, layer, measure, value, limit, where))

    def note(self, text):
        self.notes.append(text)

    def table(self, stream, units):
        n1 = derating(EXPONENT) / derating(1.0)
        kit = derating(EXPONENT)
        print(f"{'class':7} {'layer':6} {'measure':7} {'value':>9} {'limit':>9} {'unit':7} {'use':>7} {'margin':>7} "
              f"{'use n=1':>7} {'use 90C':>7}  worst item", file=stream)
        for (kind, layer, measure), (use, value, limit, where) in sorted(self.worst.items()):
            print(f"{kind:7} {layer:6} {measure:7} {value:9.4f} {limit:9.4f} {units[layer]:7} {use * 100:6.1f}% "
                  f"{(1 - use) * 100:6.1f}% {use * n1 * 100:6.1f}% {use * kit * 100:6.1f}%  {where}", file=stream)
        print(file=stream)

    def write(self, stream, limits, open_rows, layout, whole=None):
        n1 = derating(EXPONENT) / derating(1.0)
        units = {name: limit["unit"] for name, limit in limits.items()}
        print(f"EM at 100 C: Ea {ACTIVATION_EV} eV, n {EXPONENT:g}, factor {derating(EXPONENT):.4f} "
              f"(n = 1: {derating(1.0):.4f}); supply currents x {SUPPLY_VOLTS / TYPICAL_VOLTS * LEAKAGE_ALLOWANCE:.4f}; "
              f"signal activity x {GLITCH_FACTOR:g}", file=stream)
        for text in self.notes:
            print(text, file=stream)
        print(file=stream)
        # The last use columns read the value against the limit at n = 1 and
        # against the kit's own 90 C figure, for reading only
        self.table(stream, units)
        if whole is not None:
            print("For comparison, every signal and clock element charged with its whole net:", file=stream)
            whole.table(stream, units)

        # Items over their limits, each either listed as open or failing
        kit = derating(EXPONENT)
        listed = [row for row in open_rows
                  if any(fnmatch.fnmatchcase(layout, pattern) for pattern in row[0].split(","))]
        used = set()
        unlisted = 0
        self.failures.sort(reverse=True)
        for number, (use, kind, item, layer, measure, value, limit, where) in enumerate(self.failures):
            rows = [row for row in listed if fnmatch.fnmatchcase(item, row[1])]
            used.update(rows)
            unlisted += not rows
            if number < 200:
                state = "OPEN" if rows else "OVER"
                print(f"{state} {kind} {layer} {measure} {value:.4f} against {limit:.4f} ({use * 100:.1f}%, "
                      f"{use * kit * 100:.1f}% of the kit's 90 C figure) {where}", file=stream)
        if len(self.failures) > 200:
            print(f"... and {len(self.failures) - 200} more over their limits", file=stream)
        stale = [row for row in listed if row not in used]
        for row in stale:
            print(f"STALE open row em:{row[0]}:{row[1]} covers no item over its limit", file=stream)

        worst = max(self.worst.values())[0] if self.worst else 0
        figure = (f"highest use {worst * 100:.1f}%, {len(self.failures)} items over their limits, "
                  f"{len(self.failures) - unlisted} of them listed as open")
        if unlisted or stale:
            verdict = "FAIL"
            figure += f", {unlisted} not listed, {len(stale)} stale rows"
        elif self.failures:
            verdict = "OPEN"
        else:
            verdict = "PASS"
        print(f"{verdict}: {figure}", file=stream)
        return verdict


def read_open_rows(path):
    rows = []
    if not path:
        return rows
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or not words[0].startswith("em:"):
            continue
        parts = words[0].split(":")
        if len(parts) != 3 or len(words) < 2:
            raise CheckError(f"{path}: open row {words[0]} needs em:LAYOUT:ITEM and a reason")
        rows.append((parts[1], parts[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with ir and activity")
    parser.add_argument("--spef", action="append", required=True, help="fast and slow corner parasitics")
    parser.add_argument("--nets", required=True, help="net table from em_nets.tcl")
    parser.add_argument("--pins", required=True, help="load table from em_nets.tcl")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell LEF, for pin shapes")
    parser.add_argument("--liberty", required=True, help="fast corner Liberty, for the drivers' transitions")
    parser.add_argument("--detail", help="every element over its limit with its whole net's charge")
    parser.add_argument("--detail-above", type=float, default=100.0,
                        help="use of the limit in percent above which --detail lists an element")
    parser.add_argument("--supply", action="append", default=[])
    parser.add_argument("--period-ns", default="12.0", help="core_clk's period, for the supplies' crest factor")
    parser.add_argument("--clock-rate", type=float, help="clock transitions a second, by default two a period")
    parser.add_argument("--pending", help="open rows em:LAYOUT:ITEM")
    parser.add_argument("--layout", default="", help="this layout's name in the open rows")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global CORE_PERIOD_S
    CORE_PERIOD_S = float(f"{args.period_ns}e-9")
    if args.clock_rate is None:
        args.clock_rate = 2 / CORE_PERIOD_S

    try:
        tech_layers, order, tech_vias = read_tech_lef(args.tech_lef)
        limits = limits_at_100c(tech_layers, order)
        units, vias, rules = read_def(args.def_file, tech_vias, tech_layers)
        open_rows = read_open_rows(args.pending)
        report = Report()
        whole = Report(keep_failures=False)
        detail = open(args.detail, "w") if args.detail else None
        if detail:
            detail.write("net\tclass\tkind\tlayer\tname\twidth_or_cuts\tx\ty\tx1\ty1\tposition\tmeasure\tlimit\t"
                         "whole\tdownstream\twhole_use\tdownstream_use\n")
        shortest = check_signals(args, units, tech_layers, vias, rules, limits, report, whole, args.clock_rate,
                                 detail)
        if detail:
            detail.close()
        if not args.supply:
            raise CheckError("no supply net named")
        check_supply(args, units, tech_layers, vias, limits, report, shortest * 1e-9)
    except (CheckError, em_tree.TreeError, OSError, ValueError, KeyError, StopIteration,
            ZeroDivisionError) as error:
        with open(args.report, "w") as stream:
            print(f"FAIL: the check could not run: {error}", file=stream)
        print(f"FAIL: the check could not run: {error}")
        return 1

    with open(args.report, "w") as stream:
        verdict = report.write(stream, limits, open_rows, args.layout, whole)
    with open(args.report) as stream:
        sys.stdout.write(stream.read())
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
