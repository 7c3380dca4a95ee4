#!/usr/bin/env python3
"""Changed endpoints and logic cone between two flat gate-level netlists"""
import argparse
import re
import sys
from collections import Counter


class ParseError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;|[{}]')
REGISTER_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "memory")


def read_liberty(path, library):
    with open(path, errors="replace") as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    stack = []
    bus_types = {}
    cell = pin = bus_type = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "inputs": [], "area": 0.0, "register": False}
                library[name] = cell
            elif group == "type" and len(stack) == 2:
                bus_type = bus_types.setdefault(name, {})
            elif cell and len(stack) == 3 and group in ("pin", "bus"):
                pin = {"name": name, "bus": group == "bus"}
            elif cell and len(stack) == 3 and group in REGISTER_GROUPS:
                cell["register"] = True
        elif attribute:
            top = stack[-1] if stack else ""
            if cell and top == "cell" and attribute == "area":
                try:
                    cell["area"] = float(value)
                except ValueError:
                    raise ParseError(f"{path}: cannot read area '{value}'")
            elif pin and len(stack) == 3 and attribute in ("direction", "bus_type"):
                pin[attribute] = value
            elif top == "type" and attribute in ("bit_from", "bit_to") and value.isdigit():
                bus_type[attribute] = int(value)
        elif match.group() == "{":
            stack.append("")
        else:
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif pin and len(stack) == 2:
                add_pin(cell, pin, bus_types, path)
                pin = None


def add_pin(cell, pin, bus_types, path):
    name = pin["name"]
    bits = [name]
    if pin["bus"]:
        width = bus_types.get(pin.get("bus_type"))
        if not width or "bit_from" not in width or "bit_to" not in width:
            raise ParseError(f"{path}: bus {name} has no known bus_type")
        first, last = width["bit_from"], width["bit_to"]
        step = 1 if last >= first else -1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
    direction = pin.get("direction")
    cell["pins"][name] = (direction, bits)
    if direction == "input":
        cell["inputs"] += bits


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def located(path, line, error):
    if isinstance(error, ParseError):
        return ParseError(f"{path}:{line}: {error}")
    return ParseError(f"{path}:{line}: cannot read this statement")


def display(name):
    return name[1:] if name.startswith("\\") else name


def expect(tokens, at, text):
    if tokens[at] != text:
        raise ParseError(f"expected '{text}' and found '{tokens[at]}'")
    return at + 1


