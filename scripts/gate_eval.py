#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_eval.py  Zero-delay evaluator of a netlist from Liberty functions
# ---------------------------------------------------------------------------
# Each net holds two integers with one bit a pattern: the patterns where it
# is known 1 and those where it is known 0. A bit in neither is X.

import re

# ===========================================================================
# Liberty
# ===========================================================================
def _body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced braces")


def _groups(body, kind):
    """Groups of one kind at the top level of a body, as (arguments, body)."""
    found = []
    position = 0
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if match is None:
            return found
        inner = _body(body, match.end() - 1)
        if match.group(1) == kind:
            found.append((match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1


def _top_attributes(body):
    """Simple attributes at the top level of a body."""
    flat = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    return dict((name, value.strip().strip('"'))
                for name, value in re.findall(r"\b(\w+)\s*:\s*([^;]+);", "".join(flat)))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin: expression over inputs and state
        self.state = None      # "ff", "latch" or None
        self.attributes = {}   # clocked_on, next_state, enable, data_in, clear, preset
        self.clock_pins = set()


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first file that holds each."""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = _body(text, match.end() - 1)
            cell = Cell(name)
            attributes = _top_attributes(body)
            for pin, inner in _groups(body, "pin"):
                pin_attributes = _top_attributes(inner)
                direction = pin_attributes.get("direction", "").strip('"')
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction in ("output", "inout") and "function" in pin_attributes:
                    cell.outputs[pin] = pin_attributes["function"]
                elif direction == "output" and "state_function" in pin_attributes:
                    cell.outputs[pin] = pin_attributes["state_function"]
                if pin_attributes.get("clock_gate_clock_pin") == "true":
                    cell.clock_pins.add(pin)
                if pin_attributes.get("clock_gate_enable_pin") == "true":
                    cell.attributes["gate_enable"] = pin
                if pin_attributes.get("clock_gate_test_pin", "").strip('"') == "true":
                    cell.attributes["gate_test"] = pin
            for kind in ("ff", "latch"):
                for arguments, inner in _groups(body, kind):
                    cell.state = kind
                    names = [part.strip() for part in arguments.split(",")]
                    cell.attributes["state_names"] = names
                    cell.attributes.update(_top_attributes(inner))

            # Integrated clock gate: a latch open while the clock is low
            gating = attributes.get("clock_gating_integrated_cell", "")
            if gating.startswith("latch_posedge"):
                clock = next(iter(cell.clock_pins))
                enable = cell.attributes["gate_enable"]
                test = cell.attributes.get("gate_test")
                cell.state = "latch"
                cell.attributes["state_names"] = ["int_GATE"]
                cell.attributes["enable"] = f"!{clock}"
                cell.attributes["data_in"] = f"{enable}+{test}" if test else enable
            elif gating:
                raise ValueError(f"clock gate {name} of kind {gating} not modelled")
            cells[name] = cell
    return cells


# ===========================================================================
# Boolean expressions
# ===========================================================================
# Liberty syntax: ! and ' invert, * & and juxtaposition are AND, + and | OR,
# ^ XOR, 0 and 1 constants.
def _tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)


def parse_expression(expression):
    tokens = _tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {expression}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xors():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xors()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xors())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = alternatives()
    if position != len(tokens):
        raise ValueError(f"expression not understood: {expression}")
    return tree


def compile_expression(expression, name):
    """Python function of a dict pin -> (ones, zeros) and the lane mask."""
    lines = []
    count = 0

    def emit(node):
        nonlocal count
        kind = node[0]
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "(m, 0)" if node[1] else "(0, m)"
        count += 1
        target = f"t{count}"
        if kind == "not":
            a = emit(node[1])
            lines.append(f"  {target} = ({a}[1], {a}[0])")
        else:
            a, b = emit(node[1]), emit(node[2])
            if kind == "and":
                lines.append(f"  {target} = ({a}[0] & {b}[0], {a}[1] | {b}[1])")
            elif kind == "or":
                lines.append(f"  {target} = ({a}[0] | {b}[0], {a}[1] & {b}[1])")
            else:
                lines.append(f"  {target} = (({a}[0] & {b}[1]) | ({a}[1] & {b}[0]), "
                             f"({a}[0] & {b}[0]) | ({a}[1] & {b}[1]))")
        return target

    result = emit(parse_expression(expression))
    source = f"def {name}(v, m):\n" + "\n".join(lines) + f"\n  return {result}\n"
    scope = {}
    exec(source, scope)
    return scope[name]


# ===========================================================================
# Netlist
# ===========================================================================
_IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def read_netlist(path, top):
    """Ports, instances and assigns of one flat module."""
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no module {top} in {path}")
    body = match.group(1)
    body = re.sub(r"//[^\n]*", "", body)

    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?"
                                                 r"(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    assigns = [(_name(left), _expression_bits(right)[0]) for left, right in
               re.findall(rf"^\s*assign\s+({_IDENTIFIER})\s*=\s*([^;]+);", body, re.M)]

    instances = []
    statement = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({_IDENTIFIER})\s*\((.*?)\);\s*$", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            if value:
                pins[pin] = _expression_bits(value)
        instances.append((cell, _name(name), pins))
    return ports, instances, assigns


def _expression_bits(value):
    """Net names of a connection, most significant first."""
    value = value.strip()
    if value.startswith("{"):
        parts = re.findall(rf"{_IDENTIFIER}|\d+'[bh][0-9a-fA-FxXzZ]+", value[1:-1])
        return [_constant_or_name(part) for part in parts]
    return [_constant_or_name(value)]


def _constant_or_name(token):
    match = re.match(r"(\d+)'b([01xXzZ])$", token.strip())
    if match:
        return f"1'b{match.group(2).lower()}"
    return _name(token)


# ===========================================================================
# Evaluator
# ===========================================================================
class Evaluator:
    """Settles the combinational logic and latches, and clocks flip-flops on
    rising edges of their clocked_on expression. The state of each flop and
    latch is held on a net of its own, named INSTANCE/STATE."""

    def __init__(self, netlist, cells, top, lanes, blackboxes=None):
        blackboxes = blackboxes or {}
        ports, instances, assigns = read_netlist(netlist, top)
        self.mask = (1 << lanes) - 1
        self.ports = ports
        self.index = {}
        self.names = []
        for name in ports:
            self.net(name)

        functions = {}

        def function(cell, key, expression):
            if (cell, key) not in functions:
                functions[cell, key] = compile_expression(expression, f"f_{cell}_{key}")
            return functions[cell, key]

        # Nodes are (function, pin -> net, output net); an assign has no function
        nodes = []
        self.flops = {}
        self.latches = {}
        self.unknown = []
        self.boxed = []
        for left, right in assigns:
            nodes.append((None, {"A": self.net(right)}, self.net(left)))
        for cell_name, instance, pins in instances:
            if cell_name in blackboxes:
                self.boxed.append(instance)
                for pin in blackboxes[cell_name] & set(pins):
                    self.unknown += [self.net(bit) for bit in pins[pin] if not bit.startswith("1'b")]
                continue
            cell = cells.get(cell_name)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError(f"no Liberty cell {cell_name} for {instance}")
            inputs = {pin: self.net(bits[0]) for pin, bits in pins.items() if pin in cell.inputs}
            if cell.state:
                state_name = cell.attributes["state_names"][0]
                element = {"name": instance, "cell": cell_name, "inputs": inputs,
                           "state": self.net(f"{instance}/{state_name}")}
                for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                    if key in cell.attributes:
                        element[key] = function(cell_name, key, cell.attributes[key])
                (self.flops if cell.state == "ff" else self.latches)[instance] = element
                inputs = dict(inputs, **{state_name: element["state"]})
            for pin, expression in cell.outputs.items():
                if pin in pins:
                    used = set(_tokens(expression))
                    nodes.append((function(cell_name, pin, expression),
                                  {name: number for name, number in inputs.items() if name in used},
                                  self.net(pins[pin][0])))
        self.nodes = self._levelize(nodes)

        self.net("1'b0")
        self.net("1'b1")
        self.ones = [0] * len(self.names)
        self.zeros = [0] * len(self.names)
        self.set("1'b1", self.mask, 0)
        self.set("1'b0", 0, self.mask)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def _levelize(self, nodes):
        """Orders the nodes so that each follows the drivers of its inputs."""
        drivers = {}
        for node in nodes:
            if node[2] in drivers:
                raise ValueError(f"net {self.names[node[2]]} has two drivers")
            drivers[node[2]] = node
        order = []
        mark = {}
        for node in nodes:
            if node[2] in mark:
                continue
            mark[node[2]] = 1
            stack = [(node, iter(node[1].values()))]
            while stack:
                current, pending = stack[-1]
                for source in pending:
                    driver = drivers.get(source)
                    if driver is None:
                        continue
                    if mark.get(source) == 1:
                        raise ValueError(f"combinational loop through net {self.names[source]}")
                    if source not in mark:
                        mark[source] = 1
                        stack.append((driver, iter(driver[1].values())))
                        break
                else:
                    stack.pop()
                    mark[current[2]] = 2
                    order.append(current)
        return order

    # -----------------------------------------------------------------------
    # Values
    # -----------------------------------------------------------------------
    def set(self, name, ones, zeros):
        number = self.net(name)
        self.ones[number] = ones & self.mask
        self.zeros[number] = zeros & self.mask & ~ones

    def state(self, instance):
        element = self.flops.get(instance) or self.latches[instance]
        return self.ones[element["state"]], self.zeros[element["state"]]

    def set_state(self, instance, ones, zeros):
        element = self.flops.get(instance) or self.latches[instance]
        self.ones[element["state"]] = ones & self.mask
        self.zeros[element["state"]] = zeros & self.mask & ~ones

    def _values(self, pins):
        return {pin: (self.ones[number], self.zeros[number]) for pin, number in pins.items()}

    # -----------------------------------------------------------------------
    # Settling
    # -----------------------------------------------------------------------
    def _propagate(self):
        mask, ones, zeros = self.mask, self.ones, self.zeros
        for number in self.unknown:
            ones[number] = zeros[number] = 0
        for function, pins, output in self.nodes:
            if function is None:
                source = pins["A"]
                ones[output], zeros[output] = ones[source], zeros[source]
            else:
                ones[output], zeros[output] = function(
                    {pin: (ones[number], zeros[number]) for pin, number in pins.items()}, mask)

    def _asynchronous(self, element, value):
        """Clear and preset applied to a state value."""
        values = self._values(element["inputs"])
        ones, zeros = value
        if "clear" in element:
            active, inactive = element["clear"](values, self.mask)
            ones, zeros = ones & inactive, zeros | active
        if "preset" in element:
            active, inactive = element["preset"](values, self.mask)
            ones, zeros = ones | active, zeros & inactive
        return ones, zeros & ~ones

    def settle(self, limit=20):
        """Combinational logic, open latches and asynchronous controls until
        nothing changes."""
        mask = self.mask
        for _ in range(limit):
            self._propagate()
            changed = False
            for element in self.latches.values():
                values = self._values(element["inputs"])
                opened, closed = element["enable"](values, mask)
                data = element["data_in"](values, mask)
                number = element["state"]
                old = (self.ones[number], self.zeros[number])
                unknown = mask & ~opened & ~closed
                new = self._asynchronous(element, (
                    (data[0] & opened) | (old[0] & closed) | (old[0] & data[0] & unknown),
                    (data[1] & opened) | (old[1] & closed) | (old[1] & data[1] & unknown)))
                if new != old:
                    self.ones[number], self.zeros[number] = new
                    changed = True
            for element in self.flops.values():
                number = element["state"]
                old = (self.ones[number], self.zeros[number])
                new = self._asynchronous(element, old)
                if new != old:
                    self.ones[number], self.zeros[number] = new
                    changed = True
            if not changed:
                return
        raise ValueError("the netlist did not settle")

    def clocks(self):
        return {name: element["clocked_on"](self._values(element["inputs"]), self.mask)
                for name, element in self.flops.items()}

    def next_states(self):
        return {name: element["next_state"](self._values(element["inputs"]), self.mask)
                for name, element in self.flops.items()}

    def _clock_flops(self, before, after, data, clocked):
        """Flops whose clock rose between two settled points take their data.
        Where the edge is unknown, only the bits on which data and state
        agree stay known."""
        mask = self.mask
        for name, (high, low) in after.items():
            was_high, was_low = before[name]
            rising = was_low & high
            unknown = mask & ~rising & ~((was_high | was_low) & (high | low))
            if not rising and not unknown:
                continue
            number = self.flops[name]["state"]
            old = (self.ones[number], self.zeros[number])
            new = data[name]
            keep = mask & ~rising & ~unknown
            self.ones[number] = (old[0] & keep) | (new[0] & rising) | (old[0] & new[0] & unknown)
            self.zeros[number] = (old[1] & keep) | (new[1] & rising) | (old[1] & new[1] & unknown)
            clocked[name] = clocked.get(name, 0) | rising | unknown

    def pulse(self, clock_lanes):
        """One pulse on the clock ports named, in the lanes given for each,
        from a settled state with every clock low. Flops on the rising edge
        take the data from before it, and flops on the falling edge the data
        from after the rising one. Returns the lanes in which each flop was
        clocked."""
        clocked = {}
        before = self.clocks()
        data = self.next_states()
        for port, lanes in clock_lanes.items():
            self.set(port, lanes, ~lanes)
        self.settle()
        high = self.clocks()
        self._clock_flops(before, high, data, clocked)
        self.settle()
        data = self.next_states()
        after = self.clocks()
        moved = [name for name in high if after[name] != high[name]]
        if moved:
            raise ValueError(f"clock pins changed after the edge: {', '.join(moved[:5])}")
        for port in clock_lanes:
            self.set(port, 0, self.mask)
        self.settle()
        self._clock_flops(high, self.clocks(), data, clocked)
        self.settle()
        return clocked

