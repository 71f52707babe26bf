#!/usr/bin/env python3
# ============================================================================
# check_capture_mask.py
# Capture mask against the listed clock crossings
# ============================================================================

import argparse
import itertools
import re
import sys
import tomllib

from check_result import Result

CLOCKS = ("clk", "pclk")
SECTIONS = ("registers", "macro_pins", "not_masked")

# Capture holds test_mode high and scan_en low. Both values are propagated
# through the cells' functions, and an arc that they block is not traced, as
# the timer's case analysis does. Without them the trace disagrees with the
# timer: with scan_en free, the scan multiplexer of every flop passes SCD,
# and the lockup latch of chain 7, a clk latch, reaches the first pclk flop
# behind it.
CAPTURE_CONSTANTS = {"test_mode": 1, "scan_en": 0}

# Register names are the RTL names with the bit index and the type that
# synthesis appends, as u_domain_bridge.field_address[4]$_DFFE_PP_.
REGISTER_NAME = re.compile(r"^(?P<rtl>.*?)(?:\[\d+\])*\$_[A-Z0-9_]+_$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def split_list(words):
    items = [[]]
    for word in words:
        if word == ",":
            items.append([])
        else:
            items[-1].append(word)
    return [item for item in items if item]


def parse_liberty(path):
    with open(path) as source:
        tokens = [token for token in LIBERTY_TOKEN.findall(source.read()) if not token.startswith("/*")]
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError("%s: unbalanced braces at token %d" % (path, index))
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes.setdefault(token, []).append(unquote(tokens[index + 2]))
            index += 3
        elif following == "(":
            end = tokens.index(")", index + 2)
            # A bus slice as A_ADDR[7:0] comes in three tokens
            arguments = [unquote("".join(words)) for words in
                         split_list(tokens[index + 2:end])]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
        else:
            raise CheckError("%s: unparsed Liberty text at '%s %s'" % (path, token, following))
    if len(stack) != 1:
        raise CheckError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


# Boolean functions of Liberty: ! and ' invert, * & and a space are AND,
# + and | are OR, ^ is XOR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError("unparsed function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def starts_operand(token):
        return token == "(" or token == "!" or token in "01" or token[0].isalpha() or token[0] == "_"

    def parse_or(at):
        node, at = parse_xor(at)
        while at < len(tokens) and tokens[at] in ("+", "|"):
            right, at = parse_xor(at + 1)
            node = ("or", node, right)
        return node, at

    def parse_xor(at):
        node, at = parse_and(at)
        while at < len(tokens) and tokens[at] == "^":
            right, at = parse_and(at + 1)
            node = ("xor", node, right)
        return node, at

    def parse_and(at):
        node, at = parse_unary(at)
        while at < len(tokens) and (tokens[at] in ("*", "&") or starts_operand(tokens[at])):
            if tokens[at] in ("*", "&"):
                at += 1
            right, at = parse_unary(at)
            node = ("and", node, right)
        return node, at

    def parse_unary(at):
        if at >= len(tokens):
            raise CheckError("function '%s' ends early" % text)
        token = tokens[at]
        if token == "!":
            node, at = parse_unary(at + 1)
            node = ("not", node)
        elif token == "(":
            node, at = parse_or(at + 1)
            if at >= len(tokens) or tokens[at] != ")":
                raise CheckError("function '%s' has an open parenthesis" % text)
            at += 1
        elif token in ("0", "1"):
            node, at = ("const", int(token)), at + 1
        elif token[0].isalpha() or token[0] == "_":
            node, at = ("var", token), at + 1
        else:
            raise CheckError("function '%s' unparsed at '%s'" % (text, token))
        while at < len(tokens) and tokens[at] == "'":
            node, at = ("not", node), at + 1
        return node, at

    node, at = parse_or(0)
    if at != len(tokens):
        raise CheckError("function '%s' unparsed after token %d" % (text, at))
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


ANALYSES = {}


# Constant value of a function (None if it has none) and the inputs that it
# still depends on, with the given inputs held
def analyse(node, constants):
    names = variables(node)
    key = (id(node), tuple(sorted(item for item in constants.items() if item[0] in names)))
    if key not in ANALYSES:
        ANALYSES[key] = analyse_function(node, names, dict(key[1]))
    return ANALYSES[key]


def analyse_function(node, names, constants):
    free = sorted(names - set(constants))
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, bits))
        results[bits] = evaluate(node, values)
    outcomes = set(results.values())
    if len(outcomes) == 1:
        return outcomes.pop(), set()
    live = set()
    for position, name in enumerate(free):
        for bits, result in results.items():
            if bits[position] == 0:
                flipped = bits[:position] + (1,) + bits[position + 1:]
                if results[flipped] != result:
                    live.add(name)
                    break
    return None, live


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.data = None
        self.outputs_of_state = set()
        self.gate_enable = set()
        self.gate_test = set()
        self.launch = {}
        self.capture = {}