def constant(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base in "oh":
        per_digit = 3 if base == "o" else 4
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    fill = bits[0] if bits[0] in "xz?" else "0"
    bits = bits.rjust(width, fill)[-width:]
    return [CONSTANT_BITS[bit] for bit in bits]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ranges = {}
        self.ports = {}
        self.cells = []
        self.drivers = {}
        self.alias = {}
        with open(path, errors="replace") as source:
            text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), source.read())

        statements = []
        line = 1
        for chunk in text.split(";"):
            start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
            line += chunk.count("\n")
            tokens = VERILOG_TOKEN.findall(chunk)
            if tokens and tokens[0] == "endmodule":
                statements.append((start, ["endmodule"]))
                tokens = tokens[1:]
            if tokens:
                statements.append((start, tokens))

        # declarations first, since the connections need the vector ranges
        modules = 0
        ended = False
        body = []
        for line, tokens in statements:
            try:
                if ended:
                    raise ParseError("text after endmodule")
                if tokens[0] == "module":
                    modules += 1
                    if modules > 1:
                        raise ParseError("more than one module, the netlist must be flat")
                    if {"input", "output", "inout"} & set(tokens):
                        raise ParseError("port declarations in the module header are not handled")
                elif tokens[0] == "endmodule":
                    ended = True
                elif tokens[0] in ("input", "output", "inout", "wire"):
                    self.declare(tokens)
                else:
                    body.append((line, tokens))
            except (ParseError, IndexError, ValueError) as error:
                raise located(path, line, error)
        if modules != 1 or not ended:
            raise ParseError(f"{path}: no complete module")

        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = (-1, bit)
        for line, tokens in sorted(body, key=lambda statement: statement[1][0] == "assign"):
            try:
                if tokens[0] == "assign":
                    self.assign(tokens)
                else:
                    self.instance(tokens)
            except (ParseError, IndexError, ValueError) as error:
                raise located(path, line, error)

    def declare(self, tokens):
        at = 1
        if tokens[at] == "[":
            msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
            at = expect(tokens, expect(tokens, at + 2, ":") + 1, "]")
        else:
            msb = lsb = None
        while True:
            name = tokens[at]
            if not IDENTIFIER.match(name):
                raise ParseError(f"cannot read declaration of '{name}'")
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if tokens[0] != "wire":
                if tokens[0] == "inout":
                    raise ParseError(f"inout port {name} is not handled")
                for bit in self.bits(name):
                    self.ports[bit] = tokens[0]
            if at + 1 == len(tokens):
                return
            at = expect(tokens, at + 1, ",")

    def bits(self, name, select=None):
        if name not in self.ranges:
            if select:
                raise ParseError(f"select on scalar net {name}")
            return [name]
        msb, lsb = self.ranges[name]
        first, last = select if select else (msb, lsb)
        if not (min(msb, lsb) <= min(first, last) and max(first, last) <= max(msb, lsb)):
            raise ParseError(f"{name}[{first}:{last}] is out of range")
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self, tokens, at):
        token = tokens[at]
        if token == "{":
            if tokens[at + 1].isdigit() and tokens[at + 2] == "{":
                count = int(tokens[at + 1])
                inner, at = self.expression(tokens, at + 2)
                return inner * count, expect(tokens, at, "}")
            result = []
            at += 1
            while True:
                part, at = self.expression(tokens, at)
                result += part
                if tokens[at] == "}":
                    return result, at + 1
                at = expect(tokens, at, ",")
        if "'" in token:
            return constant(token), at + 1
        if not IDENTIFIER.match(token):
            raise ParseError(f"cannot read '{token}' in a connection")
        if at + 1 < len(tokens) and tokens[at + 1] == "[":
            first = int(tokens[at + 2])
            if tokens[at + 3] == ":":
                last = int(tokens[at + 4])
                return self.bits(token, (first, last)), expect(tokens, at + 5, "]")
            return self.bits(token, (first, first)), expect(tokens, at + 3, "]")
        return self.bits(token), at + 1

    def instance(self, tokens):
        cell_type, name = tokens[0], tokens[1]
        cell = self.library.get(cell_type)
        if cell is None:
            raise ParseError(f"unknown cell {cell_type} (instance {display(name)})")
        if not IDENTIFIER.match(name):
            raise ParseError(f"cannot read instance {cell_type} '{name}'")
        index = len(self.cells)
        pins = {}
        at = expect(tokens, 2, "(")
        while tokens[at] != ")":
            at = expect(tokens, at, ".")
            pin = tokens[at]
            at = expect(tokens, at + 1, "(")
            nets = []
            if tokens[at] != ")":
                nets, at = self.expression(tokens, at)
            at = expect(tokens, at, ")")
            if tokens[at] != ")":
                at = expect(tokens, at, ",")
            if pin not in cell["pins"]:
                raise ParseError(f"cell {cell_type} has no pin {pin}")
            direction, bits = cell["pins"][pin]
            if bits[0] in pins:
                raise ParseError(f"pin {pin} of {display(name)} is connected twice")
            if nets and len(nets) != len(bits):
                raise ParseError(f"pin {pin} of {display(name)} has {len(bits)} bits and {len(nets)} nets")
            if nets and direction not in ("input", "output"):
                raise ParseError(f"pin {pin} of {cell_type} has direction {direction}")
            for bit, net in zip(bits, nets):
                pins[bit] = net
                if direction == "output":
                    if net.startswith("1'b"):
                        raise ParseError(f"output {pin} of {display(name)} is tied to a constant")
                    self.drive(net, (index, bit))
        if at + 1 != len(tokens):
            raise ParseError(f"text after the connections of {display(name)}")
        self.cells.append((name, cell_type, pins))

    def assign(self, tokens):
        at = 1
        while True:
            left, at = self.expression(tokens, at)
            at = expect(tokens, at, "=")
            right, at = self.expression(tokens, at)
            if len(left) != len(right):
                raise ParseError(f"assign of {len(right)} bits to {len(left)}")
            for net, source in zip(left, right):
                if net.startswith("1'b"):
                    raise ParseError("assign to a constant")
                self.drive(net, None)
                self.alias[net] = source
            if at == len(tokens):
                return
            at = expect(tokens, at, ",")

    def drive(self, net, driver):
        if net in self.drivers or net in self.alias:
            raise ParseError(f"net {display(net)} has two drivers")
        if driver:
            self.drivers[net] = driver

    def resolve(self, net):
        for _ in range(len(self.alias) + 1):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise ParseError(f"{self.path}: assign loop through {display(net)}")

    def signatures(self, table):
        def intern(key):
            return table.setdefault(key, len(table))

        # Match registers by name without the cell-type suffix ($_DFFE_PP_), which
        # changes when the RTL gives a register an enable or a reset.
        registers = [index for index, cell in enumerate(self.cells) if self.library[cell[1]]["register"]]
        stripped = Counter(FLOP_SUFFIX.sub("", self.cells[index][0]) for index in registers)
        self.register_key = {}
        for index in registers:
            key = FLOP_SUFFIX.sub("", self.cells[index][0])
            self.register_key[index] = key if stripped[key] == 1 else self.cells[index][0]

        self.inputs = [[self.resolve(pins.get(bit)) for bit in self.library[cell_type]["inputs"]]
                       for name, cell_type, pins in self.cells]
        self.undriven = set()

        def net_signature(net):
            if net is None:
                return intern(("open",))
            if net.startswith("1'b"):
                return intern(("constant", net))
            driver = self.drivers.get(net)
            if driver is None:
                self.undriven.add(net)
                return intern(("undriven",))
            index, pin = driver
            if index < 0:
                return intern(("port", net))
            if index in self.register_key:
                return intern(("register", self.register_key[index], pin))
            return intern((self.cell_signature[index], pin))

        def logic_driver(net):
            driver = self.drivers.get(net) if net else None
            if driver and driver[0] >= 0 and driver[0] not in self.register_key:
                return driver[0]
            return None

        # fan-in cones bottom up, without recursion
        self.cell_signature = [None] * len(self.cells)
        state = [0] * len(self.cells)
        for index, key in self.register_key.items():
            self.cell_signature[index] = intern(("cell", self.cells[index][1], key))
            state[index] = 2
        fanin = [[driver for driver in map(logic_driver, nets) if driver is not None] for nets in self.inputs]
        for root in range(len(self.cells)):
            stack = [root]
            while stack:
                index = stack[-1]
                if state[index] == 0:
                    state[index] = 1
                    for driver in fanin[index]:
                        if state[driver] == 0:
                            stack.append(driver)
                        elif state[driver] == 1:
                            name = display(self.cells[driver][0])
                            raise ParseError(f"{self.path}: combinational loop through {name}")
                    continue
                stack.pop()
                if state[index] == 1:
                    signatures = tuple(map(net_signature, self.inputs[index]))
                    self.cell_signature[index] = intern((self.cells[index][1], signatures))
                    state[index] = 2

        # register inputs and output ports
        self.endpoints = {}
        for index, key in self.register_key.items():
            name, cell_type, pins = self.cells[index]
            for bit, net in zip(self.library[cell_type]["inputs"], self.inputs[index]):
                self.endpoints[("register", key, bit)] = (f"{display(name)}/{bit}", net, net_signature(net))
        for bit, direction in self.ports.items():
            if direction == "output":
                net = self.resolve(bit)
                self.endpoints[("port", bit)] = (display(bit), net, net_signature(net))

    def cone_inputs(self, cone):
        named = {}
        internal = set()
        for index in cone:
            for net in self.inputs[index]:
                if net is None:
                    continue
                driver = self.drivers.get(net)
                if driver and driver[0] in cone:
                    continue
                if net.startswith("1'b"):
                    named[net] = "constant"
                elif driver is None:
                    named[display(net)] = "undriven"
                elif driver[0] < 0:
                    named[display(net)] = "input port"
                elif driver[0] in self.register_key:
                    named[display(net)] = f"from {display(self.cells[driver[0]][0])}/{driver[1]}"
                else:
                    internal.add(net)
        return named, internal


