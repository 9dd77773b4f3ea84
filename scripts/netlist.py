# Gate-level netlist reader and scan chain tracer

import re

from checklib import CheckFailure

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read(paths):
    """Modules of one or more netlists, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        Parser(tokens, modules).parse()
    return modules


class Parser:
    def __init__(self, tokens, modules):
        self.tokens = tokens
        self.position = 0
        self.modules = modules

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckFailure(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        while self.peek() is not None:
            if self.take() == "module":
                self.parse_module()

    def parse_module(self):
        module = Module(identifier(self.take()))
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",",) + DIRECTIONS:
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif token == "assign":
                self.parse_assign(module)
            else:
                self.parse_instance(module)

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self, module):
        kind = self.take()
        span = self.parse_range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if kind in DIRECTIONS:
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if span is not None:
                module.ranges[name] = span
            if self.take() == ";":
                break

    def parse_expression(self, module):
        """Bits of an expression, most significant first, as net names or constants."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                               for digit in digits)
            else:
                text = format(int(digits), "b")
            text = text.rjust(int(width), "0")[-int(width):]
            return [f"1'b{bit}" for bit in text]
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def parse_assign(self, module):
        self.take("assign")
        left = self.parse_expression(module)
        self.take("=")
        right = self.parse_expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckFailure(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns += list(zip(left, right))

    def parse_instance(self, module):
        cell = identifier(self.take())
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, identifier(self.take()))
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = identifier(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def pin_bits(instance, modules):
    """Pin-bit to net map of an instance, with bus pins of a submodule split into bits."""
    submodule = modules.get(instance.cell)
    result = {}
    for pin, bits in instance.pins.items():
        if submodule is not None and pin in submodule.ranges:
            names = submodule.bits(pin)
            if len(names) != len(bits):
                raise CheckFailure(f"netlist: {len(bits)} bits on pin {pin} of {instance.name}")
            result.update(zip(names, bits))
        elif len(bits) == 1:
            result[pin] = bits[0]
        else:
            # Take a macro's bus pin as [width-1:0]
            width = len(bits)
            result.update((f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits))
    return result


class Tracer:
    """Scan chains through a module and the submodules it instantiates."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.cache = {}
        self.unknown_cells = set()

    def index(self, module):
        loads = {}
        drivers = {bit: 1 for bit in module.port_bits("input")}
        for instance in module.instances.values():
            pins = pin_bits(instance, self.modules)
            instance.bit_pins = pins
            for pin, net in pins.items():
                direction = self.direction(instance.cell, pin)
                if direction == "input":
                    loads.setdefault(net, []).append((instance, pin))
                elif direction == "output":
                    drivers[net] = drivers.get(net, 0) + 1
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left))
            drivers[left] = drivers.get(left, 0) + 1
        module.loads = loads
        module.drivers = drivers

    def direction(self, cell, pin):
        if cell in self.modules:
            base = pin.split("[")[0]
            return self.modules[cell].directions.get(base)
        if cell in self.library:
            return self.library[cell]["pins"].get(pin, {}).get("direction")
        self.unknown_cells.add(cell)
        return None

    def chains(self, module_name, scan_in="scan_in", scan_out="scan_out"):
        """Every chain of a module: (input bit, output bit, flop paths, inverted, problems)."""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        self.index(module)
        outputs = set(module.bits(scan_out))
        result = []
        for start in module.bits(scan_in):
            result.append((start,) + self.trace(module, start, outputs, scan_in, scan_out))
        self.cache[module_name] = result
        return result

    def reach(self, module, net, outputs, scan_in, problems):
        """Chain ends reachable from a net through buffers, inverters and assigns."""
        ends = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if module.drivers.get(current, 0) > 1:
                problems.append(f"net {current} in {module.name} has {module.drivers[current]} drivers")
            if current in outputs:
                ends.append(("port", current, inverted))
            for instance, pin in module.loads.get(current, []):
                if instance is None:
                    queue.append((pin, inverted))
                    continue
                cell = self.library.get(instance.cell)
                if instance.cell in self.modules:
                    if pin.split("[")[0] == scan_in:
                        ends.append(("sub", (instance, pin), inverted))
                elif cell and cell["scan"] and pin == "SCD":
                    ends.append(("flop", instance, inverted))
                elif cell and cell["through"] and pin == cell["through"][0]:
                    output = instance.bit_pins.get(cell["through"][1])
                    if output is not None:
                        queue.append((output, inverted ^ cell["through"][2]))
        return ends

    def trace(self, module, start, outputs, scan_in, scan_out):
        """Follow one chain. A chain that cannot be followed ends at None, with the reason in problems."""
        flops = []
        problems = []
        inverted = False
        net = start
        visited = set()
        while True:
            ends = self.reach(module, net, outputs, scan_in, problems)
            if len(ends) != 1:
                where = ", ".join(self.describe(end) for end in ends) or "nothing"
                problems.append(f"net {net} in {module.name} reaches {where}")
                return None, flops, inverted, problems
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                return target, flops, inverted, problems
            if kind == "flop":
                if target.name in visited:
                    problems.append(f"chain loops at {target.name}")
                    return None, flops, inverted, problems
                visited.add(target.name)
                flops.append(target.name)
                cell = self.library[target.cell]
                net = target.bit_pins.get(cell["scan_output"])
                inverted ^= cell["scan_output_inverted"]
                if net is None:
                    problems.append(f"scan flop {target.name} has no {cell['scan_output']} net")
                    return None, flops, inverted, problems
                continue
            instance, pin = target
            inner = [chain for chain in self.chains(instance.cell, scan_in, scan_out) if chain[0] == pin]
            inner_end, inner_flops, inner_inverted, inner_problems = inner[0][1:]
            flops += [f"{instance.name}/{name}" for name in inner_flops]
            problems += [f"{instance.name}: {problem}" for problem in inner_problems]
            inverted ^= inner_inverted
            if inner_end is None:
                return None, flops, inverted, problems
            net = instance.bit_pins.get(inner_end)
            if net is None:
                problems.append(f"{instance.name} pin {inner_end} is not connected")
                return None, flops, inverted, problems

    @staticmethod
    def describe(end):
        kind, target, _ = end
        if kind == "port":
            return f"port {target}"
        if kind == "flop":
            return f"flop {target.name}"
        return f"{target[0].name}/{target[1]}"

    def registers(self, module_name, prefix=""):
        """Every flip-flop below a module, by path."""
        module = self.modules[module_name]
        result = []
        for instance in module.instances.values():
            if instance.cell in self.modules:
                result += self.registers(instance.cell, f"{prefix}{instance.name}/")
            elif self.library.get(instance.cell, {}).get("flop"):
                result.append(prefix + instance.name)
        return result


def read_liberty(path):
    """Cells of a Liberty file: pin directions, and what the chain tracer needs."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "flop": False, "latch": False, "functions": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and re.match(r'pin\s*\(', text):
                name = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text).group(1)
                pin = cell["pins"].setdefault(name, {})
                pin_depth = depth
            elif cell is not None and re.match(r'ff\s*\(', text):
                cell["flop"] = True
            elif cell is not None and re.match(r'latch\s*\(', text):
                cell["latch"] = True
            elif pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = {name: pin.get("function", "") for name, pin in cell["pins"].items()
                   if pin.get("direction") == "output"}
        cell["scan"] = cell["flop"] and "SCD" in cell["pins"]
        cell["through"] = None
        if not cell["flop"] and len(inputs) == 1 and len(outputs) == 1:
            (output, function), = outputs.items()
            if function in (inputs[0], f"({inputs[0]})"):
                cell["through"] = (inputs[0], output, False)
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
                cell["through"] = (inputs[0], output, True)

        # Pass a chain through a lockup latch, which holds D for half a cycle
        if cell["latch"] and "D" in inputs and outputs.get("Q") == "IQ":
            cell["through"] = ("D", "Q", False)
        if cell["scan"]:
            if outputs.get("Q") == "IQ":
                cell["scan_output"], cell["scan_output_inverted"] = "Q", False
            else:
                cell["scan_output"], cell["scan_output_inverted"] = "Q_N", True
    return cells
