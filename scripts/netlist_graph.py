"""Structural netlist reader for the project's checks"""
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Cell:
    """Pin directions and kind of one library cell."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.outputs = set()
        self.inputs = set()


def read_liberty(paths, standard_cells):
    """Return the cells of the Liberty files by name.

    Cells of the standard-cell library are flops, latches, clock gates or
    combinational; every other cell is a macro.
    """
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file at {path}")
        with open(path) as liberty:
            text = liberty.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if path not in standard_cells:
                kind = "macro"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                kind = "comb"
            cell = Cell(name, kind)
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                if pin.group(3) == "output":
                    cell.outputs.add(pin.group(2))
                else:
                    cell.inputs.add(pin.group(2))
            cells[name] = cell
    return cells


class Netlist:
    """One flat module: ports, instances, and the nets between them."""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

    def bits(self, name):
        """Return the bit names of a declared net or port, MSB first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_expression(items, position, netlist):
    """Parse one connection expression and return its bits, MSB first."""
    kind, value = items[position]
    if kind == "symbol" and value == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(items, position, netlist)
            bits.extend(part)
            kind, value = items[position]
            if value == ",":
                position += 1
            elif value == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"unexpected {value} in a concatenation")
    if kind == "constant":
        width = int(value.split("'")[0])
        return [f"const:{value}"] * max(width, 1), position + 1
    if kind == "name":
        position += 1
        if position < len(items) and items[position][1] == "[":
            index = items[position + 1][1]
            if items[position + 2][1] == ":":
                low = items[position + 3][1]
                if items[position + 4][1] != "]":
                    raise NetlistError(f"bad part select of {value}")
                high = int(index)
                low = int(low)
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
            if items[position + 2][1] != "]":
                raise NetlistError(f"bad bit select of {value}")
            return [f"{value}[{index}]"], position + 3
        return netlist.bits(value), position
    raise NetlistError(f"unexpected {value} in an expression")


def read_verilog(path, cells, module=None):
    """Read one flat structural module of a Verilog netlist."""
    if not os.path.exists(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as source:
        text = strip_comments(source.read())
    netlist = Netlist()
    found = False
    for statement in re.split(r";", text):
        items = list(tokens(statement))
        if not items:
            continue
        head = items[0][1]
        if head == "module":
            if found:
                break
            if module is None or items[1][1] == module:
                found = True
                netlist.name = items[1][1]
            continue
        if not found:
            continue
        if head == "endmodule":
            if len(items) == 1:
                break
            items = items[1:]
            head = items[0][1]
            if head == "module":
                break
        if head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if items[position][1] == "[":
                width = (int(items[position + 1][1]), int(items[position + 3][1]))
                position += 5
            while position < len(items):
                if items[position][0] == "name":
                    name = items[position][1]
                    if width is not None:
                        netlist.ranges[name] = width
                    if head != "wire":
                        netlist.ports[name] = head
                position += 1
            continue
        if head == "assign":
            equals = [index for index, item in enumerate(items) if item[1] == "="][0]
            left, _ = parse_expression(items, 1, netlist)
            right, _ = parse_expression(items, equals + 1, netlist)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {statement.strip()[:80]}")
            for target, value in zip(left, right):
                netlist.aliases[target] = value
            continue
        if items[0][0] != "name" or len(items) < 3 or items[1][0] != "name":
            raise NetlistError(f"cannot parse: {statement.strip()[:80]}")
        cell_name = items[0][1]
        instance = items[1][1]
        position = 2
        if items[position][1] != "(":
            raise NetlistError(f"cannot parse instance {instance}")
        position += 1
        pins = {}
        while items[position][1] != ")":
            if items[position][1] == ",":
                position += 1
                continue
            if items[position][1] != ".":
                raise NetlistError(f"instance {instance} is not connected by name")
            pin = items[position + 1][1]
            position += 3
            if items[position][1] == ")":
                bits = []
            else:
                bits, position = parse_expression(items, position, netlist)
            if items[position][1] != ")":
                raise NetlistError(f"instance {instance}, pin {pin}: missing )")
            position += 1
            pins[pin] = bits
        netlist.instances[instance] = (cell_name, pins)
    if not found:
        raise NetlistError(f"no module {module or ''} in {path}")
    connect(netlist, cells)
    return netlist


def connect(netlist, cells):
    """Index the driver and the loads of every net, after aliases."""

    def resolve(net):
        seen = 0
        while net in netlist.aliases:
            net = netlist.aliases[net]
            seen += 1
            if seen > 100:
                raise NetlistError(f"assign loop at {net}")
        return net

    netlist.resolve = resolve
    missing = set()
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            # physical cells without a view carry no signal
            if any(pin not in ("VDD", "VSS") and bits for pin, bits in pins.items()):
                missing.add(cell_name)
            continue
        for pin, bits in pins.items():
            for offset, net in enumerate(bits):
                if net.startswith("const:"):
                    continue
                net = resolve(net)
                bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if pin in cell.outputs:
                    if net in netlist.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    netlist.drivers[net] = (instance, bit_pin)
                elif pin in cell.inputs:
                    netlist.loads.setdefault(net, []).append((instance, bit_pin))
                else:
                    raise NetlistError(f"cell {cell_name} has no pin {pin}")
    if missing:
        raise NetlistError(f"cells without a Liberty view: {' '.join(sorted(missing))}")


def pin_net(netlist, instance, bit_pin):
    """Return the net on one pin bit of an instance."""
    cell_name, pins = netlist.instances[instance]
    match = re.fullmatch(r"([\w$]+)\[(\d+)\]", bit_pin)
    if bit_pin in pins:
        bits = pins[bit_pin]
        if len(bits) != 1:
            raise NetlistError(f"{instance}/{bit_pin} is a bus")
        return netlist.resolve(bits[0])
    if match and match.group(1) in pins:
        bits = pins[match.group(1)]
        return netlist.resolve(bits[len(bits) - 1 - int(match.group(2))])
    raise NetlistError(f"{instance} has no pin {bit_pin}")
