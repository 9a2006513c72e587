#!/usr/bin/env python3
"""Flat ATPG model and scan chain list of the mnd_ink or mnd_top netlist."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
PARTITION = "mnd_ink"
PARTITION_DESIGN = "build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb"
MAX_CHAIN = 1500

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")

# Test set-up of each level. The resets are given with their active value
# and the clock of the logic behind them.
LEVELS = {
    "mnd_ink": {
        "partitions": 0,
        "chains": 12,
        "constants": (),
        "shift_enable": "scan_en",
        "clocks": ("clk",),
        "resets": (("rst_n", 0, "clk"),),
    },
    "mnd_top": {
        "partitions": 4,
        "chains": 25,
        "constants": (("scan_mode", 1),),
        "shift_enable": "scan_en",
        "clocks": ("clk", "reg_clk"),
        "resets": (("rst_n", 0, "clk"), ("reg_rst_n", 0, "reg_clk")),
    },
}

# Constants in instance connections are driven by one implicit tie each
CONSTANT_TYPES = {0: ("CONST0", "tie0"), 1: ("CONST1", "tie1")}

# An odb keeps tap, filler and decap cells, which have no signal pins.
WRITE_NETLIST = """
read_db {{{odb}}}
set block [ord::get_db_block]
puts "atpg-model block [$block getName]"
set physical [dict create]
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach term [$master getMTerms] {{
      if {{[$term getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      dict set physical [$master getName] 0
    }}
  }}
}}
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  if {{[dict exists $physical $master]}} {{
    dict incr physical $master
  }}
}}
dict for {{master count}} $physical {{
  if {{$count}} {{
    puts "atpg-model physical $master $count"
  }}
}}
write_verilog -remove_cells [dict keys $physical] {{{netlist}}}
"""


class ModelError(Exception):
    pass


def fail(message):
    print(f"atpg-model: FAIL {message}")
    sys.exit(1)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
KEPT_GROUPS = {"pin", "bus", "ff", "latch", "statetable"}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_liberty(path):
    """Cells of one Liberty file with their pin, ff, latch and statetable groups."""
    tokens = LIBERTY_TOKEN.findall(LIBERTY_COMMENT.sub(" ", read_text(path)))
    cells = {}
    stack = []
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            if not stack:
                raise ModelError(f"{path.name}: unbalanced braces")
            stack.pop()
            i += 1
            continue
        if token in ";,":
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < count else ""
        if following == ":":
            if i + 2 >= count:
                raise ModelError(f"{path.name}: attribute {token} has no value")
            if stack and stack[-1] is not None:
                stack[-1]["attributes"][token] = tokens[i + 2].strip('"')
            i += 3
            continue
        if following != "(" or ")" not in tokens[i + 2:i + 200]:
            raise ModelError(f"{path.name}: unexpected {token!r}")
        close = tokens.index(")", i + 2)
        arguments = [value.strip('"') for value in tokens[i + 2:close] if value != ","]
        i = close + 1
        if i < count and tokens[i] == "{":
            i += 1
            group = None
            if token == "cell" and len(stack) == 1:
                group = {"name": arguments[0], "attributes": {}, "groups": [], "file": path.name}
                cells[arguments[0]] = group
            elif token in KEPT_GROUPS and len(stack) == 2 and stack[-1] is not None:
                group = {"kind": token, "arguments": arguments, "attributes": {}}
                stack[-1]["groups"].append(group)
            stack.append(group)
    if stack:
        raise ModelError(f"{path.name}: {len(stack)} groups left open")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function as a tree of names, '0', '1' and tuples (NOT x), (AND|OR|XOR x y)."""
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise ModelError(f"cannot read function {text!r} at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ModelError(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def operand_follows():
        token = peek()
        return token is not None and (token in ("0", "1", "(", "!") or token[0].isalpha() or token[0] == "_")

    # Precedence from high to low: ! and ', ^, AND (* & or a space), OR (+ |)
    def parse_or():
        tree = parse_and()
        while peek() in ("+", "|"):
            take()
            tree = ("OR", tree, parse_and())
        return tree

    def parse_and():
        tree = parse_xor()
        while peek() in ("*", "&") or operand_follows():
            if peek() in ("*", "&"):
                take()
            tree = ("AND", tree, parse_xor())
        return tree

    def parse_xor():
        tree = parse_unary()
        while peek() == "^":
            take()
            tree = ("XOR", tree, parse_unary())
        return tree

    def parse_unary():
        if peek() == "!":
            take()
            return ("NOT", parse_unary())
        token = take()
        if token == "(":
            tree = parse_or()
            if take() != ")":
                raise ModelError(f"function {text!r} has unbalanced parentheses")
        elif token in ("0", "1") or token[0].isalpha() or token[0] == "_":
            tree = token
        else:
            raise ModelError(f"function {text!r} has {token!r} in place of an operand")
        while peek() == "'":
            take()
            tree = ("NOT", tree)
        return tree

    tree = parse_or()
    if position != len(tokens):
        raise ModelError(f"function {text!r} has {tokens[position]!r} left over")
    return tree


def rpn(tree):
    if isinstance(tree, str):
        return [tree]
    tokens = []
    for operand in tree[1:]:
        tokens += rpn(operand)
    return tokens + [tree[0]]


def variables(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(variables(operand) for operand in tree[1:]))


def evaluate(tree, values):
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else values[tree]
    if tree[0] == "NOT":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if tree[0] == "AND":
        return left & right
    if tree[0] == "OR":
        return left | right
    return left ^ right


def all_values(names):
    for number in range(1 << len(names)):
        yield {name: (number >> bit) & 1 for bit, name in enumerate(names)}


def check_flop(name, pins, inputs, outputs, ff):
    """Kind of a rising-edge flop whose QN is the inverse of what it captures, or the reason it is not one."""
    attributes = ff["attributes"]
    if attributes.get("clocked_on") != "CLK":
        return None, f"is clocked on {attributes.get('clocked_on')!r}, not the rising edge of CLK"
    if outputs != ["QN"]:
        return None, "is a flop without a single QN output"
    if "SE" in inputs and "SI" in inputs:
        if not name.startswith("SDFH") or sorted(inputs) != ["CLK", "D", "SE", "SI"]:
            return None, "is a scan flop without exactly the pins CLK D SE SI"
        kind = "scanflop"
        data = ["D", "SE", "SI"]
        wanted = lambda values: values["SI"] if values["SE"] else values["D"]
    else:
        if set(inputs) - {"CLK", "D", "RESETN", "SETN"} or "D" not in inputs:
            return None, "is a flop with pins other than CLK D RESETN SETN"
        kind = "flop"
        data = ["D"]
        wanted = lambda values: values["D"]

    state, inverse = (ff["arguments"] + [None])[:2]
    output = parse_function(pins["QN"]["attributes"].get("function", ""))
    captured_tree = parse_function(attributes.get("next_state", ""))

    def qn(captured):
        return evaluate(output, {state: captured, inverse: 1 - captured} if inverse else {state: captured})

    for values in all_values(data):
        if qn(evaluate(captured_tree, values)) != 1 - wanted(values):
            return None, "has a QN that is not the inverse of the captured data"

    # RESETN low must give QN 1, and SETN low QN 0
    for attribute, captured in (("preset", 1), ("clear", 0)):
        if attribute in attributes:
            pin = "RESETN" if qn(captured) else "SETN"
            if attributes[attribute].replace(" ", "") != f"!{pin}" or pin not in inputs:
                return None, f"has {attribute} {attributes[attribute]!r}, not !{pin}"
    return kind, None


def classify_cell(cell):
    """Type of a Liberty cell, or the reason it cannot be modelled."""
    name = cell["name"]
    if any(group["kind"] == "bus" for group in cell["groups"]):
        return None, "has bus pins"
    pins = {group["arguments"][0]: group for group in cell["groups"] if group["kind"] == "pin"}
    inputs = []
    outputs = []
    for pin, group in pins.items():
        direction = group["attributes"].get("direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
        elif direction != "internal":
            return None, f"has pin {pin} with direction {direction}"
    states = {group["kind"]: group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")}
    description = {"name": name, "inputs": inputs, "outputs": outputs, "functions": {}}

    if "latch" in states:
        return None, "is a latch"

    if "statetable" in states:
        if not name.startswith("ICG") or inputs != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            return None, "has a statetable but is not an ICG with pins CLK ENA SE and GCLK"
        if pins["GCLK"]["attributes"].get("state_function", "").replace(" ", "") != "CLK&IQ":
            return None, "is a clock gate whose GCLK is not CLK & IQ"
        description["kind"] = "clockgate"
        return description, None

    if "ff" in states:
        kind, reason = check_flop(name, pins, inputs, outputs, states["ff"])
        description["kind"] = kind
        return (description, None) if kind else (None, reason)

    # Combinational and tie cells
    if not outputs:
        return None, "has no outputs"
    for pin in outputs:
        text = pins[pin]["attributes"].get("function")
        if text is None:
            return None, f"has no function on {pin}"
        tree = parse_function(text)
        unknown = variables(tree) - set(inputs)
        if unknown:
            return None, f"has a function of {pin} on {' '.join(sorted(unknown))}"
        description["functions"][pin] = tree
    if not inputs and len(outputs) == 1 and description["functions"][outputs[0]] in ("0", "1"):
        description["kind"] = "tie" + description["functions"][outputs[0]]
        description["functions"] = {}
        return description, None
    if not inputs:
        return None, "has outputs without inputs"
    description["kind"] = "comb"
    return description, None


def read_cells():
    library = PLATFORM / "lib/NLDM"
    cells = {}
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if len(found) != 1:
                raise ModelError(f"{len(found)} Liberty files for {group} {flavour} in {library}")
            for name, cell in parse_liberty(found[0]).items():
                if name in cells:
                    raise ModelError(f"cell {name} is in both {cells[name]['file']} and {found[0].name}")
                cells[name] = cell
    return cells


# Macros

def read_lef_macro(path, name):
    """Signal pins of a LEF block, or None when the file has no such block."""
    pins = []
    inside = False
    pin = None
    macro_class = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro_class = words[1]
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] in ("DIRECTION", "USE") and pin is not None:
            pin[words[0].lower()] = words[1].lower() if words[0] == "DIRECTION" else words[1]
        elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
            pins.append(pin)
            pin = None
        elif words[0] == "END" and words[1:2] == [name]:
            break
    signals = [(pin["name"], pin["direction"]) for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if macro_class != "BLOCK" or not signals:
        return None
    return signals


SIM_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")


def read_sim_macro(path, name):
    text = LIBERTY_COMMENT.sub(" ", re.sub(r"//[^\n]*", "", path.read_text()))
    header = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        return None
    pins = []
    for direction, msb, lsb, port in SIM_PORT.findall(header.group(1)):
        if msb:
            pins += [(f"{port}[{bit}]", direction) for bit in sorted(bit_range(int(msb), int(lsb)))]
        else:
            pins.append((port, direction))
    return pins


def macro_type(name):
    """Type of a macro from its LEF in the platform or its model in sim/, which must agree."""
    lef = PLATFORM / "lef" / f"{name}.lef"
    sim = ROOT / "sim" / f"{name}.v"
    lef_pins = read_lef_macro(lef, name) if lef.is_file() else None
    sim_pins = read_sim_macro(sim, name) if sim.is_file() else None
    pins = lef_pins or sim_pins
    if pins is None:
        return None
    if lef_pins and sim_pins and sorted(lef_pins) != sorted(sim_pins):
        raise ModelError(f"macro {name} has other pins in {lef.name} than in sim/{sim.name}")
    for pin, direction in pins:
        if direction not in ("input", "output"):
            raise ModelError(f"macro {name} has pin {pin} with direction {direction}")
    return {
        "name": name,
        "kind": "macro",
        "inputs": [pin for pin, direction in pins if direction == "input"],
        "outputs": [pin for pin, direction in pins if direction == "output"],
        "functions": {},
    }


def add_buses(description):
    """Bit pins of each bus pin of a type, MSB first."""
    pins = description["inputs"] + description["outputs"]
    description["pin_set"] = set(pins)
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin))
    description["buses"] = {name: [pin for _, pin in sorted(bits, reverse=True)] for name, bits in buses.items()}


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (\s+|//[^\n]*|/\*.*?\*/)
  | \\(\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[bBhH][0-9a-fA-FxXzZ_]+|\d+)
  | ([()\[\]{}:;,.=])
""", re.S | re.X)
VERILOG_KEYWORDS = {"reg", "always", "initial", "parameter", "localparam", "supply0", "supply1",
                    "tri", "wand", "wor", "generate", "function", "task", "defparam"}


def tokenize_verilog(text, path):
    """Tokens as (kind, text, offset); escaped names lose their backslash and closing space."""
    tokens = []
    position = 0
    size = len(text)
    match = VERILOG_TOKEN.match
    while position < size:
        found = match(text, position)
        if found is None:
            line = text.count("\n", 0, position) + 1
            raise ModelError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = found.lastindex
        if kind in (2, 3):
            tokens.append(("name", found.group(kind), position))
        elif kind == 4:
            tokens.append(("number", found.group(4), position))
        elif kind == 5:
            tokens.append((found.group(5), found.group(5), position))
        position = found.end()
    return tokens


def constant_bits(text):
    """Bits of a sized constant, MSB first: 0, 1, or None for x and z."""
    match = re.fullmatch(r"(\d+)'([bBhH])([0-9a-fA-FxXzZ_]+)", text)
    if match is None:
        raise ModelError(f"constant {text} has no width")
    width = int(match.group(1))
    digits = match.group(3).replace("_", "").lower()
    if match.group(2) in "hH":
        digits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    elif set(digits) - set("01xz"):
        raise ModelError(f"constant {text} is not binary")
    digits = digits.rjust(width, "0")
    if set(digits[:-width]) - {"0"}:
        raise ModelError(f"constant {text} is wider than its width")
    return [None if digit in "xz" else int(digit) for digit in digits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.buses = {}
        self.nets = {}
        self.assigns = []
        self.instances = []

    def declare(self, name, msb, lsb, port):
        if msb is None:
            bits = [name]
        else:
            if self.buses.get(name, (msb, lsb)) != (msb, lsb):
                raise ModelError(f"bus {name} is declared with two ranges")
            self.buses[name] = (msb, lsb)
            bits = [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
        for bit in bits:
            # A port may be declared again as a wire, but no other name may repeat.
            # This also catches an escaped name such as \a[3] beside bus a.
            if bit in self.nets and not port:
                raise ModelError(f"net {bit} is declared twice")
            self.nets.setdefault(bit, port)

    def bits(self, name, select):
        """Net names of a reference, MSB first."""
        if select is None:
            if name in self.buses:
                return [f"{name}[{bit}]" for bit in bit_range(*self.buses[name])]
            if name not in self.nets:
                raise ModelError(f"net {name} is not declared")
            return [name]
        if name not in self.buses:
            raise ModelError(f"{name} is not a bus")
        low, high = sorted(self.buses[name])
        selected = list(bit_range(*select))
        if any(bit < low or bit > high for bit in selected):
            raise ModelError(f"{name}[{select[0]}:{select[1]}] is outside the bus")
        return [f"{name}[{bit}]" for bit in selected]


def parse_verilog(path):
    """Modules of a structural netlist as write_verilog gives it."""
    text = path.read_text()
    tokens = tokenize_verilog(text, path)
    modules = {}
    position = 0
    count = len(tokens)

    def peek():
        return tokens[position][0] if position < count else None

    def expect(kind):
        nonlocal position
        if peek() != kind:
            found = repr(tokens[position][1]) if position < count else "the end of the file"
            raise ModelError(f"expected {kind} but found {found}")
        position += 1
        return tokens[position - 1][1]

    def parse_range():
        expect("[")
        msb = lsb = int(expect("number"))
        if peek() == ":":
            expect(":")
            lsb = int(expect("number"))
        expect("]")
        return msb, lsb

    def parse_expression():
        """Bits of an expression, MSB first: net names, 0, 1, or None for x and z."""
        kind = peek()
        if kind == "{":
            expect("{")
            bits = parse_expression()
            while peek() == ",":
                expect(",")
                bits += parse_expression()
            expect("}")
            return bits
        if kind == "number":
            return constant_bits(expect("number"))
        name = expect("name")
        select = parse_range() if peek() == "[" else None
        return module.bits(name, select)

    def parse_module():
        if expect("name") != "module":
            raise ModelError(f"expected module but found {tokens[position - 1][1]!r}")
        module = Module(expect("name"))
        if module.name in modules:
            raise ModelError(f"module {module.name} is defined twice")
        header = []
        expect("(")
        while peek() != ")":
            header.append(expect("name"))
            if peek() != ")":
                expect(",")
        expect(")")
        expect(";")
        return module, header

    def parse_declaration(keyword, directions):
        msb = lsb = None
        if peek() == "[":
            msb, lsb = parse_range()
        names = [expect("name")]
        while peek() == ",":
            expect(",")
            names.append(expect("name"))
        expect(";")
        for name in names:
            if keyword == "inout":
                raise ModelError(f"port {name} is an inout")
            if keyword != "wire":
                if name in directions:
                    raise ModelError(f"port {name} is declared twice")
                directions[name] = (keyword, msb, lsb)
            elif name in directions and directions[name][1:] != (msb, lsb):
                raise ModelError(f"wire {name} does not match its port")
            module.declare(name, msb, lsb, name in directions)

    def parse_instance(master):
        name = expect("name")
        connections = {}
        expect("(")
        while peek() != ")":
            expect(".")
            pin = expect("name")
            expect("(")
            bits = [] if peek() == ")" else parse_expression()
            expect(")")
            if pin in connections:
                raise ModelError(f"pin {pin} of {name} is connected twice")
            connections[pin] = bits
            if peek() != ")":
                expect(",")
        expect(")")
        expect(";")
        module.instances.append((master, name, connections))

    module = None
    try:
        while position < count:
            module, header = parse_module()
            directions = {}
            while True:
                keyword = expect("name")
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    parse_declaration(keyword, directions)
                elif keyword == "assign":
                    left = parse_expression()
                    expect("=")
                    right = parse_expression()
                    expect(";")
                    if len(left) != len(right) or not all(isinstance(bit, str) for bit in left):
                        raise ModelError("assign with unequal widths or to a constant")
                    module.assigns += zip(left, right)
                elif keyword in VERILOG_KEYWORDS:
                    raise ModelError(f"{keyword} in a structural netlist")
                else:
                    parse_instance(keyword)
            if sorted(header) != sorted(directions):
                raise ModelError(f"the header of {module.name} does not match its port declarations")
            for name in header:
                direction, msb, lsb = directions[name]
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
                module.ports.append((name, direction, bits))
            modules[module.name] = module
    except ModelError as error:
        offset = tokens[min(position, count - 1)][2] if count else 0
        line = text.count("\n", 0, offset) + 1
        raise ModelError(f"{path}:{line}: {error}") from None
    return modules


# Flat model

class Model:
    """Nets joined by assigns and partition ports, and the instances on them."""

    def __init__(self):
        self.parent = []
        self.names = []
        self.rank = []
        self.instances = []
        self.constants = {}
        self.inputs = []
        self.outputs = []
        self.undriven_outputs = 0

    def new_net(self, name, rank):
        self.parent.append(len(self.parent))
        self.names.append(name)
        self.rank.append(rank)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def merge(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Joined nets keep the name of a top port, else of a top net
        if (self.rank[second], second) < (self.rank[first], first):
            first, second = second, first
        self.parent[second] = first

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net(f"const{value}", 1)
        return self.constants[value]


def pin_bits(description, pin, width):
    """Bit pins that a connection of width bits reaches, MSB first."""
    if pin in description["pin_set"]:
        bits = [pin]
    elif pin in description["buses"]:
        bits = description["buses"][pin]
    else:
        raise ModelError(f"{description['name']} has no pin {pin}")
    if len(bits) != width:
        raise ModelError(f"{width} bits on the {len(bits)}-bit pin {pin}")
    return bits


def flatten(modules, top, resolve):
    model = Model()
    partitions = []

    def connect_partition(inner, connections, nets):
        pins = {}
        for port, direction, bits in inner.ports:
            pins[port] = (direction, bits)
            if len(bits) > 1:
                pins.update((bit, (direction, [bit])) for bit in bits)
        outer = {}
        for pin, connected in connections.items():
            if pin not in pins:
                raise ModelError(f"{PARTITION} has no port {pin}")
            direction, bits = pins[pin]
            if not connected:
                continue
            if len(connected) != len(bits):
                raise ModelError(f"{len(connected)} bits on the {len(bits)}-bit port {pin}")
            for bit, net in zip(bits, connected):
                if bit in outer:
                    raise ModelError(f"port bit {bit} is connected twice")
                if isinstance(net, str):
                    outer[bit] = nets[net]
                elif net is not None:
                    if direction == "output":
                        raise ModelError(f"output {bit} is connected to a constant")
                    outer[bit] = model.constant(net)
        return outer

    def add_module(module, prefix, rank, port_nets):
        nets = {name: port_nets[name] if name in port_nets else model.new_net(prefix + name, rank)
                for name in module.nets}
        outputs = {bit for _, direction, bits in module.ports if direction == "output" for bit in bits}
        for left, right in module.assigns:
            if isinstance(right, str):
                model.merge(nets[left], nets[right])
            elif right is None:
                continue
            elif prefix == "" and left in outputs:
                # A top output assigned a constant is left undriven, so the
                # engine reads it as unknown.
                model.undriven_outputs += 1
            else:
                model.merge(nets[left], model.constant(right))

        for master, name, connections in module.instances:
            if master == PARTITION and module.name != PARTITION:
                try:
                    outer = connect_partition(modules[PARTITION], connections, nets)
                except ModelError as error:
                    raise ModelError(f"{prefix}{name} ({master}): {error}") from None
                inner = add_module(modules[PARTITION], f"{prefix}{name}/", 2, {})
                for bit, net in outer.items():
                    model.merge(net, inner[bit])
                partitions.append(prefix + name)
                continue
            try:
                description = resolve(master)
                pins = {}
                for pin, bits in connections.items():
                    if not bits:
                        continue
                    for bit_pin, bit in zip(pin_bits(description, pin, len(bits)), bits):
                        if isinstance(bit, str):
                            pins[bit_pin] = nets[bit]
                        elif bit is not None:
                            if bit_pin in description["outputs"]:
                                raise ModelError(f"output {bit_pin} is connected to a constant")
                            pins[bit_pin] = model.constant(bit)
                model.instances.append((master, prefix + name, pins))
            except ModelError as error:
                raise ModelError(f"{prefix}{name} ({master}): {error}") from None
        return nets

    top_ports = {}
    for _, _, bits in top.ports:
        for bit in bits:
            top_ports[bit] = model.new_net(bit, 0)
    add_module(top, "", 1, top_ports)
    for _, direction, bits in top.ports:
        for bit in bits:
            (model.inputs if direction == "input" else model.outputs).append((bit, top_ports[bit]))
    return model, partitions


def build(model, types):
    """Net and instance records with dense ids, and the driver and loads of every net."""
    for value, net in sorted(model.constants.items()):
        type_name, kind = CONSTANT_TYPES[value]
        types[type_name] = {"name": type_name, "kind": kind, "inputs": [], "outputs": ["Y"], "functions": {}}
        model.instances.append((type_name, f"const{value}", {"Y": net}))

    # Nets on no pin and no port are left out
    used = {model.find(net) for _, _, pins in model.instances for net in pins.values()}
    used |= {model.find(net) for _, net in model.inputs + model.outputs}
    roots = sorted(used)
    ids = {root: number for number, root in enumerate(roots)}
    names = [model.names[root] for root in roots]
    repeated = [name for name, count in Counter(names).items() if count > 1]
    if repeated:
        raise ModelError(f"{len(repeated)} net names repeat after flattening, for example {repeated[0]}")
    repeated = [name for name, count in Counter(name for _, name, _ in model.instances).items() if count > 1]
    if repeated:
        raise ModelError(f"{len(repeated)} instance names repeat after flattening, for example {repeated[0]}")

    inputs = [(bit, ids[model.find(net)]) for bit, net in model.inputs]
    outputs = [(bit, ids[model.find(net)]) for bit, net in model.outputs]
    instances = []
    drivers = [None] * len(roots)
    loads = [[] for _ in roots]
    for bit, net in inputs:
        drivers[net] = ("port", bit)
    for number, (master, name, pins) in enumerate(model.instances):
        description = types[master]
        connected = {}
        for pin in description["inputs"] + description["outputs"]:
            net = ids[model.find(pins[pin])] if pin in pins else -1
            connected[pin] = net
            if net < 0:
                continue
            if pin in description["inputs"]:
                loads[net].append((number, pin))
                continue
            if drivers[net] is not None:
                raise ModelError(f"net {names[net]} has two drivers, {describe(drivers[net], model.instances)}"
                                 f" and {name}/{pin}")
            drivers[net] = (number, pin)
        instances.append((master, name, connected))
    for bit, net in outputs:
        loads[net].append(("port", bit))
    return names, instances, drivers, loads, inputs, outputs


def describe(endpoint, instances):
    if endpoint[0] == "port":
        return f"port {endpoint[1]}"
    return f"{instances[endpoint[0]][1]}/{endpoint[1]}"


# Scan chains

def buffer_polarity(description):
    """0 for a buffer, 1 for an inverter, None for any other type."""
    if description["kind"] != "comb" or len(description["inputs"]) != 1 or len(description["outputs"]) != 1:
        return None
    tree = description["functions"][description["outputs"][0]]
    source = description["inputs"][0]
    if tree == source:
        return 0
    if tree == ("NOT", source):
        return 1
    return None


def port_index(bit):
    match = re.fullmatch(r"scan_(?:in|out)(?:\[(\d+)\])?", bit)
    return None if match is None else int(match.group(1) or 0)


def trace_chains(names, instances, drivers, loads, inputs, outputs, types, clocks):
    polarity = {name: buffer_polarity(description) for name, description in types.items()}
    output_nets = dict(outputs)
    problems = []

    def follow(net):
        """SI pins and scan_out ports that the buffers and inverters on a net reach, with their inversions."""
        endpoints = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads[net]:
                if load[0] == "port":
                    if port_index(load[1]) is not None:
                        endpoints.append((load, inversions))
                    continue
                number, pin = load
                master, _, connected = instances[number]
                if types[master]["kind"] == "scanflop" and pin == "SI":
                    endpoints.append((load, inversions))
                elif polarity[master] is not None:
                    output = connected[types[master]["outputs"][0]]
                    if output >= 0:
                        pending.append((output, inversions + polarity[master]))
        return endpoints

    # Clock port behind a CLK pin, through buffers, inverters and clock gates
    clock_of = {}

    def clock_root(net):
        path = []
        inversions = 0
        while True:
            if net < 0:
                root = None
                break
            if net in clock_of:
                root, more = clock_of[net]
                inversions += more
                break
            if any(net == seen for seen, _ in path):
                root = None
                break
            path.append((net, inversions))
            driver = drivers[net]
            if driver is None:
                root = None
                break
            if driver[0] == "port":
                root = driver[1]
                break
            master, _, connected = instances[driver[0]]
            if types[master]["kind"] == "clockgate":
                net = connected["CLK"]
            elif polarity[master] is not None:
                inversions += polarity[master]
                net = connected[types[master]["inputs"][0]]
            else:
                root = f"{driver[1]} of {master}"
                break
        for seen, at in path:
            clock_of[seen] = (root, inversions - at)
        return root, inversions % 2

    chains = []
    placed = {}
    scan_inputs = sorted((port_index(bit), bit, net) for bit, net in inputs if port_index(bit) is not None)
    for index, bit, net in scan_inputs:
        chain_out = bit.replace("scan_in", "scan_out")
        if chain_out not in output_nets:
            problems.append(f"chain {index} has no port {chain_out}")
            continue
        inversions = 0
        flops = []
        roots = Counter()
        broken = None
        while True:
            endpoints = follow(net)
            if len(endpoints) != 1:
                shown = ", ".join(describe(endpoint, instances) for endpoint, _ in endpoints[:4])
                broken = f"{names[net]} leads to {len(endpoints)} scan inputs and outputs" + (f" ({shown})" if shown else "")
                break
            endpoint, more = endpoints[0]
            inversions += more
            if endpoint[0] == "port":
                if endpoint[1] != chain_out:
                    broken = f"it ends on {endpoint[1]}"
                break
            number = endpoint[0]
            master, name, connected = instances[number]
            if number in placed:
                broken = f"{name} is reached again (chain {placed[number]})"
                break
            if len(flops) == MAX_CHAIN:
                broken = f"it holds more than {MAX_CHAIN} flops"
                break
            if connected["QN"] < 0:
                broken = f"{name}/QN is open"
                break
            placed[number] = index
            roots[clock_root(connected["CLK"])] += 1
            flops.append((number, inversions % 2))
            inversions += 1
            net = connected["QN"]
        if broken:
            problems.append(f"chain {index} is broken after {len(flops)} flops: {broken}")
            continue
        if not flops:
            problems.append(f"chain {index} holds no flops")
            continue
        if len(roots) != 1:
            mixed = ", ".join(f"{count} on {root or 'no port'}{' inverted' if inverted else ''}"
                              for (root, inverted), count in roots.most_common())
            problems.append(f"chain {index} has flops on more than one clock ({mixed})")
            continue
        (root, inverted), = roots
        if root not in clocks or inverted:
            problems.append(f"chain {index} is clocked from {root or 'no port'}{' inverted' if inverted else ''}")
            continue
        chains.append({"index": index, "in": bit, "out": chain_out, "clock": root,
                       "flops": flops, "inversions": inversions})

    scan_flops = [number for number, (master, _, _) in enumerate(instances) if types[master]["kind"] == "scanflop"]
    stray = [number for number in scan_flops if number not in placed]
    if stray:
        shown = " ".join(instances[number][1] for number in stray[:3])
        problems.append(f"{len(stray)} scan flops are on no chain, for example {shown}")
    return chains, problems, len(scan_flops)


# Output

def write_model(path, design, types, names, instances, inputs, outputs, level, chains, physical, partitions):
    lines = ["model 1", f"design {design}"]
    for name in sorted({master for master, _, _ in instances}):
        description = types[name]
        pins = ["in", *description["inputs"], "out", *description["outputs"]]
        lines.append(f"type {name} {description['kind']} {' '.join(pins)}")
        for output, tree in description["functions"].items():
            lines.append(f"func {name} {output} {' '.join(rpn(tree))}")
    lines += [f"net {number} {name}" for number, name in enumerate(names)]
    for number, (master, name, connected) in enumerate(instances):
        pins = " ".join(f"{pin}={net}" for pin, net in connected.items())
        lines.append(f"inst {number} {master} {name} {pins}")
    lines += [f"input {bit} {net}" for bit, net in inputs]
    lines += [f"output {bit} {net}" for bit, net in outputs]
    lines += [f"partition {name} {PARTITION}" for name in partitions]

    # Test set-up and chains
    lines += [f"constant {port} {value}" for port, value in level["constants"]]
    lines.append(f"shift_enable {level['shift_enable']}")
    lines += [f"clock {clock}" for clock in level["clocks"]]
    lines += [f"reset {port} {value} {clock}" for port, value, clock in level["resets"]]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {chain['clock']} {len(chain['flops'])}")
        for position, (number, load) in enumerate(chain["flops"]):
            # The bit seen at scan_out has passed every inversion after the flop's own state
            unload = (chain["inversions"] - load) % 2
            lines.append(f"link {chain['index']} {position} {instances[number][1]} {load} {unload}")

    if physical is not None:
        lines += [f"physical {master} {count}" for master, count in sorted(physical.items())]
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")


def write_chains(path, design, chains, instances):
    lines = [f"# {design} scan chains: index, scan_in, scan_out, clock and length, then the flops from scan_in"]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {chain['clock']} {len(chain['flops'])}")
        lines += [f"  {position} {instances[number][1]}" for position, (number, _) in enumerate(chain["flops"])]
    path.write_text("\n".join(lines) + "\n")


# Inputs

def write_netlist(design, out):
    """Netlist of an odb without its physical cells, its block name and those cells by master."""
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    script = out / f"write_{design.stem}.tcl"
    netlist = out / f"{design.stem}.v"
    log = out / f"write_{design.stem}.log"
    netlist.unlink(missing_ok=True)
    script.write_text(WRITE_NETLIST.format(odb=design.resolve(), netlist=netlist.resolve()))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", str(script.resolve())], cwd=out,
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past 900 s on {design}")
    log.write_text(result.stdout + result.stderr)
    block = re.search(r"^atpg-model block (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or block is None or not netlist.is_file():
        print("\n".join((result.stdout + result.stderr).strip().splitlines()[-5:]))
        fail(f"openroad could not write the netlist of {design}, see {log}")
    physical = {master: int(count) for master, count in
                re.findall(r"^atpg-model physical (\S+) (\d+)$", result.stdout, re.M)}

    # Both levels' final odbs are called 6_final, so the files take the block name
    top = block.group(1)
    script.replace(out / f"write_{top}.tcl")
    log.replace(out / f"write_{top}.log")
    netlist.replace(out / f"{top}.v")
    return top, out / f"{top}.v", physical


def read_design(design, out, wanted=None):
    """Modules of an odb or netlist, its top module and its physical cells (None for a netlist)."""
    if not design.is_file():
        fail(f"{design} does not exist")
    if design.suffix == ".odb":
        top, netlist, physical = write_netlist(design, out)
    elif design.suffix == ".v":
        netlist, top, physical = design, None, None
    else:
        fail(f"{design} is neither an odb nor a .v netlist")
    modules = parse_verilog(netlist)
    if top is None:
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [wanted] if wanted in modules else [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            fail(f"{design} has {len(tops)} top modules ({' '.join(tops)})")
        top = tops[0]
    if top not in modules:
        fail(f"{netlist} has no module {top}")
    return modules, top, netlist, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="odb or netlist of mnd_ink or mnd_top")
    parser.add_argument("--partition", type=Path, default=ROOT / PARTITION_DESIGN,
                        help=f"odb or netlist of {PARTITION} for the top's partitions")
    parser.add_argument("--out", type=Path, required=True, help="folder for model.txt and chains.txt")
    args = parser.parse_args()
    start = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        # Netlists
        modules, top, netlist, physical = read_design(args.design, args.out)
        if top not in LEVELS:
            fail(f"{args.design} holds {top}, not {' or '.join(LEVELS)}")
        level = LEVELS[top]
        partition_count = sum(master == PARTITION for master, _, _ in modules[top].instances)
        if partition_count != level["partitions"]:
            fail(f"{top} holds {partition_count} instances of {PARTITION}, not {level['partitions']}")
        source = f"{top} from {netlist}"
        if partition_count and PARTITION not in modules:
            inner, _, inner_netlist, inner_physical = read_design(args.partition, args.out, PARTITION)
            if PARTITION not in inner:
                fail(f"{args.partition} does not hold {PARTITION}")
            modules[PARTITION] = inner[PARTITION]
            source += f", {PARTITION} from {inner_netlist}"
            if physical is not None and inner_physical is not None:
                for master, count in inner_physical.items():
                    physical[master] = physical.get(master, 0) + partition_count * count
            else:
                physical = None
        print(f"atpg-model: {source}")

        # Cell types
        cells = read_cells()
        types = {}
        refused = {}

        def resolve(master):
            if master not in types and master not in refused:
                if master in cells:
                    description, reason = classify_cell(cells[master])
                else:
                    description = macro_type(master)
                    reason = "is neither a Liberty cell nor a macro with signal pins"
                if description is None:
                    refused[master] = reason
                else:
                    add_buses(description)
                    types[master] = description
            if master in refused:
                raise ModelError(f"{master} {refused[master]}")
            return types[master]

        # Flat model
        model, partitions = flatten(modules, modules[top], resolve)
        names, instances, drivers, loads, inputs, outputs = build(model, types)
        input_bits = {bit for bit, _ in inputs}
        needed = [port for port, _ in level["constants"]] + [level["shift_enable"], *level["clocks"]]
        needed += [port for port, _, _ in level["resets"]]
        missing = [port for port in needed if port not in input_bits]
        if missing:
            fail(f"{top} has no input {' '.join(missing)}")

        # Chains
        chains, problems, scan_flops = trace_chains(names, instances, drivers, loads, inputs, outputs,
                                                    types, level["clocks"])
        if not problems and len(chains) != level["chains"]:
            problems.append(f"{len(chains)} chains, not {level['chains']}")
        if problems:
            for problem in problems[:20]:
                print(f"  {problem}")
            fail(f"{len(problems)} scan chain faults")
    except ModelError as error:
        fail(str(error))

    write_model(args.out / "model.txt", top, types, names, instances, inputs, outputs, level, chains, physical,
                partitions)
    write_chains(args.out / "chains.txt", top, chains, instances)

    # Summary
    kinds = Counter(types[master]["kind"] for master, _, _ in instances)
    lengths = [len(chain["flops"]) for chain in chains]
    undriven = sum(1 for net, driver in enumerate(drivers) if driver is None and loads[net])
    longest = max(chains, key=lambda chain: len(chain["flops"]))
    print(f"  partitions flattened: {len(partitions)}" + (f" ({' '.join(partitions)})" if partitions else ""))
    print(f"  cells: {len(instances):,} of {len({master for master, _, _ in instances})} types")
    for kind in ("comb", "scanflop", "flop", "clockgate", "macro", "tie0", "tie1"):
        print(f"    {kind:10} {kinds.get(kind, 0):9,}")
    if model.constants:
        print(f"  constant pins tied by {' and '.join(f'const{value}' for value in sorted(model.constants))}")
    print(f"  nets: {len(names):,}, of which {undriven:,} have loads and no driver")
    if model.undriven_outputs:
        print(f"  outputs assigned a constant, left undriven: {model.undriven_outputs}")
    print(f"  chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths):,} of {scan_flops:,} scan flops")
    for clock in level["clocks"]:
        on_clock = [length for chain, length in zip(chains, lengths) if chain["clock"] == clock]
        print(f"    {clock:10} {len(on_clock):3} chains, {sum(on_clock):,} flops")
    print(f"  longest chain: {longest['index']}, {len(longest['flops'])} flops")
    if physical is None:
        print("  physical cells: unknown for a netlist, so no physical records")
    else:
        print(f"  physical cells left out: {sum(physical.values()):,}")
        for master, count in sorted(physical.items()):
            print(f"    {master:32} {count:9,}")
    print(f"  wrote {args.out / 'model.txt'} and {args.out / 'chains.txt'} in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