def pin_bits(name, widths):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if match:
        low, high = sorted((int(match.group(2)), int(match.group(3))))
        return ["%s[%d]" % (match.group(1), bit) for bit in range(low, high + 1)]
    if name in widths:
        low, high = widths[name]
        return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
    return [name]


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path).children("library")
        if len(library) != 1:
            raise CheckError("%s: %d library groups" % (path, len(library)))
        library = library[0]
        types = {group.arguments[0]: group for group in library.children("type")}
        for group in library.children("cell"):
            cell = Cell(group.arguments[0])
            # A bus may hold its timing itself or in pins of its bits
            widths = {}
            pins = []
            cell_types = {item.arguments[0]: item for item in group.children("type")}
            for bus in group.children("bus"):
                bus_type = cell_types.get(bus.value("bus_type"), types.get(bus.value("bus_type")))
                if bus_type is None:
                    raise CheckError("%s: bus %s of %s has no type" % (path, bus.arguments[0], cell.name))
                widths[bus.arguments[0]] = sorted((int(bus_type.value("bit_from")), int(bus_type.value("bit_to"))))
                pins.append((bus, None))
                pins += [(pin, bus.value("direction")) for pin in bus.children("pin")]
            pins += [(pin, None) for pin in group.children("pin")]

            for pin, bus_direction in pins:
                direction = pin.value("direction", bus_direction)
                if direction == "internal":
                    continue
                if direction not in ("input", "output", "inout"):
                    raise CheckError("%s: pin %s of %s has direction %s" % (path, pin.arguments[0], cell.name,
                                                                           direction))
                for bit in pin_bits(pin.arguments[0], widths):
                    cell.directions[bit] = direction
                    if pin.value("function") is not None:
                        cell.functions[bit] = parse_function(pin.value("function"))
                    if pin.value("clock") == "true":
                        cell.clock_pins.add(bit)
                    if pin.value("clock_gate_enable_pin") == "true":
                        cell.gate_enable.add(bit)
                    if pin.value("clock_gate_test_pin") == "true":
                        cell.gate_test.add(bit)
                    for timing in pin.children("timing"):
                        related = timing.value("related_pin")
                        kind = timing.value("timing_type", "combinational")
                        if kind in ("rising_edge", "falling_edge"):
                            cell.launch.setdefault(bit, set()).add(related)
                        elif kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                            cell.capture.setdefault(bit, set()).add(related)

            flops = group.children("ff")
            latches = group.children("latch")
            if group.children("memory"):
                cell.kind = "macro"
            elif group.value("clock_gating_integrated_cell") is not None:
                cell.kind = "clock_gate"
                if len(cell.clock_pins) != 1 or not cell.gate_enable:
                    raise CheckError("%s: clock gate %s without one clock and an enable" % (path, cell.name))
            elif flops or latches:
                state = (flops or latches)[0]
                cell.kind = "flop" if flops else "latch"
                cell.state = set(state.arguments)
                clock = parse_function(state.value("clocked_on" if flops else "enable"))
                cell.clock_pins = variables(clock)
                cell.data = parse_function(state.value("next_state" if flops else "data_in"))
                cell.outputs_of_state = {pin for pin, function in cell.functions.items()
                                         if variables(function) & cell.state}
            elif cell.capture:
                raise CheckError("%s: %s has timing checks but no state" % (path, cell.name))
            else:
                missing = [pin for pin, direction in cell.directions.items()
                           if direction == "output" and pin not in cell.functions]
                if missing:
                    raise CheckError("%s: output %s of %s has no function" % (path, missing, cell.name))
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:]|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def net_name(tokens, at):
    token = tokens[at]
    if token.startswith("\\"):
        return token[1:], at + 1
    if re.match(r"\d+'", token):
        return token, at + 1
    if not re.match(r"[A-Za-z_]", token):
        raise CheckError("net expected, found '%s'" % token)
    if tokens[at + 1] == "[":
        if tokens[at + 3] != "]":
            raise CheckError("part select of %s" % token)
        return "%s[%s]" % (token, tokens[at + 2]), at + 4
    return token, at + 1


