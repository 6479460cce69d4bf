#!/usr/bin/env python3
# ==============================================================================
# register_equiv.py : next-state equivalence of named registers by BDD
# ==============================================================================

import argparse
import gzip
import itertools
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|^\s*(direction|function|next_state|clock_gating_integrated_cell|three_state)"
    r"\s*:\s*\"?([^\";]*)", re.MULTILINE)


class Cell:
    def __init__(self, macro):
        self.macro       = macro
        self.directions  = {}
        self.functions   = {}
        self.state       = None
        self.next_state  = None
        self.other_state = False


def read_liberty(paths, macro_paths):
    cells = {}
    for path in list(paths) + list(macro_paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            argument = (argument or "").strip('"')
            if group == "cell":
                cell = cells[argument] = Cell(path in macro_paths)
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument
            elif group == "ff":
                cell.state = [name.strip() for name in argument.split(",")]
            elif group in ("latch", "statetable") or key == "clock_gating_integrated_cell":
                cell.other_state = True
            elif key == "direction" and pin:
                cell.directions[pin] = value.strip()
            elif key == "function" and pin:
                cell.functions[pin] = parse_function(value)
            elif key == "next_state":
                cell.next_state = parse_function(value)
            elif key == "three_state":
                cell.other_state = True
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

# Liberty precedence, loosest first: + or |, then * & or a space, then ^,
# then ! and the postfix '.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot parse Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^", "'"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot parse Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot parse Liberty function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def truth_table(tree, names, extra=None):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        values.update(extra(values) if extra else {})
        rows.append(evaluate(tree, values))
    return rows


# ------------------------------------------------------------------------------
# Gate netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ]+)|(\d+)"
    r"|(\(\*.*?\*\)|/\*.*?\*/)|(//[^\n]*)|([()\[\]{},;.:=#]))", re.DOTALL)


class Netlist:
    def __init__(self, path):
        self.path      = path
        self.inputs    = set()
        self.vectors   = {}
        self.instances = {}
        self.aliases   = {}
        text = Path(path).read_text()
        self.tokens = self.tokenize(text)
        self.position = 0
        self.parse()
        del self.tokens, self.text

    def tokenize(self, text):
        tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            escaped, word, constant, number, _, _, mark = match.groups()
            if escaped:
                tokens.append(("name", escaped[1:], match.start()))
            elif word:
                tokens.append(("name", word, match.start()))
            elif constant:
                tokens.append(("const", constant, match.start()))
            elif number:
                tokens.append(("number", number, match.start()))
            elif mark:
                tokens.append(("mark", mark, match.start()))
        if text[position:].strip():
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{self.path}:{line}: cannot parse '{text[position:].split(chr(10))[0][:60]}'")
        self.text = text
        return tokens

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    # Netlist statements

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    self.fail("the netlist is not flat")
                while self.take()[1] != ";":
                    pass
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                if len(targets) != len(sources):
                    self.fail("assignment widths differ")
                for target, source in zip(targets, sources):
                    self.aliases[target] = source
            elif kind == "name":
                self.instance(word)
            else:
                self.fail(f"unexpected '{word}'")

    def declaration(self, word):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            kind, name = self.take()
            if kind != "name":
                self.fail(f"expected a name, found '{name}'")
            if width:
                self.vectors[name] = width
            if word == "input":
                self.inputs.update(self.bits(name) if width else [name])
            if self.take()[1] == ";":
                return

    def instance(self, cell_type):
        kind, name = self.take()
        if kind != "name":
            self.fail(f"expected an instance name, found '{name}'")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            for index, bit in enumerate(reversed(bits)):
                connections[f"{pin}[{index}]" if len(bits) > 1 else pin] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell_type, connections)

    # Bit lists, MSB first

    def bits(self, name):
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            digits = digits[1:].rjust(int(width), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(width):]]
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            if self.peek() == ":":
                self.fail("part selects are not read")
            self.take("]")
            return [f"{value}[{index}]"]
        return self.bits(value) if value in self.vectors else [value]


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Yosys appends the flop type to a register's instance name ($_DFFE_PP_). The
# suffix is dropped, so that a resynthesis that picks another type still pairs.
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]*DFF[A-Z0-9_]*_$")


def register_name(instance):
    return FLOP_SUFFIX.sub("", instance)


