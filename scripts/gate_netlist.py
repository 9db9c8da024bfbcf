"""Flat gate-level netlist reader."""
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
DECLARATIONS = ("input", "output", "inout", "wire")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]


class NetlistError(Exception):
    pass


class Bit:
    """One bit of a pin connection, with its place in the text."""

    def __init__(self, net, start, end):
        self.net = net
        self.start = start
        self.end = end


class Pin:
    def __init__(self, name, bits):
        self.name = name
        self.bits = bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_cell_outputs(paths):
    """Map each cell of the model files to its output pins."""
    outputs = {}
    for path in paths:
        with open(path) as model:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", model.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;)]*)", match.group(2)):
                for name in declaration.group(1).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        names.add(name)
            outputs.setdefault(match.group(1), set()).update(names)
    return outputs


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                       if not match.group().startswith(("//", "/*"))]
        self.position = 0
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.constants = {}
        self.end_of_module = None
        self._parse()

    # token access
    def _peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position][0]

    def _take(self, expected=None):
        self._peek()
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            raise NetlistError(f"expected '{expected}' and read '{token[0]}' at character {token[1]}")
        self.position += 1
        return token

    def _parse(self):
        while self._peek() != "module":
            self.position += 1
        self._take("module")
        self.module = net_name(self._take()[0])
        while self._peek() != ";":
            self.position += 1
        self._take(";")

        while True:
            word = self._peek()
            if word == "endmodule":
                self.end_of_module = self.tokens[self.position][1]
                return
            if word in DECLARATIONS:
                self._declaration()
            elif word == "assign":
                self._constant()
            else:
                self._instance()

    def _declaration(self):
        kind = self._take()[0]
        width = None
        if self._peek() == "[":
            self._take("[")
            msb = int(self._take()[0])
            self._take(":")
            lsb = int(self._take()[0])
            self._take("]")
            width = (msb, lsb)
        while True:
            name = net_name(self._take()[0])
            if kind != "wire":
                self.ports[name] = kind
            if width:
                self.vectors[name] = width
            if self._take()[0] == ";":
                return

    def _constant(self):
        """Read an assignment of a constant to one net, as a planted fault writes it."""
        at = self.tokens[self.position][1]
        self._take("assign")
        bits = self._expression()
        self._take("=")
        value = self._take()[0]
        self._take(";")
        if len(bits) != 1 or bits[0].net is None or not CONSTANT.match(value):
            raise NetlistError(f"the reader takes only a constant assigned to one net, not the assignment at character {at}")
        self.constants[bits[0].net] = value

    def _instance(self):
        cell = self._take()[0]
        name = net_name(self._take()[0])
        instance = Instance(cell, name)
        self._take("(")
        while self._peek() != ")":
            self._take(".")
            pin = self._take()[0]
            self._take("(")
            instance.pins[pin] = Pin(pin, self._expression())
            self._take(")")
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} is declared twice")
        self.instances[name] = instance

    def _expression(self):
        """Return the bits of a connection, most significant first."""
        if self._peek() == ")":
            return []
        if self._peek() == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._take()[0] == "}":
                    return bits
        text, start, end = self._take()
        if CONSTANT.match(text):
            return [Bit(None, start, end)]
        name = net_name(text)
        if self._peek() == "[":
            self._take("[")
            index = self._take()[0]
            end = self._take("]")[2]
            return [Bit(f"{name}[{index}]", start, end)]
        # A whole vector gives bits with no text of their own, so none of them can be edited alone.
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [Bit(f"{name}[{index}]", None, None) for index in range(msb, lsb + step, step)]
        return [Bit(name, start, end)]

    # connectivity
    def connect(self, outputs):
        """Index the driver and the loads of every net, given the output pins of each cell."""
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            if instance.cell not in outputs:
                raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
            for pin in instance.pins.values():
                width = len(pin.bits)
                for offset, bit in enumerate(pin.bits):
                    if bit.net is None:
                        continue
                    label = pin.name if width == 1 else f"{pin.name}[{width - 1 - offset}]"
                    if pin.name in outputs[instance.cell]:
                        if bit.net in self.drivers:
                            raise NetlistError(f"net {bit.net} has two drivers")
                        self.drivers[bit.net] = (instance, label)
                    else:
                        self.loads.setdefault(bit.net, []).append((instance, label))
        for net in self.constants:
            if net in self.drivers:
                raise NetlistError(f"net {net} has a constant and a cell driver")

    def pin_bit(self, reference):
        """Find INSTANCE/PIN or INSTANCE/PIN[BIT] and return its Bit."""
        match = re.fullmatch(r"(.+)/(\w+)(?:\[(\d+)\])?", reference)
        if not match:
            raise NetlistError(f"{reference}: give INSTANCE/PIN or INSTANCE/PIN[BIT]")
        name, pin_name, index = match.groups()
        if name not in self.instances:
            raise NetlistError(f"{reference}: no instance {name}")
        instance = self.instances[name]
        if pin_name not in instance.pins:
            raise NetlistError(f"{reference}: {instance.cell} {name} has no pin {pin_name} connected")
        bits = instance.pins[pin_name].bits
        if index is None:
            if len(bits) != 1:
                raise NetlistError(f"{reference}: the pin has {len(bits)} bits, so give one")
            return bits[0]
        if int(index) >= len(bits):
            raise NetlistError(f"{reference}: the pin has {len(bits)} bits")
        return bits[len(bits) - 1 - int(index)]


def read_netlist(path):
    """Read a netlist and index its connections with the kit's cell models."""
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    outputs = read_cell_outputs([os.path.join(library, model) for model in MODELS])
    netlist = Netlist(path)
    netlist.connect(outputs)
    netlist.outputs = outputs
    return netlist


def output_net(netlist, instance):
    """Return the net on a single-output cell's output, or None."""
    nets = [bit.net for pin in instance.pins.values() if pin.name in netlist.outputs[instance.cell]
            for bit in pin.bits if bit.net]
    return nets[0] if len(nets) == 1 else None