def read_netlist(path, cells):
    with open(path) as source:
        tokens = VERILOG_TOKEN.findall(source.read())
    ports = {}
    instances = {}
    modules = 0
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            modules += 1
            at = tokens.index(";", at) + 1
        elif token == "endmodule":
            at += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", at)
            words = tokens[at + 1:end]
            bits = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                bits = range(min(high, low), max(high, low) + 1)
                words = words[5:]
            for name in words:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if token != "wire":
                    for bit in ([name] if bits is None else ["%s[%d]" % (name, index) for index in bits]):
                        ports[bit] = token
            at = end + 1
        else:
            cell_name = token
            if cell_name not in cells:
                raise CheckError("%s: statement at '%s %s' is no known cell" % (path, token, tokens[at + 1]))
            name = tokens[at + 1][1:] if tokens[at + 1].startswith("\\") else tokens[at + 1]
            instance = Instance(name, cells[cell_name])
            if tokens[at + 2] != "(":
                raise CheckError("%s: instance %s has no connection list" % (path, name))
            at += 3
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != ".":
                    raise CheckError("%s: instance %s unparsed at '%s'" % (path, name, tokens[at]))
                pin = tokens[at + 1]
                if tokens[at + 2] != "(":
                    raise CheckError("%s: pin %s of %s unparsed" % (path, pin, name))
                at += 3
                nets = []
                if tokens[at] == "{":
                    at += 1
                    while tokens[at] != "}":
                        if tokens[at] == ",":
                            at += 1
                            continue
                        net, at = net_name(tokens, at)
                        nets.append(net)
                    at += 1
                elif tokens[at] != ")":
                    net, at = net_name(tokens, at)
                    nets.append(net)
                if tokens[at] != ")":
                    raise CheckError("%s: pin %s of %s unparsed" % (path, pin, name))
                at += 1
                if len(nets) == 1 and pin in instance.cell.directions:
                    instance.pins[pin] = nets[0]
                elif nets:
                    bits = ["%s[%d]" % (pin, index) for index in range(len(nets) - 1, -1, -1)]
                    unknown = [bit for bit in bits if bit not in instance.cell.directions]
                    if unknown or "%s[%d]" % (pin, len(nets)) in instance.cell.directions:
                        raise CheckError("%s: %d nets on pin %s of %s (%s)" % (path, len(nets), pin, name,
                                                                               instance.cell.name))
                    instance.pins.update(zip(bits, nets))
            if tokens[at + 1] != ";":
                raise CheckError("%s: instance %s not closed" % (path, name))
            at += 2
            if name in instances:
                raise CheckError("%s: instance %s repeated" % (path, name))
            instances[name] = instance
    if modules != 1:
        raise CheckError("%s: %d modules, one flat module expected" % (path, modules))
    return ports, instances


