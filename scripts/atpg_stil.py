#!/usr/bin/env python3
"""Writes the ATPG patterns of mnd_ink or mnd_top as STIL 1.0 (IEEE 1450-1999)."""

import argparse
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
INPUT_EDGE_NS = 0
STROBE_NS = 4
CLOCK_RISE_NS = 5
CLOCK_FALL_NS = 9

MODEL_RECORDS = {"model", "design", "type", "func", "net", "inst", "input", "output", "constant",
                 "shift_enable", "clock", "reset", "chain", "link", "physical", "partition", "end"}


class FormatError(Exception):
    pass


def fail(message):
    print(f"atpg-stil: FAIL {message}")
    sys.exit(1)


def read_model(path):
    model = {"design": None, "ports": [], "direction": {}, "constants": {}, "shift_enable": None,
             "clocks": [], "resets": {}, "chains": {}, "links": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            record = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise FormatError(f"{where}: record after end")
            if record not in MODEL_RECORDS:
                raise FormatError(f"{where}: unknown record {record}")
            try:
                if record == "model":
                    if fields[1:] != ["1"]:
                        raise FormatError(f"{where}: model version {' '.join(fields[1:])}, not 1")
                elif record == "design":
                    model["design"] = fields[1]
                elif record in ("input", "output"):
                    name = fields[1]
                    if name in model["direction"]:
                        raise FormatError(f"{where}: port {name} given twice")
                    model["ports"].append(name)
                    model["direction"][name] = record
                elif record == "constant":
                    model["constants"][fields[1]] = fields[2]
                elif record == "shift_enable":
                    model["shift_enable"] = fields[1]
                elif record == "clock":
                    model["clocks"].append(fields[1])
                elif record == "reset":
                    model["resets"][fields[1]] = fields[2]
                elif record == "chain":
                    index = int(fields[1])
                    if index in model["chains"] or int(fields[5]) < 1:
                        raise FormatError(f"{where}: chain {index} given twice or empty")
                    model["chains"][index] = {"scan_in": fields[2], "scan_out": fields[3],
                                              "clock": fields[4], "length": int(fields[5])}
                elif record == "link":
                    chain, position = int(fields[1]), int(fields[2])
                    if fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
                        raise FormatError(f"{where}: link inversions must be 0 or 1")
                    links = model["links"].setdefault(chain, {})
                    if position in links:
                        raise FormatError(f"{where}: chain {chain} position {position} given twice")
                    links[position] = (fields[3], int(fields[4]), int(fields[5]))
                elif record == "end":
                    ended = True
            except (IndexError, ValueError):
                raise FormatError(f"{where}: cannot read {line.strip()}")
    if not ended:
        raise FormatError(f"{path}: no end record")
    check_model(model, path)
    return model


def check_model(model, path):
    if model["design"] is None:
        raise FormatError(f"{path}: no design record")
    if model["shift_enable"] is None:
        raise FormatError(f"{path}: no shift_enable record")
    if not model["chains"]:
        raise FormatError(f"{path}: no chains")
    special = [model["shift_enable"], *model["clocks"], *model["constants"], *model["resets"]]
    for name in special:
        if model["direction"].get(name) != "input":
            raise FormatError(f"{path}: {name} is not an input port")
    for value in [*model["constants"].values(), *model["resets"].values()]:
        if value not in ("0", "1"):
            raise FormatError(f"{path}: constant or reset value {value}")
    if sorted(model["chains"]) != list(range(len(model["chains"]))):
        raise FormatError(f"{path}: chain indices are not 0 to {len(model['chains']) - 1}")

    for index, chain in model["chains"].items():
        if model["direction"].get(chain["scan_in"]) != "input":
            raise FormatError(f"{path}: chain {index} scan_in {chain['scan_in']} is not an input")
        if model["direction"].get(chain["scan_out"]) != "output":
            raise FormatError(f"{path}: chain {index} scan_out {chain['scan_out']} is not an output")
        if chain["clock"] not in model["clocks"]:
            raise FormatError(f"{path}: chain {index} clock {chain['clock']} is not a clock")
        links = model["links"].get(index, {})
        if sorted(links) != list(range(chain["length"])):
            raise FormatError(f"{path}: chain {index} has {len(links)} links for length "
                              f"{chain['length']}")
        chain["cells"] = [links[position][0] for position in range(chain["length"])]
        chain["load_inverted"] = [links[position][1] for position in range(chain["length"])]
        chain["unload_inverted"] = [links[position][2] for position in range(chain["length"])]

        # A bit that enters at scan_in leaves at scan_out with one polarity
        # whichever flop it sits in, or the chain is not a shift register.
        through = {load ^ unload for load, unload in zip(chain["load_inverted"],
                                                         chain["unload_inverted"])}
        if len(through) != 1:
            raise FormatError(f"{path}: chain {index} has no single polarity from scan_in to "
                              "scan_out")
        chain["inverted"] = through.pop()
    extra = set(model["links"]) - set(model["chains"])
    if extra:
        raise FormatError(f"{path}: links for chains {sorted(extra)} that have no chain record")

    cells = [cell for chain in model["chains"].values() for cell in chain["cells"]]
    if len(set(cells)) != len(cells):
        raise FormatError(f"{path}: a scan flop is linked twice")
    names = [*model["ports"], *cells]
    quoted = [name for name in names if '"' in name]
    if quoted:
        raise FormatError(f"{path}: name {quoted[0]} holds a double quote")


class PatternReader:
    """Reads the pattern file one pattern at a time."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0
        self.header = {}
        self.read_header()

    def next_line(self):
        for line in self.handle:
            self.number += 1
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                return fields
        return None

    def error(self, message):
        raise FormatError(f"{self.path}:{self.number}: {message}")

    def integer(self, text):
        if not text.isdecimal():
            self.error(f"{text} is not a count")
        return int(text)

    def expect(self, record):
        fields = self.next_line()
        if fields is None or fields[0] != record:
            self.error(f"expected {record}, found {fields[0] if fields else 'the end of the file'}")
        return fields

    def read_header(self):
        if self.expect("patterns")[1:] != ["1"]:
            self.error("pattern file version is not 1")
        self.header["design"] = self.expect("design")[1]
        self.header["flops"] = self.integer(self.expect("flops")[1])
        for record in ("inputs", "outputs"):
            fields = self.expect(record)
            if self.integer(fields[1]) != len(fields) - 2:
                self.error(f"{record} gives {fields[1]} names but lists {len(fields) - 2}")
            self.header[record] = fields[2:]

    def patterns(self):
        flops = self.header["flops"]
        inputs = len(self.header["inputs"])
        outputs = len(self.header["outputs"])
        expected = 0
        while True:
            fields = self.next_line()
            if fields is None:
                self.error("no end record")
            if fields[0] == "end":
                if self.next_line() is not None:
                    self.error("records after end")
                return
            if fields[0] != "pattern" or len(fields) not in (4, 5):
                self.error(f"expected a pattern record, found {' '.join(fields)}")
            number, kind, clock = self.integer(fields[1]), fields[2], fields[3]
            captures = self.integer(fields[4]) if len(fields) == 5 else 1
            if captures not in (1, 3) or (kind == "chain" and len(fields) == 5):
                self.error(f"pattern {number} has {captures} captures")
            if number != expected:
                self.error(f"pattern {number} where {expected} was due")
            expected += 1
            if kind not in ("chain", "scan") or (number == 0) != (kind == "chain"):
                self.error(f"pattern {number} is of kind {kind}")
            pattern = {"number": number, "kind": kind, "clock": clock, "captures": captures}
            records = ["load", "unload"] if kind == "chain" else ["load", "force", "measure",
                                                                  "unload"]
            sizes = {"load": flops, "force": inputs, "measure": outputs, "unload": flops}
            alphabet = {"load": "01", "force": "01", "measure": "01X", "unload": "01X"}
            for record in records:
                fields = self.expect(record)
                bits = fields[1] if len(fields) == 2 else ""
                if len(fields) > 2 or len(bits) != sizes[record]:
                    self.error(f"{record} of pattern {number} has {len(bits)} bits, not "
                               f"{sizes[record]}")
                if bits.strip(alphabet[record]):
                    self.error(f"{record} of pattern {number} holds characters other than "
                               f"{alphabet[record]}")
                pattern[record] = bits
            if kind == "chain" and (clock != "-" or pattern["unload"] != pattern["load"]):
                self.error("the chain test must have no capture clock and unload its load")
            yield pattern


def quote(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quote(name) for name in names) + "'"


def repeat(count, code):
    return f"\\r{count} {code}" if count > 1 else code


class StilWriter:
    def __init__(self, model, header, handle):
        self.model = model
        self.handle = handle
        self.chains = [model["chains"][index] for index in range(len(model["chains"]))]
        self.shift = max(chain["length"] for chain in self.chains)
        self.inputs = [name for name in model["ports"] if model["direction"][name] == "input"]
        self.outputs = [name for name in model["ports"] if model["direction"][name] == "output"]
        self.scan_inputs = [chain["scan_in"] for chain in self.chains]
        self.scan_outputs = [chain["scan_out"] for chain in self.chains]
        self.forced = header["inputs"]
        self.measured = header["outputs"]
        self.check_ports(header)

        # Chain masks, in shift order from the far end of the chain
        self.offsets = []
        offset = 0
        for chain in self.chains:
            self.offsets.append(offset)
            offset += chain["length"]
            chain["load_mask"] = int("".join(map(str, reversed(chain["load_inverted"]))), 2)
            chain["unload_mask"] = int("".join(map(str, reversed(chain["unload_inverted"]))), 2)
        self.flops = offset
        if header["flops"] != self.flops:
            raise FormatError(f"the patterns hold {header['flops']} flops, the chains {self.flops}")
        self.previous_unload = None
        self.captures = 0
        self.count = 0

    def check_ports(self, header):
        model = self.model
        if header["design"] != model["design"]:
            raise FormatError(f"patterns of {header['design']}, model of {model['design']}")
        held = {model["shift_enable"], *model["clocks"], *model["constants"], *self.scan_inputs}
        forced = [name for name in self.inputs if name not in held]
        measured = [name for name in self.outputs if name not in self.scan_outputs]
        for kind, listed, due in (("inputs", self.forced, forced),
                                  ("outputs", self.measured, measured)):
            if sorted(listed) != sorted(due) or len(set(listed)) != len(listed):
                missing = sorted(set(due) - set(listed))
                extra = sorted(set(listed) - set(due))
                raise FormatError(f"pattern {kind} differ from the model: missing {missing[:5]}, "
                                  f"extra {extra[:5]}")

    def write(self, text=""):
        self.handle.write(text + "\n")

    def shift_inputs(self):
        """Input values held through load and unload, in the order of the forced group."""
        resets = self.model["resets"]
        inactive = {name: "1" if active == "0" else "0" for name, active in resets.items()}
        return "".join(inactive.get(name, "0") for name in self.forced)

    def held_assignments(self, shift_enable):
        items = [f"{quote(name)} = {value};" for name, value in self.model["constants"].items()]
        items.append(f"{quote(self.model['shift_enable'])} = {shift_enable};")
        return items

    def preamble(self, sources):
        model = self.model
        design = model["design"]
        self.write("STIL 1.0;")
        self.write()
        self.write(f"// Generated by scripts/atpg_stil.py from {sources[0]} and {sources[1]}.")
        self.write("Header {")
        self.write(f'  Title "{design} stuck-at scan patterns";')
        self.write(f'  Source "{sources[0]}";')
        self.write(f'  Source "{sources[1]}";')
        self.write("  Ann {* Generated by scripts/atpg_stil.py *}")
        self.write("}")
        self.write()

        # Ports and groups
        self.write("Signals {")
        for name in model["ports"]:
            self.write(f"  {quote(name)} {'In' if model['direction'][name] == 'input' else 'Out'};")
        self.write("}")
        self.write()
        self.write("SignalGroups {")
        self.write(f'  "_pi" = {group(self.inputs)};')
        self.write(f'  "_po" = {group(self.outputs)};')
        self.write(f'  "_si" = {group(self.scan_inputs)} {{ ScanIn; }}')
        self.write(f'  "_so" = {group(self.scan_outputs)} {{ ScanOut; }}')
        if self.forced:
            self.write(f'  "_forced" = {group(self.forced)};')
        if self.measured:
            self.write(f'  "_measured" = {group(self.measured)};')
        self.write("}")
        self.write()

        # Chains
        self.write("ScanStructures {")
        for index, chain in enumerate(self.chains):
            self.write(f'  ScanChain "{index}" {{')
            self.write(f"    ScanLength {chain['length']};")
            self.write(f"    ScanIn {quote(chain['scan_in'])};")
            self.write(f"    ScanOut {quote(chain['scan_out'])};")
            if chain["inverted"]:
                self.write("    ScanInversion 1;")
            self.write(f"    ScanMasterClock {quote(chain['clock'])};")
            self.write("    ScanCells")
            for cell in chain["cells"]:
                self.write(f"      {quote(cell)}")
            self.write("    ;")
            self.write("  }")
        self.write("}")
        self.write()

        # Timing
        self.write("Timing {")
        for table in ("_shift_", "_capture_"):
            self.write(f'  WaveformTable "{table}" {{')
            self.write(f"    Period '{SHIFT_PERIOD_NS}ns';")
            self.write("    Waveforms {")
            self.write(f"      \"_pi\" {{ 01 {{ '{INPUT_EDGE_NS}ns' D/U; }} }}")
            for clock in model["clocks"]:
                self.write(f"      {quote(clock)} {{ P {{ '{INPUT_EDGE_NS}ns' D; '{CLOCK_RISE_NS}ns' U; "
                           f"'{CLOCK_FALL_NS}ns' D; }} }}")
            self.write(f"      \"_po\" {{ LHX {{ '{INPUT_EDGE_NS}ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
            self.write("    }")
            self.write("  }")
        self.write("}")
        self.write()

        self.write('PatternBurst "_burst_" {')
        self.write('  PatList { "_pattern_"; }')
        self.write("}")
        self.write()
        self.write("PatternExec {")
        self.write('  PatternBurst "_burst_";')
        self.write("}")
        self.write()

        # Procedures
        chains = len(self.chains)
        clock_low = [f"{quote(clock)} = 0;" for clock in model["clocks"]]
        self.write("Procedures {")
        self.write('  "load_unload" {')
        self.write('    W "_shift_";')
        held = self.held_assignments(1)
        if self.forced:
            held.append(f'"_forced" = {self.shift_inputs()};')
        if self.measured:
            held.append(f'"_measured" = {repeat(len(self.measured), "X")};')
        self.write(f"    C {{ {' '.join(held + clock_low)} }}")
        pulses = " ".join(f"{quote(clock)} = P;" for clock in model["clocks"])
        self.write(f'    Shift {{ V {{ "_si" = {repeat(chains, "#")}; "_so" = {repeat(chains, "#")}; '
                   f"{pulses} }} }}")
        self.write("  }")
        for clock in model["clocks"]:
            self.write(f'  "capture_{clock}" {{')
            self.write('    W "_capture_";')
            held = self.held_assignments(0)
            held += [f'"_si" = {repeat(chains, "0")};', f'"_so" = {repeat(chains, "X")};']
            self.write(f"    C {{ {' '.join(held + clock_low)} }}")
            vector = []
            if self.forced:
                vector.append(f'"_forced" = {repeat(len(self.forced), "#")};')
            if self.measured:
                vector.append(f'"_measured" = {repeat(len(self.measured), "#")};')
            vector.append(f"{quote(clock)} = P;")
            self.write(f"    V {{ {' '.join(vector)} }}")
            self.write("  }")
        self.write("}")
        self.write()

        # Setup holds the test-mode constants from the first cycle on
        self.write("MacroDefs {")
        self.write('  "test_setup" {')
        self.write('    W "_shift_";')
        setup = self.held_assignments(1) + clock_low
        if self.forced:
            setup.append(f'"_forced" = {self.shift_inputs()};')
        setup.append(f'"_si" = {repeat(chains, "0")};')
        setup.append(f'"_po" = {repeat(len(self.outputs), "X")};')
        self.write(f"    V {{ {' '.join(setup)} }}")
        self.write("  }")
        self.write("}")
        self.write()

        self.write('Pattern "_pattern_" {')
        self.write('  W "_shift_";')
        self.write('  "setup": Macro "test_setup";')

    def load_data(self, load):
        """Bits applied at each scan_in, first shift first, padded ahead of short chains."""
        data = []
        for chain, offset in zip(self.chains, self.offsets):
            length = chain["length"]
            state = int(load[offset:offset + length][::-1], 2)
            bits = format(state ^ chain["load_mask"], f"0{length}b")
            data.append("0" * (self.shift - length) + bits)
        return data

    def unload_data(self, unload):
        """Expected values at each scan_out, first shift first, X past the chain."""
        data = []
        strobe = str.maketrans("01", "LH")
        for chain, offset in zip(self.chains, self.offsets):
            length = chain["length"]
            reverse = unload[offset:offset + length][::-1]
            state = int(reverse.replace("X", "0"), 2)
            bits = format(state ^ chain["unload_mask"], f"0{length}b").translate(strobe)
            if "X" in reverse:
                bits = "".join("X" if known == "X" else bit for known, bit in zip(reverse, bits))
            data.append(bits + "X" * (self.shift - length))
        return data

    def load_unload(self, label, load_bits):
        self.write(f'  "{label}": Call "load_unload" {{')
        unload = self.previous_unload or ["X" * self.shift] * len(self.chains)
        for chain, data in zip(self.chains, unload):
            self.write(f"    {quote(chain['scan_out'])} = {data};")
        for chain, data in zip(self.chains, load_bits):
            self.write(f"    {quote(chain['scan_in'])} = {data};")
        self.write("  }")

    def pattern(self, pattern):
        self.load_unload(f"pattern {pattern['number']}", self.load_data(pattern["load"]))
        if pattern["kind"] == "scan":
            if pattern["clock"] not in self.model["clocks"]:
                raise FormatError(f"pattern {pattern['number']} captures on {pattern['clock']}, "
                                  "which is not a clock")
            measure = pattern["measure"].translate(str.maketrans("01", "LH"))
            items = []
            if self.forced:
                items.append(f'"_forced" = {pattern["force"]};')
            if self.measured:
                items.append(f'"_measured" = {measure};')
            self.write(f'  Call "capture_{pattern["clock"]}" {{ {" ".join(items)} }}')
            self.captures += 1
            # An SRAM pattern pulses twice more with the inputs held and nothing strobed.
            for _ in range(pattern["captures"] - 1):
                items = []
                if self.forced:
                    items.append(f'"_forced" = {pattern["force"]};')
                if self.measured:
                    items.append(f'"_measured" = {"X" * len(pattern["measure"])};')
                self.write(f'  Call "capture_{pattern["clock"]}" {{ {" ".join(items)} }}')
                self.captures += 1
        self.previous_unload = self.unload_data(pattern["unload"])
        self.count += 1

    def finish(self):
        self.load_unload("unload", ["0" * self.shift] * len(self.chains))
        self.write("}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path, help="model file of the level")
    parser.add_argument("patterns", type=Path, help="pattern file from mnd_atpg")
    parser.add_argument("--out", type=Path, required=True, help="STIL file to write")
    args = parser.parse_args()

    for path in (args.model, args.patterns):
        if not path.is_file():
            fail(f"{path} does not exist")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.name + ".partial")
    try:
        model = read_model(args.model)
        reader = PatternReader(args.patterns)
        with open(partial, "w") as handle:
            writer = StilWriter(model, reader.header, handle)
            writer.preamble([args.model.name, args.patterns.name])
            for pattern in reader.patterns():
                writer.pattern(pattern)
            if writer.count == 0:
                raise FormatError(f"{args.patterns} holds no patterns")
            writer.finish()
    except FormatError as error:
        partial.unlink(missing_ok=True)
        fail(str(error))
    partial.replace(args.out)

    # The test time counts one load of the longest chain for each pattern and
    # one cycle for each capture. The STIL adds the setup cycle and the last unload.
    cycles = writer.count * writer.shift + writer.captures
    stil_cycles = 1 + cycles + writer.shift
    print(f"atpg-stil: {model['design']}, {writer.count} patterns ({writer.captures} captures), "
          f"{len(writer.chains)} chains, {writer.flops:,} scan flops")
    print(f"  longest chain  {writer.shift} flops")
    print(f"  test time      {cycles * SHIFT_PERIOD_NS / 1000:,.2f} us at {1000 // SHIFT_PERIOD_NS} MHz "
          f"({writer.count} x {writer.shift} + {writer.captures} = {cycles:,} cycles)")
    print(f"  STIL cycles    {stil_cycles:,}, with the setup cycle and the last unload")
    print(f"  written        {args.out}")


if __name__ == "__main__":
    main()
