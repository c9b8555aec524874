"""Gate-level netlist reader"""

import re
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
# buffers and delay cells pass their input on unchanged
BUFFER = re.compile(r"^(BUF|HB)")
# cells whose inputs can be swapped freely
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$|^MAJ$")
FUNCTION = re.compile(r"^(.*?)x(?:p\d+|\d+(?:p\d+)?)f?_ASAP7_75t_[A-Z]+$")


def lef_pins(paths):
    """Pin directions of every LEF macro, and the set of block (macro) masters."""
    pins, blocks = {}, set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins, blocks


def function_of(master):
    """Logic function of a cell, its drive strength and threshold left out."""
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def base_name(name):
    """Register name without escapes and without the synthesis suffix ($_DFFE_PP_ and the like)."""
    return name.replace("\\", "").split("$_", 1)[0]


class Netlist:
    """One flat module: ports, instances with their pin nets, and each net's driver and loads."""

    def __init__(self, path, pins, blocks):
        self.path = Path(path)
        self.pins = pins
        self.blocks = blocks
        self.inputs, self.outputs = [], []
        self.ports = []                      # (direction, msb, lsb, name) as declared, width 1 without msb
        self.cells = {}                      # name -> (master, {pin: net})
        self.driver = {}                     # net -> (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)       # net -> [(cell, pin)] and ("PORT", name)
        self._read()

    def _read(self):
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._port(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise ValueError(f"{self.path}: assign statements are not read: {statement[:80]}")
            else:
                self._instance(statement)
        for name in self.inputs:
            self.driver[name] = ("PORT", name)
        for name in self.outputs:
            self.loads[name].append(("PORT", name))

    @staticmethod
    def _statements(body):
        # Escaped names end at white space and may hold ';', so split with a scanner.
        start, index, length = 0, 0, len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def _port(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.+)", rest)
        names = (match.group(3) if match else rest).split(",")
        for name in (n.strip() for n in names):
            self.ports.append((direction, int(match.group(1)), int(match.group(2)), name) if match
                              else (direction, None, None, name))
            bits = [f"{name}[{i}]" for i in range(int(match.group(2)), int(match.group(1)) + 1)] if match else [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    @staticmethod
    def _name(text, index):
        """Read one identifier (escaped or plain, with an optional bit select) at index."""
        while text[index].isspace():
            index += 1
        if text[index] == "\\":
            end = index
            while not text[end].isspace():
                end += 1
            name = text[index + 1:end]
        else:
            match = re.compile(r"[\w$]+(\s*\[\d+\])?").match(text, index)
            end = match.end()
            name = re.sub(r"\s+", "", match.group(0))
        return name, end

    def _expression(self, text):
        """Nets of a pin connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            parts, depth, current = [], 0, ""
            index = 0
            while index < len(inner):
                char = inner[index]
                if char == "\\":
                    end = index
                    while end < len(inner) and not inner[end].isspace():
                        end += 1
                    current += inner[index:end] + " "
                    index = end
                    continue
                if char == "," and depth == 0:
                    parts.append(current)
                    current = ""
                else:
                    depth += char == "{"
                    depth -= char == "}"
                    current += char
                index += 1
            parts.append(current)
            return [net for part in parts for net in self._expression(part)]
        constant = re.fullmatch(r"(\d+)'b([01]+)", text)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        name, _ = self._name(text + " ", 0)
        return [name]

    def _instance(self, statement):
        master, rest = statement.split(None, 1)
        name, index = self._name(rest, 0)
        connections = rest[index:].strip()
        if not connections.startswith("(") or not connections.endswith(")"):
            raise ValueError(f"{self.path}: cannot read instance {name}")
        pin_nets = {}
        for match in re.finditer(r"\.(\w+)\s*\(", connections):
            depth, start = 1, match.end()
            index = start
            while depth:
                char = connections[index]
                if char == "\\":
                    while not connections[index].isspace():
                        index += 1
                    continue
                depth += char == "("
                depth -= char == ")"
                index += 1
            nets = self._expression(connections[start:index - 1])
            pin = match.group(1)
            if len(nets) == 1 and pin in self.pins.get(master, {pin: None}):
                pin_nets[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pin_nets[f"{pin}[{bit}]"] = net
        directions = self.pins.get(master)
        if directions is None:
            raise ValueError(f"{self.path}: no LEF view of {master} ({name})")
        self.cells[name] = (master, pin_nets)
        for pin, net in pin_nets.items():
            direction = directions.get(pin)
            if direction is None:
                raise ValueError(f"{self.path}: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "macro"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if TIE.match(master):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def inputs_of(self, name):
        master, pin_nets = self.cells[name]
        directions = self.pins[master]
        return {pin: net for pin, net in pin_nets.items() if directions[pin] != "OUTPUT"}

    def registers(self):
        """Registers by base name."""
        found = {}
        for name in self.cells:
            if self.kind(name) == "register":
                base = base_name(name)
                if base in found:
                    raise ValueError(f"{self.path}: two registers share the name {base}")
                found[base] = name
        return found


def verilog_name(name, vectors):
    """A name as Verilog writes it: plain, a bit of a vector port, or escaped."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or name.startswith("1'b"):
        return name
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    if bit and bit.group(1) in vectors:
        return name
    return f"\\{name} "


def write_verilog(netlist, path, top):
    """Write a netlist back as one flat module."""
    vectors = {name for _, msb, _, name in netlist.ports if msb is not None}
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    lines = [f"module {top}(" + ", ".join(name for *_, name in netlist.ports) + ");"]
    for direction, msb, lsb, name in netlist.ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    nets = set()
    for _, pin_nets in netlist.cells.values():
        nets.update(pin_nets.values())
    for net in sorted(nets - port_bits):
        if not net.startswith("1'b"):
            lines.append(f"  wire {verilog_name(net, vectors)};")
    for name, (master, pin_nets) in netlist.cells.items():
        buses = {}
        for pin, net in pin_nets.items():
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                buses.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            else:
                buses[pin] = net
        connections = []
        for pin, net in buses.items():
            if isinstance(net, dict):
                bits = [verilog_name(net[bit], vectors) for bit in sorted(net, reverse=True)]
                connections.append(f"    .{pin}({{ {', '.join(bits)} }})")
            else:
                connections.append(f"    .{pin}({verilog_name(net, vectors)})")
        lines.append(f"  {master} {verilog_name(name, set())} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