# ----------------------------------------------------------------------------
# Design graph under the capture constants
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance in instances.values():
            for pin, net in instance.pins.items():
                direction = instance.cell.directions[pin]
                if direction == "output":
                    if net in self.driver:
                        raise CheckError("net %s has two drivers, %s and %s/%s" % (net, self.driver[net],
                                                                                  instance.name, pin))
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise CheckError("inout pin %s/%s" % (instance.name, pin))
        self.propagate_constants()

    def propagate_constants(self):
        self.constant = {}
        for name, value in CAPTURE_CONSTANTS.items():
            if self.ports.get(name) != "input":
                raise CheckError("capture constant on %s, which is no input port" % name)
            self.constant[name] = value
        for net in self.driver:
            if re.match(r"1'b[01]$", net):
                self.constant[net] = int(net[-1])
        pending = [instance for instance in self.instances.values() if instance.cell.kind == "logic"]
        self.live = {}
        while pending:
            touched = []
            for instance in pending:
                held = {pin: self.constant[net] for pin, net in instance.pins.items()
                        if instance.cell.directions[pin] == "input" and net in self.constant}
                for pin, function in instance.cell.functions.items():
                    net = instance.pins.get(pin)
                    value, live = analyse(function, held)
                    self.live[(instance.name, pin)] = live
                    if net is not None and value is not None and net not in self.constant:
                        self.constant[net] = value
                        touched.append(net)
            pending = {id(load): load for net in touched for load, pin in self.loads.get(net, [])
                       if load != "port" and load.cell.kind == "logic"}.values()

    def held_inputs(self, instance):
        return {pin: self.constant[net] for pin, net in instance.pins.items()
                if instance.cell.directions[pin] == "input" and net in self.constant}

    # Clock of a sequential pin, walked back through buffers, inverters and
    # clock gates to a clock port
    def clock_of_net(self, net, seen=()):
        driver = self.driver.get(net)
        if driver is None:
            raise CheckError("clock net %s has no driver" % net)
        if driver[0] == "port":
            if driver[1] not in CLOCKS:
                raise CheckError("clock net %s comes from port %s" % (net, driver[1]))
            return driver[1]
        instance, pin = driver
        if net in seen:
            raise CheckError("clock net %s is in a loop" % net)
        if instance.cell.kind == "clock_gate":
            return self.clock_of_net(instance.pins[next(iter(instance.cell.clock_pins))], seen + (net,))
        if instance.cell.kind == "logic":
            live = self.live[(instance.name, pin)]
            if len(live) == 1:
                return self.clock_of_net(instance.pins[next(iter(live))], seen + (net,))
        raise CheckError("clock net %s is driven by %s (%s), no buffer, inverter or clock gate"
                         % (net, instance.name, instance.cell.name))


# Clock and data nets of every register and latch, the timed input pins of
# the macros, the open enables of the clock gates, and the clock that
# launches each register and macro output
def sequential_view(design):
    registers = {}
    macro_pins = {}
    gate_enables = {}
    launches = {}
    untimed = 0
    design.unclocked = []
    for instance in design.instances.values():
        cell = instance.cell
        if cell.kind in ("flop", "latch"):
            # Spare flops have their clock tied off and capture nothing
            if all(instance.pins.get(pin) in design.constant for pin in cell.clock_pins):
                design.unclocked.append(instance.name)
                continue
            clocks = {design.clock_of_net(instance.pins[pin]) for pin in cell.clock_pins}
            if len(clocks) != 1:
                raise CheckError("register %s has clocks %s" % (instance.name, sorted(clocks)))
            clock = clocks.pop()
            value, live = analyse(cell.data, design.held_inputs(instance))
            registers[instance.name] = (clock, {instance.pins[pin] for pin in live if pin in instance.pins})
            for pin in cell.outputs_of_state:
                if pin in instance.pins:
                    launches[instance.pins[pin]] = (instance.name, clock)
        elif cell.kind == "macro":
            clocks = {pin: design.clock_of_net(instance.pins[pin]) for pin in cell.clock_pins}
            for pin, related in cell.launch.items():
                if pin in instance.pins:
                    launched = {clocks[name] for name in related}
                    if len(launched) != 1:
                        raise CheckError("macro output %s/%s launches on %s" % (instance.name, pin, launched))
                    launches[instance.pins[pin]] = (instance.name, launched.pop())
            for pin, direction in cell.directions.items():
                if direction != "input" or pin in cell.clock_pins or pin not in instance.pins:
                    continue
                if pin in cell.capture:
                    macro_pins["%s/%s" % (instance.name, pin)] = ({clocks[name] for name in cell.capture[pin]},
                                                                  instance.pins[pin])
                elif instance.pins[pin] not in design.constant:
                    untimed += 1
        elif cell.kind == "clock_gate":
            clock = design.clock_of_net(instance.pins[next(iter(cell.clock_pins))])
            held = design.held_inputs(instance)
            if not any(held.get(pin) == 1 for pin in cell.gate_test):
                for pin in cell.gate_enable:
                    gate_enables["%s/%s" % (instance.name, pin)] = (clock, instance.pins[pin])
    return registers, macro_pins, gate_enables, launches, untimed


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def live_outputs(design, instance, pin):
    return [output for output in instance.cell.functions
            if output in instance.pins and pin in design.live[(instance.name, output)]]


