"""Reads a flat gate-level Verilog netlist and the pins of its cells."""

import re
from pathlib import Path

from cell_models import LibertyError, read_cells

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


class NetlistError(Exception):
    pass


def plain(name):
    """An instance name as the layout and the chain file spell it, without escapes."""
    return name.replace("\\", "").strip()


class Library:
    """Pin directions and functions of the standard cells."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            try:
                for name, cell in read_cells(path).items():
                    self.cells.setdefault(name, cell)
            except (LibertyError, OSError) as error:
                raise NetlistError(f"library {path}: {error}") from error
        if not self.cells:
            raise NetlistError("no cells in the libraries")

    def outputs(self, master):
        cell = self.cells.get(master)
        return {pin for pin, direction, _ in cell["pins"] if direction == "output"} if cell else set()

    def follower(self, master):
        """(input, output, inverting) for a buffer or an inverter, else None."""
        cell = self.cells.get(master)
        if not cell or cell["ff"] or cell["latch"] or cell["gate"]:
            return None
        inputs = [pin for pin, direction, _ in cell["pins"] if direction == "input"]
        outputs = [(pin, function) for pin, direction, function in cell["pins"] if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"\s+", "", outputs[0][1] or "")
        if function == inputs[0]:
            return inputs[0], outputs[0][0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], outputs[0][0], True
        return None

    def kind(self, master):
        cell = self.cells.get(master)
        if not cell:
            return None
        pins = {pin for pin, _, _ in cell["pins"]}
        if cell["gate"]:
            return "clock_gate"
        if cell["ff"]:
            return "scan_flop" if {"SI", "SE"} <= pins else "flop"
        if cell["latch"]:
            return "latch"
        return "logic"

    def falling(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell["ff"] and cell["ff"][1].get("clocked_on", "").replace(" ", "").startswith("!"))


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise NetlistError(f"missing input {path} ({error.strerror})") from error
        self.tokens = [match.group(match.lastindex) for match in TOKEN.finditer(text) if match.lastindex]
        self.position = 0
        self.parse(top)

    # tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: wanted '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # structure
    def parse(self, top):
        modules = [index for index, token in enumerate(self.tokens) if token == "module"]
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        chosen = None
        for index in modules:
            if top is None or self.tokens[index + 1] == top:
                chosen = index
        if chosen is None:
            raise NetlistError(f"{self.path}: no module {top}")
        self.position = chosen + 1
        self.top = self.take()
        self.skip_statement()
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration()
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take()
            self.widths[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        bits = self.widths.get(name)
        return [f"{name}[{bit}]" for bit in bits] if bits else [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", token):
            width, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(number, "b")
            width = int(width) if width else len(digits)
            return [f"const{digit}" for digit in digits.zfill(width)[-width:]]
        if token.isdigit():
            return [f"const{digit}" for digit in format(int(token), "032b")]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return self.bits_of(token)

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)

    # connectivity
    def connect(self, library):
        """Loads and drivers of every net bit, with assigns taken as wires."""
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for name, (master, pins) in self.instances.items():
            outputs = library.outputs(master)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin in outputs:
                        self.drivers[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in self.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers.setdefault(left, ("assign", right))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
