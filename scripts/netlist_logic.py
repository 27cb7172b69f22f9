"""Gate-level netlists as logic, cut at their registers and macros"""

import gzip
import hashlib
import re
import subprocess


# Liberty

def _open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Library:
    def __init__(self, paths):
        self.pins = {}        # cell -> {pin: direction}
        self.functions = {}   # cell -> {output pin: expression}
        self.next_state = {}  # cell -> (state name, expression)
        self.gating = set()   # integrated clock gates
        self._inputs = {}
        self._outputs = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = pin = None
        depth = 0
        pin_depth = ff_depth = None
        ff_name = None
        with _open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = match.group(1)
                    self.pins.setdefault(cell, {})
                    self.functions.setdefault(cell, {})
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"(ff|latch)\s*\(\s*\"?([^,\")]+)", stripped)
                if match and cell and depth == 2:
                    ff_name = match.group(2).strip()
                    ff_depth = depth
                if cell and "clock_gating_integrated_cell" in stripped:
                    self.gating.add(cell)
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match and pin is not None:
                    self.pins[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None:
                    self.functions[cell][pin] = match.group(1)
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                if match and ff_name is not None:
                    self.next_state[cell] = (ff_name, match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if ff_name is not None and depth <= ff_depth:
                    ff_name = None
                if depth <= 1:
                    cell = None

    def kind(self, cell):
        """comb, seq, gate (clock gate), or None for macros and physical cells"""
        if cell not in self.pins:
            return None
        if cell in self.gating:
            return "gate"
        if cell in self.next_state:
            return "seq"
        outputs = [p for p, d in self.pins[cell].items() if d == "output"]
        if outputs and all(p in self.functions[cell] for p in outputs):
            return "comb"
        return None

    def inputs(self, cell):
        if cell not in self._inputs:
            self._inputs[cell] = [p for p, d in self.pins[cell].items() if d == "input"]
        return self._inputs[cell]

    def outputs(self, cell):
        if cell not in self._outputs:
            self._outputs[cell] = [p for p, d in self.pins[cell].items() if d == "output"]
        return self._outputs[cell]


_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!*+^&|]|[01])")


def compile_function(expression, inputs):
    """A Liberty expression as a Python function of a dict of ints and a mask"""
    code = []
    position = 0
    text = expression.strip()
    previous = None
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty function '{expression}'")
        token = match.group(1)
        position = match.end()
        # juxtaposition is an AND in Liberty
        if previous is not None and (previous not in "(!*+^&|") and token not in ")*+^&|":
            code.append("&")
        if token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token == "!":
            code.append("~")
        elif token == "1":
            code.append("m")
        elif token == "0":
            code.append("0")
        elif token in "()^":
            code.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"Liberty function '{expression}' names {token}, not an input")
            code.append(f"v[{token!r}]")
        previous = token if len(token) == 1 else "x"
    return eval("lambda v, m: (" + " ".join(code) + ") & m")


# Netlists

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins  # pin name (bit pins as pin[i]) -> net name


def _clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


_NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}  # net -> net, from assign statements
        self.ranges = {}
        self._read(path)

    def _bits(self, token):
        token = token.strip()
        if token.startswith("\\"):
            return [_clean(token)]
        match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(width))]
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$", token)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if token in self.ranges:
            high, low = self.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return [token]

    def _expression(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for token in _NET.findall(text[1:-1]):
                bits.extend(self._bits(token))
            return bits
        if not text:
            return []
        return self._bits(text)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                rest = words[1]
                match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, re.S)
                names = match.group(3) if match else rest
                for name in names.split(","):
                    name = _clean(name)
                    if match:
                        self.ranges[name] = (int(match.group(1)), int(match.group(2)))
                    bits = self._bits(name) if match else [name]
                    if words[0] == "input":
                        self.inputs.extend(bits)
                    elif words[0] == "output":
                        self.outputs.extend(bits)
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                for lbit, rbit in zip(self._expression(left), self._expression(right)):
                    self.aliases[lbit] = rbit
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.group(1), _clean(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = self._expression(expression)
                if len(bits) == 1 and not expression.strip().startswith("{") and not self._is_bus(expression):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = Instance(name, cell, pins)

    def _is_bus(self, expression):
        return expression.strip() in self.ranges


# Leaves and points

class Logic:
    """A netlist cut at its registers, with a driver for every net"""

    def __init__(self, netlist, library, exclude_outputs=()):
        self.netlist = netlist
        self.library = library
        self.driver = {}   # net -> ("leaf", key) or ("gate", instance, pin)
        self.points = {}   # key -> net
        self.compiled = {}
        self.gates = {}    # instance name -> instance, combinational only
        for name in netlist.inputs:
            self.driver[name] = ("leaf", f"port:{name}")
        for name in netlist.outputs:
            if not any(re.fullmatch(pattern, name) for pattern in exclude_outputs):
                self.points[f"out:{name}"] = name
        for inst in netlist.instances.values():
            kind = library.kind(inst.cell)
            if kind is None:
                if not inst.pins:
                    continue
                if inst.cell not in library.pins:
                    raise ValueError(f"{inst.name}: {inst.cell} has no Liberty view")
                self._macro(inst)
            elif kind == "comb":
                self.gates[inst.name] = inst
                for pin in library.outputs(inst.cell):
                    if pin in inst.pins:
                        self._drive(inst.pins[pin], ("gate", inst, pin))
            else:
                for pin in library.outputs(inst.cell):
                    if pin in inst.pins:
                        self._drive(inst.pins[pin], ("leaf", f"reg:{inst.name}/{pin}"))
                for pin in library.inputs(inst.cell):
                    if pin in inst.pins and pin not in ("CLK", "SE", "SI"):
                        self.points[f"reg:{inst.name}/{pin}"] = inst.pins[pin]
        for net, source in netlist.aliases.items():
            self._drive(net, ("alias", source))

    def _macro(self, inst):
        directions = self.library.pins[inst.cell]
        for pin, net in inst.pins.items():
            base = pin.split("[")[0]
            direction = directions.get(base, directions.get(pin))
            if direction is None:
                raise ValueError(f"{inst.name}: {inst.cell} has no pin {base}")
            if direction == "output":
                self._drive(net, ("leaf", f"macro:{inst.name}/{pin}"))
            else:
                self.points[f"macro:{inst.name}/{pin}"] = net

    def _drive(self, net, source):
        if net in self.driver:
            raise ValueError(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = source

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library.functions[cell][pin],
                                                  self.library.inputs(cell))
        return self.compiled[key]

    def cone_order(self, nets):
        """Gates that drive the given nets, inputs before outputs"""
        order = []
        seen = set()
        started = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    if net not in seen:
                        seen.add(net)
                        order.append(net)
                    continue
                if net in seen:
                    continue
                source = self.driver.get(net)
                if source is None or source[0] == "leaf":
                    continue
                if net in started:
                    raise ValueError(f"{self.netlist.path}: combinational loop through {net}")
                started.add(net)
                stack.append((net, True))
                if source[0] == "alias":
                    stack.append((source[1], False))
                    continue
                inst = source[1]
                for pin in self.library.inputs(inst.cell):
                    if pin in inst.pins:
                        stack.append((inst.pins[pin], False))
        return order

    def simulate(self, leaf_value, width, nets=None):
        """Value of every net in the cones of the points (or of nets)"""
        mask = (1 << width) - 1
        values = {}
        targets = list(self.points.values()) if nets is None else list(nets)
        for net in self.cone_order(targets):
            source = self.driver[net]
            if source[0] == "alias":
                values[net] = self._value(source[1], values, leaf_value)
                continue
            inst, pin = source[1], source[2]
            inputs = {p: self._value(inst.pins.get(p), values, leaf_value)
                      for p in self.library.inputs(inst.cell)}
            values[net] = self.function(inst.cell, pin)(inputs, mask)
        for net in targets:
            if net not in values:
                values[net] = self._value(net, values, leaf_value)
        return values

    def _value(self, net, values, leaf_value):
        if net is None:
            return 0
        if net in values:
            return values[net]
        if net == "1'b1":
            return leaf_value("const:1")
        if net == "1'b0":
            return 0
        source = self.driver.get(net)
        if source is None:
            return 0  # an undriven net reads 0
        if source[0] == "leaf":
            return leaf_value(source[1])
        raise KeyError(net)

    def leaves_of(self, nets):
        leaves = set()
        for net in list(nets) + self.cone_order(nets):
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "leaf":
                leaves.add(source[1])
            elif source[0] == "gate":
                inst = source[1]
                for pin in self.library.inputs(inst.cell):
                    driver = self.driver.get(inst.pins.get(pin))
                    if driver is not None and driver[0] == "leaf":
                        leaves.add(driver[1])
            elif source[0] == "alias":
                driver = self.driver.get(source[1])
                if driver is not None and driver[0] == "leaf":
                    leaves.add(driver[1])
        return leaves


def random_leaves(width, seed):
    mask = (1 << width) - 1
    cache = {}

    def value(key):
        if key == "const:1":
            return mask
        if key not in cache:
            digest = b""
            counter = 0
            while len(digest) * 8 < width:
                digest += hashlib.sha256(f"{seed}:{key}:{counter}".encode()).digest()
                counter += 1
            cache[key] = int.from_bytes(digest, "little") & mask
        return cache[key]
    return value


# BLIF for ABC

def write_blif(path, logic, leaves, points):
    """The cones of the given points, with leaves and points in the order given"""
    names = {}

    def name(net):
        if net is None or net == "1'b0":
            return "const0"
        if net == "1'b1":
            return "const1"
        source = logic.driver.get(net)
        if source is None:
            return "const0"
        if source[0] == "leaf":
            return "leaf%d" % leaves[source[1]]
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    tables = {}
    lines = [".model top",
             ".inputs " + " ".join("leaf%d" % i for i in range(len(leaves))),
             ".outputs " + " ".join("point%d" % i for i in range(len(points))),
             ".names const0", ".names const1", "1"]
    for net in logic.cone_order([logic.points[key] for key in points]):
        source = logic.driver[net]
        if source[0] == "alias":
            lines += [f".names {name(source[1])} {name(net)}", "1 1"]
            continue
        inst, pin = source[1], source[2]
        inputs = logic.library.inputs(inst.cell)
        key = (inst.cell, pin)
        if key not in tables:
            count = len(inputs)
            rows = 1 << count
            mask = (1 << rows) - 1
            columns = {}
            for index, input_pin in enumerate(inputs):
                column = 0
                for row in range(rows):
                    if (row >> index) & 1:
                        column |= 1 << row
                columns[input_pin] = column
            table = logic.function(inst.cell, pin)(columns, mask)
            tables[key] = ["".join("1" if (row >> i) & 1 else "0" for i in range(count)) + " 1"
                           for row in range(rows) if (table >> row) & 1]
        lines.append(".names " + " ".join(name(inst.pins.get(p)) for p in inputs) + " " + name(net))
        lines.extend(tables[key])
    for index, key in enumerate(points):
        lines += [f".names {name(logic.points[key])} point{index}", "1 1"]
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def abc_equivalent(first, second, log_path, seconds):
    """ABC's cec on two BLIFs: True, False with the failing output, or None"""
    command = ["yosys-abc", "-c", f"cec -T {seconds} {first} {second}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds + 120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "timed out"
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if "Networks are equivalent" in output:
        return True, None
    if "NOT EQUIVALENT" in output:
        match = re.search(r"[Oo]utput\s+(\d+)", output) or re.search(r"point(\d+)", output)
        return False, int(match.group(1)) if match else None
    return None, None