# Clocks whose registers reach each net, in one pass over the logic in
# order from the registers
def launch_clocks(design, launches):
    labels = {}
    order = []
    state = {}
    for start in design.driver:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) == 2:
                continue
            if state.get(net) == 1:
                raise CheckError("logic loop through net %s" % net)
            state[net] = 1
            stack.append((net, True))
            driver = design.driver.get(net)
            if driver and driver[0] != "port" and driver[0].cell.kind == "logic":
                instance, pin = driver
                for source_pin in design.live[(instance.name, pin)]:
                    source = instance.pins[source_pin]
                    if state.get(source) != 2:
                        stack.append((source, False))
    for net in order:
        if net in launches:
            labels[net] = {launches[net][1]}
            continue
        driver = design.driver.get(net)
        if driver and driver[0] != "port" and driver[0].cell.kind == "logic" and net not in design.constant:
            instance, pin = driver
            labels[net] = set().union(*(labels.get(instance.pins[source], set())
                                        for source in design.live[(instance.name, pin)]))
    return labels


def sources_of(design, launches, labels, net, clock):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or clock not in labels.get(net, ()):
            continue
        seen.add(net)
        if net in launches:
            found.add(launches[net][0])
            continue
        instance, pin = design.driver[net]
        stack += [instance.pins[source] for source in design.live[(instance.name, pin)]]
    return found


def trace_forward(design, start_nets):
    reached = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in design.loads.get(net, []):
            if load != "port" and load.cell.kind == "logic":
                stack += [load.pins[output] for output in live_outputs(design, load, pin)]
    return reached


# ----------------------------------------------------------------------------
# Mask
# ----------------------------------------------------------------------------
MASK_ROW = re.compile(r"^(\S+)\s+(clk|pclk)\s+(clk|pclk)\s+(\S+)$")