def pair_cells(old, new, added, removed, starts):
    # A cell whose fan-in changed gets a new signature although it is the same gate.
    # Walk back from each changed endpoint and pair cells of equal type and output
    # pin on both sides, so only the cells that really differ count as added or removed.
    kept = {}
    kept_old = set()
    stack = list(starts)
    while stack:
        old_net, new_net = stack.pop()
        old_driver = old.drivers.get(old_net) if old_net else None
        new_driver = new.drivers.get(new_net) if new_net else None
        if not old_driver or not new_driver:
            continue
        (old_index, old_pin), (new_index, new_pin) = old_driver, new_driver
        if new_index not in added or old_index not in removed or new_index in kept or old_index in kept_old:
            continue
        if old.cells[old_index][1] != new.cells[new_index][1] or old_pin != new_pin:
            continue
        kept[new_index] = old_index
        kept_old.add(old_index)
        stack += zip(old.inputs[old_index], new.inputs[new_index])
    return kept, kept_old


def compare(old, new, library):
    lines = []
    for label, netlist in (("old", old), ("new", new)):
        lines.append(f"{label}  {netlist.path}  {len(netlist.cells)} cells, "
                     f"{len(netlist.register_key)} registers and macros")
    undriven = (len(old.undriven), len(new.undriven))
    if any(undriven):
        lines.append(f"undriven nets in use: {undriven[0]} old, {undriven[1]} new")

    # endpoints
    old_keys, new_keys = set(old.endpoints), set(new.endpoints)
    changed = sorted(key for key in old_keys & new_keys if old.endpoints[key][2] != new.endpoints[key][2])
    old_registers = {key: old.cells[index] for index, key in old.register_key.items()}
    new_registers = {key: new.cells[index] for index, key in new.register_key.items()}
    old_ports = set(old.ports.items())
    new_ports = set(new.ports.items())
    whole = {("register", key) for key in set(old_registers) ^ set(new_registers)}
    whole |= {("port", bit) for bit, direction in old_ports ^ new_ports}

    listed = sorted([new.endpoints[key][0] for key in changed]
                    + [new.endpoints[key][0] + "  (new only)" for key in new_keys - old_keys if key[:2] not in whole]
                    + [old.endpoints[key][0] + "  (old only)" for key in old_keys - new_keys if key[:2] not in whole])
    total = len(changed) + len(old_keys ^ new_keys)
    lines += ["", f"Changed endpoints: {len(listed)}"] + ["  " + name for name in listed]
    if total > len(listed):
        lines.append(f"  and {total - len(listed)} on added or removed registers and ports")

    lines.append("")
    for label, ours, theirs in (("added", new_registers, old_registers), ("removed", old_registers, new_registers)):
        names = sorted(f"{display(ours[key][0])}  {ours[key][1]}" for key in set(ours) - set(theirs))
        lines += [f"Registers {label}: {len(names)}"] + ["  " + name for name in names]
    for label, ours, theirs in (("added", new_ports, old_ports), ("removed", old_ports, new_ports)):
        names = sorted(f"{display(bit)}  {direction}" for bit, direction in ours - theirs)
        lines += [f"Ports {label}: {len(names)}"] + ["  " + name for name in names]

    # cone cells
    old_signatures, new_signatures = set(old.cell_signature), set(new.cell_signature)
    added = {index for index, signature in enumerate(new.cell_signature) if signature not in old_signatures}
    removed = {index for index, signature in enumerate(old.cell_signature) if signature not in new_signatures}
    starts = [(old.endpoints[key][1], new.endpoints[key][1]) for key in changed]
    kept, kept_old = pair_cells(old, new, added, removed, starts)
    added -= set(kept)
    removed -= kept_old

    added_types = Counter(new.cells[index][1] for index in added)
    removed_types = Counter(old.cells[index][1] for index in removed)
    kept_types = Counter(new.cells[index][1] for index in kept)
    area_added = sum(library[new.cells[index][1]]["area"] for index in added)
    area_removed = sum(library[old.cells[index][1]]["area"] for index in removed)
    lines += ["", "Cone cells (kept: same type and place, only the fan-in changed)",
              f"  {'type':<36} {'added':>7} {'removed':>7} {'kept':>7}"]
    for cell_type in sorted(set(added_types) | set(removed_types) | set(kept_types)):
        lines.append(f"  {cell_type:<36} {added_types[cell_type]:>7} {removed_types[cell_type]:>7} "
                     f"{kept_types[cell_type]:>7}")
    lines.append(f"  {'total':<36} {len(added):>7} {len(removed):>7} {len(kept):>7}")
    lines.append(f"  {'area (um2)':<36} {area_added:>7.2f} {area_removed:>7.2f}")

    lines.append("")
    for label, netlist, cone in (("added", new, added), ("removed", old, removed)):
        names = sorted(f"{display(netlist.cells[index][0])}  {netlist.cells[index][1]}" for index in cone)
        lines += [f"Cells {label}: {len(names)}"] + ["  " + name for name in names]

    # cone inputs
    old_named, old_internal = old.cone_inputs(removed)
    new_named, new_internal = new.cone_inputs(added)
    named = {**old_named, **new_named}
    lines += ["", f"Cone inputs from ports and registers: {len(named)}"]
    lines += [f"  {net}  {source}" for net, source in sorted(named.items())]
    lines.append(f"Cone inputs from other logic: {len(new_internal)} new, {len(old_internal)} old")

    lines += ["", f"SUMMARY endpoints_changed={total} cells_added={len(added)} "
              f"cells_removed={len(removed)} area_added_um2={area_added:.3f}"]
    return "\n".join(lines) + "\n"


