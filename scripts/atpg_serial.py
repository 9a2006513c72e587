#!/usr/bin/env python3
"""Serial simulation of an ATPG STIL file on the final netlist of mnd_ink or mnd_top, with planted faults."""

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
from scan_shift import (ICG_MODELS, PARTITION, read_module, run, write_cell_models,  # noqa: E402
                        write_netlist)

ROOT = Path(__file__).resolve().parent.parent
PARTITION_DESIGN = "build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb"
FIRST_PATTERNS = 64
SAMPLED_PATTERNS = 64
SELECTION_SEED = 1450
DS_FAULTS = 20
RE_FAULTS = 5
FAULT_SEED = 1999
REPORTED_MISMATCHES = 20
FAULT_CLASSES = ("DS", "DC", "TI", "BL", "RE", "AU", "AB")


class StilError(Exception):
    pass


def fail(message):
    print(f"atpg-serial: FAIL {message}")
    sys.exit(1)


# The netlist and cell model helpers of scan_shift.py report through its own
# fail(), which is pointed here so that a failure names this script.
scan_shift.fail = fail


# STIL reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<repeat>\\r\d+)
  | (?P<punctuation>[{}:;=])
  | (?P<word>[^\s{}:;="'\\]+)
""", re.X | re.S)


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise StilError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment", "annotation"):
                self.items.append((kind, match.group(), line))
            line += match.group().count("\n")
            position = match.end()
        self.index = 0

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index] if index < len(self.items) else (None, None, None)

    def error(self, message):
        line = self.peek()[2] or (self.items[-1][2] if self.items else 0)
        raise StilError(f"{self.path}:{line}: {message}")

    def take(self, text=None, kind=None):
        token_kind, value, _ = self.peek()
        if value is None:
            self.error("unexpected end of file")
        if (text is not None and value != text) or (kind is not None and token_kind != kind):
            self.error(f"expected {text or kind}, found {value}")
        self.index += 1
        return value

    def name(self):
        value = self.take(kind="string")
        return value[1:-1]

    def at(self, text):
        return self.peek()[1] == text


class Stil:
    """The subset of STIL 1.0 written by atpg_stil.py."""

    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        tokens = Tokens(Path(path).read_text(), path)
        self.parse(tokens)
        self.check()

    def parse(self, tokens):
        tokens.take("STIL")
        if tokens.take(kind="word") != "1.0":
            tokens.error("only STIL 1.0 is read")
        tokens.take(";")
        blocks = {"Header": self.header, "Signals": self.read_signals,
                  "SignalGroups": self.read_groups, "ScanStructures": self.read_scan,
                  "Timing": self.read_timing, "PatternBurst": self.read_burst,
                  "PatternExec": self.read_exec, "Procedures": self.read_procedures,
                  "MacroDefs": self.read_macros, "Pattern": self.read_pattern}
        while tokens.peek()[1] is not None:
            keyword = tokens.take(kind="word")
            if keyword not in blocks:
                tokens.error(f"block {keyword} is not understood")
            blocks[keyword](tokens)

    def header(self, tokens):
        tokens.take("{")
        while not tokens.at("}"):
            keyword = tokens.take(kind="word")
            if keyword not in ("Title", "Source"):
                tokens.error(f"header statement {keyword} is not understood")
            tokens.name()
            tokens.take(";")
        tokens.take("}")

    def read_signals(self, tokens):
        tokens.take("{")
        while not tokens.at("}"):
            name = tokens.name()
            direction = tokens.take(kind="word")
            if direction not in ("In", "Out"):
                tokens.error(f"signal type {direction} is not understood")
            if name in self.signals:
                tokens.error(f"signal {name} given twice")
            self.signals[name] = direction
            tokens.take(";")
        tokens.take("}")

    def read_groups(self, tokens):
        tokens.take("{")
        while not tokens.at("}"):
            name = tokens.name()
            tokens.take("=")
            expression = tokens.take(kind="expression")[1:-1].strip()
            members = [part.strip() for part in expression.split("+")]
            if not all(re.fullmatch(r'"[^"]+"', member) for member in members):
                tokens.error(f"group {name} is not a sum of quoted signals")
            members = [member[1:-1] for member in members]
            unknown = [member for member in members if member not in self.signals]
            if unknown:
                tokens.error(f"group {name} names unknown signal {unknown[0]}")
            if name in self.groups or name in self.signals:
                tokens.error(f"group {name} given twice")
            self.groups[name] = members
            if tokens.at("{"):
                tokens.take("{")
                attribute = tokens.take(kind="word")
                if attribute not in ("ScanIn", "ScanOut"):
                    tokens.error(f"group attribute {attribute} is not understood")
                tokens.take(";")
                tokens.take("}")
            else:
                tokens.take(";")
        tokens.take("}")

    def read_scan(self, tokens):
        tokens.take("{")
        while not tokens.at("}"):
            tokens.take("ScanChain")
            name = tokens.name()
            chain = {"inverted": 0}
            tokens.take("{")
            while not tokens.at("}"):
                keyword = tokens.take(kind="word")
                if keyword in ("ScanLength", "ScanInversion"):
                    value = tokens.take(kind="word")
                    if not value.isdecimal():
                        tokens.error(f"{keyword} {value} is not a number")
                    chain["length" if keyword == "ScanLength" else "inverted"] = int(value)
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[keyword] = tokens.name()
                elif keyword == "ScanCells":
                    chain["cells"] = []
                    while not tokens.at(";"):
                        chain["cells"].append(tokens.name())
                else:
                    tokens.error(f"ScanChain statement {keyword} is not understood")
                tokens.take(";")
            tokens.take("}")
            self.chains[name] = chain
        tokens.take("}")

    def read_timing(self, tokens):
        tokens.take("{")
        while not tokens.at("}"):
            tokens.take("WaveformTable")
            name = tokens.name()
            table = {"period": None, "waveforms": {}}
            tokens.take("{")
            tokens.take("Period")
            table["period"] = self.time(tokens)
            tokens.take(";")
            tokens.take("Waveforms")
            tokens.take("{")
            while not tokens.at("}"):
                reference = tokens.name()
                tokens.take("{")
                while not tokens.at("}"):
                    codes = tokens.take(kind="word")
                    tokens.take("{")
                    events = []
                    while not tokens.at("}"):
                        moment = self.time(tokens)
                        choices = tokens.take(kind="word").split("/")
                        if len(choices) not in (1, len(codes)):
                            tokens.error(f"{len(choices)} events for {len(codes)} waveform codes")
                        events.append((moment, choices))
                        tokens.take(";")
                    tokens.take("}")
                    for signal in self.members(reference, tokens):
                        for index, code in enumerate(codes):
                            shape = tuple((moment, choices[index if len(choices) > 1 else 0])
                                          for moment, choices in events)
                            defined = table["waveforms"].setdefault(signal, {})
                            if code in defined:
                                tokens.error(f"waveform {code} of {signal} given twice")
                            defined[code] = shape
                tokens.take("}")
            tokens.take("}")
            tokens.take("}")
            self.tables[name] = table
        tokens.take("}")

    def time(self, tokens):
        text = tokens.take(kind="expression")
        match = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", text)
        if match is None:
            tokens.error(f"time {text} is not in ns")
        return float(match.group(1))

    def members(self, reference, tokens):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        tokens.error(f"{reference} is neither a signal nor a group")

    def read_burst(self, tokens):
        self.burst = tokens.name()
        tokens.take("{")
        tokens.take("PatList")
        tokens.take("{")
        self.burst_patterns = []
        while not tokens.at("}"):
            self.burst_patterns.append(tokens.name())
            tokens.take(";")
        tokens.take("}")
        tokens.take("}")

    def read_exec(self, tokens):
        tokens.take("{")
        tokens.take("PatternBurst")
        self.executed = tokens.name()
        tokens.take(";")
        tokens.take("}")

    def read_procedures(self, tokens):
        self.read_blocks(tokens, self.procedures)

    def read_macros(self, tokens):
        self.read_blocks(tokens, self.macros)

    def read_blocks(self, tokens, into):
        tokens.take("{")
        while not tokens.at("}"):
            name = tokens.name()
            into[name] = self.statements(tokens, inside=True)
        tokens.take("}")

    def read_pattern(self, tokens):
        if self.pattern is not None:
            tokens.error("more than one Pattern block")
        self.pattern_name = tokens.name()
        self.pattern = self.statements(tokens, inside=False)

    def statements(self, tokens, inside):
        tokens.take("{")
        result = []
        while not tokens.at("}"):
            label = None
            if tokens.peek()[0] == "string" and tokens.peek(1)[1] == ":":
                label = tokens.name()
                tokens.take(":")
            keyword = tokens.take(kind="word")
            if keyword == "W":
                statement = ("W", tokens.name())
                tokens.take(";")
            elif keyword in ("C", "V"):
                statement = (keyword, self.assignments(tokens))
            elif keyword == "Shift" and inside:
                tokens.take("{")
                tokens.take("V")
                statement = ("Shift", self.assignments(tokens))
                tokens.take("}")
            elif keyword == "Macro" and not inside:
                statement = ("Macro", tokens.name())
                tokens.take(";")
            elif keyword == "Call" and not inside:
                name = tokens.name()
                statement = ("Call", name, self.assignments(tokens))
            else:
                tokens.error(f"statement {keyword} is not understood here")
            result.append((label, statement))
        tokens.take("}")
        return result

    def assignments(self, tokens):
        tokens.take("{")
        result = []
        while not tokens.at("}"):
            reference = tokens.name()
            if reference not in self.signals and reference not in self.groups:
                tokens.error(f"{reference} is neither a signal nor a group")
            tokens.take("=")
            parts = []
            while not tokens.at(";"):
                kind, value, _ = tokens.peek()
                if kind == "repeat":
                    tokens.take()
                    parts.append(tokens.take(kind="word") * int(value[2:]))
                elif kind == "word":
                    parts.append(tokens.take())
                else:
                    tokens.error(f"{value} in the data of {reference}")
            tokens.take(";")
            result.append((reference, "".join(parts)))
        tokens.take("}")
        return result

    def check(self):
        missing = [block for block, value in (("Signals", self.signals), ("Timing", self.tables),
                                              ("Procedures", self.procedures),
                                              ("Pattern", self.pattern)) if not value]
        if missing:
            raise StilError(f"{self.path}: no {', '.join(missing)}")
        if getattr(self, "executed", None) != getattr(self, "burst", None) or \
                self.burst_patterns != [self.pattern_name]:
            raise StilError(f"{self.path}: PatternExec does not run the Pattern block")
        self.inputs = [name for name, direction in self.signals.items() if direction == "In"]
        self.outputs = [name for name, direction in self.signals.items() if direction == "Out"]

        # Only the waveforms that the C++ bench applies are accepted: input
        # levels at one time, one pulse shape, and an edge strobe after the
        # levels and ahead of the pulse.
        shapes = {"0": None, "1": None, "P": None, "L": None, "H": None, "X": None}
        for table_name, table in self.tables.items():
            for signal, waveforms in table["waveforms"].items():
                direction = self.signals[signal]
                for code, shape in waveforms.items():
                    kind = self.waveform_kind(shape, direction)
                    if kind != code:
                        raise StilError(f"{self.path}: waveform {code} of {signal} in {table_name} "
                                        f"is {shape}, which is not understood")
                    timing = tuple(moment for moment, _ in shape)
                    if shapes[code] not in (None, timing):
                        raise StilError(f"{self.path}: waveforms {code} differ in timing")
                    shapes[code] = timing
            undefined = [signal for signal in self.signals if signal not in table["waveforms"]]
            if undefined:
                raise StilError(f"{self.path}: {undefined[0]} has no waveform in {table_name}")
        periods = {table["period"] for table in self.tables.values()}
        if len(periods) != 1:
            raise StilError(f"{self.path}: waveform tables differ in period")
        self.period = periods.pop()
        level = shapes["0"] or shapes["1"]
        strobe = shapes["L"] or shapes["H"]
        pulse = shapes["P"]
        if shapes["0"] and shapes["1"] and shapes["0"] != shapes["1"]:
            raise StilError(f"{self.path}: input levels change at different times")
        if level is None or strobe is None or pulse is None:
            raise StilError(f"{self.path}: no input levels, strobes or clock pulses")
        order = [level[0], strobe[-1], pulse[1], pulse[2]]
        if pulse[0] != level[0]:
            raise StilError(f"{self.path}: clocks start at another time than the inputs")
        if order != sorted(order) or len(set(order)) != len(order) or order[-1] >= self.period:
            raise StilError(f"{self.path}: events at {order} ns do not run levels, strobe, "
                            "pulse within the period")
        self.events = {"inputs": level[0], "strobe": strobe[-1], "rise": pulse[1], "fall": pulse[2]}

        for name, chain in self.chains.items():
            if self.signals.get(chain.get("ScanIn")) != "In" or \
                    self.signals.get(chain.get("ScanOut")) != "Out" or "length" not in chain:
                raise StilError(f"{self.path}: chain {name} lacks its length or its ports")
            if len(chain.get("cells", [])) != chain["length"]:
                raise StilError(f"{self.path}: chain {name} has {len(chain.get('cells', []))} "
                                f"cells for length {chain['length']}")

    @staticmethod
    def waveform_kind(shape, direction):
        events = [event for _, event in shape]
        if direction == "In":
            return {("D",): "0", ("U",): "1", ("D", "U", "D"): "P"}.get(tuple(events))
        return {("X", "L"): "L", ("X", "H"): "H", ("X", "X"): "X"}.get(tuple(events))


# Tester cycles

class Expander:
    """Turns pattern statements into cycles of input and expected output codes."""

    def __init__(self, stil):
        self.stil = stil
        self.input_index = {name: index for index, name in enumerate(stil.inputs)}
        self.output_index = {name: index for index, name in enumerate(stil.outputs)}
        self.table = None
        self.inputs = bytearray(b"?" * len(stil.inputs))
        self.outputs = bytearray(b"?" * len(stil.outputs))
        self.cycles = 0

    def signals(self, reference):
        return self.stil.groups.get(reference, [reference])

    def apply(self, assignments, parameters, allow_parameters):
        for reference, data in assignments:
            members = self.signals(reference)
            if len(data) != len(members):
                raise StilError(f"{len(data)} codes for the {len(members)} signals of {reference}")
            for signal, code in zip(members, data):
                if code == "#":
                    if not allow_parameters:
                        raise StilError(f"# outside a procedure vector for {signal}")
                    code = self.parameter(parameters, signal, reference)
                if code not in self.stil.tables[self.table]["waveforms"][signal]:
                    raise StilError(f"waveform {code} of {signal} is not in {self.table}")
                if signal in self.input_index:
                    self.inputs[self.input_index[signal]] = ord(code)
                else:
                    self.outputs[self.output_index[signal]] = ord(code)

    @staticmethod
    def parameter(parameters, signal, reference):
        for key in (signal, reference):
            if key in parameters:
                data, used = parameters[key]
                if used >= len(data):
                    raise StilError(f"parameter {key} ran out of data")
                parameters[key][1] = used + 1
                return data[used]
        raise StilError(f"no parameter for # of {signal}")

    def vector(self, out):
        if self.table is None:
            raise StilError("a vector before any W statement")
        if b"?"[0] in self.inputs or b"?"[0] in self.outputs:
            unknown = [name for name, code in zip(self.stil.inputs + self.stil.outputs,
                                                  self.inputs + self.outputs) if code == ord("?")]
            raise StilError(f"{unknown[0]} has no value in cycle {self.cycles}")
        out.write(self.inputs.decode() + " " + self.outputs.decode() + "\n")
        self.cycles += 1

    def run(self, statements, out, parameters=None, inside=False):
        for _, statement in statements:
            kind = statement[0]
            if kind == "W":
                if statement[1] not in self.stil.tables:
                    raise StilError(f"waveform table {statement[1]} is not defined")
                self.table = statement[1]
            elif kind == "C":
                self.apply(statement[1], parameters, False)
            elif kind == "V":
                self.apply(statement[1], parameters, inside)
                self.vector(out)
            elif kind == "Shift":
                self.shift(statement[1], parameters, out)
            elif kind == "Macro":
                if statement[1] not in self.stil.macros:
                    raise StilError(f"macro {statement[1]} is not defined")
                self.run(self.stil.macros[statement[1]], out, {}, inside=True)
            elif kind == "Call":
                self.call(statement[1], statement[2], out)

    def call(self, name, assignments, out):
        if name not in self.stil.procedures:
            raise StilError(f"procedure {name} is not defined")
        parameters = {reference: [data, 0] for reference, data in assignments}
        saved = self.table
        self.run(self.stil.procedures[name], out, parameters, inside=True)
        self.table = saved
        left = [key for key, (data, used) in parameters.items() if used != len(data)]
        if left:
            raise StilError(f"call of {name} leaves data of {left[0]} unused")

    def shift(self, assignments, parameters, out):
        used = {key for reference, data in assignments for signal, code in
                zip(self.signals(reference), data) if code == "#"
                for key in (signal, reference) if key in parameters}
        lengths = {len(parameters[key][0]) for key in used}
        if len(lengths) != 1:
            raise StilError(f"shift data of lengths {sorted(lengths)}")
        for _ in range(lengths.pop()):
            self.apply(assignments, parameters, True)
            self.vector(out)


def split_patterns(stil):
    """Setup statements, each pattern's load, capture and unload, and the last call's load."""
    setup = []
    patterns = {}
    order = []
    current = None
    final = None
    for label, statement in stil.pattern:
        if label is not None and (match := re.fullmatch(r"pattern (\d+)", label)):
            number = int(match.group(1))
            if statement[0] != "Call" or statement[1] != "load_unload" or number in patterns:
                raise StilError(f"pattern {number} does not open with one load_unload call")
            loads, unloads = divide(stil, statement[2])
            if current is not None:
                patterns[current]["unload"] = unloads
            elif any(set(data) != {"X"} for _, data in unloads):
                raise StilError("the first load_unload call expects an unload")
            patterns[number] = {"load": loads, "capture": [], "first_unload": unloads}
            order.append(number)
            current = number
        elif label == "unload":
            if statement[0] != "Call" or statement[1] != "load_unload" or current is None:
                raise StilError("the last unload is not a load_unload call after a pattern")
            loads, unloads = divide(stil, statement[2])
            patterns[current]["unload"] = unloads
            final = loads
            current = None
        elif label in (None, "setup") and current is None and final is None and not patterns:
            setup.append((label, statement))
        elif label is None and current is not None and statement[0] == "Call":
            patterns[current]["capture"].append((label, statement))
        else:
            raise StilError(f"pattern statement {label or ''} {statement[0]} is not understood "
                            "here")
    if final is None:
        raise StilError("no final unload")
    if order != list(range(len(order))):
        raise StilError("patterns are not numbered from 0 in order")
    return setup, patterns, final


def divide(stil, assignments):
    loads = [(reference, data) for reference, data in assignments
             if stil.signals.get(reference) == "In"]
    unloads = [(reference, data) for reference, data in assignments
               if stil.signals.get(reference) == "Out"]
    if len(loads) + len(unloads) != len(assignments):
        raise StilError("a load_unload parameter is not a scan port")
    return loads, unloads


def write_cycles(stil, selection, path):
    """Cycles of the selected patterns, back to back; returns each pattern's cycle ranges."""
    setup, patterns, final = split_patterns(stil)
    expander = Expander(stil)
    spans = []
    with open(path, "w") as out:
        expander.run(setup, out, {}, inside=False)
        previous = None
        for number in selection:
            pattern = patterns[number]
            if previous is None:
                unloads = [(reference, "X" * len(data)) for reference, data in pattern["first_unload"]]
            else:
                unloads = patterns[previous]["unload"]
            start = expander.cycles
            expander.call("load_unload", unloads + pattern["load"], out)
            if previous is not None:
                spans.append((start, expander.cycles, previous, "unload"))
            start = expander.cycles
            expander.run(pattern["capture"], out, {}, inside=False)
            if expander.cycles > start:
                spans.append((start, expander.cycles, number, "capture"))
            previous = number
        start = expander.cycles
        expander.call("load_unload", patterns[previous]["unload"] + final, out)
        spans.append((start, expander.cycles, previous, "unload"))
    return expander.cycles, spans


def select_patterns(count):
    scan = list(range(1, count))
    chosen = scan[:FIRST_PATTERNS]
    rest = scan[FIRST_PATTERNS:]
    chosen += random.Random(SELECTION_SEED).sample(rest, min(SAMPLED_PATTERNS, len(rest)))
    return [0] + sorted(chosen)


# Netlists and cells

def module_text(text, module):
    match = re.search(rf"^module\s+{module}\b.*?^endmodule\b", text, re.M | re.S)
    if match is None:
        fail(f"no module {module} in the netlist")
    return match


def read_ports(text, module):
    """Bit names of the module's ports, by direction, and each bit's port and index."""
    body = module_text(text, module).group()
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        if direction == "inout":
            fail(f"{module} has an inout port {name}, which the bench cannot drive")
        if msb and int(lsb) != 0:
            fail(f"port {name} of {module} is [{msb}:{lsb}], not [n:0]")
        for bit in range(int(msb) + 1 if msb else 1):
            ports[f"{name}[{bit}]" if msb else name] = (direction, name, bit)
    return ports


# Planted faults

def read_faults(path):
    faults = []
    with open(path) as lines:
        header = None
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if header is None:
                if fields != ["faults", "1"]:
                    fail(f"{path}:{number}: not a version 1 fault file")
                header = fields
                continue
            if fields[0] != "fault" or len(fields) != 6 or fields[2] not in ("0", "1") or \
                    not fields[3].isalpha():
                fail(f"{path}:{number}: cannot read {line.strip()}")
            site, value, kind, detected = fields[1], fields[2], fields[3], fields[4]
            if "/" not in site:
                fail(f"{path}:{number}: fault site {site} has no pin")
            if kind == "DS" and not detected.isdecimal():
                fail(f"{path}:{number}: DS fault {site} has no detecting pattern")
            instance, pin = site.rsplit("/", 1)
            faults.append({"site": site, "instance": instance, "pin": pin, "value": value,
                           "class": kind, "pattern": int(detected) if detected.isdecimal() else None})
    if header is None:
        fail(f"{path} is empty")
    others = sorted({fault["class"] for fault in faults} - set(FAULT_CLASSES))
    if others:
        print(f"  note: fault classes {', '.join(others)} are not in the format and are never planted")
    return faults


def choose_faults(faults):
    chosen = []
    notes = []
    generator = random.Random(FAULT_SEED)
    for kind, count in (("DS", DS_FAULTS), ("RE", RE_FAULTS)):
        pool = [fault for fault in faults if fault["class"] == kind]
        picked = generator.sample(pool, min(count, len(pool)))
        if len(picked) < count:
            notes.append(f"only {len(pool)} {kind} faults in the file, {count} asked for")
        chosen += picked
    for number, fault in enumerate(chosen, 1):
        fault["number"] = number
    return chosen, notes


def pin_directions(libraries):
    """Direction of every pin of every cell and macro model."""
    directions = {}
    for library in libraries:
        text = library.read_text()
        for match in re.finditer(r"^module\s+([\w$]+)\s*\((.*?)^endmodule\b", text, re.M | re.S):
            pins = {}
            for direction, name in re.findall(r"\b(input|output)\b\s*(?:reg\s+|wire\s+|logic\s+)?"
                                              r"(?:\[[^\]]*\]\s*)?([\w$]+)", match.group(2)):
                pins[name] = direction
            directions[match.group(1)] = pins
    return directions


def instance_pattern(name):
    return re.compile(rf"^[ \t]*([\w$]+)[ \t]+(?:\\{re.escape(name)}[ \t]+|{re.escape(name)}[ \t]*)\(",
                      re.M)


def connections(text, position):
    """(pin, start, end) of each named connection from just inside an instance's parenthesis."""
    found = []
    while True:
        while text[position].isspace():
            position += 1
        if text[position] == ")":
            return found
        if text[position] == ",":
            position += 1
            continue
        match = re.compile(r"\.([\w$]+)\s*\(").match(text, position)
        if match is None:
            raise ValueError(f"cannot read the connection at {text[position:position + 40]!r}")
        start = position = match.end()
        depth = 0
        while True:
            character = text[position]
            if character == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        found.append((match.group(1), start, position))
        position += 1


class Planter:
    """Copies the netlist with each chosen fault behind its own +fault=N selector."""

    def __init__(self, texts, top, partitions, directions):
        self.texts = texts
        self.top = top
        self.partitions = partitions
        self.directions = directions
        self.changed = set()

    def module_for(self, fault):
        """Module text key and instance name inside it."""
        top_text = self.texts[self.top]
        if instance_pattern(fault["instance"]).search(module_text(top_text, self.top).group()):
            return self.top, fault["instance"]
        head, _, inner = fault["instance"].partition("/")
        if head in self.partitions and inner:
            copy = f"{PARTITION}_fault_{re.sub(r'[^A-Za-z0-9_]', '_', head)}"
            if copy not in self.texts:
                original = module_text(top_text, PARTITION).group()
                self.texts[copy] = re.sub(rf"^module\s+{PARTITION}\b", f"module {copy}", original,
                                          count=1, flags=re.M)
                pattern = re.compile(rf"^([ \t]*){PARTITION}([ \t]+\\?{re.escape(head)}[ \t]*\()",
                                     re.M)
                top_text, replaced = pattern.subn(rf"\g<1>{copy}\g<2>", top_text, count=1)
                if replaced != 1:
                    raise ValueError(f"no {PARTITION} instance {head} in {self.top}")
                self.texts[self.top] = top_text
            return copy, inner
        raise ValueError(f"no instance {fault['instance']}")

    def plant(self, fault):
        key, instance = self.module_for(fault)
        text = self.texts[key]
        body = module_text(text, self.top if key == self.top else key)
        match = instance_pattern(instance).search(text, body.start(), body.end())
        if match is None:
            raise ValueError(f"no instance {instance} in {key}")
        cell = match.group(1)
        direction = self.directions.get(cell, {}).get(fault["pin"])
        if direction is None:
            raise ValueError(f"{cell} has no pin {fault['pin']}")
        pins = {pin: (start, end) for pin, start, end in connections(text, match.end())}
        if fault["pin"] not in pins:
            raise ValueError(f"{instance} leaves pin {fault['pin']} out")
        start, end = pins[fault["pin"]]
        net = text[start:end]
        if not net.strip() or net.strip().startswith("{") or "'" in net:
            raise ValueError(f"{instance}/{fault['pin']} is connected to {net.strip() or 'nothing'}")
        number = fault["number"]
        stuck = f"1'b{fault['value']}"
        if direction == "input":
            text = f"{text[:start]}fault_select == {number} ? {stuck} : {net}{text[end:]}"
            added = ""
        else:
            text = f"{text[:start]}fault_net_{number}{text[end:]}"
            added = (f" wire fault_net_{number};\n"
                     f" assign {net.rstrip()} = fault_select == {number} ? {stuck} : "
                     f"fault_net_{number};\n")
        if key not in self.changed:
            added = (" integer fault_select;\n"
                     " initial begin\n"
                     "  if (!$value$plusargs(\"fault=%d\", fault_select))\n"
                     "   fault_select = 0;\n"
                     " end\n") + added
            self.changed.add(key)
        body = module_text(text, self.top if key == self.top else key)
        closing = body.end() - len("endmodule")
        self.texts[key] = text[:closing] + added + text[closing:]
        fault["cell"] = cell
        fault["direction"] = direction


# Verilator bench

MAIN = r"""// Generated by scripts/atpg_serial.py
#include "Vdut.h"
#include "verilated.h"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <string>

template <typename Port>
static inline void put(Port& port, int bit, bool value) {
  if (value)
    port |= (Port(1) << bit);
  else
    port &= ~(Port(1) << bit);
}

template <std::size_t Words>
static inline void put(VlWide<Words>& port, int bit, bool value) {
  if (value)
    port[bit / 32] |= (1u << (bit % 32));
  else
    port[bit / 32] &= ~(1u << (bit % 32));
}

template <typename Port>
static inline int get(const Port& port, int bit) {
  return (port >> bit) & 1;
}

template <std::size_t Words>
static inline int get(const VlWide<Words>& port, int bit) {
  return (port[bit / 32] >> (bit % 32)) & 1;
}

static void drive(Vdut* dut, const char* codes, bool pulse) {
@DRIVE@
}

static int sample(Vdut* dut, int index) {
  switch (index) {
@SAMPLE@
  }
  return -1;
}

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  const char* path = nullptr;
  for (int index = 1; index < argc; ++index)
    if (argv[index][0] != '+')
      path = argv[index];
  if (!path) {
    std::fprintf(stderr, "usage: %s VECTORS [+fault=N]\n", argv[0]);
    return 2;
  }
  FILE* vectors = std::fopen(path, "r");
  if (!vectors) {
    std::fprintf(stderr, "cannot open %s\n", path);
    return 2;
  }
  Vdut dut(&context);
  const int inputs = @INPUTS@;
  const int outputs = @OUTPUTS@;
  std::string line(inputs + outputs + 16, '\0');
  long cycle = 0;
  long mismatches = 0;
  long strobes = 0;
  auto start = std::chrono::steady_clock::now();
  while (std::fgets(&line[0], line.size(), vectors)) {
    const char* codes = line.c_str();
    if (std::strlen(codes) != std::size_t(inputs + outputs + 2) || codes[inputs] != ' ') {
      std::fprintf(stderr, "vector %ld is malformed\n", cycle);
      return 2;
    }
    drive(&dut, codes, false);
    dut.eval();
    const char* expected = codes + inputs + 1;
    for (int index = 0; index < outputs; ++index) {
      if (expected[index] == 'X')
        continue;
      ++strobes;
      int value = sample(&dut, index);
      if (value != (expected[index] == 'H')) {
        if (mismatches < @REPORTED@)
          std::printf("MISMATCH %ld %d %c %d\n", cycle, index, expected[index], value);
        ++mismatches;
      }
    }
    if (std::memchr(codes, 'P', inputs)) {
      drive(&dut, codes, true);
      dut.eval();
      drive(&dut, codes, false);
      dut.eval();
    }
    ++cycle;
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::fclose(vectors);
  dut.final();
  std::printf("DONE %ld %ld %ld %.3f\n", cycle, strobes, mismatches, seconds);
  return 0;
}
"""


def write_main(ports, stil, path):
    drive = []
    for index, name in enumerate(stil.inputs):
        _, port, bit = ports[name]
        target = f"dut->{port}"
        drive.append(f"  put({target}, {bit}, codes[{index}] == '1' || "
                     f"(pulse && codes[{index}] == 'P'));")
    sample = []
    for index, name in enumerate(stil.outputs):
        _, port, bit = ports[name]
        sample.append(f"  case {index}: return get(dut->{port}, {bit});")
    text = MAIN
    for key, value in (("@DRIVE@", "\n".join(drive)), ("@SAMPLE@", "\n".join(sample)),
                       ("@INPUTS@", str(len(stil.inputs))), ("@OUTPUTS@", str(len(stil.outputs))),
                       ("@REPORTED@", str(REPORTED_MISMATCHES))):
        text = text.replace(key, value)
    path.write_text(text)


def compile_bench(name, top, sources, main, out, jobs, timeout):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", top,
               "--prefix", "Vdut", "--Mdir", str(folder), "-o", "bench", "--no-timing",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O2",
               "-MAKEFLAGS", "OPT_GLOBAL=-O2",
               str(main), *map(str, sources)]
    start = time.monotonic()
    run(command, out / f"{name}_compile.log", timeout)
    binary = folder / "bench"
    if not binary.is_file():
        fail(f"verilator built no bench in {folder}")
    return binary, time.monotonic() - start


def simulate(binary, vectors, fault, log, timeout):
    # Two-state X values are drawn from a fixed seed, so every run is repeatable.
    command = [str(binary), str(vectors), "+verilator+rand+reset+2", "+verilator+seed+7",
               f"+fault={fault}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"error": f"ran past {timeout} s"}
    log.write_text(result.stdout + result.stderr)
    wall = time.monotonic() - start
    if result.returncode != 0:
        return {"error": f"exited with {result.returncode}: {result.stderr.strip()[-200:]}"}
    mismatches = []
    done = None
    for line in result.stdout.splitlines():
        if match := re.fullmatch(r"MISMATCH (\d+) (\d+) ([LH]) (\d)", line):
            mismatches.append((int(match.group(1)), int(match.group(2)), match.group(3),
                               int(match.group(4))))
        elif match := re.fullmatch(r"DONE (\d+) (\d+) (\d+) ([\d.]+)", line):
            done = match
        elif line.strip() and not line.startswith("- "):
            return {"error": f"output not understood: {line[:120]}"}
    if done is None:
        return {"error": "the bench did not finish"}
    return {"cycles": int(done.group(1)), "strobes": int(done.group(2)),
            "mismatches": int(done.group(3)), "seconds": float(done.group(4)), "wall": wall,
            "first": mismatches}


def locate(cycle, spans):
    for start, end, pattern, phase in spans:
        if start <= cycle < end:
            return f"pattern {pattern} {phase}"
    return "setup"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="final odb of mnd_ink or mnd_top, or a netlist")
    parser.add_argument("--stil", type=Path, required=True, help="STIL from atpg_stil.py")
    parser.add_argument("--faults", type=Path, help="fault file from mnd_atpg")
    parser.add_argument("--good-only", action="store_true", help="run no planted faults")
    parser.add_argument("--partition", type=Path, default=PARTITION_DESIGN,
                        help=f"odb or netlist of {PARTITION} for the top's partitions")
    parser.add_argument("--out", type=Path, help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--build-jobs", type=int, default=8, help="compile jobs in all")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()
    start = time.monotonic()
    if args.faults is None and not args.good_only:
        fail("give --faults, or --good-only to leave the planted faults out")

    for tool in ("yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (args.design, args.stil, *([args.faults] if args.faults else [])):
        if not path.is_file():
            fail(f"{path} does not exist")

    # STIL
    try:
        stil = Stil(args.stil)
        setup, patterns, _ = split_patterns(stil)
    except StilError as error:
        fail(str(error))
    print(f"atpg-serial: {args.stil}, {len(patterns)} patterns, {len(stil.inputs)} inputs, "
          f"{len(stil.outputs)} outputs, {len(stil.chains)} chains")
    print(f"  levels at {stil.events['inputs']:g} ns, strobe at {stil.events['strobe']:g} ns, "
          f"pulse {stil.events['rise']:g} to {stil.events['fall']:g} ns, "
          f"period {stil.period:g} ns")

    # Netlists and cells
    if args.design.suffix == ".odb" and shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    module = read_module(args.design)
    if module is None:
        fail(f"{args.design} holds no module")
    out = (args.out or ROOT / f"build/atpg_stil/serial_{module}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [write_netlist(args.design, module, out)]
    texts = {module: netlists[0].read_text()}
    partitions = []
    if re.search(rf"^\s*{PARTITION}\s+\S+\s*\(", texts[module], re.M):
        if not args.partition.is_file():
            fail(f"{args.partition} does not exist")
        if read_module(args.partition) != PARTITION:
            fail(f"{args.partition} does not hold {PARTITION}")
        netlists.append(write_netlist(args.partition, PARTITION, out))
        texts[module] += "\n" + netlists[1].read_text()
        partitions = re.findall(rf"^\s*{PARTITION}\s+\\?(\S+?)\s*\(", texts[module], re.M)
    models = write_cell_models(out)
    sram_models = sorted((ROOT / "sim").glob("*.v"))
    libraries = [models, ROOT / ICG_MODELS, *sram_models]

    ports = read_ports(texts[module], module)
    for name, direction in stil.signals.items():
        if name not in ports:
            fail(f"STIL signal {name} is not a port bit of {module}")
        if ports[name][0] != {"In": "input", "Out": "output"}[direction]:
            fail(f"STIL signal {name} is an {ports[name][0]} of {module}")
    unused = sorted(set(ports) - set(stil.signals))
    if unused:
        fail(f"{len(unused)} ports of {module} are not STIL signals, {unused[0]} first")
    cells = len(re.findall(r"^\s*[A-Za-z]\w*_ASAP7_75t_[RLS]L?\s", texts[module], re.M))
    flops = len(re.findall(r"^\s*SDFH\w+\s", texts[module], re.M))
    if partitions:
        inner = module_text(texts[module], PARTITION).group()
        cells += (len(partitions) - 1) * len(re.findall(r"^\s*[A-Za-z]\w*_ASAP7_75t_[RLS]L?\s",
                                                         inner, re.M))
        flops += (len(partitions) - 1) * len(re.findall(r"^\s*SDFH\w+\s", inner, re.M))
    contents = f"{len(partitions)} partitions, " if partitions else ""
    print(f"  {module}: {contents}{cells:,} cells, {flops:,} scan flops")

    # Good selection
    selection = select_patterns(len(patterns))
    vectors = out / "selection.vec"
    try:
        cycles, spans = write_cycles(stil, selection, vectors)
    except StilError as error:
        fail(f"{args.stil}: {error}")
    print(f"  selection: {len(selection)} patterns (0, {min(len(patterns) - 1, FIRST_PATTERNS)} "
          f"first, {len(selection) - 1 - min(len(patterns) - 1, FIRST_PATTERNS)} drawn), "
          f"{cycles:,} cycles")

    # Faults
    chosen = []
    notes = []
    planted_sources = None
    if args.faults:
        faults = read_faults(args.faults)
        chosen, notes = choose_faults(faults)
        directions = pin_directions(libraries)
        planter = Planter(dict(texts), module, partitions, directions)
        for fault in chosen:
            if fault["class"] == "DS" and (fault["pattern"] not in patterns or not fault["pattern"]):
                fail(f"DS fault {fault['site']} names pattern {fault['pattern']}, not in the STIL")
            try:
                planter.plant(fault)
            except ValueError as error:
                fail(f"cannot plant {fault['site']} stuck-at-{fault['value']}: {error}")
        planted = out / f"{module}_planted.v"
        planted.write_text("\n".join(planter.texts[key] for key in planter.texts
                                     if key == module or key in planter.changed) + "\n")
        planted_sources = [planted, models, ROOT / ICG_MODELS, *sram_models]
        print(f"  planted {len(chosen)} faults in {planted.name}, each behind +fault=N, in "
              f"{', '.join(sorted(planter.changed))}")

    # Fault vectors
    for fault in chosen:
        if fault["class"] == "DS":
            fault["vectors"] = out / f"fault_{fault['number']}.vec"
            try:
                fault["cycles"], fault["spans"] = write_cycles(stil, [0, fault["pattern"]],
                                                               fault["vectors"])
            except StilError as error:
                fail(f"{args.stil}: {error}")
        else:
            fault["vectors"] = vectors
            fault["cycles"] = cycles
            fault["spans"] = spans

    # Benches and runs. The good run starts as soon as its bench is built,
    # while the planted bench may still be compiling.
    main_source = out / "bench_main.cpp"
    write_main(ports, stil, main_source)
    builds = {"good": [*netlists, models, ROOT / ICG_MODELS, *sram_models]}
    if planted_sources:
        builds["planted"] = planted_sources
    # At the top the planted bench holds a copy of the partition for each
    # instance with a fault, so it gets the larger share of the compile jobs.
    jobs = {"good": args.build_jobs}
    if planted_sources:
        jobs["good"] = max(1, args.build_jobs * (3 if partitions else 4) // 8)
        jobs["planted"] = max(1, args.build_jobs - jobs["good"])
    slots = threading.Semaphore(max(1, args.jobs))
    compile_times = {}
    results = {}

    def limited(binary, vector_file, number, name):
        with slots:
            results[name] = simulate(binary, vector_file, number,
                                     out / f"{name.replace(' ', '_')}.log", args.timeout)

    def good_chain():
        binary, compile_times["good"] = compile_bench("good", module, builds["good"], main_source,
                                                      out, jobs["good"], args.timeout)
        limited(binary, vectors, 0, "good")

    def planted_chain():
        binary, compile_times["planted"] = compile_bench("planted", module, builds["planted"],
                                                         main_source, out, jobs["planted"],
                                                         args.timeout)
        with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
            for future in [pool.submit(limited, binary, fault["vectors"], fault["number"],
                                       f"fault {fault['number']}") for fault in chosen]:
                future.result()

    with concurrent.futures.ThreadPoolExecutor(len(builds)) as pool:
        chains = [pool.submit(good_chain)] + ([pool.submit(planted_chain)] if chosen else [])
        for future in chains:
            future.result()
    for name in builds:
        print(f"  verilator {name} bench: {compile_times[name]:.0f} s to build, {jobs[name]} jobs")

    problems = []
    good = results["good"]
    print()
    print("  good run")
    if "error" in good:
        fail(f"the good run {good['error']}")
    if good["cycles"] != cycles:
        problems.append(f"the good run stopped after {good['cycles']} of {cycles} cycles")
    rate = good["cycles"] / good["seconds"] if good["seconds"] else 0
    print("  patterns  cycles     strobes      mismatches  simulator")
    print(f"  {len(selection):8}  {good['cycles']:9,}  {good['strobes']:10,}  "
          f"{good['mismatches']:10,}  {good['seconds']:.1f} s ({rate:,.0f} cycles/s)")
    for cycle, index, expected, value in good["first"]:
        print(f"    cycle {cycle} ({locate(cycle, spans)}): {stil.outputs[index]} expected "
              f"{expected}, got {value}")
    if good["mismatches"]:
        problems.append(f"{good['mismatches']} mismatches in the good run")

    if chosen:
        width = max(len(f"{fault['site']} s-a-{fault['value']}") for fault in chosen)
        print()
        print("  planted faults (stuck-at, +fault=N)")
        print(f"  {'N':3} {'class':6} {'site':{width}}  {'patterns':12} {'mismatches':>10}  outcome")
        for fault in chosen:
            result = results[f"fault {fault['number']}"]
            listed = f"0, {fault['pattern']}" if fault["class"] == "DS" else \
                f"{len(selection)} as good"
            if "error" not in result and result["cycles"] != fault["cycles"]:
                result["error"] = f"stopped after {result['cycles']} of {fault['cycles']} cycles"
            if "error" in result:
                outcome = f"ERROR {result['error']}"
                problems.append(f"fault {fault['number']} {result['error']}")
            else:
                detected = result["mismatches"] > 0
                expected = fault["class"] == "DS"
                outcome = ("fails as it must" if expected else "FAILS") if detected else \
                    ("passes as it must" if not expected else "PASSES")
                if detected != expected:
                    problems.append(f"{fault['class']} fault {fault['site']} "
                                    f"{'passes' if expected else 'fails'}")
                if detected:
                    first = result["first"][0][0]
                    outcome += f" (first at {locate(first, fault['spans'])})"
            site = f"{fault['site']} s-a-{fault['value']}"
            count = result.get("mismatches", "-")
            print(f"  {fault['number']:<3} {fault['class']:6} {site:{width}}  {listed:12} "
                  f"{count:>10}  {outcome}")
        seconds = sum(results[f"fault {fault['number']}"].get("seconds", 0) for fault in chosen)
        print(f"  {sum(fault['class'] == 'DS' for fault in chosen)} DS and "
              f"{sum(fault['class'] == 'RE' for fault in chosen)} RE faults, "
              f"{seconds:.0f} s of simulation")
        for note in notes:
            print(f"  note: {note}")

    print(f"  {time.monotonic() - start:.0f} s in all")
    if problems:
        fail("; ".join(problems))
    if args.good_only:
        print("atpg-serial: PASS (good run only, no planted faults)")
    else:
        print("atpg-serial: PASS")


if __name__ == "__main__":
    main()