def read_mask(path):
    sections = {}
    section = None
    header = []
    with open(path) as mask:
        for number, line in enumerate(mask, 1):
            text = line.strip()
            if text.startswith("#"):
                if section is None:
                    header.append(text)
                continue
            if not text:
                continue
            words = text.split()
            if words[0] == "section" and len(words) == 2 and words[1] in SECTIONS:
                if words[1] in sections:
                    raise CheckError("%s:%d: section %s repeated" % (path, number, words[1]))
                section = words[1]
                sections[section] = []
                continue
            match = MASK_ROW.match(text)
            if section is None or not match:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, text[:100]))
            sections[section].append(match.groups() + (number,))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise CheckError("%s has no section %s" % (path, ", ".join(missing)))
    return header, sections


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def listing(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return "[%s%s]" % (shown, ", ..." if len(names) > limit else "")


def rtl_name(instance):
    match = REGISTER_NAME.match(instance)
    return match.group("rtl") if match else instance


def main():
    parser = argparse.ArgumentParser(description="Capture mask check")
    parser.add_argument("mask", help="capture mask of the hand-off views")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells and macros")
    parser.add_argument("--crossings", required=True, help="sign-off configuration with the crossings")
    args = parser.parse_args()

    result = Result()
    cells = read_cells(args.liberty)
    ports, instances = read_netlist(args.netlist, cells)
    design = Design(ports, instances)
    registers, macro_pins, gate_enables, launches, untimed = sequential_view(design)
    by_clock = {clock: sum(1 for value in registers.values() if value[0] == clock) for clock in CLOCKS}
    result.expect(all(by_clock.values()), "netlist",
                  "%d instances, %d registers and latches (%s), %d timed macro input pins, %d nets held by "
                  "test_mode = 1 and scan_en = 0" % (len(instances), len(registers),
                                                     ", ".join("%s %d" % item for item in by_clock.items()),
                                                     len(macro_pins), len(design.constant)))

    # Listed crossings
    with open(args.crossings, "rb") as source:
        crossings = tomllib.load(source).get("crossing", [])
    by_rtl = {}
    for name in registers:
        by_rtl.setdefault(rtl_name(name), set()).add(name)
    listed = set()
    unresolved = []
    out_of_capture = []
    for crossing in crossings:
        names = crossing.get("from")
        if not isinstance(names, list) or not names:
            raise CheckError("a crossing without a list of sources: %s" % crossing)
        modes = crossing.get("modes")
        for name in names:
            if name in by_rtl:
                listed |= by_rtl[name]
            elif modes is not None and "shift" not in modes and ports.get(name) == "input":
                out_of_capture.append("%s (%s)" % (name, ", ".join(modes)))
            else:
                unresolved.append(name)
    result.expect(not unresolved and listed, "crossings",
                  "%d entries, %d listed sources on %d registers, %d names that match no register %s"
                  % (len(crossings), sum(len(crossing["from"]) for crossing in crossings), len(listed),
                     len(unresolved), listing(unresolved)))
    if out_of_capture:
        result.note("Ports listed for modes without shift, whose synchronizers test_mode bypasses in capture: %s"
                    % ", ".join(out_of_capture))

    # Structural trace from the listed registers
    outputs = {}
    for net, (source, clock) in launches.items():
        outputs.setdefault(source, []).append(net)
    reached = {}
    for name in listed:
        for net in trace_forward(design, outputs.get(name, [])):
            reached.setdefault(net, set()).add(registers[name][0])
    traced = {name for name, (clock, nets) in registers.items()
              if any(reached.get(net, set()) - {clock} for net in nets)}
    traced_macro = {pin for pin, (clocks, net) in macro_pins.items() if reached.get(net, set()) - clocks}
    traced_gates = {pin for pin, (clock, net) in gate_enables.items() if reached.get(net, set()) - {clock}}

    # Every path between the clocks, from any register
    labels = launch_clocks(design, launches)
    crossed = {}
    for name, (clock, nets) in registers.items():
        for net in nets:
            for other in labels.get(net, set()) - {clock}:
                crossed.setdefault(name, set()).update(sources_of(design, launches, labels, net, other))
    crossed_macro = {}
    for pin, (clocks, net) in macro_pins.items():
        for other in labels.get(net, set()) - clocks:
            crossed_macro.setdefault(pin, set()).update(sources_of(design, launches, labels, net, other))
    crossed_gates = {pin for pin, (clock, net) in gate_enables.items() if labels.get(net, set()) - {clock}}

    # Mask against the trace
    header, sections = read_mask(args.mask)
    result.expect(any("write_capture_mask" in line for line in header), "header",
                  "%d header lines, generator %s" % (len(header), "named" if header else "not named"))
    for section, rows in sections.items():
        names = [row[0] for row in rows]
        repeated = sorted({name for name in names if names.count(name) > 1})
        result.expect(names == sorted(names) and not repeated, "%s order" % section,
                      "%d rows, %s, repeated %s" % (len(rows), "sorted" if names == sorted(names) else "not sorted",
                                                    listing(repeated)))

    masked = {row[0]: row for row in sections["registers"]}
    missing = traced - set(masked)
    extra = set(masked) - traced
    result.expect(not missing and not extra, "registers",
                  "%d in the mask, %d traced from the listed crossings, missing from the mask %d %s, not traced %d %s"
                  % (len(masked), len(traced), len(missing), listing(missing), len(extra), listing(extra)))

    wrong = []
    for name, (_, clock, source_clock, source, number) in masked.items():
        if name not in registers:
            wrong.append("line %d: %s is no register" % (number, name))
            continue
        if clock != registers[name][0] or source_clock == clock:
            wrong.append("line %d: %s on %s from %s, the netlist clocks it on %s"
                         % (number, name, clock, source_clock, registers[name][0]))
        if source not in crossed.get(name, set()):
            wrong.append("line %d: source %s does not reach %s from %s" % (number, source, name, source_clock))
    result.expect(not wrong, "register clocks and sources", "%d rows differ from the netlist%s"
                  % (len(wrong), "".join("; " + line for line in wrong[:4])))

    unlisted = {}
    for name, sources in list(crossed.items()) + list(crossed_macro.items()):
        for source in sources - listed:
            unlisted.setdefault(source, set()).add(name)
    result.expect(not unlisted, "unlisted sources",
                  "%d registers reach the other clock without a crossing entry%s"
                  % (len(unlisted), "".join("; %s reaches %s" % (source, listing(names, 3))
                                            for source, names in sorted(unlisted.items())[:4])))
    hidden = set(crossed) - traced
    result.expect(not hidden, "registers reached from the other clock",
                  "%d in all, %d outside the trace of the listed crossings %s"
                  % (len(crossed), len(hidden), listing(hidden)))

    masked_macro = {row[0]: row for row in sections["macro_pins"]}
    macro_missing = (traced_macro | set(crossed_macro)) - set(masked_macro)
    macro_extra = set(masked_macro) - traced_macro
    result.expect(not macro_missing and not macro_extra, "macro pins",
                  "%d in the mask, %d traced, missing %s, not traced %s"
                  % (len(masked_macro), len(traced_macro), listing(macro_missing), listing(macro_extra)))

    # A scan input or an output port may be timed between the clocks, but
    # capture takes neither.
    taken = []
    for name, _, _, _, number in sections["not_masked"]:
        instance, _, pin = name.rpartition("/")
        if not instance and name in ports:
            continue
        if instance not in instances or pin not in instances[instance].pins:
            taken.append("line %d: %s is no pin of the netlist" % (number, name))
        elif name in macro_pins or (instance in registers and instances[instance].pins[pin] in registers[instance][1]):
            taken.append("line %d: %s" % (number, name))
    result.expect(not taken, "not masked", "%d endpoints, of which capture takes %d %s"
                  % (len(sections["not_masked"]), len(taken), taken[:4]))

    result.expect(not traced_gates and not crossed_gates, "clock gates",
                  "%d clock gate enables are open to the other clock in capture %s"
                  % (len(traced_gates | crossed_gates), listing(traced_gates | crossed_gates)))
    if design.unclocked:
        result.note("%d registers with a tied clock pin, such as %s, are left out"
                    % (len(design.unclocked), sorted(design.unclocked)[0]))
    if untimed:
        result.note("%d connected macro input pins have no timing check in the Liberty, so no path ends there"
                    % untimed)

    for line in result.lines:
        print(line)
    counts = {clock: sum(1 for row in masked.values() if row[1] == clock) for clock in CLOCKS}
    groups = sorted({rtl_name(name) for name in masked})
    print("mask: %d registers (%s) from %d RTL registers, %d macro pins"
          % (len(masked), ", ".join("%s %d" % item for item in counts.items()), len(groups), len(masked_macro)))
    return result.finish("check_capture_mask", args.mask)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError, RecursionError, tomllib.TOMLDecodeError,
            CheckError) as error:
        print("FAIL  check could not run: %s" % error)
        print("check_capture_mask: FAIL, the inputs could not be read")
        sys.exit(2)
