import re
import sys

# BOUNDARY CELLS
# A cone stops at a register, a clock gate, a synchronizer, a macro or a port.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
# Synthesis buffers high fanout nets differently after any change, so its buffers are
# left out of a copied cone.
BUFFER = re.compile(r"^(BUF|HB)")

DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
RANGE = re.compile(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$")


def fail(message):
    print(f"eco netlist: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat netlist of library cells as Yosys writes it (write_verilog -noattr -noexpr)."""

    def __init__(self, path, pin_direction):
        text = open(path).read()
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        for kind, msb, lsb, name in DECLARATION.findall(text):
            name = plain(name)
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in self.span(int(msb), int(lsb))]
            if msb != "":
                self.widths[name] = (int(msb), int(lsb))
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = pin_direction(master, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    fail(f"{path}: pin {master}/{pin} has direction {direction}")
        if not self.cells:
            fail(f"{path}: no cells read")
        self.input_pins = {load for loads in self.loads.values() for load in loads}

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    # Bits of a connection, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return [None]
        if expression.startswith("{"):
            bits = []
            for part in expression[1:-1].split(","):
                bits += self.bits(part)
            return bits
        if re.fullmatch(r"\d+'b[01]+", expression):
            return [f"1'b{bit}" for bit in expression.split("'b")[1]]
        match = RANGE.match(expression)
        if match:
            name = plain(match.group(1))
            return [f"{name}[{i}]" for i in self.span(int(match.group(2)), int(match.group(3)))]
        name = plain(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            return [f"{name}[{i}]" for i in self.span(msb, lsb)]
        return [name]

    def boundary(self, master):
        return SEQUENTIAL.match(master) is not None or "_ASAP7_75t_" not in master

    # Combinational cells and ties of the cones of the given endpoints
    def cone(self, endpoints):
        cells = set()
        stack = []
        for cell, pin in endpoints:
            stack.append(self.endpoint_net(cell, pin))
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            cell, pin = self.driver[net]
            if self.boundary(self.cells[cell][0]):
                continue
            cells.add(cell)
            for name, other in self.cells[cell][1].items():
                if (cell, name) in self.input_pins:
                    stack.append(other)
        return cells

    def endpoint_net(self, cell, pin):
        if cell == "port":
            return pin
        return self.cells[cell][1].get(pin)