def cone_report(netlists, names):
    lines = ["", f"Fan-in cones of the D pins of {len(names)} registers"]
    for label, netlist in netlists:
        keys = {display(key): index for index, key in netlist.register_key.items()}
        missing = [name for name in names if name not in keys]
        if missing:
            raise ParseError(f"{netlist.path}: no register {', '.join(missing)}")

        # cone cells, back from each D pin to registers, ports and constants
        roots = []
        for name in names:
            index = keys[name]
            pins = netlist.library[netlist.cells[index][1]]["inputs"]
            if "D" not in pins:
                raise ParseError(f"register {name} has no D pin")
            roots.append(netlist.inputs[index][pins.index("D")])
        cone = set()
        stack = [net for net in roots if net]
        while stack:
            driver = netlist.drivers.get(stack.pop())
            if not driver or driver[0] < 0 or driver[0] in netlist.register_key or driver[0] in cone:
                continue
            cone.add(driver[0])
            stack += [net for net in netlist.inputs[driver[0]] if net]

        # cells whose every load is in the cone or one of these D pins
        readers = Counter()
        outside = set()
        targets = {keys[name] for name in names}
        for index, nets in enumerate(netlist.inputs):
            pins = netlist.library[netlist.cells[index][1]]["inputs"]
            for pin, net in zip(pins, nets):
                driver = netlist.drivers.get(net) if net else None
                if not driver or driver[0] not in cone:
                    continue
                if index in cone or (index in targets and pin == "D"):
                    continue
                outside.add(driver[0])
        for bit, direction in netlist.ports.items():
            driver = netlist.drivers.get(netlist.resolve(bit)) if direction == "output" else None
            if driver and driver[0] in cone:
                outside.add(driver[0])
        own = cone - outside
        nets = {net for index in cone for net in netlist.inputs[index] if net} | {net for net in roots if net}
        area = sum(netlist.library[netlist.cells[index][1]]["area"] for index in cone)
        own_area = sum(netlist.library[netlist.cells[index][1]]["area"] for index in own)
        lines.append(f"  {label}: {len(cone)} cells ({area:.2f} um2), {len(own)} of them "
                     f"({own_area:.2f} um2) feed nothing else, {len(nets)} nets")
        lines.append(f"CONE {label} cells={len(cone)} own_cells={len(own)} nets={len(nets)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the logic cones of two flat netlists of one design.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, can be repeated")
    parser.add_argument("old", help="netlist before the change")
    parser.add_argument("new", help="netlist after the change")
    parser.add_argument("-o", "--output", help="report file, stdout by default")
    parser.add_argument("--cone", action="append", default=[],
                        help="register whose D cone is counted in both netlists, by its RTL name; can be repeated")
    args = parser.parse_args()

    try:
        library = {}
        for path in args.liberty:
            read_liberty(path, library)
        table = {}
        old = Netlist(args.old, library)
        old.signatures(table)
        new = Netlist(args.new, library)
        new.signatures(table)
        report = compare(old, new, library)
        if args.cone:
            report += cone_report((("old", old), ("new", new)), args.cone)
        if args.output:
            with open(args.output, "w") as target:
                target.write(report)
        else:
            sys.stdout.write(report)
    except (ParseError, OSError, ValueError) as error:
        print(f"netlist_diff: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
