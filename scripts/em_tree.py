"""Routed tree of a net: the charge that each wire piece and via carries."""

import collections


class TreeError(Exception):
    pass


# Cell and macro pins

def read_cell_pins(paths):
    """Pin shapes of every macro in the LEFs, in um, by macro and pin."""
    cells = {}
    for path in paths:
        macro = pin = layer = None
        in_obs = False
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": collections.defaultdict(list)}
                cells[words[1]] = macro
                pin = layer = None
                in_obs = False
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                layer = None
            elif words[0] == "OBS":
                in_obs = True
                layer = None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and layer is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                macro["pins"][pin].append((layer, tuple(values)))
            elif pin is not None and layer is not None and words[0] == "POLYGON":
                values = [float(word) for word in words[1:] if word != ";"]
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return cells


def place_rect(rect, size, origin, orient, units):
    """A cell's rectangle in um, placed at origin (DEF units) with orient."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise TreeError(f"orientation {orient} is not handled")
    return (origin[0] + round(corners[0] * units), origin[1] + round(corners[1] * units),
            origin[0] + round(corners[2] * units), origin[1] + round(corners[3] * units))


def read_placements(def_statements, path):
    placed = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                placed[words[1].replace("\\", "")] = (words[2], (int(words[at + 2]), int(words[at + 3])),
                                                      words[at + 5])
                break
    return placed


def read_port_shapes(def_statements, path):
    """Shapes of the block's signal ports, in DEF units."""
    ports = {}
    for words in def_statements(path, "PINS"):
        if words[0] != "-" or "SPECIAL" in words:
            continue
        name = words[1].replace("\\", "")
        shapes = []
        origin = orient = None
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                values = [int(word) for word in words[index + 2:index + 10] if word not in ("(", ")")]
                shapes.append((layer, values))
                index += 10
                continue
            if words[index] in ("PLACED", "FIXED"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            index += 1
        if origin is None:
            raise TreeError(f"port {name} is not placed")
        if orient != "N":
            raise TreeError(f"port {name} has orientation {orient}")
        ports[name] = [(layer, (origin[0] + v[0], origin[1] + v[1], origin[0] + v[2], origin[1] + v[3]))
                       for layer, v in shapes]
    return ports


# One net's tree

class Element:
    """A wire piece or a via of a routed net."""
    __slots__ = ("kind", "layer", "name", "p0", "p1", "width", "length", "cap", "charge", "whole", "position")

    def __init__(self, kind, layer, name, p0, p1, width, length):
        self.kind = kind
        self.layer = layer
        self.name = name
        self.p0 = p0
        self.p1 = p1
        self.width = width
        self.length = length
        self.cap = 0.0
        self.charge = None
        self.whole = False
        self.position = None


def split_wires(wires, points):
    """Cut every wire where another wire's end or a via lies on it."""
    rows = collections.defaultdict(list)
    columns = collections.defaultdict(list)
    for layer, x, y in points:
        rows[(layer, y)].append(x)
        columns[(layer, x)].append(y)
    pieces = []
    for layer, p0, p1, width in wires:
        if p0 == p1:
            continue
        if p0[1] == p1[1]:
            low, high = sorted((p0[0], p1[0]))
            stops = [low] + sorted(x for x in rows[(layer, p0[1])] if low < x < high) + [high]
            for a, b in zip(stops, stops[1:]):
                pieces.append((layer, (a, p0[1]), (b, p0[1]), width))
        elif p0[0] == p1[0]:
            low, high = sorted((p0[1], p1[1]))
            stops = [low] + sorted(y for y in columns[(layer, p0[0])] if low < y < high) + [high]
            for a, b in zip(stops, stops[1:]):
                pieces.append((layer, (p0[0], a), (p0[0], b), width))
        else:
            pieces.append((layer, p0, p1, width))
    return pieces


def build_tree(wires, vias, pins, driver, wire_ground, everywhere, layer_weight, units):
    """Charge each element with the capacitance beyond it, seen from the driver.

    wires: (layer, p0, p1, width um); vias: (name, point, lower metal, upper
    metal, cut layer, cuts); pins: {pin: (cap pF, [(layer, rect)])}; driver:
    the driving pin's name or None. wire_ground is shared among the wire
    pieces by length; everywhere (coupling and unplaced load) is added to
    every element. Charges are capacitances in pF, capped at the whole."""
    points = set()
    for layer, p0, p1, _ in wires:
        points.add((layer,) + p0)
        points.add((layer,) + p1)
    for _, point, lower, upper, _, _ in vias:
        points.add((lower,) + point)
        points.add((upper,) + point)
    elements = []
    for layer, p0, p1, width in split_wires(wires, points):
        length = (abs(p1[0] - p0[0]) + abs(p1[1] - p0[1])) / units
        elements.append(Element("wire", layer, layer, (layer,) + p0, (layer,) + p1, width, length))
    for name, point, lower, upper, cut_layer, cuts in vias:
        elements.append(Element("via", cut_layer, name, (lower,) + point, (upper,) + point, cuts, 0.0))

    # Ground capacitance in proportion to length and the layer's capacitance per um
    weights = [element.length * layer_weight(element.layer, element.width) if element.kind == "wire" else 0.0
               for element in elements]
    total_weight = sum(weights)
    for element, weight in zip(elements, weights):
        element.cap = wire_ground * weight / total_weight if total_weight else 0.0

    # Pins onto the nodes of their layers
    nodes_all = {element.p0 for element in elements} | {element.p1 for element in elements}
    by_layer = collections.defaultdict(list)
    for node in nodes_all:
        by_layer[node[0]].append(node)
    attached = collections.defaultdict(list)
    pin_nodes = {}
    for pin, (cap, shapes) in pins.items():
        nodes = {node for layer, rect in shapes for node in by_layer.get(layer, ())
                 if rect[0] <= node[1] <= rect[2] and rect[1] <= node[2] <= rect[3]}
        pin_nodes[pin] = sorted(nodes)
        for node in nodes:
            attached[node].append(pin)

    # A sink's pin conducts between the nodes that lie on it
    for pin, nodes in pin_nodes.items():
        if pin != driver:
            for a, b in zip(nodes, nodes[1:]):
                elements.append(Element("pin", "pin", pin, a, b, 0, 0.0))

    adjacency = collections.defaultdict(list)
    for index, element in enumerate(elements):
        adjacency[element.p0].append(index)
        adjacency[element.p1].append(index)

    summary = {"pins": len(pins), "unattached": sorted(pin for pin, nodes in pin_nodes.items() if not nodes),
               "floating_pf": 0.0, "loops": 0, "through_pins": 0}
    whole = wire_ground + everywhere + sum(cap for pin, (cap, _) in pins.items() if pin != driver)
    roots = pin_nodes.get(driver) or []
    summary["rooted"] = bool(roots)
    if not roots:
        for element in elements:
            element.charge = whole
            element.whole = True
            element.position = "no driver"
        return elements, summary, whole

    # Breadth first from the driver's nodes
    parent = {root: None for root in roots}
    depth = {root: 0 for root in roots}
    order = []
    seen = set(roots)
    queue = collections.deque(roots)
    tree_edges = set()
    while queue:
        node = queue.popleft()
        order.append(node)
        for index in adjacency[node]:
            element = elements[index]
            other = element.p1 if element.p0 == node else element.p0
            if other in seen:
                continue
            seen.add(other)
            parent[other] = index
            depth[other] = depth[node] + 1
            tree_edges.add(index)
            queue.append(other)

    def upstream_of(node):
        element = elements[parent[node]]
        return element.p1 if element.p0 == node else element.p0

    # Each pin counts once, at the first of its nodes that the tree reaches.
    # Whatever the walk does not reach is charged to every element.
    rank = {node: number for number, node in enumerate(order)}
    node_cap = collections.defaultdict(float)
    floating = everywhere
    for pin, (cap, _) in pins.items():
        if pin == driver:
            continue
        nodes = [node for node in pin_nodes[pin] if node in seen]
        if nodes:
            node_cap[min(nodes, key=rank.get)] += cap
        else:
            floating += cap
    floating += sum(element.cap for element in elements if element.p0 not in seen and element.p1 not in seen)
    summary["floating_pf"] = floating

    # Loops: a piece that closes one counts beyond the loop's entry, and
    # every element on the loop carries all that lies beyond that entry
    loop_entry = {}
    for index, element in enumerate(elements):
        if index in tree_edges or element.p0 not in seen or element.p1 not in seen:
            continue
        summary["loops"] += 1
        a, b = element.p0, element.p1
        path = []
        while a != b:
            if depth[a] >= depth[b]:
                if parent[a] is None:
                    break
                path.append(parent[a])
                a = upstream_of(a)
            else:
                if parent[b] is None:
                    break
                path.append(parent[b])
                b = upstream_of(b)
        entry = a if a == b else None
        if entry is None:
            # The two ends hang from different nodes of the driver's pin
            entry = "root"
        node_cap[entry if entry != "root" else order[0]] += element.cap
        for member in path + [index]:
            loop_entry.setdefault(member, []).append(entry)
    summary["through_pins"] = sum(1 for index in tree_edges if elements[index].kind == "pin")

    # Capacitance beyond each node, from the leaves back
    beyond = collections.defaultdict(float, node_cap)
    children = collections.defaultdict(list)
    for node in reversed(order):
        if parent[node] is None:
            continue
        element = elements[parent[node]]
        upstream = upstream_of(node)
        children[upstream].append(node)
        beyond[upstream] += beyond[node] + element.cap
    total_reached = sum(beyond[root] for root in roots)

    # Positions: the via stack on the driver's pin, the trunk up to the
    # first branch or pin, via stacks onto a sink's pin, and the rest
    at_driver = {}
    trunk = {}
    for node in order:
        if parent[node] is None:
            at_driver[node] = trunk[node] = True
            continue
        element = elements[parent[node]]
        upstream = upstream_of(node)
        at_driver[node] = at_driver[upstream] and element.kind == "via"
        trunk[node] = trunk[upstream] and len(children[upstream]) == 1 and not node_cap.get(upstream)

    def sink_stack(node):
        while True:
            if any(pin != driver for pin in attached.get(node, ())):
                return True
            kids = children.get(node, [])
            if len(kids) != 1 or elements[parent[kids[0]]].kind != "via":
                return False
            node = kids[0]

    for index, element in enumerate(elements):
        if element.p0 not in seen and element.p1 not in seen:
            element.charge = whole
            element.whole = True
            element.position = "detached"
            continue
        if index in loop_entry:
            entries = loop_entry[index]
            load = max(total_reached if entry == "root" else beyond[entry] for entry in entries)
            element.charge = min(whole, load + floating)
            element.whole = element.charge >= whole
            element.position = "loop"
            continue
        child = element.p1 if parent.get(element.p1) == index else element.p0
        upstream = element.p0 if child == element.p1 else element.p1
        if at_driver[upstream]:
            # Every element that starts on the driver's pin or on a via
            # stacked on it
            element.charge = whole
            element.whole = True
            element.position = "driver"
            continue
        element.charge = min(whole, beyond[child] + element.cap + floating)
        element.whole = element.charge >= whole
        if element.kind == "via" and sink_stack(child):
            element.position = "sink"
        elif trunk[upstream]:
            element.position = "trunk"
        else:
            element.position = "branch"
    return elements, summary, whole
