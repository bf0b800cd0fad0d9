#!/usr/bin/env python3
"""Hold a flat gate netlist to the reset rules of the ring handshake, from the cells' Liberty functions."""

import argparse
import collections
import itertools
import re
import sys
import time
from pathlib import Path

CROSSINGS = ("u_core_reset_ring", "u_ring_reset_core")
SYNCHRONIZERS = ("u_core_reset", "u_ring_reset", "u_core_reset_ring", "u_ring_reset_core")
WORDS = ("u_ring.cmd_op:2", "u_ring.cmd_addr:8", "u_ring.cmd_wdata:32", "u_regs.rsp_status:2", "u_regs.rsp_rdata:32")
PATH_SHOWN = 8


class Undecided(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


def liberty_groups(text, path):
    """Nested groups as (name, arguments, attributes, subgroups)."""
    words = []
    for match in LIBERTY_TOKEN.finditer(text):
        string, mark, word = match.groups()
        if string is not None:
            words.append(("word", string.replace("\\\n", " ")))
        elif mark is not None:
            words.append((mark, mark))
        elif word is not None:
            words.append(("word", word))
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(words):
        kind, word = words[index]
        if kind == "}":
            if len(stack) == 1:
                raise Undecided(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if kind != "word" or index + 1 >= len(words):
            raise Undecided(f"{path}: unexpected '{word}' near word {index}")
        following = words[index + 1][0]
        if following == ":":
            # A simple attribute's value is one token, and some kit files end it without a semicolon
            if index + 2 >= len(words) or words[index + 2][0] != "word":
                raise Undecided(f"{path}: attribute {word} has no value")
            stack[-1][2][word] = words[index + 2][1]
            index += 3
            if index < len(words) and words[index][0] == ";":
                index += 1
        elif following == "(":
            end = index + 2
            while end < len(words) and words[end][0] != ")":
                end += 1
            arguments = [value for mark, value in words[index + 2:end] if mark == "word"]
            index = end + 1
            if index < len(words) and words[index][0] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            elif index < len(words) and words[index][0] == ";":
                index += 1
        else:
            raise Undecided(f"{path}: attribute {word} has no value")
    if len(stack) != 1:
        raise Undecided(f"{path}: group {stack[-1][0]} is not closed")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """A Liberty boolean expression as a tree of pins, constants and 'not', 'and', 'or' and 'xor' nodes."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Undecided(f"function '{text}' has an unknown character at {position}")
        name, constant, operator = match.groups()
        tokens.append(("pin", name) if name else ("constant", int(constant)) if constant else ("op", operator))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    place = [0]

    def peek():
        return tokens[place[0]] if place[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        place[0] += 1
        return token

    def either():
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while peek() in (("op", "*"), ("op", "&"), ("op", "!"), ("op", "(")) or peek()[0] in ("pin", "constant"):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [single()]
        while peek() == ("op", "^"):
            take()
            terms.append(single())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def single():
        token = take()
        if token == ("op", "!"):
            node = ("not", single())
        elif token == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise Undecided(f"function '{text}' has an unclosed '('")
        elif token[0] in ("pin", "constant"):
            node = token
        else:
            raise Undecided(f"function '{text}' cannot be read at {token[1]}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek()[0] != "end":
        raise Undecided(f"function '{text}' has more after its end")
    return tree


def evaluate(node, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "pin":
        return values.get(node[1])
    if kind == "constant":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return 0 if 0 in results else None if None in results else 1
    if kind == "or":
        return 1 if 1 in results else None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    if node[0] == "not":
        return pins_of(node[1])
    return set().union(*(pins_of(term) for term in node[1]))


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.reset_pins = set()
        self.roles = {}
        self.clear = None
        self.preset = None
        self.next_state = None
        self.state = ("IQ", "IQN")
        self.gate_function = None
        self.problem = None


def table_function(inputs, rows, clock, path):
    """Stored value of a clock gate's latch while its clock is low, from the statetable's rows."""
    entries = []
    for row in rows.split(","):
        fields = row.replace("\\", " ").split(":")
        if len(fields) != 3:
            raise Undecided(f"{path}: statetable row '{row.strip()}' cannot be read")
        levels = fields[0].split()
        if len(levels) != len(inputs):
            raise Undecided(f"{path}: statetable row '{row.strip()}' has {len(levels)} inputs, not {len(inputs)}")
        entries.append((dict(zip(inputs, levels)), fields[2].strip()))

    def stored(values):
        for levels, result in entries:
            if levels[clock] != "L":
                continue
            if all(level == "-" or values.get(pin) == (1 if level == "H" else 0)
                   for pin, level in levels.items() if pin != clock):
                if result not in ("L", "H"):
                    return None
                return 1 if result == "H" else 0
            if any(level != "-" and values.get(pin) is None for pin, level in levels.items() if pin != clock):
                return None
        return None

    return stored


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(Path(path).read_text(), path)
        for library in root[3]:
            for group in library[3]:
                if group[0] == "cell" and group[1]:
                    cells[group[1][0]] = cell_type(group, path)
    return cells


def cell_type(group, path):
    cell = CellType(group[1][0])
    pins = {}
    for sub in group[3]:
        if sub[0] == "pin":
            for name in sub[1]:
                pins[name] = sub[2]
        elif sub[0] == "bus":
            pins[sub[1][0]] = dict(sub[2], bus="true")
    sequences = {sub[0]: sub for sub in group[3] if sub[0] in ("ff", "latch", "statetable", "memory")}
    try:
        for name, attributes in pins.items():
            direction = attributes.get("direction", "")
            if direction == "input":
                cell.inputs.append(name)
                if attributes.get("clock") == "true":
                    cell.clock_pins.add(name)
                if "nextstate_type" in attributes:
                    cell.roles[name] = attributes["nextstate_type"].replace("_", " ")
            elif direction == "output":
                if "three_state" in attributes:
                    cell.problem = f"output {name} is three-state"
                function = attributes.get("function") or attributes.get("state_function")
                cell.outputs[name] = parse_function(function) if function else None
            elif direction == "inout":
                cell.problem = f"pin {name} is inout"
        if "memory" in sequences or any(attributes.get("bus") for attributes in pins.values()):
            cell.kind = "macro"
        elif "ff" in sequences:
            ff = sequences["ff"]
            cell.kind = "flop"
            cell.state = tuple(ff[1])
            attributes = ff[2]
            cell.clock_pins = pins_of(parse_function(attributes["clocked_on"]))
            cell.next_state = parse_function(attributes["next_state"])
            if "clear" in attributes:
                cell.clear = parse_function(attributes["clear"])
            if "preset" in attributes:
                cell.preset = parse_function(attributes["preset"])
            if cell.clear and cell.preset:
                cell.problem = "it has both a clear and a preset"
            for tree in (cell.clear, cell.preset):
                if tree:
                    cell.reset_pins |= pins_of(tree)
        elif "latch" in sequences:
            cell.kind = "latch"
        elif "statetable" in sequences:
            table = sequences["statetable"]
            clocks = [name for name, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
            if group[2].get("clock_gating_integrated_cell") is None or len(clocks) != 1:
                cell.problem = "it has a statetable but is no clock gate with one clock pin"
            else:
                cell.kind = "gate"
                cell.clock_pins = set(clocks)
                inputs = table[1][0].split()
                cell.gate_function = table_function(inputs, table[2].get("table", ""), clocks[0], path)
                for name, attributes in pins.items():
                    if attributes.get("clock_gate_enable_pin") == "true":
                        cell.roles[name] = "enable"
                    elif attributes.get("clock_gate_test_pin") == "true":
                        cell.roles[name] = "test enable"
        elif any(function is None for function in cell.outputs.values()):
            cell.problem = "an output has no function"
    except (Undecided, KeyError) as error:
        cell.problem = f"its Liberty cannot be read ({error})"
    return cell


def kit_liberty(kit):
    text = Path(kit).read_text()
    match = re.search(r"^set SLOW_LIB_FILES \{(.*)\}\s*$", text, re.M)
    if not match:
        raise Undecided(f"{kit} sets no SLOW_LIB_FILES")
    return match.group(1).split()


# Netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<mark>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)


class NetlistError(Exception):
    def __init__(self, message, position):
        super().__init__(message)
        self.position = position


class Tokens:
    def __init__(self, text):
        self.source = (match for match in VERILOG_TOKEN.finditer(text) if match.lastgroup != "space")
        self.ahead = None
        self.position = 0
        self.advance()

    def advance(self):
        match = next(self.source, None)
        self.ahead = (match.lastgroup, match.group(), match.start()) if match else ("end", "", self.position)
        if match:
            self.position = match.start()

    def peek(self):
        return self.ahead

    def take(self, *wanted):
        token = self.ahead
        if wanted and token[1] not in wanted:
            raise NetlistError(f"'{' or '.join(wanted)}' expected, not '{token[1]}'", token[2])
        self.advance()
        return token

    def identifier(self):
        kind, text, position = self.take()
        if kind == "escaped":
            return text[1:]
        if kind == "name":
            return text
        raise NetlistError(f"a name expected, not '{text}'", position)


def constant_bits(text, position):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"constant {text} cannot be read", position)
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    width = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(width, bits[0] if bits and bits[0] == "x" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []


def expression_bits(tokens, netlist):
    kind, text, position = tokens.peek()
    if text == "{":
        tokens.take()
        bits = expression_bits(tokens, netlist)
        while tokens.peek()[1] == ",":
            tokens.take()
            bits += expression_bits(tokens, netlist)
        tokens.take("}")
        return bits
    if kind == "constant":
        tokens.take()
        return constant_bits(text, position)
    name = tokens.identifier()
    if tokens.peek()[1] == "[":
        tokens.take()
        high = int(tokens.take()[1])
        low = high
        if tokens.peek()[1] == ":":
            tokens.take()
            low = int(tokens.take()[1])
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(text):
    netlist = Netlist()
    tokens = Tokens(text)
    tokens.take("module")
    netlist.module = tokens.identifier()
    if tokens.peek()[1] == "(":
        tokens.take()
        while tokens.peek()[1] != ")":
            tokens.take()
        tokens.take(")")
    tokens.take(";")
    while True:
        kind, word, position = tokens.peek()
        if word == "endmodule":
            tokens.take()
            break
        if kind == "end":
            raise NetlistError("the module has no endmodule", position)
        if word in ("input", "output", "inout", "wire"):
            tokens.take()
            if word == "inout":
                raise NetlistError("an inout port cannot be judged", position)
            width = None
            if tokens.peek()[1] == "[":
                tokens.take()
                high = int(tokens.take()[1])
                tokens.take(":")
                low = int(tokens.take()[1])
                tokens.take("]")
                width = (high, low)
            names = [tokens.identifier()]
            while tokens.peek()[1] == ",":
                tokens.take()
                names.append(tokens.identifier())
            tokens.take(";")
            for name in names:
                if width:
                    netlist.widths[name] = width
                if word != "wire":
                    getattr(netlist, word + "s").append(name)
        elif word == "assign":
            tokens.take()
            while True:
                target = expression_bits(tokens, netlist)
                tokens.take("=")
                value = expression_bits(tokens, netlist)
                if len(target) != len(value):
                    raise NetlistError(f"assign of {len(value)} bits to {len(target)}", position)
                for lhs, rhs in zip(target, value):
                    netlist.instances.append(("=", f"assign {lhs}", {"Y": [lhs], "A": [rhs]}, position))
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.take(";")
        elif kind in ("name", "escaped"):
            cell = tokens.identifier()
            if tokens.peek()[1] == "#":
                raise NetlistError(f"instance of {cell} has parameters", position)
            name = tokens.identifier()
            tokens.take("(")
            connections = {}
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] != ".":
                    raise NetlistError(f"{name}: pins must be connected by name", tokens.peek()[2])
                tokens.take(".")
                pin = tokens.identifier()
                tokens.take("(")
                connections[pin] = [] if tokens.peek()[1] == ")" else expression_bits(tokens, netlist)
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            netlist.instances.append((cell, name, connections, position))
        else:
            raise NetlistError(f"'{word}' cannot be read", position)
    if tokens.peek()[0] != "end":
        raise NetlistError("more follows the module, so the netlist is not flat", tokens.peek()[2])
    return netlist


# Design model

class Design:
    def __init__(self, netlist, library):
        self.cells = []
        self.driver = {}
        self.readers = {}
        self.problems = []
        self.input_bits = set()
        for port in netlist.inputs:
            for bit in self.bits(netlist, port):
                self.input_bits.add(bit)
                self.driver[bit] = ("port", port)
        self.output_bits = {bit for port in netlist.outputs for bit in self.bits(netlist, port)}
        unknown = {}
        for cell, name, connections, position in netlist.instances:
            if cell == "=":
                kind = None
            else:
                kind = library.get(cell)
                if kind is None:
                    unknown.setdefault(cell, []).append(name)
                    continue
                if kind.problem:
                    self.problems.append(f"{name} is a {cell}, which cannot be judged: {kind.problem}")
                    continue
            self.add_cell(cell, name, kind, connections)
        for cell, names in sorted(unknown.items()):
            self.problems.append(f"{cell} is in no Liberty file ({len(names)} cells, {names[0]} first)")
        self.constants = {}
        for bit in itertools.chain(self.driver, self.readers):
            if bit.startswith("1'b"):
                self.constants[bit] = {"0": 0, "1": 1}.get(bit[3:])
        for bit in list(self.readers):
            if bit not in self.driver and not bit.startswith("1'b"):
                reader = self.readers[bit][0]
                self.problems.append(f"net {bit} has no driver but is read by {self.cells[reader[0]][1]} {reader[1]}")

    @staticmethod
    def bits(netlist, name):
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def add_cell(self, cell, name, kind, connections):
        index = len(self.cells)
        pins = {}
        if kind is None:
            pins = {"A": connections["A"][0], "Y": connections["Y"][0]}
            outputs, inputs = ["Y"], ["A"]
        else:
            outputs, inputs = list(kind.outputs), kind.inputs
            for pin, bits in connections.items():
                if pin not in kind.inputs and pin not in kind.outputs:
                    self.problems.append(f"{name}: {cell} has no pin {pin}")
                    continue
                if kind.kind != "macro":
                    if len(bits) > 1:
                        self.problems.append(f"{name}: pin {pin} takes {len(bits)} bits")
                        continue
                    if bits:
                        pins[pin] = bits[0]
                else:
                    pins[pin] = bits
            for pin in inputs:
                if not connections.get(pin):
                    self.problems.append(f"{name}: input {pin} of {cell} is not connected")
        self.cells.append((cell, name, kind, pins))
        for pin, bits in pins.items():
            for bit in bits if isinstance(bits, list) else [bits]:
                if pin in outputs:
                    if bit in self.driver:
                        self.problems.append(f"net {bit} has more than one driver ({name} {pin})")
                    self.driver[bit] = (index, pin)
                else:
                    self.readers.setdefault(bit, []).append((index, pin))

    def flops(self, prefix):
        """Flops named prefix followed by a '.', a '[', a '$' or the end of the name."""
        found = []
        for index, (cell, name, kind, pins) in enumerate(self.cells):
            if kind is None or kind.kind != "flop" or not name.startswith(prefix):
                continue
            if name == prefix or name[len(prefix)] in ".[$":
                found.append(index)
        return found


def sensitive(function, pin, inputs, known):
    """Whether some value of the unknown inputs lets the pin change the function."""
    free = [other for other in inputs if other != pin and known.get(other) is None]
    values = dict(known)
    for levels in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, levels))
        values[pin] = 0
        low = function(values)
        values[pin] = 1
        if function(values) != low:
            return True
    return False


def propagate_constants(design, fixed):
    """Nets held at 0 or 1 by ties, literal constants and the fixed ports, through the logic."""
    known = {bit: value for bit, value in design.constants.items() if value is not None}
    for port, value in fixed.items():
        known[port] = value
    pending = list(known)
    for index, (cell, name, kind, pins) in enumerate(design.cells):
        if kind is not None and kind.kind == "logic" and not kind.inputs:
            for pin, tree in kind.outputs.items():
                if pin in pins and evaluate(tree, {}) is not None:
                    known[pins[pin]] = evaluate(tree, {})
                    pending.append(pins[pin])
    while pending:
        bit = pending.pop()
        for index, pin in design.readers.get(bit, []):
            cell, name, kind, pins = design.cells[index]
            if kind is None:
                if pins["Y"] not in known:
                    known[pins["Y"]] = known[bit]
                    pending.append(pins["Y"])
                continue
            if kind.kind != "logic":
                continue
            values = {input_pin: known.get(pins.get(input_pin)) for input_pin in kind.inputs}
            for output, tree in kind.outputs.items():
                target = pins.get(output)
                if target is None or target in known:
                    continue
                value = evaluate(tree, values)
                if value is not None:
                    known[target] = value
                    pending.append(target)
    return known


# Synchronizer outputs at the other domain's flops

def crossing_reach(design, crossing, known):
    sources = design.flops(crossing)
    parents = {}
    queue = collections.deque()
    for index in sources:
        cell, name, kind, pins = design.cells[index]
        for pin in kind.outputs:
            if pin in pins:
                parents[pins[pin]] = None
                queue.append(pins[pin])
    faults = []
    cut = 0
    resets = 0
    ports = []
    while queue:
        bit = queue.popleft()
        if bit in design.output_bits:
            ports.append(bit)
        for index, pin in design.readers.get(bit, []):
            cell, name, kind, pins = design.cells[index]
            if kind is None:
                if pins["Y"] not in parents:
                    parents[pins["Y"]] = (bit, name)
                    queue.append(pins["Y"])
                continue
            if kind.kind != "macro":
                values = {other: known.get(pins.get(other)) for other in kind.inputs if other != pin}
            if kind.kind == "logic":
                for output, tree in kind.outputs.items():
                    target = pins.get(output)
                    if target is None or target in parents:
                        continue
                    if sensitive(lambda levels: evaluate(tree, levels), pin, kind.inputs, values):
                        parents[target] = (bit, name)
                        queue.append(target)
                    else:
                        cut += 1
                continue
            if kind.kind == "flop" and name.startswith(crossing + "."):
                continue
            if kind.kind == "flop" and pin in kind.reset_pins:
                resets += 1
                continue
            if pin in kind.clock_pins:
                role = "clock"
            elif kind.kind == "flop":
                state_inputs = sorted(pins_of(kind.next_state))
                if not sensitive(lambda levels: evaluate(kind.next_state, levels), pin, state_inputs, values):
                    cut += 1
                    continue
                role = kind.roles.get(pin, "data")
            elif kind.kind == "gate":
                if not sensitive(kind.gate_function, pin, kind.inputs, values):
                    cut += 1
                    continue
                role = kind.roles.get(pin, "enable")
            elif kind.kind == "latch":
                role = "latch input"
            else:
                role = "macro input"
            if kind.kind == "gate":
                gated = pins.get(next(iter(kind.outputs)))
                role += f", gating {len(design.readers.get(gated, []))} clock pins"
            faults.append((name, pin, role, trace(parents, bit)))
    return sources, faults, resets, cut, ports


def trace(parents, bit):
    names = []
    while parents.get(bit):
        bit, name = parents[bit]
        names.append(name)
    return names[::-1]


# Word resets under one domain's reset

def cone_value(design, bit, values, state):
    """Value of a net from the ports, the constants and the flop states given, or None."""
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        source = design.driver.get(current)
        if source is None or source[0] == "port":
            values[current] = design.constants.get(current) if source is None else None
            stack.pop()
            continue
        index, pin = source
        cell, name, kind, pins = design.cells[index]
        if kind is not None and kind.kind != "logic":
            if kind.kind == "flop" and index in state:
                level = state[index]
                values[current] = evaluate(kind.outputs[pin], {kind.state[0]: level, kind.state[1]: 1 - level})
            else:
                values[current] = None
            stack.pop()
            continue
        inputs = ["A"] if kind is None else kind.inputs
        waiting = [pins[other] for other in inputs if pins[other] not in values]
        if waiting:
            if len(stack) > len(design.cells):
                raise Undecided(f"the logic before {current} loops")
            stack.extend(waiting)
            continue
        levels = {other: values[pins[other]] for other in inputs}
        values[current] = levels["A"] if kind is None else evaluate(kind.outputs[pin], levels)
        stack.pop()
    return values[bit]


def unknown_flops(design, bit, state):
    """Flops with no given state in the fan-in of a net, for the report of an undecided reset."""
    seen, stack, found = set(), [bit], []
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = design.driver.get(current)
        if source is None or source[0] == "port":
            continue
        cell, name, kind, pins = design.cells[source[0]]
        if kind is not None and kind.kind != "logic":
            if source[0] not in state:
                found.append(name)
            continue
        stack.extend(pins[other] for other in (["A"] if kind is None else kind.inputs))
    return found


def pin_values(design, index, values, state):
    cell, name, kind, pins = design.cells[index]
    return {pin: cone_value(design, pins[pin], values, state) for pin in kind.reset_pins}


def reset_active(kind, levels):
    results = [evaluate(tree, levels) for tree in (kind.clear, kind.preset) if tree]
    if not results:
        return 0
    if 1 in results:
        return 1
    return None if None in results else 0


def one_reset(design, ports, synchronizers, words):
    """Synchronizer flops taken from their own reset pins, then the state of each word flop's reset.

    A released synchronizer flop is taken to hold the complement of its reset value, which is where
    a chain fed from a tie settles once its reset ends.
    """
    values = dict(ports)
    state = {}
    cleared, released, undecided = [], [], []
    for prefix, indices in synchronizers.items():
        for index in indices:
            kind = design.cells[index][2]
            active = reset_active(kind, pin_values(design, index, values, {}))
            if active is None:
                undecided.append(f"synchronizer flop {design.cells[index][1]} has an unknown reset")
                continue
            reset_level = 0 if kind.clear else 1
            state[index] = reset_level if active else 1 - reset_level
            (cleared if active else released).append(prefix)
    values = dict(ports)
    held = []
    for index in words:
        cell, name, kind, pins = design.cells[index]
        levels = pin_values(design, index, values, state)
        active = reset_active(kind, levels)
        if active is None:
            pin = next((pin for pin, level in levels.items() if level is None), "")
            flops = unknown_flops(design, pins[pin], state) if pin else []
            detail = f" (it depends on {', '.join(flops[:3])})" if flops else ""
            undecided.append(f"{name} {pin} is unknown{detail}")
        elif active:
            held.append((name, "/".join(sorted(kind.reset_pins))))
    return sorted(set(cleared)), sorted(set(released) - set(cleared)), held, undecided


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--kit", type=Path, help="kit set-up (kit.tcl), for its slow-corner Liberty files")
    parser.add_argument("--liberty", type=Path, action="append", default=[], help="Liberty file, instead of the kit's")
    parser.add_argument("--crossing", action="append", help="cross-domain reset synchronizer instance")
    parser.add_argument("--synchronizer", action="append", help="reset synchronizer instance, for the one-reset cases")
    parser.add_argument("--word", action="append", help="word register and its width, as NAME:WIDTH")
    parser.add_argument("--core-reset", default="rst_n")
    parser.add_argument("--ring-reset", default="ring_rst_n")
    parser.add_argument("--constant", action="append", default=["scan_mode=0", "scan_en=0"],
                        help="another port held at a value, PORT=0|1")
    parser.add_argument("--name", default="reset-crossings", help="name on the verdict line")
    args = parser.parse_args()
    start = time.time()

    def verdict(status, detail):
        print(f"{args.name}: {status}, {detail} ({time.time() - start:.0f} s)")
        return 0 if status == "PASS" else 1

    crossings = args.crossing or list(CROSSINGS)
    synchronizer_names = args.synchronizer or list(SYNCHRONIZERS)
    words = []
    for item in args.word or list(WORDS):
        name, _, width = item.partition(":")
        if not width.isdigit():
            return verdict("FAIL", f"word {item} is not NAME:WIDTH")
        words.append((name, int(width)))
    fixed = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            return verdict("FAIL", f"constant {item} is not PORT=0 or PORT=1")
        fixed[port] = int(value)

    # Cells and netlist
    try:
        liberty = args.liberty or ([Path(path) for path in kit_liberty(args.kit)] if args.kit else [])
        if not liberty:
            return verdict("FAIL", "no Liberty file (give --kit or --liberty)")
        missing = [str(path) for path in liberty if not path.exists()]
        if missing:
            return verdict("FAIL", f"no Liberty file {missing[0]}")
        library = read_liberty(liberty)
    except (Undecided, OSError) as error:
        return verdict("FAIL", str(error))
    if not args.netlist.exists():
        return verdict("FAIL", f"no netlist {args.netlist}")
    text = args.netlist.read_text()
    try:
        netlist = read_netlist(text)
    except (NetlistError, ValueError) as error:
        position = getattr(error, "position", 0)
        line = text.count("\n", 0, position) + 1
        return verdict("FAIL", f"{args.netlist} line {line}: {error}")
    design = Design(netlist, library)
    held = ", ".join(f"{port} {value}" for port, value in fixed.items())
    print(f"netlist: {netlist.module}, {len(design.cells)} cells, {len(library)} cell types from {len(liberty)} "
          f"Liberty files, {held or 'no port'} held")
    for port in list(fixed) + [args.core_reset, args.ring_reset]:
        if port not in design.input_bits:
            design.problems.append(f"the netlist has no input port {port}")
    if design.problems:
        for problem in design.problems[:20]:
            print(f"FAIL netlist: {problem}")
        return verdict("FAIL", f"{len(design.problems)} faults in {args.netlist}, so nothing was judged")
    failures = 0

    # Crossings
    known = propagate_constants(design, fixed)
    for crossing in crossings:
        sources, faults, resets, cut, ports = crossing_reach(design, crossing, known)
        if not sources:
            print(f"FAIL crossing: {crossing} has no flop in {args.netlist}")
            failures += 1
            continue
        for name, pin, role, path in faults:
            shown = ", ".join(path[:PATH_SHOWN]) + (", ..." if len(path) > PATH_SHOWN else "")
            route = f"through {len(path)} {'cell' if len(path) == 1 else 'cells'} ({shown})" if path else "directly"
            print(f"FAIL crossing: {crossing} reaches {name} {pin} ({role}) {route}")
        for port in ports:
            print(f"note crossing: {crossing} reaches the output port {port}")
        failures += len(faults)
        status = "FAIL" if faults else "PASS"
        print(f"{status} crossing {crossing}: {len(sources)} flops, {resets} reset pins reached, "
              f"{len(faults)} other pins reached, {cut} paths cut by constants")

    # Word resets
    word_flops = []
    for name, width in words:
        found = design.flops(name)
        if len(found) != width:
            print(f"FAIL word: {len(found)} flops of {name} in {args.netlist}, not {width}")
            failures += 1
        word_flops += found
    synchronizers = {}
    for prefix in synchronizer_names:
        synchronizers[prefix] = design.flops(prefix)
        if not synchronizers[prefix]:
            print(f"FAIL synchronizer: {prefix} has no flop in {args.netlist}")
            failures += 1
    cases = (("core reset alone", {args.core_reset: 0, args.ring_reset: 1}),
             ("ring reset alone", {args.core_reset: 1, args.ring_reset: 0}))
    for label, levels in cases:
        ports = dict(levels)
        ports.update(fixed)
        try:
            cleared, released, held, undecided = one_reset(design, ports, synchronizers, word_flops)
        except Undecided as error:
            cleared, released, held, undecided = [], [], [], [str(error)]
        setting = f"{args.core_reset} {levels[args.core_reset]}, {args.ring_reset} {levels[args.ring_reset]}"
        print(f"{label} ({setting}): cleared {', '.join(cleared) or 'none'}, released {', '.join(released) or 'none'}")
        for name, pin in held:
            print(f"FAIL word reset: {name} {pin} is active with {setting}")
        for detail in undecided:
            print(f"FAIL word reset: {detail} with {setting}")
        failures += len(held) + len(undecided)
        status = "FAIL" if held or undecided else "PASS"
        print(f"{status} word resets, {label}: {len(held)} of {len(word_flops)} word flops in reset, "
              f"{len(undecided)} undecided")

    if failures:
        return verdict("FAIL", f"{failures} faults in {args.netlist}")
    return verdict("PASS", f"{' and '.join(crossings)} reach reset pins only, and no word flop of "
                           f"{len(word_flops)} is reset by one domain's reset alone, in {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