class Cones:
    def __init__(self, netlist, cells, side, hold, cuts):
        self.netlist   = netlist
        self.cells     = cells
        self.side      = side
        self.hold      = hold
        self.cuts      = cuts
        self.signals   = {}
        self.nodes     = []
        self.support   = {}
        self.drivers   = {}
        self.unknown   = {}
        self.conflicts = set()
        self.registers = {}

        for instance, (cell_type, connections) in netlist.instances.items():
            cell = cells.get(cell_type)
            if cell is None:
                for net in connections.values():
                    self.unknown.setdefault(net, f"{instance} ({cell_type}, not in the Liberty files)")
                continue
            if cell.state and not cell.macro:
                name = register_name(instance)
                if name in self.registers:
                    raise CheckError(f"{side}: two registers are named {name}")
                self.registers[name] = instance
            for pin, net in connections.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction is None:
                    raise CheckError(f"{side}: {instance} connects pin {pin}, which {cell_type} lacks")
                if direction == "output":
                    if net in self.drivers or net in netlist.aliases:
                        self.conflicts.add(net)
                    self.drivers[net] = (instance, pin)

    # The QN flops of ASAP7 store the inverted value (ff IQN, next_state !D),
    # while its Q flops store it true. Every register is therefore cut in Q
    # polarity, read from the name of its output pin.
    def polarity(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        for pin, tree in cell.functions.items():
            if cell.directions.get(pin) != "output":
                continue
            table = truth_table(tree, [], lambda values: {cell.state[0]: 0, cell.state[1]: 1})
            inverted = pin.endswith("N")
            return table[0] ^ inverted
        raise CheckError(f"{self.side}: register {instance} has no output pin with a function")

    def cut(self, name):
        if name not in self.cuts:
            self.cuts[name] = f"c{len(self.cuts)}"
        return self.cuts[name]

    # Driver of one net

    def fanin(self, net):
        if net in self.conflicts:
            raise CheckError(f"{self.side}: the cone reaches {net}, which has several drivers")
        if net in ("1'b0", "1'b1"):
            return [], None, int(net[-1])
        if net in self.hold:
            return [], None, self.hold[net]
        if net in self.netlist.inputs:
            return [], f"input {net}", None
        if net in self.netlist.aliases:
            return [self.netlist.aliases[net]], [0, 1], None
        if net not in self.drivers:
            reason = f"touched only by {self.unknown[net]}" if net in self.unknown else "undriven"
            raise CheckError(f"{self.side}: the cone reaches {net}, {reason}")
        instance, pin = self.drivers[net]
        cell_type, connections = self.netlist.instances[instance]
        cell = self.cells[cell_type]
        if cell.macro:
            return [], f"macro {instance}/{pin}", None
        if cell.state:
            if pin not in cell.functions:
                raise CheckError(f"{self.side}: the cone reaches {instance}/{pin}, which has no function")
            return [], f"register {register_name(instance)}", None
        if cell.other_state or pin not in cell.functions:
            raise CheckError(f"{self.side}: the cone reaches {instance} ({cell_type}), whose function is unknown")
        tree = cell.functions[pin]
        names = sorted(variables(tree))
        for name in names:
            if name not in connections:
                raise CheckError(f"{self.side}: input {name} of {instance} is not connected")
        return [connections[name] for name in names], truth_table(tree, names), None

    # Nodes in depth-first order

    def signal(self, root):
        stack = [root]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in self.signals:
                stack.pop()
                continue
            inputs, rows, constant = self.fanin(net)
            pending = [source for source in inputs if source not in self.signals]
            if pending:
                if any(source in open_nets for source in pending):
                    raise CheckError(f"{self.side}: combinational loop through {net}")
                open_nets.add(net)
                stack.extend(pending)
                continue
            stack.pop()
            open_nets.discard(net)
            if isinstance(rows, str):
                name = self.cut(rows)
                self.support[net] = {rows}
                if rows.startswith("register "):
                    instance, pin = self.drivers[net]
                    name = self.register_output(instance, pin, name)
            else:
                name = f"{self.side}{len(self.nodes)}"
                self.nodes.append((name, [self.signals[source] for source in inputs],
                                   rows if rows is not None else [constant]))
                self.support[net] = set().union(*(self.support[source] for source in inputs))
            self.signals[net] = name
        return self.signals[root]

    def register_output(self, instance, pin, cut_name):
        cell = self.cells[self.netlist.instances[instance][0]]
        inverted = self.polarity(instance)
        state, complement = cell.state
        rows = truth_table(cell.functions[pin], ["value"],
                           lambda values: {state: values["value"] ^ inverted,
                                           complement: 1 - (values["value"] ^ inverted)})
        name = f"{self.side}{len(self.nodes)}"
        self.nodes.append((name, [cut_name], rows))
        return name

    def next_state(self, register):
        instance = self.registers[register]
        cell_type, connections = self.netlist.instances[instance]
        cell = self.cells[cell_type]
        names = sorted(variables(cell.next_state))
        for name in names:
            if name not in connections:
                raise CheckError(f"{self.side}: input {name} of register {instance} is not connected")
        inputs = [self.signal(connections[name]) for name in names]
        support = set().union(set(), *(self.support[connections[name]] for name in names))
        inverted = self.polarity(instance)
        rows = [row ^ inverted for row in truth_table(cell.next_state, names)]
        name = f"{self.side}{len(self.nodes)}"
        self.nodes.append((name, inputs, rows))
        return name, support


# ------------------------------------------------------------------------------
# Miter and proof
# ------------------------------------------------------------------------------

def blif_node(output, inputs, rows):
    lines = [f".names {' '.join(inputs + [output])}"]
    if not inputs:
        return "\n".join(lines + (["1"] if rows[0] else []))
    for index, row in enumerate(rows):
        if row:
            pattern = format(index, f"0{len(inputs)}b")
            lines.append(f"{pattern} 1")
    return "\n".join(lines)


def write_miter(path, cuts, sides, pairs):
    lines = [".model miter"]
    if cuts:
        lines.append(".inputs " + " ".join(cuts.values()))
    lines.append(".outputs " + " ".join(f"d{index}" for index in range(len(pairs))))
    for side in sides:
        lines += [blif_node(*node) for node in side.nodes]
    for index, (gold, gate) in enumerate(pairs):
        lines.append(blif_node(f"d{index}", [gold, gate], [0, 1, 1, 0]))
    path.write_text("\n".join(lines + [".end", ""]))


# The miter is collapsed to global BDDs (ABC collapse), because SAT sweeping
# stalls on two XOR mappings of one CRC. A proved output strashes to literal 0.
def prove(miter, result, timeout):
    script = f"read_blif {miter}; strash; collapse; strash; write_aiger {result}"
    try:
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"ABC did not finish within {timeout} s")
    if run.returncode != 0 or not result.exists() or "rror" in run.stdout + run.stderr:
        raise CheckError(f"ABC failed:\n{run.stdout}{run.stderr}")
    with open(result, "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0:
            raise CheckError(f"unexpected AIGER header {header}")
        return [int(stream.readline()) for _ in range(int(header[4]))]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def glob_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def main():
    parser = argparse.ArgumentParser(description="next-state equivalence of named registers")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--registers", required=True, nargs="+")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work")
    arguments = parser.parse_args()
    label = " ".join(arguments.registers)
    start = time.time()

    try:
        cells = read_liberty(arguments.liberty, arguments.macro_liberty)
        netlists = [Netlist(arguments.gold), Netlist(arguments.gate)]

        # Held ports
        hold = {}
        for item in arguments.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"hold {item} is not PORT=0 or PORT=1")
            matched = [net for netlist in netlists for net in netlist.inputs
                       if net == port or net.startswith(port + "[")]
            if not matched:
                raise CheckError(f"held port {port} is an input of neither netlist")
            hold.update({net: int(value) for net in matched})

        cuts = {}
        sides = [Cones(netlists[0], cells, "gold", hold, cuts),
                 Cones(netlists[1], cells, "gate", hold, cuts)]

        # Selected registers
        patterns = [glob_pattern(text) for text in arguments.registers]
        selected = [sorted(name for name in side.registers if any(p.fullmatch(name) for p in patterns))
                    for side in sides]
        if not selected[0] and not selected[1]:
            raise CheckError(f"no register matches {label}")
        for side, mine, theirs in ((sides[0], selected[0], selected[1]), (sides[1], selected[1], selected[0])):
            missing = sorted(set(theirs) - set(mine))
            if missing:
                raise CheckError(f"{side.side} lacks {len(missing)} of the registers: {', '.join(missing[:8])}")

        # Miter and proof
        registers = selected[0]
        pairs, supports = [], []
        for register in registers:
            gold, gold_support = sides[0].next_state(register)
            gate, gate_support = sides[1].next_state(register)
            pairs.append((gold, gate))
            supports.append((gold_support, gate_support))
        print(f"cones: gold {len(sides[0].nodes)} nodes, gate {len(sides[1].nodes)} nodes, "
              f"{len(cuts)} cut points, {time.time() - start:.0f} s to read and trace")

        with tempfile.TemporaryDirectory() as scratch:
            work = Path(arguments.work or scratch)
            work.mkdir(parents=True, exist_ok=True)
            write_miter(work / "miter.blif", cuts, sides, pairs)
            literals = prove(work / "miter.blif", work / "miter_collapsed.aig", arguments.timeout)
        if len(literals) != len(registers):
            raise CheckError(f"ABC returned {len(literals)} outputs for {len(registers)} registers")

    except CheckError as error:
        print(f"REGISTER EQUIV FAIL: {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"REGISTER EQUIV FAIL: {type(error).__name__}: {error}")
        return 1

    # Per-register verdict
    differ = [index for index, literal in enumerate(literals) if literal != 0]
    for index in differ:
        gold_support, gate_support = supports[index]
        print(f"  differs: {registers[index]}")
        for side, only in (("gold", gold_support - gate_support), ("gate", gate_support - gold_support)):
            if only:
                print(f"    only in the {side} cone: {', '.join(sorted(only)[:8])}")
    seconds = time.time() - start
    equal = len(registers) - len(differ)
    if differ:
        print(f"REGISTER EQUIV FAIL: {len(differ)} of {len(registers)} next states differ ({label}), {seconds:.0f} s")
        return 1
    print(f"REGISTER EQUIV PASS: {equal} of {len(registers)} next states equal ({label}), {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
